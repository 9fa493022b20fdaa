# Hand-off views
# Included by the Makefile. Every view is built from the delivered layout, release 1.2.1 of
# the metal-only ECO, into build/handoff/, then read back in an open tool.

HANDOFF = build/handoff
HANDOFF_LAYOUT = $(ECO)/final
HANDOFF_DB = $(HANDOFF_LAYOUT)/$(design).odb
HANDOFF_WORK = $(HANDOFF)/work
HANDOFF_CORNERS = SS TT FF
handoff_threads = 4
TECH_LEF = $(PLATFORM)/lef/asap7_tech_1x_201209.lef
corner_libs = $(subst _SS_,_$(1)_,$(SLOW_LIBS)) $(MACRO_LIBS)

# The comparison leaves out the resets, which are bounded by set_max_delay rather than by a
# clock, and scan_out, which the functional mode cuts, so the block has no figure for them.
# The models keep the writer's check tables for these ports; the timer gives the others'.
HANDOFF_UNTIMED_PORTS = rst_core_n rst_fe_n 'scan_out[*]'

HANDOFF_VIEWS = $(HANDOFF)/$(design).gds $(HANDOFF)/$(design).lef \
  $(HANDOFF)/$(design).v $(HANDOFF)/$(design).pg.v $(HANDOFF)/$(design).spef \
  $(foreach mode,func shift,$(HANDOFF)/$(design)_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(design)_$(corner).lib)
HANDOFF_COMPARISONS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/compare_$(corner).log)
HANDOFF_CHECKS = $(HANDOFF_WORK)/check_layout.log $(HANDOFF_WORK)/check_netlist.log \
  $(foreach mode,func shift,$(HANDOFF_WORK)/check_$(mode).log) $(HANDOFF_COMPARISONS)

handoff: $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@grep -H -E '(PASS|FAIL)' $(HANDOFF_WORK)/check_layout.log $(HANDOFF_COMPARISONS)
	@echo "handoff: $(words $(HANDOFF_VIEWS)) views in $(HANDOFF)"

# GDS
$(HANDOFF)/$(design).gds: $(HANDOFF_LAYOUT)/$(design).gds
	@mkdir -p $(@D)
	cp $< $@

# Parasitics
# Extraction is a step of the sign-off command, so the open tool that it runs makes the
# SPEF, from the final DEF, as it does.
$(HANDOFF)/$(design).spef: $(HANDOFF_LAYOUT)/$(design).def scripts/handoff_spef.tcl
	@mkdir -p $(HANDOFF_WORK)
	HANDOFF_LEFS='$(LEFS)' HANDOFF_DEF=$< HANDOFF_RULES=$(PLATFORM)/rcx_patterns.rules HANDOFF_SPEF=$@ \
	  openroad -no_init -no_splash -threads 1 -exit scripts/handoff_spef.tcl > $(HANDOFF_WORK)/spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/spef.log; exit 1; }

# Abstract, straps and netlists
$(HANDOFF_WORK)/layout/abstract.lef $(HANDOFF_WORK)/layout/straps.tsv \
$(HANDOFF_WORK)/layout/$(design).v $(HANDOFF_WORK)/layout/$(design).pg.v &: \
  $(HANDOFF_DB) flow/handoff.tcl flow/common.tcl
	@mkdir -p $(@D)
	@$(layout_env) FLOW_IN=$< $(call run_layout,flow/handoff.tcl,$(@D)/handoff.log,$(handoff_threads)) > /dev/null \
	  || { tail -20 $(@D)/handoff.log; exit 1; }

$(HANDOFF)/$(design).lef: $(HANDOFF_WORK)/layout/abstract.lef $(HANDOFF_WORK)/layout/straps.tsv scripts/handoff_lef.py
	python3 scripts/handoff_lef.py --abstract $< --straps $(HANDOFF_WORK)/layout/straps.tsv \
	  --tech-lef $(TECH_LEF) --output $@

$(HANDOFF)/$(design).v $(HANDOFF)/$(design).pg.v: $(HANDOFF)/%: $(HANDOFF_WORK)/layout/%
	cp $< $@

# Constraints
# The models are written from a copy of the constraints without set_driving_cell, because
# the model writer counts the clock port's driving cell into every arc (25 ps at SS). The
# comparison also drops the port budgets and gives each port a delay of 0 of its own.
$(HANDOFF_WORK)/sdc_model/func.sdc: $(CONSTRAINTS) scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py variant --drop set_driving_cell --output $(@D)

$(HANDOFF_WORK)/sdc_compare/func.sdc: $(CONSTRAINTS) scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py variant --drop set_driving_cell set_input_delay set_output_delay --output $(@D)

