# ============================================================================
# mutant_proof.mk
# Equivalence proof of a slice mutant against the design
# ============================================================================

# The mutant is a patch of one RTL file of the slice. Both slices are
# synthesized alike and compared from reset, netlist against netlist.
# MUTANT_SOURCES names another build's slice sources, and MUTANT_CONSTANTS
# holds inputs through the run (such as "scan_en: 0, test_mode: 0" for a
# mutant of a clock gate's enable). MUTANT_TOP compares a module around the
# slice instead, such as the slice behind its distributor stage.
MUTANT_TOP       ?= tsf_slice
MUTANT_PATCH     ?= tests/cases/mutants/search_mark_wait.patch
MUTANT_FILE      ?= rtl/tsf_search.sv
MUTANT_SOURCES   ?= $(SLICE_RTL)
MUTANT_CONSTANTS ?=
MUTANT_OUT       ?= $(BUILD)/mutant_proof
# Another build's SRAM Liberty (MUTANT_SRAM_LIBS), with the full list for
# the proof (MUTANT_LIBS)
MUTANT_SRAM_LIBS ?=
MUTANT_LIBS      ?= $(SLOW_LIBS)

MUTANT_COPY   = $(MUTANT_OUT)/rtl/$(notdir $(MUTANT_FILE))
MUTANT_RTL    = $(patsubst $(MUTANT_FILE),$(MUTANT_COPY),$(MUTANT_SOURCES))

.PHONY: mutant-proof
# Both netlists are built alike, so a proof takes the shorter synthesis run.
mutant-proof: export SYNTH_EFFORT = medium
mutant-proof:
	$(call need_sources,tsf_slice,$(MUTANT_SOURCES))
	$(if $(filter $(MUTANT_FILE),$(MUTANT_SOURCES)),,$(error $(MUTANT_FILE) is not a source of the slice))
	rm -rf $(MUTANT_OUT)
	mkdir -p $(MUTANT_OUT)/rtl
	patch -s -o - $(MUTANT_FILE) $(MUTANT_PATCH) > $(MUTANT_COPY)
	! cmp -s $(MUTANT_FILE) $(MUTANT_COPY)
	$(call synthesize,$(MUTANT_TOP),$(MUTANT_OUT)/design/1_synth.v,$(MUTANT_OUT)/design/synth,\
	  constraints/tsf_slice.func.sdc,,$(MUTANT_SOURCES),$(MUTANT_SRAM_LIBS))
	$(call synthesize,$(MUTANT_TOP),$(MUTANT_OUT)/mutant/1_synth.v,$(MUTANT_OUT)/mutant/synth,\
	  constraints/tsf_slice.func.sdc,,$(MUTANT_RTL),$(MUTANT_SRAM_LIBS))
	work=$$(realpath $(MUTANT_OUT))/equiv; \
	mkdir -p $$work/in; \
	cp $(MUTANT_OUT)/design/1_synth.v $$work/in/design.v; \
	cp $(MUTANT_OUT)/mutant/1_synth.v $$work/in/mutant.v; \
	sed -e "s|@TOP@|$(MUTANT_TOP)|g" -e "s|@RESET@|rst_n|" -e "s|@CLOCKS@|'clk'|" -e "s|@CONSTANTS@|$(MUTANT_CONSTANTS)|" \
	    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(MUTANT_LIBS),'$(lib)'))|" \
	    tools/eqcheck/mutant.yaml > $$work/job.yaml; \
	cd $$work && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }; \
	tail -n 1 run.log
