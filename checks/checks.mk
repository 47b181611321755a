# ============================================================================
# checks.mk
# Own checks of the layouts beside sign-off
# ============================================================================

include tools/checks.mk

BUILD        ?= build
CHECK_OUT    := $(BUILD)/checks
CHECK_CASES  := tests/cases/checks
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
CHECK_KIT    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SETUP  := flow/settings/platform.tcl

# The checks read what the layouts left and build nothing. A trial layout
# can stand in for either level (SLICE_LAYOUT=... TOP_LAYOUT=...).
SLICE_LAYOUT ?= $(BUILD)/tsf_slice
TOP_LAYOUT   ?= $(BUILD)/tsf_top

CHECK_SLICE_NETLIST ?= $(SLICE_LAYOUT)/6_final.v
CHECK_TOP_NETLIST   ?= $(TOP_LAYOUT)/6_final.v

# The bucket and bank macros of the checked build, two-port first. Their
# models, views and the timer's Liberty follow from the names.
CHECK_SRAM_MASTERS ?= RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
CHECK_SRAM_DIR     := $(CHECK_KIT)/sg13g2_sram

CELL_MODELS := $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS ?= $(CHECK_SRAM_DIR)/verilog/$(word 1,$(CHECK_SRAM_MASTERS)).v \
               $(CHECK_SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(CHECK_SRAM_DIR)/verilog/$(word 2,$(CHECK_SRAM_MASTERS)).v \
               $(CHECK_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(foreach master,$(CHECK_SRAM_MASTERS),$(CHECK_SRAM_DIR)/lib/$(master)_slow_1p08V_125C.lib)

# A missing input fails the check.
# $(call need_files,CHECK,FILES)
need_files = for file in $(2); do test -s $$file || { echo "$(1): FAIL, missing $$file"; exit 1; }; done

# Runs a step into its log, prints the check's own lines and fails unless
# the step ended well and printed the check's PASS line.
# $(call check_step,CHECK,COMMAND,LOG)
define check_step
	mkdir -p $(CHECK_OUT)
	status=0; $(2) > $(3) 2>&1 || status=$$?; \
	grep -h '$(1):' $(3) || tail -n 20 $(3); \
	grep -q '^$(1).*PASS' $(3) || status=1; \
	exit $$status
endef

.PHONY: checks flat-timing flat-timing-early scan-shift scan-shift-slice scan-shift-top x-check \
        bist-tap-netlist bist-tap-sdf ir-total spare-decap-util spare-map
checks: flat-timing scan-shift x-check bist-tap-netlist bist-tap-sdf ir-total spare-decap-util

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# The top's final netlist with the four slices linked in, each level's
# extracted parasitics (CORNER stands for slow or fast), the functional
# constraints and propagated clocks
FLAT_SDC        ?= constraints/tsf_top.func.sdc
FLAT_RESET_SDC  ?= constraints/tsf_top.flat.sdc
FLAT_TOP_SPEF   ?= $(TOP_LAYOUT)/6_final_CORNER.spef
FLAT_SLICE_SPEF ?= $(SLICE_LAYOUT)/6_final_CORNER.spef

# The SDC's lines that name the slices' rst_n pins are left out, and the
# flat SDC times the reset from the port to each slice's synchronizer.
FLAT_OMIT_LINES := u_slice*/rst_n
FLAT_RESET_PINS := u_reset_sync.stage*/RESET_B

# Both corners run, and either failing fails the check.
# $(call flat_timing,TOP_NETLIST,SLICE_NETLIST,TOP_SPEF,SLICE_SPEF,CLOCKS)
define flat_timing
	$(call need_files,flat-timing,$(1) $(2) $(FLAT_SDC) $(FLAT_RESET_SDC) $(foreach corner,slow fast,$(subst CORNER,$(corner),$(3) $(4))))
	mkdir -p $(CHECK_OUT)
	status=0; \
	for corner in slow fast; do \
	  log=$(CHECK_OUT)/flat_timing_$$corner.log; \
	  $(call check_timer,checks/flat_timing.tcl,CORNER=$$corner CLOCKS=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
	    PLATFORM_SETTINGS=$(CHECK_SETUP) SRAM_MASTERS='$(CHECK_SRAM_MASTERS)' TOP_NETLIST=$(1) SLICE_NETLIST=$(2) SDC=$(FLAT_SDC) FLAT_SDC=$(FLAT_RESET_SDC) \
	    OMIT_LINES='$(FLAT_OMIT_LINES)' RESET_PINS='$(FLAT_RESET_PINS)' WORK_DIR=$(CHECK_OUT) \
	    TOP_SPEF=$(subst CORNER,$$corner,$(3)) SLICE_SPEF=$(subst CORNER,$$corner,$(4))) > $$log 2>&1 || status=1; \
	  grep -h '^flat-timing' $$log || tail -n 20 $$log; \
	  grep -q "^flat-timing $$corner: PASS" $$log || status=1; \
	done; \
	exit $$status
endef

flat-timing:
	$(call flat_timing,$(CHECK_TOP_NETLIST),$(CHECK_SLICE_NETLIST),$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF),propagated)

# Before the routed databases exist, both levels are taken as placed, with
# wires estimated from the placement and ideal clocks, so that only slack
# is judged.
# $(call placement_estimate,LAYOUT,SPEF)
define placement_estimate
	$(call need_files,flat-timing,$(1)/3_place.odb)
	mkdir -p $(CHECK_OUT)
	$(call check_timer,checks/estimate_parasitics.tcl,PLATFORM_DIR=$(PLATFORM_DIR) \
	  PLATFORM_SETTINGS=$(CHECK_SETUP) SRAM_MASTERS='$(CHECK_SRAM_MASTERS)' LAYOUT_DB=$(1)/3_place.odb SPEF=$(2)) > $(2:.spef=.log) 2>&1 \
	  || { tail -n 20 $(2:.spef=.log); exit 1; }
endef

EARLY_TOP_SPEF   := $(CHECK_OUT)/top_placed.spef
EARLY_SLICE_SPEF := $(CHECK_OUT)/slice_placed.spef

flat-timing-early:
	$(call placement_estimate,$(SLICE_LAYOUT),$(EARLY_SLICE_SPEF))
	$(call placement_estimate,$(TOP_LAYOUT),$(EARLY_TOP_SPEF))
	$(call flat_timing,$(TOP_LAYOUT)/3_place.v,$(SLICE_LAYOUT)/3_place.v,$(EARLY_TOP_SPEF),$(EARLY_SLICE_SPEF),ideal)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# The chains are traced in the netlist first, and the simulation then
# shifts a pattern through each in the traced number of cycles.
scan-shift: scan-shift-slice scan-shift-top

# The run names the netlists that it shifted through.
# $(call scan_shift,NAME,TOP,NETLISTS,BENCH)
define scan_shift
	$(call need_files,scan-shift,$(3))
	mkdir -p $(CHECK_OUT)
	rm -f $(CHECK_OUT)/scan_$(1).args $(CHECK_OUT)/scan_$(1).log
	status=0; \
	python3 checks/scan_chains.py --top $(2) --netlist $(3) --liberty $(CHECK_LIBERTY) \
	  --plusargs $(CHECK_OUT)/scan_$(1).args || status=1; \
	if test -s $(CHECK_OUT)/scan_$(1).args; then \
	  $(call check_simulation,$(4),$(CELL_MODELS) $(SRAM_MODELS) $(3) tb/scan/tsf_scan_driver.sv \
	    tb/scan/$(4).sv,$$(cat $(CHECK_OUT)/scan_$(1).args)) > $(CHECK_OUT)/scan_$(1).log 2>&1 || status=1; \
	  grep -h 'scan-shift:' $(CHECK_OUT)/scan_$(1).log || tail -n 20 $(CHECK_OUT)/scan_$(1).log; \
	  grep -q '^scan-shift: PASS' $(CHECK_OUT)/scan_$(1).log || status=1; \
	  if grep -q 'scan-shift: FAIL' $(CHECK_OUT)/scan_$(1).log; then status=1; fi; \
	else \
	  status=1; \
	fi; \
	if (( status )); then echo "scan-shift $(1): FAIL on $(strip $(3))"; else echo "scan-shift $(1): PASS on $(strip $(3))"; fi; \
	exit $$status
endef

scan-shift-slice:
	$(call scan_shift,slice,tsf_slice,$(CHECK_SLICE_NETLIST),tsf_scan_slice_tb)

# Each top chain must also pass chain k of every slice, in order.
scan-shift-top:
	$(call scan_shift,top,tsf_top,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST),tsf_scan_top_tb)

