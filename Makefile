SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := place

include tools/tools.mk
include tools/sim.mk

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# physical flow
FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/base
FLOORPLAN_DIR := $(FLOW_WORK)/floorplan
# die in um, fixed at RTL freeze from the scan-inserted netlist at 53% (specification, Outline)
FLOORPLAN_OUTLINE ?= 1781.28 1115.10
FLOW_SDC ?= $(SYNTH_SDC)
PLACE_DIR := build/place

# the same views as the flow: the platform's technology and cells, the kit's memories
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
FLOW_LEFS := $(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(SRAM_LEF)/RM_IHPSG13_1P_256x48_c2_bm_bist.lef $(SRAM_LEF)/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
OPENROAD ?= openroad
flow_setting = $(shell sed -n 's/^export $(1) *?*= *//p' flow/config.mk)
OPENROAD_PYTHON = $(OPENROAD) -python -exit -no_splash

# the flow's own synthesis is bypassed: its netlist and SDC stand in the results folder, and the
# canonical RTLIL that would rebuild them is marked old
FLOW_CONFIG ?= flow/config.mk
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	PROJECT_DIR=$(CURDIR) WORK_HOME=$(FLOW_WORK) FLOORPLAN_DIR=$(FLOORPLAN_DIR) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SYNTH_NETLIST) SDC_FILE=$(CURDIR)/$(FLOW_SDC) OPENROAD_EXE=$(OPENROAD_EXE) \
	-o $(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil

$(FLOW_RESULTS)/1_2_yosys.v: $(SYNTH_NETLIST)
	mkdir -p $(dir $@)
	cp $< $@

$(FLOW_RESULTS)/1_2_yosys.sdc: $(SYNTH_SDC_DEPS)
	mkdir -p $(dir $@)
	echo "source $(CURDIR)/$(FLOW_SDC)" > $@

FLOORPLAN_FILES := $(addprefix $(FLOORPLAN_DIR)/,die_area core_area pins.tcl macros.tcl floorplan.json)

$(FLOORPLAN_FILES) &: flow/floorplan.py $(SYNTH_NETLIST) $(FLOORPLAN_PINS)
	mkdir -p $(FLOORPLAN_DIR)
	$(OPENROAD_PYTHON) flow/floorplan.py --netlist $(SYNTH_NETLIST) --lef $(FLOW_LEFS) --out $(FLOORPLAN_DIR) \
		$(if $(FLOORPLAN_OUTLINE),--outline $(FLOORPLAN_OUTLINE)) $(if $(FLOORPLAN_PINS),--pins $(FLOORPLAN_PINS)) 2>&1 | tee $(FLOORPLAN_DIR)/floorplan.log | grep '^floorplan'

FLOW_INPUTS := $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/1_2_yosys.sdc $(FLOORPLAN_FILES)

.PHONY: floorplan place global-place
floorplan: $(FLOW_INPUTS)
	$(FLOW_MAKE) floorplan
	$(OPENROAD_PYTHON) scripts/utilization.py --lef $(FLOW_LEFS) --def $(FLOW_RESULTS)/2_floorplan.def

global-place: $(FLOW_INPUTS)
	$(FLOW_MAKE) $(FLOW_RESULTS)/3_3_place_gp.odb
	mkdir -p $(PLACE_DIR)
	cp $(FLOW_RESULTS)/3_3_place_gp.def $(PLACE_DIR)/$(TOP).global.def
	cp $(FLOW_RESULTS)/3_3_place_gp.v $(PLACE_DIR)/$(TOP).global.v

# global and detailed placement; the placed DEF and netlist go to build/place
place: $(FLOW_INPUTS)
	$(FLOW_MAKE) place
	mkdir -p $(PLACE_DIR)
	cp $(FLOW_RESULTS)/3_place.def $(PLACE_DIR)/$(TOP).def
	cp $(FLOW_RESULTS)/3_place.v $(PLACE_DIR)/$(TOP).v
	$(OPENROAD_PYTHON) scripts/utilization.py --lef $(FLOW_LEFS) --def $(PLACE_DIR)/$(TOP).def
	sed -n '1,3p' $(FLOW_REPORTS)/3_place_timing.rpt

# the gate before the clock tree and routing: placed setup at the slow corner within 5% of the core period, and
# the loop check on the placed design
PLACE_GATE_NS ?= -0.31
.PHONY: place-gate
place-gate: place
	@awk -v gate=$(PLACE_GATE_NS) '/^worst slack max/ { found = 1; slack = $$4 } \
		END { if (!found) { print "place gate: FAIL, no setup slack in the placement report"; exit 1 } \
		verdict = slack >= gate ? "PASS" : "FAIL"; \
		printf "place gate: %s, setup %.3f ns at the slow corner, gate %.2f ns\n", verdict, slack, gate; \
		exit verdict != "PASS" }' $(FLOW_REPORTS)/3_place_timing.rpt
	$(MAKE) --no-print-directory loop-slack

# placed design against the floorplan and scan targets
.PHONY: check-floorplan check-flow loop-slack
CHECK_DEF ?= $(PLACE_DIR)/$(TOP).def
check-floorplan:
	$(OPENROAD_PYTHON) scripts/check_floorplan.py --lef $(FLOW_LEFS) --def $(CHECK_DEF) \
		--netlist $(SYNTH_NETLIST) --config flow/config.mk \
		--routing flow/routing_layers.tcl

CHECK_FLOW_WORK ?= build/check_flow
check-flow:
	python3 scripts/check_flow.py --openroad $(OPENROAD) --lef $(FLOW_LEFS) --lib $(SLOW_LIBERTY) \
		--def $(CHECK_DEF) $(if $(GRID_DEF),--grid-def $(GRID_DEF)) --sdc $(FLOW_SDC) --work $(CHECK_FLOW_WORK)

LOOP_DEF ?= $(PLACE_DIR)/$(TOP).def
LOOP_WORK ?= build/loop_slack
loop-slack:
	python3 scripts/loop_slack.py --openroad $(OPENROAD) --lef $(FLOW_LEFS) --lib $(SLOW_LIBERTY) \
		--def $(LOOP_DEF) --sdc $(FLOW_SDC) --work $(LOOP_WORK)

# the flow through global placement, held to its constraints, macros and supplies; the cells are not
# legal yet, so the grid is traced on the floorplan
.PHONY: ci-flow
ci-flow: global-place
	$(MAKE) --no-print-directory check-flow CHECK_DEF=$(PLACE_DIR)/$(TOP).global.def \
		GRID_DEF=$(FLOW_RESULTS)/2_floorplan.def

# trial global route of the placed design; the report lists the overflowing tiles
.PHONY: congestion
congestion:
	mkdir -p build/congestion
	LAYOUT_DEF=$(PLACE_DIR)/$(TOP).def LAYOUT_LEFS="$(FLOW_LEFS)" FLOW_DIR=$(CURDIR)/flow REPORT_DIR=build/congestion \
		MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
		$(OPENROAD_EXE) -exit -threads 8 flow/congestion.tcl 2>&1 | tee build/congestion/congestion.log \
		| grep -E 'overflow|Total|Metal|TopMetal|GRT-'

.PHONY: picture
picture: place
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(PLACE_DIR)/$(TOP).def LAYOUT_LEFS="$(FLOW_LEFS)" LAYOUT_PNG=$(CURDIR)/build/layout.png \
		$(OPENROAD) -gui -no_splash -no_settings flow/picture.tcl > build/picture.log 2>&1
	test -s build/layout.png

# detailed placement takes seconds more, and gives the checks below a legal placement. The command's checks of the
# RTL and bench of releases 1.0 and 1.5, and the early run of release 1.5's level on its synthesized netlist, run
# beside the layout checks, each in a folder of its own. Every level that ships has an early run: release 1.0's and
# the grade's (releases 1.2 and 1.4) on their placed DEFs in ci-layout, release 1.5's in ci-eco2-early, and every
# failure fails CI.
.PHONY: ci ci-rtl ci-eco2-rtl ci-eco2-early ci-layout
ci:
	$(MAKE) --no-print-directory eco-source eco2-source
	mkdir -p build/ci
	@status=0; \
	$(MAKE) --no-print-directory ci-rtl > build/ci/rtl.log 2>&1 & rtl=$$!; \
	$(MAKE) --no-print-directory ci-eco2-rtl > build/ci/eco2_rtl.log 2>&1 & eco=$$!; \
	$(MAKE) --no-print-directory ci-eco2-early > build/ci/eco2_early.log 2>&1 & early=$$!; \
	$(MAKE) --no-print-directory ci-layout || { echo "ci: the layout checks failed"; status=1; }; \
	wait $$rtl || { echo "ci: the checks of release 1.0's RTL and bench failed"; status=1; }; \
	wait $$eco || { echo "ci: the checks of release 1.5's RTL and bench failed"; status=1; }; \
	wait $$early || { echo "ci: the early sign-off run of release 1.5's level failed"; status=1; }; \
	cat build/ci/rtl.log build/ci/eco2_rtl.log build/ci/eco2_early.log; \
	exit $$status

ci-rtl:
	signoff run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage --out build/signoff/ci

ci-eco2-rtl:
	signoff run signoff/$(TOP)_eco2.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_eco2

# release 1.5's layout is an ECO on release 1.1's routed database, which CI does not build, so its level's early run
# reads the level's synthesized netlist: no taps are judged there, and the scan chains are not yet stitched
ci-eco2-early: eco2-synth
	signoff run signoff/$(TOP)_eco2.toml --early $(ECO2_SYNTH_DIR)/$(TOP).v

# Each early run goes beside the next steps: release 1.0's beside the checks and the grade's flow, the grade's two
# levels beside each other. Their logs follow the layout checks' output.
ci-layout:
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory ci-flow
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory equiv
	@mkdir -p build/ci; rm -f build/ci/early*.log; status=0; \
	signoff run signoff/$(TOP).toml --early $(PLACE_DIR)/$(TOP).def > build/ci/early.log 2>&1 & early=$$!; \
	{ $(MAKE) --no-print-directory check-floorplan check-flow loop-slack && \
	  $(MAKE) --no-print-directory grade-ci-flow && \
	  $(MAKE) --no-print-directory grade-pins-check && \
	  $(MAKE) --no-print-directory grade-equiv EQUIV_NETLIST=$(GRADE_DIR)/place/$(TOP).global.v; } || status=1; \
	if [ $$status = 0 ]; then \
	  signoff run signoff/$(TOP)_160.toml --early $(GRADE_DIR)/place/$(TOP).global.def \
	    > build/ci/early_160.log 2>&1 & grade=$$!; \
	  signoff run signoff/$(TOP)_160_eco1.toml --early $(GRADE_DIR)/place/$(TOP).global.def \
	    > build/ci/early_160_eco1.log 2>&1 & grade_eco=$$!; \
	  wait $$grade || { echo "ci: the early sign-off run of release 1.2's level failed"; status=1; }; \
	  wait $$grade_eco || { echo "ci: the early sign-off run of release 1.4's level failed"; status=1; }; \
	fi; \
	wait $$early || { echo "ci: the early sign-off run of release 1.0's level failed"; status=1; }; \
	for log in build/ci/early.log build/ci/early_160.log build/ci/early_160_eco1.log; do \
	  if [ -f $$log ]; then cat $$log; fi; \
	done; \
	exit $$status

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK) $(PLACE_DIR)

