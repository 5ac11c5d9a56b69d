SYNTH_DIR ?= build/synth
SYNTH_NETLIST := $(SYNTH_DIR)/kyllini_sde.v
SYNTH_SDC ?= constraints/kyllini_sde.flow.sdc
SYNTH_VT ?= LVT RVT SLVT
CANDIDATES ?= 16
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

# liberty in the order that synthesis reads it
SYNTH_LIBS := $(foreach vt,$(SYNTH_VT), \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
    $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x128.lib

.PHONY: synth equivalence

# synthesis
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): tools/synth.tcl $(RTL_FILES) $(SYNTH_SDC)
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json tools/synth.tcl $(SYNTH_DIR) $(SYNTH_SDC) $(CANDIDATES) \
	    "$(SYNTH_VT)" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep "FLOW-040" $(SYNTH_DIR)/synth.log

# equivalence of the synthesized netlist with the RTL, run in the real folder behind the build link
EQCHECK_DIR = $(realpath build)/equivalence

equivalence: $(SYNTH_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top kyllini_sde -G CANDIDATES=$(CANDIDATES) $(addprefix --lib ,$(SYNTH_LIBS)) \
	    --findings $(EQCHECK_DIR)/in/reference.findings -o $(EQCHECK_DIR)/in/reference.v $(abspath $(RTL_FILES)) \
	    > $(EQCHECK_DIR)/reference.log 2>&1 || (tail -20 $(EQCHECK_DIR)/reference.log; exit 1)
	cp $(SYNTH_NETLIST) $(EQCHECK_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed -e 's|@LIBS@|$(subst $() ,$(comma) ,$(strip $(SYNTH_LIBS)))|' tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $(EQCHECK_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status

comma := ,
