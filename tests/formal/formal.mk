# ============================================================================
# formal.mk
# Formal proofs of the 512-entry slice's surviving mutants
# ============================================================================

FORMAL_512 := $(BUILD)/mutant_formal_512

# The slice's RTL from the derivative's copy, with one sector stage in front
formal_512_rtl = $(SLICE_512_RTL) $(D512_SOURCE)/rtl/tsf_sector_stage.sv tests/cases/mutants/tsf_sector_slice.sv

# $(call formal_variant,MODULE,PATCH,NAME[,RENAMED]) writes rtl/NAME.sv, the
# copy of MODULE's file with PATCH applied and the module renamed
define formal_variant
	patch -s -o - $(FORMAL_512)/rtl/$(1).sv $(2) > $(FORMAL_512)/rtl/$(3).sv
	! cmp -s $(FORMAL_512)/rtl/$(1).sv $(FORMAL_512)/rtl/$(3).sv
	$(if $(4),sed -i 's/^module $(1) /module $(4) /' $(FORMAL_512)/rtl/$(3).sv)
	$(if $(4),grep -q '^module $(4) ' $(FORMAL_512)/rtl/$(3).sv)
endef

# Job, task, expected verdict and time limit in seconds of each run
FORMAL_512_RUNS := emitter_marker_start:proof:PASS:600 \
                   emitter_marker_start:bare:FAIL:300 \
                   emitter_marker_start:early_marker:FAIL:300

FORMAL_512_QUICK := $(FORMAL_512_RUNS)

.PHONY: mutant-formal-512 mutant-formal-512-quick
mutant-formal-512-quick:
	$(MAKE) --no-print-directory mutant-formal-512 FORMAL_512_RUNS='$(FORMAL_512_QUICK)'

mutant-formal-512: d512-source
	$(call need_sources,tsf_slice_512,$(SLICE_512_RTL))
	rm -rf $(FORMAL_512)
	mkdir -p $(FORMAL_512)/rtl
	cp $(formal_512_rtl) $(FORMAL_512)/rtl/
	cp tests/formal/emitter_marker_start.sby tests/formal/*.sv tests/formal/*.v $(FORMAL_512)/

# mutants, renamed to sit beside the design, and the bad inputs
	$(call formal_variant,tsf_sector_stage,tests/formal/sector_stage_marker_early.patch,tsf_sector_stage_marker_early)

# Every run goes ahead, so that one failure does not hide the others.
	cd $(FORMAL_512) && for run in $(FORMAL_512_RUNS); do \
	  IFS=: read -r job task expect limit <<< "$$run"; \
	  $(CURDIR)/tests/formal/run_task.sh $$job $$task $$expect $$limit || true; \
	done | tee results.txt
	expected=$$(grep -c ' ok$$' $(FORMAL_512)/results.txt || true); \
	[ "$$expected" = $(words $(FORMAL_512_RUNS)) ] \
	  || { echo "mutant-formal-512: $$expected of $(words $(FORMAL_512_RUNS)) runs ended as expected"; exit 1; }
	@echo "mutant-formal-512: all $(words $(FORMAL_512_RUNS)) runs ended as expected"
