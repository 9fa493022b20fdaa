# Griffon-CSD physical flow

include flow/settings

FLOW = build/flow
ECO = build/eco
PLATFORM = $(FLOW_HOME)/platforms/asap7
GRADE_LIB = build/grade/lib
SIGNOFF_SDC_DIR = /opt/signoff

# Sources
# Packages first, then the modules; NUM_LANES empty keeps the RTL default.
RTL_FILES ?= $(sort $(wildcard rtl/*_pkg.sv)) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
NUM_LANES ?=
CONSTRAINTS = $(sort $(wildcard constraints/*.sdc))

# Libraries
# The first flavour gives the flops and the clock buffers.
vt_name = $(1)VT
SLOW_LIBS = $(foreach flavour,$(flavours),\
  $(GRADE_LIB)/asap7sc7p5t_SEQ_$(call vt_name,$(flavour))_SS_nldm_220123.lib \
  $(GRADE_LIB)/asap7sc7p5t_INVBUF_$(call vt_name,$(flavour))_SS_nldm_220122.lib.gz \
  $(GRADE_LIB)/asap7sc7p5t_SIMPLE_$(call vt_name,$(flavour))_SS_nldm_211120.lib.gz \
  $(GRADE_LIB)/asap7sc7p5t_AO_$(call vt_name,$(flavour))_SS_nldm_211120.lib.gz \
  $(GRADE_LIB)/asap7sc7p5t_OA_$(call vt_name,$(flavour))_SS_nldm_211120.lib.gz)
MACRO_LIBS = $(GRADE_LIB)/$(grid_macro).lib $(GRADE_LIB)/$(metric_macro).lib
LEFS = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavour,$(flavours),$(PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
  $(PLATFORM)/lef/$(grid_macro).lef $(PLATFORM)/lef/$(metric_macro).lef

LAST_NETLIST = $(FLOW)/final/$(design).v

include tools/flow.mk
include tools/sim.mk

.DELETE_ON_ERROR:
.PHONY: ci flow synth floorplan pdn scan place picture layout_picture check_floorplan test_check_floorplan grade clean FORCE

flow: synth floorplan pdn scan place picture

# Content stamps
# A stamp holds the hash of its inputs and words, and is rewritten only when that changes,
# so a stage is redone for new content and never for a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' '$(2)'; } | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; echo "$(@D): inputs changed"; fi
endef

stage_words = design=$(design) flavours=$(flavours) dont_use=$(dont_use) \
  $(foreach name,$(sort $(filter $(1)_%,$(.VARIABLES))),$(name)=$($(name)))

# Time a stage into its folder
timed = /usr/bin/time -f '%e' -o $(@D)/seconds.txt

# Export the layout settings
layout_env = FLOW_SETTINGS=flow/settings FLOW_PLATFORM=$(PLATFORM) FLOW_LEFS='$(LEFS)' \
  FLOW_LIBS='$(SLOW_LIBS) $(MACRO_LIBS)' FLOW_SDC=constraints/func.sdc FLOW_UNITS=$(FLOW)/synth/units.tsv \
  FLOW_REGIONS=$(FLOW)/floorplan/figures.txt FLOW_OUT=$(@D)

# Grade
$(SLOW_LIBS) $(MACRO_LIBS) &:
	python3 flow/grade.py

grade:
	python3 flow/grade.py

# Synthesis
synth: $(FLOW)/synth/$(design).v

$(FLOW)/synth/inputs.sha: $(SLOW_LIBS) $(MACRO_LIBS) FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SOURCES) $(SYNTH_SCRIPT) tools/flow.mk $(CONSTRAINTS) $(SLOW_LIBS) $(MACRO_LIBS),\
	  $(call stage_words,synth) NUM_LANES=$(NUM_LANES))

$(FLOW)/synth/$(design).v: $(FLOW)/synth/inputs.sha
	@echo "synth: $(words $(RTL_FILES)) sources, NUM_LANES=$(or $(NUM_LANES),default)"
	$(synthesize)
	@cat $(@D)/unit_cells.txt
	@echo "synth: $$(cat $(@D)/seconds.txt) s"

# Floorplan
floorplan: $(FLOW)/floorplan/floorplan.odb

$(FLOW)/floorplan/inputs.sha: $(FLOW)/synth/$(design).v FORCE
	$(call stamp,$< $(FLOW)/synth/units.tsv flow/floorplan.tcl flow/common.tcl flow/settings $(CONSTRAINTS) $(LEFS),\
	  $(call stage_words,floorplan))

$(FLOW)/floorplan/floorplan.odb: $(FLOW)/floorplan/inputs.sha
	@$(layout_env) FLOW_IN=$(FLOW)/synth/$(design).v $(timed) \
	  $(call run_layout,flow/floorplan.tcl,$(@D)/floorplan.log,$(place_threads)) > /dev/null
	@grep -E '^(floorplan|Error|\[ERROR)' $(@D)/floorplan.log || true
	@echo "floorplan: $$(cat $(@D)/seconds.txt) s"

# Power grid
pdn: $(FLOW)/pdn/pdn.odb

$(FLOW)/pdn/inputs.sha: $(FLOW)/floorplan/floorplan.odb FORCE
	$(call stamp,$< flow/pdn.tcl flow/common.tcl flow/settings,$(call stage_words,pdn))

$(FLOW)/pdn/pdn.odb: $(FLOW)/pdn/inputs.sha
	@$(layout_env) FLOW_IN=$(FLOW)/floorplan/floorplan.odb $(timed) \
	  $(call run_layout,flow/pdn.tcl,$(@D)/pdn.log,$(place_threads)) > /dev/null
	@grep -E '^(pdn|Error|\[ERROR)' $(@D)/pdn.log || true
	@echo "pdn: $$(cat $(@D)/seconds.txt) s"

# Scan flops
scan: $(FLOW)/scan/scan.odb

$(FLOW)/scan/inputs.sha: $(FLOW)/pdn/pdn.odb FORCE
	$(call stamp,$< flow/scan_swap.tcl flow/common.tcl flow/settings,$(call stage_words,scan))

$(FLOW)/scan/scan.odb: $(FLOW)/scan/inputs.sha
	@$(layout_env) FLOW_IN=$(FLOW)/pdn/pdn.odb $(timed) \
	  $(call run_layout,flow/scan_swap.tcl,$(@D)/scan.log,$(place_threads)) > /dev/null
	@grep -E '^(scan|Error|\[ERROR)' $(@D)/scan.log || true
	@echo "scan: $$(cat $(@D)/seconds.txt) s"

# Placement
place: $(FLOW)/place/place.odb

$(FLOW)/place/inputs.sha: $(FLOW)/scan/scan.odb FORCE
	$(call stamp,$< flow/place.tcl flow/spares.tcl flow/common.tcl flow/settings $(CONSTRAINTS),$(call stage_words,place) $(call stage_words,scan))

$(FLOW)/place/place.odb: $(FLOW)/place/inputs.sha
	@$(layout_env) FLOW_IN=$(FLOW)/scan/scan.odb $(timed) \
	  $(call run_layout,flow/place.tcl,$(@D)/place.log,$(place_threads)) > /dev/null
	@grep -E '^(place|Error|\[ERROR)' $(@D)/place.log || true
	@echo "place: $$(cat $(@D)/seconds.txt) s"

$(FLOW)/place/place.def $(FLOW)/place/$(design).v: $(FLOW)/place/place.odb

# Picture of the placement
picture: $(FLOW)/place.png

$(FLOW)/place.png: $(FLOW)/place/place.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(FLOW)/picture.log 2>&1 \
	  || { tail -20 $(FLOW)/picture.log; exit 1; }

# Picture of the routed layout
layout_picture: $(FLOW)/final.png

# Shrink the layout picture for a run record (at most about 300 KB)
# Usage: make record_picture RECORD_PICTURE=runs/NAME.png
RECORD_PICTURE ?= build/flow/final_small.png
.PHONY: record_picture
record_picture: $(FLOW)/final.png
	convert $< -resize x1100 -colors 128 $(RECORD_PICTURE)
	@ls -l $(RECORD_PICTURE)

$(FLOW)/final.png: $(FLOW)/final/$(design).def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$< PICTURE_OUT=$@ \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(FLOW)/final_picture.log 2>&1 \
	  || { tail -20 $(FLOW)/final_picture.log; exit 1; }

# Picture of the routed layout with the spare clusters marked
# Dots are cluster centres, circles the 40 um reach; clk_fe clusters are orange.
.PHONY: spare_picture
spare_picture: $(FLOW)/spares.png

$(FLOW)/spares.png: $(FLOW)/final/$(design).def scripts/picture.tcl scripts/spare_marks.py
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS='$(LEFS)' PICTURE_DEF=$< PICTURE_OUT=$(FLOW)/spares_plain.png \
	  PICTURE_RESOLUTION=0.25 PICTURE_AREA='0 0 $(floorplan_die)' \
	  openroad -no_init -no_splash -exit scripts/picture.tcl > $(FLOW)/spares_picture.log 2>&1 \
	  || { tail -20 $(FLOW)/spares_picture.log; exit 1; }
	python3 scripts/spare_marks.py --def $< --resolution 0.25 --reach $(spare_reach) > $(FLOW)/spares.mvg
	convert $(FLOW)/spares_plain.png -draw "$$(cat $(FLOW)/spares.mvg)" $@

# Floorplan and scan targets
check_floorplan: $(FLOW)/place/place.def
	python3 scripts/check_floorplan.py --settings flow/settings --def $< --build $(FLOW) --lef $(LEFS)

# Widen the die by two sites, move the starting utilization 0.6 points off, then take the
# first spare cluster out; the check must fail on each.
FLOORPLAN_BAD = $(CHECKS)/floorplan_bad

test_check_floorplan: $(FLOW)/place/place.def
	@rm -rf $(FLOORPLAN_BAD) && mkdir -p $(FLOORPLAN_BAD)/build/floorplan
	awk '/^DIEAREA/ { $$7 += 108 } { print }' $< > $(FLOORPLAN_BAD)/outline.def
	python3 scripts/check_floorplan.py --settings flow/settings --def $(FLOORPLAN_BAD)/outline.def --build $(FLOW) \
	  --lef $(LEFS) > $(FLOORPLAN_BAD)/outline.txt; \
	  test $$? -eq 1 && grep 'MISS die 317.034 x 412.020' $(FLOORPLAN_BAD)/outline.txt
	ln -s $(realpath $(FLOW))/synth $(realpath $(FLOW))/place $(FLOORPLAN_BAD)/build/
	sed 's/^start_utilization .*/start_utilization 0.6260/' $(FLOW)/floorplan/figures.txt \
	  > $(FLOORPLAN_BAD)/build/floorplan/figures.txt
	python3 scripts/check_floorplan.py --settings flow/settings --def $< --build $(FLOORPLAN_BAD)/build \
	  --lef $(LEFS) > $(FLOORPLAN_BAD)/utilization.txt; \
	  test $$? -eq 1 && grep 'MISS starting utilization 0.6260' $(FLOORPLAN_BAD)/utilization.txt
	sed -E -e '/^ *- spare_core_00_[a-z0-9_]+ [A-Za-z0-9_]+ \+/d' -e 's/\( spare_core_00_[a-z0-9_]+ [A-Z0-9]+ \) ?//g' \
	  $< > $(FLOORPLAN_BAD)/spares.def
	python3 scripts/check_floorplan.py --settings flow/settings --def $(FLOORPLAN_BAD)/spares.def --build $(FLOW) \
	  --lef $(LEFS) > $(FLOORPLAN_BAD)/spares.txt; \
	  test $$? -eq 1 && grep 'MISS every register within 40 um' $(FLOORPLAN_BAD)/spares.txt

clean:
	rm -rf $(FLOW)/synth $(FLOW)/floorplan $(FLOW)/pdn $(FLOW)/scan $(FLOW)/place $(FLOW)/place.png \
	  $(FLOW)/picture.log $(FLOW)/equivalence

# Clock tree, routing and final layout
# Each stage reads the one before it and saves under build/flow/<stage>/.
cts_threads = 8
route_threads = 8
layout_hooks = tools/layout_hooks.tcl

# Hold is repaired at FF too, so these stages read the fast libraries beside the slow ones.
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
fast_env = FLOW_FAST_LIBS='$(FAST_LIBS) $(MACRO_LIBS)'

.PHONY: cts route eco final check_clock_trunks test_clock_trunks check_routed test_check_routed clean_routing

cts: $(FLOW)/cts/cts.odb

$(FLOW)/cts/inputs.sha: $(FLOW)/place/place.odb FORCE
	$(call stamp,$< flow/cts.tcl flow/common.tcl flow/settings $(FAST_LIBS) $(CONSTRAINTS),$(call stage_words,cts))

$(FLOW)/cts/cts.odb: $(FLOW)/cts/inputs.sha
	@$(layout_env) $(fast_env) FLOW_IN=$(FLOW)/place/place.odb $(timed) \
	  $(call run_layout,flow/cts.tcl,$(@D)/cts.log,$(cts_threads)) > /dev/null
	@grep -E '^(cts|Error|\[ERROR)' $(@D)/cts.log || true
	@echo "cts: $$(cat $(@D)/seconds.txt) s"

route: $(FLOW)/route/route.odb

$(FLOW)/route/inputs.sha: $(FLOW)/cts/cts.odb FORCE
	$(call stamp,$< flow/route.tcl flow/common.tcl flow/settings $(layout_hooks) $(FAST_LIBS) $(CONSTRAINTS),$(call stage_words,route))

$(FLOW)/route/route.odb: $(FLOW)/route/inputs.sha
	@$(layout_env) $(fast_env) FLOW_IN=$(FLOW)/cts/cts.odb FLOW_LAYOUT_HOOKS=$(layout_hooks) $(timed) \
	  $(call run_layout,flow/route.tcl,$(@D)/route.log,$(route_threads)) > /dev/null
	@grep -E '^(route|Error|\[ERROR)' $(@D)/route.log || true
	@echo "route: $$(cat $(@D)/seconds.txt) s"

$(FLOW)/route/route.def: $(FLOW)/route/route.odb

eco: $(FLOW)/eco/eco.odb

$(FLOW)/eco/inputs.sha: $(FLOW)/route/route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/common.tcl flow/settings $(layout_hooks) $(FAST_LIBS) $(CONSTRAINTS),$(call stage_words,eco))

$(FLOW)/eco/eco.odb: $(FLOW)/eco/inputs.sha
	@$(layout_env) $(fast_env) FLOW_IN=$(FLOW)/route/route.odb FLOW_LAYOUT_HOOKS=$(layout_hooks) $(timed) \
	  $(call run_layout,flow/eco.tcl,$(@D)/eco.log,$(route_threads)) > /dev/null
	@grep -E '^(eco|Error|\[ERROR)' $(@D)/eco.log || true
	@echo "eco: $$(cat $(@D)/seconds.txt) s"

$(FLOW)/eco/eco.def: $(FLOW)/eco/eco.odb

final: $(FLOW)/final/$(design).gds

$(FLOW)/final/inputs.sha: $(FLOW)/eco/eco.odb FORCE
	$(call stamp,$< flow/final.tcl flow/common.tcl flow/settings,$(call stage_words,final))

$(FLOW)/final/$(design).def $(FLOW)/final/$(design).v &: $(FLOW)/final/inputs.sha
	@$(layout_env) FLOW_IN=$(FLOW)/eco/eco.odb $(timed) \
	  $(call run_layout,flow/final.tcl,$(@D)/final.log,$(route_threads)) > /dev/null
	@grep -E '^(final|Error|\[ERROR)' $(@D)/final.log || true
	@echo "final: $$(cat $(@D)/seconds.txt) s"

# Merge the cell layouts into the GDS
CELL_GDS = $(foreach flavour,$(flavours),$(PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(FLOW)/final/$(design).gds: $(FLOW)/final/$(design).def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --lef $(LEFS) --gds $(CELL_GDS) \
	  --technology $(PLATFORM)/KLayout/asap7.lyt --output $@

# Clock trunk layers
# Every net that drives clock buffers must keep to M6 and M7 but for 10 um, pin access
# excluded; the test shows the report passing a good case and failing a bad one.
check_clock_trunks: $(FLOW)/eco/eco.def
	python3 scripts/clock_trunks.py --def $< --lef $(LEFS) --report $(FLOW)/eco/clock_trunks.tsv

# Routed layout
# Router markers, wiring faults and negative slack fail, unless signoff/pending lists them.
check_routed: $(FLOW)/eco/eco.odb
	python3 scripts/check_routed.py --figures $(FLOW)/eco/figures.txt

test_check_routed:
	! python3 scripts/check_routed.py --figures tests/cases/routed/bad_figures.txt --pending /dev/null

test_clock_trunks:
	python3 scripts/clock_trunks.py --def tests/cases/clock_trunks/good.def --lef $(LEFS)
	! python3 scripts/clock_trunks.py --def tests/cases/clock_trunks/bad.def --lef $(LEFS)

clean_routing:
	rm -rf $(FLOW)/cts $(FLOW)/route $(FLOW)/eco $(FLOW)/final

# Metal-only ECO
# ECO_DEF is a routed DEF whose changed nets have their pins but no wiring, and ECO_NETS
# lists those nets, one a line. Their wiring goes into a copy of ECO_DEF, and every other
# net keeps its own wiring exactly.
ECO_DEF ?=
ECO_NETS ?=
ECO_OUT ?= build/metal_eco
ECO_CHECK_DEF ?= $(ECO_OUT)/$(design).def
eco_threads = 4

.PHONY: eco_route eco_check eco_gds test_eco_splice test_eco_check

eco_route:
	@test -f "$(ECO_DEF)" -a -f "$(ECO_NETS)" || { echo "eco_route: give ECO_DEF and ECO_NETS"; exit 1; }
	@mkdir -p $(ECO_OUT)/session
	@$(layout_env) FLOW_IN=$(ECO_DEF) FLOW_NETS=$(ECO_NETS) FLOW_LAYOUT_HOOKS=$(layout_hooks) \
	  FLOW_OUT=$(ECO_OUT)/session /usr/bin/time -f '%e' -o $(ECO_OUT)/session/seconds.txt \
	  $(call run_layout,flow/eco_route.tcl,$(ECO_OUT)/session/eco_route.log,$(eco_threads)) > /dev/null
	@grep -E '^(session|Error|\[ERROR)' $(ECO_OUT)/session/eco_route.log || true
	@echo "eco_route: session $$(cat $(ECO_OUT)/session/seconds.txt) s"
	@grep -qx 'router_violations 0' $(ECO_OUT)/session/figures.txt \
	  || { echo "eco_route: FAIL, the router left violations"; exit 1; }
	python3 scripts/eco_splice.py --def $(ECO_DEF) --session $(ECO_OUT)/session/session.def --nets $(ECO_NETS) \
	  --output $(ECO_OUT)/$(design).def
	@$(MAKE) --no-print-directory eco_check

# Read the ECO's layout back, then count markers and wiring faults over the whole block
eco_check:
	@mkdir -p $(ECO_OUT)/check
	@$(layout_env) FLOW_IN=$(ECO_CHECK_DEF) FLOW_ECO_HOOKS=tools/eco_hooks.tcl FLOW_OUT=$(ECO_OUT)/check \
	  $(call run_layout,flow/eco_check.tcl,$(ECO_OUT)/check/eco_check.log,$(eco_threads)) > /dev/null
	@grep -E '^(check|Error|\[ERROR)' $(ECO_OUT)/check/eco_check.log || true
	@grep -qx 'drc_markers 0' $(ECO_OUT)/check/figures.txt && grep -qx 'wiring_faults 0' $(ECO_OUT)/check/figures.txt \
	  || { echo "eco_check: FAIL, $(ECO_CHECK_DEF) has markers or wiring faults"; exit 1; }
	@echo "eco_check: PASS, $(ECO_CHECK_DEF)"

eco_gds:
	python3 scripts/merge_gds.py --def $(ECO_OUT)/$(design).def --lef $(LEFS) --gds $(CELL_GDS) \
	  --technology $(PLATFORM)/KLayout/asap7.lyt --output $(ECO_OUT)/$(design).gds

# The splice must fail on a changed net of two pins that the session left unrouted.
ECO_SPLICE_CASES = tests/cases/eco_splice

test_eco_splice:
	@mkdir -p $(CHECKS)/eco_splice
	python3 scripts/eco_splice.py --def $(ECO_SPLICE_CASES)/patched.def --session $(ECO_SPLICE_CASES)/session.def \
	  --nets $(ECO_SPLICE_CASES)/nets.txt --output $(CHECKS)/eco_splice/eco.def
	cmp $(CHECKS)/eco_splice/eco.def $(ECO_SPLICE_CASES)/expected.def
	python3 scripts/eco_splice.py --def $(ECO_SPLICE_CASES)/patched.def --session $(ECO_SPLICE_CASES)/unrouted_session.def \
	  --nets $(ECO_SPLICE_CASES)/nets.txt --output $(CHECKS)/eco_splice/unrouted.def \
	  > $(CHECKS)/eco_splice/unrouted.txt; \
	  test $$? -eq 1 && grep 'eco_splice: FAIL, spare_out has 2 pins but no wiring' $(CHECKS)/eco_splice/unrouted.txt

# Move a register's D to a neighbouring driver in a copy of the final DEF and keep the old
# wire on it; the check must fail on the stale wire.
ECO_STALE = $(CHECKS)/eco_stale
ECO_STALE_PIN = g_lane\[0\].u_lane.port\[0\]$$_DFF_P_
ECO_STALE_NET = g_lane\[0\].u_lane._1093_

test_eco_check: $(FLOW)/final/$(design).def
	@rm -rf $(ECO_STALE) && mkdir -p $(ECO_STALE)
	python3 scripts/eco_reconnect.py --def $< --keep-wiring --connect '$(ECO_STALE_PIN)' D '$(ECO_STALE_NET)' \
	  --output $(ECO_STALE)/$(design).def --nets $(ECO_STALE)/nets.txt
	$(MAKE) --no-print-directory eco_check ECO_OUT=$(ECO_STALE) > $(ECO_STALE)/check.txt 2>&1; \
	  status=$$?; rm -f $(ECO_STALE)/$(design).def; cat $(ECO_STALE)/check.txt; \
	  test $$status -ne 0 && grep -q '^eco_check: FAIL' $(ECO_STALE)/check.txt \
	  && ! grep -qx 'drc_markers 0' $(ECO_STALE)/check/figures.txt

# SLVT share and port register clocks
# Both judge the last layout by default and write under build/checks/.
CHECKS = build/checks
check_threads = 4
SLVT_DEF ?= $(FLOW)/final/$(design).def
PORT_CLOCKS_DB ?= $(FLOW)/eco/eco.odb
PORT_OFFSET_LIMIT_PS ?=

.PHONY: check_slvt test_slvt check_port_clocks test_port_clocks repair_breakdown report_scan_enable test_grade

check_slvt: $(SLVT_DEF)
	@mkdir -p $(CHECKS)
	python3 scripts/slvt_share.py --def $< --lef $(LEFS) --spec doc/specification.rst --report $(CHECKS)/slvt_share.tsv

# The bad case must fail on its share, not on an error.
test_slvt:
	@mkdir -p $(CHECKS)
	python3 scripts/slvt_share.py --def tests/cases/slvt_share/good.def --lef $(LEFS)
	python3 scripts/slvt_share.py --def tests/cases/slvt_share/bad.def --lef $(LEFS) > $(CHECKS)/slvt_bad.txt; \
	  test $$? -eq 1 && grep '^slvt_share: FAIL, SLVT' $(CHECKS)/slvt_bad.txt

# Time scan_en at SS in shift mode, which the case analysis of both modes leaves untimed
report_scan_enable: $(PORT_CLOCKS_DB)
	@mkdir -p $(CHECKS)/scan_enable
	@$(layout_env) FLOW_SDC=constraints/shift.sdc FLOW_IN=$< FLOW_OUT=$(CHECKS)/scan_enable \
	  $(call run_layout,scripts/scan_enable.tcl,$(CHECKS)/scan_enable/scan_enable.log,$(check_threads))

# Tie one grid wrapper's gate enable high; the testbench must stop on the macro clock check.
MACRO_CLOCK_BAD = $(CHECKS)/macro_clock_bad
BENCH_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: test_macro_clock
test_macro_clock:
	@rm -rf $(MACRO_CLOCK_BAD) && mkdir -p $(MACRO_CLOCK_BAD)
	sed 's/\.en(macro_ce)/.en(1'"'"'b1)/' rtl/sram_2048x39.sv > $(MACRO_CLOCK_BAD)/sram_2048x39.sv
	grep -q "en(1'b1)" $(MACRO_CLOCK_BAD)/sram_2048x39.sv
	$(MAKE) -f tb/bench.mk bench BENCH_BUILD=$(MACRO_CLOCK_BAD)/bench BENCH_RUNS='+test=smoke +fe_period_ns=0.8' \
	  BENCH_DESIGN_FILES='$(filter-out rtl/sram_2048x39.sv,$(BENCH_DESIGN_FILES)) $(MACRO_CLOCK_BAD)/sram_2048x39.sv' \
	  > $(MACRO_CLOCK_BAD)/bench.txt 2>&1; \
	  test $$? -ne 0 && grep -m 3 'pulse_with_enable\|macro clock edges in a cycle' $(MACRO_CLOCK_BAD)/bench/verilator/logs/*.log

# Runs added after release 1.1
# The sign-off command takes twelve runs from the design description, and later runs stand
# as an extra bench in the sign-off configuration, where only coverage and mutants run
# them. This target runs them in both simulators.
ADDED_RUNS = $(shell python3 -c "import tomllib; d = tomllib.load(open('signoff/$(design).toml', 'rb')); \
  print(';'.join(run for bench in d.get('extra_bench', []) for run in bench['plusargs']))")

.PHONY: bench_added
bench_added:
	$(MAKE) -f tb/bench.mk bench bench-four-state BENCH_BUILD=build/bench_added BENCH_RUNS='$(ADDED_RUNS)'

# Report the macro clocks and their enables at SS, on any stage's database
MACRO_CLOCKS_DB ?= $(FLOW)/eco/eco.odb
MACRO_CLOCKS_OUT ?= $(CHECKS)/macro_clocks
MACRO_CLOCKS_TREE ?= 1
MACRO_CLOCKS_ROUTED ?= 1

.PHONY: report_macro_clocks
report_macro_clocks:
	@mkdir -p $(MACRO_CLOCKS_OUT)
	@$(layout_env) FLOW_IN=$(MACRO_CLOCKS_DB) FLOW_OUT=$(MACRO_CLOCKS_OUT) \
	  MACRO_CLOCKS_TREE=$(MACRO_CLOCKS_TREE) MACRO_CLOCKS_ROUTED=$(MACRO_CLOCKS_ROUTED) \
	  $(call run_layout,scripts/macro_clocks.tcl,$(MACRO_CLOCKS_OUT)/macro_clocks.log,$(check_threads))

# Loosen one clock-pin limit and change one capacitance in a copy of a graded library; the
# grade check must fail on each.
GRADE_BAD = $(CHECKS)/grade_bad
GRADE_BAD_LIB = asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

test_grade: $(SLOW_LIBS) $(MACRO_LIBS)
	@rm -rf $(GRADE_BAD) && mkdir -p $(GRADE_BAD)/lib
	@for lib in $(realpath $(wildcard $(GRADE_LIB)/*)); do ln -s $$lib $(GRADE_BAD)/lib/; done
	@rm $(GRADE_BAD)/lib/$(GRADE_BAD_LIB)
	sed -e '0,/max_transition : 45;/s//max_transition : 60;/' -e '0,/capacitance : 0.527811;/s//capacitance : 0.400000;/' \
	  $(GRADE_LIB)/$(GRADE_BAD_LIB) > $(GRADE_BAD)/lib/$(GRADE_BAD_LIB)
	python3 flow/grade.py --check --jobs 4 --out $(GRADE_BAD) > $(GRADE_BAD)/check.txt 2>&1; \
	  test $$? -eq 1 && grep 'limit 60 ps is above 45 ps' $(GRADE_BAD)/check.txt \
	  && grep 'lines differing from stock beside the limits: 1,' $(GRADE_BAD)/check.txt

# Break the routed layout's added cells down by step and net class
# The power comes from a sign-off run's per-instance report, which must be of this layout:
# the script fails on an added cell that the report lacks.
BREAKDOWN_POWER ?= build/signoff/$(design)/power/instances.tsv

repair_breakdown: $(FLOW)/route/route.def
	@mkdir -p $(CHECKS)
	python3 scripts/repair_breakdown.py --synth $(FLOW)/synth/$(design).v --units $(FLOW)/synth/units.tsv \
	  --def $< --stages $(FLOW) --lef $(LEFS) --power $(BREAKDOWN_POWER) --table $(CHECKS)/repair_breakdown.tsv

# Time the routed database at SS; PORT_OFFSET_LIMIT_PS replaces the bar for a tighter run.
check_port_clocks: $(PORT_CLOCKS_DB)
	@mkdir -p $(CHECKS)/port_clocks
	@$(layout_env) FLOW_IN=$< FLOW_OUT=$(CHECKS)/port_clocks PORT_OFFSET_LIMIT_PS=$(PORT_OFFSET_LIMIT_PS) \
	  $(call run_layout,scripts/port_clocks.tcl,$(CHECKS)/port_clocks/port_clocks.log,$(check_threads))

# Clock one port register through four buffers in a copy; the check must fail on it.
test_port_clocks: $(PORT_CLOCKS_DB)
	@mkdir -p $(CHECKS)/port_clocks_late
	@$(layout_env) FLOW_IN=$< FLOW_OUT=$(CHECKS)/port_clocks_late \
	  $(call run_layout,tests/cases/port_clocks/late_register.tcl,$(CHECKS)/port_clocks_late/late_register.log,$(check_threads)) \
	  > /dev/null
	@$(layout_env) FLOW_IN=$(CHECKS)/port_clocks_late/route.odb FLOW_OUT=$(CHECKS)/port_clocks_late \
	  $(call run_layout,scripts/port_clocks.tcl,$(CHECKS)/port_clocks_late/port_clocks.log,$(check_threads)) \
	  > /dev/null; status=$$?; rm -f $(CHECKS)/port_clocks_late/route.odb; \
	  grep '^port_clocks: FAIL' $(CHECKS)/port_clocks_late/port_clocks.log; \
	  test $$status -eq 1 && grep -q '^port_clocks: FAIL, 1 of .* rpt_data registers' $(CHECKS)/port_clocks_late/port_clocks.log

# Sign-off
# Rebuilds what is out of date through the GDS of release 1.2 and of its metal-only ECO,
# release 1.2.1, runs the project's own checks of both, then the sign-off command with every
# check on each configuration. Every step runs even when one before it fails, and the target
# fails if any did. SIGNOFF_ARGS passes options such as --record or -j.
SIGNOFF_ARGS ?=
OWN_CHECKS = test_grade check_floorplan test_check_floorplan check_routed test_check_routed check_clock_trunks test_clock_trunks \
  check_slvt test_slvt check_port_clocks test_port_clocks gatesim test_gatesim equivalence test_equivalence bench_added
ECO_OWN_CHECKS = test_eco_patch test_eco_reach test_eco_splice test_eco_check eco_clock_trunks eco_equivalence

.PHONY: signoff
signoff: final eco_layout
	@status=0; \
	$(MAKE) -k $(OWN_CHECKS) $(ECO_OWN_CHECKS) || status=1; \
	signoff run signoff/$(design).toml $(SIGNOFF_ARGS) || status=1; \
	signoff run $(ECO_SIGNOFF) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# Metal-only ECO stage of release 1.2.1
# make rebuilds the release 1.2 layout, which must equal the released DEF by SHA-256. The
# patch of eco/drop_strobe.v takes free spare gates within reach of the drop register,
# and its changed nets are routed alone and spliced in (eco_route). No cell is added,
# removed, moved or resized.
ECO_BASE_SHA = eco/release_1.2.sha256
ECO_PATCH_NETLIST = eco/drop_strobe.v
ECO_PATCH_PINS = eco/drop_strobe.pins
ECO_REACH ?=

.PHONY: eco_layout test_eco_reach

eco_layout: $(ECO)/final/$(design).gds $(ECO)/final/$(design).v

$(ECO)/start/$(design).def: $(FLOW)/final/$(design).def $(ECO_BASE_SHA)
	@mkdir -p $(@D)
	cp $< $@
	@test "$$(sha256sum < $@ | cut -d' ' -f1)" = "$$(cut -d' ' -f1 $(ECO_BASE_SHA))" \
	  || { echo "eco: $< is not the release 1.2 layout of $(ECO_BASE_SHA)"; rm -f $@; exit 1; }
	@echo "eco: $< equals the release 1.2 layout"

$(ECO)/patch/patched.def: $(ECO)/start/$(design).def $(ECO_PATCH_NETLIST) $(ECO_PATCH_PINS) flow/eco_patch.tcl \
  $(ECO)/changed/points.txt
	@mkdir -p $(@D)
	@$(layout_env) FLOW_IN=$< FLOW_OUT=$(@D) ECO_PATCH=$(ECO_PATCH_NETLIST) ECO_PINS=$(ECO_PATCH_PINS) \
	  ECO_CHANGED=$(ECO)/changed/points.txt \
	  ECO_REACH=$(ECO_REACH) $(call run_layout,flow/eco_patch.tcl,$(@D)/eco_patch.log,$(eco_threads)) > /dev/null \
	  || { grep -E '^(Error|\[ERROR)' $(@D)/eco_patch.log; exit 1; }
	@grep -E '^(eco|patch):' $(@D)/eco_patch.log

$(ECO)/final/$(design).def: $(ECO)/patch/patched.def flow/eco_route.tcl scripts/eco_splice.py flow/eco_check.tcl
	@$(MAKE) --no-print-directory eco_route ECO_DEF=$< ECO_NETS=$(ECO)/patch/changed_nets.txt ECO_OUT=$(ECO)/route
	@mkdir -p $(@D)
	cp $(ECO)/route/$(design).def $@

$(ECO)/final/$(design).v $(ECO)/final/$(design).odb &: $(ECO)/final/$(design).def flow/eco_final.tcl
	@$(layout_env) FLOW_IN=$< FLOW_OUT=$(@D) \
	  $(call run_layout,flow/eco_final.tcl,$(@D)/eco_final.log,$(eco_threads)) > /dev/null
	@grep -E '^(final|Error|\[ERROR)' $(@D)/eco_final.log || true

$(ECO)/final/$(design).gds: $(ECO)/final/$(design).def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --lef $(LEFS) --gds $(CELL_GDS) \
	  --technology $(PLATFORM)/KLayout/asap7.lyt --output $@

# Time the patched registers before and after, and report the ECO layout's clock trunks
# The flow's extraction times both layouts at SS (setup) and FF (hold).
ECO_REGISTERS = u_ingest_writer.drop$$_SDFF_PP0_ u_ingest_writer.state\[0\]$$_SDFFE_PP0P_ \
  u_ingest_writer.state\[1\]$$_SDFFE_PP0P_ u_ingest_writer.state\[2\]$$_SDFFE_PP0P_

.PHONY: eco_paths eco_clock_trunks
eco_paths: $(ECO)/start/$(design).def $(ECO)/final/$(design).def
	@for stage in start final; do \
	  mkdir -p $(ECO)/paths/$$stage; rm -f $(ECO)/paths/$$stage/*_paths.txt; \
	  $(layout_env) $(fast_env) FLOW_IN=$(ECO)/$$stage/$(design).def FLOW_OUT=$(ECO)/paths/$$stage \
	    ECO_REGISTERS='$(ECO_REGISTERS)' $(call run_layout,flow/eco_paths.tcl,$(ECO)/paths/$$stage/eco_paths.log,$(eco_threads)) \
	    > /dev/null || exit 1; \
	  sed "s/^/$$stage: /" $(ECO)/paths/$$stage/figures.txt; \
	done

eco_clock_trunks: $(ECO)/final/$(design).def
	python3 scripts/clock_trunks.py --def $< --lef $(LEFS) --report $(ECO)/final/clock_trunks.tsv

# Patch with a reach of 10 um, inside which no spare lies; the script must stop on it.
ECO_REACH_BAD = $(CHECKS)/eco_reach

test_eco_reach: $(ECO)/start/$(design).def $(ECO)/changed/points.txt
	@rm -rf $(ECO_REACH_BAD) && mkdir -p $(ECO_REACH_BAD)
	@$(layout_env) FLOW_IN=$< FLOW_OUT=$(ECO_REACH_BAD) ECO_PATCH=$(ECO_PATCH_NETLIST) ECO_PINS=$(ECO_PATCH_PINS) \
	  ECO_CHANGED=$(ECO)/changed/points.txt \
	  ECO_REACH=10 $(call run_layout,flow/eco_patch.tcl,$(ECO_REACH_BAD)/eco_patch.log,$(eco_threads)) > /dev/null; \
	  test $$? -ne 0 && grep '^Error: no free spare .* within 10 um' $(ECO_REACH_BAD)/eco_patch.log

# ECO of release 1.2.1
# The copy holds rtl/ and tb/ with the patches of eco/ applied, and its design description
# points into the copy. The runs added after release 1.1 and those of the patch stand as an
# extra bench in the ECO's sign-off configuration.
ECO_PATCHES = eco/ingest_writer.patch eco/testbench.patch
ECO_SIGNOFF = signoff/$(design)_eco.toml
ECO_RTL_FILES = $(addprefix $(ECO)/design/,$(RTL_FILES))
ECO_ADDED_RUNS = $(shell python3 -c "import tomllib; d = tomllib.load(open('$(ECO_SIGNOFF)', 'rb')); \
  print(';'.join(run for bench in d.get('extra_bench', []) for run in bench['plusargs']))")

.PHONY: eco_design eco_synth test_eco_patch

eco_design: $(ECO)/design/design.json

$(ECO)/design/design.json: design.json $(ECO_PATCHES) scripts/eco_design.py $(wildcard rtl/*.sv tb/*.sv tb/*/*.sv)
	rm -rf $(@D) && mkdir -p $(@D)
	cp -r rtl tb $(@D)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(@D) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
	python3 scripts/eco_design.py --design design.json --copy $(@D) --output $@

eco_synth: $(ECO)/synth/$(design).v

# Run the added runs on the release RTL, then every run on the copy, in both simulators
# On the release RTL exactly the runs of ECO_RELEASE_FAILING must fail, each on a trailer's
# drop count. On the copy every run must pass.
ECO_RELEASE_FAILING = fe_cut_header fe_cut_overlong
ECO_RELEASE = $(ECO)/release_rtl
eco_added_names = $(patsubst +test=%,%,$(filter +test=%,$(subst ;, ,$(ECO_ADDED_RUNS))))
eco_release_verdicts = $(foreach run,$(sort $(eco_added_names) $(ECO_RELEASE_FAILING)),$(run):$(if $(filter $(run),$(ECO_RELEASE_FAILING)),FAIL,PASS))
eco_bench = $(MAKE) --no-print-directory -f tb/bench.mk BENCH_JSON=$(ECO)/design/design.json BENCH_SIGNOFF=$(ECO_SIGNOFF)

test_eco_patch: $(ECO)/design/design.json
	@rm -rf $(ECO_RELEASE) && mkdir -p $(ECO_RELEASE)
	@status=0; \
	for target in bench bench-four-state; do \
	  report=$(ECO_RELEASE)/$$target.txt; \
	  $(eco_bench) $$target BENCH_BUILD=$(ECO_RELEASE) BENCH_DESIGN_FILES='$(BENCH_DESIGN_FILES)' \
	    BENCH_RUNS='$(ECO_ADDED_RUNS)' > $$report 2>&1; \
	  grep -E '^(PASS|FAIL) |^ +ERROR' $$report; \
	  verdicts=$$(awk '/^(PASS|FAIL) / { sub(/^test=/, "", $$2); sub(/,.*/, "", $$2); print $$2 ":" $$1 }' $$report \
	    | LC_ALL=C sort | xargs); \
	  for run in $$(echo "$$verdicts" | tr ' ' '\n' | sed -n 's/:FAIL$$//p'); do \
	    grep -A 3 "^FAIL *test=$$run," $$report | grep -q 'with drop count' || verdicts="$$verdicts $$run:not-on-drops"; \
	  done; \
	  if [ "$$verdicts" = "$(eco_release_verdicts)" ]; then echo "$$target on the release RTL: $$verdicts, as expected"; \
	  else echo "$$target on the release RTL: $$verdicts, where $(eco_release_verdicts) is expected"; status=1; fi; \
	done; \
	for target in bench bench-four-state; do \
	  $(eco_bench) $$target BENCH_BUILD=$(ECO)/bench || status=1; \
	  $(eco_bench) $$target BENCH_BUILD=$(ECO)/bench BENCH_RUNS='$(ECO_ADDED_RUNS)' || status=1; \
	done; \
	exit $$status

# Continuous integration
# The checks that every landing must pass, through placement, as the README says.
ci:
	scripts/ci.sh

# Hand-off views
.PHONY: handoff test_handoff clean_handoff
include tools/handoff.mk
