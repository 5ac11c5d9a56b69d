# side-by-side benches of the design and a mutant copy, in the simulator; make proofs runs them

LOCKSTEP_THREADS ?= 2
LOCKSTEP_SEEDS ?= 1 2 3 4 5 6 7 8
LOCKSTEP_TILES ?= 16
LOCKSTEP_SIMULATE = poppy sim -nospecify --threads $(LOCKSTEP_THREADS) --seed 1 $(CELL_MODELS) \
    tb/lockstep_tb.sv $(RTL_FILES) $(MACRO_MODELS) --top lockstep_tb

.PHONY: lockstep

# Mutants 90 and 95 must match the design at every output in every cycle. The
# copy with head_record decoded from cell 0 must differ, which shows that the
# bench sees a difference.
lockstep: $(LOCKSTEP_COPIES)
	@failed=0; \
	for mutant in slice_head_record_high tile_control_blur_first; do \
	  for seed in $(LOCKSTEP_SEEDS); do \
	    log=$(LOCKSTEP_DIR)/$$mutant/seed$$seed.log; \
	    $(LOCKSTEP_SIMULATE) $(LOCKSTEP_DIR)/$$mutant/mutant.sv +seed=$$seed +tiles=$(LOCKSTEP_TILES) \
	      +pixel_gap=$$(( seed % 4 * 3 )) +guide_gap=$$(( seed * 5 % 4 * 3 )) +sink_gap=$$(( seed * 3 % 5 * 3 )) \
	      +tail=$$(( seed % 3 == 0 ? 12 : 30 )) +iterations=$$(( seed % 4 == 1 ? 1 : (seed % 4 == 2 ? 3 : 8) )) \
	      > $$log 2>&1; \
	    grep -q "^LOCKSTEP PASS" $$log || failed=1; \
	    printf '%-26s %s\n' $$mutant "$$(grep -h '^LOCKSTEP' $$log | head -1 || echo "no result in $$log")"; \
	  done; \
	done; \
	log=$(LOCKSTEP_DIR)/slice_off_cell/seed1.log; \
	$(LOCKSTEP_SIMULATE) $(LOCKSTEP_DIR)/slice_off_cell/mutant.sv +seed=1 +tiles=2 > $$log 2>&1; \
	grep -q "^LOCKSTEP FAIL .* [1-9][0-9]* mismatches" $$log || failed=1; \
	printf '%-26s %s (a difference is expected)\n' slice_off_cell "$$(grep -h '^LOCKSTEP' $$log | head -1 || echo "no result in $$log")"; \
	if [ $$failed = 0 ]; then echo "LOCKSTEP PASS"; else echo "LOCKSTEP FAIL"; exit 1; fi
