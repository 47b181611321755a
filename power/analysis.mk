# ============================================================================
# analysis.mk
# Workload power breakdown and hold shares
# ============================================================================

ifndef check_simulation
include tools/checks.mk
endif

# A sign-off folder and the layout that it signed off, for each level
POWER_SLICE_SIGNOFF  ?= $(BUILD)/signoff/tsf_slice
POWER_TOP_SIGNOFF    ?= $(BUILD)/signoff/tsf_top
POWER_SLICE_LAYOUT   ?= $(BUILD)/tsf_slice
POWER_TOP_LAYOUT     ?= $(BUILD)/tsf_top
POWER_ANALYSIS_OUT   ?= $(BUILD)/power_analysis

POWER_KIT        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_SRAM_LIBS  := $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
                    $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
POWER_SIM_MODELS := $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(POWER_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                    $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
                    $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                    $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                    $(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Revision 2's sources and the locked bench, with the probe bound in from
# its own file
POWER_SIM_FILES := $(POWER_SIM_MODELS) $(call design_files,tsf_top_eco1) $(ECO_SOURCE)/tb/tsf_tb.sv \
                   power/tsf_power_probe.sv

.PHONY: power-analysis
power-analysis: $(ECO_SOURCE)/patched
	for file in $(POWER_SLICE_SIGNOFF)/power/instances.tsv $(POWER_SLICE_SIGNOFF)/report.json \
	    $(POWER_TOP_SIGNOFF)/power/instances.tsv $(POWER_TOP_SIGNOFF)/report.json \
	    $(POWER_SLICE_LAYOUT)/6_final.v $(POWER_TOP_LAYOUT)/6_final.v $(POWER_SRAM_LIBS); do \
	  test -s $$file || { echo "power-analysis: FAIL, missing $$file"; exit 1; }; \
	done
	rm -rf $(POWER_ANALYSIS_OUT)
	mkdir -p $(POWER_ANALYSIS_OUT)

# breakdown of each level
	python3 power/breakdown.py $(POWER_SLICE_SIGNOFF) $(POWER_SLICE_LAYOUT)/6_final.v \
	  --tsv $(POWER_ANALYSIS_OUT)/slice > $(POWER_ANALYSIS_OUT)/slice.txt
	python3 power/breakdown.py $(POWER_TOP_SIGNOFF) $(POWER_TOP_LAYOUT)/6_final.v \
	  --block tsf_slice=$(POWER_SLICE_SIGNOFF)/report.json \
	  --tsv $(POWER_ANALYSIS_OUT)/top > $(POWER_ANALYSIS_OUT)/top.txt

# workload run with the probe, then the shares
	$(call check_simulation,tsf_tb,$(POWER_SIM_FILES),\
	  $(call check_define,CASE_DIR='"$(ECO_SOURCE)/tests/cases"') +test=workload \
	  +power_probe=$(POWER_ANALYSIS_OUT)/probe.txt) > $(POWER_ANALYSIS_OUT)/workload.log 2>&1 \
	  || { tail -n 20 $(POWER_ANALYSIS_OUT)/workload.log; echo "power-analysis: FAIL, the workload run"; exit 1; }
	python3 power/hold_share.py $(POWER_ANALYSIS_OUT)/workload.log $(POWER_ANALYSIS_OUT)/probe.txt \
	  --slice-groups $(POWER_ANALYSIS_OUT)/slice/groups.tsv --top-groups $(POWER_ANALYSIS_OUT)/top/groups.tsv \
	  --slice-leaves $(POWER_ANALYSIS_OUT)/slice/leaves.tsv --top-leaves $(POWER_ANALYSIS_OUT)/top/leaves.tsv \
	  --slice-units $(POWER_ANALYSIS_OUT)/slice/units.tsv $(addprefix --sram-lib ,$(POWER_SRAM_LIBS)) \
	  --tsv $(POWER_ANALYSIS_OUT)/shares > $(POWER_ANALYSIS_OUT)/shares.txt
	grep -h ': PASS' $(POWER_ANALYSIS_OUT)/slice.txt $(POWER_ANALYSIS_OUT)/top.txt $(POWER_ANALYSIS_OUT)/shares.txt
	echo "power-analysis: PASS, tables in $(POWER_ANALYSIS_OUT)"
