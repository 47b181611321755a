# ============================================================================
# eco_layout.mk
# Revision 2 as a metal-only patch of the released top
# ============================================================================

ECO_OUT       := $(BUILD)/tsf_top_eco1
ECO_PATCH     := eco/rev2.eco
ECO_RTL        = $(call design_files,tsf_top_eco1)
ECO_PROBE_RTL  = $(addprefix $(ECO_OUT)/probe/rtl/,$(notdir $(ECO_RTL)))
ECO_SETTINGS  := $(TOP_SETTINGS) $(LAYOUT_DIR)/settings/tsf_top_eco1.tcl
ECO_FINAL     := $(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.gds

# Functional mode: the scan enable and test mode held low
ECO_HOLD := scan_en=0 test_mode=0

# The library's fanout limit, which a probe net keeps with the patch's loads
ECO_MAX_FANOUT := 8

# ----------------------------------------------------------------------------
# Revised and probe netlists
# ----------------------------------------------------------------------------

$(STAMPS)/synth-eco1: $(ECO_SOURCE)/patched FORCE
	$(call stamp,$(DESIGN_DIR)/tsf_top_eco1.json $(ECO_RTL) $(wildcard constraints/tsf_top.*.sdc) \
	  $(SYNTH_SCRIPTS) $(SLOW_LIBS))

$(ECO_OUT)/1_synth.v: $(STAMPS)/synth-eco1
	$(call synthesize,tsf_top,$@,$(ECO_OUT)/synth,constraints/tsf_top.func.sdc,tsf_slice,$(ECO_RTL))

# The same RTL with the patch's probe signals kept, so that each can be
# found in the released netlist by its function
$(ECO_OUT)/probe/1_synth.v: $(STAMPS)/synth-eco1 $(ECO_PATCH) $(LAYOUT_DIR)/eco_netlist.py
	rm -rf $(ECO_OUT)/probe
	python3 $(LAYOUT_DIR)/eco_netlist.py probe-rtl --patch $(ECO_PATCH) --out $(ECO_OUT)/probe/rtl $(ECO_RTL)
	$(call synthesize,tsf_top,$@,$(ECO_OUT)/probe/synth,constraints/tsf_top.func.sdc,tsf_slice,$(ECO_PROBE_RTL))

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

$(ECO_OUT)/6_eco_edits.tcl: $(TOP_OUT)/6_final.v $(TOP_OUT)/6_final.def $(ECO_OUT)/1_synth.v \
    $(ECO_OUT)/probe/1_synth.v $(ECO_PATCH) $(LAYOUT_DIR)/eco_netlist.py
	mkdir -p $(ECO_OUT)/logs
	python3 $(LAYOUT_DIR)/eco_netlist.py patch --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  --released $(TOP_OUT)/6_final.v --revised $(ECO_OUT)/1_synth.v --probes $(ECO_OUT)/probe/1_synth.v \
	  --def $(TOP_OUT)/6_final.def --patch $(ECO_PATCH) --top tsf_top --tie-low sg13g2_tielo --max-fanout $(ECO_MAX_FANOUT) \
	  --hold $(ECO_HOLD) --tcl $@.new --report $(ECO_OUT)/6_eco_patch.json \
	  | tee $(ECO_OUT)/logs/6_eco_patch.log
	mv $@.new $@

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(call eco_stage,SCRIPT,LOG)
define eco_stage
	FLOW_DIR=$(LAYOUT_DIR) DESIGN=tsf_top OUT_DIR=$(abspath $(ECO_OUT)) BUILD_DIR=$(abspath $(BUILD)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC)) \
	  TOOL_HOOKS=$(PNR_HOOKS) RELEASED_DB=$(abspath $(TOP_OUT)/6_final.odb) \
	  ECO_EDITS=$(abspath $(ECO_OUT)/6_eco_edits.tcl) ECO_FILL_RULES=$(abspath $(ECO_OUT)/eco_fill.json) \
	  $(PNR_TOOL) -threads $(PNR_THREADS) -exit $(LAYOUT_DIR)/$(1).tcl \
	  > $(ECO_OUT)/logs/$(2).log 2>&1 || { tail -n 30 $(ECO_OUT)/logs/$(2).log; exit 1; }
endef

