SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/kyllini_sde.toml
ECO_CONFIG := signoff/kyllini_sde_eco1.toml
ECO2_CONFIG := signoff/kyllini_sde_eco2.toml
VECTORS := build/vectors
PYTHON ?= python3

include tools/tools.mk
include tools/pnr.mk
include tools/checks.mk
include formal/proofs.mk
include tools/lockstep.mk
include tools/eco.mk
include tools/eco2.mk
include tools/fast.mk
include tools/compact.mk
include tools/spare.mk
include tools/metal.mk
include tools/lp.mk
include tools/fix.mk

.PHONY: cell-kinds help vectors model-test bench eco-bench metal-ci eco-frozen-check lint ci early placed-check signoff \
	signoff-1.0 signoff-1.1 signoff-1.3 signoff-1.4 signoff-1.5 signoff-1.6 signoff-1.7 signoff-1.8 \
	signoff-b signoff-b1 lp-signoff spare-checks spare-report spare-report-fault \
	spare-scan-en metal-checks metal-spare-report metal-scan-en metal-views metal-views-check metal-views-doc metal-views-spef \
	eco2-checks eco2-added-check eco2-slack-compare eco2-views eco2-views-check \
	eco2-views-doc eco2-views-spef eco-checks eco-proofs eco-views eco-views-check eco-views-doc eco-views-spef views views-check views-doc \
	views-spef clean

help:
	@echo "make vectors      reference-model vectors for the testbench"
	@echo "make model-test   unit tests of the reference model"
	@echo "make bench        sign-off checks lock, design, bench and mutants"
	@echo "make synth        synthesis to build/synth"
	@echo "make equivalence  equivalence of the synthesized netlist with the RTL"
	@echo "make pnr-place    floorplan, power grid, scan and placement to build/pnr"
	@echo "make proofs       property checks and side-by-side mutant benches (not in CI)"
	@echo "make eco-proofs   the same on the release 1.1 sources"
	@echo "make ci           what CI runs"
	@echo "make eco-bench    release 1.1: sign-off checks lock, design, bench, coverage and mutants of the patched sources"
	@echo "make eco-final    release 1.1: the ECO on the release 1.0 layout, to build/eco/pnr"
	@echo "make eco2-final   release 1.3: the scan_en hold ECO on the release 1.1 layout, to build/eco2/pnr"
	@echo "make eco2-paths   release 1.3: the added cells and the slack through each"
	@echo "make eco2-start-paths, eco2-scan-en   scan_en paths of the release 1.1 and 1.3 layouts at every corner"
	@echo "make signoff      release 1.0 from RTL to GDS, then releases 1.1 and 1.3 by ECO, the speed grade of release 1.4"
	@echo "                  and the compact derivative of release 1.5, each with the sign-off command"
	@echo "make fast-synth, fast-final, fast-timing   release 1.4: the speed grade kyllini_sde_fast, into build/fast"
	@echo "make fast-checks, fast-views, fast-views-check, fast-views-doc, fast-views-spef   its own checks and views"
	@echo "make fast-baseline   the release 1.1 netlist placed at the grade's period, with the failing paths by class"
	@echo "make compact-synth, compact-final, compact-timing   release 1.5: the compact derivative kyllini_sde_compact,"
	@echo "                  into build/compact; compact-groute stops at global route"
	@echo "make compact-checks, compact-views, compact-views-check, compact-views-doc, compact-views-spef   its own checks"
	@echo "                  and views; compact-outline regenerates flow/compact_outline.tcl"
	@echo "make views        hand-off views of the final layout to build/views"
	@echo "make views-check  every view read back in fresh sessions and compared with sign-off's recorded slack"
	@echo "make views-doc    tables of doc/views from the views and their readback"
	@echo "make views-spef   the hand-off SPEF against a sign-off run's extraction of the same layout"
	@echo "make eco-views, eco-views-check, eco-views-doc, eco-views-spef   the same for release 1.1, from the ECO layout"
	@echo "make eco2-views, eco2-views-check, eco2-views-doc, eco2-views-spef   the same for release 1.3"
	@echo "make cell-kinds   placed cells of the final layout by kind"

