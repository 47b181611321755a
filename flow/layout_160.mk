# ============================================================================
# layout_160.mk
# Layout rules of the 160 MHz grade, both levels
# ============================================================================

# The grade runs the release's stage scripts on its own netlists, constraints
# and settings, in build folders of its own. The levels' modules keep their
# release names, so the views are named after the modules.

SLICE_160_OUT      := $(BUILD)/tsf_slice_160
TOP_160_OUT        := $(BUILD)/tsf_top_160
SLICE_160_NETLIST  ?= $(SLICE_160_OUT)/1_synth.v
TOP_160_NETLIST    ?= $(TOP_160_OUT)/1_synth.v
SLICE_160_SDC      := constraints/tsf_slice_160.func.sdc
TOP_160_SDC        := constraints/tsf_top_160.func.sdc

SLICE_160_SETTINGS := $(SLICE_SETTINGS) $(LAYOUT_DIR)/settings/tsf_slice_160.tcl
TOP_160_SETTINGS   := $(TOP_SETTINGS) $(LAYOUT_DIR)/settings/tsf_top_160.tcl
SLICE_160_COMMON   := $(call flow_files,load stage_checks reports) $(SLICE_160_SETTINGS) $(PNR_HOOKS)
TOP_160_COMMON     := $(call flow_files,load stage_checks reports) $(TOP_160_SETTINGS) $(PNR_HOOKS)

SLICE_160_FINAL    := $(SLICE_160_OUT)/6_final.def $(SLICE_160_OUT)/6_final.gds
TOP_160_FINAL      := $(TOP_160_OUT)/6_final.def $(TOP_160_OUT)/6_final.gds
SLICE_160_VIEWS    := $(SLICE_160_OUT)/tsf_slice.lef $(foreach corner,$(CORNERS),$(SLICE_160_OUT)/tsf_slice_$(corner).lib)

# $(call grade_spare_map,OUT,SETTINGS,STAGE)
define grade_spare_map
	PLATFORM_DIR=$(PLATFORM_DIR) python3 $(LAYOUT_DIR)/spare_map.py --def $(1)/$(3).def \
	  --lef $(STD_CELL_LEF) --settings $(2) --out $(1)/$(3)_spares.tsv | tee $(1)/$(3)_spares.txt
endef

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

$(SLICE_160_OUT)/2_floorplan.odb: $(SLICE_160_NETLIST) $(SLICE_160_SDC) $(SLICE_160_SETTINGS) $(PNR_HOOKS) \
    $(call flow_files,load floorplan die_slice macros scan_swap pdn_slice pins)
	$(call layout_stage,tsf_slice_160,floorplan,$(SLICE_160_NETLIST),$(SLICE_160_SDC),2_floorplan)
	$(call layout_picture,tsf_slice_160,2_floorplan,true,800)

$(SLICE_160_OUT)/3_place.odb: $(SLICE_160_OUT)/2_floorplan.odb $(SLICE_160_COMMON) \
    $(call flow_files,place spares scan_stitch) $(LAYOUT_DIR)/spare_map.py
	$(call layout_stage,tsf_slice_160,place,$(SLICE_160_NETLIST),$(SLICE_160_SDC),3_place)
	$(call grade_spare_map,$(SLICE_160_OUT),$(SLICE_160_SETTINGS),3_place)
	$(call layout_picture,tsf_slice_160,3_place,false,800)

$(SLICE_160_OUT)/3_place.def $(SLICE_160_OUT)/3_place.v: $(SLICE_160_OUT)/3_place.odb

$(SLICE_160_OUT)/4_cts.odb: $(SLICE_160_OUT)/3_place.odb $(call flow_files,cts sram_advance)
	$(call layout_stage,tsf_slice_160,cts,$(SLICE_160_NETLIST),$(SLICE_160_SDC),4_cts)

$(SLICE_160_OUT)/5_route.odb: $(SLICE_160_OUT)/4_cts.odb $(call flow_files,route detail)
	$(call layout_stage,tsf_slice_160,route,$(SLICE_160_NETLIST),$(SLICE_160_SDC),5_route)

$(SLICE_160_OUT)/5_repair.odb: $(SLICE_160_OUT)/5_route.odb $(call flow_files,route_repair)
	$(call layout_stage,tsf_slice_160,route_repair,$(SLICE_160_NETLIST),$(SLICE_160_SDC),5_repair)