# Edits and routes on the released database, the changed nets' routes put
# into the edited layout, a check there, and the neighbours that the router
# moved out of their way added where the check finds them. The pictures are
# of the whole top and of the merger's patch with its new routes alone.
$(ECO_OUT)/6_final.odb: $(ECO_OUT)/6_eco_edits.tcl $(TOP_OUT)/6_final.odb $(ECO_SETTINGS) \
    $(STAGE_COMMON) $(call flow_files,eco eco_check eco_finish detail) $(LAYOUT_DIR)/eco_splice.py \
    $(LAYOUT_DIR)/settings/tsf_top_fill.json $(LAYOUT_DIR)/spare_map.py $(LAYOUT_DIR)/eco_picture.tcl
	python3 -c 'import json, sys; rules = json.load(open(sys.argv[1])); \
	  rules["layers"] = {name: layer for name, layer in rules["layers"].items() if name in sys.argv[3:]}; \
	  json.dump(rules, open(sys.argv[2], "w"), indent=1)' \
	  $(LAYOUT_DIR)/settings/tsf_top_fill.json $(ECO_OUT)/eco_fill.json Metal1 Metal2 Metal3 Metal4 Metal5
	$(call eco_stage,eco,6_eco_route)
	python3 $(LAYOUT_DIR)/eco_splice.py --edited $(ECO_OUT)/6_eco_edited.def --routed $(ECO_OUT)/6_eco_routed.def \
	  --nets $(ECO_OUT)/6_eco_nets.txt --out $(ECO_OUT)/6_eco_spliced_first.def --list $(ECO_OUT)/6_eco_first_nets.txt
	$(call eco_stage,eco_check,6_eco_check)
	python3 $(LAYOUT_DIR)/eco_splice.py --edited $(ECO_OUT)/6_eco_edited.def --routed $(ECO_OUT)/6_eco_routed.def \
	  --nets $(ECO_OUT)/6_eco_nets.txt --markers $(ECO_OUT)/6_eco_first_drc.rpt --out $(ECO_OUT)/6_eco_spliced.def \
	  --list $(ECO_OUT)/6_eco_spliced_nets.txt --picture $(ECO_OUT)/6_eco_routes.def
	$(call eco_stage,eco_finish,6_final)
	grep -h '^ECO\|^final ' $(ECO_OUT)/logs/6_final.log
	PLATFORM_DIR=$(PLATFORM_DIR) python3 $(LAYOUT_DIR)/spare_map.py --def $(ECO_OUT)/6_final.def \
	  --lef $(STD_CELL_LEF) --settings $(TOP_SETTINGS) --out $(ECO_OUT)/6_final_spares.tsv \
	  | tee $(ECO_OUT)/6_final_spares.txt
	FLOW_DIR=$(LAYOUT_DIR) DESIGN=tsf_top BUILD_DIR=$(abspath $(BUILD)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF=$(abspath $(ECO_OUT)/6_final.def) PNG=$(abspath $(ECO_OUT)/6_final.png) PICTURE_POWER=false \
	  PICTURE_WIDTH=2000 QT_QPA_PLATFORM=offscreen openroad -exit $(LAYOUT_DIR)/picture.tcl \
	  > $(ECO_OUT)/logs/6_final_picture.log 2>&1 || { tail -n 30 $(ECO_OUT)/logs/6_final_picture.log; exit 1; }
	FLOW_DIR=$(LAYOUT_DIR) DESIGN=tsf_top BUILD_DIR=$(abspath $(BUILD)) PLATFORM_DIR=$(PLATFORM_DIR) \
	  DEF=$(abspath $(ECO_OUT)/6_eco_routes.def) NETS=$(abspath $(ECO_OUT)/6_eco_spliced_nets.txt) \
	  AREA_NETS='eco_late_*' PNG=$(abspath $(ECO_OUT)/6_final_eco.png) PICTURE_WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen openroad -exit $(LAYOUT_DIR)/eco_picture.tcl \
	  > $(ECO_OUT)/logs/6_final_eco_picture.log 2>&1 || { tail -n 30 $(ECO_OUT)/logs/6_final_eco_picture.log; exit 1; }

$(ECO_OUT)/6_final.def $(ECO_OUT)/6_final.v: $(ECO_OUT)/6_final.odb

$(ECO_OUT)/6_final.gds: $(ECO_OUT)/6_final.odb $(LAYOUT_DIR)/gds.py $(SLICE_OUT)/6_final.gds $(SLICE_VIEWS)
	mkdir -p $(ECO_OUT)/blocks $(ECO_OUT)/logs
	ln -sf $(abspath $(SLICE_OUT)/tsf_slice.lef) $(ECO_OUT)/blocks/tsf_slice.lef
	ln -sf $(abspath $(SLICE_OUT)/6_final.gds) $(ECO_OUT)/blocks/tsf_slice.gds
	python3 $(LAYOUT_DIR)/gds.py --def $(ECO_OUT)/6_final.def --top tsf_top --out $@ \
	  --map $(STREAM_MAP) --lef $(TECH_LEF) $(STD_CELL_LEF) --gds $(STD_CELL_GDS) --macro-dir $(SRAM_VIEWS) \
	  --block $(abspath $(ECO_OUT)/blocks)/tsf_slice > $(ECO_OUT)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 30 $(ECO_OUT)/logs/6_final_gds.log; exit 1; }
	tail -n 1 $(ECO_OUT)/logs/6_final_gds.log

.PHONY: eco1 synth-eco1
synth-eco1: $(ECO_OUT)/1_synth.v
eco1: $(ECO_FINAL)
