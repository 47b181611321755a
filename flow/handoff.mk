# ============================================================================
# handoff.mk
# Hand-off views of both levels for chip integration
# ============================================================================

# The hand-off is taken from the final databases as they are, and never
# starts a layout stage. Another folder serves for a trial
# (HANDOFF_DIR=...), other layouts for either level (HANDOFF_SLICE_LAYOUT=...,
# HANDOFF_TOP_LAYOUT=...) and other sign-off runs for the IR figures.
HANDOFF_DIR          ?= $(BUILD)/handoff
HANDOFF_SLICE_LAYOUT ?= $(SLICE_OUT)
HANDOFF_TOP_LAYOUT   ?= $(TOP_OUT)
SLICE_SIGNOFF_REPORT ?= $(BUILD)/signoff/tsf_slice/report.json
TOP_SIGNOFF_REPORT   ?= $(BUILD)/signoff/tsf_top/report.json
HANDOFF_PYTHON       ?= $(or $(PYTHON_EXE),python3)

# The top's LEF and Liberty views are written beside its layout, unless
# that layout is not the flow's own (HANDOFF_TOP_ABSTRACT=...). A revision
# is named in the manifest (HANDOFF_REVISION=...).
HANDOFF_TOP_ABSTRACT ?= $(HANDOFF_TOP_LAYOUT)
HANDOFF_REVISION     ?=

# A level takes the settings and constraints of its design, which is the
# module's name unless a speed grade names another (HANDOFF_SLICE_DESIGN=...,
# HANDOFF_TOP_DESIGN=...). A grade's core clock (HANDOFF_CORE_CLOCK=CLOCK=NS)
# is checked in the constraints and named in the manifest.
HANDOFF_SLICE_DESIGN ?= tsf_slice
HANDOFF_TOP_DESIGN   ?= tsf_top

# The constraints' stem is the design's, unless a build keeps the release's
# constraints (HANDOFF_SLICE_CONSTRAINTS=..., HANDOFF_TOP_CONSTRAINTS=...).
HANDOFF_SLICE_CONSTRAINTS ?= $(HANDOFF_SLICE_DESIGN)
HANDOFF_TOP_CONSTRAINTS   ?= $(HANDOFF_TOP_DESIGN)
HANDOFF_TOP_SDC      ?= $(TOP_SDC)
HANDOFF_TOP_NETLIST  ?= $(TOP_NETLIST)
HANDOFF_CORE_CLOCK   ?=

HANDOFF_WORK        := $(HANDOFF_DIR)/work
HANDOFF_CONSTRAINTS := constraints
HANDOFF_LEVELS      := tsf_slice tsf_top
HANDOFF_MODES       := func shift bist
HANDOFF_TIME_LIMIT  := 1800
handoff_blocks_tsf_top := tsf_slice
handoff_layout_tsf_slice = $(HANDOFF_SLICE_LAYOUT)
handoff_layout_tsf_top   = $(HANDOFF_TOP_LAYOUT)
handoff_design_tsf_slice = $(HANDOFF_SLICE_DESIGN)
handoff_design_tsf_top   = $(HANDOFF_TOP_DESIGN)
handoff_sdc_tsf_slice    = $(HANDOFF_SLICE_CONSTRAINTS)
handoff_sdc_tsf_top      = $(HANDOFF_TOP_CONSTRAINTS)

# The layout stages find the slice's views in its folder below BUILD_DIR.
HANDOFF_BLOCK_BUILD = $(patsubst %/,%,$(dir $(abspath $(HANDOFF_SLICE_LAYOUT))))

# Corners in file names, as the cell library names them
corner_name_slow := slow_1p08V_125C
corner_name_typ  := typ_1p20V_25C
corner_name_fast := fast_1p32V_m40C

# ----------------------------------------------------------------------------
# Top abstract
# ----------------------------------------------------------------------------