$(SLICE_160_OUT)/6_final.odb: $(SLICE_160_OUT)/5_repair.odb $(call flow_files,finish) $(LAYOUT_DIR)/spare_map.py \
    $(LAYOUT_DIR)/settings/tsf_slice_fill.json
	$(call layout_stage,tsf_slice_160,finish,$(SLICE_160_NETLIST),$(SLICE_160_SDC),6_final)
	$(call grade_spare_map,$(SLICE_160_OUT),$(SLICE_160_SETTINGS),6_final)
	$(call layout_picture,tsf_slice_160,6_final,false,800)

$(SLICE_160_OUT)/6_final.def $(SLICE_160_OUT)/6_final.v: $(SLICE_160_OUT)/6_final.odb

$(SLICE_160_OUT)/6_final.gds: $(SLICE_160_OUT)/6_final.odb $(LAYOUT_DIR)/gds.py $(SLICE_160_SETTINGS)
	python3 $(LAYOUT_DIR)/gds.py --def $(SLICE_160_OUT)/6_final.def --top tsf_slice --out $@ \
	  --map $(STREAM_MAP) --lef $(TECH_LEF) $(STD_CELL_LEF) --gds $(STD_CELL_GDS) --macro-dir $(SRAM_VIEWS) \
	  > $(SLICE_160_OUT)/logs/6_final_gds.log 2>&1 || { tail -n 30 $(SLICE_160_OUT)/logs/6_final_gds.log; exit 1; }
	tail -n 1 $(SLICE_160_OUT)/logs/6_final_gds.log

# One session a corner, as for the release's slice
$(SLICE_160_OUT)/tsf_slice_%.lib: $(SLICE_160_OUT)/6_final.odb $(call flow_files,abstract)
	$(call layout_stage,tsf_slice_160,abstract,$(SLICE_160_NETLIST),$(SLICE_160_SDC),abstract_$*,CORNER=$*)

$(SLICE_160_OUT)/tsf_slice.lef: $(SLICE_160_OUT)/tsf_slice_$(firstword $(CORNERS)).lib

.PHONY: floorplan-slice-160 place-slice-160 cts-slice-160 route-slice-160 repair-slice-160 final-slice-160 \
        gds-slice-160 abstract-slice-160