# ----------------------------------------------------------------------------
# Netlist simulations from reset
# ----------------------------------------------------------------------------

NETLIST_FILES = $(CELL_MODELS) $(SRAM_MODELS) $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)
NETLIST_NAMES = $(strip $(CHECK_TOP_NETLIST) $(if $(CHECK_SLICE_NETLIST),with $(CHECK_SLICE_NETLIST)))

x-check:
	$(call need_files,x-check,$(NETLIST_FILES))
	echo "x-check: on $(NETLIST_NAMES)"
	$(call check_step,x-check,$(call check_simulation,tsf_x_check_tb,\
	  $(NETLIST_FILES) tb/netlist/tsf_x_check_tb.sv),$(CHECK_OUT)/x_check.log)

# The BIST and TAP bench runs fault-free and then once with each stuck
# read-data bit that tsf_sram_faults.sv forces: a bucket SRAM's port A, a
# bucket SRAM's port B and a candidate bank. The status must name exactly
# the forced memory. The forces use the netlist's names unless the RTL's
# are asked for (SRAM_FAULTS_IN_RTL=1). The module also holds a fault in
# word 301 of a bank (slice0_bank1_word301), which only a 512-word macro has.
BIST_FAULTS        ?= slice1_bucket0_port_a slice2_bucket1_port_b slice3_bank0
SRAM_FAULTS        ?= tb/netlist/tsf_sram_faults.sv
SRAM_FAULTS_IN_RTL ?=
BIST_TAP_BENCH      = $(SRAM_FAULTS) tb/netlist/tsf_bist_tap_tb.sv
BIST_TAP_OPTIONS    = $(if $(SRAM_FAULTS_IN_RTL),$(call check_define,SRAM_FAULTS_IN_RTL))

# TAP IDCODE and APB ID of each revision, in hex. The bench expects the
# values that it is given.
REVISION_1_IDCODE := 1A5F0C9D
REVISION_1_ID     := 54534601
REVISION_2_IDCODE := 2A5F0C9D
REVISION_2_ID     := 54534602
DERIVATIVE_IDCODE := 2A5F1C9D
DERIVATIVE_ID     := 54534402
BIST_TAP_IDCODE   ?= $(REVISION_1_IDCODE)
BIST_TAP_ID       ?= $(REVISION_1_ID)
BIST_TAP_EXPECTED  = +idcode=$(BIST_TAP_IDCODE) +id=$(BIST_TAP_ID)

# Core clock period of the bench in ns. Left empty, the bench keeps the
# release's 7.299 ns. A run at a period given here must show that period in
# its log, so that a plusarg the bench did not take fails the run.
NETLIST_CORE_PERIOD ?=
BIST_TAP_CLOCK       = $(if $(NETLIST_CORE_PERIOD),+core_period=$(NETLIST_CORE_PERIOD))

# $(call core_period_shown,LOG,CHECK)
core_period_shown = { test -z "$(NETLIST_CORE_PERIOD)" || awk -v want="$(NETLIST_CORE_PERIOD)" \
                      '/: core clock period [0-9.]+ ns$$/ { found = 1; if ($$(NF - 1) + 0 != want + 0) other = 1 } \
                       END { exit !(found && !other) }' $(1) \
                    || { echo "$(2): FAIL, the bench did not run the core clock at $(NETLIST_CORE_PERIOD) ns"; false; }; }

# Words of each SRAM that March C- runs over. Left empty, the bench keeps the
# release's 256 and the cycle limit of revision 2's run. A run given a count
# must show it in its log, as for the period.
BIST_WORDS     ?=
BIST_TAP_WORDS  = $(if $(BIST_WORDS),+bist_words=$(BIST_WORDS))

# $(call bist_words_shown,LOG,CHECK)
bist_words_shown = { test -z "$(BIST_WORDS)" || grep -q ': March C- over $(BIST_WORDS) words,' $(1) \
                   || { echo "$(2): FAIL, the bench did not run March C- over $(BIST_WORDS) words"; false; }; }

