SHELL := /bin/bash
.DEFAULT_GOAL := help

CONFIG := signoff/kyllini_sde.toml
VECTORS := build/vectors
PYTHON ?= python3

include tools/tools.mk
include tools/pnr.mk
include tools/checks.mk
include formal/proofs.mk
include tools/lockstep.mk

.PHONY: cell-kinds help vectors model-test bench lint ci early placed-check signoff views views-check views-doc clean

help:
	@echo "make vectors      reference-model vectors for the testbench"
	@echo "make model-test   unit tests of the reference model"
	@echo "make bench        sign-off checks lock, design, bench and mutants"
	@echo "make synth        synthesis to build/synth"
	@echo "make eqcheck      equivalence of the synthesized netlist with the RTL"
	@echo "make pnr-place    floorplan, power grid, scan and placement to build/pnr"
	@echo "make proofs       property checks and side-by-side mutant benches (not in CI)"
	@echo "make ci           what CI runs"
	@echo "make signoff      every level from RTL to GDS, then the sign-off command"
	@echo "make views        hand-off views of the final layout to build/views"
	@echo "make views-check  every view read back in fresh sessions and compared with the flow's reports"
	@echo "make views-doc    tables of doc/views from the views and their readback"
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

ci: model-test bench synth eqcheck pnr-place pnr-gate early placed-check

# every result from a clean checkout: layout to GDS, the sign-off command, then the project's own checks.
# The own checks run after a failing verdict too, so that one run lists every miss; the target fails
# unless the verdict is SIGNOFF PASS and every own check passed.
SIGNOFF_REPORT = build/signoff/kyllini_sde/report.json
# --release for the release run
SIGNOFF_ARGS ?=

signoff: vectors
	$(MAKE) synth
	$(MAKE) pnr-final pnr-timing pnr-layout-image
	rm -f $(SIGNOFF_REPORT)
	signoff run $(CONFIG) -j 8 $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) -k checks SCAN_DB=$(PNR_DIR)/final.odb; checks=$$?; \
	verdict=$$($(PYTHON) -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(SIGNOFF_REPORT)); \
	echo "make signoff: verdict $${verdict:-missing in $(SIGNOFF_REPORT)}, sign-off exit $$status, own checks exit $$checks"; \
	test "$$verdict" = PASS -a $$status -eq 0 -a $$checks -eq 0

# hand-off views, and the reserved M7 bands open in their abstract
views: pnr-views
	$(MAKE) check-m7-bands BANDS_LEF=$(VIEWS_DIR)/kyllini_sde.lef

# LEF and GDS in KLayout, netlist, SPEF, Liberty and SDC in OpenSTA, one session a corner and mode
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
VIEWS_CHECK_DIR = $(VIEWS_DIR)/check

views-check: pnr-views pnr-timing
	$(VIEWS_PYTHON) scripts/views_check.py --views $(VIEWS_DIR) --top $(DESIGN_NAME) --def $(PNR_DIR)/final.def \
		--tech-lef $(TECH_LEF) --reports $(PNR_DIR)/reports --runs runs --constraints constraints \
		--modes $(VIEW_MODES) $(foreach corner,$(VIEW_CORNERS),--libs $(corner) "$(VIEW_LIB_FILES_$(corner))") \
		--work $(VIEWS_CHECK_DIR) --threads $(CHECK_THREADS)
	$(PYTHON) scripts/views_doc.py --check $(VIEWS_DOC_ARGS)

# the layout's figures in doc/integration.rst: outline, pins, supplies, bands, insertion and port timing
VIEWS_DOC_ARGS = --lef $(VIEWS_DIR)/$(DESIGN_NAME).lef --def $(PNR_DIR)/final.def --top $(DESIGN_NAME) \
	--results $(VIEWS_CHECK_DIR)/results.json --out doc/views \
	--arrivals $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(PNR_DIR)/arrivals/$(corner).$(mode).tsv))

views-doc:
	$(PYTHON) scripts/views_doc.py $(VIEWS_DOC_ARGS)

# placed cells by kind: synthesized logic, scan flops, clock tree, hold and repair buffers
cell-kinds:
	$(PYTHON) scripts/cell_kinds.py --def $(PNR_DIR)/final.def --netlist $(NETLIST)

clean:
	rm -rf build/*
