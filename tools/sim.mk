# simulator checks that sign-off does not make; included by the Makefile
#   make xcheck                   four-state reset check on the RTL, with the kit's SRAM and cell models
#   make xcheck NETLIST=FILE      the same on a gate netlist
#   make scan-flush [NETLIST=F]   scan flush of a stitched netlist (default: the placed one)
#   make table-access [NETLIST=F] accesses at the table macros' pins, on the RTL or a gate netlist
# Each run passes only with exit code 0, a last line PASS, no FAIL or error line and no time-out.

SIM ?= poppy
PDK_ROOT ?= /opt/pdk
SIM_TOP := depth_engine
SIM_DIR ?= build/sim
SIM_TIMEOUT ?= 300
SIM_THREADS ?= 4
SIM_BENCH_DIR ?= tb
SIM_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SIM_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_SRAM_MODELS = $(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	$(SIM_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SIM_CELL_MODELS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v

# four states from X, the SRAMs' functional models, cells without their (zero) specify delays
SIM_OPTIONS = -D FUNCTIONAL --timescale 1ns/1ps -nospecify --seed 1 --threads $(SIM_THREADS) \
	--build-threads $(SIM_THREADS)

# $(call sim_run,LOG NAME,BENCH,DESIGN FILES,PLUSARGS)
# Checks that every input exists, runs the bench under a time limit and judges its log.
define sim_run
	@mkdir -p $(SIM_DIR)
	@for f in $(2) $(3); do test -f "$$f" || { echo "$(1): missing file $$f"; echo "$(1): FAIL"; exit 1; }; done
	@log=$(SIM_DIR)/$(1).log; start=$$(date +%s%N); \
	timeout $(SIM_TIMEOUT) $(SIM) sim $(SIM_OPTIONS) --top $(basename $(notdir $(2))) $(2) $(3) $(4) > $$log 2>&1; \
	status=$$?; ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(grep -v '^[[:space:]]*$$' $$log | tail -1); \
	bad=$$(grep -ciE '^FAIL$$|^ERROR|^FATAL|error:|fatal:' $$log); \
	grep -E '^(control|data|chain|scan flush|reset check|unknown|watchdog)' $$log | sed 's/^/$(1): /'; \
	printf '%s: %d.%03d s, exit %s, last line "%s", log %s\n' "$(1)" $$((ms / 1000)) $$((ms % 1000)) "$$status" \
		"$$last" "$$log"; \
	if [ $$status -eq 124 ]; then echo "$(1): time-out after $(SIM_TIMEOUT) s"; fi; \
	if [ $$status -ne 0 ] || [ "$$last" != PASS ] || [ $$bad -ne 0 ]; then \
		grep -iE 'error|fatal' $$log | head -5 | sed 's/^/$(1): /'; echo "$(1): FAIL"; exit 1; fi; \
	echo "$(1): run passed"
endef

# xcheck: RTL unless NETLIST names a gate netlist; both release orders
XCHECK_DESIGN = $(if $(NETLIST),$(NETLIST),$(SIM_RTL))
XCHECK_NAME = xcheck_$(if $(NETLIST),$(subst /,_,$(basename $(NETLIST))),rtl)

.PHONY: xcheck
xcheck:
	$(call sim_run,$(XCHECK_NAME)_apb_first,$(SIM_BENCH_DIR)/reset_xcheck_tb.sv,$(XCHECK_DESIGN) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS),+order=apb_first)
	$(call sim_run,$(XCHECK_NAME)_core_first,$(SIM_BENCH_DIR)/reset_xcheck_tb.sv,$(XCHECK_DESIGN) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS),+order=core_first)
	@echo "$(XCHECK_NAME): PASS"

# scan-flush: the chains' lengths come from the bench; their sum has to equal the number of scan flops in the
# netlist, and where the stitch report exists (SCAN_REPORT, by default the flow's for the placed netlist), each
# length has to equal the report's
SCAN_NETLIST_DEFAULT = build/place/$(SIM_TOP).v
SCAN_NETLIST = $(if $(NETLIST),$(NETLIST),$(SCAN_NETLIST_DEFAULT))
SCAN_REPORT_DEFAULT = $(or $(FLOW_REPORTS),build/flow/reports/ihp-sg13g2/$(SIM_TOP)/base)/scan_chains.rpt
SCAN_REPORT_USED = $(if $(SCAN_REPORT),$(SCAN_REPORT),$(if $(NETLIST),,$(wildcard $(SCAN_REPORT_DEFAULT))))
SCAN_MAX_LENGTH ?= 2048
SCAN_CHECK_BITS ?= 256
SCAN_NAME = scan_flush_$(subst /,_,$(basename $(SCAN_NETLIST)))

