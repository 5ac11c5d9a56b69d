# Place and route with laypnr, one database and DEF a stage under build/pnr.
# Include from the top Makefile, or run as make -f tools/pnr.mk TARGET.

include flow/config.mk

# a speed grade's own settings, read over the release's (flow/fast.mk for kyllini_sde_fast)
GRADE_CONFIG ?=
ifneq ($(GRADE_CONFIG),)
include $(GRADE_CONFIG)
endif

LAYPNR       ?= /usr/local/bin/laypnr
OPENROAD     ?= openroad
PNR_DIR      ?= build/pnr
FLOW_SCRIPTS  = flow/scripts
PNR_IMAGE    ?= runs/kyllini_sde_placed.png
export FLOW_SCRIPTS
export PNR_TOOL_SETTINGS = tools/pnr_settings.tcl
export PNR_ECO_REPAIR = tools/pnr_eco.tcl

# laypnr reads OpenROAD's Tcl; its threads are pinned so that runs repeat
PNR_RUN = mkdir -p $(PNR_DIR)/logs && \
	IN_DB=$(1) OUT_DB=$(PNR_DIR)/$(2).odb \
	/usr/bin/time -f '$(2): %e s, %M kB' -a -o $(PNR_DIR)/logs/resources.txt \
	$(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(PNR_DIR)/logs/$(2).log $(FLOW_SCRIPTS)/$(3)

STAGE_DEPS = flow/config.mk $(GRADE_CONFIG) $(FLOW_SCRIPTS)/load.tcl $(PNR_TOOL_SETTINGS)

.PHONY: pnr-scan-en pnr-gate pnr-outline pnr-floorplan pnr-place pnr-cts pnr-route pnr-final pnr-timing pnr-views pnr-image \
	pnr-layout-image pnr-clean

pnr-outline $(OUTLINE_TCL): $(NETLIST) $(FLOW_SCRIPTS)/outline.py
	python3 $(FLOW_SCRIPTS)/outline.py $(NETLIST) $(OUTLINE_TCL)

$(PNR_DIR)/2_1_floorplan.odb: $(NETLIST) $(OUTLINE_TCL) $(SDC_FILE) $(STAGE_DEPS) \
		$(FLOW_SCRIPTS)/floorplan.tcl $(FLOW_SCRIPTS)/macros.tcl $(FLOW_SCRIPTS)/keepouts.tcl $(FLOW_SCRIPTS)/pins.tcl
	$(call PNR_RUN,,2_1_floorplan,floorplan.tcl)

$(PNR_DIR)/2_2_tapcell.odb: $(PNR_DIR)/2_1_floorplan.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/tapcell.tcl
	$(call PNR_RUN,$<,2_2_tapcell,tapcell.tcl)

$(PNR_DIR)/2_3_pdn.odb: $(PNR_DIR)/2_2_tapcell.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/pdn.tcl $(FLOW_SCRIPTS)/m7_bands.tcl
	$(call PNR_RUN,$<,2_3_pdn,pdn.tcl)

$(PNR_DIR)/2_4_scan_swap.odb: $(PNR_DIR)/2_3_pdn.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/scan_swap.tcl
	$(call PNR_RUN,$<,2_4_scan_swap,scan_swap.tcl)

$(PNR_DIR)/3_1_global_place.odb: $(PNR_DIR)/2_4_scan_swap.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/global_place.tcl
	$(call PNR_RUN,$<,3_1_global_place,global_place.tcl)

$(PNR_DIR)/3_2_scan_stitch.odb: $(PNR_DIR)/3_1_global_place.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/scan_stitch.tcl
	$(call PNR_RUN,$<,3_2_scan_stitch,scan_stitch.tcl)

$(PNR_DIR)/3_3_detail_place.odb: $(PNR_DIR)/3_2_scan_stitch.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/detail_place.tcl
	$(call PNR_RUN,$<,3_3_detail_place,detail_place.tcl)

POST_PLACE_DEPS = $(STAGE_DEPS) $(FLOW_SCRIPTS)/report.tcl

$(PNR_DIR)/4_1_cts.odb: $(PNR_DIR)/3_3_detail_place.odb $(POST_PLACE_DEPS) $(FLOW_SCRIPTS)/cts.tcl
	$(call PNR_RUN,$<,4_1_cts,cts.tcl)

$(PNR_DIR)/5_1_global_route.odb: $(PNR_DIR)/4_1_cts.odb $(POST_PLACE_DEPS) $(FLOW_SCRIPTS)/global_route.tcl
	$(call PNR_RUN,$<,5_1_global_route,global_route.tcl)

$(PNR_DIR)/5_2_detail_route.odb: $(PNR_DIR)/5_1_global_route.odb $(POST_PLACE_DEPS) $(FLOW_SCRIPTS)/detail_route.tcl
	$(call PNR_RUN,$<,5_2_detail_route,detail_route.tcl)

$(PNR_DIR)/5_3_leakage.odb: $(PNR_DIR)/5_2_detail_route.odb $(POST_PLACE_DEPS) $(FLOW_SCRIPTS)/leakage.tcl \
		$(FLOW_SCRIPTS)/vt_recovery.tcl
	$(call PNR_RUN,$<,5_3_leakage,leakage.tcl)

$(PNR_DIR)/6_1_fill.odb: $(PNR_DIR)/5_3_leakage.odb $(POST_PLACE_DEPS) $(FLOW_SCRIPTS)/fill.tcl
	$(call PNR_RUN,$<,6_1_fill,fill.tcl)

$(PNR_DIR)/6_2_eco.odb: $(PNR_DIR)/6_1_fill.odb $(POST_PLACE_DEPS) $(FLOW_SCRIPTS)/eco.tcl $(PNR_ECO_REPAIR)
	$(call PNR_RUN,$<,6_2_eco,eco.tcl)

$(PNR_DIR)/6_3_leakage.odb: $(PNR_DIR)/6_2_eco.odb $(POST_PLACE_DEPS) $(FLOW_SCRIPTS)/final_leakage.tcl \
		$(FLOW_SCRIPTS)/vt_recovery.tcl
	$(call PNR_RUN,$<,6_3_leakage,final_leakage.tcl)

# the last stage's database is the final one
$(PNR_DIR)/final.odb: $(PNR_DIR)/6_3_leakage.odb
	cp $< $@
	cp $(PNR_DIR)/6_3_leakage.def $(PNR_DIR)/final.def

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb $(FLOW_SCRIPTS)/merge_gds.py
	klayout -zz -r $(FLOW_SCRIPTS)/merge_gds.py -rd layout_def=$(PNR_DIR)/final.def -rd out=$@ \
		-rd lefs="$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)" -rd gds="$(CELL_GDS)" \
		-rd tech=$(KLAYOUT_TECH) -rd empty_macros="$(GDS_EMPTY_MACROS)"

$(PNR_DIR)/final.lef: $(PNR_DIR)/final.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/abstract.tcl
	IN_DB=$< OUT_LEF=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(PNR_DIR)/logs/abstract.log $(FLOW_SCRIPTS)/abstract.tcl

# parasitics of the final layout, then one session a mode and corner
$(PNR_DIR)/final.spef: $(PNR_DIR)/final.odb $(STAGE_DEPS) $(FLOW_SCRIPTS)/extract.tcl
	IN_DB=$< SPEF_FILE=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(PNR_DIR)/logs/extract.log $(FLOW_SCRIPTS)/extract.tcl

TIMING_VIEWS = func_slow func_fast shift_slow shift_fast

$(PNR_DIR)/reports/%.rpt: $(PNR_DIR)/final.spef $(STAGE_DEPS) $(FLOW_SCRIPTS)/timing_report.tcl constraints/kyllini_sde.func.sdc \
		constraints/kyllini_sde.shift.sdc
	mkdir -p $(PNR_DIR)/reports
	IN_DB=$(PNR_DIR)/final.odb SPEF_FILE=$< VIEW=$* REPORT_FILE=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(PNR_DIR)/logs/timing_$*.log $(FLOW_SCRIPTS)/timing_report.tcl

# hand-off views of the final layout
VIEWS_DIR    ?= build/views
VIEW_CORNERS  = ss tt ff
VIEW_MODES    = func shift
VIEW_LIB_FILES_ss = $(SLOW_LIB_FILES)
VIEW_LIB_FILES_tt = $(TYPICAL_LIB_FILES)
VIEW_LIB_FILES_ff = $(FAST_LIB_FILES)
ARRIVALS_DIR  = $(PNR_DIR)/arrivals
PYTHON       ?= python3

# The platform's extraction rules hold one RC model, and the corners differ in their cells only, so one SPEF
# serves SS, TT and FF. The hand-off SPEF comes from OpenROAD's extractor, since laypnr's reads 6% more
# capacitance from the same rules and layout (runs/handoff_spef.rst). Each mode and corner gets a Liberty view.
VIEW_FILES    = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .lef .v .spef) \
	$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).$(mode).lib \
	$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).$(mode).sdc))

