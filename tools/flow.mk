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
	  --findings $(@D)/reference.findings -o $(@D)/reference.v $(SYNTH_SOURCES) > $(@D)/reference.log 2>&1 \
	  || { tail -20 $(@D)/reference.log; exit 1; }
	@$(SYNTH_TOOL) ref --top clock_gate $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	  --findings $(@D)/gate_reference.findings -o $(@D)/gate_reference.v rtl/clock_gate.sv \
	  > $(@D)/gate_reference.log 2>&1 || { tail -20 $(@D)/gate_reference.log; exit 1; }
endef

# Synthesis of the ECO copy
# The release's recipe, on the sources of the patched copy.
$(ECO)/synth/$(design).v: SYNTH_SOURCES = $(filter-out %/clock_gate.sv,$(ECO_RTL_FILES)) tools/clock_gate.v
$(ECO)/synth/$(design).v: $(ECO)/design/design.json $(SYNTH_SCRIPT) tools/clock_gate.v $(CONSTRAINTS) $(SLOW_LIBS) $(MACRO_LIBS)
	@mkdir -p $(@D)
	@echo "synth: $(words $(SYNTH_SOURCES)) sources of $(ECO)/design, NUM_LANES=$(or $(NUM_LANES),default)"
	$(synthesize)
	@cat $(@D)/unit_cells.txt
	@echo "synth: $$(cat $(@D)/seconds.txt) s"

# Equivalence
# The proof has three steps, and the last netlist counts as proved only if all pass. The
# layout step compares the synthesized netlist with the last one register by register,
# since the layout keeps every register name. The gate step proves the RTL's clock_gate
# equal to the gate cell that synthesis puts in its place. The RTL step compares the
# reference, written from the RTL with that cell for clock_gate, with the synthesized
# netlist, with free registers and the synthesis hints. The RTL straight against the routed
# netlist had no answer within 900 s. With the RTL's own clock_gate in the reference, the
# RTL step took 4 minutes on release 1.0.1; once the macros had gates (release 1.1) it found
# no pairing of the 421 gate latches with the cells within 1,800 s. With the cell it took
# 18 s.
EQUIV_DIR = $(realpath build)/flow/equivalence
EQUIV_THREADS = 8
EQUIV_RTL_BUDGET_S = 1200
EQUIV_LAYOUT_BUDGET_S = 600
EQUIV_GATE_BUDGET_S = 120
EQUIV_MEMORY_GB = 8

# Hold both resets low for longer than the 16 clk_fe cycles of the minimum reset, so that
# registers pair from the reset on rather than from any power-up state.
EQUIV_RESET_CYCLES = 20

comma := ,
empty :=
space := $(empty) $(empty)
equivalence_libs = [$(subst $(space),$(comma) ,$(foreach lib,$(realpath $(SLOW_LIBS) $(MACRO_LIBS)),'$(lib)'))]

# Write the keys both steps share: budget
define equivalence_common
	  echo "verilog_design1_top: '$(design)'"; \
	  echo "verilog_design2_top: '$(design)'"; \
	  echo "liberty_files: $(equivalence_libs)"; \
	  echo "clock: [clk_core, clk_fe]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "control_rule: off"; \
	  echo "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(1)"; \
	  echo "budget_rss_gb: $(EQUIV_MEMORY_GB)"
endef

# Write the RTL step's job into a folder, for the reference of a synthesis folder
# Where the reference holds x (findings x, undriven, full_case, parallel_case), an x of the
# RTL lets any value pass. The synthesis folder is the release's unless a second argument
# names another.
define write_rtl_job
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(or $(2),$(FLOW)/synth)/reference.findings; \
	  then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "reset: {rst_core_n: 0, rst_fe_n: 0}"; \
	  echo "reset_cycles: $(EQUIV_RESET_CYCLES)"; \
	  echo "hints: ['in/stages']"; \
	  $(call equivalence_common,$(EQUIV_RTL_BUDGET_S)); \
	} > $(1)/job.yaml
endef

# Write the layout step's job into a folder
define write_layout_job
	{ echo "input_paths:"; \
	  echo "  - 'in/synthesized.v'"; \
	  echo "  - 'in/netlist.v'"; \
	  echo "registers: paired"; \
	  $(call equivalence_common,$(EQUIV_LAYOUT_BUDGET_S)); \
	} > $(1)/job.yaml
endef

# Write the gate step's job into a folder
# The gate has one clock and no reset; its test enable stays free.
define write_gate_job
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "verilog_design1_top: 'clock_gate'"; \
	  echo "verilog_design2_top: 'clock_gate'"; \
	  echo "liberty_files: $(equivalence_libs)"; \
	  echo "clock: [clk]"; \
	  echo "control_rule: off"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	  echo "threads: 2"; \
	  echo "budget_wall_s: $(EQUIV_GATE_BUDGET_S)"; \
	  echo "budget_rss_gb: $(EQUIV_MEMORY_GB)"; \
	} > $(1)/job.yaml
