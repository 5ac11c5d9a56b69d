# Revision B kyllini_sde_spare: spare cells in the routed release 1.3 layout, with laypnr, under build/spare.
# Include from the top Makefile after tools/eco2.mk.

include flow/spare.mk

SPARE_DIR          ?= build/spare
SPARE_PNR_DIR       = $(SPARE_DIR)/pnr
SPARE_START_DB      = $(ECO2_PNR_DIR)/final.odb
SPARE_START_DEF     = $(ECO2_PNR_DIR)/final.def
SPARE_START_SHA256  = runs/release_1.3_final_def.sha256
SPARE_PLAN          = $(SPARE_DIR)/plan.tsv
SPARE_CONFIG        = signoff/kyllini_sde_spare.toml
export SPARE_START_SHA256 SPARE_PLAN

# the stages report with release 1.3's shift constraints, which time scan_en
SPARE_RUN = mkdir -p $(SPARE_PNR_DIR)/logs && \
	IN_DB=$(1) OUT_DB=$(SPARE_PNR_DIR)/$(2).odb SDC_FILE=$(ECO2_SDC_shift) \
	/usr/bin/time -f '$(2): %e s, %M kB' -a -o $(SPARE_PNR_DIR)/logs/resources.txt \
	$(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(SPARE_PNR_DIR)/logs/$(2).log $(FLOW_SCRIPTS)/$(3)

.PHONY: spare-plan spare-final spare-timing spare-layout-image

# the start layout must be the recorded release 1.3 layout
$(SPARE_DIR)/start.ok: $(SPARE_START_DB) $(SPARE_START_SHA256)
	mkdir -p $(SPARE_DIR)
	sha256sum --check --strict $(SPARE_START_SHA256) || \
	  { echo "FAIL spare: $(SPARE_START_DEF) is not the recorded release 1.3 layout"; exit 1; }
	touch $@

# group centres by region, from the macros of the start layout
$(SPARE_PLAN): $(SPARE_DIR)/start.ok scripts/spare_plan.py flow/spare.mk
	$(PYTHON) scripts/spare_plan.py --def $(SPARE_START_DEF) --macro-lef $(MACRO_LEFS) --pitch $(SPARE_PITCH) \
	  --pclk-reach $(SPARE_PCLK_REACH) --out $@

spare-plan: $(SPARE_PLAN)

SPARE_STAGE_DEPS = $(STAGE_DEPS) $(FLOW_SCRIPTS)/report.tcl flow/spare.mk $(ECO2_SDC_shift)

$(SPARE_PNR_DIR)/9_1_spare_insert.odb: $(SPARE_DIR)/start.ok $(SPARE_PLAN) $(SPARE_STAGE_DEPS) \
		$(FLOW_SCRIPTS)/spare_insert.tcl $(PNR_ECO_ROUTE)
	$(call SPARE_RUN,$(SPARE_START_DB),9_1_spare_insert,spare_insert.tcl)

$(SPARE_PNR_DIR)/9_2_spare_fill.odb: $(SPARE_PNR_DIR)/9_1_spare_insert.odb $(SPARE_STAGE_DEPS) $(FLOW_SCRIPTS)/fill.tcl
	$(call SPARE_RUN,$<,9_2_spare_fill,fill.tcl)

$(SPARE_PNR_DIR)/final.odb: $(SPARE_PNR_DIR)/9_2_spare_fill.odb
	cp $< $@
	cp $(SPARE_PNR_DIR)/9_2_spare_fill.def $(SPARE_PNR_DIR)/final.def

$(SPARE_PNR_DIR)/final.gds: $(SPARE_PNR_DIR)/final.odb $(FLOW_SCRIPTS)/merge_gds.py
	klayout -zz -r $(FLOW_SCRIPTS)/merge_gds.py -rd layout_def=$(SPARE_PNR_DIR)/final.def -rd out=$@ \
		-rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
		-rd tech=$(KLAYOUT_TECH) -rd empty_macros="$(GDS_EMPTY_MACROS)"

$(SPARE_PNR_DIR)/final.lef: $(SPARE_PNR_DIR)/final.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/abstract.tcl
	IN_DB=$< OUT_LEF=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(SPARE_PNR_DIR)/logs/abstract.log $(FLOW_SCRIPTS)/abstract.tcl

$(SPARE_PNR_DIR)/final.spef: $(SPARE_PNR_DIR)/final.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/extract.tcl
	IN_DB=$< SPEF_FILE=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(SPARE_PNR_DIR)/logs/extract.log $(FLOW_SCRIPTS)/extract.tcl

$(SPARE_PNR_DIR)/reports/%.rpt: $(SPARE_PNR_DIR)/final.spef $(STAGE_DEPS) $(FLOW_SCRIPTS)/timing_report.tcl \
		constraints/$(DESIGN_NAME).func.sdc $(ECO2_SDC_shift)
	mkdir -p $(SPARE_PNR_DIR)/reports
	IN_DB=$(SPARE_PNR_DIR)/final.odb SPEF_FILE=$< VIEW=$* REPORT_FILE=$@ MODE_SDC_shift=$(ECO2_SDC_shift) \
	$(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(SPARE_PNR_DIR)/logs/timing_$*.log $(FLOW_SCRIPTS)/timing_report.tcl

spare-final: $(SPARE_PNR_DIR)/final.odb $(SPARE_PNR_DIR)/final.gds $(SPARE_PNR_DIR)/final.lef
spare-timing: $(foreach view,$(TIMING_VIEWS),$(SPARE_PNR_DIR)/reports/$(view).rpt)

spare-layout-image: $(SPARE_PNR_DIR)/final.odb
	DEF_FILE=$(SPARE_PNR_DIR)/final.def IMAGE_FILE=runs/kyllini_sde_spare_layout.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/layout_image.tcl
