# Release 1.1: the functional ECO on the release 1.0 layout, with laypnr, one database and DEF a stage under
# build/eco/pnr. Include from the top Makefile after tools/pnr.mk.

include eco/config.mk

ECO_DIR          ?= build/eco
ECO_SRC           = $(ECO_DIR)/src
ECO_SYNTH_DIR     = $(ECO_DIR)/synth
ECO_NETLIST       = $(ECO_SYNTH_DIR)/kyllini_sde.v
ECO_SOURCE_DIR    = $(ECO_DIR)/synth_source
ECO_SOURCE        = $(ECO_SOURCE_DIR)/kyllini_sde.v
ECO_PNR_DIR       = $(ECO_DIR)/pnr
ECO_PATCH         = $(ECO_DIR)/patch.txt
ECO_START_DB      = $(PNR_DIR)/final.odb
ECO_START_DEF     = $(PNR_DIR)/final.def
ECO_START_SHA256  = runs/release_1.0_final_def.sha256
ECO_RTL_FILES     = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_LIBERTY       = $(filter-out %fakeram7_256x256.lib %fakeram_256x128.lib,$(SYNTH_LIBS))
export ECO_START_SHA256 ECO_PATCH

ECO_RUN = mkdir -p $(ECO_PNR_DIR)/logs && \
	IN_DB=$(1) OUT_DB=$(ECO_PNR_DIR)/$(2).odb \
	/usr/bin/time -f '$(2): %e s, %M kB' -a -o $(ECO_PNR_DIR)/logs/resources.txt \
	$(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(ECO_PNR_DIR)/logs/$(2).log $(FLOW_SCRIPTS)/$(3)

.PHONY: eco-sources eco-synth eco-patch eco-final eco-timing eco-paths eco-layout-image

# the changed RTL and testbench, patched into a copy of the release 1.0 sources
$(ECO_SRC)/.done: eco/rtl.patch eco/tb.patch $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < eco/tb.patch
	touch $@

eco-sources: $(ECO_SRC)/.done

# synthesis of the changed RTL with the release 1.0 settings
$(ECO_NETLIST): $(ECO_SRC)/.done tools/synth.tcl $(SYNTH_SDC)
	mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	gatesyn --run-record $(ECO_SYNTH_DIR)/synth.run.json tools/synth.tcl $(ECO_SYNTH_DIR) $(SYNTH_SDC) $(CANDIDATES) \
	    "$(SYNTH_VT)" $(ECO_RTL_FILES) > $(ECO_SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH_DIR)/synth.log; exit 1)
	grep "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

# the same with slice and tile control kept apart, which the patch's gates come from
$(ECO_SOURCE): $(ECO_SRC)/.done tools/synth.tcl tools/synth_eco_source.tcl $(SYNTH_SDC)
	mkdir -p $(ECO_SOURCE_DIR)
	rm -rf $(ECO_SOURCE_DIR)/stages
	gatesyn --run-record $(ECO_SOURCE_DIR)/synth.run.json tools/synth_eco_source.tcl $(ECO_SOURCE_DIR) $(SYNTH_SDC) \
	    $(CANDIDATES) "$(SYNTH_VT)" $(ECO_RTL_FILES) > $(ECO_SOURCE_DIR)/synth.log 2>&1 || \
	    (tail -20 $(ECO_SOURCE_DIR)/synth.log; exit 1)
	grep "FLOW-040" $(ECO_SOURCE_DIR)/synth.log

eco-synth: $(ECO_NETLIST) $(ECO_SOURCE)

# the start layout must be the recorded release 1.0 layout
$(ECO_DIR)/start.ok: $(ECO_START_DB) $(ECO_START_SHA256)
	mkdir -p $(ECO_DIR)
	sha256sum --check --strict $(ECO_START_SHA256) || \
	  { echo "FAIL eco: $(ECO_START_DEF) is not the recorded release 1.0 layout"; exit 1; }
	touch $@

# gates of the changed logic, and the nets of the routed layout that they reuse
$(ECO_PATCH): $(ECO_DIR)/start.ok $(ECO_NETLIST) $(ECO_SOURCE) scripts/eco_diff.py
	$(PYTHON) scripts/eco_diff.py --old $(ECO_START_DEF) --new $(ECO_NETLIST) --source $(ECO_SOURCE) \
	  --inserted 'scan_out*' --liberty $(ECO_LIBERTY) --patch $@ --report $(ECO_DIR)/patch_report.txt