endef

# Put the gate step's inputs into a folder: NETLIST FOLDER
define gate_inputs
	mkdir -p $(2)/in && cp $(FLOW)/synth/gate_reference.v $(2)/in/reference.v \
	  && cp $(FLOW)/synth/gate_reference.v.boxes $(2)/in/reference.v.boxes \
	  && cp $(1) $(2)/in/netlist.v
endef

# Run the checker in a folder and print its verdict and time
# The status is left in the folder's status file, so that a caller can judge it.
define run_equivalence
	cd $(1) && /usr/bin/time -f '%e' -o seconds.txt $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; \
	  echo $$? > $(1)/status; \
	  grep -h 'Verdict:' run.log | sed 's/^.*Verdict: /$(2): /' | cut -c1-300 | grep . \
	  || { tail -5 $(1)/run.log; echo "$(2): no verdict"; }; \
	  echo "$(2): exit $$(cat $(1)/status), $$(tail -1 $(1)/seconds.txt) s"
endef

# Prove the last netlist equal to the RTL
# The scan outputs leave both netlists as they left the reference, and scan_en is held at 0.
# Unused spare cells leave the last netlist first, since they share masters with the logic.
# The short layout step runs first, so that a fault of the layout shows within a minute.
.PHONY: equivalence test_equivalence
equivalence: $(LAST_NETLIST) $(FLOW)/synth/$(design).v
	@rm -rf $(EQUIV_DIR)/layout $(EQUIV_DIR)/gate $(EQUIV_DIR)/rtl && mkdir -p $(EQUIV_DIR)/layout/in $(EQUIV_DIR)/rtl/in
	@echo "equivalence: $(FLOW)/synth/$(design).v against $(LAST_NETLIST)"
	@python3 tools/drop_port.py $(FLOW)/synth/$(design).v scan_out > $(EQUIV_DIR)/layout/in/synthesized.v
	@python3 scripts/strip_spares.py $(LAST_NETLIST) | python3 tools/drop_port.py /dev/stdin scan_out \
	  > $(EQUIV_DIR)/layout/in/netlist.v
	@$(call write_layout_job,$(EQUIV_DIR)/layout)
	@$(call run_equivalence,$(EQUIV_DIR)/layout,layout step)
	@test "$$(cat $(EQUIV_DIR)/layout/status)" = 0 || { echo "equivalence: not proved"; exit 1; }
	@echo "equivalence: rtl/clock_gate.sv against tools/clock_gate.v"
	@$(call gate_inputs,tools/clock_gate.v,$(EQUIV_DIR)/gate)
	@$(call write_gate_job,$(EQUIV_DIR)/gate)
	@$(call run_equivalence,$(EQUIV_DIR)/gate,gate step)
	@test "$$(cat $(EQUIV_DIR)/gate/status)" = 0 || { echo "equivalence: not proved"; exit 1; }
	@echo "equivalence: the RTL, with the gate cell for clock_gate, against $(FLOW)/synth/$(design).v"
	@cp $(FLOW)/synth/reference.v $(FLOW)/synth/reference.v.boxes $(EQUIV_DIR)/rtl/in/
	@cp -r $(FLOW)/synth/stages $(EQUIV_DIR)/rtl/in/stages
	@cp $(EQUIV_DIR)/layout/in/synthesized.v $(EQUIV_DIR)/rtl/in/netlist.v
	@$(call write_rtl_job,$(EQUIV_DIR)/rtl)
	@$(call run_equivalence,$(EQUIV_DIR)/rtl,RTL step)
	@test "$$(cat $(EQUIV_DIR)/rtl/status)" = 0 || { echo "equivalence: not proved"; exit 1; }
	@echo "equivalence: proved"

# Show that the checker finds a fault or a changed function
# The copy of the last netlist has its first AND2 gate made an OR2, and the copy of the gate
# cell has its enable tied high. The release 1.2 netlist is then compared register by
# register with the netlist of the release 1.2.1 RTL, which must differ at the drop strobe
# alone. The checker must call each not equivalent (exit 1), and any other end fails the
# target. The RTL step itself gave no answer on the release 1.2 netlist against the release
# 1.2.1 reference, because the drop strobe reaches a port only in a trailer, after a whole
# subframe and its search.
EQUIV_BAD_DIR = $(EQUIV_DIR)/bad
EQUIV_BAD_GATE_DIR = $(EQUIV_DIR)/bad_gate
EQUIV_ECO_DIR = $(EQUIV_DIR)/eco
EQUIV_ECO_POINT = u_ingest_writer.drop$$_SDFF_PP0_:data