bist-tap-netlist:
	$(call need_files,bist-tap,$(NETLIST_FILES) $(BIST_TAP_BENCH))
	mkdir -p $(CHECK_OUT)
	echo "bist-tap: zero delay, no SDF, on $(NETLIST_NAMES)"
	status=0; passed=0; runs=0; \
	for fault in fault-free $(BIST_FAULTS); do \
	  log=$(CHECK_OUT)/bist_tap_$$fault.log; \
	  runs=$$((runs + 1)); \
	  $(call check_simulation,tsf_bist_tap_tb,$(NETLIST_FILES) $(BIST_TAP_BENCH),\
	    $(BIST_TAP_OPTIONS) $(BIST_TAP_EXPECTED) $(BIST_TAP_CLOCK) $(BIST_TAP_WORDS) +fault=$$fault +delays=zero) \
	    > $$log 2>&1 && run_status=0 || run_status=1; \
	  grep -h 'bist-tap' $$log || tail -n 20 $$log; \
	  if (( run_status == 0 )) && grep -q "^bist-tap $$fault zero-delay: PASS" $$log \
	     && $(call core_period_shown,$$log,bist-tap $$fault zero-delay) \
	     && $(call bist_words_shown,$$log,bist-tap $$fault zero-delay); then \
	    passed=$$((passed + 1)); \
	  else \
	    status=1; \
	  fi; \
	done; \
	if (( status )); then verdict=FAIL; else verdict=PASS; fi; \
	echo "bist-tap-netlist: $$verdict, $$passed of $$runs runs with zero delay"; \
	exit $$status

# The fault-free run again with the extracted delays of each corner. The
# first stage of a synchronizer samples another clock's data by design, so
# its timing checks are counted but not judged.
NETLIST_TOP_SPEF   ?= $(TOP_LAYOUT)/6_final_CORNER.spef
NETLIST_SLICE_SPEF ?= $(SLICE_LAYOUT)/6_final_CORNER.spef
SYNC_FIRST_STAGES  := _sync[.]stage1
# The netlist bench starts its clocks at 100 ns, after the netlist has
# settled from its unknown start.
NETLIST_CLOCK_START_PS := 100000