floorplan-slice-160: $(SLICE_160_OUT)/2_floorplan.odb
place-slice-160: $(SLICE_160_OUT)/3_place.odb
cts-slice-160: $(SLICE_160_OUT)/4_cts.odb
route-slice-160: $(SLICE_160_OUT)/5_route.odb
repair-slice-160: $(SLICE_160_OUT)/5_repair.odb
final-slice-160: $(SLICE_160_OUT)/6_final.odb
gds-slice-160: $(SLICE_160_OUT)/6_final.gds
abstract-slice-160: $(SLICE_160_VIEWS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(TOP_160_OUT)/2_floorplan.odb: $(TOP_160_NETLIST) $(TOP_160_SDC) $(SLICE_160_VIEWS) $(TOP_160_SETTINGS) $(PNR_HOOKS) \
    $(call flow_files,load floorplan die_top fences_top macros scan_swap pdn_top pins)
	$(call layout_stage,tsf_top_160,floorplan,$(TOP_160_NETLIST),$(TOP_160_SDC),2_floorplan)
	$(call layout_picture,tsf_top_160,2_floorplan,true,2000)

$(TOP_160_OUT)/3_place.odb: $(TOP_160_OUT)/2_floorplan.odb $(TOP_160_COMMON) $(SLICE_160_OUT)/6_final.v \
    $(call flow_files,place spares scan_stitch place_top) $(LAYOUT_DIR)/spare_map.py
	$(call layout_stage,tsf_top_160,place,$(TOP_160_NETLIST),$(TOP_160_SDC),3_place)
	$(call layout_stage,tsf_top_160,place_top,$(TOP_160_NETLIST),$(TOP_160_SDC),3_place_top)
	$(call grade_spare_map,$(TOP_160_OUT),$(TOP_160_SETTINGS),3_place)
	$(call layout_picture,tsf_top_160,3_place,false,2000)

$(TOP_160_OUT)/3_place.def $(TOP_160_OUT)/3_place.v: $(TOP_160_OUT)/3_place.odb

$(TOP_160_OUT)/4_cts.odb: $(TOP_160_OUT)/3_place.odb $(call flow_files,cts_top clock_trunk antenna_top)
	$(call layout_stage,tsf_top_160,cts_top,$(TOP_160_NETLIST),$(TOP_160_SDC),4_cts)
	$(call layout_picture,tsf_top_160,4_cts,false,2000)

$(TOP_160_OUT)/5_route.odb: $(TOP_160_OUT)/4_cts.odb $(call flow_files,route detail)
	$(call layout_stage,tsf_top_160,route,$(TOP_160_NETLIST),$(TOP_160_SDC),5_route)

$(TOP_160_OUT)/5_repair.odb: $(TOP_160_OUT)/5_route.odb $(call flow_files,route_repair)
	$(call layout_stage,tsf_top_160,route_repair,$(TOP_160_NETLIST),$(TOP_160_SDC),5_repair)

$(TOP_160_OUT)/6_final.odb: $(TOP_160_OUT)/5_repair.odb $(call flow_files,finish) $(LAYOUT_DIR)/spare_map.py \
    $(LAYOUT_DIR)/settings/tsf_top_fill.json
	$(call layout_stage,tsf_top_160,finish,$(TOP_160_NETLIST),$(TOP_160_SDC),6_final)
	$(call grade_spare_map,$(TOP_160_OUT),$(TOP_160_SETTINGS),6_final)
	$(call layout_picture,tsf_top_160,6_final,false,2000)

$(TOP_160_OUT)/6_final.def $(TOP_160_OUT)/6_final.v: $(TOP_160_OUT)/6_final.odb

# The grade's slice goes into the grade's top, linked under one stem as for
# the release.
$(TOP_160_OUT)/6_final.gds: $(TOP_160_OUT)/6_final.odb $(LAYOUT_DIR)/gds.py $(SLICE_160_OUT)/6_final.gds $(SLICE_160_VIEWS)
	mkdir -p $(TOP_160_OUT)/blocks $(TOP_160_OUT)/logs
	ln -sf $(abspath $(SLICE_160_OUT)/tsf_slice.lef) $(TOP_160_OUT)/blocks/tsf_slice.lef
	ln -sf $(abspath $(SLICE_160_OUT)/6_final.gds) $(TOP_160_OUT)/blocks/tsf_slice.gds
	python3 $(LAYOUT_DIR)/gds.py --def $(TOP_160_OUT)/6_final.def --top tsf_top --out $@ \
	  --map $(STREAM_MAP) --lef $(TECH_LEF) $(STD_CELL_LEF) --gds $(STD_CELL_GDS) --macro-dir $(SRAM_VIEWS) \
	  --block $(abspath $(TOP_160_OUT)/blocks)/tsf_slice > $(TOP_160_OUT)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 30 $(TOP_160_OUT)/logs/6_final_gds.log; exit 1; }
	tail -n 1 $(TOP_160_OUT)/logs/6_final_gds.log

.PHONY: floorplan-top-160 place-top-160 cts-top-160 route-top-160 repair-top-160 final-top-160 gds-top-160
floorplan-top-160: $(TOP_160_OUT)/2_floorplan.odb
place-top-160: $(TOP_160_OUT)/3_place.odb
cts-top-160: $(TOP_160_OUT)/4_cts.odb
route-top-160: $(TOP_160_OUT)/5_route.odb
repair-top-160: $(TOP_160_OUT)/5_repair.odb
final-top-160: $(TOP_160_OUT)/6_final.odb
gds-top-160: $(TOP_160_OUT)/6_final.gds

# ----------------------------------------------------------------------------
# SRAM clock advance report
# ----------------------------------------------------------------------------

# Each SRAM clock pin's advance against its read-data registers, and the
# worst read and input slack of its port, at the slow corner in func and
# bist. The parasitics are sign-off's own where its run has left them.
SRAM_REPORT_SPEF ?= $(firstword $(wildcard $(BUILD)/signoff/tsf_slice_160/parasitics/slow_1p08V_125C.spef) \
                      $(SLICE_160_OUT)/6_final_slow.spef)

# $(call sram_report,MODE)
define sram_report
	$(call layout_stage,tsf_slice_160,sram_report,$(SLICE_160_NETLIST),constraints/tsf_slice_160.$(1).sdc,sram_report_$(1),\
	  CORNER=slow SPEF=$(abspath $(SRAM_REPORT_SPEF)) REPORT=$(abspath $(SLICE_160_OUT))/6_final_sram_$(1).txt)
	cat $(SLICE_160_OUT)/6_final_sram_$(1).txt
endef

.PHONY: sram-report-160
sram-report-160: $(SLICE_160_OUT)/6_final.odb
	$(call sram_report,func)
	$(call sram_report,bist)