eco-patch: $(ECO_PATCH)

ECO_STAGE_DEPS = $(STAGE_DEPS) $(FLOW_SCRIPTS)/report.tcl eco/config.mk

$(ECO_PNR_DIR)/7_1_eco_patch.odb: $(ECO_DIR)/start.ok $(ECO_PATCH) $(ECO_STAGE_DEPS) $(FLOW_SCRIPTS)/eco_patch.tcl
	$(call ECO_RUN,$(ECO_START_DB),7_1_eco_patch,eco_patch.tcl)

$(ECO_PNR_DIR)/7_2_eco_repair.odb: $(ECO_PNR_DIR)/7_1_eco_patch.odb $(ECO_STAGE_DEPS) $(FLOW_SCRIPTS)/eco_repair.tcl \
		$(PNR_ECO_REPAIR)
	$(call ECO_RUN,$<,7_2_eco_repair,eco_repair.tcl)

$(ECO_PNR_DIR)/7_3_eco_fill.odb: $(ECO_PNR_DIR)/7_2_eco_repair.odb $(ECO_STAGE_DEPS) $(FLOW_SCRIPTS)/fill.tcl
	$(call ECO_RUN,$<,7_3_eco_fill,fill.tcl)

$(ECO_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/7_3_eco_fill.odb
	cp $< $@
	cp $(ECO_PNR_DIR)/7_3_eco_fill.def $(ECO_PNR_DIR)/final.def

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.odb $(FLOW_SCRIPTS)/merge_gds.py
	klayout -zz -r $(FLOW_SCRIPTS)/merge_gds.py -rd layout_def=$(ECO_PNR_DIR)/final.def -rd out=$@ \
		-rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
		-rd tech=$(KLAYOUT_TECH) -rd empty_macros="$(GDS_EMPTY_MACROS)"

$(ECO_PNR_DIR)/final.lef: $(ECO_PNR_DIR)/final.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/abstract.tcl
	IN_DB=$< OUT_LEF=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(ECO_PNR_DIR)/logs/abstract.log $(FLOW_SCRIPTS)/abstract.tcl

$(ECO_PNR_DIR)/final.spef: $(ECO_PNR_DIR)/final.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/extract.tcl
	IN_DB=$< SPEF_FILE=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(ECO_PNR_DIR)/logs/extract.log $(FLOW_SCRIPTS)/extract.tcl

$(ECO_PNR_DIR)/reports/%.rpt: $(ECO_PNR_DIR)/final.spef $(STAGE_DEPS) $(FLOW_SCRIPTS)/timing_report.tcl \
		constraints/kyllini_sde.func.sdc constraints/kyllini_sde.shift.sdc
	mkdir -p $(ECO_PNR_DIR)/reports
	IN_DB=$(ECO_PNR_DIR)/final.odb SPEF_FILE=$< VIEW=$* REPORT_FILE=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init \
	-no_splash -exit -log $(ECO_PNR_DIR)/logs/timing_$*.log $(FLOW_SCRIPTS)/timing_report.tcl

# worst setup and hold through every cell that the ECO added
$(ECO_PNR_DIR)/reports/eco_paths.rpt: $(ECO_PNR_DIR)/final.odb $(FLOW_SCRIPTS)/eco_paths.tcl scripts/eco_frozen.py
	mkdir -p $(ECO_PNR_DIR)/reports
	$(PYTHON) scripts/eco_frozen.py added --start $(ECO_START_DEF) --final $(ECO_PNR_DIR)/final.def \
	  > $(ECO_PNR_DIR)/added_cells.txt
	IN_DB=$< ECO_CELLS_FILE=$(ECO_PNR_DIR)/added_cells.txt REPORT_FILE=$@ $(LAYPNR) -threads $(NUM_CORES) \
	  -no_init -no_splash -exit -log $(ECO_PNR_DIR)/logs/eco_paths.log $(FLOW_SCRIPTS)/eco_paths.tcl

eco-paths: $(ECO_PNR_DIR)/reports/eco_paths.rpt

eco-final: $(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.gds $(ECO_PNR_DIR)/final.lef
eco-timing: $(foreach view,$(TIMING_VIEWS),$(ECO_PNR_DIR)/reports/$(view).rpt)

eco-layout-image: $(ECO_PNR_DIR)/final.odb
	DEF_FILE=$(ECO_PNR_DIR)/final.def IMAGE_FILE=runs/kyllini_sde_eco1_layout.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/layout_image.tcl
