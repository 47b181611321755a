# ============================================================================
# tools.mk
# Commands of the synthesis, layout and equivalence tools
# ============================================================================

# ----------------------------------------------------------------------------
# Programs
# ----------------------------------------------------------------------------

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr
EQUIV_TOOL := eqcheck

# Layout tool commands that the flow's OpenROAD scripts reach through procs
PNR_HOOKS  := $(CURDIR)/tools/layout_hooks.tcl

# Stops a run early when a tool of the machine is missing
.PHONY: tools-present
tools-present:
	@for program in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) openroad signoff; do \
	  command -v $$program > /dev/null || { echo "$$program is not installed" >&2; exit 1; }; \
	done

# Part of every stamp, so a new tool build redoes its stages
TOOL_VERSIONS := $(shell $(SYNTH_TOOL) --version 2>&1; $(EQUIV_TOOL) --version 2>&1; $(PNR_TOOL) -version 2>&1)

# ----------------------------------------------------------------------------
# Libraries, slow corner
# ----------------------------------------------------------------------------

KIT_REF   := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# The 512-entry derivative's macros
SRAM_LIBS_512 := $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
                 $(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SLOW_LIBS_512 := $(firstword $(SLOW_LIBS)) $(SRAM_LIBS_512)

SYNTH_SCRIPTS := tools/synth.tcl tools/tools.mk
EQUIV_SCRIPTS := tools/eqcheck/synthesis.yaml tools/eqcheck/placement.yaml \
                 tools/eqcheck/drop_outputs.py tools/tools.mk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call synthesize,TOP,NETLIST,REPORT_DIR,SDC,BLACK_BOXES,SOURCES[,SRAM_LIBS])
define synthesize
	rm -rf $(3)
	mkdir -p $(3)
	$(if $(7),SRAM_LIBS='$(7)') $(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) $(4) $(foreach box,$(5),-blackbox $(box)) $(6) \
	  > $(3)/synth.log 2>&1 || { tail -n 30 $(3)/synth.log; exit 1; }
	grep -h '^Note: \[FLOW-040\]' $(3)/synth.log | sed 's/^Note: \[FLOW-040\] /estimate     /' >> $(3)/counts.txt
	cat $(3)/counts.txt
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The checker refuses a path through a link and inputs in its working folder,
# so it runs in the real folder with every input one folder below.
# $(call equivalence,TOP,WORK_DIR,NETLIST,STAGES,SOURCES,BLACK_BOXES,CLOCKS,JOB,DROPPED_OUTPUTS[,LIBS])
define equivalence
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH_TOOL) ref --top $(1) $(foreach box,$(6),--blackbox $(box)) $(addprefix --lib ,$(or $(10),$(SLOW_LIBS))) \
	  $(addprefix --remove-port ,$(9)) --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(5) \
	  > $(2)/ref.log 2>&1 || { tail -n 30 $(2)/ref.log; exit 1; }
	$(if $(9),python3 tools/eqcheck/drop_outputs.py $(3) $(2)/in/net.v $(1) $(9),cp $(3) $(2)/in/net.v)
	cp -r $(4) $(2)/in/stages
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/in/ref.findings; then golden_x=dont_care; fi; \
	sed -e "s|@TOP@|$(1)|g" -e "s|@GOLDEN_X@|$$golden_x|" \
	    -e "s|@LIBS@|$(subst $(space),$(comma) ,$(foreach lib,$(or $(10),$(SLOW_LIBS)),'$(lib)'))|" \
	    -e "s|@CLOCKS@|$(subst $(space),$(comma) ,$(foreach clock,$(7),'$(clock)'))|" \
	    tools/eqcheck/$(8).yaml > $(2)/job.yaml
	cd $(2) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	tail -n 1 $(2)/run.log
endef

comma := ,
empty :=
space := $(empty) $(empty)

# ----------------------------------------------------------------------------
# Hand-off read-back
# ----------------------------------------------------------------------------

# Timer warnings that do not fail a read-back: a constant that reaches a
# block's timing model, which the model cannot carry inside
PNR_TOLERATED_WARNINGS := STA-3793