.PHONY: scan-flush
scan-flush:
	$(call sim_run,$(SCAN_NAME),$(SIM_BENCH_DIR)/scan_flush_tb.sv,$(SCAN_NETLIST) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS),+max_length=$(SCAN_MAX_LENGTH) +check_bits=$(SCAN_CHECK_BITS))
	@log=$(SIM_DIR)/$(SCAN_NAME).log; \
	lengths=$$(sed -n 's/^chain \([0-9]*\) length \([0-9]*\): .*/\1 \2/p' $$log); \
	total=$$(echo "$$lengths" | awk '{s += $$2} END {print s + 0}'); \
	flops=$$(grep -cE '^[[:space:]]*sg13g2_sdf[a-z0-9_]*[[:space:]]' $(SCAN_NETLIST)); \
	plain=$$(grep -cE '^[[:space:]]*sg13g2_(df|dlh|dll)[a-z0-9_]*[[:space:]]' $(SCAN_NETLIST)); \
	count=$$(echo "$$lengths" | grep -c .); \
	echo "$(SCAN_NAME): $$count chains, $$total flops on them; the netlist has $$flops scan flops" \
		"and $$plain other flops or latches"; \
	if [ "$$count" -ne 8 ] || [ "$$total" -ne "$$flops" ]; then \
		echo "$(SCAN_NAME): the chains do not hold every scan flop once"; echo "$(SCAN_NAME): FAIL"; exit 1; fi; \
	report="$(SCAN_REPORT_USED)"; \
	if [ -z "$$report" ]; then echo "$(SCAN_NAME): no stitch report, lengths not compared with one"; \
	elif [ ! -f "$$report" ]; then echo "$(SCAN_NAME): missing file $$report"; echo "$(SCAN_NAME): FAIL"; exit 1; \
	else \
		expected=$$(sed -n 's/^chain \([0-9]*\) clock [^ ]* length \([0-9]*\) .*/\1 \2/p' $$report); \
		if [ "$$expected" != "$$lengths" ]; then \
			echo "$(SCAN_NAME): lengths differ from $$report (chain, report's length, measured length):"; \
			echo "$$expected" > $$log.report; echo "$$lengths" > $$log.measured; \
			join -a1 -a2 -e none -o 0,1.2,2.2 $$log.report $$log.measured | awk '$$2 != $$3' | sed 's/^/  /'; \
			echo "$(SCAN_NAME): FAIL"; exit 1; fi; \
		echo "$(SCAN_NAME): lengths equal those of $$report"; fi; \
	echo "$(SCAN_NAME): PASS"

# table-access: accesses at both table macros' pins while idle, in register reads and writes and in a pixel run;
# RTL unless NETLIST names a gate netlist, whose flat macro names the bench takes from GATE_NETLIST. The RTL is
# RTL_FILES, which a patched copy's level sets, since the bench exists only in release 1.5's patch.
TABLE_ACCESS_DESIGN = $(if $(NETLIST),$(NETLIST),$(RTL_FILES))
TABLE_ACCESS_NAME = table_access_$(if $(NETLIST),$(subst /,_,$(basename $(NETLIST))),rtl)
TABLE_ACCESS_ARGS ?=

.PHONY: table-access table-access-run
table-access:
	@log=$(SIM_DIR)/$(TABLE_ACCESS_NAME).log; rm -f $$log; \
	status=0; $(MAKE) --no-print-directory table-access-run || status=1; \
	if [ -f $$log ]; then grep -E '^(count|FAIL:)' $$log | sed 's/^/$(TABLE_ACCESS_NAME): /'; fi; \
	if [ $$status -ne 0 ]; then echo "$(TABLE_ACCESS_NAME): FAIL"; exit 1; fi; \
	echo "$(TABLE_ACCESS_NAME): PASS"

table-access-run:
	$(call sim_run,$(TABLE_ACCESS_NAME),$(SIM_BENCH_DIR)/table_access_tb.sv,$(TABLE_ACCESS_DESIGN) $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS),$(if $(NETLIST),+define+GATE_NETLIST) $(TABLE_ACCESS_ARGS))

