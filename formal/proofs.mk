# property checks and side-by-side mutant benches, outside CI
FORMAL_DIR := build/formal
FORMAL_COPIES := $(FORMAL_DIR)/src

PROOF_TASKS := slice:hold slice:hold_no_wait slice:hold_no_match \
	slice:rules slice:rules_cover slice:rules_off_cell \
	splat:prove splat:no_clear splat:done_idle

PROOF_COPIES := $(addprefix $(FORMAL_COPIES)/, slice_no_wait.sv slice_no_match.sv slice_off_cell.sv \
	tile_control_no_clear.sv splat_merge_done_idle.sv blur.sv)

.PHONY: proofs property-checks

proofs: property-checks lockstep

# Each copy must differ from its source in exactly one line, so that an RTL
# edit that moves the text fails here instead of giving an unchanged copy.
define proof_copy
	@mkdir -p $(@D)
	sed -f $(word 2,$^) $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" = 1 || { echo "$@: edit $(word 2,$^) did not apply"; rm -f $@; exit 1; }
endef

$(FORMAL_COPIES)/slice_%.sv: rtl/slice.sv formal/edits/slice_%.sed
	$(proof_copy)

$(FORMAL_COPIES)/tile_control_%.sv: rtl/tile_control.sv formal/edits/tile_control_%.sed
	$(proof_copy)

$(FORMAL_COPIES)/splat_merge_%.sv: rtl/splat_merge.sv formal/edits/splat_merge_%.sed
	$(proof_copy)

# the parser lacks $$onehot0, so blur is read with its check written as a count
$(FORMAL_COPIES)/blur.sv: rtl/blur.sv formal/edits/blur.sed
	$(proof_copy)

# every task runs, and the target fails if any ends other than expected
property-checks: $(PROOF_COPIES)
	@failed=0; \
	for job in $(PROOF_TASKS); do \
	  file=$${job%%:*}; task=$${job#*:}; run=$(FORMAL_DIR)/$${file}_$$task; \
	  start=$$(date +%s); \
	  (cd formal && sby -f -d ../$$run $$file.sby $$task > /dev/null 2>&1) || failed=1; \
	  result="$$(grep -o 'DONE (.*)' $$run/logfile.txt 2>/dev/null)" || { result='no result'; failed=1; }; \
	  printf '%-26s %-22s %5d s\n' $${file}_$$task "$$result" $$(( $$(date +%s) - start )); \
	done; \
	if [ $$failed = 0 ]; then echo "PROOFS PASS"; else echo "PROOFS FAIL"; exit 1; fi

# side-by-side copies: the top and one unit renamed, the unit with one edit
LOCKSTEP_DIR := build/lockstep
LOCKSTEP_MUTANTS := slice_head_record_high tile_control_blur_first slice_off_cell
LOCKSTEP_COPIES := $(addprefix $(LOCKSTEP_DIR)/, $(addsuffix /mutant.sv, $(LOCKSTEP_MUTANTS)))

lockstep_unit = $(if $(filter slice_%,$(1)),slice,tile_control)

$(LOCKSTEP_DIR)/%/mutant.sv: formal/edits/%.sed rtl/kyllini_sde.sv rtl/slice.sv rtl/tile_control.sv
	@mkdir -p $(@D)
	sed -e 's/^module kyllini_sde #(/module kyllini_sde_mutant #(/' \
	    -e 's/^  $(call lockstep_unit,$*) $(call lockstep_unit,$*) (/  $(call lockstep_unit,$*)_mutant $(call lockstep_unit,$*) (/' \
	    rtl/kyllini_sde.sv > $(@D)/top.sv
	sed -e 's/^module $(call lockstep_unit,$*) (/module $(call lockstep_unit,$*)_mutant (/' -f $< \
	    rtl/$(call lockstep_unit,$*).sv > $(@D)/unit.sv
	@test "$$(diff rtl/kyllini_sde.sv $(@D)/top.sv | grep -c '^>')" = 2 \
	    && test "$$(diff rtl/$(call lockstep_unit,$*).sv $(@D)/unit.sv | grep -c '^>')" = 2 \
	    || { echo "$@: renames or edit $< did not apply"; exit 1; }
	cat $(@D)/top.sv $(@D)/unit.sv > $@
