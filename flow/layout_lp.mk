# ============================================================================
# layout_lp.mk
# Layout rules of the low-power build, both levels
# ============================================================================

# The low-power build runs the release's stage scripts on its own netlists
# and settings, with the release's constraints, in build folders of its own.
# The levels' modules keep their release names, so the views are named after
# the modules. The spare map's rule is the grade's (layout_160.mk).

SLICE_LP_OUT      := $(BUILD)/tsf_slice_lp
TOP_LP_OUT        := $(BUILD)/tsf_top_lp
SLICE_LP_NETLIST  ?= $(SLICE_LP_OUT)/1_synth.v
TOP_LP_NETLIST    ?= $(TOP_LP_OUT)/1_synth.v
SLICE_LP_SDC      := constraints/tsf_slice.func.sdc
TOP_LP_SDC        := constraints/tsf_top.func.sdc

SLICE_LP_SETTINGS := $(SLICE_SETTINGS) $(LAYOUT_DIR)/settings/tsf_slice_lp.tcl
TOP_LP_SETTINGS   := $(TOP_SETTINGS) $(LAYOUT_DIR)/settings/tsf_top_lp.tcl
SLICE_LP_COMMON   := $(call flow_files,load stage_checks reports) $(SLICE_LP_SETTINGS) $(PNR_HOOKS)
TOP_LP_COMMON     := $(call flow_files,load stage_checks reports) $(TOP_LP_SETTINGS) $(PNR_HOOKS)

SLICE_LP_FINAL    := $(SLICE_LP_OUT)/6_final.def $(SLICE_LP_OUT)/6_final.gds
TOP_LP_FINAL      := $(TOP_LP_OUT)/6_final.def $(TOP_LP_OUT)/6_final.gds
SLICE_LP_VIEWS    := $(SLICE_LP_OUT)/tsf_slice.lef $(foreach corner,$(CORNERS),$(SLICE_LP_OUT)/tsf_slice_$(corner).lib)

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

$(SLICE_LP_OUT)/2_floorplan.odb: $(SLICE_LP_NETLIST) $(SLICE_LP_SDC) $(SLICE_LP_SETTINGS) $(PNR_HOOKS) \
    $(call flow_files,load floorplan die_slice macros scan_swap pdn_slice pins)
	$(call layout_stage,tsf_slice_lp,floorplan,$(SLICE_LP_NETLIST),$(SLICE_LP_SDC),2_floorplan)
	$(call layout_picture,tsf_slice_lp,2_floorplan,true,800)

$(SLICE_LP_OUT)/3_place.odb: $(SLICE_LP_OUT)/2_floorplan.odb $(SLICE_LP_COMMON) \
    $(call flow_files,place spares scan_stitch) $(LAYOUT_DIR)/spare_map.py
	$(call layout_stage,tsf_slice_lp,place,$(SLICE_LP_NETLIST),$(SLICE_LP_SDC),3_place)
	$(call grade_spare_map,$(SLICE_LP_OUT),$(SLICE_LP_SETTINGS),3_place)
	$(call layout_picture,tsf_slice_lp,3_place,false,800)

$(SLICE_LP_OUT)/3_place.def $(SLICE_LP_OUT)/3_place.v: $(SLICE_LP_OUT)/3_place.odb

$(SLICE_LP_OUT)/4_cts.odb: $(SLICE_LP_OUT)/3_place.odb $(call flow_files,cts clock_reach clock_leaves buffer_recovery)
	$(call layout_stage,tsf_slice_lp,cts,$(SLICE_LP_NETLIST),$(SLICE_LP_SDC),4_cts)

$(SLICE_LP_OUT)/5_route.odb: $(SLICE_LP_OUT)/4_cts.odb $(call flow_files,route detail)
	$(call layout_stage,tsf_slice_lp,route,$(SLICE_LP_NETLIST),$(SLICE_LP_SDC),5_route)

$(SLICE_LP_OUT)/5_repair.odb: $(SLICE_LP_OUT)/5_route.odb $(call flow_files,route_repair)
	$(call layout_stage,tsf_slice_lp,route_repair,$(SLICE_LP_NETLIST),$(SLICE_LP_SDC),5_repair)

