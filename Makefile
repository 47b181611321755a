# ============================================================================
# Makefile
# Builds, checks and signs off Slough-TSF
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := all

BUILD      := build
REAL_BUILD := $(shell mkdir -p $(BUILD) && realpath $(BUILD))
STAMPS     := $(BUILD)/stamps
SIGNOFF    := signoff
DESIGN_DIR := designs

export BUILD

include tools/tools.mk
include tools/mutant_proof.mk
include tests/formal/formal.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# The design descriptions that sign-off reads also list the RTL to build.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_DIR)/$(1).json 2>/dev/null)

SLICE_RTL := $(call design_files,tsf_slice)
TOP_RTL   := $(call design_files,tsf_top)

include eco/eco.mk
include power/source.mk
include derivative/source.mk
include power/analysis.mk

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp is rewritten only when the hash of its inputs changes, so a stage is
# redone for new content and never for a new date alone. Each call writes a
# file of its own first, since both sides of make signoff check the stamps
# that they share at the same time.
# $(call stamp,FILES)
define stamp
	$(if $(strip $(1)),,$(error $@ has no inputs))
	@mkdir -p $(@D)
	@new=$@.$$$$.new; { sha256sum $(1); printf '%s\n' "$(TOOL_VERSIONS)"; } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

need_sources = $(if $(strip $(2)),,$(error $(DESIGN_DIR)/$(1).json lists no sources))

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SLICE_NETLIST := $(BUILD)/tsf_slice/1_synth.v
TOP_NETLIST   := $(BUILD)/tsf_top/1_synth.v

$(STAMPS)/synth-slice: FORCE
	$(call need_sources,tsf_slice,$(SLICE_RTL))
	$(call stamp,$(DESIGN_DIR)/tsf_slice.json $(SLICE_RTL) $(wildcard constraints/tsf_slice.*.sdc) \
	  $(SYNTH_SCRIPTS) $(SLOW_LIBS))

$(SLICE_NETLIST): $(STAMPS)/synth-slice
	$(call synthesize,tsf_slice,$@,$(BUILD)/tsf_slice/synth,constraints/tsf_slice.func.sdc,,$(SLICE_RTL))

# The top takes the slice as a hardened block.
$(STAMPS)/synth-top: FORCE
	$(call need_sources,tsf_top,$(TOP_RTL))
	$(call stamp,$(DESIGN_DIR)/tsf_top.json $(TOP_RTL) $(wildcard constraints/tsf_top.*.sdc) \
	  $(SYNTH_SCRIPTS) $(SLOW_LIBS))

$(TOP_NETLIST): $(STAMPS)/synth-top
	$(call synthesize,tsf_top,$@,$(BUILD)/tsf_top/synth,constraints/tsf_top.func.sdc,tsf_slice,$(TOP_RTL))

.PHONY: synth-slice synth-top
synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

# The 160 MHz grade: the slice's release RTL and revision 2's top, each
# aimed at the grade's 6.25 ns
SLICE_160_RTL     := $(call design_files,tsf_slice_160)
TOP_160_RTL       := $(call design_files,tsf_top_160)
SLICE_160_NETLIST := $(BUILD)/tsf_slice_160/1_synth.v
TOP_160_NETLIST   := $(BUILD)/tsf_top_160/1_synth.v

$(STAMPS)/synth-slice-160: FORCE
	$(call need_sources,tsf_slice_160,$(SLICE_160_RTL))
	$(call stamp,$(DESIGN_DIR)/tsf_slice_160.json $(SLICE_160_RTL) $(wildcard constraints/tsf_slice_160.*.sdc) \
	  $(SYNTH_SCRIPTS) $(SLOW_LIBS))

$(SLICE_160_NETLIST): $(STAMPS)/synth-slice-160
	$(call synthesize,tsf_slice,$@,$(BUILD)/tsf_slice_160/synth,constraints/tsf_slice_160.func.sdc,,$(SLICE_160_RTL))

$(STAMPS)/synth-top-160: $(ECO_SOURCE)/patched FORCE
	$(call need_sources,tsf_top_160,$(TOP_160_RTL))
	$(call stamp,$(DESIGN_DIR)/tsf_top_160.json $(TOP_160_RTL) $(wildcard constraints/tsf_top_160.*.sdc) \
	  $(SYNTH_SCRIPTS) $(SLOW_LIBS))