# The top's LEF and timing views, one corner a session as the slice's, from
# whatever final database is there. A prerequisite on the database would pull
# in the layout stages behind it, so the views are written on every call.
# $(call top_abstract,CORNER)
top_abstract = env FLOW_DIR=$(LAYOUT_DIR) DESIGN=$(HANDOFF_TOP_DESIGN) OUT_DIR=$(abspath $(HANDOFF_TOP_ABSTRACT)) \
               BUILD_DIR=$(HANDOFF_BLOCK_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(abspath $(HANDOFF_TOP_NETLIST)) \
               SDC=$(abspath $(HANDOFF_TOP_SDC)) \
               CORNER=$(1) ABSTRACT_CORNERS="$(CORNERS)" \
               timeout $(HANDOFF_TIME_LIMIT) $(PNR_TOOL) -threads $(PNR_THREADS) -exit $(LAYOUT_DIR)/handoff_abstract.tcl

.PHONY: abstract-top
abstract-top:
	mkdir -p $(TOP_OUT)/logs
	for corner in $(CORNERS); do \
	  $(call top_abstract,$$corner) > $(TOP_OUT)/logs/abstract_$$corner.log 2>&1 \
	    || { tail -n 30 $(TOP_OUT)/logs/abstract_$$corner.log; exit 1; }; \
	done

# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------

HANDOFF_ARGS = --out $(HANDOFF_DIR) --build $(BUILD) --constraints $(HANDOFF_CONSTRAINTS) \
               --levels $(HANDOFF_LEVELS) --block tsf_top=tsf_slice \
               $(foreach level,$(HANDOFF_LEVELS),--layout $(level)=$(handoff_layout_$(level))) \
               --abstract tsf_top=$(HANDOFF_TOP_ABSTRACT) $(if $(HANDOFF_REVISION),--revision "$(HANDOFF_REVISION)") \
               $(foreach level,$(HANDOFF_LEVELS),$(if $(filter-out $(level),$(handoff_sdc_$(level))),\
                 --design $(level)=$(handoff_sdc_$(level)))) $(if $(HANDOFF_CORE_CLOCK),--core-clock $(HANDOFF_CORE_CLOCK)) \
               $(foreach corner,$(CORNERS),--corner $(corner)=$(corner_name_$(corner))) \
               --modes $(HANDOFF_MODES) --report tsf_slice=$(SLICE_SIGNOFF_REPORT) \
               --report tsf_top=$(TOP_SIGNOFF_REPORT) --cell-lef $(STD_CELL_LEF) --map $(STREAM_MAP)

handoff_python = $(HANDOFF_PYTHON) $(LAYOUT_DIR)/handoff.py $(1) $(HANDOFF_ARGS)

# Netlists and parasitics from a level's final database
# $(call handoff_export,LEVEL)
handoff_export = env FLOW_DIR=$(LAYOUT_DIR) DESIGN=$(handoff_design_$(1)) OUT_DIR=$(abspath $(HANDOFF_DIR)) \
                 BUILD_DIR=$(HANDOFF_BLOCK_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
                 DATABASE=$(abspath $(handoff_layout_$(1)))/6_final.odb COUNTS=$(abspath $(HANDOFF_WORK))/$(1)_cells.txt \
                 CORNERS="$(CORNERS)" CORNER_NAMES="$(foreach corner,$(CORNERS),$(corner_name_$(corner)))" \
                 timeout $(HANDOFF_TIME_LIMIT) $(PNR_TOOL) -threads $(PNR_THREADS) -exit $(LAYOUT_DIR)/handoff.tcl

# One read-back session in the timer
# $(call handoff_read,LEVEL,CHECK,CORNER,MORE_ENVIRONMENT)
handoff_read = env FLOW_DIR=$(LAYOUT_DIR) PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) VIEWS=$(abspath $(HANDOFF_DIR)) \
               CHECK=$(2) CORNER=$(3) CORNER_NAME=$(corner_name_$(3)) BLOCKS="$(handoff_blocks_$(1))" \
               TOLERATED_WARNINGS="$(PNR_TOLERATED_WARNINGS)" $(4) \
               timeout $(HANDOFF_TIME_LIMIT) $(PNR_TOOL) -threads $(PNR_THREADS) -exit $(LAYOUT_DIR)/handoff_read.tcl

first_flag = FIRST=$(if $(filter $(1),$(firstword $(2))),1,0)

# Each mode's constraints as the timer takes them on the final database and
# the exported parasitics, with every helper call and sourced file resolved.
# Only the first corner is loaded, because with several the driving cells
# name a corner's library and the file no longer reads at the others.
HANDOFF_CONSTRAINT_STEPS = \
  $(foreach level,$(HANDOFF_LEVELS),\
    $(foreach mode,$(HANDOFF_MODES),step "$(level) $(mode) constraints" $(level)_$(mode)_constraints \
      $(call handoff_read,$(level),constraints,$(firstword $(CORNERS)),MODE=$(mode) \
        SOURCE_SDC=$(abspath $(HANDOFF_CONSTRAINTS)/$(handoff_sdc_$(level)).$(mode).sdc) \
        DATABASE=$(abspath $(handoff_layout_$(level)))/6_final.odb);))

# A step writes its log into the work folder and prints its own lines. A
# failed step is named in the verdict.
HANDOFF_STEP = step() { local name=$$1 log=$(HANDOFF_WORK)/$$2.log; shift 2; \
                 if "$$@" > $$log 2>&1; then grep -h '^handoff: ' $$log || true; \
                 else grep -h '^handoff: ' $$log || true; \
                 grep -q '^handoff: .*FAIL' $$log || { echo "handoff: $$name: FAIL, see $$log"; tail -n 3 $$log; }; \
                 failed+=("$$name"); fi; };

# Each view is read back once by a tool that uses it: the netlists by
# linking, with each mode's constraints in a session of their own that must
# keep every constraint of the source, the parasitics with the netlist of
# every cell, each Liberty view with its LEF around a one-cell netlist, the
# GDS by its layout reader, and the spare map against the netlist.
HANDOFF_READ_STEPS = \
  $(foreach level,$(HANDOFF_LEVELS),\
    $(foreach mode,$(HANDOFF_MODES),step "$(level) $(mode)" $(level)_$(mode) \
      $(call handoff_read,$(level),netlist,$(firstword $(CORNERS)),MODE=$(mode) $(call first_flag,$(mode),$(HANDOFF_MODES)));) \
    $(foreach corner,$(CORNERS),step "$(level) parasitics $(corner)" $(level)_parasitics_$(corner) \
      $(call handoff_read,$(level),layout,$(corner),$(call first_flag,$(corner),$(CORNERS)));) \
    $(foreach corner,$(CORNERS),step "$(level) views $(corner)" $(level)_views_$(corner) \
      $(call handoff_read,$(level),views,$(corner),$(call first_flag,$(corner),$(CORNERS)));)) \
  step gds gds $(call handoff_python,gds); \
  step spares spares $(call handoff_python,spares);

HANDOFF_VERDICT = if (( $${\#failed[@]} )); then printf -v list '%s, ' "$${failed[@]}"; \
                    echo "handoff: FAIL ($${list%, })"; exit 1; fi; \
                  echo "handoff: PASS"

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The abstract step reads the database from the folder it writes to, so a
# top's abstract written apart takes a link to its database there.
HANDOFF_ABSTRACT_LINK = $(if $(filter $(abspath $(HANDOFF_TOP_LAYOUT)),$(abspath $(HANDOFF_TOP_ABSTRACT))),,\
  mkdir -p $(HANDOFF_TOP_ABSTRACT) && ln -sfn $(abspath $(HANDOFF_TOP_LAYOUT))/6_final.odb $(HANDOFF_TOP_ABSTRACT)/6_final.odb)

.PHONY: handoff handoff-read
handoff:
	$(if $(strip $(HANDOFF_DIR)),,$(error HANDOFF_DIR is empty))
	@$(call handoff_python,clean)
	@mkdir -p $(HANDOFF_WORK)
	@$(HANDOFF_ABSTRACT_LINK)
	@failed=(); $(HANDOFF_STEP) \
	$(foreach corner,$(CORNERS),step "tsf_top abstract $(corner)" tsf_top_abstract_$(corner) $(call top_abstract,$(corner));) \
	step collect collect $(call handoff_python,collect); \
	$(foreach level,$(HANDOFF_LEVELS),step "$(level) export" $(level)_export $(call handoff_export,$(level));) \
	$(HANDOFF_CONSTRAINT_STEPS) \
	$(HANDOFF_READ_STEPS) \
	step manifest manifest $(call handoff_python,manifest); \
	$(HANDOFF_VERDICT)

# The read-back alone, on views already in HANDOFF_DIR
handoff-read:
	@failed=(); $(HANDOFF_STEP) \
	$(HANDOFF_READ_STEPS) \
	$(HANDOFF_VERDICT)

# ----------------------------------------------------------------------------
# Revision 2
# ----------------------------------------------------------------------------

# The views of revision 2, the ECO'd top over the release's slice, in a
# folder of their own. The top's abstract is written in the hand-off's work
# folder, so the ECO's layout folder is only read. A trial layout can stand
# in (ECO1_TOP_LAYOUT=..., ECO1_SIGNOFF=..., HANDOFF_SLICE_LAYOUT=...).
ECO1_TOP_LAYOUT  ?= $(BUILD)/tsf_top_eco1
ECO1_SIGNOFF     ?= $(BUILD)/signoff/tsf_top_eco1
ECO1_HANDOFF_DIR ?= $(BUILD)/handoff_eco1

ECO1_HANDOFF = HANDOFF_DIR=$(ECO1_HANDOFF_DIR) HANDOFF_TOP_LAYOUT=$(ECO1_TOP_LAYOUT) \
               HANDOFF_TOP_ABSTRACT=$(ECO1_HANDOFF_DIR)/work/tsf_top_abstract \
               TOP_SIGNOFF_REPORT=$(ECO1_SIGNOFF)/report.json HANDOFF_REVISION="revision 2"

.PHONY: handoff-eco1 handoff-read-eco1
handoff-eco1:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff $(ECO1_HANDOFF)

handoff-read-eco1:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-read $(ECO1_HANDOFF)

# ----------------------------------------------------------------------------
# 160 MHz grade
# ----------------------------------------------------------------------------

# The grade's views, from its own layouts and constraints at 6.25 ns, with
# revision 2's function. Other layouts or sign-off runs can stand in
# (SLICE_160_LAYOUT=..., TOP_160_LAYOUT=..., SLICE_160_SIGNOFF=...,
# TOP_160_SIGNOFF=...). The top's abstract and export take the grade's
# settings, which look for the slice's views in a folder named tsf_slice_160,
# so the slice's layout folder must keep that name.
SLICE_160_LAYOUT  ?= $(BUILD)/tsf_slice_160
TOP_160_LAYOUT    ?= $(BUILD)/tsf_top_160
SLICE_160_SIGNOFF ?= $(BUILD)/signoff/tsf_slice_160
TOP_160_SIGNOFF   ?= $(BUILD)/signoff/tsf_top_160
HANDOFF_160_DIR   ?= $(BUILD)/handoff_160
HANDOFF_160_CLOCK := clk=6.25

HANDOFF_160 = HANDOFF_DIR=$(HANDOFF_160_DIR) HANDOFF_SLICE_LAYOUT=$(SLICE_160_LAYOUT) \
              HANDOFF_TOP_LAYOUT=$(TOP_160_LAYOUT) HANDOFF_TOP_ABSTRACT=$(HANDOFF_160_DIR)/work/tsf_top_abstract \
              HANDOFF_SLICE_DESIGN=tsf_slice_160 HANDOFF_TOP_DESIGN=tsf_top_160 \
              HANDOFF_TOP_SDC=$(HANDOFF_CONSTRAINTS)/tsf_top_160.func.sdc HANDOFF_TOP_NETLIST=$(TOP_160_LAYOUT)/1_synth.v \
              SLICE_SIGNOFF_REPORT=$(SLICE_160_SIGNOFF)/report.json TOP_SIGNOFF_REPORT=$(TOP_160_SIGNOFF)/report.json \
              HANDOFF_CORE_CLOCK=$(HANDOFF_160_CLOCK) HANDOFF_REVISION="revision 2's function (ID 0x54534602, IDCODE 0x2A5F0C9D)"

HANDOFF_160_SLICE_FOLDER = $(if $(filter tsf_slice_160,$(notdir $(abspath $(SLICE_160_LAYOUT)))),,\
  $(error the grade's top reads the slice's views from a folder named tsf_slice_160, not $(SLICE_160_LAYOUT)))

.PHONY: handoff-160 handoff-read-160
handoff-160:
	$(HANDOFF_160_SLICE_FOLDER)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff $(HANDOFF_160)

handoff-read-160:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-read $(HANDOFF_160)

# ----------------------------------------------------------------------------
# Low-power build
# ----------------------------------------------------------------------------

# The low-power build's views, from its own layouts and settings with the
# release's constraints at 7.299 ns, with revision 2's function. Other
# layouts or sign-off runs can stand in (SLICE_LP_LAYOUT=...,
# TOP_LP_LAYOUT=..., SLICE_LP_SIGNOFF=..., TOP_LP_SIGNOFF=...). The top's
# abstract and export look for the slice's views in a folder named
# tsf_slice_lp, so the slice's layout folder must keep that name.
SLICE_LP_LAYOUT  ?= $(BUILD)/tsf_slice_lp
TOP_LP_LAYOUT    ?= $(BUILD)/tsf_top_lp
SLICE_LP_SIGNOFF ?= $(BUILD)/signoff/tsf_slice_lp
TOP_LP_SIGNOFF   ?= $(BUILD)/signoff/tsf_top_lp
HANDOFF_LP_DIR   ?= $(BUILD)/handoff_lp

HANDOFF_LP = HANDOFF_DIR=$(HANDOFF_LP_DIR) HANDOFF_SLICE_LAYOUT=$(SLICE_LP_LAYOUT) \
             HANDOFF_TOP_LAYOUT=$(TOP_LP_LAYOUT) HANDOFF_TOP_ABSTRACT=$(HANDOFF_LP_DIR)/work/tsf_top_abstract \
             HANDOFF_SLICE_DESIGN=tsf_slice_lp HANDOFF_TOP_DESIGN=tsf_top_lp \
             HANDOFF_SLICE_CONSTRAINTS=tsf_slice HANDOFF_TOP_CONSTRAINTS=tsf_top \
             HANDOFF_TOP_SDC=$(HANDOFF_CONSTRAINTS)/tsf_top.func.sdc HANDOFF_TOP_NETLIST=$(TOP_LP_LAYOUT)/1_synth.v \
             SLICE_SIGNOFF_REPORT=$(SLICE_LP_SIGNOFF)/report.json TOP_SIGNOFF_REPORT=$(TOP_LP_SIGNOFF)/report.json \
             HANDOFF_REVISION="low-power build of revision 2's function (ID 0x54534602, IDCODE 0x2A5F0C9D)"

HANDOFF_LP_SLICE_FOLDER = $(if $(filter tsf_slice_lp,$(notdir $(abspath $(SLICE_LP_LAYOUT)))),,\
  $(error the low-power top reads the slice's views from a folder named tsf_slice_lp, not $(SLICE_LP_LAYOUT)))

.PHONY: handoff-lp handoff-read-lp
handoff-lp:
	$(HANDOFF_LP_SLICE_FOLDER)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff $(HANDOFF_LP)

handoff-read-lp:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-read $(HANDOFF_LP)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Each case is a linked copy of a finished hand-off with one fault, which
# the step named must fail with the line given (no comma in it).
HANDOFF_CASES ?= $(BUILD)/handoff_cases
CASE_CORNER   := $(firstword $(CORNERS))

# $(call handoff_case,CASE,COMMAND,LINE)
define handoff_case
	rm -rf $(HANDOFF_CASES)/$(1)
	mkdir -p $(HANDOFF_CASES)
	cp -rs $(abspath $(HANDOFF_DIR)) $(HANDOFF_CASES)/$(1)
	$(HANDOFF_PYTHON) $(LAYOUT_DIR)/handoff_cases.py $(1) $(HANDOFF_CASES)/$(1) \
	  --corner $(corner_name_$(CASE_CORNER)) --report $(SLICE_SIGNOFF_REPORT) --build $(BUILD) \
	  --core-clock $(HANDOFF_160_CLOCK)
	if $(2) > $(HANDOFF_CASES)/$(1).log 2>&1; then echo "handoff-cases: $(1) passed"; exit 1; fi; \
	grep -q '$(3)' $(HANDOFF_CASES)/$(1).log || { tail -n 5 $(HANDOFF_CASES)/$(1).log; \
	  echo "handoff-cases: $(1) failed without '$(3)'"; exit 1; }; \
	echo "handoff-cases: $(1) fails: $$(grep -m 1 '$(3)' $(HANDOFF_CASES)/$(1).log)"
endef

case_views = VIEWS=$(abspath $(HANDOFF_CASES)/$(1))

.PHONY: handoff-cases
handoff-cases:
	$(call handoff_case,spef_unannotated,$(call handoff_read,tsf_slice,layout,$(CASE_CORNER),\
	  $(call case_views,spef_unannotated)),loaded nets without parasitics)
	$(call handoff_case,liberty_drop_pin,$(call handoff_read,tsf_top,views,$(CASE_CORNER),\
	  $(call case_views,liberty_drop_pin)),tsf_top_$(corner_name_$(CASE_CORNER)).lib: FAIL)
	$(call handoff_case,netlist_drop_cell,$(call handoff_read,tsf_slice,netlist,$(CASE_CORNER),\
	  MODE=func $(call case_views,netlist_drop_cell)),tsf_slice.v: FAIL)
	$(call handoff_case,sdc_unknown_port,$(call handoff_read,tsf_slice,netlist,$(CASE_CORNER),\
	  MODE=shift $(call case_views,sdc_unknown_port)),tsf_slice.shift.sdc: FAIL)
	$(call handoff_case,sdc_dropped_exception,$(call handoff_read,tsf_slice,netlist,$(CASE_CORNER),\
	  MODE=func $(call case_views,sdc_dropped_exception)),set_max_delay 0 where the source has 1)
	$(call handoff_case,sdc_changed_value,$(call handoff_read,tsf_top,netlist,$(CASE_CORNER),\
	  MODE=func $(call case_views,sdc_changed_value)),where the source gives)
	$(call handoff_case,sdc_sources_file,$(call handoff_read,tsf_slice,netlist,$(CASE_CORNER),\
	  MODE=bist $(call case_views,sdc_sources_file)),so the file is not self-contained)
	$(call handoff_case,gds_drop_slice,$(call handoff_python,gds) --out $(HANDOFF_CASES)/gds_drop_slice,\
	  3 instances of tsf_slice)
	$(call handoff_case,spares_extra_cluster,$(call handoff_python,spares) --out $(HANDOFF_CASES)/spares_extra_cluster,\
	  tsf_top_spares.tsv: FAIL)
	$(call handoff_case,ir_other_layout,$(call handoff_python,ir) --out $(HANDOFF_CASES)/ir_other_layout \
	  --levels tsf_slice --report tsf_slice=$(HANDOFF_CASES)/ir_other_layout/report.json,run on another layout)
	$(call handoff_case,stale_database,$(call handoff_python,stale) --levels tsf_slice \
	  --build $(HANDOFF_CASES)/stale_database/build --layout tsf_slice=$(HANDOFF_CASES)/stale_database/build/tsf_slice,\
	  is older than)
	$(call handoff_case,liberty_other_sdc,$(call handoff_python,liberty) --levels tsf_slice \
	  --layout tsf_slice=$(HANDOFF_CASES)/liberty_other_sdc/build/tsf_slice,is not tsf_slice.func.sdc)
	$(call handoff_case,core_clock_mixed,$(call handoff_python,manifest) --out $(HANDOFF_CASES)/core_clock_mixed \
	  --core-clock $(HANDOFF_160_CLOCK),tsf_top.func.sdc gives clk)
	$(call handoff_case,source_changed,$(call handoff_python,manifest) --out $(HANDOFF_CASES)/source_changed,\
	  changed during the hand-off)
