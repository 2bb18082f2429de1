# tool commands and the synthesis and equivalence rules; included by the Makefile

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
OPENROAD_EXE ?= $(shell command -v $(PNR))

TOP := depth_engine
SOLVER_MULTIPLIERS ?= 3
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

IHP_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBERTY := $(IHP_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(IHP_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(IHP_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis
SYNTH_DIR ?= build/synth
SYNTH_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC ?= constraints/func.sdc
SYNTH_SDC_DEPS ?= $(filter-out %_160.sdc,$(wildcard constraints/*.sdc))

.PHONY: synth
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_SDC_DEPS) tools/synth.tcl design.json
	rm -rf $(SYNTH_DIR)/stages
	mkdir -p $(dir $@)
	SYNTH_NETLIST=$@ SYNTH_STAGES=$(SYNTH_DIR)/stages SYNTH_SDC=$(SYNTH_SDC) \
	SOLVER_MULTIPLIERS=$(SOLVER_MULTIPLIERS) RTL_FILES="$(RTL_FILES)" \
	$(SYNTH) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E 'FLOW-04[0-2]' $(SYNTH_DIR)/synth.log

# equivalence of EQUIV_NETLIST with the RTL, scan_en held low and the scan outputs off both sides
# The checker refuses symbolic links in its paths, so it runs in the real build folder with its inputs in in/.
EQUIV_NETLIST ?= build/place/$(TOP).v
EQUIV_BUDGET ?= 3600
EQUIV_WORK ?= build/equiv
EQUIV_DIR = $(shell mkdir -p $(EQUIV_WORK) && cd $(EQUIV_WORK) && pwd -P)
empty :=
space := $(empty) $(empty)
comma := ,
EQUIV_LIBERTY = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBERTY),'$(lib)')))

.PHONY: equiv
equiv: $(EQUIV_NETLIST) | $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)/in $(EQUIV_DIR)/job.yaml $(EQUIV_DIR)/*.log $(EQUIV_DIR)/report.json
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(SLOW_LIBERTY)) -G SOLVER_MULTIPLIERS=$(SOLVER_MULTIPLIERS) \
		--remove-port scan_out --findings $(EQUIV_DIR)/in/ref.findings -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	python3 tools/remove_ports.py --top $(TOP) --port scan_out $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	golden_x=free; if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" -e "s|@GOLDEN_X@|$$golden_x|" \
		tools/equiv.yaml.in > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
		echo "equivalence of $(EQUIV_NETLIST): exit $$status"; exit $$status

# the router's own estimate of crosstalk on a final layout: every net ahead of a set or reset pin, every tie net
# and every memory input, read with the kit's cell Liberty
CROSSTALK_REPORT ?= $(FINAL_DIR)/$(TOP).crosstalk.rpt
.PHONY: crosstalk-report
crosstalk-report:
	CROSSTALK_SLOW_LIBS="$(SLOW_LIBERTY)" CROSSTALK_FAST_LIBS="$(FAST_LIBERTY)" CORNERS="slow fast" CAP_MARGIN=15 \
	CROSSTALK_ODB=$(FLOW_RESULTS)/6_final.odb CROSSTALK_SDC=$(FLOW_RESULTS)/6_final.sdc \
	CROSSTALK_REPORT=$(CROSSTALK_REPORT) $(PNR) -threads 4 -exit tools/crosstalk_session.tcl \
		> $(CROSSTALK_REPORT:.rpt=.log) 2>&1 || (tail -20 $(CROSSTALK_REPORT:.rpt=.log); exit 1)
	tail -1 $(CROSSTALK_REPORT)

# coupling over total capacitance on a final layout, from the router's extraction with couplings by pairs of nets:
# every net ahead of a set or reset pin, every tie net of a memory pin that acts in functional mode, every memory
# address net
COUPLING_REPORT ?= $(FINAL_DIR)/$(TOP).coupling.rpt
.PHONY: coupling-report
coupling-report:
	COUPLING_SLOW_LIBS="$(SLOW_LIBERTY)" COUPLING_FAST_LIBS="$(FAST_LIBERTY)" COUPLING_RCX_RULES=$(EXTRACTION_RULES) \
	COUPLING_ODB=$(FLOW_RESULTS)/6_final.odb COUPLING_SDC=$(FLOW_RESULTS)/6_final.sdc \
	COUPLING_REPORT=$(abspath $(COUPLING_REPORT)) $(PNR) -threads 4 -exit tools/coupling_session.tcl \
		> $(COUPLING_REPORT:.rpt=.log) 2>&1 || (tail -20 $(COUPLING_REPORT:.rpt=.log); exit 1)
	tail -4 $(COUPLING_REPORT)