$(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.gds .lef): $(VIEWS_DIR)/$(DESIGN_NAME).%: $(PNR_DIR)/final.%
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(PNR_DIR)/handoff.spef: $(PNR_DIR)/final.odb $(FLOW_SCRIPTS)/extract_handoff.tcl
	mkdir -p $(PNR_DIR)/logs
	DEF_FILE=$(PNR_DIR)/final.def SPEF_FILE=$@ $(OPENROAD) -threads 1 -no_init -no_splash -exit \
	-log $(PNR_DIR)/logs/extract_handoff.log $(FLOW_SCRIPTS)/extract_handoff.tcl

$(VIEWS_DIR)/$(DESIGN_NAME).spef: $(PNR_DIR)/handoff.spef
	mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(PNR_DIR)/final.odb $(FLOW_SCRIPTS)/netlist.tcl
	mkdir -p $(VIEWS_DIR) $(PNR_DIR)/logs
	IN_DB=$< OUT_NETLIST=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(PNR_DIR)/logs/view_netlist.log $(FLOW_SCRIPTS)/netlist.tcl

# The hand-off constraints of each mode are its source SDC (VIEW_SDC_<mode>), except that the shift constraints
# of releases 1.0 and 1.1 hold scan_en by case analysis, and their hand-off leaves it free and times it
# (constraints/kyllini_sde.shift.handoff.sdc gives the reason). Release 1.3 times scan_en in its own shift
# constraints, and its views are made with VIEW_SDC_shift set to them and nothing freed.
VIEW_SDC_func          ?= constraints/$(DESIGN_NAME).func.sdc
VIEW_SDC_shift         ?= constraints/$(DESIGN_NAME).shift.sdc
HANDOFF_FREED_shift    ?= scan_en
HANDOFF_SDC_ARGS_func  =
HANDOFF_SDC_ARGS_shift = $(if $(HANDOFF_FREED_shift),$(foreach port,$(HANDOFF_FREED_shift),--release $(port)) \
	--extra constraints/$(DESIGN_NAME).shift.handoff.sdc)
