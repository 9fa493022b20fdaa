# Four-state simulator commands

# Run a file list in four states: list, top, seed, plusargs
four_state_run = poppy sim --timescale 1ns/1ps -f $(1) --top $(2) --seed $(3) $(4)

# Start one module from random two-state values: seed, module
four_state_random_start = --two-state=random:$(1) --two-state-module $(2)

# Gate-level simulations of the routed netlist
# The targets keep make's default goal as the including file sets it.
gatesim_default_goal := $(.DEFAULT_GOAL)

GATESIM_NETLIST ?= build/flow/final/griffon_csd.v
GATESIM_FIGURES ?= build/flow/place/figures.txt
GATESIM ?= build/gatesim
GATESIM_SEED ?= 1
GATESIM_THREADS ?= 4
GATESIM_CUT ?= 5:1200
GATESIM_SWAP ?= 2:100 9:2000
GATESIM_OPEN_PORT ?= rpt_tvalid

# Cell models
# The kit has models of its RVT cells only; the script writes them for every flavour.
GATESIM_KIT_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,\
  SEQ_RVT_TT_220101.v INVBUF_RVT_TT_201020.v SIMPLE_RVT_TT_201020.v AO_RVT_TT_201020.v OA_RVT_TT_201020.v)
GATESIM_MACRO_MODELS = tb/models/fakeram7_2048x39.sv tb/models/fakeram_256x64.sv
GATESIM_CELLS = $(GATESIM)/cells.v

# Run one simulation: folder, netlist, testbench, top, plusargs
# The kit's models keep their path delays in specify blocks, which the run leaves out.
gatesim_run = mkdir -p $(1) && \
  printf '%s\n' $(GATESIM_CELLS) $(GATESIM_MACRO_MODELS) $(2) $(3) > $(1)/files.f && \
  status=0 && \
  { /usr/bin/time -q -f 'seconds %e, memory %M kB' -o $(1)/usage.txt \
    $(call four_state_run,$(1)/files.f,$(4),$(GATESIM_SEED),-nospecify --threads $(GATESIM_THREADS) $(5)) \
    > $(1)/sim.log 2>&1 || status=$$?; } && \
  grep -v -e 'ifnone takes a simple path' -e 'more like \[row 1148\]' $(1)/sim.log; \
  echo "$(1): $$(cat $(1)/usage.txt), exit $$status"; \
  exit $$status

# Check that a run failed with the bench's own verdict: folder, verdict
gatesim_expect_fail = if grep -q '$(2)' $(1)/sim.log; then echo "$(1): failed as it must"; \
  else echo "$(1): did not fail with '$(2)'"; status=1; fi

.PHONY: gatesim gatesim_scan gatesim_reset gatesim_scan_cut gatesim_scan_swap gatesim_reset_open \
  test_gatesim gatesim_always

gatesim: gatesim_scan gatesim_reset

$(GATESIM_CELLS): scripts/cell_models.py $(GATESIM_KIT_MODELS)
	mkdir -p $(@D)
	python3 scripts/cell_models.py --models $(GATESIM_KIT_MODELS) --output $@

# Record which netlist was prepared, so that another path redoes the steps
$(GATESIM)/netlist.path: gatesim_always
	@mkdir -p $(@D)
	@realpath $(GATESIM_NETLIST) > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(GATESIM)/netlist.v: $(GATESIM)/netlist.path $(GATESIM_NETLIST) scripts/gate_netlist.py
	python3 scripts/gate_netlist.py prepare --netlist $(GATESIM_NETLIST) --output $@

$(GATESIM)/chains.txt: $(GATESIM)/netlist.v
	python3 scripts/gate_netlist.py chains --netlist $< --output $@ --flops $(GATESIM)/chain_flops.txt \
	  $(if $(wildcard $(GATESIM_FIGURES)),--figures $(GATESIM_FIGURES))

# Shift a pattern through every chain
gatesim_scan: $(GATESIM_CELLS) $(GATESIM)/netlist.v $(GATESIM)/chains.txt
	@$(call gatesim_run,$(GATESIM)/scan,$(GATESIM)/netlist.v,tb/scan_shift_tb.sv,scan_shift_tb,+chains=$(GATESIM)/chains.txt)

# Reset from unknown state
gatesim_reset: $(GATESIM_CELLS) $(GATESIM)/netlist.v
	@$(call gatesim_run,$(GATESIM)/reset,$(GATESIM)/netlist.v,tb/reset_x_tb.sv,reset_x_tb,)

# Bad inputs, which must fail
# Each runs a faulty copy of the prepared netlist against the good netlist's chain table.
gatesim_scan_cut: $(GATESIM_CELLS) $(GATESIM)/netlist.v $(GATESIM)/chains.txt
	mkdir -p $(GATESIM)/scan_cut
	python3 scripts/gate_netlist.py cut --netlist $(GATESIM)/netlist.v --output $(GATESIM)/scan_cut/netlist.v \
	  --flop $(GATESIM_CUT)
	@$(call gatesim_run,$(GATESIM)/scan_cut,$(GATESIM)/scan_cut/netlist.v,tb/scan_shift_tb.sv,scan_shift_tb,+chains=$(GATESIM)/chains.txt)

gatesim_scan_swap: $(GATESIM_CELLS) $(GATESIM)/netlist.v $(GATESIM)/chains.txt
	mkdir -p $(GATESIM)/scan_swap
	python3 scripts/gate_netlist.py swap --netlist $(GATESIM)/netlist.v --output $(GATESIM)/scan_swap/netlist.v \
	  --first $(word 1,$(GATESIM_SWAP)) --second $(word 2,$(GATESIM_SWAP))
	@$(call gatesim_run,$(GATESIM)/scan_swap,$(GATESIM)/scan_swap/netlist.v,tb/scan_shift_tb.sv,scan_shift_tb,+chains=$(GATESIM)/chains.txt)

gatesim_reset_open: $(GATESIM_CELLS) $(GATESIM)/netlist.v
	mkdir -p $(GATESIM)/reset_open
	python3 scripts/gate_netlist.py open --netlist $(GATESIM)/netlist.v --output $(GATESIM)/reset_open/netlist.v \
	  --port $(GATESIM_OPEN_PORT)
	@$(call gatesim_run,$(GATESIM)/reset_open,$(GATESIM)/reset_open/netlist.v,tb/reset_x_tb.sv,reset_x_tb,)

# Run the bad inputs and pass only if each fails with its bench's verdict
test_gatesim: $(GATESIM_CELLS) $(GATESIM)/netlist.v $(GATESIM)/chains.txt
	@status=0; \
	for run in scan_cut scan_swap reset_open; do \
	  rm -f $(GATESIM)/$$run/sim.log; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) gatesim_$$run; then \
	    echo "test_gatesim: gatesim_$$run passed, but it must fail"; status=1; \
	  fi; \
	done; \
	$(call gatesim_expect_fail,$(GATESIM)/scan_cut,scan shift: FAIL); \
	$(call gatesim_expect_fail,$(GATESIM)/scan_swap,scan shift: FAIL); \
	$(call gatesim_expect_fail,$(GATESIM)/reset_open,reset: FAIL); \
	exit $$status

.DEFAULT_GOAL := $(gatesim_default_goal)
