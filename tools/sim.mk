# simulator checks that sign-off does not make; included by the Makefile
#   make xcheck                   four-state reset check on the RTL, with the kit's SRAM and cell models
#   make xcheck NETLIST=FILE      the same on a gate netlist
#   make scan-flush [NETLIST=F]   scan flush of a stitched netlist (default: the placed one)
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