$(HANDOFF_WORK)/pins_%/reference_pins.tsv: $(HANDOFF_DB) $(HANDOFF)/$(design).spef flow/handoff_pins.tcl $(CONSTRAINTS)
	@mkdir -p $(@D)
	@$(layout_env) FLOW_IN=$< FLOW_SDC=constraints/$*.sdc HANDOFF_SPEF=$(HANDOFF)/$(design).spef \
	  $(call run_layout,flow/handoff_pins.tcl,$(@D)/pins.log,$(handoff_threads)) > /dev/null \
	  || { tail -20 $(@D)/pins.log; exit 1; }

$(HANDOFF)/$(design)_%.sdc: $(HANDOFF_WORK)/pins_%/reference_pins.tsv $(CONSTRAINTS) scripts/handoff_sdc.py
	python3 scripts/handoff_sdc.py view --mode $* --reference-pins $< --output $@

# Timing models, one session a corner
handoff_hooks = tools/handoff_hooks.tcl
HANDOFF_MODEL_FILES = $(foreach corner,$(HANDOFF_CORNERS),$(foreach file,raw.lib arrivals.tsv checks.tsv,$(HANDOFF_WORK)/model_$(corner)/$(file)))
.SECONDARY: $(HANDOFF_MODEL_FILES)

$(HANDOFF_WORK)/model_%/raw.lib $(HANDOFF_WORK)/model_%/arrivals.tsv $(HANDOFF_WORK)/model_%/checks.tsv &: \
  $(HANDOFF_DB) $(HANDOFF)/$(design).spef $(HANDOFF_WORK)/sdc_model/func.sdc flow/handoff_model.tcl $(handoff_hooks)
	@mkdir -p $(@D)
	@$(layout_env) FLOW_IN=$< FLOW_LIBS='$(call corner_libs,$*)' FLOW_SDC=$(HANDOFF_WORK)/sdc_model/func.sdc \
	  FLOW_LAYOUT_HOOKS=$(handoff_hooks) HANDOFF_SPEF=$(HANDOFF)/$(design).spef HANDOFF_CORNER=$* \
	  HANDOFF_UNTIMED_PORTS="$(subst ',,$(HANDOFF_UNTIMED_PORTS))" \
	  $(call run_layout,flow/handoff_model.tcl,$(@D)/model.log,$(handoff_threads)) > /dev/null \
	  || { tail -20 $(@D)/model.log; exit 1; }

$(HANDOFF)/$(design)_%.lib: $(HANDOFF_WORK)/model_%/raw.lib $(HANDOFF_WORK)/model_%/arrivals.tsv \
  $(HANDOFF_WORK)/model_%/checks.tsv $(HANDOFF)/$(design).lef scripts/handoff_liberty.py constraints/clocks.sdc constraints/derates.sdc
	python3 scripts/handoff_liberty.py --model $< --arrivals $(<D)/arrivals.tsv --clocks constraints/clocks.sdc \
	  --derates constraints/derates.sdc --checks $(<D)/checks.tsv --untimed $(HANDOFF_UNTIMED_PORTS) \
	  --check-report $(<D)/checks_vs_writer.tsv --lef $(HANDOFF)/$(design).lef \
	  --leakage-w $$(awk '$$1 == "leakage_w" {print $$2}' $(<D)/figures.txt) --output $@

# Read the views back
$(HANDOFF_WORK)/check_layout.log: $(HANDOFF)/$(design).lef $(HANDOFF)/$(design).gds scripts/check_handoff_layout.py
	python3 scripts/check_handoff_layout.py --lef $< --tech-lef $(TECH_LEF) --gds $(HANDOFF)/$(design).gds \
	  --def $(HANDOFF_LAYOUT)/$(design).def > $@.run 2>&1; status=$$?; cat $@.run; test $$status -eq 0 && mv $@.run $@

$(HANDOFF_WORK)/check_netlist.log: $(HANDOFF)/$(design).pg.v scripts/check_handoff_netlist.tcl
	HANDOFF_LEFS='$(LEFS)' HANDOFF_NETLIST=$< HANDOFF_TOP=$(design) \
	  openroad -no_init -no_splash -threads $(handoff_threads) -exit scripts/check_handoff_netlist.tcl > $@.run 2>&1; \
	  status=$$?; grep '^check_handoff_netlist' $@.run; test $$status -eq 0 && mv $@.run $@

