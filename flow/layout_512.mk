# ============================================================================
# layout_512.mk
# Layout rules of the 512-entry derivative, both levels
# ============================================================================

# The derivative runs the release's stage scripts on its own netlists and
# settings, with the release's constraints, in build folders of its own. The
# levels' modules keep their release names, so the views are named after the
# modules. The spare map's rule is the grade's (layout_160.mk).

SLICE_512_OUT      := $(BUILD)/tsf_slice_512
TOP_512_OUT        := $(BUILD)/tsf_top_512
SLICE_512_NETLIST  ?= $(SLICE_512_OUT)/1_synth.v
TOP_512_NETLIST    ?= $(TOP_512_OUT)/1_synth.v
SLICE_512_SDC      := constraints/tsf_slice.func.sdc
TOP_512_SDC        := constraints/tsf_top.func.sdc

SLICE_512_SETTINGS := $(SLICE_SETTINGS) $(LAYOUT_DIR)/settings/tsf_slice_512.tcl
TOP_512_SETTINGS   := $(TOP_SETTINGS) $(LAYOUT_DIR)/settings/tsf_top_512.tcl
SLICE_512_COMMON   := $(call flow_files,load stage_checks reports) $(SLICE_512_SETTINGS) $(PNR_HOOKS)
TOP_512_COMMON     := $(call flow_files,load stage_checks reports) $(TOP_512_SETTINGS) $(PNR_HOOKS)

SLICE_512_FINAL    := $(SLICE_512_OUT)/6_final.def $(SLICE_512_OUT)/6_final.gds
TOP_512_FINAL      := $(TOP_512_OUT)/6_final.def $(TOP_512_OUT)/6_final.gds
SLICE_512_VIEWS    := $(SLICE_512_OUT)/tsf_slice.lef $(foreach corner,$(CORNERS),$(SLICE_512_OUT)/tsf_slice_$(corner).lib)

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

$(SLICE_512_OUT)/2_floorplan.odb: $(SLICE_512_NETLIST) $(SLICE_512_SDC) $(SLICE_512_SETTINGS) $(PNR_HOOKS) \
    $(call flow_files,load floorplan die_slice macros scan_swap pdn_slice pins)
	$(call layout_stage,tsf_slice_512,floorplan,$(SLICE_512_NETLIST),$(SLICE_512_SDC),2_floorplan)
	$(call layout_picture,tsf_slice_512,2_floorplan,true,800)

$(SLICE_512_OUT)/3_place.odb: $(SLICE_512_OUT)/2_floorplan.odb $(SLICE_512_COMMON) \
    $(call flow_files,place spares scan_stitch) $(LAYOUT_DIR)/spare_map.py
	$(call layout_stage,tsf_slice_512,place,$(SLICE_512_NETLIST),$(SLICE_512_SDC),3_place)
	$(call grade_spare_map,$(SLICE_512_OUT),$(SLICE_512_SETTINGS),3_place)
	$(call layout_picture,tsf_slice_512,3_place,false,800)

$(SLICE_512_OUT)/3_place.def $(SLICE_512_OUT)/3_place.v: $(SLICE_512_OUT)/3_place.odb

$(SLICE_512_OUT)/4_cts.odb: $(SLICE_512_OUT)/3_place.odb $(SLICE_512_SETTINGS) \
    $(call flow_files,cts clock_reach clock_leaves buffer_recovery sram_advance)
	$(call layout_stage,tsf_slice_512,cts,$(SLICE_512_NETLIST),$(SLICE_512_SDC),4_cts)

$(SLICE_512_OUT)/5_route.odb: $(SLICE_512_OUT)/4_cts.odb $(call flow_files,route detail)
	$(call layout_stage,tsf_slice_512,route,$(SLICE_512_NETLIST),$(SLICE_512_SDC),5_route)

$(SLICE_512_OUT)/5_repair.odb: $(SLICE_512_OUT)/5_route.odb $(call flow_files,route_repair)
	$(call layout_stage,tsf_slice_512,route_repair,$(SLICE_512_NETLIST),$(SLICE_512_SDC),5_repair)

$(SLICE_512_OUT)/6_final.odb: $(SLICE_512_OUT)/5_repair.odb $(call flow_files,finish) $(LAYOUT_DIR)/spare_map.py \
    $(LAYOUT_DIR)/settings/tsf_slice_fill.json
	$(call layout_stage,tsf_slice_512,finish,$(SLICE_512_NETLIST),$(SLICE_512_SDC),6_final)
	$(call grade_spare_map,$(SLICE_512_OUT),$(SLICE_512_SETTINGS),6_final)
	$(call layout_picture,tsf_slice_512,6_final,false,800)

