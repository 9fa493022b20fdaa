# Tools of the flow
# Included by the Makefile; every command, option and job of a tool stands here.

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

# Synthesis
# The clock gate cell replaces the behavioural clock_gate of the RTL.
SYNTH_SOURCES = $(filter-out rtl/clock_gate.sv,$(RTL_FILES)) tools/clock_gate.v
SYNTH_SCRIPT = tools/synth.tcl

define synthesize
	@SYNTH_TOP='$(design)' SYNTH_OUT='$(@D)' SYNTH_THREADS='$(synth_threads)' \
	SYNTH_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' SYNTH_DONT_USE='$(dont_use) $(synth_dont_use)' \
	SYNTH_RTL='$(SYNTH_SOURCES)' SYNTH_NUM_LANES='$(NUM_LANES)' \
	SYNTH_SDC='constraints/func.sdc' SYNTH_SDC_DIR='$(SIGNOFF_SDC_DIR)' \
	SYNTH_MACROS='fakeram*' SYNTH_PLAN='$(synth_plan)' \
	$(timed) $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@$(SYNTH_TOOL) ref --top $(design) $(if $(NUM_LANES),-G NUM_LANES=$(NUM_LANES)) \
	  $(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(@D)/reference.findings -o $(@D)/reference.v $(RTL_FILES) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }
	$(write_equivalence_job)
endef

# Equivalence job
# The checker refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one folder below. Where the reference holds x (findings
# x, undriven, full_case, parallel_case), an x of the RTL lets any value pass.
EQUIV_DIR = $(realpath build)/flow/equivalence
EQUIV_BUDGET_S = 3000

# Hold both resets low for longer than the 16 clk_fe cycles of the minimum reset, so that
# registers pair from the reset on rather than from any power-up state.
EQUIV_RESET_CYCLES = 20

define write_equivalence_job
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(design)'"; \
	  echo "verilog_design2_top: '$(design)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(realpath $(SLOW_LIBS) $(MACRO_LIBS)),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(@D)/reference.findings; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_core, clk_fe]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_core_n: 0, rst_fe_n: 0}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	} > $(@D)/equivalence.yaml
endef

comma := ,
empty :=
space := $(empty) $(empty)

# Prove the last netlist equal to the RTL
# The scan outputs leave the netlist copy as they left the reference; scan_en is held at 0.
.PHONY: eqcheck
eqcheck: $(LAST_NETLIST) $(FLOW)/synth/$(design).v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	cp $(FLOW)/synth/reference.v $(FLOW)/synth/reference.v.boxes $(EQUIV_DIR)/in/
	cp -r $(FLOW)/synth/stages $(EQUIV_DIR)/in/stages
	cp $(FLOW)/synth/equivalence.yaml $(EQUIV_DIR)/job.yaml
	python3 tools/drop_port.py $(LAST_NETLIST) scan_out > $(EQUIV_DIR)/in/netlist.v
	cd $(EQUIV_DIR) && /usr/bin/time -f '%e s' -o time.txt $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; cat time.txt; \
	  if [ $$status -ne 0 ]; then echo "equivalence: not proved (exit $$status)"; exit 1; fi
	@echo "equivalence: proved"

# Layout
# run_layout SCRIPT LOG THREADS
run_layout = $(LAYOUT_TOOL) -no_init -no_splash -threads $(3) -log $(2) -exit $(1)
