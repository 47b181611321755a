# ============================================================================
# layout.mk
# Floorplan, placement and abstract rules of both levels
# ============================================================================

BUILD          ?= build
PNR_TOOL       ?= openroad
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SLICE_NETLIST  ?= $(BUILD)/tsf_slice/1_synth.v
TOP_NETLIST    ?= $(BUILD)/tsf_top/1_synth.v
SLICE_SDC      ?= constraints/tsf_slice.func.sdc
TOP_SDC        ?= constraints/tsf_top.func.sdc

# Every run takes the same four threads, so its results repeat.
PNR_THREADS    := 4
LAYOUT_DIR     := $(CURDIR)/flow
LAYOUT_SOURCES := $(wildcard $(LAYOUT_DIR)/*.tcl $(LAYOUT_DIR)/settings/*.tcl)
CORNERS        := slow fast typ

SLICE_OUT := $(BUILD)/tsf_slice
TOP_OUT   := $(BUILD)/tsf_top

# Kit views that the scripts outside the layout tool read
STD_CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
STD_CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
TECH_LEF     := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
STREAM_MAP   := $(PLATFORM_DIR)/sg13g2.map
SRAM_VIEWS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call layout_stage,DESIGN,SCRIPT,NETLIST,SDC,LOG,MORE_ENVIRONMENT)
define layout_stage
	mkdir -p $(BUILD)/$(1)/logs
	FLOW_DIR=$(LAYOUT_DIR) DESIGN=$(1) OUT_DIR=$(abspath $(BUILD)/$(1)) BUILD_DIR=$(abspath $(BUILD)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(abspath $(3)) SDC=$(abspath $(4)) TOOL_HOOKS=$(PNR_HOOKS) $(6) \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -exit $(LAYOUT_DIR)/$(2).tcl \
	  > $(BUILD)/$(1)/logs/$(5).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(5).log; exit 1; }
endef

# $(call layout_picture,DESIGN,STAGE,POWER,WIDTH)
define layout_picture
	FLOW_DIR=$(LAYOUT_DIR) DESIGN=$(1) BUILD_DIR=$(abspath $(BUILD)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF=$(abspath $(BUILD)/$(1)/$(2).def) PNG=$(abspath $(BUILD)/$(1)/$(2).png) \
	  PICTURE_POWER=$(3) PICTURE_WIDTH=$(4) QT_QPA_PLATFORM=offscreen \
	  openroad -exit $(LAYOUT_DIR)/picture.tcl > $(BUILD)/$(1)/logs/$(2)_picture.log 2>&1 \
	  || { tail -n 30 $(BUILD)/$(1)/logs/$(2)_picture.log; exit 1; }
	test -s $(BUILD)/$(1)/$(2).png
endef

# The GDS is the DEF with the kit's cell and macro layouts merged in, pin
# shapes drawn on the metal too, and a label on every port.
# $(call layout_gds,DESIGN,STAGE,HARDENED_BLOCKS)
define layout_gds
	python3 $(LAYOUT_DIR)/gds.py --def $(BUILD)/$(1)/$(2).def --top $(1) --out $(BUILD)/$(1)/$(2).gds \
	  --map $(STREAM_MAP) --lef $(TECH_LEF) $(STD_CELL_LEF) --gds $(STD_CELL_GDS) --macro-dir $(SRAM_VIEWS) \
	  $(foreach block,$(3),--block $(BUILD)/$(block)/$(block)) \
	  > $(BUILD)/$(1)/logs/$(2)_gds.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/logs/$(2)_gds.log; exit 1; }
	tail -n 1 $(BUILD)/$(1)/logs/$(2)_gds.log
endef

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

# Each stage reads the last one's database and is redone when its own
# scripts or the slice's settings change.
flow_files = $(addprefix $(LAYOUT_DIR)/,$(addsuffix .tcl,$(1)))

SLICE_SETTINGS  := $(LAYOUT_DIR)/settings/platform.tcl $(LAYOUT_DIR)/settings/tsf_slice.tcl
STAGE_COMMON    := $(call flow_files,load stage_checks reports) $(SLICE_SETTINGS) $(PNR_HOOKS)
SLICE_FINAL     := $(SLICE_OUT)/6_final.def $(SLICE_OUT)/6_final.gds

$(SLICE_OUT)/2_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_SETTINGS) $(PNR_HOOKS) \
    $(call flow_files,load floorplan die_slice macros scan_swap pdn_slice pins)
	$(call layout_stage,tsf_slice,floorplan,$(SLICE_NETLIST),$(SLICE_SDC),2_floorplan)
	$(call layout_picture,tsf_slice,2_floorplan,true,800)

# The spare map lists every cluster and fails if a flop lies beyond reach.
# $(call spare_map,STAGE)
define spare_map
	PLATFORM_DIR=$(PLATFORM_DIR) python3 $(LAYOUT_DIR)/spare_map.py --def $(SLICE_OUT)/$(1).def \
	  --lef $(STD_CELL_LEF) --settings $(SLICE_SETTINGS) --out $(SLICE_OUT)/$(1)_spares.tsv \
	  | tee $(SLICE_OUT)/$(1)_spares.txt
endef

$(SLICE_OUT)/3_place.odb: $(SLICE_OUT)/2_floorplan.odb $(STAGE_COMMON) \
    $(call flow_files,place spares scan_stitch) $(LAYOUT_DIR)/spare_map.py
	$(call layout_stage,tsf_slice,place,$(SLICE_NETLIST),$(SLICE_SDC),3_place)
	$(call spare_map,3_place)
	$(call layout_picture,tsf_slice,3_place,false,800)

$(SLICE_OUT)/3_place.def $(SLICE_OUT)/3_place.v: $(SLICE_OUT)/3_place.odb

$(SLICE_OUT)/4_cts.odb: $(SLICE_OUT)/3_place.odb $(call flow_files,cts)
	$(call layout_stage,tsf_slice,cts,$(SLICE_NETLIST),$(SLICE_SDC),4_cts)

$(SLICE_OUT)/5_route.odb: $(SLICE_OUT)/4_cts.odb $(call flow_files,route detail)
	$(call layout_stage,tsf_slice,route,$(SLICE_NETLIST),$(SLICE_SDC),5_route)

$(SLICE_OUT)/5_repair.odb: $(SLICE_OUT)/5_route.odb $(call flow_files,route_repair)
	$(call layout_stage,tsf_slice,route_repair,$(SLICE_NETLIST),$(SLICE_SDC),5_repair)

$(SLICE_OUT)/6_final.odb: $(SLICE_OUT)/5_repair.odb $(call flow_files,finish) $(LAYOUT_DIR)/spare_map.py \
    $(LAYOUT_DIR)/settings/tsf_slice_fill.json
	$(call layout_stage,tsf_slice,finish,$(SLICE_NETLIST),$(SLICE_SDC),6_final)
	$(call spare_map,6_final)
	$(call layout_picture,tsf_slice,6_final,false,800)

$(SLICE_OUT)/6_final.def $(SLICE_OUT)/6_final.v: $(SLICE_OUT)/6_final.odb

# The DEF comes with the database, so the GDS follows the database, whose
# date make reads again after the stage.
$(SLICE_OUT)/6_final.gds: $(SLICE_OUT)/6_final.odb $(LAYOUT_DIR)/gds.py $(SLICE_SETTINGS)
	$(call layout_gds,tsf_slice,6_final)

# One session a corner: with several corners loaded, every view would take
# the slow clock-to-output.
SLICE_VIEWS := $(SLICE_OUT)/tsf_slice.lef $(foreach corner,$(CORNERS),$(SLICE_OUT)/tsf_slice_$(corner).lib)

$(SLICE_OUT)/tsf_slice_%.lib: $(SLICE_OUT)/6_final.odb $(call flow_files,abstract)
	$(call layout_stage,tsf_slice,abstract,$(SLICE_NETLIST),$(SLICE_SDC),abstract_$*,CORNER=$*)

$(SLICE_OUT)/tsf_slice.lef: $(SLICE_OUT)/tsf_slice_$(firstword $(CORNERS)).lib

.PHONY: floorplan-slice place-slice cts-slice route-slice repair-slice final-slice gds-slice abstract-slice
floorplan-slice: $(SLICE_OUT)/2_floorplan.odb
place-slice: $(SLICE_OUT)/3_place.odb
cts-slice: $(SLICE_OUT)/4_cts.odb
route-slice: $(SLICE_OUT)/5_route.odb
repair-slice: $(SLICE_OUT)/5_repair.odb
final-slice: $(SLICE_OUT)/6_final.odb
gds-slice: $(SLICE_OUT)/6_final.gds
abstract-slice: $(SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

TOP_SETTINGS := $(LAYOUT_DIR)/settings/platform.tcl $(LAYOUT_DIR)/settings/tsf_top.tcl
TOP_COMMON   := $(call flow_files,load stage_checks reports) $(TOP_SETTINGS) $(PNR_HOOKS)
TOP_FINAL    := $(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.gds

$(TOP_OUT)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEWS) $(TOP_SETTINGS) $(PNR_HOOKS) \
    $(call flow_files,load floorplan die_top fences_top macros scan_swap pdn_top pins)
	$(call layout_stage,tsf_top,floorplan,$(TOP_NETLIST),$(TOP_SDC),2_floorplan)
	$(call layout_picture,tsf_top,2_floorplan,true,2000)

# The common placement comes first, and its scan segments even out the
# slice's chains, which the slice's netlist gives. The top's own step then
# drops the unit fences, rebuilds the high-fanout trees by strip and repairs
# setup.
$(TOP_OUT)/3_place.odb: $(TOP_OUT)/2_floorplan.odb $(TOP_COMMON) $(SLICE_OUT)/6_final.v \
    $(call flow_files,place spares scan_stitch place_top) $(LAYOUT_DIR)/spare_map.py
	$(call layout_stage,tsf_top,place,$(TOP_NETLIST),$(TOP_SDC),3_place)
	$(call layout_stage,tsf_top,place_top,$(TOP_NETLIST),$(TOP_SDC),3_place_top)
	$(call top_spare_map,3_place)
	$(call layout_picture,tsf_top,3_place,false,2000)

$(TOP_OUT)/3_place.def $(TOP_OUT)/3_place.v: $(TOP_OUT)/3_place.odb

# The clock trunk and its H, the trees below the taps, repair and the
# diodes at the slice edges
$(TOP_OUT)/4_cts.odb: $(TOP_OUT)/3_place.odb $(call flow_files,cts_top clock_trunk antenna_top)
	$(call layout_stage,tsf_top,cts_top,$(TOP_NETLIST),$(TOP_SDC),4_cts)
	$(call layout_picture,tsf_top,4_cts,false,2000)

$(TOP_OUT)/5_route.odb: $(TOP_OUT)/4_cts.odb $(call flow_files,route detail)
	$(call layout_stage,tsf_top,route,$(TOP_NETLIST),$(TOP_SDC),5_route)

$(TOP_OUT)/5_repair.odb: $(TOP_OUT)/5_route.odb $(call flow_files,route_repair)
	$(call layout_stage,tsf_top,route_repair,$(TOP_NETLIST),$(TOP_SDC),5_repair)

$(TOP_OUT)/6_final.odb: $(TOP_OUT)/5_repair.odb $(call flow_files,finish) $(LAYOUT_DIR)/spare_map.py \
    $(LAYOUT_DIR)/settings/tsf_top_fill.json
	$(call layout_stage,tsf_top,finish,$(TOP_NETLIST),$(TOP_SDC),6_final)
	$(call top_spare_map,6_final)
	$(call layout_picture,tsf_top,6_final,false,2000)

$(TOP_OUT)/6_final.def $(TOP_OUT)/6_final.v: $(TOP_OUT)/6_final.odb

# The slice's final layout goes into the top's GDS. The merge takes a block
# by one stem for its LEF and GDS, so both are linked under it. The stem is
# absolute, since the reader looks for a relative LEF beside the DEF and
# leaves the block empty when it finds none.
TOP_BLOCKS := $(TOP_OUT)/blocks

$(TOP_OUT)/6_final.gds: $(TOP_OUT)/6_final.odb $(LAYOUT_DIR)/gds.py $(SLICE_OUT)/6_final.gds $(SLICE_VIEWS)
	mkdir -p $(TOP_BLOCKS) $(TOP_OUT)/logs
	ln -sf $(abspath $(SLICE_OUT)/tsf_slice.lef) $(TOP_BLOCKS)/tsf_slice.lef
	ln -sf $(abspath $(SLICE_OUT)/6_final.gds) $(TOP_BLOCKS)/tsf_slice.gds
	python3 $(LAYOUT_DIR)/gds.py --def $(TOP_OUT)/6_final.def --top tsf_top --out $@ \
	  --map $(STREAM_MAP) --lef $(TECH_LEF) $(STD_CELL_LEF) --gds $(STD_CELL_GDS) --macro-dir $(SRAM_VIEWS) \
	  --block $(abspath $(TOP_BLOCKS))/tsf_slice > $(TOP_OUT)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 30 $(TOP_OUT)/logs/6_final_gds.log; exit 1; }
	tail -n 1 $(TOP_OUT)/logs/6_final_gds.log

# $(call top_spare_map,STAGE)
define top_spare_map
	PLATFORM_DIR=$(PLATFORM_DIR) python3 $(LAYOUT_DIR)/spare_map.py --def $(TOP_OUT)/$(1).def \
	  --lef $(STD_CELL_LEF) --settings $(TOP_SETTINGS) --out $(TOP_OUT)/$(1)_spares.tsv \
	  | tee $(TOP_OUT)/$(1)_spares.txt
endef

.PHONY: floorplan-top place-top cts-top route-top repair-top final-top gds-top
floorplan-top: $(TOP_OUT)/2_floorplan.odb
place-top: $(TOP_OUT)/3_place.odb
cts-top: $(TOP_OUT)/4_cts.odb
route-top: $(TOP_OUT)/5_route.odb
repair-top: $(TOP_OUT)/5_repair.odb
final-top: $(TOP_OUT)/6_final.odb
gds-top: $(TOP_OUT)/6_final.gds