$(TOP_160_NETLIST): $(STAMPS)/synth-top-160
	$(call synthesize,tsf_top,$@,$(BUILD)/tsf_top_160/synth,constraints/tsf_top_160.func.sdc,tsf_slice,$(TOP_160_RTL))

.PHONY: synth-slice-160 synth-top-160
synth-slice-160: $(SLICE_160_NETLIST)
synth-top-160: $(TOP_160_NETLIST)

# The low-power build: revision 2's sources with the power patch, at both
# levels
SLICE_LP_RTL     := $(call design_files,tsf_slice_lp)
TOP_LP_RTL       := $(call design_files,tsf_top_lp)
SLICE_LP_NETLIST := $(BUILD)/tsf_slice_lp/1_synth.v
TOP_LP_NETLIST   := $(BUILD)/tsf_top_lp/1_synth.v

$(STAMPS)/synth-slice-lp: $(LP_SOURCE)/patched FORCE
	$(call need_sources,tsf_slice_lp,$(SLICE_LP_RTL))
	$(call stamp,$(DESIGN_DIR)/tsf_slice_lp.json $(SLICE_LP_RTL) $(wildcard constraints/tsf_slice.*.sdc) \
	  $(SYNTH_SCRIPTS) $(SLOW_LIBS))

$(SLICE_LP_NETLIST): $(STAMPS)/synth-slice-lp
	$(call synthesize,tsf_slice,$@,$(BUILD)/tsf_slice_lp/synth,constraints/tsf_slice.func.sdc,,$(SLICE_LP_RTL))

$(STAMPS)/synth-top-lp: $(LP_SOURCE)/patched FORCE
	$(call need_sources,tsf_top_lp,$(TOP_LP_RTL))
	$(call stamp,$(DESIGN_DIR)/tsf_top_lp.json $(TOP_LP_RTL) $(wildcard constraints/tsf_top.*.sdc) \
	  $(SYNTH_SCRIPTS) $(SLOW_LIBS))

$(TOP_LP_NETLIST): $(STAMPS)/synth-top-lp
	$(call synthesize,tsf_top,$@,$(BUILD)/tsf_top_lp/synth,constraints/tsf_top.func.sdc,tsf_slice,$(TOP_LP_RTL))

.PHONY: synth-slice-lp synth-top-lp
synth-slice-lp: $(SLICE_LP_NETLIST)
synth-top-lp: $(TOP_LP_NETLIST)

# The 512-entry derivative: revision 2's sources with the derivative's
# patches, on the 512-word macros, at both levels
SLICE_512_RTL     := $(call design_files,tsf_slice_512)
TOP_512_RTL       := $(call design_files,tsf_top_512)
SLICE_512_NETLIST := $(BUILD)/tsf_slice_512/1_synth.v
TOP_512_NETLIST   := $(BUILD)/tsf_top_512/1_synth.v

$(STAMPS)/synth-slice-512: $(D512_SOURCE)/patched FORCE
	$(call need_sources,tsf_slice_512,$(SLICE_512_RTL))
	$(call stamp,$(DESIGN_DIR)/tsf_slice_512.json $(SLICE_512_RTL) $(wildcard constraints/tsf_slice.*.sdc) \
	  $(SYNTH_SCRIPTS) $(SLOW_LIBS_512))

$(SLICE_512_NETLIST): $(STAMPS)/synth-slice-512
	$(call synthesize,tsf_slice,$@,$(BUILD)/tsf_slice_512/synth,constraints/tsf_slice.func.sdc,,$(SLICE_512_RTL),$(SRAM_LIBS_512))

$(STAMPS)/synth-top-512: $(D512_SOURCE)/patched FORCE
	$(call need_sources,tsf_top_512,$(TOP_512_RTL))
	$(call stamp,$(DESIGN_DIR)/tsf_top_512.json $(TOP_512_RTL) $(wildcard constraints/tsf_top.*.sdc) \
	  $(SYNTH_SCRIPTS) $(SLOW_LIBS_512))

$(TOP_512_NETLIST): $(STAMPS)/synth-top-512
	$(call synthesize,tsf_top,$@,$(BUILD)/tsf_top_512/synth,constraints/tsf_top.func.sdc,tsf_slice,$(TOP_512_RTL),$(SRAM_LIBS_512))