# clock tree, routing and the final layout; each stage keeps its database in the flow's results, so a
# changed stage restarts from its own input
CTS_REPORT := $(FLOW_REPORTS)/4_cts_timing.rpt
GRT_REPORT := $(FLOW_REPORTS)/5_1_grt_timing.rpt

.PHONY: cts global-route route final views
cts: $(FLOW_INPUTS)
	$(FLOW_MAKE) cts
	grep -E '^(corner|memory clock slow)' $(CTS_REPORT)

global-route: $(FLOW_INPUTS)
	$(FLOW_MAKE) $(FLOW_RESULTS)/5_1_grt.odb
	grep -E '^(corner|route check)' $(GRT_REPORT)

# detailed routing starts only from a global route without overflow and with timing nearly met
route: global-route
	grep -q '^route check: pass' $(GRT_REPORT)
	$(FLOW_MAKE) route

# the routed database as DEF, written by the router, and the merged GDS, for sign-off
FINAL_DIR := build/final
final: route
	$(FLOW_MAKE) finish
	mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DIR)/$(TOP).def
	cp $(FLOW_RESULTS)/6_final.gds $(FINAL_DIR)/$(TOP).gds
	grep -E '^(corner|router check|antenna check)' $(FLOW_REPORTS)/6_final_timing.rpt
	cat $(FLOW_REPORTS)/6_pass_through.rpt