$(HANDOFF_WORK)/check_%.log: $(HANDOFF)/$(design)_%.sdc $(HANDOFF)/$(design).v $(HANDOFF)/$(design).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(design)_$(corner).lib) scripts/check_handoff_timing.tcl
	HANDOFF_MODELS='$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(design)_$(corner).lib)' \
	  BLOCK_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' BLOCK_NETLIST=$(HANDOFF)/$(design).v BLOCK_TOP=$(design) \
	  BLOCK_SPEF=$(HANDOFF)/$(design).spef BLOCK_SDC=$< \
	  sta -no_init -no_splash -threads $(handoff_threads) -exit scripts/check_handoff_timing.tcl > $@.run 2>&1; \
	  status=$$?; grep -E '^(check_handoff_timing|worst slack|Error)' $@.run; \
	  test $$status -eq 0 && ! grep -q '^Error' $@.run && mv $@.run $@

# Compare each corner's model with the routed block at that corner, port by port
handoff_compare = --netlist $(HANDOFF)/$(design).v --spef $(HANDOFF)/$(design).spef \
  --sdc-dir $(HANDOFF_WORK)/sdc_compare --block-libs $(call corner_libs,$(1)) \
  --skip $(HANDOFF_UNTIMED_PORTS) --block-figures $(HANDOFF_WORK)/block_$(1).tsv --threads $(handoff_threads)

$(HANDOFF_WORK)/compare_%.log: $(HANDOFF)/$(design)_%.lib $(HANDOFF)/$(design).v $(HANDOFF)/$(design).spef \
  $(HANDOFF_WORK)/sdc_compare/func.sdc scripts/compare_timing_model.py scripts/block_port_timing.tcl
	python3 scripts/compare_timing_model.py --model $< $(call handoff_compare,$*) --report $(HANDOFF_WORK)/compare_$*.tsv \
	  --log $(HANDOFF_WORK)/block_$*.log > $@.run 2>&1; status=$$?; cat $@.run; test $$status -eq 0 && mv $@.run $@

# Show the comparison failing on a changed arc
# One copy of the SS model has the setup of grid_tready 10 ps longer. Another has the early
# clock-to-output of rpt_tdata[37] 10 ps later at its 23.04 fF load index alone, which the
# figures at 4 fF do not reach. The comparison reads the block's figures of the last run and
# must fail on the changed port alone each time.
test_handoff: $(HANDOFF_WORK)/compare_SS.log
	python3 scripts/change_arc.py --liberty $(HANDOFF)/$(design)_SS.lib --pin grid_tready --timing-type setup_rising \
	  --add-ps 10 --output $(HANDOFF_WORK)/changed_SS.lib
	python3 scripts/compare_timing_model.py --model $(HANDOFF_WORK)/changed_SS.lib $(call handoff_compare,SS) --reuse \
	  > $(HANDOFF_WORK)/changed_SS.log 2>&1; status=$$?; cat $(HANDOFF_WORK)/changed_SS.log; \
	  test $$status -eq 1 && grep -q '^compare_timing_model: FAIL, grid_tready setup' $(HANDOFF_WORK)/changed_SS.log \
	  && ! grep '^compare_timing_model: FAIL, [a-z]' $(HANDOFF_WORK)/changed_SS.log | grep -v grid_tready \
	  && echo "handoff: the changed arc was found, as it must be"
	index=$$(awk -F'\t' '$$1 == "rpt_tdata[37]" && $$3 == "clock_to_output_min" && $$4 == "fall" && $$6 > 0 && $$7 > 1 && $$14 == "yes" { found = $$7 } END { print found }' \
	  $(HANDOFF_WORK)/compare_SS.tsv); \
	  test -n "$$index" || { echo "handoff: no judged load index above 1 fF for rpt_tdata[37]"; exit 1; }; \
	  python3 scripts/change_arc.py --liberty $(HANDOFF)/$(design)_SS.lib --pin 'rpt_tdata[37]' --timing-type rising_edge \
	  --index-ff $$index --add-ps 10 --output $(HANDOFF_WORK)/changed_load_SS.lib || exit 1; \
	  python3 scripts/compare_timing_model.py --model $(HANDOFF_WORK)/changed_load_SS.lib $(call handoff_compare,SS) --reuse \
	  > $(HANDOFF_WORK)/changed_load_SS.log 2>&1; status=$$?; cat $(HANDOFF_WORK)/changed_load_SS.log; \
	  test $$status -eq 1 \
	  && grep -q "^compare_timing_model: FAIL, rpt_tdata\[37\] clock_to_output_min fall at index $$index fF" $(HANDOFF_WORK)/changed_load_SS.log \
	  && ! grep '^compare_timing_model: FAIL, [a-z]' $(HANDOFF_WORK)/changed_load_SS.log | grep -v 'rpt_tdata\[37\]' \
	  && echo "handoff: the arc changed at load index $$index fF was found, as it must be"

clean_handoff:
	rm -rf $(HANDOFF)
