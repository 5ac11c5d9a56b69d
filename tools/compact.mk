# Release 1.5: the compact derivative kyllini_sde_compact, the release 1.1 sources synthesized and laid out afresh
# in a smaller outline, with gatesyn and laypnr through the release rules (tools/tools.mk, tools/pnr.mk) under
# build/compact. Include from the top Makefile after tools/eco.mk.

COMPACT_DIR        ?= build/compact
COMPACT_SYNTH_DIR   = $(COMPACT_DIR)/synth
COMPACT_NETLIST     = $(COMPACT_SYNTH_DIR)/kyllini_sde.v
COMPACT_PNR_DIR    ?= $(COMPACT_DIR)/pnr
COMPACT_SDC_flow    = constraints/$(DESIGN_NAME)_compact.flow.sdc
COMPACT_SDC_func    = constraints/$(DESIGN_NAME).func.sdc
COMPACT_SDC_shift   = constraints/$(DESIGN_NAME)_eco2.shift.sdc
COMPACT_OUTLINE     = flow/compact_outline.tcl
COMPACT_CONFIG      = signoff/kyllini_sde_compact.toml
COMPACT_LIMITS      = signoff/kyllini_sde_compact.limits.toml

# the outline is generated once from the derivative's netlist (compact-outline) and committed
COMPACT_LAYOUT = PNR_DIR=$(COMPACT_PNR_DIR) NETLIST=$(COMPACT_NETLIST) SDC_FILE=$(COMPACT_SDC_flow) \
	GRADE_CONFIG=flow/compact.mk MODE_SDC_func=$(COMPACT_SDC_func) MODE_SDC_shift=$(COMPACT_SDC_shift) \
	PATH_CLASS_SDC=$(COMPACT_SDC_func) -o $(COMPACT_OUTLINE)

.PHONY: compact-synth compact-equivalence compact-outline compact-place compact-classes compact-gate compact-early \
	compact-placed-check compact-groute compact-final compact-timing compact-layout-image compact-checks \
	compact-views compact-views-check compact-views-doc compact-views-spef compact-scan-en

# synthesis of the release 1.1 sources at the release period, in a folder of its own
compact-synth: eco-sources
	$(MAKE) synth SYNTH_DIR=$(COMPACT_SYNTH_DIR) SYNTH_SDC=$(COMPACT_SDC_flow) RTL_FILES="$(ECO_RTL_FILES)"

compact-equivalence: compact-synth
	$(MAKE) equivalence SYNTH_DIR=$(COMPACT_SYNTH_DIR) SYNTH_SDC=$(COMPACT_SDC_flow) RTL_FILES="$(ECO_RTL_FILES)" \
	  EQCHECK_DIR=$(realpath build)/compact/equivalence

compact-outline: compact-synth
	$(MAKE) pnr-outline PNR_DIR=$(COMPACT_PNR_DIR) NETLIST=$(COMPACT_NETLIST) GRADE_CONFIG=flow/compact.mk

compact-place: compact-synth
	$(MAKE) pnr-place $(COMPACT_LAYOUT)

compact-classes: compact-place
	$(MAKE) $(COMPACT_PNR_DIR)/reports/classes_3_3_detail_place.txt $(COMPACT_LAYOUT)

compact-gate: compact-place
	$(MAKE) pnr-gate $(COMPACT_LAYOUT)

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_PNR_DIR)/3_3_detail_place.def --out build/signoff_compact_early

compact-placed-check: compact-place
	$(PYTHON) scripts/check_floorplan.py --def $(COMPACT_PNR_DIR)/3_3_detail_place.def \
		--floorplan-def $(COMPACT_PNR_DIR)/2_4_scan_swap.def --config flow/config.mk --config flow/compact.mk \
		--limits $(COMPACT_LIMITS)

# through global route, where an attempt is judged
compact-groute: compact-synth
	$(MAKE) $(COMPACT_PNR_DIR)/5_1_global_route.odb $(COMPACT_LAYOUT)

compact-final: compact-synth
	$(MAKE) pnr-final $(COMPACT_LAYOUT)

compact-timing: compact-final
	$(MAKE) pnr-timing $(COMPACT_PNR_DIR)/reports/classes_final.txt $(COMPACT_LAYOUT)

compact-layout-image: compact-final
	DEF_FILE=$(COMPACT_PNR_DIR)/final.def IMAGE_FILE=runs/kyllini_sde_compact_layout.png QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -no_init -no_splash -exit $(FLOW_SCRIPTS)/layout_image.tcl

# the own checks on the derivative's layout
compact-checks: compact-final
	$(MAKE) $(COMPACT_PNR_DIR)/final.spef $(COMPACT_LAYOUT)
	$(MAKE) -k checks $(COMPACT_LAYOUT) CHECKS_DIR=$(COMPACT_DIR)/checks SCAN_DB=$(COMPACT_PNR_DIR)/final.odb \
		RTL_FILES="$(ECO_RTL_FILES)" RESET_NETLIST=$(COMPACT_NETLIST) SKEW_SDC=$(COMPACT_SDC_func) \
		SKEW_LIMITS=$(COMPACT_LIMITS)

# hand-off views, with scan_en timed in shift as in release 1.3
COMPACT_VIEWS = $(COMPACT_LAYOUT) VIEWS_DIR=$(COMPACT_DIR)/views VIEWS_RECORD_NAME=kyllini_sde_compact VIEWS_DOC_CHECK=1 \
	VIEWS_DOC_OUT=doc/views_compact VIEWS_RESET_BOUND=840 VIEWS_PIN_ORDER=$(ECO2_DIR)/views/kyllini_sde.lef \
	VIEW_SDC_func=$(COMPACT_SDC_func) VIEW_SDC_shift=$(COMPACT_SDC_shift) HANDOFF_FREED_shift= \
	VIEWS_TIMED_shift=scan_en -o $(COMPACT_PNR_DIR)/final.odb

compact-views: compact-final
	$(MAKE) views $(COMPACT_VIEWS)

# the release 1.3 abstract, whose ports, edges and pin order the derivative's must keep
compact-views-check: compact-final eco2-views
	$(MAKE) views-check $(COMPACT_VIEWS)

compact-views-doc:
	$(MAKE) views-doc $(COMPACT_VIEWS)

compact-views-spef: compact-final
	$(MAKE) views-spef $(COMPACT_VIEWS)

compact-scan-en: compact-views
	$(MAKE) pnr-scan-en $(COMPACT_LAYOUT) SCAN_EN_SDC=$(COMPACT_SDC_shift) -o $(COMPACT_PNR_DIR)/final.odb
