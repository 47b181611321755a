# ============================================================================
# mutant_proof.mk
# Equivalence proof of a slice mutant against the design
# ============================================================================

# The mutant is a patch of one RTL file of the slice. Both slices are
# synthesized alike and compared from reset, netlist against netlist.
MUTANT_PATCH ?= tests/cases/mutants/search_mark_wait.patch
MUTANT_FILE  ?= rtl/tsf_search.sv
MUTANT_OUT   ?= $(BUILD)/mutant_proof

MUTANT_COPY   = $(MUTANT_OUT)/rtl/$(notdir $(MUTANT_FILE))
MUTANT_RTL    = $(patsubst $(MUTANT_FILE),$(MUTANT_COPY),$(SLICE_RTL))

.PHONY: mutant-proof
mutant-proof:
	$(call need_sources,tsf_slice,$(SLICE_RTL))
	$(if $(filter $(MUTANT_FILE),$(SLICE_RTL)),,$(error $(MUTANT_FILE) is not a source of the slice))
	rm -rf $(MUTANT_OUT)
	mkdir -p $(MUTANT_OUT)/rtl
	patch -s -o - $(MUTANT_FILE) $(MUTANT_PATCH) > $(MUTANT_COPY)
	! cmp -s $(MUTANT_FILE) $(MUTANT_COPY)
	$(call synthesize,tsf_slice,$(MUTANT_OUT)/design/1_synth.v,$(MUTANT_OUT)/design/synth,\
	  constraints/tsf_slice.func.sdc,,$(SLICE_RTL))
	$(call synthesize,tsf_slice,$(MUTANT_OUT)/mutant/1_synth.v,$(MUTANT_OUT)/mutant/synth,\
	  constraints/tsf_slice.func.sdc,,$(MUTANT_RTL))
	work=$$(realpath $(MUTANT_OUT))/equiv; \
	mkdir -p $$work/in; \
	cp $(MUTANT_OUT)/design/1_synth.v $$work/in/design.v; \
	cp $(MUTANT_OUT)/mutant/1_synth.v $$work/in/mutant.v; \
	sed -e "s|@TOP@|tsf_slice|g" -e "s|@RESET@|rst_n|" -e "s|@CLOCKS@|'clk'|" \
	    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
	    tools/eqcheck/mutant.yaml > $$work/job.yaml; \
	cd $$work && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }; \
	tail -n 1 run.log
