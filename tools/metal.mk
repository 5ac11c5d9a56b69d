# Revision B1 kyllini_sde_metal: the metal-only ECO on revision B's routed layout, with gatesyn and laypnr, under
# build/metal. Include from the top Makefile after tools/spare.mk.

METAL_DIR        ?= build/metal
METAL_SRC         = $(METAL_DIR)/src
METAL_RTL_FILES   = $(patsubst rtl/%,$(METAL_SRC)/rtl/%,$(RTL_FILES))
METAL_CONFIG      = signoff/kyllini_sde_metal.toml
METAL_SYNTH_DIR   = $(METAL_DIR)/synth
METAL_NETLIST     = $(METAL_SYNTH_DIR)/kyllini_sde.v
METAL_PNR_DIR     = $(METAL_DIR)/pnr
METAL_START_DB    = $(SPARE_PNR_DIR)/final.odb
METAL_START_DEF   = $(SPARE_PNR_DIR)/final.def
METAL_START_SHA256 = runs/revision_b_final_def.sha256
METAL_CHANGE      = eco/metal_change.tsv
METAL_SDC_func    = constraints/$(DESIGN_NAME)_metal.func.sdc
export METAL_CHANGE

# the stage reports with release 1.3's shift constraints, which time scan_en
METAL_RUN = mkdir -p $(METAL_PNR_DIR)/logs && \
	IN_DB=$(1) OUT_DB=$(METAL_PNR_DIR)/$(2).odb SDC_FILE=$(ECO2_SDC_shift) \
	/usr/bin/time -f '$(2): %e s, %M kB' -a -o $(METAL_PNR_DIR)/logs/resources.txt \
	$(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(METAL_PNR_DIR)/logs/$(2).log $(FLOW_SCRIPTS)/$(3)

.PHONY: metal-paths metal-sources metal-bench metal-synth metal-equivalence metal-final metal-timing metal-layout-image

# the release 1.1 sources with the revision B1 patches on top
$(METAL_SRC)/.done: eco/rtl.patch eco/tb.patch eco/metal_rtl.patch eco/metal_tb.patch $(RTL_FILES) \
		$(wildcard tb/*.sv tb/models/*.sv)
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb $(METAL_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < eco/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < eco/tb.patch
	patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < eco/metal_rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < eco/metal_tb.patch
	touch $@

metal-sources: $(METAL_SRC)/.done

# the patched bench against the revision B1 configuration
metal-bench: vectors metal-sources
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_metal_bench

# synthesis of the patched RTL with the release settings, the reference of equiv
metal-synth: metal-sources
	$(MAKE) synth SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)"

metal-equivalence: metal-synth
	$(MAKE) equivalence SYNTH_DIR=$(METAL_SYNTH_DIR) RTL_FILES="$(METAL_RTL_FILES)" \
	  EQCHECK_DIR=$(realpath build)/metal/equivalence

# the start layout must be revision B's recorded layout
$(METAL_DIR)/start.ok: $(METAL_START_DB) $(METAL_START_SHA256)
	mkdir -p $(METAL_DIR)
	sha256sum --check --strict $(METAL_START_SHA256) || \
	  { echo "FAIL metal: $(METAL_START_DEF) is not the recorded revision B layout"; exit 1; }
	touch $@

METAL_STAGE_DEPS = $(STAGE_DEPS) $(FLOW_SCRIPTS)/report.tcl flow/spare.mk $(ECO2_SDC_shift)

$(METAL_PNR_DIR)/10_1_metal_eco.odb: $(METAL_DIR)/start.ok $(METAL_CHANGE) $(METAL_STAGE_DEPS) \
		$(FLOW_SCRIPTS)/metal_eco.tcl $(PNR_ECO_ROUTE)
	$(call METAL_RUN,$(METAL_START_DB),10_1_metal_eco,metal_eco.tcl)

$(METAL_PNR_DIR)/final.odb: $(METAL_PNR_DIR)/10_1_metal_eco.odb
	cp $< $@
	cp $(METAL_PNR_DIR)/10_1_metal_eco.def $(METAL_PNR_DIR)/final.def

$(METAL_PNR_DIR)/final.gds: $(METAL_PNR_DIR)/final.odb $(FLOW_SCRIPTS)/merge_gds.py
	klayout -zz -r $(FLOW_SCRIPTS)/merge_gds.py -rd layout_def=$(METAL_PNR_DIR)/final.def -rd out=$@ \
		-rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
		-rd tech=$(KLAYOUT_TECH) -rd empty_macros="$(GDS_EMPTY_MACROS)"

$(METAL_PNR_DIR)/final.lef: $(METAL_PNR_DIR)/final.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/abstract.tcl
	IN_DB=$< OUT_LEF=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(METAL_PNR_DIR)/logs/abstract.log $(FLOW_SCRIPTS)/abstract.tcl

$(METAL_PNR_DIR)/final.spef: $(METAL_PNR_DIR)/final.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/extract.tcl
	IN_DB=$< SPEF_FILE=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(METAL_PNR_DIR)/logs/extract.log $(FLOW_SCRIPTS)/extract.tcl

$(METAL_PNR_DIR)/reports/%.rpt: $(METAL_PNR_DIR)/final.spef $(STAGE_DEPS) $(FLOW_SCRIPTS)/timing_report.tcl \
		$(METAL_SDC_func) $(ECO2_SDC_shift)
	mkdir -p $(METAL_PNR_DIR)/reports
	IN_DB=$(METAL_PNR_DIR)/final.odb SPEF_FILE=$< VIEW=$* REPORT_FILE=$@ MODE_SDC_func=$(METAL_SDC_func) \
	MODE_SDC_shift=$(ECO2_SDC_shift) \
	$(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(METAL_PNR_DIR)/logs/timing_$*.log $(FLOW_SCRIPTS)/timing_report.tcl

metal-final: $(METAL_PNR_DIR)/final.odb $(METAL_PNR_DIR)/final.gds $(METAL_PNR_DIR)/final.lef
metal-timing: $(foreach view,$(TIMING_VIEWS),$(METAL_PNR_DIR)/reports/$(view).rpt)

metal-layout-image: $(METAL_PNR_DIR)/final.odb
	DEF_FILE=$(METAL_PNR_DIR)/final.def IMAGE_FILE=runs/kyllini_sde_metal_layout.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/layout_image.tcl

# worst setup and hold through every spare that the ECO used, in func with slow and fast corners
$(METAL_PNR_DIR)/reports/eco_paths.rpt: $(METAL_PNR_DIR)/final.odb $(FLOW_SCRIPTS)/eco_paths.tcl $(METAL_SDC_func)
	mkdir -p $(METAL_PNR_DIR)/reports
	awk -F'\t' 'NR > 1 {print $$3}' $(METAL_PNR_DIR)/metal_spares.txt > $(METAL_PNR_DIR)/used_spares.txt
	IN_DB=$< ECO_CELLS_FILE=$(METAL_PNR_DIR)/used_spares.txt REPORT_FILE=$@ SDC_FILE=$(METAL_SDC_func) \
	  ECO_GUIDE_INPUT_DELAY= $(LAYPNR) -threads $(NUM_CORES) \
	  -no_init -no_splash -exit -log $(METAL_PNR_DIR)/logs/eco_paths.log $(FLOW_SCRIPTS)/eco_paths.tcl

metal-paths: $(METAL_PNR_DIR)/reports/eco_paths.rpt
	cat $<
