# Release 1.3: the scan_en hold ECO on the release 1.1 layout, with laypnr, one database and DEF a stage under
# build/eco2/pnr. Include from the top Makefile after tools/eco.mk.

include eco/scan_en.mk

ECO2_DIR          ?= build/eco2
ECO2_PNR_DIR       = $(ECO2_DIR)/pnr
ECO2_START_DB      = $(ECO_PNR_DIR)/final.odb
ECO2_START_DEF     = $(ECO_PNR_DIR)/final.def
ECO2_START_SHA256  = runs/release_1.1_final_def.sha256
ECO2_SDC_shift     = constraints/$(DESIGN_NAME)_eco2.shift.sdc
export ECO2_START_SHA256
export PNR_ECO_ROUTE = tools/pnr_eco_route.tcl

# the stages time shift with scan_en timed
ECO2_RUN = mkdir -p $(ECO2_PNR_DIR)/logs && \
	IN_DB=$(1) OUT_DB=$(ECO2_PNR_DIR)/$(2).odb SDC_FILE=$(ECO2_SDC_shift) \
	/usr/bin/time -f '$(2): %e s, %M kB' -a -o $(ECO2_PNR_DIR)/logs/resources.txt \
	$(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(ECO2_PNR_DIR)/logs/$(2).log $(FLOW_SCRIPTS)/$(3)

.PHONY: eco2-start-paths eco2-plan eco2-final eco2-timing eco2-paths eco2-scan-en eco2-layout-image

# the start layout must be the recorded release 1.1 layout
$(ECO2_DIR)/start.ok: $(ECO2_START_DB) $(ECO2_START_SHA256)
	mkdir -p $(ECO2_DIR)
	sha256sum --check --strict $(ECO2_START_SHA256) || \
	  { echo "FAIL eco2: $(ECO2_START_DEF) is not the recorded release 1.1 layout"; exit 1; }
	touch $@

# scan_en paths of the start layout at every corner, in the sign-off timer (tools/pnr.mk)
eco2-start-paths: $(ECO2_DIR)/start.ok
	$(MAKE) pnr-scan-en PNR_DIR=$(ECO_PNR_DIR) -o $(ECO_PNR_DIR)/final.odb

# one delay cell ahead of each scan_en branch whose worst endpoint is short of the target at FF, from the scan_en
# paths of the start layout at FF
ECO2_PLAN = $(ECO2_DIR)/plan.tsv
export ECO2_PLAN

$(ECO2_PLAN): $(ECO2_DIR)/start.ok scripts/eco_scan_en_plan.py eco/scan_en.mk $(ECO2_SDC_shift) \
		$(FLOW_SCRIPTS)/scan_en_paths.tcl
	$(MAKE) $(ECO_PNR_DIR)/reports/scan_en_ff.txt PNR_DIR=$(ECO_PNR_DIR) -o $(ECO_PNR_DIR)/final.odb
	$(PYTHON) scripts/eco_scan_en_plan.py --tree $(ECO_PNR_DIR)/reports/scan_en_ff_tree.tsv \
	  --target $(ECO2_TARGET) --margin $(ECO2_MARGIN) --cells "$(ECO2_DELAY_CELLS)" --out $@

eco2-plan: $(ECO2_PLAN)

ECO2_STAGE_DEPS = $(STAGE_DEPS) $(FLOW_SCRIPTS)/report.tcl eco/scan_en.mk $(ECO2_SDC_shift)

$(ECO2_PNR_DIR)/8_1_eco_scan_en.odb: $(ECO2_DIR)/start.ok $(ECO2_PLAN) $(ECO2_STAGE_DEPS) \
		$(FLOW_SCRIPTS)/eco_scan_en.tcl $(PNR_ECO_ROUTE)
	$(call ECO2_RUN,$(ECO2_START_DB),8_1_eco_scan_en,eco_scan_en.tcl)

$(ECO2_PNR_DIR)/8_2_eco_fill.odb: $(ECO2_PNR_DIR)/8_1_eco_scan_en.odb $(ECO2_STAGE_DEPS) $(FLOW_SCRIPTS)/fill.tcl
	$(call ECO2_RUN,$<,8_2_eco_fill,fill.tcl)

$(ECO2_PNR_DIR)/final.odb: $(ECO2_PNR_DIR)/8_2_eco_fill.odb
	cp $< $@
	cp $(ECO2_PNR_DIR)/8_2_eco_fill.def $(ECO2_PNR_DIR)/final.def

$(ECO2_PNR_DIR)/final.gds: $(ECO2_PNR_DIR)/final.odb $(FLOW_SCRIPTS)/merge_gds.py
	klayout -zz -r $(FLOW_SCRIPTS)/merge_gds.py -rd layout_def=$(ECO2_PNR_DIR)/final.def -rd out=$@ \
		-rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
		-rd tech=$(KLAYOUT_TECH) -rd empty_macros="$(GDS_EMPTY_MACROS)"

$(ECO2_PNR_DIR)/final.lef: $(ECO2_PNR_DIR)/final.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/abstract.tcl
	IN_DB=$< OUT_LEF=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(ECO2_PNR_DIR)/logs/abstract.log $(FLOW_SCRIPTS)/abstract.tcl

$(ECO2_PNR_DIR)/final.spef: $(ECO2_PNR_DIR)/final.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/extract.tcl
	IN_DB=$< SPEF_FILE=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(ECO2_PNR_DIR)/logs/extract.log $(FLOW_SCRIPTS)/extract.tcl

$(ECO2_PNR_DIR)/reports/%.rpt: $(ECO2_PNR_DIR)/final.spef $(STAGE_DEPS) $(FLOW_SCRIPTS)/timing_report.tcl \
		constraints/$(DESIGN_NAME).func.sdc $(ECO2_SDC_shift)
	mkdir -p $(ECO2_PNR_DIR)/reports
	IN_DB=$(ECO2_PNR_DIR)/final.odb SPEF_FILE=$< VIEW=$* REPORT_FILE=$@ MODE_SDC_shift=$(ECO2_SDC_shift) \
	$(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(ECO2_PNR_DIR)/logs/timing_$*.log $(FLOW_SCRIPTS)/timing_report.tcl

# the added cells, and worst setup and hold through each, with scan_en timed in shift
$(ECO2_PNR_DIR)/reports/eco_paths.rpt: $(ECO2_PNR_DIR)/final.odb $(FLOW_SCRIPTS)/eco_paths.tcl scripts/eco_frozen.py \
		$(ECO2_SDC_shift)
	mkdir -p $(ECO2_PNR_DIR)/reports
	$(PYTHON) scripts/eco_frozen.py added --start $(ECO2_START_DEF) --final $(ECO2_PNR_DIR)/final.def \
	  > $(ECO2_PNR_DIR)/added_cells.txt
	IN_DB=$< ECO_CELLS_FILE=$(ECO2_PNR_DIR)/added_cells.txt REPORT_FILE=$@ SDC_FILE=$(ECO2_SDC_shift) \
	  ECO_GUIDE_INPUT_DELAY= $(LAYPNR) -threads $(NUM_CORES) \
	  -no_init -no_splash -exit -log $(ECO2_PNR_DIR)/logs/eco_paths.log $(FLOW_SCRIPTS)/eco_paths.tcl

eco2-paths: $(ECO2_PNR_DIR)/reports/eco_paths.rpt
	cat $<

# scan_en paths of the release 1.3 layout at every corner
eco2-scan-en: eco2-final
	$(MAKE) pnr-scan-en PNR_DIR=$(ECO2_PNR_DIR) -o $(ECO2_PNR_DIR)/final.odb

eco2-final: $(ECO2_PNR_DIR)/final.odb $(ECO2_PNR_DIR)/final.gds $(ECO2_PNR_DIR)/final.lef
eco2-timing: $(foreach view,$(TIMING_VIEWS),$(ECO2_PNR_DIR)/reports/$(view).rpt)

eco2-layout-image: $(ECO2_PNR_DIR)/final.odb
	DEF_FILE=$(ECO2_PNR_DIR)/final.def IMAGE_FILE=runs/kyllini_sde_eco2_layout.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/layout_image.tcl