HANDOFF_SDC_INPUTS     = $(VIEW_SDC_func) $(VIEW_SDC_shift) $(wildcard constraints/$(DESIGN_NAME).*.handoff.sdc) \
	scripts/plain_sdc.py

$(PNR_DIR)/views/$(DESIGN_NAME).%.source.sdc: $(HANDOFF_SDC_INPUTS)
	mkdir -p $(PNR_DIR)/views
	$(PYTHON) scripts/plain_sdc.py --sdc $(VIEW_SDC_$*) $(HANDOFF_SDC_ARGS_$*) --mode $* --source-out $@

# Clock arrival at the registers, one session a corner and mode (stem ss.func and so on), with the mode's hand-off
# source SDC. It is measured by OpenSTA, the timer of sign-off, on the netlist and SPEF views: laypnr's timer picks
# other reference registers, up to 3.7 ps apart in shift.
STA ?= sta
view_corner = $(basename $(1))
view_mode = $(patsubst .%,%,$(suffix $(1)))

$(ARRIVALS_DIR)/%.tsv: $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_DIR)/$(DESIGN_NAME).spef $(FLOW_SCRIPTS)/clock_arrivals.tcl \
		$(foreach mode,$(VIEW_MODES),$(PNR_DIR)/views/$(DESIGN_NAME).$(mode).source.sdc)
	mkdir -p $(ARRIVALS_DIR) $(PNR_DIR)/logs
	VIEW_NETLIST=$< SPEF_FILE=$(word 2,$^) SOURCE_SDC=$(PNR_DIR)/views/$(DESIGN_NAME).$(call view_mode,$*).source.sdc \
	VIEW_MODE=$(call view_mode,$*) VIEW_CORNER=$(call view_corner,$*) \
	VIEW_LIB_FILES="$(VIEW_LIB_FILES_$(call view_corner,$*))" ARRIVALS_FILE=$@ \
	$(STA) -no_init -no_splash -exit -threads $(NUM_CORES) $(FLOW_SCRIPTS)/clock_arrivals.tcl \
	> $(PNR_DIR)/logs/arrivals_$*.log 2>&1 || { echo "FAIL views: clock arrivals $*, see $(PNR_DIR)/logs/arrivals_$*.log"; exit 1; }