# hand-off views of the final layout: LEF abstract, Liberty and SPEF at the slow and fast corners, netlist and
# the constraints of both modes. The kit's extraction rules are nominal, so each corner takes the wire
# capacitance 12% higher (slow) or lower (fast), as sign-off does. Each corner's and mode's Liberty view comes
# from a session of its own.
VIEW_WORK := build/views
FAST_LIBERTY := $(IHP_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(IHP_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib \
	$(IHP_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
LIBERTY_slow = $(SLOW_LIBERTY)
LIBERTY_fast = $(FAST_LIBERTY)
EXTRACTION_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
CAPACITANCE_SCALE_slow := 1.12
CAPACITANCE_SCALE_fast := 0.88
VIEW_ENV = FINAL_ODB=$(FLOW_RESULTS)/6_final.odb CONSTRAINTS_SDC=$(FLOW_SDC) \
	SLOW_VIEW_LIBS="$(SLOW_LIBERTY)" FAST_VIEW_LIBS="$(FAST_LIBERTY)" \
	SLOW_VIEW_SPEF=$(FINAL_DIR)/$(TOP)_slow.spef FAST_VIEW_SPEF=$(FINAL_DIR)/$(TOP)_fast.spef
VIEW_THREADS ?= 8
VIEW_RUN = $(OPENROAD_EXE) -exit -threads $(VIEW_THREADS)
MODE_SDC_func := constraints/func.sdc
MODE_SDC_shift := constraints/shift.sdc
VIEW_PREFIX_func := $(TOP)
VIEW_PREFIX_shift := $(TOP)_shift

# $(call timing_view,corner,mode): the Liberty view of one corner in one mode
define timing_view
	$(VIEW_ENV) CONSTRAINTS_SDC=$(MODE_SDC_$(2)) VIEW_LIBS="$(LIBERTY_$(1))" VIEW_SPEF=$(FINAL_DIR)/$(TOP)_$(1).spef \
		VIEW_NAME=$(VIEW_PREFIX_$(2))_$(1) VIEW_LIB=$(FINAL_DIR)/$(VIEW_PREFIX_$(2))_$(1).lib \
		$(VIEW_RUN) flow/views_timing.tcl > $(VIEW_WORK)/timing_$(2)_$(1).log 2>&1 \
		|| (tail -20 $(VIEW_WORK)/timing_$(2)_$(1).log; exit 1)
endef

views: final
	$(MAKE) --no-print-directory view-files

.PHONY: view-files
view-files:
	mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef RCX_RULES=$(EXTRACTION_RULES) \
		VIEW_SPEF=$(VIEW_WORK)/$(TOP)_nominal.spef VIEW_LEF=$(FINAL_DIR)/$(TOP).lef \
		$(VIEW_RUN) flow/views_extract.tcl > $(VIEW_WORK)/extract.log 2>&1 || (tail -20 $(VIEW_WORK)/extract.log; exit 1)
	python3 flow/spef_scale.py --scale $(CAPACITANCE_SCALE_slow) $(VIEW_WORK)/$(TOP)_nominal.spef $(FINAL_DIR)/$(TOP)_slow.spef
	python3 flow/spef_scale.py --scale $(CAPACITANCE_SCALE_fast) $(VIEW_WORK)/$(TOP)_nominal.spef $(FINAL_DIR)/$(TOP)_fast.spef
	$(call timing_view,slow,func)
	$(call timing_view,fast,func)
	$(call timing_view,slow,shift)
	$(call timing_view,fast,shift)
	$(VIEW_ENV) MODE_SDC=$(MODE_SDC_func) VIEW_SDC=$(FINAL_DIR)/$(TOP).sdc \
		$(VIEW_RUN) flow/views_constraints.tcl > $(VIEW_WORK)/constraints_func.log 2>&1 \
		|| (tail -20 $(VIEW_WORK)/constraints_func.log; exit 1)
	$(VIEW_ENV) MODE_SDC=$(MODE_SDC_shift) VIEW_SDC=$(FINAL_DIR)/$(TOP)_shift.sdc \
		$(VIEW_RUN) flow/views_constraints.tcl > $(VIEW_WORK)/constraints_shift.log 2>&1 \
		|| (tail -20 $(VIEW_WORK)/constraints_shift.log; exit 1)
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/$(TOP).v
	ls -l $(FINAL_DIR)

# feed points of the static drop analysis: the assumed chip grid's crossings with the final layout's supply straps
FEEDS := signoff/$(TOP).feeds.toml

.PHONY: feeds
feeds:
	python3 scripts/supply_feeds.py --def $(FINAL_DIR)/$(TOP).def --out $(FEEDS)

# clock tree and hold buffers of the final layout, by level, cell, load and path class
CENSUS_DIR ?= build/census
.PHONY: buffer-census
buffer-census:
	mkdir -p $(CENSUS_DIR)
	CENSUS_ODB=$(FLOW_RESULTS)/6_final.odb CENSUS_REPORT=$(CENSUS_DIR)/buffer_census.rpt \
		$(OPENROAD_EXE) -exit flow/buffer_census.tcl > $(CENSUS_DIR)/buffer_census.log 2>&1 \
		|| (tail -5 $(CENSUS_DIR)/buffer_census.log; exit 1)
	sed -n '1,16p' $(CENSUS_DIR)/buffer_census.rpt

# pictures of the final layout for the documents, redrawn on every call from the DEF in build/final and the
# global route database; the layout is built only where its DEF is missing
PICTURE_DIR := build/pictures
PICTURE_DEF := $(FINAL_DIR)/$(TOP).def
ROUTE_ODB := $(FLOW_RESULTS)/5_1_grt.odb
# um, the south-west corner of u_stack.bank_t1s and the north-west corner of u_lin_s.table
GRID_WINDOW ?= 200 600 500 800

UNITS_PNG ?= runs/final_units.png
.PHONY: pictures picture-units picture-grid picture-congestion
pictures: picture-units picture-grid picture-congestion

$(PICTURE_DEF):
	$(MAKE) --no-print-directory final

picture-units: | $(PICTURE_DEF)
	$(LAYOUT_PYTHON) scripts/picture_units.py --lef $(FLOW_LEFS) --def $(PICTURE_DEF) --png $(UNITS_PNG)

picture-grid: | $(PICTURE_DEF)
	$(LAYOUT_PYTHON) scripts/picture_grid.py --lef $(FLOW_LEFS) --def $(PICTURE_DEF) --window $(GRID_WINDOW) \
		--png runs/final_grid_corner.png

picture-congestion: | $(PICTURE_DEF)
	mkdir -p $(PICTURE_DIR)
	ROUTE_ODB=$(ROUTE_ODB) USAGE_CSV=$(PICTURE_DIR)/gcell_usage.csv $(OPENROAD_EXE) -exit -threads 4 \
		flow/gcell_usage.tcl > $(PICTURE_DIR)/gcell_usage.log 2>&1 || (tail -5 $(PICTURE_DIR)/gcell_usage.log; exit 1)
	tail -1 $(PICTURE_DIR)/gcell_usage.log
	$(LAYOUT_PYTHON) scripts/picture_congestion.py --lef $(FLOW_LEFS) --def $(PICTURE_DEF) \
		--usage $(PICTURE_DIR)/gcell_usage.csv --source "global route database $(notdir $(ROUTE_ODB))" \
		--png runs/final_congestion.png

# The views read back as the chip reads them (a wrapper netlist, the abstract, one Liberty view and the hand-off
# SDC counted from the block's budget reference) against flat timing of the routed block with the same SPEF and
# its own SDC, at each corner and mode. With the SDC's driving cells, which meet the view's lumped pin
# capacitance instead of the extracted wire, each port's slack must agree within the hold uncertainty (50 ps).
# With an ideal ramp at every input, as the views were characterized, it must agree within 10 ps. The resets are
# not compared, because the view turns their delay bound, which ignores clock latency, into a setup arc that
# holds the clock tree's delay.
CHECK_DIR := build/views_check
CHECK_VIEWS ?= $(FINAL_DIR)
CHECK_THREADS ?= 4
CHECK_RUNS := $(foreach corner,slow fast,$(foreach mode,func shift,$(addprefix $(corner)-$(mode)-,driver ramp)))
CHECK_TOLERANCE_driver := 50
CHECK_TOLERANCE_ramp := 10
CHECK_RAMP := 0.1
HANDOFF_SDC_func := $(TOP).sdc
HANDOFF_SDC_shift := $(TOP)_shift.sdc
check_corner = $(word 1,$(subst -, ,$*))
check_mode = $(word 2,$(subst -, ,$*))
check_drive = $(word 3,$(subst -, ,$*))

.PHONY: views-check check-lef handoff release
views-check:
	@mkdir -p $(CHECK_DIR)
	@status=0; for run in $(CHECK_RUNS); do \
		$(MAKE) --no-print-directory views-check-$$run > $(CHECK_DIR)/$$run.log 2>&1 || status=1; \
		grep -E '^views check' $(CHECK_DIR)/$$run.log || { echo "views check $$run: FAIL, no verdict"; status=1; }; \
	done; \
	if [ $$status -eq 0 ]; then echo "views check: PASS"; else echo "views check: FAIL (logs in $(CHECK_DIR))"; fi; \
	exit $$status

views-check-%:
	rm -rf $(CHECK_DIR)/$*
	mkdir -p $(CHECK_DIR)/$*
	$(if $(filter ramp,$(check_drive)),INPUT_RAMP=$(CHECK_RAMP)) LAYOUT_LEFS="$(FLOW_LEFS)" \
		VIEW_LIBS="$(LIBERTY_$(check_corner))" LAYOUT_DEF=$(FINAL_DIR)/$(TOP).def \
		VIEW_SPEF=$(FINAL_DIR)/$(TOP)_$(check_corner).spef MODE_SDC=$(MODE_SDC_$(check_mode)) \
		PORT_TIMING=$(CHECK_DIR)/$*/flat.tsv $(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) flow/views_flat.tcl \
		> $(CHECK_DIR)/$*/flat.log 2>&1 || (tail -20 $(CHECK_DIR)/$*/flat.log; exit 1)
	$(if $(filter ramp,$(check_drive)),INPUT_RAMP=$(CHECK_RAMP)) VIEW_TOP=$(TOP) CHECK_WORK=$(CHECK_DIR)/$* \
		TECH_LEF=$(PLATFORM_LEF)/sg13g2_tech.lef BLOCK_LEF=$(CHECK_VIEWS)/$(TOP).lef \
		VIEW_LIBS="$(firstword $(LIBERTY_$(check_corner)))" \
		BLOCK_LIB=$(CHECK_VIEWS)/$(VIEW_PREFIX_$(check_mode))_$(check_corner).lib \
		BLOCK_SDC=$(CHECK_VIEWS)/$(HANDOFF_SDC_$(check_mode)) \
		FLAT_TIMING=$(CHECK_DIR)/$*/flat.tsv PORT_TIMING=$(CHECK_DIR)/$*/view.tsv \
		$(OPENROAD) -exit -no_splash -threads $(CHECK_THREADS) flow/views_check.tcl \
		> $(CHECK_DIR)/$*/view.log 2>&1 || (tail -20 $(CHECK_DIR)/$*/view.log; exit 1)
	python3 scripts/views_compare.py --flat $(CHECK_DIR)/$*/flat.tsv --view $(CHECK_DIR)/$*/view.tsv \
		--tolerance $(CHECK_TOLERANCE_$(check_drive)) --skip rst_n presetn \
		--label "$(check_corner) $(check_mode) $(check_drive)"

# the abstract's size, pin edges and layers, blockages, and its pins against every Liberty view
check-lef:
	python3 scripts/check_lef.py --lef $(CHECK_VIEWS)/$(TOP).lef --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef --top $(TOP) \
		--size $(FLOORPLAN_OUTLINE) \
		--lib $(foreach mode,func shift,$(foreach corner,slow fast,$(CHECK_VIEWS)/$(VIEW_PREFIX_$(mode))_$(corner).lib))

# the hand-off folder: copies of the views and the layout that sign-off read, with a manifest of sizes and
# digests; it is written only while the layout is the one of the last whole sign-off run and every view is
# newer than the database it came from
HANDOFF_DIR := build/handoff
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
SIGNOFF_DEF ?= $(FINAL_DIR)/$(TOP).def
SIGNOFF_GDS ?= $(FINAL_DIR)/$(TOP).gds
VIEW_FILES := $(TOP).lef $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEW_PREFIX_$(mode))_$(corner).lib)) \
	$(TOP)_slow.spef $(TOP)_fast.spef $(TOP).sdc $(TOP)_shift.sdc