test_equivalence: $(LAST_NETLIST) $(FLOW)/synth/$(design).v $(ECO)/synth/$(design).v
	@rm -rf $(EQUIV_BAD_DIR) && mkdir -p $(EQUIV_BAD_DIR)/in
	@python3 tools/drop_port.py $(FLOW)/synth/$(design).v scan_out > $(EQUIV_BAD_DIR)/in/synthesized.v
	@python3 scripts/strip_spares.py $(LAST_NETLIST) | python3 tools/drop_port.py /dev/stdin scan_out \
	  | python3 tools/break_netlist.py /dev/stdin > $(EQUIV_BAD_DIR)/in/netlist.v
	@$(call write_layout_job,$(EQUIV_BAD_DIR))
	@$(call run_equivalence,$(EQUIV_BAD_DIR),bad layout)
	@test "$$(cat $(EQUIV_BAD_DIR)/status)" = 1 && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_BAD_DIR)/run.log \
	  || { echo "equivalence: the bad netlist was not found unequal"; exit 1; }
	@echo "equivalence: the bad netlist was found unequal, as it must be"
	@rm -rf $(EQUIV_BAD_GATE_DIR) && mkdir -p $(EQUIV_BAD_GATE_DIR)
	@sed 's/\.ENA(en)/.ENA(1'"'"'b1)/' tools/clock_gate.v > $(EQUIV_BAD_GATE_DIR)/clock_gate.v
	@grep -q "ENA(1'b1)" $(EQUIV_BAD_GATE_DIR)/clock_gate.v
	@$(call gate_inputs,$(EQUIV_BAD_GATE_DIR)/clock_gate.v,$(EQUIV_BAD_GATE_DIR))
	@$(call write_gate_job,$(EQUIV_BAD_GATE_DIR))
	@$(call run_equivalence,$(EQUIV_BAD_GATE_DIR),bad gate)
	@test "$$(cat $(EQUIV_BAD_GATE_DIR)/status)" = 1 && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_BAD_GATE_DIR)/run.log \
	  || { echo "equivalence: the bad gate was not found unequal"; exit 1; }
	@echo "equivalence: the bad gate was found unequal, as it must be"
	@rm -rf $(EQUIV_ECO_DIR) && mkdir -p $(EQUIV_ECO_DIR)/in
	@python3 tools/drop_port.py $(ECO)/synth/$(design).v scan_out > $(EQUIV_ECO_DIR)/in/synthesized.v
	@python3 tools/drop_port.py $(FLOW)/synth/$(design).v scan_out > $(EQUIV_ECO_DIR)/in/netlist.v
	@$(call write_layout_job,$(EQUIV_ECO_DIR))
	@$(call run_equivalence,$(EQUIV_ECO_DIR),release 1.2 against 1.2.1)
	@grep -h 'points that differ' $(EQUIV_ECO_DIR)/run.log | sed 's/^.*diagnosis: /release 1.2 against 1.2.1: /' || true
	@test "$$(cat $(EQUIV_ECO_DIR)/status)" = 1 && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_ECO_DIR)/run.log \
	  && grep -qF '(1): $(EQUIV_ECO_POINT)' $(EQUIV_ECO_DIR)/run.log \
	  || { echo "equivalence: release 1.2 and 1.2.1 do not differ at the drop strobe alone"; exit 1; }
	@echo "equivalence: release 1.2 and 1.2.1 differ at the drop strobe alone, as they must"

# Show the RTL step on a bad input
# The release 1.2 netlist against the reference of the release 1.2.1 RTL must end not
# equivalent. It ends with no answer (exit 2) after about 1,000 s, so this target fails, is
# listed as an open item and stays out of CI and make signoff, which it would hold up for
# the whole budget.
EQUIV_BAD_RTL_DIR = $(EQUIV_DIR)/bad_rtl

.PHONY: test_equivalence_rtl
test_equivalence_rtl: $(FLOW)/synth/$(design).v $(ECO)/synth/$(design).v
	@rm -rf $(EQUIV_BAD_RTL_DIR) && mkdir -p $(EQUIV_BAD_RTL_DIR)/in
	@cp $(ECO)/synth/reference.v $(ECO)/synth/reference.v.boxes $(EQUIV_BAD_RTL_DIR)/in/
	@cp -r $(FLOW)/synth/stages $(EQUIV_BAD_RTL_DIR)/in/stages
	@python3 tools/drop_port.py $(FLOW)/synth/$(design).v scan_out > $(EQUIV_BAD_RTL_DIR)/in/netlist.v
	@$(call write_rtl_job,$(EQUIV_BAD_RTL_DIR),$(ECO)/synth)
	@$(call run_equivalence,$(EQUIV_BAD_RTL_DIR),bad RTL step)
	@test "$$(cat $(EQUIV_BAD_RTL_DIR)/status)" = 1 && grep -q 'Verdict: NOT-EQUIVALENT' $(EQUIV_BAD_RTL_DIR)/run.log \
	  || { echo "equivalence: the RTL step did not find the release 1.2 netlist unequal to the 1.2.1 RTL"; exit 1; }
	@echo "equivalence: the RTL step found the release 1.2 netlist unequal to the 1.2.1 RTL, as it must"