$(SLICE_512_OUT)/6_final.def $(SLICE_512_OUT)/6_final.v: $(SLICE_512_OUT)/6_final.odb

$(SLICE_512_OUT)/6_final.gds: $(SLICE_512_OUT)/6_final.odb $(LAYOUT_DIR)/gds.py $(SLICE_512_SETTINGS)
	python3 $(LAYOUT_DIR)/gds.py --def $(SLICE_512_OUT)/6_final.def --top tsf_slice --out $@ \
	  --map $(STREAM_MAP) --lef $(TECH_LEF) $(STD_CELL_LEF) --gds $(STD_CELL_GDS) --macro-dir $(SRAM_VIEWS) \
	  > $(SLICE_512_OUT)/logs/6_final_gds.log 2>&1 || { tail -n 30 $(SLICE_512_OUT)/logs/6_final_gds.log; exit 1; }
	tail -n 1 $(SLICE_512_OUT)/logs/6_final_gds.log

# One session a corner, as for the release's slice
$(SLICE_512_OUT)/tsf_slice_%.lib: $(SLICE_512_OUT)/6_final.odb $(call flow_files,abstract)
	$(call layout_stage,tsf_slice_512,abstract,$(SLICE_512_NETLIST),$(SLICE_512_SDC),abstract_$*,CORNER=$*)

$(SLICE_512_OUT)/tsf_slice.lef: $(SLICE_512_OUT)/tsf_slice_$(firstword $(CORNERS)).lib

.PHONY: floorplan-slice-512 place-slice-512 cts-slice-512 route-slice-512 repair-slice-512 final-slice-512 \
        gds-slice-512 abstract-slice-512
floorplan-slice-512: $(SLICE_512_OUT)/2_floorplan.odb
place-slice-512: $(SLICE_512_OUT)/3_place.odb
cts-slice-512: $(SLICE_512_OUT)/4_cts.odb
route-slice-512: $(SLICE_512_OUT)/5_route.odb
repair-slice-512: $(SLICE_512_OUT)/5_repair.odb
final-slice-512: $(SLICE_512_OUT)/6_final.odb
gds-slice-512: $(SLICE_512_OUT)/6_final.gds
abstract-slice-512: $(SLICE_512_VIEWS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(TOP_512_OUT)/2_floorplan.odb: $(TOP_512_NETLIST) $(TOP_512_SDC) $(SLICE_512_VIEWS) $(TOP_512_SETTINGS) $(PNR_HOOKS) \
    $(call flow_files,load floorplan die_top fences_top macros scan_swap pdn_top pins)
	$(call layout_stage,tsf_top_512,floorplan,$(TOP_512_NETLIST),$(TOP_512_SDC),2_floorplan)
	$(call layout_picture,tsf_top_512,2_floorplan,true,2000)

$(TOP_512_OUT)/3_place.odb: $(TOP_512_OUT)/2_floorplan.odb $(TOP_512_COMMON) $(SLICE_512_OUT)/6_final.v \
    $(call flow_files,place spares scan_stitch place_top) $(LAYOUT_DIR)/spare_map.py
	$(call layout_stage,tsf_top_512,place,$(TOP_512_NETLIST),$(TOP_512_SDC),3_place)
	$(call layout_stage,tsf_top_512,place_top,$(TOP_512_NETLIST),$(TOP_512_SDC),3_place_top)
	$(call grade_spare_map,$(TOP_512_OUT),$(TOP_512_SETTINGS),3_place)
	$(call layout_picture,tsf_top_512,3_place,false,2000)

$(TOP_512_OUT)/3_place.def $(TOP_512_OUT)/3_place.v: $(TOP_512_OUT)/3_place.odb

$(TOP_512_OUT)/4_cts.odb: $(TOP_512_OUT)/3_place.odb $(TOP_512_SETTINGS) $(call flow_files,cts_top clock_trunk antenna_top)
	$(call layout_stage,tsf_top_512,cts_top,$(TOP_512_NETLIST),$(TOP_512_SDC),4_cts)
	$(call layout_picture,tsf_top_512,4_cts,false,2000)

$(TOP_512_OUT)/5_route.odb: $(TOP_512_OUT)/4_cts.odb $(call flow_files,route detail)
	$(call layout_stage,tsf_top_512,route,$(TOP_512_NETLIST),$(TOP_512_SDC),5_route)

$(TOP_512_OUT)/5_repair.odb: $(TOP_512_OUT)/5_route.odb $(call flow_files,route_repair)
	$(call layout_stage,tsf_top_512,route_repair,$(TOP_512_NETLIST),$(TOP_512_SDC),5_repair)

$(TOP_512_OUT)/6_final.odb: $(TOP_512_OUT)/5_repair.odb $(call flow_files,finish) $(LAYOUT_DIR)/spare_map.py \
    $(LAYOUT_DIR)/settings/tsf_top_fill.json
	$(call layout_stage,tsf_top_512,finish,$(TOP_512_NETLIST),$(TOP_512_SDC),6_final)
	$(call grade_spare_map,$(TOP_512_OUT),$(TOP_512_SETTINGS),6_final)
	$(call layout_picture,tsf_top_512,6_final,false,2000)

$(TOP_512_OUT)/6_final.def $(TOP_512_OUT)/6_final.v: $(TOP_512_OUT)/6_final.odb

# The derivative's slice goes into the derivative's top, linked under one stem as
# for the release.
$(TOP_512_OUT)/6_final.gds: $(TOP_512_OUT)/6_final.odb $(LAYOUT_DIR)/gds.py $(SLICE_512_OUT)/6_final.gds $(SLICE_512_VIEWS)
	mkdir -p $(TOP_512_OUT)/blocks $(TOP_512_OUT)/logs
	ln -sf $(abspath $(SLICE_512_OUT)/tsf_slice.lef) $(TOP_512_OUT)/blocks/tsf_slice.lef
	ln -sf $(abspath $(SLICE_512_OUT)/6_final.gds) $(TOP_512_OUT)/blocks/tsf_slice.gds
	python3 $(LAYOUT_DIR)/gds.py --def $(TOP_512_OUT)/6_final.def --top tsf_top --out $@ \
	  --map $(STREAM_MAP) --lef $(TECH_LEF) $(STD_CELL_LEF) --gds $(STD_CELL_GDS) --macro-dir $(SRAM_VIEWS) \
	  --block $(abspath $(TOP_512_OUT)/blocks)/tsf_slice > $(TOP_512_OUT)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 30 $(TOP_512_OUT)/logs/6_final_gds.log; exit 1; }
	tail -n 1 $(TOP_512_OUT)/logs/6_final_gds.log

