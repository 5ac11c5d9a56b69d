# Release 1.7: the low-power revision kyllini_sde_lp, the release 1.1 sources with eco/power_rtl.patch, synthesized
# with gatesyn and laid out afresh with laypnr through the release rules (tools/tools.mk, tools/pnr.mk) under
# build/lp, with spare cell groups by the revision B rules. Include from the top Makefile after tools/metal.mk.

LP_DIR          ?= build/lp
LP_SRC           = $(LP_DIR)/src
LP_RTL_FILES     = $(patsubst rtl/%,$(LP_SRC)/rtl/%,$(RTL_FILES))
LP_SYNTH_DIR     = $(LP_DIR)/synth
LP_NETLIST       = $(LP_SYNTH_DIR)/kyllini_sde.v
LP_PNR_DIR       = $(LP_DIR)/pnr
LP_SPARE_DIR     = $(LP_DIR)/spare
LP_CONFIG       ?= signoff/kyllini_sde_lp.toml
LP_LIMITS       ?= signoff/kyllini_sde_lp.limits.toml

# the patches on top of the release 1.1 sources, the layout settings and the names of the results; tools/fix.mk
# sets them for the revisions of release 1.8
LP_RTL_PATCHES  ?= eco/power_rtl.patch
LP_TB_PATCHES   ?=
LP_GRADE        ?= flow/lp.mk
LP_NAME         ?= kyllini_sde_lp
LP_VIEWS_DOC    ?= doc/views_lp

.PHONY: lp-sources lp-bench lp-synth lp-equivalence lp-rtl-against-1.1

