# checks beside the sign-off command; they rebuild nothing, so make signoff builds their inputs first

ifndef TYPICAL_LIB_FILES
include flow/config.mk
endif

LAYPNR       ?= /usr/local/bin/laypnr
PNR_DIR      ?= build/pnr
RTL_FILES    ?= $(sort $(wildcard rtl/*.sv))
SYNTH_NETLIST ?= build/synth/kyllini_sde.v
PYTHON       ?= python3
CHECKS_DIR   ?= build/checks
CHECK_THREADS ?= 8

LAYPNR_BATCH = $(LAYPNR) -threads $(CHECK_THREADS) -no_init -no_splash -exit

# simulation with the kit's behavioural cells, read in place, and the project's macro models
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix -v $(CELL_MODEL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
    asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v empty.v)
MACRO_MODELS = tb/models/fakeram7_256x256.sv tb/models/fakeram_256x128.sv
SIMULATE = poppy sim -nospecify --threads $(CHECK_THREADS) --seed 1 $(CELL_MODELS)

.PHONY: checks check-scan check-reset check-reset-rtl check-reset-netlist check-vt check-leakage \
    check-utilization check-port-skew check-m7-bands

checks: check-scan check-reset check-vt check-leakage check-utilization check-port-skew check-m7-bands

# scan shift through every chain; SCAN_NETLIST=FILE skips writing the netlist from SCAN_DB
SCAN_DB ?= $(PNR_DIR)/final.odb
SCAN_NETLIST ?=
SCAN_DIR = $(CHECKS_DIR)/scan

check-scan:
	rm -rf $(SCAN_DIR)
	mkdir -p $(SCAN_DIR)
	$(if $(SCAN_NETLIST),cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v,\
	IN_DB=$(SCAN_DB) OUT_NETLIST=$(SCAN_DIR)/netlist.v $(LAYPNR_BATCH) -log $(SCAN_DIR)/write_netlist.log \
	    scripts/write_netlist.tcl > /dev/null) || { echo "FAIL scan shift: no netlist from $(or $(SCAN_NETLIST),$(SCAN_DB))"; exit 1; }
	$(PYTHON) scripts/scan_chains.py prepare --netlist $(SCAN_DIR)/netlist.v --plan-json $(SCAN_DIR)/plan.json \
	    --plan-sv $(SCAN_DIR)/scan_plan.sv --simulation-netlist $(SCAN_DIR)/netlist.sim.v \
	    --chains $$(($(SCAN_CHAINS_CLK) + $(SCAN_CHAINS_PCLK))) --clk-chains $(SCAN_CHAINS_CLK)
	$(SIMULATE) $(SCAN_DIR)/scan_plan.sv tb/scan_shift_tb.sv $(SCAN_DIR)/netlist.sim.v $(MACRO_MODELS) \
	    --top scan_shift_tb > $(SCAN_DIR)/simulation.log 2>&1; \
	$(PYTHON) scripts/scan_chains.py judge --plan-json $(SCAN_DIR)/plan.json --log $(SCAN_DIR)/simulation.log \
	    --clk-chains $(SCAN_CHAINS_CLK) --status $$?

# four-state reset of the RTL and of a netlist
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_DIR = $(CHECKS_DIR)/reset

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	mkdir -p $(RESET_DIR)
	$(SIMULATE) tb/reset_x_tb.sv $(RTL_FILES) $(MACRO_MODELS) --top reset_x_tb > $(RESET_DIR)/rtl.log 2>&1; \
	$(PYTHON) scripts/reset_outputs.py --log $(RESET_DIR)/rtl.log --label rtl --status $$?

check-reset-netlist:
	mkdir -p $(RESET_DIR)
	rm -f $(RESET_DIR)/netlist.log
	$(PYTHON) scripts/netlist.py $(RESET_NETLIST) $(RESET_DIR)/netlist.sim.v \
	    || { echo "FAIL reset netlist: no netlist $(RESET_NETLIST)"; exit 1; }
	$(SIMULATE) tb/reset_x_tb.sv $(RESET_DIR)/netlist.sim.v $(MACRO_MODELS) --top reset_x_tb \
	    > $(RESET_DIR)/netlist.log 2>&1; \
	$(PYTHON) scripts/reset_outputs.py --log $(RESET_DIR)/netlist.log --label netlist --status $$?

# threshold flavours by cell count, from a DEF or a netlist
VT_DESIGN ?= $(PNR_DIR)/final.def

check-vt:
	$(PYTHON) scripts/vt_mix.py $(VT_DESIGN)

# leakage at the typical corner; the flow runs it with LEAKAGE_LABEL=before and after around recovery
LEAKAGE_DB ?= $(PNR_DIR)/final.odb
LEAKAGE_LABEL ?= final
LEAKAGE_REPORT = $(CHECKS_DIR)/leakage/$(LEAKAGE_LABEL).rpt

check-leakage:
	mkdir -p $(CHECKS_DIR)/leakage
	rm -f $(LEAKAGE_REPORT)
	IN_DB=$(LEAKAGE_DB) THREADS=$(CHECK_THREADS) REPORT_FILE=$(LEAKAGE_REPORT) $(LAYPNR_BATCH) \
	    -log $(CHECKS_DIR)/leakage/$(LEAKAGE_LABEL).log scripts/leakage.tcl > /dev/null \
	    || { echo "FAIL leakage $(LEAKAGE_LABEL): no power report from $(LEAKAGE_DB)"; exit 1; }
	$(PYTHON) scripts/leakage_report.py --report $(LEAKAGE_REPORT) --label $(LEAKAGE_LABEL)

# utilization of the floorplan with scan flops and taps
UTILIZATION_DEF ?= $(PNR_DIR)/2_4_scan_swap.def

check-utilization:
	$(PYTHON) scripts/utilization.py --def $(UTILIZATION_DEF) --target $(CORE_UTILIZATION)

# clock arrival at the port registers, one session a corner; SKEW_SPEF=none times placement wires
SKEW_DB ?= $(PNR_DIR)/final.odb
SKEW_SPEF ?= $(PNR_DIR)/final.spef
SKEW_SDC ?= constraints/kyllini_sde.func.sdc
SKEW_LIMITS ?= signoff/kyllini_sde.limits.toml
SKEW_CORNERS ?= slow fast typical
SKEW_DIR = $(CHECKS_DIR)/skew
CORNER_LIBS_slow = $(SLOW_LIB_FILES)
CORNER_LIBS_fast = $(FAST_LIB_FILES)
CORNER_LIBS_typical = $(TYPICAL_LIB_FILES)

check-port-skew:
	rm -rf $(SKEW_DIR)
	mkdir -p $(SKEW_DIR)
	$(foreach corner,$(SKEW_CORNERS),\
	CORNER_LIBS="$(CORNER_LIBS_$(corner))" IN_DB=$(SKEW_DB) SPEF_FILE=$(SKEW_SPEF) SDC_FILE=$(SKEW_SDC) \
	    THREADS=$(CHECK_THREADS) REPORT_FILE=$(SKEW_DIR)/$(corner).tsv \
	    $(LAYPNR_BATCH) -log $(SKEW_DIR)/$(corner).log scripts/port_clock_arrivals.tcl > /dev/null &&) true \
	    || { echo "FAIL port clock skew: the timing sessions on $(SKEW_DB) stopped, see $(SKEW_DIR)"; exit 1; }
	$(PYTHON) scripts/port_skew.py --limits $(SKEW_LIMITS) $(foreach corner,$(SKEW_CORNERS),$(corner)=$(SKEW_DIR)/$(corner).tsv) \
	    $(if $(filter none,$(SKEW_SPEF)),--parasitics "no parasitics")

# nothing of the block on the reserved M7 bands, and the abstract leaves them open
BANDS_DEF ?= $(PNR_DIR)/final.def
BANDS_LEF ?= $(PNR_DIR)/final.lef

check-m7-bands:
	$(PYTHON) scripts/check_m7_bands.py --def $(BANDS_DEF) --lef $(BANDS_LEF) --config flow/config.mk
