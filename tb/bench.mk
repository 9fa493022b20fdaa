# Testbench builds and runs

include tools/sim.mk

BENCH_JSON ?= design.json
BENCH_SIGNOFF ?= signoff/griffon_csd.toml
BENCH_BUILD ?= build/bench
BENCH_PERIOD_NS ?= 0.7407
BENCH_SEED ?= 1

# Read the sources and runs from the design description
bench_json = $(shell python3 -c "import json; d = json.load(open('$(BENCH_JSON)')); print($(1))")
bench_macros = $(shell python3 -c "import tomllib; d = tomllib.load(open('$(BENCH_SIGNOFF)', 'rb')); print(' '.join(f for m in d.get('macro', []) for f in m.get('model', [])))")
BENCH_DESIGN_FILES ?= $(call bench_json,' '.join(d['files']))
BENCH_MODELS ?= $(bench_macros)
BENCH_INCLUDES ?= $(call bench_json,' '.join('-I' + p for p in d['inc'] + d['bench']['inc']))
BENCH_FILES ?= $(call bench_json,' '.join(d['bench']['files']))
BENCH_TOP ?= $(call bench_json,d['bench']['top'])
BENCH_RUNS ?= $(call bench_json,';'.join(d['bench']['plusargs']))
BENCH_SOURCES = $(BENCH_MODELS) $(BENCH_DESIGN_FILES) $(BENCH_FILES)

.PHONY: bench bench-four-state bench-random-start

# Build and run every run in Verilator, as sign-off does
bench: $(BENCH_BUILD)/verilator/bench
	tb/run_bench.sh $(BENCH_BUILD)/verilator/logs "$(BENCH_RUNS)" $(BENCH_PERIOD_NS) $<

$(BENCH_BUILD)/verilator/bench: $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)/verilator/obj
	verilator --binary --timing -Wno-fatal -j 8 --top-module $(BENCH_TOP) $(BENCH_INCLUDES) \
	  --Mdir $(BENCH_BUILD)/verilator/obj -o ../bench $(BENCH_SOURCES)

# Run every run in the four-state simulator
bench-four-state: $(BENCH_BUILD)/four_state/files.f
	tb/run_bench.sh $(BENCH_BUILD)/four_state/logs "$(BENCH_RUNS)" $(BENCH_PERIOD_NS) \
	  $(call four_state_run,$<,$(BENCH_TOP),$(BENCH_SEED),)

$(BENCH_BUILD)/four_state/files.f: $(BENCH_SOURCES)
	mkdir -p $(@D)
	printf '%s\n' $(BENCH_INCLUDES) $(BENCH_SOURCES) > $@

# Run the minimum-length resets from a random start in both simulators
bench-random-start: $(BENCH_BUILD)/verilator/bench_random $(BENCH_BUILD)/four_state/files.f
	status=0; \
	tb/run_bench.sh $(BENCH_BUILD)/random_start/verilator "+test=reset_min +seed=$(BENCH_SEED)" $(BENCH_PERIOD_NS) \
	  $< +verilator+rand+reset+2 +verilator+seed+$(BENCH_SEED) || status=1; \
	tb/run_bench.sh $(BENCH_BUILD)/random_start/four_state "+test=reset_min +seed=$(BENCH_SEED)" $(BENCH_PERIOD_NS) \
	  $(call four_state_run,$(BENCH_BUILD)/four_state/files.f,$(BENCH_TOP),$(BENCH_SEED),$(call four_state_random_start,$(BENCH_SEED),griffon_csd)) || status=1; \
	exit $$status

$(BENCH_BUILD)/verilator/bench_random: $(BENCH_SOURCES)
	mkdir -p $(BENCH_BUILD)/verilator/obj_random
	verilator --binary --timing -Wno-fatal -j 8 --x-initial unique --x-assign unique --top-module $(BENCH_TOP) \
	  $(BENCH_INCLUDES) --Mdir $(BENCH_BUILD)/verilator/obj_random -o ../bench_random $(BENCH_SOURCES)