# plain SDC of each mode and corner, the port budgets counted from the measured arrival
$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc: $(ARRIVALS_DIR)/%.tsv scripts/plain_sdc.py $(HANDOFF_SDC_INPUTS)
	mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/plain_sdc.py --sdc $(VIEW_SDC_$(call view_mode,$*)) \
	$(HANDOFF_SDC_ARGS_$(call view_mode,$*)) --arrivals $< --mode $(call view_mode,$*) --corner $(call view_corner,$*) --out $@

# write_timing_model counts an input's driving cell into every arc, so the
# Liberty views are written from a copy of the plain SDC without it
$(PNR_DIR)/views/$(DESIGN_NAME)_%.view.sdc: $(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc
	mkdir -p $(PNR_DIR)/views
	grep -v '^set_driving_cell ' $< > $@
	@if grep -n set_driving_cell $@; then echo "FAIL views: set_driving_cell left in $@"; rm $@; exit 1; fi

# one session a corner and mode
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(PNR_DIR)/handoff.spef $(PNR_DIR)/views/$(DESIGN_NAME)_%.view.sdc \
		$(FLOW_SCRIPTS)/timing_view.tcl
	mkdir -p $(VIEWS_DIR) $(PNR_DIR)/logs
	IN_DB=$(PNR_DIR)/final.odb SPEF_FILE=$< VIEW_SDC=$(word 2,$^) VIEW_LIB_FILES="$(VIEW_LIB_FILES_$(call view_corner,$*))" \
	VIEW_LIBRARY=$(DESIGN_NAME)_$(subst .,_,$*) VIEW_FILE=$@ $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
	-log $(PNR_DIR)/logs/view_$*.log $(FLOW_SCRIPTS)/timing_view.tcl

.SECONDARY: $(PNR_DIR)/handoff.spef $(foreach mode,$(VIEW_MODES),$(PNR_DIR)/views/$(DESIGN_NAME).$(mode).source.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(PNR_DIR)/views/$(DESIGN_NAME)_$(corner).$(mode).view.sdc \
	$(ARRIVALS_DIR)/$(corner).$(mode).tsv))

pnr-floorplan: $(PNR_DIR)/2_4_scan_swap.odb
pnr-place: $(PNR_DIR)/3_3_detail_place.odb
pnr-cts: $(PNR_DIR)/4_1_cts.odb
pnr-route: $(PNR_DIR)/5_2_detail_route.odb
pnr-final: $(PNR_DIR)/final.odb $(PNR_DIR)/final.gds $(PNR_DIR)/final.lef
pnr-timing: $(foreach view,$(TIMING_VIEWS),$(PNR_DIR)/reports/$(view).rpt)
pnr-views: $(VIEW_FILES)

# the picture comes from OpenROAD itself, from the DEF, since laypnr draws none
pnr-image: $(PNR_DIR)/3_3_detail_place.odb
	DEF_FILE=$(PNR_DIR)/3_3_detail_place.def IMAGE_FILE=$(PNR_IMAGE) QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/image.tcl

# the routed layout's picture, from the final DEF
pnr-layout-image: $(PNR_DIR)/final.odb
	DEF_FILE=$(PNR_DIR)/final.def IMAGE_FILE=runs/kyllini_sde_layout.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/layout_image.tcl

pnr-check: $(PNR_DIR)/3_3_detail_place.odb
	python3 scripts/check_floorplan.py --def $(PNR_DIR)/3_3_detail_place.def \
		--floorplan-def $(PNR_DIR)/2_4_scan_swap.def --config flow/config.mk