# clock-gate-activity: every clock gate's enabled and changed cycles on the workload, from a dump of the gate
# netlist NETLIST under the bench of GATE_DESIGN's first run; GATE_SIGNOFF is the sign-off folder of the same
# layout, whose power by instance prices the gated trees
GATE_DIR ?= $(SIM_DIR)/clock_gate_activity
GATE_DESIGN ?= design.json
GATE_SIGNOFF ?= build/signoff/$(SIM_TOP)
GATE_PLUSARGS = $(shell python3 -c 'import json; print(json.load(open("$(GATE_DESIGN)"))["bench"]["plusargs"][0])')
GATE_CLOCKS := --clock clk=7.27 --clock pclk=20
GATE_LIBERTY = $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: clock-gate-activity
clock-gate-activity:
	@test -n "$(NETLIST)" || { echo "clock gate activity: FAIL, no NETLIST"; exit 1; }
	rm -rf $(GATE_DIR) && mkdir -p $(GATE_DIR)
	python3 scripts/clock_gate_activity.py --netlist $(NETLIST) $(GATE_CLOCKS) --write-probe $(GATE_DIR)/clock_gate_probe.sv
	timeout $(SIM_TIMEOUT) $(SIM) sim $(SIM_OPTIONS) --top depth_engine_tb --top clock_gate_probe \
		$(SIM_BENCH_DIR)/depth_engine_tb.sv $(GATE_DIR)/clock_gate_probe.sv $(NETLIST) $(SIM_SRAM_MODELS) \
		$(SIM_CELL_MODELS) $(GATE_PLUSARGS) +dump=$(GATE_DIR)/workload.vcd > $(GATE_DIR)/run.log 2>&1 \
		|| { tail -5 $(GATE_DIR)/run.log; echo "clock gate activity: FAIL, the workload run failed"; exit 1; }
	grep -q '^BENCH PASS' $(GATE_DIR)/run.log || { echo "clock gate activity: FAIL, no BENCH PASS"; exit 1; }
	python3 scripts/clock_gate_activity.py --design netlist --netlist $(NETLIST) --dump $(GATE_DIR)/workload.vcd \
		--workload-ns $$(python3 -c 'import json; print(json.load(open("$(GATE_SIGNOFF)/report.json"))["figures"]["workload_ns"])') \
		$(GATE_CLOCKS) --liberty $(GATE_LIBERTY) --instance-power $(GATE_SIGNOFF)/power/instances.tsv \
		--activity $(GATE_SIGNOFF)/activity/activity.tcl --compare --json $(GATE_DIR)/clock_gates.json \
		| tee $(GATE_DIR)/clock_gates.txt
	rm -f $(GATE_DIR)/workload.vcd

# enable-mutants: release 1.5's hand-written mutants of the table enable, each run through every run of the bench
# and through the table access bench on the RTL; the unchanged copy must pass them all first
MUTANT_DIR ?= $(SIM_DIR)/enable_mutants
MUTANT_DESIGN ?= build/eco2/source/design.json
MUTANT_SOURCE = $(patsubst %/,%,$(dir $(MUTANT_DESIGN)))

.PHONY: enable-mutants
enable-mutants:
	rm -rf $(MUTANT_DIR) && mkdir -p $(MUTANT_DIR)/original
	python3 scripts/enable_mutants.py --source $(MUTANT_SOURCE) --out $(MUTANT_DIR)
	python3 -c 'import json; d = json.load(open("$(MUTANT_DESIGN)")); print(" ".join(d["files"]), file=open("$(MUTANT_DIR)/original/files.txt", "w")); print("\n".join(d["bench"]["plusargs"]))' > $(MUTANT_DIR)/runs.txt
	@status=0; for mutant in original $$(cat $(MUTANT_DIR)/names.txt); do \
		files=$$(cat $(MUTANT_DIR)/$$mutant/files.txt); killed=; index=0; \
		while read -r plusargs; do \
			index=$$((index + 1)); log=$(MUTANT_DIR)/$$mutant/bench_$$index.log; \
			timeout $(SIM_TIMEOUT) $(SIM) sim $(SIM_OPTIONS) --top depth_engine_tb $(MUTANT_SOURCE)/tb/depth_engine_tb.sv \
				$$files $(SIM_SRAM_MODELS) $(SIM_CELL_MODELS) $$plusargs > $$log 2>&1; \
			grep -q '^BENCH PASS' $$log || killed="$$killed, bench run $$index ($$(echo $$plusargs | cut -d' ' -f1-3))"; \
		done < $(MUTANT_DIR)/runs.txt; \
		$(MAKE) --no-print-directory table-access RTL_FILES="$$files" SIM_BENCH_DIR=$(MUTANT_SOURCE)/tb \
			SIM_DIR=$(MUTANT_DIR)/$$mutant > $(MUTANT_DIR)/$$mutant/access.log 2>&1 || killed="$$killed, table access bench"; \
		if [ $$mutant = original ]; then \
			if [ -n "$$killed" ]; then echo "enable mutants: the unchanged copy fails$$killed"; status=1; break; fi; \
			echo "enable mutants: the unchanged copy passes $$index bench runs and the table access bench"; \
		elif [ -n "$$killed" ]; then echo "enable mutant $$mutant: killed$$killed"; \
		else echo "enable mutant $$mutant: SURVIVED"; status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "enable mutants: PASS"; else echo "enable mutants: FAIL"; fi; exit $$status