HANDOFF_FILES := $(TOP).gds $(TOP).v $(VIEW_FILES)

handoff:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp -p $(addprefix $(FINAL_DIR)/,$(HANDOFF_FILES)) $(HANDOFF_DIR)/
	python3 scripts/handoff_manifest.py --report $(SIGNOFF_REPORT) --def $(SIGNOFF_DEF) --gds $(SIGNOFF_GDS) \
		--database $(FLOW_RESULTS)/6_final.odb --database-def $(FLOW_RESULTS)/6_final.def \
		--database-netlist $(FLOW_RESULTS)/6_final.v --own-checks $(OWN_DIR)/own_checks.log \
		--views $(addprefix $(HANDOFF_DIR)/,$(VIEW_FILES)) --out $(HANDOFF_DIR)/manifest.txt \
		$(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) || { rm -rf $(HANDOFF_DIR); exit 1; }

# one build of the hand-off: the views and the whole sign-off of the same final layout, the views' own checks,
# and the hand-off folder; the loop check must pass outright, whatever signoff/pending holds
release: views signoff
	$(MAKE) --no-print-directory views-check check-lef
	grep -E '^loop-slack PASS' $(OWN_DIR)/own_checks.log || { echo "release: the loop check did not pass"; exit 1; }
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory view-files $(ECO_LEVEL) $(ECO_VIEWS)
	$(MAKE) --no-print-directory eco2-view-files eco2-views-check eco2-check-lef
	$(MAKE) --no-print-directory lef-compare LEF_COMPARE=$(ECO2_FINAL)/$(TOP).lef
	grep -E '^loop-slack PASS' $(ECO2_OWN_DIR)/own_checks.log || { echo "release: the loop check of release 1.5 did not pass"; exit 1; }
	$(MAKE) --no-print-directory eco2-handoff
	$(MAKE) --no-print-directory view-files views-check check-lef $(XT_LEVEL)
	$(MAKE) --no-print-directory lef-compare LEF_COMPARE=$(XT_FINAL)/$(TOP).lef
	grep -E '^loop-slack PASS' $(XT_OWN_DIR)/own_checks.log || { echo "release: the loop check of the grade's ECO did not pass"; exit 1; }
	$(MAKE) --no-print-directory handoff $(XT_LEVEL)
	$(MAKE) --no-print-directory crosstalk-report
	$(MAKE) --no-print-directory eco2-crosstalk-report
	$(MAKE) --no-print-directory crosstalk-report coupling-report timing-spread $(XT_LEVEL)
	$(MAKE) --no-print-directory grade-coupling-report
	$(MAKE) --no-print-directory power-report

# sign-off of the final layout: the sign-off command on every group in both modes, then the project's own checks
# on the same layout, netlist and parasitics. Every own check runs even after a miss. A miss passes only while
# its name stands as a row of signoff/pending, and the row has to go once the check passes.
OWN_DIR := build/own_checks
OWN_CHECKS := loop-slack scan-flush xcheck utilization top-metal clock-tree density
OWN_TIMEOUT ?= 3600
FINAL_NETLIST := $(FLOW_RESULTS:$(CURDIR)/%=%)/6_final.v
OWN_THREADS ?= 8
OWN_PENDING ?= signoff/pending
OWN_PREFIX ?=
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

