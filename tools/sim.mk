# Four-state simulator commands

# Run a file list in four states: list, top, seed, plusargs
four_state_run = poppy sim --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3) $(4)

# Start one module from random two-state values: seed, module
four_state_random_start = --two-state=random:$(1) --two-state-module $(2)