$(SLICE_LP_OUT)/6_final.odb: $(SLICE_LP_OUT)/5_repair.odb $(call flow_files,finish) $(LAYOUT_DIR)/spare_map.py \
    $(LAYOUT_DIR)/settings/tsf_slice_fill.json
	$(call layout_stage,tsf_slice_lp,finish,$(SLICE_LP_NETLIST),$(SLICE_LP_SDC),6_final)
	$(call grade_spare_map,$(SLICE_LP_OUT),$(SLICE_LP_SETTINGS),6_final)
	$(call layout_picture,tsf_slice_lp,6_final,false,800)

$(SLICE_LP_OUT)/6_final.def $(SLICE_LP_OUT)/6_final.v: $(SLICE_LP_OUT)/6_final.odb

$(SLICE_LP_OUT)/6_final.gds: $(SLICE_LP_OUT)/6_final.odb $(LAYOUT_DIR)/gds.py $(SLICE_LP_SETTINGS)
	python3 $(LAYOUT_DIR)/gds.py --def $(SLICE_LP_OUT)/6_final.def --top tsf_slice --out $@ \
	  --map $(STREAM_MAP) --lef $(TECH_LEF) $(STD_CELL_LEF) --gds $(STD_CELL_GDS) --macro-dir $(SRAM_VIEWS) \
	  > $(SLICE_LP_OUT)/logs/6_final_gds.log 2>&1 || { tail -n 30 $(SLICE_LP_OUT)/logs/6_final_gds.log; exit 1; }
	tail -n 1 $(SLICE_LP_OUT)/logs/6_final_gds.log

# One session a corner, as for the release's slice
$(SLICE_LP_OUT)/tsf_slice_%.lib: $(SLICE_LP_OUT)/6_final.odb $(call flow_files,abstract)
	$(call layout_stage,tsf_slice_lp,abstract,$(SLICE_LP_NETLIST),$(SLICE_LP_SDC),abstract_$*,CORNER=$*)

$(SLICE_LP_OUT)/tsf_slice.lef: $(SLICE_LP_OUT)/tsf_slice_$(firstword $(CORNERS)).lib

.PHONY: floorplan-slice-lp place-slice-lp cts-slice-lp route-slice-lp repair-slice-lp final-slice-lp \
        gds-slice-lp abstract-slice-lp