.PHONY: synth-slice-512 synth-top-512
synth-slice-512: $(SLICE_512_NETLIST)
synth-top-512: $(TOP_512_NETLIST)

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

$(STAMPS)/equiv-slice: $(SLICE_NETLIST) FORCE
	$(call stamp,$(DESIGN_DIR)/tsf_slice.json $(SLICE_RTL) $(SLICE_NETLIST) $(EQUIV_SCRIPTS) $(SLOW_LIBS))

$(BUILD)/tsf_slice/equiv/equivalent: $(STAMPS)/equiv-slice
	$(call equivalence,tsf_slice,$(REAL_BUILD)/tsf_slice/equiv,$(SLICE_NETLIST),\
	  $(BUILD)/tsf_slice/synth/stages,$(SLICE_RTL),,clk,synthesis,)
	touch $@

$(STAMPS)/equiv-top: $(TOP_NETLIST) FORCE
	$(call stamp,$(DESIGN_DIR)/tsf_top.json $(TOP_RTL) $(TOP_NETLIST) $(EQUIV_SCRIPTS) $(SLOW_LIBS))

$(BUILD)/tsf_top/equiv/equivalent: $(STAMPS)/equiv-top
	$(call equivalence,tsf_top,$(REAL_BUILD)/tsf_top/equiv,$(TOP_NETLIST),\
	  $(BUILD)/tsf_top/synth/stages,$(TOP_RTL),tsf_slice,clk pclk tck,synthesis,)
	touch $@

# The placed slice holds stitched scan chains. It is compared in functional
# mode, with the scan outputs taken off both designs.
SLICE_PLACED_NETLIST ?= $(BUILD)/tsf_slice/3_place.v

$(STAMPS)/equiv-slice-placed: $(SLICE_PLACED_NETLIST) FORCE
	$(call stamp,$(DESIGN_DIR)/tsf_slice.json $(SLICE_RTL) $(SLICE_PLACED_NETLIST) $(EQUIV_SCRIPTS) $(SLOW_LIBS))

$(BUILD)/tsf_slice/equiv_placed/equivalent: $(STAMPS)/equiv-slice-placed
	$(call equivalence,tsf_slice,$(REAL_BUILD)/tsf_slice/equiv_placed,$(SLICE_PLACED_NETLIST),\
	  $(BUILD)/tsf_slice/synth/stages,$(SLICE_RTL),,clk,placement,scan_out)
	touch $@

.PHONY: equiv-slice equiv-top equiv-slice-placed
equiv-slice: $(BUILD)/tsf_slice/equiv/equivalent
equiv-top: $(BUILD)/tsf_top/equiv/equivalent
equiv-slice-placed: $(BUILD)/tsf_slice/equiv_placed/equivalent

# The derivative's placed slice, as the release's
SLICE_512_PLACED_NETLIST ?= $(BUILD)/tsf_slice_512/3_place.v

$(STAMPS)/equiv-slice-512-placed: $(SLICE_512_PLACED_NETLIST) FORCE
	$(call stamp,$(DESIGN_DIR)/tsf_slice_512.json $(SLICE_512_RTL) $(SLICE_512_PLACED_NETLIST) $(EQUIV_SCRIPTS) $(SLOW_LIBS_512))

$(BUILD)/tsf_slice_512/equiv_placed/equivalent: $(STAMPS)/equiv-slice-512-placed
	$(call equivalence,tsf_slice,$(REAL_BUILD)/tsf_slice_512/equiv_placed,$(SLICE_512_PLACED_NETLIST),\
	  $(BUILD)/tsf_slice_512/synth/stages,$(SLICE_512_RTL),,clk,placement,scan_out,$(SLOW_LIBS_512))
	touch $@

.PHONY: equiv-slice-512-placed
equiv-slice-512-placed: $(BUILD)/tsf_slice_512/equiv_placed/equivalent

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

-include flow/layout.mk
-include flow/layout_160.mk
-include flow/layout_lp.mk
-include flow/layout_512.mk
-include flow/eco_layout.mk
-include checks/checks.mk
-include flow/handoff.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: bench bench-slice bench-top
bench: bench-slice bench-top

bench-slice:
	$(SIGNOFF) run signoff/tsf_slice.toml --only lock,design,bench --out $(BUILD)/signoff/tsf_slice.bench