# The timing checks read the parasitics that the command extracted from the same layout in the same run, one
# file a corner, so the command has to run first. Its report must list the DEF, or they belong to another layout.
SIGNOFF_OUT ?= build/signoff/$(TOP)
SIGNOFF_REPORT ?= $(SIGNOFF_OUT)/report.json
SIGNOFF_SLOW_SPEF ?= $(SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
SIGNOFF_FAST_SPEF ?= $(SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef

.PHONY: signoff own-checks $(addprefix own-,$(OWN_CHECKS))
signoff: final
	@status=0; \
	sha256sum -c $(RELEASE_DIGEST) || { echo "signoff: the final DEF is not release 1.0's"; status=1; }; \
	$(MAKE) --no-print-directory signoff-level || status=1; \
	$(MAKE) --no-print-directory eco || { echo "signoff: the ECO of release 1.1 failed"; status=1; }; \
	sha256sum -c $(ECO_DIGEST) || { echo "signoff: the ECO's DEF is not release 1.1's"; status=1; }; \
	$(MAKE) --no-print-directory eco2 || { echo "signoff: the ECO of release 1.5 failed"; status=1; }; \
	sha256sum -c $(ECO2_DIGEST) || { echo "signoff: the ECO's DEF is not release 1.5's"; status=1; }; \
	$(MAKE) --no-print-directory eco2-signoff-level || status=1; \
	$(MAKE) --no-print-directory pins-check PINS_DEF=$(ECO2_FINAL)/$(TOP).def || status=1; \
	$(MAKE) --no-print-directory grade-place-gate || { echo "signoff: the 160 MHz grade missed its placement gate"; status=1; }; \
	$(MAKE) --no-print-directory grade-final || { echo "signoff: the layout of the 160 MHz grade failed"; status=1; }; \
	sha256sum -c $(GRADE_DIGEST) || { echo "signoff: the grade's DEF is not release 1.2's"; status=1; }; \
	$(MAKE) --no-print-directory grade-crosstalk-eco || { echo "signoff: the grade's crosstalk ECO failed"; status=1; }; \
	sha256sum -c $(XT_DIGEST) || { echo "signoff: the ECO's DEF is not release 1.4's"; status=1; }; \
	$(MAKE) --no-print-directory signoff-level $(XT_LEVEL) || status=1; \
	$(MAKE) --no-print-directory pins-check PINS_DEF=$(XT_FINAL)/$(TOP).def || status=1; \
	grep -h '^signoff' $(OWN_DIR)/verdict.log $(ECO2_OWN_DIR)/verdict.log $(XT_OWN_DIR)/verdict.log 2>/dev/null; \
	if [ $$status -ne 0 ]; then echo "signoff: FAIL"; fi; \
	exit $$status

# one level: the command on its configuration, then the own checks on the same layout
SIGNOFF_CONFIG ?= signoff/$(TOP).toml
.PHONY: signoff-level
signoff-level:
	mkdir -p $(OWN_DIR)
	python3 scripts/supply_feeds.py --def $(FINAL_DIR)/$(TOP).def --out $(FEEDS) --check
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) 2>&1 | tee $(OWN_DIR)/signoff.log || true
	$(MAKE) --no-print-directory own-checks 2>&1 | tee $(OWN_DIR)/own_checks.log || true
	@command=$$(tail -1 $(OWN_DIR)/signoff.log | awk '$$1 == "SIGNOFF" { print $$2 }'); \
	own=$$(sed -n 's/^own checks: \([A-Z]*\).*/\1/p' $(OWN_DIR)/own_checks.log); \
	case "$$command:$$own" in PASS:PASS) verdict=PASS ;; PASS:OPEN | OPEN:PASS | OPEN:OPEN) verdict=OPEN ;; \
		*) verdict=FAIL ;; esac; \
	echo "signoff $(notdir $(SIGNOFF_OUT)): $$verdict, the command $${command:-gave no verdict}, the own checks $${own:-gave no verdict}" \
		| tee $(OWN_DIR)/verdict.log; \
	test $$verdict != FAIL

own-checks:
	@mkdir -p $(OWN_DIR)
	@test -f $(OWN_PENDING) || { echo "own checks: FAIL, no $(OWN_PENDING)"; exit 1; }
	@status=0; open=; \
	for check in $(OWN_CHECKS); do \
		log=$(OWN_DIR)/$$check.log; \
		timeout $(OWN_TIMEOUT) $(MAKE) --no-print-directory own-$$check > $$log 2>&1; result=$$?; \
		line=$$(grep -E ': (PASS|FAIL)' $$log | tail -1); \
		listed=$$(grep -cE "^$(OWN_PREFIX)$$check[[:space:]]" $(OWN_PENDING)); \
		passed=0; if [ $$result -eq 0 ] && echo "$$line" | grep -q ': PASS'; then passed=1; fi; \
		if [ $$result -eq 124 ]; then line="time-out after $(OWN_TIMEOUT) s"; fi; \
		if [ $$passed -eq 1 ] && [ $$listed -eq 0 ]; then verdict=PASS; \
		elif [ $$passed -eq 1 ]; then verdict=FAIL; line="passes, so its row in $(OWN_PENDING) has to go"; status=1; \
		elif [ $$listed -ne 0 ]; then verdict=OPEN; open="$$open $$check"; \
		else verdict=FAIL; status=1; fi; \
		echo "$$check $$verdict: $${line:-no verdict line} (log $$log)"; \
	done; \
	if [ $$status -ne 0 ]; then echo "own checks: FAIL"; elif [ -n "$$open" ]; then \
		echo "own checks: OPEN, listed in $(OWN_PENDING):$$open"; else echo "own checks: PASS"; fi; \
	exit $$status

# loop slack at the slow corner with the built tree
own-loop-slack:
	python3 scripts/loop_slack.py --openroad $(OPENROAD) --lef $(FLOW_LEFS) --lib $(SLOW_LIBERTY) \
		--def $(FINAL_DIR)/$(TOP).def --spef $(SIGNOFF_SLOW_SPEF) --signoff-report $(SIGNOFF_REPORT) --propagated \
		--sdc $(FLOW_SDC) --threads $(OWN_THREADS) --work $(OWN_DIR)/loop_slack

own-scan-flush:
	$(MAKE) --no-print-directory scan-flush NETLIST=$(FINAL_NETLIST) SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.rpt

own-xcheck:
	$(MAKE) --no-print-directory xcheck NETLIST=$(FINAL_NETLIST)

own-utilization:
	$(OPENROAD_PYTHON) scripts/utilization.py --lef $(FLOW_LEFS) --def $(FINAL_DIR)/$(TOP).def

own-top-metal:
	$(LAYOUT_PYTHON) scripts/check_top_metal.py --gds $(FINAL_DIR)/$(TOP).gds --top $(TOP)

# the kit's density deck; TM2.c is left to the chip grid and the chip's fill, since the block draws no TopMetal2.
# The deck writes into the folder that it starts in and exits 1 on any marker, TM2.c's included.
DENSITY_GDS ?= $(FINAL_DIR)/$(TOP).gds
DENSITY_DIR := $(OWN_DIR)/density
own-density:
	rm -rf $(DENSITY_DIR) && mkdir -p $(DENSITY_DIR)
	test -f $(DENSITY_GDS)
	cd $(DENSITY_DIR) && $(LAYOUT_PYTHON) $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
		--path=$(abspath $(DENSITY_GDS)) --topcell=$(TOP) --run_dir=. --density_only --density_thr=4 > run.log 2>&1 || true
	$(LAYOUT_PYTHON) scripts/check_density.py --allow TM2.c $(DENSITY_DIR)

# release 1.5: each table's accesses on the workload's activity of the final netlist, and the own bench on it
own-table-access:
	python3 scripts/table_access.py $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory table-access NETLIST=$(FINAL_NETLIST)

own-clock-tree:
	python3 scripts/clock_tree.py --openroad $(OPENROAD) --lef $(FLOW_LEFS) --slow-lib $(SLOW_LIBERTY) \
		--fast-lib $(FAST_LIBERTY) --def $(FINAL_DIR)/$(TOP).def --sdc $(FLOW_SDC) --slow-spef $(SIGNOFF_SLOW_SPEF) \
		--fast-spef $(SIGNOFF_FAST_SPEF) --signoff-report $(SIGNOFF_REPORT) --threads $(OWN_THREADS) \
		--work $(OWN_DIR)/clock_tree

# Release 1.1 adds the invalid-word count as a functional ECO on the routed database of release 1.0, whose
# sources stay as released. The patch in eco/ is applied to a copy of them under build/, the copy is synthesized,
# and the cells that its netlist adds are put into a copy of the routed database in a flow variant of its own.
RELEASE_DIGEST := signoff/release_1_0.sha256
ECO_DIGEST := signoff/release_1_1.sha256
GRADE_DIGEST := signoff/release_1_2.sha256
XT_DIGEST := signoff/release_1_4.sha256
ECO2_DIGEST := signoff/release_1_5.sha256
ECO_PATCH := eco/invalid_count.patch
ECO_DIR := build/eco1
ECO_SOURCE := $(ECO_DIR)/source
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_CELLS := $(ECO_DIR)/patch/cells.txt
ECO_FINAL := $(ECO_DIR)/final
ECO_VARIANT := eco1
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/$(TOP)/$(ECO_VARIANT)
ECO_OWN_DIR := build/own_checks_eco1
RELEASED_SOURCES := rtl tb model tests constraints design.json
eco_design_files = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SOURCE)/design.json"))["files"]))')