# placement gate: the gate script fails on unconstrained endpoints, illegal macros and cut supplies, and the
# log on any constraint that matches nothing (STA-0363 to STA-0366 not found, STA-047x does nothing)
pnr-gate: $(PNR_DIR)/3_3_detail_place.odb
	mkdir -p $(PNR_DIR)/logs
	IN_DB=$< OUT_DB=/dev/null $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit \
		-log $(PNR_DIR)/logs/placement_gate.log $(FLOW_SCRIPTS)/placement_gate.tcl > /dev/null
	@if grep -E "STA-036[3-6]|STA-047[0-9]" $(PNR_DIR)/logs/placement_gate.log; then \
		echo "FAIL placement gate: constraints that match nothing"; exit 1; fi
	@grep "placement gate" $(PNR_DIR)/logs/placement_gate.log

pnr-clean:
	rm -rf $(PNR_DIR)

# a script of one's own on a saved stage: make -f tools/pnr.mk pnr-run RUN_SCRIPT=x.tcl RUN_DB=build/pnr/3_1_global_place.odb
pnr-run:
	IN_DB=$(RUN_DB) OUT_DB=/dev/null $(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit $(RUN_SCRIPT)

# Paths from scan_en in shift with scan_en timed (constraints/kyllini_sde_eco2.shift.sdc), one corner a session
# (stem ss, tt or ff), on the final DEF with the hand-off SPEF, in OpenROAD: every endpoint with its clock gate
# and arrivals, the endpoints under SCAN_EN_SLACK_LIMIT ps grouped by gate, and the buffer tree of scan_en.
SCAN_EN_SDC         ?= constraints/$(DESIGN_NAME)_eco2.shift.sdc
SCAN_EN_SLACK_LIMIT ?= 8

$(PNR_DIR)/reports/scan_en_%.txt: $(PNR_DIR)/handoff.spef $(PNR_DIR)/final.odb $(SCAN_EN_SDC) $(FLOW_SCRIPTS)/scan_en_paths.tcl
	mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	DEF_FILE=$(PNR_DIR)/final.def SPEF_FILE=$< SDC_FILE=$(SCAN_EN_SDC) VIEW_LIB_FILES="$(VIEW_LIB_FILES_$*)" \
	SLACK_LIMIT=$(SCAN_EN_SLACK_LIMIT) ENDPOINTS_FILE=$(PNR_DIR)/reports/scan_en_$*_endpoints.tsv \
	TREE_FILE=$(PNR_DIR)/reports/scan_en_$*_tree.tsv SUMMARY_FILE=$@.tmp \
	$(OPENROAD) -threads $(NUM_CORES) -no_init -no_splash -exit -log $(PNR_DIR)/logs/scan_en_$*.log \
	$(FLOW_SCRIPTS)/scan_en_paths.tcl && mv $@.tmp $@

pnr-scan-en: $(foreach corner,$(VIEW_CORNERS),$(PNR_DIR)/reports/scan_en_$(corner).txt)

# Endpoints of a saved stage (stem 3_3_detail_place and so on) under PATH_CLASS_LIMIT ps at SS, with the mode's
# sign-off constraints, and their table by class of path (scripts/path_classes.py). Stages from the clock tree on
# are timed with propagated clocks, and final with its extracted wires.
PATH_CLASS_SDC   ?= constraints/$(DESIGN_NAME).func.sdc
PATH_CLASS_LIMIT ?= 0

$(PNR_DIR)/reports/classes_%.tsv: $(PNR_DIR)/%.odb $(PATH_CLASS_SDC) $(STAGE_DEPS) $(FLOW_SCRIPTS)/path_classes.tcl
	mkdir -p $(PNR_DIR)/reports $(PNR_DIR)/logs
	IN_DB=$< SDC_FILE=$(PATH_CLASS_SDC) SLACK_LIMIT=$(PATH_CLASS_LIMIT) ENDPOINTS_FILE=$@.tmp \
	$(if $(filter 4_% 5_% 6_% final,$*),CLOCK_TREE_BUILT=1) $(if $(filter final,$*),SPEF_FILE=$(PNR_DIR)/final.spef) \
	$(LAYPNR) -threads $(NUM_CORES) -no_init -no_splash -exit -log $(PNR_DIR)/logs/classes_$*.log \
	$(FLOW_SCRIPTS)/path_classes.tcl > /dev/null && mv $@.tmp $@

$(PNR_DIR)/reports/classes_%.txt: $(PNR_DIR)/reports/classes_%.tsv scripts/path_classes.py
	$(PYTHON) scripts/path_classes.py --endpoints $< > $@
	cat $@

.PRECIOUS: $(PNR_DIR)/reports/classes_%.tsv