# The check of the BIST status handshake reaches inside the design, which the
# design's own bench may not, so each top's bench target runs that set once
# more on the RTL with the bench's inner checks built in. Only a last line of
# BENCH PASS passes.
# $(call inner_bench,TARGET,RTL,BENCH,SRAM MASTERS,PERIOD)
INNER_BENCH_OUT := $(BUILD)/inner_bench

inner_models = $(CELL_MODELS) $(CHECK_SRAM_DIR)/verilog/$(word 1,$(1)).v \
               $(CHECK_SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(CHECK_SRAM_DIR)/verilog/$(word 2,$(1)).v \
               $(CHECK_SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

define inner_bench
	mkdir -p $(INNER_BENCH_OUT)
	$(call check_simulation,tsf_tb,$(call inner_models,$(4)) $(2) $(3),\
	  $(call check_define,TSF_INNER_CHECKS) +test=status_handshake +handshake_probes +period_ns=$(5)) \
	  > $(INNER_BENCH_OUT)/$(1).log 2>&1 || true
	test "$$(tail -n 1 $(INNER_BENCH_OUT)/$(1).log)" = "BENCH PASS" \
	  || { grep -h -m 1 'BENCH FAIL' $(INNER_BENCH_OUT)/$(1).log || tail -n 5 $(INNER_BENCH_OUT)/$(1).log; \
	       echo "$(1): FAIL, status_handshake with the inner checks, log in $(INNER_BENCH_OUT)/$(1).log"; exit 1; }
	echo "$(1): PASS, status_handshake with the inner checks"
endef

bench-top:
	$(SIGNOFF) run signoff/tsf_top.toml --only lock,design,bench --out $(BUILD)/signoff/tsf_top.bench
	$(call inner_bench,bench-top,$(TOP_RTL),tb/tsf_tb.sv,$(CHECK_SRAM_MASTERS),7.299)

# Mutants and coverage of the whole RTL, through the top's bench
.PHONY: mutants
mutants:
	$(SIGNOFF) run signoff/tsf_top.toml --only coverage,mutants --out $(BUILD)/signoff/tsf_top.mutants

# Reference model's own tests
.PHONY: model
model:
	python3 model/test_model.py

# Revision 2, on its patched sources
.PHONY: bench-eco1 mutants-eco1 model-eco1
bench-eco1: eco-source
	$(SIGNOFF) run signoff/tsf_top_eco1.toml --only lock,design,bench --out $(BUILD)/signoff/tsf_top_eco1.bench
	$(call inner_bench,bench-eco1,$(call design_files,tsf_top_eco1),$(ECO_SOURCE)/tb/tsf_tb.sv,$(CHECK_SRAM_MASTERS),7.299)

mutants-eco1: eco-source
	$(SIGNOFF) run signoff/tsf_top_eco1.toml --only coverage,mutants --out $(BUILD)/signoff/tsf_top_eco1.mutants

model-eco1: eco-source
	python3 $(ECO_SOURCE)/model/test_model.py

# Constraints before routing, with the slice on its placed layout and the top on
# its synthesized netlist
SLICE_EARLY ?= $(BUILD)/tsf_slice/3_place.def
TOP_EARLY   ?= $(TOP_NETLIST)

.PHONY: signoff-early signoff-early-slice signoff-early-top
signoff-early: signoff-early-slice signoff-early-top

signoff-early-slice: $(SLICE_EARLY)
	$(SIGNOFF) run signoff/tsf_slice.toml --early $(SLICE_EARLY) --out $(BUILD)/signoff/tsf_slice.early

signoff-early-top: $(TOP_EARLY) $(SLICE_VIEWS)
	$(SIGNOFF) run signoff/tsf_top.toml --early $(TOP_EARLY) --out $(BUILD)/signoff/tsf_top.early

# The grade's slice as placed, and its top on the synthesized netlist with
# the grade's slice views
SLICE_160_EARLY ?= $(BUILD)/tsf_slice_160/3_place.def
TOP_160_EARLY   ?= $(TOP_160_NETLIST)

.PHONY: signoff-early-160 signoff-early-slice-160 signoff-early-top-160
signoff-early-160: signoff-early-slice-160 signoff-early-top-160

signoff-early-slice-160: $(SLICE_160_EARLY)
	$(SIGNOFF) run signoff/tsf_slice_160.toml --early $(SLICE_160_EARLY) --out $(BUILD)/signoff/tsf_slice_160.early

signoff-early-top-160: $(TOP_160_EARLY) $(SLICE_160_VIEWS)
	$(SIGNOFF) run signoff/tsf_top_160.toml --early $(TOP_160_EARLY) --out $(BUILD)/signoff/tsf_top_160.early

# The low-power slice as placed, and its top on the synthesized netlist with
# the low-power slice views
SLICE_LP_EARLY ?= $(BUILD)/tsf_slice_lp/3_place.def
TOP_LP_EARLY   ?= $(TOP_LP_NETLIST)

.PHONY: signoff-early-lp signoff-early-slice-lp signoff-early-top-lp
signoff-early-lp: signoff-early-slice-lp signoff-early-top-lp

signoff-early-slice-lp: $(SLICE_LP_EARLY)
	$(SIGNOFF) run signoff/tsf_slice_lp.toml --early $(SLICE_LP_EARLY) --out $(BUILD)/signoff/tsf_slice_lp.early

signoff-early-top-lp: $(TOP_LP_EARLY) $(SLICE_LP_VIEWS)
	$(SIGNOFF) run signoff/tsf_top_lp.toml --early $(TOP_LP_EARLY) --out $(BUILD)/signoff/tsf_top_lp.early

# The derivative's slice as placed, and its top on the synthesized netlist
# with the derivative's slice views
SLICE_512_EARLY ?= $(BUILD)/tsf_slice_512/3_place.def
TOP_512_EARLY   ?= $(TOP_512_NETLIST)

.PHONY: signoff-early-512 signoff-early-slice-512 signoff-early-top-512
signoff-early-512: signoff-early-slice-512 signoff-early-top-512

signoff-early-slice-512: $(SLICE_512_EARLY)
	$(SIGNOFF) run signoff/tsf_slice_512.toml --early $(SLICE_512_EARLY) --out $(BUILD)/signoff/tsf_slice_512.early

signoff-early-top-512: $(TOP_512_EARLY) $(SLICE_512_VIEWS)
	$(SIGNOFF) run signoff/tsf_top_512.toml --early $(TOP_512_EARLY) --out $(BUILD)/signoff/tsf_top_512.early

# The derivative's bench, mutants and coverage, on its patched sources
.PHONY: bench-512 mutants-512
bench-512: d512-source
	$(SIGNOFF) run signoff/tsf_top_512.toml --only lock,design,bench --out $(BUILD)/signoff/tsf_top_512.bench
	$(call inner_bench,bench-512,$(TOP_512_RTL),$(D512_SOURCE)/tb/tsf_tb.sv,$(SRAM_512_MASTERS),7.299)

mutants-512: d512-source
	$(SIGNOFF) run signoff/tsf_top_512.toml --only coverage,mutants --out $(BUILD)/signoff/tsf_top_512.mutants

# The grade's bench runs are revision 2's, at the grade's period.
.PHONY: bench-160
bench-160: eco-source
	$(SIGNOFF) run signoff/tsf_top_160.toml --only lock,design,bench --out $(BUILD)/signoff/tsf_top_160.bench
	$(call inner_bench,bench-160,$(TOP_160_RTL),$(ECO_SOURCE)/tb/tsf_tb.sv,$(CHECK_SRAM_MASTERS),6.25)

# The low-power build's surviving mutant of a bank's read gate adds register
# loads only, which the equivalence proof shows with scan and test mode held
# at 0; the same patch without the gate's BIST term must fail it.
.PHONY: mutant-proof-lp
mutant-proof-lp: lp-source
	$(MAKE) --no-print-directory mutant-proof MUTANT_SOURCES='$(SLICE_LP_RTL)' \
	  MUTANT_FILE=$(LP_SOURCE)/rtl/tsf_sram_1p256x64.sv MUTANT_PATCH=power/mutants/bank_read_bist.patch \
	  MUTANT_CONSTANTS="scan_en: 0, test_mode: 0" MUTANT_OUT=$(BUILD)/mutant_proof_lp
	if $(MAKE) --no-print-directory mutant-proof MUTANT_SOURCES='$(SLICE_LP_RTL)' \
	  MUTANT_FILE=$(LP_SOURCE)/rtl/tsf_sram_1p256x64.sv MUTANT_PATCH=power/mutants/bank_read_no_bist.patch \
	  MUTANT_CONSTANTS="scan_en: 0, test_mode: 0" MUTANT_OUT=$(BUILD)/mutant_proof_lp_bad \
	  > $(BUILD)/mutant_proof_lp_bad.log 2>&1; then \
	  echo "mutant-proof-lp: the patch without the BIST term was proved equal"; exit 1; fi
	grep -h 'Verdict: NOT-EQUIVALENT' $(BUILD)/mutant_proof_lp_bad.log \
	  || { tail -n 5 $(BUILD)/mutant_proof_lp_bad.log; echo "mutant-proof-lp: no difference found without the BIST term"; exit 1; }

# The derivative's search keeps the marker wait of release 1.0, so its
# surviving mutant 3 is proved equal there as well, and the one-cycle wait
# must fail the proof.
MUTANT_512 = MUTANT_SOURCES='$(SLICE_512_RTL)' MUTANT_FILE=$(D512_SOURCE)/rtl/tsf_search.sv \
             MUTANT_SRAM_LIBS='$(SRAM_LIBS_512)' MUTANT_LIBS='$(SLOW_LIBS_512)'

.PHONY: mutant-proof-512
mutant-proof-512: d512-source
	$(MAKE) --no-print-directory mutant-proof $(MUTANT_512) \
	  MUTANT_PATCH=tests/cases/mutants/search_mark_wait.patch MUTANT_OUT=$(BUILD)/mutant_proof_512
	if $(MAKE) --no-print-directory mutant-proof $(MUTANT_512) \
	  MUTANT_PATCH=tests/cases/mutants/search_mark_wait_short.patch MUTANT_OUT=$(BUILD)/mutant_proof_512_bad \
	  > $(BUILD)/mutant_proof_512_bad.log 2>&1; then \
	  echo "mutant-proof-512: the one-cycle marker wait was proved equal"; exit 1; fi
	grep -h 'Verdict: NOT-EQUIVALENT' $(BUILD)/mutant_proof_512_bad.log \
	  || { tail -n 5 $(BUILD)/mutant_proof_512_bad.log; echo "mutant-proof-512: no difference found with the one-cycle wait"; exit 1; }

# The low-power build's bench runs are revision 2's, on the patched sources.
.PHONY: bench-lp
bench-lp: lp-source
	$(SIGNOFF) run signoff/tsf_top_lp.toml --only lock,design,bench --out $(BUILD)/signoff/tsf_top_lp.bench
	$(call inner_bench,bench-lp,$(TOP_LP_RTL),$(LP_SOURCE)/tb/tsf_tb.sv,$(CHECK_SRAM_MASTERS),7.299)

# The whole run: release 1.0 with revision 2 on one side, and the 160 MHz
# grade, the low-power build and the 512-entry derivative in turn on the
# other. Three sides at once went
# over the machine's 48 GB in the sign-off command's routing check, so the
# two builds take turns. Each side builds its levels (four layout threads),
# then runs the command on its slice first, since a top reads its slice's views and
# verdict, then on its tops, and then its own checks. Each side writes its
# own log, and its verdict lines are shown at the end.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv; the
# sides then take turns at the command, so that no row is lost.
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS  := $(BUILD)/signoff/logs
signoff_run    = $(if $(filter --record,$(SIGNOFF_FLAGS)),mkdir -p $(REAL_BUILD)/signoff && flock $(REAL_BUILD)/signoff/record.lock) \
                 $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS)

.PHONY: signoff signoff-release signoff-160 signoff-lp signoff-512
signoff: eco-source lp-source d512-source
	mkdir -p $(SIGNOFF_LOGS)
	status=0; \
	start=$$(date +%s); \
	$(MAKE) --no-print-directory signoff-release > $(SIGNOFF_LOGS)/release.log 2>&1 & release=$$!; \
	{ side=0; \
	  $(MAKE) --no-print-directory signoff-160 > $(SIGNOFF_LOGS)/grade_160.log 2>&1 || side=1; \
	  $(MAKE) --no-print-directory signoff-lp > $(SIGNOFF_LOGS)/low_power.log 2>&1 || side=1; \
	  $(MAKE) --no-print-directory signoff-512 > $(SIGNOFF_LOGS)/derivative_512.log 2>&1 || side=1; \
	  exit $$side; } & builds=$$!; \
	wait $$release || status=1; \
	wait $$builds || status=1; \
	for side in release grade_160 low_power derivative_512; do \
	  echo "== $$side ($(SIGNOFF_LOGS)/$$side.log)"; \
	  grep -hE '^SIGNOFF |^[a-z0-9-]+( [a-z0-9-]+)*: (PASS|FAIL)|^make.*Error' $(SIGNOFF_LOGS)/$$side.log || tail -n 20 $(SIGNOFF_LOGS)/$$side.log; \
	done; \
	echo "signoff: $$(( ($$(date +%s) - start) / 60 )) minutes"; \
	exit $$status

signoff-release: $(SLICE_FINAL) $(TOP_FINAL) $(ECO_FINAL)
	$(if $(and $(SLICE_FINAL),$(TOP_FINAL),$(ECO_FINAL)),,$(error the layout rules give no final layout of each level))
	status=0; \
	$(call signoff_run,tsf_slice) || status=1; \
	$(call signoff_run,tsf_top) || status=1; \
	$(call signoff_run,tsf_top_eco1) || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k checks-eco1 || status=1; \
	exit $$status

signoff-160: $(SLICE_160_FINAL) $(SLICE_160_VIEWS) $(TOP_160_FINAL)
	$(if $(and $(SLICE_160_FINAL),$(TOP_160_FINAL)),,$(error the layout rules give no final layout of each grade level))
	status=0; \
	$(call signoff_run,tsf_slice_160) || status=1; \
	$(call signoff_run,tsf_top_160) || status=1; \
	$(MAKE) -k checks-160 || status=1; \
	exit $$status

signoff-lp: $(SLICE_LP_FINAL) $(SLICE_LP_VIEWS) $(TOP_LP_FINAL)
	$(if $(and $(SLICE_LP_FINAL),$(TOP_LP_FINAL)),,$(error the layout rules give no final layout of each low-power level))
	status=0; \
	$(call signoff_run,tsf_slice_lp) || status=1; \
	$(call signoff_run,tsf_top_lp) || status=1; \
	$(MAKE) -k checks-lp || status=1; \
	exit $$status

signoff-512: $(SLICE_512_FINAL) $(SLICE_512_VIEWS) $(TOP_512_FINAL)
	$(if $(and $(SLICE_512_FINAL),$(TOP_512_FINAL)),,$(error the layout rules give no final layout of each derivative level))
	status=0; \
	$(call signoff_run,tsf_slice_512) || status=1; \
	$(call signoff_run,tsf_top_512) || status=1; \
	$(MAKE) -k checks-512 || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci check-floorplan check-floorplan-160 check-floorplan-lp check-floorplan-512
CI_STEPS := model model-eco1 bench bench-eco1 bench-160 bench-lp mutants mutant-proof mutant-proof-lp mutant-formal place-slice \
            equiv-slice-placed \
            signoff-early signoff-early-160 signoff-early-lp check-floorplan check-floorplan-160 check-floorplan-lp \
            check-cases trst-timing \
            d512-source bench-512 mutants-512 mutant-proof-512 mutant-formal-512-quick place-slice-512 \
            equiv-slice-512-placed signoff-early-512 check-floorplan-512

ci: $(CI_STEPS)
	@echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

check-floorplan: place-slice
	python3 checks/check_floorplan.py

check-floorplan-160: place-slice-160
	python3 checks/check_floorplan.py --design tsf_slice_160

check-floorplan-lp: place-slice-lp
	python3 checks/check_floorplan.py --design tsf_slice_lp

check-floorplan-512: place-slice-512
	python3 checks/check_floorplan.py --design tsf_slice_512

# ----------------------------------------------------------------------------
# Everything
# ----------------------------------------------------------------------------

.PHONY: all
all: synth-slice synth-top $(SLICE_FINAL) $(TOP_FINAL) $(ECO_FINAL) $(SLICE_160_FINAL) $(TOP_160_FINAL) \
     $(SLICE_LP_FINAL) $(TOP_LP_FINAL) $(SLICE_512_FINAL) $(TOP_512_FINAL)