# Prove the ECO's netlist equal to the patched copy
# The layout step compares the copy's synthesized netlist with the ECO's last one, from
# which only the unused spares are stripped; the RTL step compares the copy's reference
# with its synthesized netlist. The gate step is the release's, since clock_gate is not
# patched.
EQUIV_ECO_RUN_DIR = $(EQUIV_DIR)/eco_release

.PHONY: eco_equivalence
eco_equivalence: $(ECO)/final/$(design).v $(ECO)/synth/$(design).v
	@rm -rf $(EQUIV_ECO_RUN_DIR) && mkdir -p $(EQUIV_ECO_RUN_DIR)/layout/in $(EQUIV_ECO_RUN_DIR)/rtl/in
	@echo "equivalence: $(ECO)/synth/$(design).v against $(ECO)/final/$(design).v"
	@python3 tools/drop_port.py $(ECO)/synth/$(design).v scan_out > $(EQUIV_ECO_RUN_DIR)/layout/in/synthesized.v
	@python3 scripts/strip_spares.py $(ECO)/final/$(design).v | python3 tools/drop_port.py /dev/stdin scan_out \
	  > $(EQUIV_ECO_RUN_DIR)/layout/in/netlist.v
	@$(call write_layout_job,$(EQUIV_ECO_RUN_DIR)/layout)
	@$(call run_equivalence,$(EQUIV_ECO_RUN_DIR)/layout,ECO layout step)
	@test "$$(cat $(EQUIV_ECO_RUN_DIR)/layout/status)" = 0 || { echo "equivalence: not proved"; exit 1; }
	@echo "equivalence: the patched RTL, with the gate cell for clock_gate, against $(ECO)/synth/$(design).v"
	@cp $(ECO)/synth/reference.v $(ECO)/synth/reference.v.boxes $(EQUIV_ECO_RUN_DIR)/rtl/in/
	@cp -r $(ECO)/synth/stages $(EQUIV_ECO_RUN_DIR)/rtl/in/stages
	@cp $(EQUIV_ECO_RUN_DIR)/layout/in/synthesized.v $(EQUIV_ECO_RUN_DIR)/rtl/in/netlist.v
	@$(call write_rtl_job,$(EQUIV_ECO_RUN_DIR)/rtl,$(ECO)/synth)
	@$(call run_equivalence,$(EQUIV_ECO_RUN_DIR)/rtl,ECO RTL step)
	@test "$$(cat $(EQUIV_ECO_RUN_DIR)/rtl/status)" = 0 || { echo "equivalence: not proved"; exit 1; }
	@echo "equivalence: proved"

# Registers that the ECO changes
# The release netlist and the patched copy's are compared register by register, and the
# points that differ, all of them, are written one a line. The patch must drive exactly
# these registers.
ECO_CHANGED_DIR = $(realpath build)/eco/changed

$(ECO)/changed/points.txt: $(FLOW)/synth/$(design).v $(ECO)/synth/$(design).v
	@rm -rf $(ECO_CHANGED_DIR) && mkdir -p $(ECO_CHANGED_DIR)/in
	@python3 tools/drop_port.py $(FLOW)/synth/$(design).v scan_out > $(ECO_CHANGED_DIR)/in/synthesized.v
	@python3 tools/drop_port.py $(ECO)/synth/$(design).v scan_out > $(ECO_CHANGED_DIR)/in/netlist.v
	@$(call write_layout_job,$(ECO_CHANGED_DIR))
	@$(call run_equivalence,$(ECO_CHANGED_DIR),release against patched copy)
	@test "$$(cat $(ECO_CHANGED_DIR)/status)" = 1 || { echo "eco: the patched copy does not differ from the release"; exit 1; }
	@python3 -c "import json, sys; comparison = json.load(open('$(ECO_CHANGED_DIR)/report.json'))['comparison']; \
	  sys.exit('eco: the list of differing points is cut short') if comparison['differences_truncated'] else None; \
	  print('\n'.join(sorted({point['golden'] for point in comparison['differences']})))" > $@.next
	@mv $@.next $@
	@echo "eco: registers that the patch must change: $$(cat $@ | xargs)"

# Layout
# run_layout SCRIPT LOG THREADS
run_layout = $(LAYOUT_TOOL) -no_init -no_splash -threads $(3) -log $(2) -exit $(1)