.PHONY: floorplan-top-512 place-top-512 cts-top-512 route-top-512 repair-top-512 final-top-512 gds-top-512
floorplan-top-512: $(TOP_512_OUT)/2_floorplan.odb
place-top-512: $(TOP_512_OUT)/3_place.odb
cts-top-512: $(TOP_512_OUT)/4_cts.odb
route-top-512: $(TOP_512_OUT)/5_route.odb
repair-top-512: $(TOP_512_OUT)/5_repair.odb
final-top-512: $(TOP_512_OUT)/6_final.odb
gds-top-512: $(TOP_512_OUT)/6_final.gds


# ----------------------------------------------------------------------------
# SRAM clock advance report
# ----------------------------------------------------------------------------

# Each SRAM clock pin's advance against its read-data registers, with the
# worst setup and hold slack of its read data and of its inputs, at the slow
# and fast corners in func and bist. The parasitics are sign-off's own where
# its run has left them.
sram_report_512_spef = $(firstword $(wildcard $(BUILD)/signoff/tsf_slice_512/parasitics/$(1).spef) \
                         $(SLICE_512_OUT)/6_final_$(2).spef)

# $(call sram_report_512,MODE,CORNER,SIGNOFF_CORNER)
define sram_report_512
	$(call layout_stage,tsf_slice_512,sram_report,$(SLICE_512_NETLIST),constraints/tsf_slice.$(1).sdc,sram_report_$(1)_$(2),\
	  CORNER=$(2) SPEF=$(abspath $(call sram_report_512_spef,$(3),$(2))) \
	  REPORT=$(abspath $(SLICE_512_OUT))/6_final_sram_$(1)_$(2).txt)
	cat $(SLICE_512_OUT)/6_final_sram_$(1)_$(2).txt
endef

.PHONY: sram-report-512
sram-report-512: $(SLICE_512_OUT)/6_final.odb
	$(call sram_report_512,func,slow,slow_1p08V_125C)
	$(call sram_report_512,func,fast,fast_1p32V_m40C)
	$(call sram_report_512,bist,slow,slow_1p08V_125C)
	$(call sram_report_512,bist,fast,fast_1p32V_m40C)