floorplan-slice-lp: $(SLICE_LP_OUT)/2_floorplan.odb
place-slice-lp: $(SLICE_LP_OUT)/3_place.odb
cts-slice-lp: $(SLICE_LP_OUT)/4_cts.odb
route-slice-lp: $(SLICE_LP_OUT)/5_route.odb
repair-slice-lp: $(SLICE_LP_OUT)/5_repair.odb
final-slice-lp: $(SLICE_LP_OUT)/6_final.odb
gds-slice-lp: $(SLICE_LP_OUT)/6_final.gds
abstract-slice-lp: $(SLICE_LP_VIEWS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(TOP_LP_OUT)/2_floorplan.odb: $(TOP_LP_NETLIST) $(TOP_LP_SDC) $(SLICE_LP_VIEWS) $(TOP_LP_SETTINGS) $(PNR_HOOKS) \
    $(call flow_files,load floorplan die_top fences_top macros scan_swap pdn_top pins)
	$(call layout_stage,tsf_top_lp,floorplan,$(TOP_LP_NETLIST),$(TOP_LP_SDC),2_floorplan)
	$(call layout_picture,tsf_top_lp,2_floorplan,true,2000)

$(TOP_LP_OUT)/3_place.odb: $(TOP_LP_OUT)/2_floorplan.odb $(TOP_LP_COMMON) $(SLICE_LP_OUT)/6_final.v \
    $(call flow_files,place spares scan_stitch place_top) $(LAYOUT_DIR)/spare_map.py
	$(call layout_stage,tsf_top_lp,place,$(TOP_LP_NETLIST),$(TOP_LP_SDC),3_place)
	$(call layout_stage,tsf_top_lp,place_top,$(TOP_LP_NETLIST),$(TOP_LP_SDC),3_place_top)
	$(call grade_spare_map,$(TOP_LP_OUT),$(TOP_LP_SETTINGS),3_place)
	$(call layout_picture,tsf_top_lp,3_place,false,2000)

$(TOP_LP_OUT)/3_place.def $(TOP_LP_OUT)/3_place.v: $(TOP_LP_OUT)/3_place.odb

$(TOP_LP_OUT)/4_cts.odb: $(TOP_LP_OUT)/3_place.odb $(call flow_files,cts_top clock_trunk antenna_top)
	$(call layout_stage,tsf_top_lp,cts_top,$(TOP_LP_NETLIST),$(TOP_LP_SDC),4_cts)
	$(call layout_picture,tsf_top_lp,4_cts,false,2000)

$(TOP_LP_OUT)/5_route.odb: $(TOP_LP_OUT)/4_cts.odb $(call flow_files,route detail)
	$(call layout_stage,tsf_top_lp,route,$(TOP_LP_NETLIST),$(TOP_LP_SDC),5_route)

$(TOP_LP_OUT)/5_repair.odb: $(TOP_LP_OUT)/5_route.odb $(call flow_files,route_repair)
	$(call layout_stage,tsf_top_lp,route_repair,$(TOP_LP_NETLIST),$(TOP_LP_SDC),5_repair)

$(TOP_LP_OUT)/6_final.odb: $(TOP_LP_OUT)/5_repair.odb $(call flow_files,finish) $(LAYOUT_DIR)/spare_map.py \
    $(LAYOUT_DIR)/settings/tsf_top_fill.json
	$(call layout_stage,tsf_top_lp,finish,$(TOP_LP_NETLIST),$(TOP_LP_SDC),6_final)
	$(call grade_spare_map,$(TOP_LP_OUT),$(TOP_LP_SETTINGS),6_final)
	$(call layout_picture,tsf_top_lp,6_final,false,2000)

$(TOP_LP_OUT)/6_final.def $(TOP_LP_OUT)/6_final.v: $(TOP_LP_OUT)/6_final.odb

# The low-power slice goes into the low-power top, linked under one stem as
# for the release.
$(TOP_LP_OUT)/6_final.gds: $(TOP_LP_OUT)/6_final.odb $(LAYOUT_DIR)/gds.py $(SLICE_LP_OUT)/6_final.gds $(SLICE_LP_VIEWS)
	mkdir -p $(TOP_LP_OUT)/blocks $(TOP_LP_OUT)/logs
	ln -sf $(abspath $(SLICE_LP_OUT)/tsf_slice.lef) $(TOP_LP_OUT)/blocks/tsf_slice.lef
	ln -sf $(abspath $(SLICE_LP_OUT)/6_final.gds) $(TOP_LP_OUT)/blocks/tsf_slice.gds
	python3 $(LAYOUT_DIR)/gds.py --def $(TOP_LP_OUT)/6_final.def --top tsf_top --out $@ \
	  --map $(STREAM_MAP) --lef $(TECH_LEF) $(STD_CELL_LEF) --gds $(STD_CELL_GDS) --macro-dir $(SRAM_VIEWS) \
	  --block $(abspath $(TOP_LP_OUT)/blocks)/tsf_slice > $(TOP_LP_OUT)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 30 $(TOP_LP_OUT)/logs/6_final_gds.log; exit 1; }
	tail -n 1 $(TOP_LP_OUT)/logs/6_final_gds.log

.PHONY: floorplan-top-lp place-top-lp cts-top-lp route-top-lp repair-top-lp final-top-lp gds-top-lp
floorplan-top-lp: $(TOP_LP_OUT)/2_floorplan.odb
place-top-lp: $(TOP_LP_OUT)/3_place.odb
cts-top-lp: $(TOP_LP_OUT)/4_cts.odb
route-top-lp: $(TOP_LP_OUT)/5_route.odb
repair-top-lp: $(TOP_LP_OUT)/5_repair.odb
final-top-lp: $(TOP_LP_OUT)/6_final.odb
gds-top-lp: $(TOP_LP_OUT)/6_final.gds