# The bench holds scan_en low, so a scan flop ignores its scan data pin,
# which the chain feeds from another clock's tree. The cells' views check
# that pin without the scan enable's condition, so its checks are taken out
# of the SDF.
SCAN_DATA_CHECKS := ^ *\((SETUP|HOLD|SETUPHOLD) \((pos|neg)edge SCD\)

bist-tap-sdf:
	$(call need_files,bist-tap-sdf,$(NETLIST_FILES) $(BIST_TAP_BENCH) \
	  $(foreach corner,slow fast,$(subst CORNER,$(corner),$(NETLIST_TOP_SPEF) $(NETLIST_SLICE_SPEF))))
	mkdir -p $(CHECK_OUT)
	echo "bist-tap-sdf: extracted delays on $(NETLIST_NAMES)"
	status=0; \
	for corner in slow fast; do \
	  check="bist-tap fault-free $$corner-sdf"; \
	  sdf=$(CHECK_OUT)/netlist_$$corner.sdf; \
	  log=$(CHECK_OUT)/bist_tap_$$corner.log; \
	  report=$(CHECK_OUT)/bist_tap_$$corner.violations; \
	  rm -f $$sdf $$sdf.all $$log $$report; \
	  if [[ $$corner == slow ]]; then delay=max; else delay=min; fi; \
	  $(call check_timer,tb/netlist/netlist_sdf.tcl,CORNER=$$corner PLATFORM_DIR=$(PLATFORM_DIR) \
	    PLATFORM_SETTINGS=$(CHECK_SETUP) SRAM_MASTERS='$(CHECK_SRAM_MASTERS)' TOP_NETLIST=$(CHECK_TOP_NETLIST) SLICE_NETLIST=$(CHECK_SLICE_NETLIST) \
	    TOP_SPEF=$(subst CORNER,$$corner,$(NETLIST_TOP_SPEF)) SLICE_SPEF=$(subst CORNER,$$corner,$(NETLIST_SLICE_SPEF)) \
	    SDF=$$sdf.all) > $(CHECK_OUT)/netlist_sdf_$$corner.log 2>&1 \
	    || { tail -n 20 $(CHECK_OUT)/netlist_sdf_$$corner.log; echo "$$check: FAIL, no SDF written"; status=1; continue; }; \
	  grep -vE '$(SCAN_DATA_CHECKS)' $$sdf.all > $$sdf; \
	  echo "$$check: $$(grep -cE '$(SCAN_DATA_CHECKS)' $$sdf.all) checks of scan data pins left out of the SDF"; \
	  rm -f $$sdf.all; \
	  $(call check_timed_simulation,tsf_bist_tap_tb,$(NETLIST_FILES) $(BIST_TAP_BENCH),\
	    $(BIST_TAP_EXPECTED) $(BIST_TAP_CLOCK) $(BIST_TAP_WORDS) +fault=fault-free +delays=$$corner,tsf_bist_tap_tb.dut,$$sdf,$$delay,$$report) \
	    > $$log 2>&1 || status=1; \
	  grep -h 'bist-tap' $$log || tail -n 20 $$log; \
	  grep -q "^$$check: PASS" $$log || status=1; \
	  $(call core_period_shown,$$log,$$check) || status=1; \
	  $(call bist_words_shown,$$log,$$check) || status=1; \
	  $(call check_sdf_applied,$$log,$$check) && echo "$$check: SDF applied to every cell and macro" || status=1; \
	  $(call check_violations,$$report,$(SYNC_FIRST_STAGES),$$check,$(NETLIST_CLOCK_START_PS)) || status=1; \
	done; \
	if (( status )); then verdict=FAIL; else verdict=PASS; fi; \
	echo "bist-tap-sdf: $$verdict, BIST and TAP with the slow and the fast corner's delays"; \
	exit $$status

# ----------------------------------------------------------------------------
# TAP reset release
# ----------------------------------------------------------------------------

# trst_n clears the TAP's registers directly, so the timer must take its
# release as recovery and removal against tck at every one of them. The
# check times the top's synthesized netlist, which it builds when that is
# the netlist asked for, at both corners under each constraint set that
# times the TAP.
TRST_NETLIST ?= $(TOP_NETLIST)
TRST_SDCS    ?= constraints/tsf_top.func.sdc constraints/tsf_top.bist.sdc \
                constraints/tsf_top_160.func.sdc constraints/tsf_top_160.bist.sdc

.PHONY: trst-timing
trst-timing: $(TRST_NETLIST)
	$(call need_files,trst-timing,$(TRST_NETLIST) $(TRST_SDCS))
	mkdir -p $(CHECK_OUT)
	status=0; runs=0; \
	for sdc in $(TRST_SDCS); do \
	  for corner in slow fast; do \
	    log=$(CHECK_OUT)/trst_timing_$$(basename $$sdc .sdc)_$$corner.log; \
	    runs=$$((runs + 1)); \
	    $(call check_timer,checks/trst_timing.tcl,CORNER=$$corner CLOCK=tck PLATFORM_DIR=$(PLATFORM_DIR) \
	      PLATFORM_SETTINGS=$(CHECK_SETUP) TOP_NETLIST=$(TRST_NETLIST) SDC=$$sdc) > $$log 2>&1 || status=1; \
	    grep -h '^trst-timing' $$log || tail -n 20 $$log; \
	    grep -q "^trst-timing $$(basename $$sdc) $$corner: PASS$$" $$log || status=1; \
	  done; \
	done; \
	if (( status )); then verdict=FAIL; else verdict=PASS; fi; \
	echo "trst-timing: $$verdict, $$runs runs on $(TRST_NETLIST)"; \
	exit $$status

# ----------------------------------------------------------------------------
# IR drop across the hierarchy
# ----------------------------------------------------------------------------

# The figures of each level's whole sign-off run, and the limits that the
# run was judged against
IR_SLICE_REPORT ?= $(BUILD)/signoff/tsf_slice/report.json
IR_TOP_REPORT   ?= $(BUILD)/signoff/tsf_top/report.json
IR_SLICE_LIMITS ?= signoff/tsf_slice.limits.toml
IR_TOP_LIMITS   ?= signoff/tsf_top.limits.toml

ir-total:
	python3 checks/ir_total.py --slice-report $(IR_SLICE_REPORT) --top-report $(IR_TOP_REPORT) \
	  --slice-limits $(IR_SLICE_LIMITS) --top-limits $(IR_TOP_LIMITS)

# The top's drop with each slice's current spread evenly along its TopMetal1
# straps, where the sign-off analysis ties it to a few points of each strap.
# The powers come from the reports unless given in mW, and the scale
# multiplies both (1.25 for full load).
IR_SPREAD_DEF       ?= $(TOP_LAYOUT)/6_final.def
IR_SPREAD_SLICE_LEF ?= $(SLICE_LAYOUT)/tsf_slice.lef
IR_SPREAD_TECH_LEF  ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef
IR_SPREAD_TOP_MW    ?=
IR_SPREAD_SLICE_MW  ?=
IR_SPREAD_SCALE     ?= 1.0
IR_SPREAD_POWER      = $(if $(IR_SPREAD_TOP_MW),--top-mw $(IR_SPREAD_TOP_MW),--top-report $(IR_TOP_REPORT)) \
                       $(if $(IR_SPREAD_SLICE_MW),--slice-mw $(IR_SPREAD_SLICE_MW),--slice-report $(IR_SLICE_REPORT))

.PHONY: ir-spread
ir-spread:
	python3 checks/ir_spread.py --def $(IR_SPREAD_DEF) --slice-lef $(IR_SPREAD_SLICE_LEF) \
	  --tech-lef $(IR_SPREAD_TECH_LEF) --limits $(IR_TOP_LIMITS) $(IR_SPREAD_POWER) --scale $(IR_SPREAD_SCALE)

# ----------------------------------------------------------------------------
# Spares, decap and starting utilization
# ----------------------------------------------------------------------------

# The kit's decap and fill cells, as the layout places them
DECAP_CELLS := sg13g2_decap_8 sg13g2_decap_4
FILL_CELLS  := sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

SPARE_LEFS ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
              $(foreach master,$(CHECK_SRAM_MASTERS),$(CHECK_SRAM_DIR)/lef/$(master).lef) \
              $(SLICE_LAYOUT)/tsf_slice.lef
SPARE_FINAL     ?= tsf_slice=$(SLICE_LAYOUT)/6_final.def tsf_top=$(TOP_LAYOUT)/6_final.def
SPARE_FLOORPLAN ?= tsf_slice=$(SLICE_LAYOUT)/2_floorplan.def
SPARE_SETTINGS  ?= $(CHECK_SETUP) flow/settings/tsf_slice.tcl

spare-decap-util:
	PLATFORM_DIR=$(PLATFORM_DIR) python3 checks/spare_decap_util.py --lef $(SPARE_LEFS) --final $(SPARE_FINAL) \
	  --floorplan $(SPARE_FLOORPLAN) --settings $(SPARE_SETTINGS) --decap-cells $(DECAP_CELLS) --fill-cells $(FILL_CELLS)

# The flow's spare map written again from a final DEF. It names the spare
# cells that an ECO has taken and measures the reach over the clusters whose
# scan flop is still unused.
SPARE_MAP_LEVEL    ?= tsf_top
SPARE_MAP_DEF      ?= $(TOP_LAYOUT)/6_final.def
SPARE_MAP_SETTINGS ?= $(CHECK_SETUP) flow/settings/$(SPARE_MAP_LEVEL).tcl

spare-map:
	$(call need_files,spare-map,$(SPARE_MAP_DEF))
	mkdir -p $(CHECK_OUT)
	status=0; \
	python3 flow/spare_map.py --def $(SPARE_MAP_DEF) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  --settings $(SPARE_MAP_SETTINGS) \
	  --out $(CHECK_OUT)/$(SPARE_MAP_LEVEL)_spares.tsv || status=1; \
	if (( status )); then verdict=FAIL; else verdict=PASS; fi; \
	echo "spare-map $(SPARE_MAP_LEVEL): $$verdict on $(SPARE_MAP_DEF)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Revision 2
# ----------------------------------------------------------------------------

# Revision 2 is a metal-only ECO of the top's routed database over the
# release's slice. Its checks are the release's, with the revision's IDCODE
# and ID, the IR figures of the ECO's own sign-off run and the spare map,
# and write to their own folder. A trial layout can stand in
# (ECO1_TOP_LAYOUT=..., ECO1_SIGNOFF=...).
ECO1_TOP_LAYOUT ?= $(BUILD)/tsf_top_eco1
ECO1_SIGNOFF    ?= $(BUILD)/signoff/tsf_top_eco1
ECO1_CHECK_OUT  ?= $(BUILD)/checks_eco1
ECO1_IDCODE     ?= $(REVISION_2_IDCODE)
ECO1_ID         ?= $(REVISION_2_ID)

.PHONY: checks-eco1
checks-eco1:
	echo "checks-eco1: revision 2 on $(ECO1_TOP_LAYOUT) and $(SLICE_LAYOUT), IDCODE $(ECO1_IDCODE), ID $(ECO1_ID)"
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k checks spare-map \
	  TOP_LAYOUT=$(ECO1_TOP_LAYOUT) CHECK_OUT=$(ECO1_CHECK_OUT) IR_TOP_REPORT=$(ECO1_SIGNOFF)/report.json \
	  BIST_TAP_IDCODE=$(ECO1_IDCODE) BIST_TAP_ID=$(ECO1_ID) || status=1; \
	if (( status )); then verdict=FAIL; else verdict=PASS; fi; \
	echo "checks-eco1: $$verdict, logs in $(ECO1_CHECK_OUT)"; \
	exit $$status

# ----------------------------------------------------------------------------
# 160 MHz grade
# ----------------------------------------------------------------------------

# The grade lays out both levels anew with revision 2's function at 6.25 ns.
# Its checks are the release's on the grade's layouts, with the grade's
# constraints, revision 2's IDCODE and ID, the netlist bench's core clock at
# the grade's period, the IR figures of the grade's own sign-off runs and
# the spare map of its top, and the top's drop with the slices' load spread
# along their straps, and write to their own folder. A layout or
# report given on the command line stands in for the grade's
# (SLICE_LAYOUT=..., TOP_LAYOUT=..., IR_SLICE_REPORT=..., IR_TOP_REPORT=...).
# $(call given_or,VARIABLE,DEFAULT)
given_or = $(if $(filter command line,$(origin $(1))),$($(1)),$(2))

SLICE_160_LAYOUT    ?= $(call given_or,SLICE_LAYOUT,$(BUILD)/tsf_slice_160)
TOP_160_LAYOUT      ?= $(call given_or,TOP_LAYOUT,$(BUILD)/tsf_top_160)
IR_SLICE_160_REPORT ?= $(call given_or,IR_SLICE_REPORT,$(BUILD)/signoff/tsf_slice_160/report.json)
IR_TOP_160_REPORT   ?= $(call given_or,IR_TOP_REPORT,$(BUILD)/signoff/tsf_top_160/report.json)
CHECK_160_OUT       ?= $(BUILD)/checks_160
CHECK_160_PERIOD    := 6.25

.PHONY: checks-160
checks-160:
	echo "checks-160: the 160 MHz grade on $(SLICE_160_LAYOUT) and $(TOP_160_LAYOUT), IDCODE $(REVISION_2_IDCODE), ID $(REVISION_2_ID), core clock $(CHECK_160_PERIOD) ns"
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k checks spare-map ir-spread \
	  SLICE_LAYOUT=$(SLICE_160_LAYOUT) TOP_LAYOUT=$(TOP_160_LAYOUT) CHECK_OUT=$(CHECK_160_OUT) \
	  FLAT_SDC=constraints/tsf_top_160.func.sdc FLAT_RESET_SDC=constraints/tsf_top_160.flat.sdc \
	  BIST_TAP_IDCODE=$(REVISION_2_IDCODE) BIST_TAP_ID=$(REVISION_2_ID) NETLIST_CORE_PERIOD=$(CHECK_160_PERIOD) \
	  IR_SLICE_REPORT=$(IR_SLICE_160_REPORT) IR_TOP_REPORT=$(IR_TOP_160_REPORT) \
	  SPARE_FINAL="tsf_slice_160=$(SLICE_160_LAYOUT)/6_final.def tsf_top_160=$(TOP_160_LAYOUT)/6_final.def" \
	  SPARE_FLOORPLAN=tsf_slice_160=$(SLICE_160_LAYOUT)/2_floorplan.def SPARE_MAP_LEVEL=tsf_top_160 \
	  SPARE_SETTINGS="$(CHECK_SETUP) flow/settings/tsf_slice.tcl flow/settings/tsf_slice_160.tcl" \
	  SPARE_MAP_SETTINGS="$(CHECK_SETUP) flow/settings/tsf_top.tcl flow/settings/tsf_top_160.tcl" || status=1; \
	if (( status )); then verdict=FAIL; else verdict=PASS; fi; \
	echo "checks-160: $$verdict, logs in $(CHECK_160_OUT)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Low-power build
# ----------------------------------------------------------------------------

# The low-power build lays out both levels anew with revision 2's function
# and the power patch at 7.299 ns. Its checks are the release's on its own
# layouts, with the release's constraints, revision 2's IDCODE and ID, the IR
# figures of its own sign-off runs, the spare map of its top and the top's
# drop with the slices' load spread along their straps, and write to their
# own folder. A layout or report given on the command line stands in for the
# build's own, as for the grade.
SLICE_LP_LAYOUT    ?= $(call given_or,SLICE_LAYOUT,$(BUILD)/tsf_slice_lp)
TOP_LP_LAYOUT      ?= $(call given_or,TOP_LAYOUT,$(BUILD)/tsf_top_lp)
IR_SLICE_LP_REPORT ?= $(call given_or,IR_SLICE_REPORT,$(BUILD)/signoff/tsf_slice_lp/report.json)
IR_TOP_LP_REPORT   ?= $(call given_or,IR_TOP_REPORT,$(BUILD)/signoff/tsf_top_lp/report.json)
CHECK_LP_OUT       ?= $(BUILD)/checks_lp

.PHONY: checks-lp
checks-lp:
	echo "checks-lp: the low-power build on $(SLICE_LP_LAYOUT) and $(TOP_LP_LAYOUT), IDCODE $(REVISION_2_IDCODE), ID $(REVISION_2_ID)"
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k checks spare-map ir-spread \
	  SLICE_LAYOUT=$(SLICE_LP_LAYOUT) TOP_LAYOUT=$(TOP_LP_LAYOUT) CHECK_OUT=$(CHECK_LP_OUT) \
	  BIST_TAP_IDCODE=$(REVISION_2_IDCODE) BIST_TAP_ID=$(REVISION_2_ID) \
	  IR_SLICE_REPORT=$(IR_SLICE_LP_REPORT) IR_TOP_REPORT=$(IR_TOP_LP_REPORT) \
	  SPARE_FINAL="tsf_slice_lp=$(SLICE_LP_LAYOUT)/6_final.def tsf_top_lp=$(TOP_LP_LAYOUT)/6_final.def" \
	  SPARE_FLOORPLAN=tsf_slice_lp=$(SLICE_LP_LAYOUT)/2_floorplan.def SPARE_MAP_LEVEL=tsf_top_lp \
	  SPARE_SETTINGS="$(CHECK_SETUP) flow/settings/tsf_slice.tcl flow/settings/tsf_slice_lp.tcl" \
	  SPARE_MAP_SETTINGS="$(CHECK_SETUP) flow/settings/tsf_top.tcl flow/settings/tsf_top_lp.tcl" || status=1; \
	if (( status )); then verdict=FAIL; else verdict=PASS; fi; \
	echo "checks-lp: $$verdict, logs in $(CHECK_LP_OUT)"; \
	exit $$status

# ----------------------------------------------------------------------------
# 512-entry derivative
# ----------------------------------------------------------------------------

# The derivative lays out both levels anew with revision 2's function on the
# 512-word macros at 7.299 ns. Its checks are the release's on its own
# layouts, with the release's constraints, the 512-word macros' models and
# views, the derivative's IDCODE and ID, March C- over 512 words with a
# fourth fault in a word above 255, the IR figures of its own sign-off runs
# against its own split of the drop, the spare map of its top and the top's
# drop with the slices' load spread along their straps, and write to their
# own folder. A layout, report or fault list given on the command line
# stands in for the derivative's own, as for the grade, and CHECK_512_STEPS
# runs some of the checks alone.
SLICE_512_LAYOUT    ?= $(call given_or,SLICE_LAYOUT,$(BUILD)/tsf_slice_512)
TOP_512_LAYOUT      ?= $(call given_or,TOP_LAYOUT,$(BUILD)/tsf_top_512)
IR_SLICE_512_REPORT ?= $(call given_or,IR_SLICE_REPORT,$(BUILD)/signoff/tsf_slice_512/report.json)
IR_TOP_512_REPORT   ?= $(call given_or,IR_TOP_REPORT,$(BUILD)/signoff/tsf_top_512/report.json)
BIST_512_FAULTS     ?= $(call given_or,BIST_FAULTS,slice1_bucket0_port_a slice2_bucket1_port_b slice3_bank0 \
                       slice0_bank1_word301)
CHECK_512_OUT       ?= $(BUILD)/checks_512
CHECK_512_STEPS     ?= checks spare-map ir-spread
SRAM_512_MASTERS    := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
BIST_512_WORDS      := 512

.PHONY: checks-512
checks-512:
	echo "checks-512: the 512-entry derivative on $(SLICE_512_LAYOUT) and $(TOP_512_LAYOUT), IDCODE $(DERIVATIVE_IDCODE), ID $(DERIVATIVE_ID), March C- over $(BIST_512_WORDS) words"
	status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(CHECK_512_STEPS) \
	  SLICE_LAYOUT=$(SLICE_512_LAYOUT) TOP_LAYOUT=$(TOP_512_LAYOUT) CHECK_OUT=$(CHECK_512_OUT) \
	  CHECK_SRAM_MASTERS="$(SRAM_512_MASTERS)" \
	  BIST_TAP_IDCODE=$(DERIVATIVE_IDCODE) BIST_TAP_ID=$(DERIVATIVE_ID) \
	  BIST_WORDS=$(BIST_512_WORDS) BIST_FAULTS="$(strip $(BIST_512_FAULTS))" \
	  IR_SLICE_REPORT=$(IR_SLICE_512_REPORT) IR_TOP_REPORT=$(IR_TOP_512_REPORT) \
	  IR_SLICE_LIMITS=signoff/tsf_slice_512.limits.toml IR_TOP_LIMITS=signoff/tsf_top_512.limits.toml \
	  SPARE_FINAL="tsf_slice_512=$(SLICE_512_LAYOUT)/6_final.def tsf_top_512=$(TOP_512_LAYOUT)/6_final.def" \
	  SPARE_FLOORPLAN=tsf_slice_512=$(SLICE_512_LAYOUT)/2_floorplan.def SPARE_MAP_LEVEL=tsf_top_512 \
	  SPARE_SETTINGS="$(CHECK_SETUP) flow/settings/tsf_slice.tcl flow/settings/tsf_slice_512.tcl" \
	  SPARE_MAP_SETTINGS="$(CHECK_SETUP) flow/settings/tsf_top.tcl flow/settings/tsf_top_512.tcl" || status=1; \
	if (( status )); then verdict=FAIL; else verdict=PASS; fi; \
	echo "checks-512: $$verdict, logs in $(CHECK_512_OUT)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Antennas across the slice edges
# ----------------------------------------------------------------------------

# The slice's abstract carries no antenna figures, and the kit's antenna deck
# takes a gate as protected by any diode on its net, even one that only a
# higher metal joins, so a net across a slice's edge can break the rule in
# the merged GDS unseen. A copy of the deck made at run time counts a diode
# only from the layer on which it joins the gate. Its limits without diodes
# can be scaled (ANTENNA_SCALE=0.5) to find how near the worst gate comes.
# The deck runs on one core for about 20 minutes on the top.
ANTENNA_DECKS  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_GDS    ?= $(TOP_LAYOUT)/6_final.gds
ANTENNA_SCALE  ?= 1.0
ANTENNA_REPORT ?= $(CHECK_OUT)/antenna_strict.lyrdb
ANTENNA_TIME_LIMIT := 5400

.PHONY: antenna-strict antenna-strict-report
antenna-strict:
	$(call need_files,antenna-strict,$(ANTENNA_GDS) $(ANTENNA_DECKS)/antenna.drc)
	mkdir -p $(CHECK_OUT)
	python3 checks/antenna_strict.py deck --kit-deck $(ANTENNA_DECKS)/antenna.drc --scale $(ANTENNA_SCALE) \
	  --out $(CHECK_OUT)/antenna_strict.drc
	rm -f $(ANTENNA_REPORT)
	timeout $(ANTENNA_TIME_LIMIT) klayout -b -r $(CHECK_OUT)/antenna_strict.drc -rd input=$(abspath $(ANTENNA_GDS)) \
	  -rd topcell=tsf_top -rd report=$(abspath $(ANTENNA_REPORT)) > $(CHECK_OUT)/antenna_strict.log 2>&1 \
	  || { tail -n 10 $(CHECK_OUT)/antenna_strict.log; echo "antenna-strict: FAIL, the deck did not finish"; exit 1; }
	$(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) antenna-strict-report

antenna-strict-report:
	python3 checks/antenna_strict.py report --report $(ANTENNA_REPORT) --scale $(ANTENNA_SCALE)

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Every check must fail on its own bad input and print the line given,
# which holds no comma. The faulty SRAM model and fault modules run in the
# top's RTL (TOP_RTL, from its design description), so that no case needs
# a layout.
# $(call expect_failure,CASE,TARGET,SETTINGS,LINE)
define expect_failure
	mkdir -p $(CHECK_OUT)
	if $(MAKE) --no-print-directory -s -f $(firstword $(MAKEFILE_LIST)) $(2) $(3) > $(CHECK_OUT)/case_$(1).log 2>&1; then \
	  echo "check-cases: $(2) passed on $(1)"; exit 1; \
	fi; \
	grep -q '$(4)' $(CHECK_OUT)/case_$(1).log || { tail -n 5 $(CHECK_OUT)/case_$(1).log; \
	  echo "check-cases: $(2) failed on $(1) without '$(4)'"; exit 1; }; \
	echo "check-cases: $(2) fails on $(1): $$(grep -m 1 '$(4)' $(CHECK_OUT)/case_$(1).log)"
endef

CASE_SRAM_MODELS := $(wordlist 1,2,$(SRAM_MODELS)) $(CHECK_CASES)/bank_stuck_bit.v

# The netlist simulations' cases write below, so that they leave the real
# runs' logs and SDF files alone.
CASE_OUT = $(CHECK_OUT)/cases

# The revision cases expect the other revision's IDCODE or ID than the top's
# RTL holds, so that they stay bad inputs whichever revision the RTL is at.
rtl_constant   = $(subst _,,$(shell sed -nE "s/^ *localparam logic \[31:0\] +$(1) += *32'h([0-9A-Fa-f_]+);.*/\1/p" $(2)))
CASE_IDCODE    = $(call rtl_constant,IDCODE_VALUE,rtl/tsf_tap.sv)
CASE_ID        = $(call rtl_constant,ID_VALUE,rtl/tsf_apb_regs.sv)
other_revision = $(if $(filter $(REVISION_1_$(1)),$(2)),$(REVISION_2_$(1)),$(REVISION_1_$(1)))

.PHONY: check-cases
check-cases:
	$(call expect_failure,late_slice_clock,flat-timing,FLAT_SDC=$(CHECK_CASES)/flat.sdc \
	  FLAT_RESET_SDC=$(CHECK_CASES)/flat_reset.sdc \
	  CHECK_TOP_NETLIST=$(CHECK_CASES)/flat_top.v CHECK_SLICE_NETLIST=$(CHECK_CASES)/flat_slice.v \
	  FLAT_TOP_SPEF=$(CHECK_CASES)/flat_top.spef FLAT_SLICE_SPEF=$(CHECK_CASES)/flat_slice.spef,skew .* (limit 0.7))
	$(call expect_failure,late_slice_reset,flat-timing,FLAT_SDC=$(CHECK_CASES)/flat_reset_bound.sdc \
	  FLAT_RESET_SDC=$(CHECK_CASES)/flat_reset.sdc \
	  CHECK_TOP_NETLIST=$(CHECK_CASES)/flat_top.v CHECK_SLICE_NETLIST=$(CHECK_CASES)/flat_slice.v \
	  FLAT_TOP_SPEF=$(CHECK_CASES)/flat_top.spef FLAT_SLICE_SPEF=$(CHECK_CASES)/flat_slice.spef,recovery slack -)
	$(call expect_failure,unbalanced_chain,scan-shift-slice,CHECK_OUT=$(CASE_OUT) \
	  CHECK_SLICE_NETLIST=$(CHECK_CASES)/scan_unbalanced_slice.v,differ by more than one flop)
	$(call expect_failure,skipped_slice,scan-shift-top,CHECK_OUT=$(CASE_OUT) CHECK_SLICE_NETLIST= \
	  CHECK_TOP_NETLIST=$(CHECK_CASES)/scan_skipped_slice.v,chain 2 does not pass u_slice2)
	$(call expect_failure,unreset_output,x-check,CHECK_OUT=$(CASE_OUT) \
	  CHECK_TOP_NETLIST=$(CHECK_CASES)/x_unreset_top.v \
	  CHECK_SLICE_NETLIST=$(CHECK_CASES)/scan_unbalanced_slice.v,x-check: pready unknown in 598 of 598)
	$(call expect_failure,stuck_bank_bit,bist-tap-netlist,CHECK_OUT=$(CASE_OUT) \
	  SRAM_MODELS="$(CASE_SRAM_MODELS)" CHECK_SLICE_NETLIST= CHECK_TOP_NETLIST="$(TOP_RTL)" \
	  SRAM_FAULTS_IN_RTL=1,bist-tap fault-free zero-delay: FAIL)
	$(call expect_failure,fault_released,bist-tap-netlist,CHECK_OUT=$(CASE_OUT) \
	  CHECK_SLICE_NETLIST= CHECK_TOP_NETLIST="$(TOP_RTL)" BIST_FAULTS=slice1_bucket0_port_a \
	  SRAM_FAULTS=$(CHECK_CASES)/sram_fault_released.sv,reported a pass with a stuck bit forced on slice 1 SRAM 0)
	$(call expect_failure,fault_misplaced,bist-tap-netlist,CHECK_OUT=$(CASE_OUT) \
	  CHECK_SLICE_NETLIST= CHECK_TOP_NETLIST="$(TOP_RTL)" BIST_FAULTS=slice1_bucket0_port_a \
	  SRAM_FAULTS=$(CHECK_CASES)/sram_fault_misplaced.sv,the fail flags name slice 2 SRAM 0)
	$(call expect_failure,idcode_other_revision,bist-tap-netlist,CHECK_OUT=$(CASE_OUT) \
	  CHECK_SLICE_NETLIST= CHECK_TOP_NETLIST="$(TOP_RTL)" SRAM_FAULTS_IN_RTL=1 BIST_FAULTS= \
	  BIST_TAP_IDCODE=$(call other_revision,IDCODE,$(CASE_IDCODE)) BIST_TAP_ID=$(CASE_ID),IDCODE after reset: tdo bit)
	$(call expect_failure,id_other_revision,bist-tap-netlist,CHECK_OUT=$(CASE_OUT) \
	  CHECK_SLICE_NETLIST= CHECK_TOP_NETLIST="$(TOP_RTL)" SRAM_FAULTS_IN_RTL=1 BIST_FAULTS= \
	  BIST_TAP_IDCODE=$(CASE_IDCODE) BIST_TAP_ID=$(call other_revision,ID,$(CASE_ID)),APB read of 000 during TAP resets gave)
	$(call expect_failure,core_period_short,bist-tap-netlist,CHECK_OUT=$(CASE_OUT) \
	  CHECK_SLICE_NETLIST= CHECK_TOP_NETLIST="$(TOP_RTL)" SRAM_FAULTS_IN_RTL=1 BIST_FAULTS= \
	  BIST_TAP_IDCODE=$(CASE_IDCODE) BIST_TAP_ID=$(CASE_ID) NETLIST_CORE_PERIOD=2.5,where more than 2.9 ns is needed)
	$(call expect_failure,core_period_lost,bist-tap-netlist,CHECK_OUT=$(CASE_OUT) \
	  CHECK_SLICE_NETLIST= CHECK_TOP_NETLIST="$(TOP_RTL)" SRAM_FAULTS_IN_RTL=1 BIST_FAULTS= \
	  BIST_TAP_IDCODE=$(CASE_IDCODE) BIST_TAP_ID=$(CASE_ID) NETLIST_CORE_PERIOD=6.25 BIST_TAP_CLOCK=,\
	  did not run the core clock at 6.25 ns)
	$(call expect_failure,word_fault_unreached,bist-tap-netlist,CHECK_OUT=$(CASE_OUT) \
	  CHECK_SLICE_NETLIST= CHECK_TOP_NETLIST="$(TOP_RTL)" SRAM_FAULTS_IN_RTL=1 BIST_FAULTS=slice0_bank1_word301,\
	  reported a pass with a stuck bit forced on slice 0 SRAM 3)
	$(call expect_failure,bist_words_short,bist-tap-netlist,CHECK_OUT=$(CASE_OUT) \
	  CHECK_SLICE_NETLIST= CHECK_TOP_NETLIST="$(TOP_RTL)" SRAM_FAULTS_IN_RTL=1 BIST_FAULTS= BIST_WORDS=512,\
	  fewer than the 10240 of March C- over 512 words)
	$(call expect_failure,bist_over_limit,bist-tap-netlist,CHECK_OUT=$(CASE_OUT) \
	  CHECK_SLICE_NETLIST= CHECK_TOP_NETLIST="$(TOP_RTL)" SRAM_FAULTS_IN_RTL=1 BIST_FAULTS= BIST_WORDS=128,\
	  BIST was not done within)
	$(call expect_failure,bist_words_lost,bist-tap-netlist,CHECK_OUT=$(CASE_OUT) \
	  CHECK_SLICE_NETLIST= CHECK_TOP_NETLIST="$(TOP_RTL)" SRAM_FAULTS_IN_RTL=1 BIST_FAULTS= BIST_WORDS=512 BIST_TAP_WORDS=,\
	  did not run March C- over 512 words)
	$(call expect_failure,derivative_ids,bist-tap-netlist,CHECK_OUT=$(CASE_OUT) \
	  CHECK_SLICE_NETLIST= CHECK_TOP_NETLIST="$(TOP_RTL)" SRAM_FAULTS_IN_RTL=1 BIST_FAULTS= \
	  BIST_TAP_IDCODE=$(DERIVATIVE_IDCODE) BIST_TAP_ID=$(DERIVATIVE_ID),IDCODE after reset: tdo bit)
	$(call expect_failure,unsynchronized_crossing,bist-tap-sdf,CHECK_OUT=$(CASE_OUT) SRAM_FAULTS= \
	  CHECK_TOP_NETLIST=$(CHECK_CASES)/sdf_crossing_top.v CHECK_SLICE_NETLIST=$(CHECK_CASES)/sdf_crossing_slice.v \
	  NETLIST_TOP_SPEF=$(CHECK_CASES)/sdf_crossing_top.spef \
	  NETLIST_SLICE_SPEF=$(CHECK_CASES)/sdf_crossing_slice.spef,u_unsynchronized (sg13g2_dfrbpq_1) violated at)
	$(call expect_failure,trst_untimed,trst-timing,CHECK_OUT=$(CASE_OUT) TRST_NETLIST=$(CHECK_CASES)/trst_top.v \
	  TRST_SDCS=$(CHECK_CASES)/trst_untimed.sdc,is a path delay with clock tck)
	$(call expect_failure,flagged_gate,antenna-strict-report,ANTENNA_REPORT=$(CHECK_CASES)/antenna_flagged.lyrdb,\
	  Ant.b_Metal3 flags 1 gates)
	$(call expect_failure,ir_over_budget,ir-total,IR_SLICE_REPORT=$(CHECK_CASES)/ir_slice_report.json \
	  IR_TOP_REPORT=$(CHECK_CASES)/ir_top_report.json,ir-total: FAIL (tsf_top and sum))
	$(call expect_failure,ir_without_slices,ir-total,IR_SLICE_REPORT=$(CHECK_CASES)/ir_slice_report.json \
	  IR_TOP_REPORT=$(CHECK_CASES)/ir_top_no_slices.json,without the power of the slices)
	$(call expect_failure,ir_slice_over_split,ir-total,IR_SLICE_REPORT=$(CHECK_CASES)/ir_slice_512_report.json \
	  IR_TOP_REPORT=$(CHECK_CASES)/ir_top_512_report.json IR_SLICE_LIMITS=signoff/tsf_slice_512.limits.toml \
	  IR_TOP_LIMITS=signoff/tsf_top_512.limits.toml,ir-total: FAIL (tsf_slice))
	$(call expect_failure,ir_other_limits,ir-total,IR_SLICE_REPORT=$(CHECK_CASES)/ir_slice_report.json \
	  IR_TOP_REPORT=$(CHECK_CASES)/ir_top_report.json IR_SLICE_LIMITS=signoff/tsf_slice_512.limits.toml \
	  IR_TOP_LIMITS=signoff/tsf_top_512.limits.toml,judges tsf_slice VDD against 0.8%)
	$(call expect_failure,open_strap,ir-spread,IR_SPREAD_DEF=$(CHECK_CASES)/ir_spread_open.def \
	  IR_SPREAD_SLICE_LEF=$(CHECK_CASES)/ir_spread_slice.lef IR_SPREAD_TOP_MW=12 IR_SPREAD_SLICE_MW=12,\
	  joined to no tap)
	$(call expect_failure,strap_over_split,ir-spread,IR_SPREAD_DEF=$(CHECK_CASES)/ir_spread_closed.def \
	  IR_SPREAD_SLICE_LEF=$(CHECK_CASES)/ir_spread_slice.lef IR_SPREAD_TOP_MW=40 IR_SPREAD_SLICE_MW=40 \
	  IR_TOP_LIMITS=signoff/tsf_top_512.limits.toml,over 1.10% on VDD and VSS)
	$(call expect_failure,far_flop,spare-decap-util,SPARE_FINAL=tsf_slice=$(CHECK_CASES)/spare_far.def \
	  SPARE_FLOORPLAN=tsf_slice=$(CHECK_CASES)/spare_far.def \
	  SPARE_LEFS="$(wordlist 1,2,$(SPARE_LEFS))",0 of 3 met)
	$(call expect_failure,spare_flop_taken,spare-map,CHECK_OUT=$(CASE_OUT) \
	  SPARE_MAP_DEF=$(CHECK_CASES)/spare_used.def,1 cluster with an unused scan flop)