# the release 1.1 sources with the revision's patches on top; without bench patches the release 1.1 bench stays as
# it is. Only files whose content changed get a new date, so that a bench patch leaves synthesis and layout standing.
$(LP_SRC)/.done: eco/rtl.patch eco/tb.patch $(LP_RTL_PATCHES) $(LP_TB_PATCHES) $(RTL_FILES) \
		$(wildcard tb/*.sv tb/models/*.sv)
	rm -rf $(LP_SRC).new
	mkdir -p $(LP_SRC).new $(LP_SRC)
	cp -r rtl tb $(LP_SRC).new/
	patch -p1 --no-backup-if-mismatch -d $(LP_SRC).new < eco/rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(LP_SRC).new < eco/tb.patch
	for change in $(LP_RTL_PATCHES) $(LP_TB_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(LP_SRC).new < $$change || exit 1; \
	done
	rsync -r --checksum --delete $(LP_SRC).new/ $(LP_SRC)/
	rm -rf $(LP_SRC).new
	touch $@

lp-sources: $(LP_SRC)/.done

lp-bench: lp-sources vectors
	signoff run $(LP_CONFIG) --only lock,design,bench -j 8 --out build/signoff_$(LP_NAME)_bench

# synthesis of the power RTL with the release settings
lp-synth: lp-sources
	$(MAKE) synth SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(LP_RTL_FILES)"

# equivalence of the netlist with the power RTL
lp-equivalence: lp-synth
	$(MAKE) equivalence SYNTH_DIR=$(LP_SYNTH_DIR) RTL_FILES="$(LP_RTL_FILES)" \
	  EQCHECK_DIR=$(realpath build)/$(patsubst build/%,%,$(LP_DIR))/equivalence

# layout in release 1.3's outline; the release outline script is not run on the new netlist
# The compact derivative's flow constraints are the release's with scan_en timed, so that layout repairs its hold to
# the scan flops and test enables that the shift constraints time.
LP_SDC_flow = constraints/$(DESIGN_NAME)_compact.flow.sdc
LP_LAYOUT = PNR_DIR=$(LP_PNR_DIR) NETLIST=$(LP_NETLIST) SDC_FILE=$(LP_SDC_flow) GRADE_CONFIG=$(LP_GRADE) \
	MODE_SDC_shift=$(ECO2_SDC_shift) PATH_CLASS_SDC=constraints/$(DESIGN_NAME).func.sdc \
	-o flow/outline.tcl

# spare groups by the revision B rules, on the routed layout of this revision
LP_SPARE = SPARE_DIR=$(LP_SPARE_DIR) SPARE_START_DB=$(LP_PNR_DIR)/final.odb SPARE_START_DEF=$(LP_PNR_DIR)/final.def \
	SPARE_START_SHA256=$(LP_DIR)/routed.sha256
LP_FINAL_DIR = $(LP_SPARE_DIR)/pnr

.PHONY: lp-place lp-gate lp-early lp-placed-check lp-cts lp-groute lp-route lp-routed lp-final lp-timing \
	lp-layout-image lp-classes

lp-place: lp-synth
	$(MAKE) pnr-place $(LP_LAYOUT)

lp-classes: lp-place
	$(MAKE) $(LP_PNR_DIR)/reports/classes_3_3_detail_place.txt $(LP_LAYOUT)

lp-gate: lp-place
	$(MAKE) pnr-gate $(LP_LAYOUT)

lp-early: lp-place
	signoff run $(LP_CONFIG) --early $(LP_PNR_DIR)/3_3_detail_place.def --out build/signoff_$(LP_NAME)_early

lp-placed-check: lp-place
	$(PYTHON) scripts/check_floorplan.py --def $(LP_PNR_DIR)/3_3_detail_place.def \
		--floorplan-def $(LP_PNR_DIR)/2_4_scan_swap.def --config flow/config.mk

lp-cts: lp-synth
	$(MAKE) pnr-cts $(LP_LAYOUT)

lp-groute: lp-synth
	$(MAKE) $(LP_PNR_DIR)/5_1_global_route.odb $(LP_LAYOUT)

lp-routed: lp-synth
	$(MAKE) pnr-final $(LP_LAYOUT)

# the spare stage checks that it starts from the routed layout of this build
$(LP_DIR)/routed.sha256: $(LP_PNR_DIR)/final.odb
	sha256sum $(LP_PNR_DIR)/final.def > $@

lp-final: lp-routed $(LP_DIR)/routed.sha256
	$(MAKE) spare-final $(LP_SPARE)

lp-timing: lp-final
	$(MAKE) spare-timing $(LP_SPARE)

lp-layout-image: lp-final
	DEF_FILE=$(LP_FINAL_DIR)/final.def IMAGE_FILE=runs/$(LP_NAME)_layout.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/layout_image.tcl

# power of a sign-off run by kind, unit, register group and clock gate, at the run's workload
POWER_RUN ?= build/signoff/kyllini_sde_eco2
POWER_DEF ?= $(ECO2_PNR_DIR)/final.def
POWER_OUT ?= build/power_breakdown.txt
POWER_LIBS = $(foreach vt,RVT LVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
	$(POWER_RUN)/power/macro0.lib $(POWER_RUN)/power/macro1.lib

.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py --instances $(POWER_RUN)/power/instances.tsv --report $(POWER_RUN)/report.json \
	  --activity $(POWER_RUN)/activity/activity.tcl --def $(POWER_DEF) $(addprefix --liberty ,$(POWER_LIBS)) \
	  --macro-mw fakeram7_256x256=2.0 --macro-mw fakeram_256x128=1.0 --out $(POWER_OUT)

# the power netlist of the final layout against the release 1.1 RTL, register by register
lp-rtl-against-1.1: lp-final eco-sources
	signoff run signoff/kyllini_sde_lp_against_1.1.toml --only rtl -v --out build/signoff_lp_against_1.1

# own checks of the final layout, with the revision's limits for port skew
lp-checks: lp-final
	$(MAKE) $(LP_FINAL_DIR)/final.spef $(LP_SPARE)
	$(MAKE) -k checks PNR_DIR=$(LP_FINAL_DIR) CHECKS_DIR=$(LP_DIR)/checks SCAN_DB=$(LP_FINAL_DIR)/final.odb \
		RTL_FILES="$(LP_RTL_FILES)" RESET_NETLIST=$(LP_NETLIST) UTILIZATION_DEF=$(LP_PNR_DIR)/2_4_scan_swap.def \
		SKEW_LIMITS=$(LP_LIMITS)

lp-spare-report: lp-final
	$(PYTHON) scripts/spare_report.py --def $(LP_FINAL_DIR)/final.def --plan $(LP_SPARE_DIR)/plan.tsv \
	  --json $(LP_SPARE_DIR)/spare_report.json

# the report must fail on a copy of the layout with one spare input left floating
lp-spare-report-fault: lp-final
	mkdir -p $(LP_SPARE_DIR)/fault
	$(PYTHON) scripts/spare_fault_copy.py --def $(LP_FINAL_DIR)/final.def --out $(LP_SPARE_DIR)/fault/final.def
	! $(PYTHON) scripts/spare_report.py --def $(LP_SPARE_DIR)/fault/final.def --plan $(LP_SPARE_DIR)/plan.tsv || \
	  { echo "FAIL spare report: passed a layout with a floating spare input"; exit 1; }
	@echo "PASS spare report: failed on the copy with a floating spare input"

lp-scan-en: lp-final
	$(MAKE) pnr-scan-en PNR_DIR=$(LP_FINAL_DIR) -o $(LP_FINAL_DIR)/final.odb

# hand-off views, with scan_en timed in shift; the outline and pins must equal release 1.3's abstract
LP_VIEWS = PNR_DIR=$(LP_FINAL_DIR) VIEWS_DIR=$(LP_DIR)/views VIEWS_RECORD_NAME=$(LP_NAME) VIEWS_DOC_CHECK=1 \
	VIEWS_DOC_OUT=$(LP_VIEWS_DOC) VIEWS_SAME_PINS=$(ECO2_DIR)/views/kyllini_sde.lef VIEW_SDC_shift=$(ECO2_SDC_shift) \
	HANDOFF_FREED_shift= VIEWS_TIMED_shift=scan_en -o $(LP_FINAL_DIR)/final.odb

.PHONY: lp-checks lp-spare-report lp-spare-report-fault lp-scan-en lp-views lp-views-check lp-views-doc lp-views-spef

lp-views: lp-final
	$(MAKE) views $(LP_VIEWS)

lp-views-check: lp-final lp-timing eco2-views
	$(MAKE) views-check $(LP_VIEWS)

lp-views-doc:
	$(MAKE) views-doc $(LP_VIEWS)

lp-views-spef: lp-final
	$(MAKE) views-spef $(LP_VIEWS)