.PHONY: eco-source eco-synth eco-patch eco
eco-source:
	mkdir -p $(ECO_DIR)
	staging=$$(mktemp -d $(ECO_DIR)/staging.XXXXXX) && cp -r $(RELEASED_SOURCES) $$staging/ && \
		patch -p1 -s --no-backup-if-mismatch -d $$staging < $(ECO_PATCH) && \
		python3 scripts/eco_source.py --source $(ECO_SOURCE) --staging $$staging

eco-synth: eco-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(eco_design_files)"

# the new cells and their sources in the routed database
eco-patch: eco-synth | $(SYNTH_NETLIST) $(FINAL_DIR)/$(TOP).def
	mkdir -p $(dir $(ECO_CELLS))
	python3 scripts/eco_patch.py --released $(SYNTH_NETLIST) --patched $(ECO_SYNTH_DIR)/$(TOP).v \
		--database $(FLOW_RESULTS)/6_final.v --lef $(FLOW_LEFS) --out $(ECO_CELLS)

# The flow's fill cell step of the variant loads the release's routed database and sources the ECO script ahead
# of its fill cells; metal fill, the final report and the GDS follow as for release 1.0.
ECO_FLOW_MAKE = $(FLOW_MAKE) FLOW_VARIANT=$(ECO_VARIANT) PRE_FILLCELL_TCL=$(CURDIR)/eco/invalid_count.tcl \
	ECO_CELLS=$(CURDIR)/$(ECO_CELLS) ECO_SCAN_REPORT=$(FLOW_REPORTS)/scan_chains.rpt

# The routed database of release 1.0 is built only where it is missing: a second call of the flow's finish merges
# the GDS again, with a new date in its header, after sign-off has read it.
eco: eco-patch | $(FINAL_DIR)/$(TOP).def
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS) $(ECO_FINAL)
	mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(FLOW_RESULTS)/5_route.odb $(ECO_RESULTS)/5_2_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(ECO_RESULTS)/5_1_grt.sdc
	$(ECO_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/$(TOP).def
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/$(TOP).gds
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/$(TOP).v
	cat $(ECO_REPORTS)/eco_invalid_count.rpt
	grep -E '^(corner|router check|antenna check)' $(ECO_REPORTS)/6_final_timing.rpt

# the ECO's level of sign-off: its configuration, layout, netlist, stitch report, parasitics and own checks
ECO_LEVEL = SIGNOFF_CONFIG=signoff/$(TOP)_eco1.toml SIGNOFF_OUT=build/signoff/$(TOP)-eco1 \
	SIGNOFF_REPORT=build/signoff/$(TOP)-eco1/report.json FINAL_DIR=$(ECO_FINAL) FLOW_RESULTS=$(ECO_RESULTS) \
	FLOW_REPORTS=$(ECO_REPORTS) FINAL_NETLIST=$(ECO_RESULTS:$(CURDIR)/%=%)/6_final.v OWN_DIR=$(ECO_OWN_DIR) \
	OWN_PREFIX=$(TOP)-eco1. SIM_BENCH_DIR=$(ECO_SOURCE)/tb SIM_DIR=build/sim_eco1
ECO_VIEWS = VIEW_WORK=build/views_eco1 CHECK_DIR=build/views_check_eco1 CHECK_VIEWS=$(ECO_FINAL) \
	HANDOFF_DIR=build/handoff_eco1

# the ECO's region with its new cells, from the DEFs of both releases
.PHONY: eco-picture
eco-picture:
	$(LAYOUT_PYTHON) scripts/picture_eco.py --lef $(FLOW_LEFS) --def $(ECO_FINAL)/$(TOP).def \
		--release-def $(FINAL_DIR)/$(TOP).def --title "Release 1.1: cells added by the ECO" --png runs/eco1_region.png

# Release 1.5 enables each gamma table only in a cycle that serves a pixel sample or a register access of that
# table, as a power ECO on release 1.1's routed database. Its patch applies after the invalid-word count's.
ECO2_PATCH := eco/table_enable.patch
ECO2_DIR := build/eco2
ECO2_SOURCE := $(ECO2_DIR)/source
ECO2_SYNTH_DIR := $(ECO2_DIR)/synth
eco2_design_files = $$(python3 -c 'import json; print(" ".join(json.load(open("$(ECO2_SOURCE)/design.json"))["files"]))')

.PHONY: eco2-source eco2-synth
eco2-source:
	mkdir -p $(ECO2_DIR)
	staging=$$(mktemp -d $(ECO2_DIR)/staging.XXXXXX) && cp -r $(RELEASED_SOURCES) $$staging/ && \
		patch -p1 -s --no-backup-if-mismatch -d $$staging < $(ECO_PATCH) && \
		patch -p1 -s --no-backup-if-mismatch -d $$staging < $(ECO2_PATCH) && \
		python3 scripts/eco_source.py --source $(ECO2_SOURCE) --staging $$staging

eco2-synth: eco2-source
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_FILES="$(eco2_design_files)"

# The flow's fill cell step of a build of its own runs the ECO script on release 1.1's routed database with the
# kit's cell Liberty (revision 0.1.4) at every corner, then routes, fills and merges as release 1.1 does.
ECO2_WORK := $(CURDIR)/$(ECO2_DIR)/flow
ECO2_RESULTS := $(ECO2_WORK)/results/ihp-sg13g2/$(TOP)/base
ECO2_REPORTS := $(ECO2_WORK)/reports/ihp-sg13g2/$(TOP)/base
ECO2_FINAL := $(ECO2_DIR)/final
ECO2_OWN_DIR := build/own_checks_eco2
ECO2_FLOW_MAKE = $(FLOW_MAKE) WORK_HOME=$(ECO2_WORK) PRE_FILLCELL_TCL=$(CURDIR)/eco/table_enable.tcl \
	SLOW_LIB_FILES="$(SLOW_LIBERTY)" FAST_LIB_FILES="$(FAST_LIBERTY)" TYP_LIB_FILES="$(KIT_TYP_LIBERTY)" \
	ECO_PIN_BUFFER=sg13g2_buf_2 ECO_MACRO_HALO="$(call flow_setting,MACRO_PLACE_HALO)"

.PHONY: eco2
eco2: eco2-synth
	test -f $(ECO_RESULTS)/5_route.odb || $(MAKE) --no-print-directory eco
	rm -rf $(ECO2_WORK) $(ECO2_FINAL)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_FINAL)
	cp $(ECO_RESULTS)/5_route.odb $(ECO2_RESULTS)/5_2_route.odb
	cp $(ECO_RESULTS)/5_1_grt.sdc $(ECO2_RESULTS)/5_1_grt.sdc
	$(ECO2_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_FINAL)/$(TOP).def
	cp $(ECO2_RESULTS)/6_final.gds $(ECO2_FINAL)/$(TOP).gds
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_FINAL)/$(TOP).v
	cp $(ECO_REPORTS)/scan_chains.rpt $(ECO2_REPORTS)/scan_chains.rpt
	cat $(ECO2_REPORTS)/eco_table_enable.rpt $(ECO2_REPORTS)/5_4_eco.rpt
	grep -E '^(corner|router check|antenna check)' $(ECO2_REPORTS)/6_final_timing.rpt

