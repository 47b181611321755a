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

# ----------------------------------------------------------------------------
# Stage runner
# ----------------------------------------------------------------------------

# $(call layout_stage,DESIGN,SCRIPT,NETLIST,SDC,LOG,MORE_ENVIRONMENT)
define layout_stage
	mkdir -p $(BUILD)/$(1)/logs
	FLOW_DIR=$(LAYOUT_DIR) DESIGN=$(1) OUT_DIR=$(abspath $(BUILD)/$(1)) BUILD_DIR=$(abspath $(BUILD)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(abspath $(3)) SDC=$(abspath $(4)) $(6) \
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

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------

$(SLICE_OUT)/2_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(LAYOUT_SOURCES)
	$(call layout_stage,tsf_slice,floorplan,$(SLICE_NETLIST),$(SLICE_SDC),2_floorplan)
	$(call layout_picture,tsf_slice,2_floorplan,true,800)

$(SLICE_OUT)/3_place.odb: $(SLICE_OUT)/2_floorplan.odb
	$(call layout_stage,tsf_slice,place,$(SLICE_NETLIST),$(SLICE_SDC),3_place)
	$(call layout_picture,tsf_slice,3_place,false,800)

$(SLICE_OUT)/3_place.def $(SLICE_OUT)/3_place.v: $(SLICE_OUT)/3_place.odb

# One session a corner: with several corners loaded, every view would take
# the slow clock-to-output.
SLICE_VIEWS := $(SLICE_OUT)/tsf_slice.lef $(foreach corner,$(CORNERS),$(SLICE_OUT)/tsf_slice_$(corner).lib)

$(SLICE_OUT)/tsf_slice_%.lib: $(SLICE_OUT)/3_place.odb
	$(call layout_stage,tsf_slice,abstract,$(SLICE_NETLIST),$(SLICE_SDC),abstract_$*,CORNER=$*)

$(SLICE_OUT)/tsf_slice.lef: $(SLICE_OUT)/tsf_slice_$(firstword $(CORNERS)).lib

.PHONY: floorplan-slice place-slice abstract-slice
floorplan-slice: $(SLICE_OUT)/2_floorplan.odb
place-slice: $(SLICE_OUT)/3_place.odb
abstract-slice: $(SLICE_VIEWS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(TOP_OUT)/2_floorplan.odb: $(TOP_NETLIST) $(TOP_SDC) $(SLICE_VIEWS) $(LAYOUT_SOURCES)
	$(call layout_stage,tsf_top,floorplan,$(TOP_NETLIST),$(TOP_SDC),2_floorplan)
	$(call layout_picture,tsf_top,2_floorplan,true,2000)

$(TOP_OUT)/3_place.odb: $(TOP_OUT)/2_floorplan.odb
	$(call layout_stage,tsf_top,place,$(TOP_NETLIST),$(TOP_SDC),3_place)
	$(call layout_picture,tsf_top,3_place,false,2000)

$(TOP_OUT)/3_place.def $(TOP_OUT)/3_place.v: $(TOP_OUT)/3_place.odb

.PHONY: floorplan-top place-top
floorplan-top: $(TOP_OUT)/2_floorplan.odb
place-top: $(TOP_OUT)/3_place.odb
