# Release 1.4: the speed grade kyllini_sde_fast, the release 1.1 sources synthesized and laid out afresh at the
# grade's period, with gatesyn and laypnr through the release rules (tools/tools.mk, tools/pnr.mk) under build/fast.
# Include from the top Makefile after tools/eco.mk.

FAST_DIR        ?= build/fast
FAST_SYNTH_DIR   = $(FAST_DIR)/synth
FAST_NETLIST     = $(FAST_SYNTH_DIR)/kyllini_sde.v
FAST_PNR_DIR     = $(FAST_DIR)/pnr
FAST_SDC_flow    = constraints/$(DESIGN_NAME)_fast.flow.sdc
FAST_SDC_func    = constraints/$(DESIGN_NAME)_fast.func.sdc
FAST_SDC_shift   = constraints/$(DESIGN_NAME)_fast.shift.sdc

# the release 1.3 outline is kept, so the outline script is not run on the grade's netlist
FAST_LAYOUT = PNR_DIR=$(FAST_PNR_DIR) NETLIST=$(FAST_NETLIST) SDC_FILE=$(FAST_SDC_flow) GRADE_CONFIG=flow/fast.mk \
	MODE_SDC_func=$(FAST_SDC_func) MODE_SDC_shift=$(FAST_SDC_shift) PATH_CLASS_SDC=$(FAST_SDC_func) -o flow/outline.tcl

FAST_CONFIG      = signoff/kyllini_sde_fast.toml
FAST_LIMITS      = signoff/kyllini_sde_fast.limits.toml

.PHONY: fast-synth fast-equivalence fast-baseline fast-place fast-gate fast-early fast-placed-check fast-final \
	fast-timing fast-classes fast-layout-image fast-checks fast-views fast-views-check fast-views-doc fast-views-spef \
	fast-scan-en

# synthesis of the release 1.1 sources at the grade's period
fast-synth: eco-sources
	$(MAKE) synth SYNTH_DIR=$(FAST_SYNTH_DIR) SYNTH_SDC=$(FAST_SDC_flow) RTL_FILES="$(ECO_RTL_FILES)"

# the release 1.1 netlist placed as release 1.1 was, timed at the grade's period
FAST_BASELINE = PNR_DIR=$(FAST_DIR)/baseline NETLIST=$(ECO_NETLIST) SDC_FILE=$(FAST_SDC_flow) \
	PATH_CLASS_SDC=$(FAST_SDC_func) -o flow/outline.tcl

fast-baseline: eco-sources eco-synth
	$(MAKE) $(FAST_DIR)/baseline/reports/classes_3_3_detail_place.txt $(FAST_BASELINE)

# equivalence of the grade's netlist with the release 1.1 RTL
fast-equivalence: fast-synth
	$(MAKE) equivalence SYNTH_DIR=$(FAST_SYNTH_DIR) SYNTH_SDC=$(FAST_SDC_flow) RTL_FILES="$(ECO_RTL_FILES)" \
	  EQCHECK_DIR=$(realpath build)/fast/equivalence

fast-place: fast-synth
	$(MAKE) pnr-place $(FAST_LAYOUT)

fast-classes: fast-place
	$(MAKE) $(FAST_PNR_DIR)/reports/classes_3_3_detail_place.txt $(FAST_LAYOUT)

fast-gate: fast-place
	$(MAKE) pnr-gate $(FAST_LAYOUT)

fast-early: fast-place
	signoff run $(FAST_CONFIG) --early $(FAST_PNR_DIR)/3_3_detail_place.def --out build/signoff_fast_early

fast-placed-check: fast-place
	$(PYTHON) scripts/check_floorplan.py --def $(FAST_PNR_DIR)/3_3_detail_place.def \
		--floorplan-def $(FAST_PNR_DIR)/2_4_scan_swap.def --config flow/config.mk

fast-final: fast-synth
	$(MAKE) pnr-final $(FAST_LAYOUT)

fast-timing: fast-final
	$(MAKE) pnr-timing $(FAST_PNR_DIR)/reports/classes_final.txt $(FAST_LAYOUT)

fast-layout-image: fast-final
	DEF_FILE=$(FAST_PNR_DIR)/final.def IMAGE_FILE=runs/kyllini_sde_fast_layout.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/layout_image.tcl

# the own checks on the grade's layout, its port skew against the grade's period
fast-checks: fast-final
	$(MAKE) $(FAST_PNR_DIR)/final.spef $(FAST_LAYOUT)
	$(MAKE) -k checks $(FAST_LAYOUT) CHECKS_DIR=$(FAST_DIR)/checks SCAN_DB=$(FAST_PNR_DIR)/final.odb \
		RTL_FILES="$(ECO_RTL_FILES)" RESET_NETLIST=$(FAST_NETLIST) SKEW_SDC=$(FAST_SDC_func) SKEW_LIMITS=$(FAST_LIMITS)

# hand-off views of the grade, with its own constraints; scan_en is timed in its shift constraints
FAST_VIEWS = $(FAST_LAYOUT) VIEWS_DIR=$(FAST_DIR)/views VIEWS_RECORD_NAME=kyllini_sde_fast VIEWS_DOC_CHECK=1 \
	VIEWS_DOC_OUT=doc/views_fast VIEWS_RESET_BOUND=757 VIEWS_SAME_PINS=$(ECO2_DIR)/views/kyllini_sde.lef \
	VIEW_SDC_func=$(FAST_SDC_func) VIEW_SDC_shift=$(FAST_SDC_shift) HANDOFF_FREED_shift= VIEWS_TIMED_shift=scan_en \
	-o $(FAST_PNR_DIR)/final.odb

fast-views: fast-final
	$(MAKE) views $(FAST_VIEWS)

# the release 1.3 abstract, whose outline and pins the grade's must equal
fast-views-check: fast-final eco2-views
	$(MAKE) views-check $(FAST_VIEWS)

fast-views-doc:
	$(MAKE) views-doc $(FAST_VIEWS)

fast-views-spef: fast-final
	$(MAKE) views-spef $(FAST_VIEWS)

# scan_en paths of the grade's layout at every corner, with scan_en timed in its shift constraints
fast-scan-en: fast-views
	$(MAKE) pnr-scan-en $(FAST_LAYOUT) SCAN_EN_SDC=$(FAST_SDC_shift) -o $(FAST_PNR_DIR)/final.odb