# test vectors
$(VECTORS)/.done: model/*.py tests/cases/*.json
	$(PYTHON) model/vectors.py --all $(VECTORS)
	touch $@

vectors: $(VECTORS)/.done

model-test:
	$(PYTHON) -m pytest -q tests

# sign-off groups that need only the sources
bench: vectors
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j 8

# constraints and taps on the placed design
early: pnr-place
	signoff run $(CONFIG) --early $(PNR_DIR)/3_3_detail_place.def

placed-check: pnr-place
	$(PYTHON) scripts/check_floorplan.py --def $(PNR_DIR)/3_3_detail_place.def \
		--floorplan-def $(PNR_DIR)/2_4_scan_swap.def --config flow/config.mk

# release 1.1: the patched sources against the ECO configuration
eco-bench: vectors eco-sources
	signoff run $(ECO_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out build/signoff_eco_bench

# revision B1: the patches applied, and the patched bench, its new run among them, against the B1 configuration
metal-ci: vectors metal-sources
	signoff run $(METAL_CONFIG) --only lock,design,bench -j 8 --out build/signoff_metal_ci

ci: model-test bench eco-bench synth equivalence pnr-place pnr-gate early placed-check fast-equivalence \
	fast-gate fast-early fast-placed-check compact-equivalence compact-gate compact-early compact-placed-check \
	b1fix-bench b1fix-equivalence b1fix-gate b1fix-early b1fix-placed-check \
	lpfix-bench lpfix-equivalence lpfix-gate lpfix-early lpfix-placed-check

# every result from a clean checkout: release 1.0 from RTL to GDS, then the release 1.1 ECO on its layout, each
# followed by the sign-off command and the project's own checks. The own checks run after a failing verdict too,
# so that one run lists every miss; the target fails unless both verdicts are SIGNOFF PASS and every own check
# passed.
SIGNOFF_REPORT = build/signoff/kyllini_sde/report.json
ECO_SIGNOFF_REPORT = build/signoff/kyllini_sde_eco1/report.json
ECO2_SIGNOFF_REPORT = build/signoff/kyllini_sde_eco2/report.json
FAST_SIGNOFF_REPORT = build/signoff/kyllini_sde_fast/report.json
COMPACT_SIGNOFF_REPORT = build/signoff/kyllini_sde_compact/report.json
SPARE_SIGNOFF_REPORT = build/signoff/kyllini_sde_spare/report.json
METAL_SIGNOFF_REPORT = build/signoff/kyllini_sde_metal/report.json
LP_SIGNOFF_REPORT = build/signoff/$(LP_NAME)/report.json
B1_FIX_SIGNOFF_REPORT = build/signoff/kyllini_sde_b1_fix/report.json
LP_FIX_SIGNOFF_REPORT = build/signoff/kyllini_sde_lp_fix/report.json
# --release for the release runs
SIGNOFF_ARGS ?=
verdict = $$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(1) 2>/dev/null)

signoff: vectors
	status=0; $(MAKE) signoff-1.0 || status=1; $(MAKE) signoff-1.1 || status=1; $(MAKE) signoff-1.3 || status=1; \
	$(MAKE) -j 2 signoff-after-1.3 || status=1; \
	echo "make signoff: release 1.0 $(call verdict,$(SIGNOFF_REPORT)), release 1.1 $(call verdict,$(ECO_SIGNOFF_REPORT)),"\
	  "release 1.3 $(call verdict,$(ECO2_SIGNOFF_REPORT)), release 1.4 $(call verdict,$(FAST_SIGNOFF_REPORT)),"\
	  "release 1.5 $(call verdict,$(COMPACT_SIGNOFF_REPORT)), revision B $(call verdict,$(SPARE_SIGNOFF_REPORT)),"\
	  "release 1.8 revision B1 $(call verdict,$(B1_FIX_SIGNOFF_REPORT)),"\
	  "release 1.8 low-power revision $(call verdict,$(LP_FIX_SIGNOFF_REPORT))"; \
	exit $$status

# The levels built on release 1.3 are signed off two at a time, each stream one level after the other with its own
# make at one job, so that no stage runs twice at once. Each layout tool run and sign-off run keeps its own pinned
# thread count, so the results are those of a run alone.
.PHONY: signoff-after-1.3 signoff-stream-fast signoff-stream-compact
signoff-after-1.3: signoff-stream-fast signoff-stream-compact

signoff-stream-fast:
	status=0; $(MAKE) -j 1 signoff-1.4 || status=1; $(MAKE) -j 1 signoff-b || status=1; \
	$(MAKE) -j 1 lp-signoff $(B1_FIX) || status=1; exit $$status

signoff-stream-compact:
	status=0; $(MAKE) -j 1 signoff-1.5 || status=1; $(MAKE) -j 1 lp-signoff $(LP_FIX) || status=1; exit $$status

signoff-1.0: vectors
	$(MAKE) synth
	$(MAKE) pnr-final pnr-timing pnr-layout-image
	rm -f $(SIGNOFF_REPORT)
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k checks SCAN_DB=$(PNR_DIR)/final.odb; checks=$$?; \
	verdict=$(call verdict,$(SIGNOFF_REPORT)); \
	echo "make signoff-1.0: verdict $${verdict:-missing in $(SIGNOFF_REPORT)}, sign-off exit $$status, own checks exit $$checks"; \
	test "$$verdict" = PASS -a $$status -eq 0 -a $$checks -eq 0

signoff-1.1: vectors
	$(MAKE) eco-sources eco-synth
	$(MAKE) eco-final eco-timing eco-layout-image
	rm -f $(ECO_SIGNOFF_REPORT)
	signoff run $(ECO_CONFIG) -j 8 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k eco-frozen-check eco-checks; checks=$$?; \
	verdict=$(call verdict,$(ECO_SIGNOFF_REPORT)); \
	echo "make signoff-1.1: verdict $${verdict:-missing in $(ECO_SIGNOFF_REPORT)}, sign-off exit $$status, own checks exit $$checks"; \
	test "$$verdict" = PASS -a $$status -eq 0 -a $$checks -eq 0

# Release 1.3: the scan_en hold ECO on the release 1.1 layout, signed off with scan_en timed in shift; then the own
# checks, the added cells against their committed list, and worst slack before and after the ECO from sign-off's
# figures (the release 1.3 configuration on the release 1.1 layout, runs/signoff_eco2_on_release_1.1.txt)
signoff-1.3: vectors
	$(MAKE) eco-sources eco-synth
	$(MAKE) eco-final
	$(MAKE) eco2-final eco2-timing eco2-paths eco2-layout-image
	rm -f $(ECO2_SIGNOFF_REPORT)
	signoff run $(ECO2_CONFIG) -j 8 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k eco2-added-check eco2-checks eco2-slack-compare; checks=$$?; \
	verdict=$(call verdict,$(ECO2_SIGNOFF_REPORT)); \
	echo "make signoff-1.3: verdict $${verdict:-missing in $(ECO2_SIGNOFF_REPORT)}, sign-off exit $$status, own checks exit $$checks"; \
	test "$$verdict" = PASS -a $$status -eq 0 -a $$checks -eq 0

# Release 1.4: the speed grade kyllini_sde_fast, synthesized and laid out afresh from the release 1.1 sources in
# the release 1.3 outline and pins, whose final DEF its [frozen] table reads; then its own checks
signoff-1.4: vectors
	$(MAKE) eco-sources eco-synth
	$(MAKE) eco-final
	$(MAKE) eco2-final
	$(MAKE) fast-final fast-timing fast-layout-image
	rm -f $(FAST_SIGNOFF_REPORT)
	signoff run $(FAST_CONFIG) -j 8 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k fast-checks; checks=$$?; \
	verdict=$(call verdict,$(FAST_SIGNOFF_REPORT)); \
	echo "make signoff-1.4: verdict $${verdict:-missing in $(FAST_SIGNOFF_REPORT)}, sign-off exit $$status, own checks exit $$checks"; \
	test "$$verdict" = PASS -a $$status -eq 0 -a $$checks -eq 0

# Release 1.5: the compact derivative kyllini_sde_compact, synthesized and laid out afresh from the release 1.1
# sources in a smaller outline with release 1.3's pin order, whose final DEF its [frozen] table reads; then its own
# checks
signoff-1.5: vectors
	$(MAKE) eco-sources eco-synth
	$(MAKE) eco-final
	$(MAKE) eco2-final
	$(MAKE) compact-final compact-timing compact-layout-image
	rm -f $(COMPACT_SIGNOFF_REPORT)
	signoff run $(COMPACT_CONFIG) -j 8 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k compact-checks; checks=$$?; \
	verdict=$(call verdict,$(COMPACT_SIGNOFF_REPORT)); \
	echo "make signoff-1.5: verdict $${verdict:-missing in $(COMPACT_SIGNOFF_REPORT)}, sign-off exit $$status, own checks exit $$checks"; \
	test "$$verdict" = PASS -a $$status -eq 0 -a $$checks -eq 0

# Release 1.6: revision B, spare cells in the release 1.3 layout, and revision B1, the metal-only ECO on it; each
# signed off with its own configuration and followed by the own checks, the spare report among them. Release 1.8
# lays out revision B1 afresh, so make signoff runs revision B alone.
signoff-1.6:
	$(MAKE) signoff-b
	$(MAKE) signoff-b1

signoff-b: vectors
	$(MAKE) eco-sources eco-synth
	$(MAKE) eco-final
	$(MAKE) eco2-final
	$(MAKE) spare-final spare-timing spare-layout-image
	rm -f $(SPARE_SIGNOFF_REPORT)
	signoff run $(SPARE_CONFIG) -j 8 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k spare-checks spare-report spare-report-fault spare-scan-en; checks=$$?; \
	verdict=$(call verdict,$(SPARE_SIGNOFF_REPORT)); \
	echo "make signoff-1.6: revision B verdict $${verdict:-missing in $(SPARE_SIGNOFF_REPORT)}, sign-off exit $$status, own checks exit $$checks"; \
	test "$$verdict" = PASS -a $$status -eq 0 -a $$checks -eq 0

signoff-b1: vectors
	$(MAKE) metal-sources metal-synth
	$(MAKE) metal-final metal-timing metal-layout-image
	rm -f $(METAL_SIGNOFF_REPORT)
	signoff run $(METAL_CONFIG) -j 8 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k metal-checks metal-spare-report metal-scan-en; checks=$$?; \
	verdict=$(call verdict,$(METAL_SIGNOFF_REPORT)); \
	echo "make signoff-1.6: revision B1 verdict $${verdict:-missing in $(METAL_SIGNOFF_REPORT)}, sign-off exit $$status, own checks exit $$checks"; \
	test "$$verdict" = PASS -a $$status -eq 0 -a $$checks -eq 0

# release 1.7: the low-power revision from its own synthesis and layout, signed off with its own configuration and
# followed by the own checks, the spare report among them; release 1.8: revision B1 and the low-power revision with
# the pixel-port repair, the same way
signoff-1.7:
	$(MAKE) lp-signoff

signoff-1.8:
	status=0; $(MAKE) lp-signoff $(B1_FIX) || status=1; $(MAKE) lp-signoff $(LP_FIX) || status=1; exit $$status

lp-signoff: vectors
	$(MAKE) eco-sources eco2-final
	$(MAKE) lp-synth lp-equivalence
	$(MAKE) lp-final lp-timing lp-layout-image
	rm -f $(LP_SIGNOFF_REPORT)
	signoff run $(LP_CONFIG) -j 8 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k lp-checks lp-spare-report lp-spare-report-fault lp-scan-en; checks=$$?; \
	verdict=$(call verdict,$(LP_SIGNOFF_REPORT)); \
	echo "make lp-signoff $(LP_NAME): verdict $${verdict:-missing in $(LP_SIGNOFF_REPORT)}, sign-off exit $$status, own checks exit $$checks"; \
	test "$$verdict" = PASS -a $$status -eq 0 -a $$checks -eq 0

# hand-off views of revision B1, with scan_en timed in shift as in release 1.3, and its pins held to release 1.3's
METAL_VIEWS = PNR_DIR=$(METAL_PNR_DIR) VIEWS_DIR=$(METAL_DIR)/views VIEWS_RECORD_NAME=kyllini_sde_metal VIEWS_DOC_CHECK=1 \
	VIEWS_DOC_OUT=doc/views_metal VIEWS_SAME_PINS=$(ECO2_DIR)/views/kyllini_sde.lef VIEW_SDC_func=$(METAL_SDC_func) \
	VIEW_SDC_shift=$(ECO2_SDC_shift) \
	HANDOFF_FREED_shift= VIEWS_TIMED_shift=scan_en -o $(METAL_PNR_DIR)/final.odb

metal-views: metal-final
	$(MAKE) views $(METAL_VIEWS)

metal-views-check: metal-final metal-timing eco2-views
	$(MAKE) views-check $(METAL_VIEWS)

metal-views-doc:
	$(MAKE) views-doc $(METAL_VIEWS)

metal-views-spef: metal-final
	$(MAKE) views-spef $(METAL_VIEWS)

# own checks of revisions B and B1
spare-checks: $(SPARE_PNR_DIR)/final.lef $(SPARE_PNR_DIR)/final.spef
	$(MAKE) -k checks PNR_DIR=$(SPARE_PNR_DIR) CHECKS_DIR=$(SPARE_DIR)/checks SCAN_DB=$(SPARE_PNR_DIR)/final.odb \
		RTL_FILES="$(ECO_RTL_FILES)" RESET_NETLIST=$(ECO_NETLIST) UTILIZATION_DEF=$(PNR_DIR)/2_4_scan_swap.def

spare-report: $(SPARE_PNR_DIR)/final.odb
	$(PYTHON) scripts/spare_report.py --def $(SPARE_PNR_DIR)/final.def --plan $(SPARE_PLAN) \
	  --json $(SPARE_DIR)/spare_report.json

# the report must fail on a copy of the layout with one spare input left floating
spare-report-fault: $(SPARE_PNR_DIR)/final.odb
	mkdir -p $(SPARE_DIR)/fault
	$(PYTHON) scripts/spare_fault_copy.py --def $(SPARE_PNR_DIR)/final.def --out $(SPARE_DIR)/fault/final.def
	! $(PYTHON) scripts/spare_report.py --def $(SPARE_DIR)/fault/final.def --plan $(SPARE_PLAN) || \
	  { echo "FAIL spare report: passed a layout with a floating spare input"; exit 1; }
	@echo "PASS spare report: failed on the copy with a floating spare input"

spare-scan-en: spare-final
	$(MAKE) pnr-scan-en PNR_DIR=$(SPARE_PNR_DIR) -o $(SPARE_PNR_DIR)/final.odb

metal-checks: $(METAL_PNR_DIR)/final.lef $(METAL_PNR_DIR)/final.spef
	$(MAKE) -k checks PNR_DIR=$(METAL_PNR_DIR) CHECKS_DIR=$(METAL_DIR)/checks SCAN_DB=$(METAL_PNR_DIR)/final.odb \
		RTL_FILES="$(METAL_RTL_FILES)" RESET_NETLIST=$(METAL_NETLIST) UTILIZATION_DEF=$(PNR_DIR)/2_4_scan_swap.def \
		SKEW_SDC=$(METAL_SDC_func)

metal-spare-report: $(METAL_PNR_DIR)/final.odb
	$(PYTHON) scripts/spare_report.py --def $(METAL_PNR_DIR)/final.def --plan $(SPARE_PLAN) --allow-used \
	  --json $(METAL_DIR)/spare_report.json

metal-scan-en: metal-final
	$(MAKE) pnr-scan-en PNR_DIR=$(METAL_PNR_DIR) -o $(METAL_PNR_DIR)/final.odb

# worst slack of each mode and corner before and after the release 1.3 ECO, in sign-off's timer
eco2-slack-compare:
	$(PYTHON) scripts/eco_slack_compare.py --before runs/signoff_eco2_on_release_1.1.txt --after $(ECO2_SIGNOFF_REPORT) \
	  --tolerance-ps $(ECO2_FUNC_TOLERANCE)

# the cells that the ECO took out, as the configuration's [frozen] exceptions name them
eco-frozen-check: $(ECO_PNR_DIR)/7_1_eco_patch.odb
	$(PYTHON) scripts/eco_frozen.py compare --removed $(ECO_PNR_DIR)/7_1_removed_cells.txt \
		--toml signoff/kyllini_sde_eco1.removed.toml

# hand-off views of release 1.1, from the ECO layout; doc/ describes the release 1.3 layout, so the tables of
# doc/views are compared by the release 1.3 readback alone
ECO_VIEWS = PNR_DIR=$(ECO_PNR_DIR) VIEWS_DIR=$(ECO_DIR)/views VIEWS_RECORD_NAME=kyllini_sde_eco1 \
	-o $(ECO_PNR_DIR)/final.odb

eco-views: eco-final
	$(MAKE) views $(ECO_VIEWS)

eco-views-check: eco-final eco-timing
	$(MAKE) views-check $(ECO_VIEWS)

eco-views-doc:
	$(MAKE) views-doc $(ECO_VIEWS)

eco-views-spef: eco-final
	$(MAKE) views-spef $(ECO_VIEWS)

# hand-off views of release 1.3, from its ECO layout, with its own shift constraints, which time scan_en, and the
# layout tables of doc/integration.rst from them
ECO2_VIEWS = PNR_DIR=$(ECO2_PNR_DIR) VIEWS_DIR=$(ECO2_DIR)/views VIEWS_RECORD_NAME=kyllini_sde_eco2 VIEWS_DOC_CHECK=1 \
	VIEW_SDC_shift=$(ECO2_SDC_shift) HANDOFF_FREED_shift= VIEWS_TIMED_shift=scan_en -o $(ECO2_PNR_DIR)/final.odb

eco2-views: eco2-final
	$(MAKE) views $(ECO2_VIEWS)

eco2-views-check: eco2-final eco2-timing
	$(MAKE) views-check $(ECO2_VIEWS)

eco2-views-doc:
	$(MAKE) views-doc $(ECO2_VIEWS)

eco2-views-spef: eco2-final
	$(MAKE) views-spef $(ECO2_VIEWS)

# the own checks on the release 1.3 layout; its netlist and sources are those of release 1.1
eco2-checks: $(ECO2_PNR_DIR)/final.lef $(ECO2_PNR_DIR)/final.spef
	$(MAKE) -k checks PNR_DIR=$(ECO2_PNR_DIR) CHECKS_DIR=$(ECO2_DIR)/checks SCAN_DB=$(ECO2_PNR_DIR)/final.odb \
		RTL_FILES="$(ECO_RTL_FILES)" RESET_NETLIST=$(ECO_NETLIST) UTILIZATION_DEF=$(PNR_DIR)/2_4_scan_swap.def

# the cells that the release 1.3 ECO added, against the committed list
eco2-added-check: $(ECO2_PNR_DIR)/reports/eco_paths.rpt
	grep -v '^#' eco/scan_en.added.txt | diff - $(ECO2_PNR_DIR)/added_cells.txt || \
	  { echo "FAIL eco2: the added cells differ from eco/scan_en.added.txt"; exit 1; }
	@echo "PASS eco2: $$(wc -l < $(ECO2_PNR_DIR)/added_cells.txt) added cells as eco/scan_en.added.txt lists"

# make proofs on the patched sources, in a tree whose rtl/ and tb/ are the patched copies; formal/ is copied too,
# since its tasks reach the RTL and their run folders by relative paths
ECO_PROOFS_TREE = $(ECO_DIR)/proofs

eco-proofs: eco-sources
	rm -rf $(ECO_PROOFS_TREE)
	mkdir -p $(ECO_PROOFS_TREE)/build
	for entry in $(filter-out build formal rtl tb,$(wildcard *)); do ln -s $(CURDIR)/$$entry $(ECO_PROOFS_TREE)/$$entry; done
	cp -r formal $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_PROOFS_TREE)/
	$(MAKE) -C $(ECO_PROOFS_TREE) proofs

# the same on the sources of a revision built by tools/lp.mk (b1fix-proofs, lpfix-proofs), with its patches to the
# proofs' own files
.PHONY: lp-proofs
LP_FORMAL_PATCHES ?=

lp-proofs: lp-sources
	rm -rf $(LP_DIR)/proofs
	mkdir -p $(LP_DIR)/proofs/build
	for entry in $(filter-out build formal rtl tb,$(wildcard *)); do ln -s $(CURDIR)/$$entry $(LP_DIR)/proofs/$$entry; done
	cp -r formal $(LP_SRC)/rtl $(LP_SRC)/tb $(LP_DIR)/proofs/
	for change in $(LP_FORMAL_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(LP_DIR)/proofs < $$change || exit 1; \
	done
	$(MAKE) -C $(LP_DIR)/proofs proofs

# the own checks on the ECO layout; the floorplan, and so its utilization, is that of release 1.0
eco-checks: $(ECO_PNR_DIR)/final.lef $(ECO_PNR_DIR)/final.spef
	$(MAKE) -k checks PNR_DIR=$(ECO_PNR_DIR) CHECKS_DIR=$(ECO_DIR)/checks SCAN_DB=$(ECO_PNR_DIR)/final.odb \
		RTL_FILES="$(ECO_RTL_FILES)" RESET_NETLIST=$(ECO_NETLIST) UTILIZATION_DEF=$(PNR_DIR)/2_4_scan_swap.def

# hand-off views, and the reserved M7 bands open in their abstract
views: pnr-views
	$(MAKE) check-m7-bands BANDS_LEF=$(VIEWS_DIR)/kyllini_sde.lef

# LEF and GDS in KLayout, netlist, SPEF, Liberty and SDC in OpenSTA, one session a corner and mode
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check
VIEWS_RECORD_NAME ?= kyllini_sde
# the folder of the layout tables that doc/integration.rst includes, and the reset pins' bound (ps) that they share
VIEWS_DOC_OUT ?= doc/views
VIEWS_RESET_BOUND ?= 840
# an abstract whose outline and signal pins the views must keep (release 1.4: release 1.3's), and one whose
# pins the views must keep on the same edges and layers in the same order (release 1.5: release 1.3's)
VIEWS_SAME_PINS ?=
VIEWS_PIN_ORDER ?=
# ports whose budget in shift the readback judges in the netlist and in the Liberty view
VIEWS_TIMED_shift ?=

# The tables of doc/views are compared after a failed readback too, from the results that it wrote.
views-check: pnr-views pnr-timing
	status=0; \
	$(VIEWS_PYTHON) scripts/views_check.py --views $(VIEWS_DIR) --top $(DESIGN_NAME) --def $(PNR_DIR)/final.def \
		--tech-lef $(TECH_LEF) --reports $(PNR_DIR)/reports --runs runs --sources $(PNR_DIR)/views \
		--modes $(VIEW_MODES) --freed shift "$(HANDOFF_FREED_shift)" --timed shift "$(VIEWS_TIMED_shift)" $(foreach corner,$(VIEW_CORNERS),--libs $(corner) "$(VIEW_LIB_FILES_$(corner))") \
		--work $(VIEWS_CHECK_DIR) --threads $(CHECK_THREADS) --record-name $(VIEWS_RECORD_NAME) \
		$(if $(VIEWS_SAME_PINS),--same-pins $(VIEWS_SAME_PINS)) $(if $(VIEWS_PIN_ORDER),--pin-order $(VIEWS_PIN_ORDER)) || status=1; \
	$(if $(filter 1,$(VIEWS_DOC_CHECK)),$(PYTHON) scripts/views_doc.py --check $(VIEWS_DOC_ARGS) || status=1;) \
	exit $$status

# the hand-off SPEF against sign-off's extraction of the same layout, from a sign-off run's folder
SIGNOFF_SPEF ?= build/signoff/$(VIEWS_RECORD_NAME)/parasitics/SS.spef

views-spef: pnr-views
	$(PYTHON) scripts/spef_compare.py --spef $(VIEWS_DIR)/$(DESIGN_NAME).spef --reference $(SIGNOFF_SPEF)

# the layout's figures in doc/integration.rst: outline, pins, supplies, bands, insertion and port timing
VIEWS_DOC_ARGS = --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --def $(PNR_DIR)/final.def --top $(DESIGN_NAME) \
	--results $(VIEWS_CHECK_DIR)/results.json --out $(VIEWS_DOC_OUT) --reset-bound $(VIEWS_RESET_BOUND) \
	--arrivals $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(PNR_DIR)/arrivals/$(corner).$(mode).tsv))

views-doc:
	$(PYTHON) scripts/views_doc.py $(VIEWS_DOC_ARGS)

# placed cells by kind: synthesized logic, scan flops, clock tree, hold and repair buffers
cell-kinds:
	$(PYTHON) scripts/cell_kinds.py --def $(PNR_DIR)/final.def --netlist $(NETLIST)

clean:
	rm -rf build/*
