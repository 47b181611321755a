# ============================================================================
# formal.mk
# Formal proofs of the slices' surviving mutants
# ============================================================================

FORMAL     := $(BUILD)/mutant_formal
FORMAL_512 := $(BUILD)/mutant_formal_512

# Each slice's RTL with one sector stage in front
formal_rtl     = $(SLICE_RTL) rtl/tsf_sector_stage.sv tests/cases/mutants/tsf_sector_slice.sv
formal_512_rtl = $(SLICE_512_RTL) $(D512_SOURCE)/rtl/tsf_sector_stage.sv tests/cases/mutants/tsf_sector_slice.sv

# Job, task, expected verdict and time limit in seconds of each run
FORMAL_RUNS := emitter_marker_start:proof:PASS:600 \
               emitter_marker_start:bare:FAIL:300 \
               emitter_marker_start:early_marker:FAIL:300

FORMAL_512_RUNS  := $(FORMAL_RUNS)
FORMAL_512_QUICK := $(FORMAL_512_RUNS)

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# $(call formal_variant,DIR,MODULE,PATCH,NAME[,RENAMED]) writes DIR/rtl/NAME.sv,
# the copy of MODULE's file with PATCH applied and the module renamed
define formal_variant
	patch -s -o - $(1)/rtl/$(2).sv $(3) > $(1)/rtl/$(4).sv
	! cmp -s $(1)/rtl/$(2).sv $(1)/rtl/$(4).sv
	$(if $(5),sed -i 's/^module $(2) /module $(5) /' $(1)/rtl/$(4).sv)
	$(if $(5),grep -q '^module $(5) ' $(1)/rtl/$(4).sv)
endef

# The SRAM wrapper of each kind, by module name, from an RTL list
formal_sram = $(basename $(filter tsf_sram_$(1)%.sv,$(notdir $(2))))

# $(call formal_slice,TARGET,DIR,RTL,ADDR_BITS,RUNS) copies RTL and this
# folder into DIR, writes the slice's job and the bad inputs there, and runs
# every task of RUNS. Every run goes ahead, so that one failure does not hide
# the others.
define formal_slice
	[ $(words $(call formal_sram,2p,$(3))) = 1 ] && [ $(words $(call formal_sram,1p,$(3))) = 1 ] \
	  || { echo "$(1): the RTL list must hold one SRAM wrapper of each kind"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)/rtl
	cp $(3) $(2)/rtl/
	cp tests/formal/*.sv tests/formal/*.v $(2)/
	sed -e 's/@SRAM_2P@/$(call formal_sram,2p,$(3))/g' \
	    -e 's/@SRAM_1P@/$(call formal_sram,1p,$(3))/g' \
	    -e 's/@ADDR_BITS@/$(4)/g' \
	    tests/formal/emitter_marker_start.sby > $(2)/emitter_marker_start.sby
	! grep -n '@[A-Z0-9_]*@' $(2)/emitter_marker_start.sby
	$(call formal_variant,$(2),tsf_sector_stage,tests/formal/sector_stage_marker_early.patch,tsf_sector_stage_marker_early)
	cd $(2) && for run in $(5); do \
	  IFS=: read -r job task expect limit <<< "$$run"; \
	  $(CURDIR)/tests/formal/run_task.sh $$job $$task $$expect $$limit || true; \
	done | tee results.txt
	expected=$$(grep -c ' ok$$' $(2)/results.txt || true); \
	[ "$$expected" = $(words $(5)) ] \
	  || { echo "$(1): $$expected of $(words $(5)) runs ended as expected"; exit 1; }
	@echo "$(1): all $(words $(5)) runs ended as expected"
endef

# ----------------------------------------------------------------------------
# Release slice
# ----------------------------------------------------------------------------

.PHONY: mutant-formal
mutant-formal:
	$(call need_sources,tsf_slice,$(SLICE_RTL))
	$(call formal_slice,$@,$(FORMAL),$(formal_rtl),8,$(FORMAL_RUNS))

# ----------------------------------------------------------------------------
# 512-entry derivative
# ----------------------------------------------------------------------------

.PHONY: mutant-formal-512 mutant-formal-512-quick
mutant-formal-512-quick:
	$(MAKE) --no-print-directory mutant-formal-512 FORMAL_512_RUNS='$(FORMAL_512_QUICK)'

mutant-formal-512: d512-source
	$(call need_sources,tsf_slice_512,$(SLICE_512_RTL))
	$(call formal_slice,$@,$(FORMAL_512),$(formal_512_rtl),9,$(FORMAL_512_RUNS))