# the ECO's level of sign-off: its configuration, layout, netlist, stitch report, parasitics, views and own checks;
# release 1.1's level is superseded and signs off from its own commit
ECO2_LEVEL = SIGNOFF_CONFIG=signoff/$(TOP)_eco2.toml SIGNOFF_OUT=build/signoff/$(TOP)-eco2 \
	SIGNOFF_REPORT=build/signoff/$(TOP)-eco2/report.json FINAL_DIR=$(ECO2_FINAL) FLOW_RESULTS=$(ECO2_RESULTS) \
	FLOW_REPORTS=$(ECO2_REPORTS) FINAL_NETLIST=$(ECO2_RESULTS:$(CURDIR)/%=%)/6_final.v OWN_DIR=$(ECO2_OWN_DIR) \
	OWN_PREFIX=$(TOP)-eco2. SIM_BENCH_DIR=$(ECO2_SOURCE)/tb SIM_DIR=build/sim_eco2 VIEW_WORK=build/views_eco2 \
	CHECK_DIR=build/views_check_eco2 CHECK_VIEWS=$(ECO2_FINAL) HANDOFF_DIR=build/handoff_eco2 \
	SYNTH_DIR=$(ECO2_SYNTH_DIR) EQUIV_WORK=$(ECO2_DIR)/equiv RTL_FILES="$(eco2_design_files)" \
	OWN_CHECKS="$(OWN_CHECKS) table-access"

# any target of this Makefile on the ECO's level: make eco2-signoff-level, eco2-crosstalk-report, ...
eco2-%: eco2-source
	$(MAKE) --no-print-directory $* $(ECO2_LEVEL)

# setup and hold at the tables' enable pins, from sign-off's endpoint slacks: make eco2-memory-pin-timing
.PHONY: memory-pin-timing
memory-pin-timing:
	python3 scripts/memory_pin_timing.py $(notdir $(SIGNOFF_OUT))=$(SIGNOFF_OUT)

# pictures of the ECO's cells against release 1.1: the die, and the row below the tables' enable pins
ECO2_KINDS := --kind "eco2_enable_:enable logic:d62728" --kind "eco2_pin_buf:buffers below address pins:8e44ad" \
	--kind ":buffers from the repair:27ae60"
.PHONY: eco2-picture
eco2-picture:
	$(LAYOUT_PYTHON) scripts/picture_grade_eco.py --lef $(FLOW_LEFS) --def $(ECO2_FINAL)/$(TOP).def \
		--release-def $(ECO_FINAL)/$(TOP).def $(ECO2_KINDS) --mark 8 \
		--title "Release 1.5: the tables' enable ECO" --png runs/eco2_die.png
	$(LAYOUT_PYTHON) scripts/picture_grade_eco.py --lef $(FLOW_LEFS) --def $(ECO2_FINAL)/$(TOP).def \
		--release-def $(ECO_FINAL)/$(TOP).def $(ECO2_KINDS) --window 580 440 1180 540 --mark 0 \
		--title "Release 1.5: the ECO's cells below the gamma tables" --png runs/eco2_tables.png

# Release 1.2 is the 160 MHz speed grade of release 1.1: the same patched sources, synthesized and laid out afresh
# at 6.25 ns in a build of its own, with release 1.1's outline and every pin taken from release 1.1's DEF
GRADE_DIR ?= build/grade160
GRADE_CONFIG := flow/grade160.mk
GRADE_PINS := flow/pins_release_1_1.tsv
GRADE_SDC_func := constraints/func_160.sdc
GRADE_SDC_shift := constraints/shift_160.sdc
GRADE_SDC_DEPS := constraints/boundary.sdc $(wildcard constraints/*_160.sdc)
GRADE_OWN_DIR := build/own_checks_160
GRADE = FLOW_WORK=$(CURDIR)/$(GRADE_DIR)/flow FLOW_CONFIG=$(GRADE_CONFIG) SYNTH_DIR=$(GRADE_DIR)/synth \
	SYNTH_SDC=$(GRADE_SDC_func) SYNTH_SDC_DEPS="$(GRADE_SDC_DEPS)" FLOW_SDC=$(GRADE_SDC_func) \
	FLOORPLAN_PINS=$(GRADE_PINS) PLACE_DIR=$(GRADE_DIR)/place FINAL_DIR=$(GRADE_DIR)/final \
	MODE_SDC_func=$(GRADE_SDC_func) MODE_SDC_shift=$(GRADE_SDC_shift) \
	VIEW_WORK=$(GRADE_DIR)/views CHECK_DIR=$(GRADE_DIR)/views_check CHECK_VIEWS=$(GRADE_DIR)/final \
	HANDOFF_DIR=build/handoff_160 SIGNOFF_CONFIG=signoff/$(TOP)_160.toml SIGNOFF_OUT=build/signoff/$(TOP)_160 \
	SIGNOFF_REPORT=build/signoff/$(TOP)_160/report.json OWN_DIR=$(GRADE_OWN_DIR) OWN_PREFIX=$(TOP)_160. \
	SIM_DIR=build/sim_160 CENSUS_DIR=$(GRADE_DIR)/census UNITS_PNG=runs/grade160_units.png EQUIV_WORK=$(GRADE_DIR)/equiv LOOP_WORK=$(GRADE_DIR)/loop_slack CHECK_FLOW_WORK=$(GRADE_DIR)/check_flow \
	RTL_FILES="$(eco_design_files)"

.PHONY: grade-source pins-check lef-compare
grade-source: eco-source
	mkdir -p $(GRADE_DIR)
	python3 scripts/grade_design.py --design $(ECO_SOURCE)/design.json --out $(GRADE_DIR)/design.json \
		--clock clk 6.25 --flow-config $(GRADE_CONFIG) --sdc $(GRADE_SDC_func)

# any target of this Makefile on the grade's build: make grade-synth, grade-place, grade-final, ...
grade-%: grade-source
	$(MAKE) --no-print-directory $* $(GRADE)

# the floorplan's pins against the table taken from release 1.1's DEF
PINS_DEF ?= $(FLOW_RESULTS)/2_floorplan.def
pins-check:
	$(OPENROAD_PYTHON) scripts/def_pins.py --lef $(FLOW_LEFS) --def $(PINS_DEF) --compare $(GRADE_PINS)

# the grade's abstract against release 1.1's, which the chip uses for both
LEF_COMPARE ?= $(GRADE_DIR)/final/$(TOP).lef
lef-compare:
	python3 scripts/check_lef.py --lef $(LEF_COMPARE) --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef \
		--top $(TOP) --size $(FLOORPLAN_OUTLINE) --same-as $(ECO_FINAL)/$(TOP).lef

# the flow's timer on the ECO stage's corner-scaled parasitics, one session a mode and corner, against the sign-off
# command's slack at the same endpoints, with the cell Liberty that the flow read (the platform's revision 0.1.3)
# and with the sign-off's (the kit's 0.1.4): make grade-timing-spread
SPREAD_WORK ?= $(FINAL_DIR)/timing_spread
.PHONY: timing-spread
timing-spread:
	for cells in platform kit; do \
		python3 scripts/timing_spread.py --layout $(FINAL_DIR)/$(TOP).def --parasitics $(FLOW_RESULTS)/eco \
			--signoff $(SIGNOFF_OUT) --liberty $$cells --work $(SPREAD_WORK)_$$cells --timer $(OPENROAD_EXE) \
			--mode func=$(MODE_SDC_func) --mode shift=$(MODE_SDC_shift) > $(SPREAD_WORK)_$$cells.log || exit 1; \
		cat $(SPREAD_WORK)_$$cells.log; \
	done

# power on the workload by unit and kind, and the memories' power from their access counts and the Liberty
# energies, from the sign-off command's output of all three levels
POWER_LEVELS := 1.0=build/signoff/$(TOP) 1.5=build/signoff/$(TOP)-eco2 grade=build/signoff/$(TOP)_160-eco1
.PHONY: power-report
power-report:
	mkdir -p build/power_report
	for level in $(POWER_LEVELS); do \
		python3 scripts/power_breakdown.py $${level#*=} > build/power_report/breakdown_$${level%%=*}.txt || exit 1; \
	done
	python3 scripts/memory_power.py $(POWER_LEVELS) | tee build/power_report/memories.txt

# a trial clock tree on the placed database with the kit's cell Liberty, as the flow's tree stage builds it up to
# the memory taps, with no repair: make grade-tree-trial TRIAL_CTS_ARGS="..."
TRIAL_DIR ?= build/tree_trial
TRIAL_CTS_ARGS ?= $(call flow_setting,CTS_ARGS)
.PHONY: tree-trial
tree-trial:
	mkdir -p $(TRIAL_DIR)
	TRIAL_DIR=$(abspath $(TRIAL_DIR)) TRIAL_ODB=$(FLOW_RESULTS)/3_place.odb TRIAL_SDC=$(FLOW_RESULTS)/3_place.sdc \
	CORNERS="slow fast" SLOW_LIB_FILES="$(SLOW_LIBERTY)" FAST_LIB_FILES="$(FAST_LIBERTY)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 FLOW_DIR=$(CURDIR)/flow CONSTRAINTS_SDC=$(CURDIR)/$(FLOW_SDC) \
	DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2" CELL_PAD_IN_SITES_DETAIL_PLACEMENT=0 \
	SRAM_CLOCK_ADVANCE=$(call flow_setting,SRAM_CLOCK_ADVANCE) SRAM_CLOCK_BUFFER=$(call flow_setting,SRAM_CLOCK_BUFFER) \
	HOLD_SLACK_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) CTS_ARGS='$(TRIAL_CTS_ARGS)' \
		$(OPENROAD_EXE) -threads 4 -exit flow/tree_trial.tcl > $(TRIAL_DIR)/trial.log 2>&1 \
		|| (tail -20 $(TRIAL_DIR)/trial.log; exit 1)
	cat $(TRIAL_DIR)/summary.txt

# Release 1.4 mends the grade's crosstalk as an ECO on release 1.2's routed database: the grade's sources,
# constraints and flow stay as released, and the flow's fill cell step of a build of its own runs the ECO script
# with the kit's cell Liberty (revision 0.1.4) at every corner, then routes, fills and merges as the grade does.
# make grade-crosstalk-eco
XT_DIR := build/grade160_eco1
XT_WORK := $(CURDIR)/$(XT_DIR)/flow
XT_RESULTS := $(XT_WORK)/results/ihp-sg13g2/$(TOP)/base
XT_REPORTS := $(XT_WORK)/reports/ihp-sg13g2/$(TOP)/base
XT_FINAL := $(XT_DIR)/final
XT_OWN_DIR := build/own_checks_160_eco1
KIT_TYP_LIBERTY := $(IHP_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(IHP_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
	$(IHP_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
XT_FLOW_MAKE = $(FLOW_MAKE) WORK_HOME=$(XT_WORK) PRE_FILLCELL_TCL=$(CURDIR)/eco/grade_crosstalk.tcl \
	SLOW_LIB_FILES="$(SLOW_LIBERTY)" FAST_LIB_FILES="$(FAST_LIBERTY)" TYP_LIB_FILES="$(KIT_TYP_LIBERTY)" \
	ECO_CROSSTALK_CAP_MARGIN=15 ECO_PIN_BUFFER=sg13g2_buf_2

.PHONY: crosstalk-eco
crosstalk-eco: | $(FINAL_DIR)/$(TOP).def
	rm -rf $(XT_WORK) $(XT_FINAL)
	mkdir -p $(XT_RESULTS) $(XT_FINAL)
	cp $(FLOW_RESULTS)/5_route.odb $(XT_RESULTS)/5_2_route.odb
	cp $(FLOW_RESULTS)/5_1_grt.sdc $(XT_RESULTS)/5_1_grt.sdc
	$(XT_FLOW_MAKE) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds
	cp $(XT_RESULTS)/6_final.def $(XT_FINAL)/$(TOP).def
	cp $(XT_RESULTS)/6_final.gds $(XT_FINAL)/$(TOP).gds
	cp $(XT_RESULTS)/6_final.v $(XT_FINAL)/$(TOP).v
	cp $(FLOW_REPORTS)/scan_chains.rpt $(XT_REPORTS)/scan_chains.rpt
	cat $(XT_REPORTS)/eco_crosstalk.rpt $(XT_REPORTS)/5_4_eco.rpt
	grep -E '^(corner|router check|antenna check)' $(XT_REPORTS)/6_final_timing.rpt

# the ECO's level of sign-off: the grade's settings with the ECO's layout, netlist, stitch report, parasitics, views
# and own checks; release 1.2's level is superseded and signs off from its own commit
XT_LEVEL = $(GRADE) SIGNOFF_CONFIG=signoff/$(TOP)_160_eco1.toml SIGNOFF_OUT=build/signoff/$(TOP)_160-eco1 \
	SIGNOFF_REPORT=build/signoff/$(TOP)_160-eco1/report.json FINAL_DIR=$(XT_FINAL) FLOW_RESULTS=$(XT_RESULTS) \
	FLOW_REPORTS=$(XT_REPORTS) FINAL_NETLIST=$(XT_RESULTS:$(CURDIR)/%=%)/6_final.v OWN_DIR=$(XT_OWN_DIR) \
	OWN_PREFIX=$(TOP)_160-eco1. SIM_DIR=build/sim_160_eco1 VIEW_WORK=$(XT_DIR)/views CHECK_DIR=$(XT_DIR)/views_check \
	CHECK_VIEWS=$(XT_FINAL) HANDOFF_DIR=build/handoff_160 SPREAD_WORK=$(XT_FINAL)/timing_spread

# any target of this Makefile on the ECO's level: make grade-eco-crosstalk-report, grade-eco-signoff-level, ...
grade-eco-%: grade-source
	$(MAKE) --no-print-directory $* $(XT_LEVEL)

# pictures of the ECO's cells against release 1.2: the die, and the row below u_lin_s.table's address pins
.PHONY: grade-eco-picture
grade-eco-picture:
	$(LAYOUT_PYTHON) scripts/picture_grade_eco.py --lef $(FLOW_LEFS) --def $(XT_FINAL)/$(TOP).def \
		--release-def $(GRADE_DIR)/final/$(TOP).def --title "Release 1.4: the grade's crosstalk ECO" \
		--png runs/grade160_eco1_die.png
	$(LAYOUT_PYTHON) scripts/picture_grade_eco.py --lef $(FLOW_LEFS) --def $(XT_FINAL)/$(TOP).def \
		--release-def $(GRADE_DIR)/final/$(TOP).def --window 560 440 720 540 --mark 0 \
		--title "Release 1.4: the ECO's cells below u_lin_s.table" --png runs/grade160_eco1_table.png

# routed length by layer of chosen nets and their runs beside the largest neighbours of the coupling report:
# make grade-net-routes ROUTE_NETS="..." (release 1.2) or grade-eco-net-routes (the ECO)
ROUTE_NETS ?= reset_tree_L3_14_net reset_tree_L2_2_net reset_tree_L2_1_net reset_tree_L3_17_net _00756_ test_mode \
	net10267 _00585_ _00587_ _00591_ _00593_
.PHONY: net-routes
net-routes:
	python3 scripts/net_routes.py --def $(FINAL_DIR)/$(TOP).def --coupling $(COUPLING_REPORT) $(ROUTE_NETS)
