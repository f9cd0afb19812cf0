# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets
# ----------------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        := build
THREADS      ?= 4

.PHONY: all ci bench mutants survivor-proofs model signoff signoff-slice signoff-top signoff-slice-eco1 signoff-top-eco1 \
        handoff handoff-eco1 handoff-eco2 handoff-950 handoff-views handoff-selftest clean

all: bench

# ----------------------------------------------------------------------------
# Tool rules
# ----------------------------------------------------------------------------
-include tools/flow.mk
-include tools/top.mk
-include tools/checks.mk
-include tools/flat.mk
-include tools/top_eco1.mk
-include model/model.mk

# ----------------------------------------------------------------------------
# Release 1.2 sources
# ----------------------------------------------------------------------------
# The ECO's patches apply to a copy of the frozen RTL and testbench, which
# stay as released. The copy is made again only when a source or a patch
# changes in content.
ECO1_SRC     := $(BUILD)/eco1/src
ECO1_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco1-sources eco1-stamp-force
eco1-stamp-force:

$(ECO1_SRC)/inputs.sha256: eco1-stamp-force
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f)) $(ECO1_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SRC)/applied: $(ECO1_SRC)/inputs.sha256
	@rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $@
	@cp -r rtl tb $(ECO1_SRC)/
	@for file in $(ECO1_PATCHES); do \
	  patch -p1 -s -N -d $(ECO1_SRC) < $$file || { echo "$$file does not apply"; exit 1; }; \
	done
	@find $(ECO1_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	@touch $@
	@echo "release 1.2 sources in $(ECO1_SRC): $(notdir $(ECO1_PATCHES))"

eco1-sources: $(ECO1_SRC)/applied

-include tools/eco.mk

# ----------------------------------------------------------------------------
# Release 1.4 sources: the spine's commit and ring reset repairs at 850 MHz
# ----------------------------------------------------------------------------
# The repairs change rop_spine_config alone (eco2/rop_top_eco2_rtl.patch),
# and their tests join the top bench (eco2/rop_top_eco2_tb.patch). Both apply
# after the ECO's patches, in a copy of their own; the 950 MHz grade takes
# them after its own patches. ECO2_OWN_PATCHES may name a subset, so that the
# tests can run on the RTL before the repair.
ECO2_SRC         ?= $(BUILD)/eco2/src
ECO2_OWN_PATCHES ?= $(sort $(wildcard eco2/*.patch))
ECO2_PATCHES     := $(ECO1_PATCHES) $(ECO2_OWN_PATCHES)

.PHONY: eco2-sources

$(ECO2_SRC)/inputs.sha256: eco1-stamp-force
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f)) $(ECO2_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha256
	@rm -rf $(ECO2_SRC)/rtl $(ECO2_SRC)/tb $@
	@cp -r rtl tb $(ECO2_SRC)/
	@for file in $(ECO2_PATCHES); do \
	  patch -p1 -s -N -d $(ECO2_SRC) < $$file || { echo "$$file does not apply"; exit 1; }; \
	done
	@find $(ECO2_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	@touch $@
	@echo "release 1.4 sources in $(ECO2_SRC): $(notdir $(ECO2_PATCHES))"

eco2-sources: $(ECO2_SRC)/applied

-include tools/top_eco2.mk

# ----------------------------------------------------------------------------
# Release 1.3 sources: the 950 MHz speed grade
# ----------------------------------------------------------------------------
# The grade's RTL is release 1.2's with the grade's own patches applied after
# the ECO's, and then the repairs of release 1.4, in a copy of its own.
# rtl/, tb/ and eco/ stay as released.
G950_SRC     ?= $(BUILD)/g950/src
G950_PATCHES := $(ECO1_PATCHES) $(sort $(wildcard grade950/*.patch)) $(ECO2_OWN_PATCHES)

.PHONY: g950-sources

$(G950_SRC)/inputs.sha256: eco1-stamp-force
	@mkdir -p $(@D)
	@sha256sum $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.f)) $(G950_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(G950_SRC)/applied: $(G950_SRC)/inputs.sha256
	@rm -rf $(G950_SRC)/rtl $(G950_SRC)/tb $@
	@cp -r rtl tb $(G950_SRC)/
	@for file in $(G950_PATCHES); do \
	  patch -p1 -s -N -d $(G950_SRC) < $$file || { echo "$$file does not apply"; exit 1; }; \
	done
	@find $(G950_SRC) -name '*.orig' -o -name '*.rej' | grep . && exit 1 || true
	@touch $@
	@echo "950 MHz grade sources in $(G950_SRC): $(notdir $(G950_PATCHES))"

g950-sources: $(G950_SRC)/applied

-include tools/grade950.mk

-include tools/eco_tests.mk
-include tools/eco2_tests.mk
-include tools/hazard.mk

# ----------------------------------------------------------------------------
# Function checks of both levels
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/rop_slice.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_slice
	signoff run signoff/rop_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_top

mutants:
	signoff run signoff/rop_top.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants_top

# The slice's mutants 25 and 101 survive every run. A proof at each release
# shows that neither changes a write that a register file takes.
survivor-proofs: eco1-sources
	@mkdir -p $(BUILD)/survivor_proofs
	@status=0; \
	python3 scripts/survivor_proof.py rtl $(BUILD)/survivor_proofs/release_1.1 \
	  > $(BUILD)/survivor_proofs/release_1.1.log 2>&1 & first=$$!; \
	python3 scripts/survivor_proof.py $(ECO1_SRC)/rtl $(BUILD)/survivor_proofs/release_1.2 \
	  > $(BUILD)/survivor_proofs/release_1.2.log 2>&1 || status=1; \
	wait $$first || status=1; \
	for release in 1.1 1.2; do echo "release $$release"; cat $(BUILD)/survivor_proofs/release_$$release.log; done; \
	exit $$status

.PHONY: stage-faults
# The locked testbench on nine faulty L2 output stages, each of which some
# run must fail.
stage-faults: g950-sources
	THREADS=$(THREADS) scripts/stage_faults.sh

.PHONY: skew-bound
# The corrected check of the skewed tiles of +test=hazard on copies of each
# release's testbench: every bench run of all seven configurations, coverage
# and mutants with it, and a late retire that it must catch.
skew-bound: eco1-sources eco2-sources g950-sources
	THREADS=$(THREADS) scripts/skew_bound_runs.sh

# ----------------------------------------------------------------------------
# Sign-off of both levels from the sources
# ----------------------------------------------------------------------------
# Each level is rebuilt to GDS, the slice is signed off before the top that
# places it, and flat timing and the own checks run last. Every step runs, so that one call
# reports all misses, and the target fails if any step failed.
# Release 1.2 follows release 1.1 in the same order: the ECO runs on the
# routed slice of 1.1, and the top of 1.2 takes the 1.1 top with the ECO'd
# slice's views. Release 1.4 lays out its top from synthesis around the
# slice of 1.2. The 950 MHz grade comes last, built from synthesis at both
# levels.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory slice-gds || status=1; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory top-gds || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory eco1-sources || status=1; \
	$(MAKE) --no-print-directory slice-eco1 || status=1; \
	$(MAKE) --no-print-directory signoff-slice-eco1 || status=1; \
	$(MAKE) --no-print-directory top-eco1-gds || status=1; \
	$(MAKE) --no-print-directory signoff-top-eco1 || status=1; \
	$(MAKE) --no-print-directory flat-timing-eco1 || status=1; \
	$(MAKE) --no-print-directory checks-eco1 || status=1; \
	$(MAKE) --no-print-directory eco2-sources || status=1; \
	$(MAKE) --no-print-directory top-eco2 || status=1; \
	$(MAKE) --no-print-directory signoff-top-eco2 || status=1; \
	$(MAKE) --no-print-directory flat-timing-eco2 || status=1; \
	$(MAKE) --no-print-directory checks-eco2 || status=1; \
	$(MAKE) --no-print-directory g950 || status=1; \
	$(MAKE) --no-print-directory signoff-slice-950 || status=1; \
	$(MAKE) --no-print-directory signoff-top-950 || status=1; \
	$(MAKE) --no-print-directory flat-timing-950 || status=1; \
	$(MAKE) --no-print-directory checks-950 || status=1; \
	$(MAKE) --no-print-directory l2-window-950 || status=1; \
	echo "signoff: exit $$status"; exit $$status

# SIGNOFF_FLAGS=--release runs each configuration against the release bars,
# so that one make signoff from an empty build is also the release run.
SIGNOFF_FLAGS ?=

signoff-slice:
	signoff run signoff/rop_slice.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rop_slice

signoff-top:
	signoff run signoff/rop_top.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rop_top

signoff-slice-eco1:
	signoff run signoff/rop_slice_eco1.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rop_slice_eco1

signoff-top-eco1:
	signoff run signoff/rop_top_eco1.toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rop_top_eco1

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The slice is made in a make of its own before the top, because the top's
# rules read the routed slice as it stands and never build it. The folder is
# emptied first, so that a failed hand-off leaves no manifest behind.
PYTHON_EXE      ?= python3
HANDOFF         := $(BUILD)/handoff
HANDOFF_SLICE   := $(BUILD)/rop_slice
HANDOFF_TOP     := $(BUILD)/rop_top
HANDOFF_CHAINS  := $(firstword $(wildcard $(HANDOFF_SLICE)/final/scan_chains.txt) $(HANDOFF_SLICE)/place/scan_chains.txt)
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC     := $(addprefix constraints/,rop_slice_func.sdc rop_slice_shift.sdc rop_top_func.sdc rop_top_shift.sdc)
HANDOFF_VIEWS   := $(addprefix $(HANDOFF_SLICE)/final/,rop_slice.gds rop_slice.def rop_slice.v rop_slice.spef) \
                   $(addprefix $(HANDOFF_SLICE)/abstract/,rop_slice.lef $(foreach corner,$(HANDOFF_CORNERS),rop_slice_$(corner).lib)) \
                   $(addprefix $(HANDOFF_TOP)/final/,rop_top.gds rop_top.def rop_top.v rop_top.spef) \
                   $(HANDOFF_SDC)
HANDOFF_MADE    := rop_slice_scan_chains.txt rop_slice.scandef rop_top_scan_chains.txt rop_top.scandef \
                   rop_slice_clock_insertion.txt

# Results handed off beside the views: reports copied under names of their
# own (SOURCE:NAME), the slice budgets from its SDC, and the IR drop sum of
# both levels from their sign-off reports. Releases 1.1 and 1.2 hand off
# none of them.
HANDOFF_RESULTS    :=
HANDOFF_BUDGET_SDC :=
HANDOFF_IR_REPORTS :=
HANDOFF_NAMES   := $(strip $(notdir $(HANDOFF_VIEWS)) $(HANDOFF_MADE) \
                   $(foreach result,$(HANDOFF_RESULTS),$(lastword $(subst :, ,$(result)))) \
                   $(if $(HANDOFF_BUDGET_SDC),rop_slice_budgets.txt) $(if $(HANDOFF_IR_REPORTS),ir_drop_sum.txt))

handoff:
	$(MAKE) --no-print-directory slice-gds
	$(MAKE) --no-print-directory slice-abstract top-gds
	$(MAKE) --no-print-directory handoff-views

# Release 1.2 hands off the same views under the same names, from the ECO'd
# slice and the top that holds it. Its chain lists come from the ECO's
# restitched chains.
handoff-eco1:
	$(MAKE) --no-print-directory slice-eco1
	$(MAKE) --no-print-directory top-eco1-gds
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(BUILD)/handoff_eco1 \
	  HANDOFF_SLICE=$(BUILD)/rop_slice_eco1 HANDOFF_TOP=$(BUILD)/rop_top_eco1

# Release 1.4 hands off release 1.2's slice views with its own top.
handoff-eco2:
	$(MAKE) --no-print-directory slice-eco1
	$(MAKE) --no-print-directory top-eco2-gds
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(BUILD)/handoff_eco2 \
	  HANDOFF_SLICE=$(BUILD)/rop_slice_eco1 HANDOFF_TOP=$(BUILD)/rop_top_eco2

# The 950 MHz grade hands off its own views, constraints and budgets with
# its flat timing and IR results. g950-top-gds writes the slice abstract on
# its way to the top. g950 is not used, because it also redraws the
# committed picture of the top.
HANDOFF_950     := $(BUILD)/handoff_950
HANDOFF_950_RESULTS := $(G950_FLAT)/summary.txt:flat_timing_summary.txt \
                   $(foreach corner,SS FF,$(G950_FLAT)/ports_$(corner).txt:flat_timing_ports_$(corner).txt \
                     $(foreach mode,func shift,$(G950_FLAT)/$(corner)/paths_$(mode).rpt:flat_timing_paths_$(corner)_$(mode).rpt)) \
                   $(foreach level,slice top,$(foreach rail,VDD VSS, \
                     $(BUILD)/signoff/rop_$(level)_950/ir/$(rail).log:rop_$(level)_ir_$(rail).log)) \
                   $(G950_CHECKS)/summary.txt:own_checks_summary.txt

handoff-950:
	$(MAKE) --no-print-directory g950-slice-gds
	$(MAKE) --no-print-directory g950-top-gds
	@rm -rf $(HANDOFF_950)
	@grep -q "^ *SYMMETRY Y ;" $(G950_SLICE)/abstract/rop_slice.lef \
	  || { echo "FAIL  rop_slice.lef has no SYMMETRY Y, so the east slices cannot be placed MY"; exit 1; }
	$(MAKE) --no-print-directory handoff-views HANDOFF=$(HANDOFF_950) HANDOFF_SLICE=$(G950_SLICE) HANDOFF_TOP=$(G950_TOP) \
	  HANDOFF_SDC="$(G950_SLICE_SDC) constraints/rop_slice_950_shift.sdc $(G950_TOP_SDC) constraints/rop_top_shift.sdc" \
	  HANDOFF_RESULTS="$(HANDOFF_950_RESULTS)" HANDOFF_BUDGET_SDC="$(G950_SLICE_SDC) constraints/rop_slice_950_shift.sdc" \
	  HANDOFF_IR_REPORTS="$(foreach level,slice top,$(BUILD)/signoff/rop_$(level)_950/report.json)"

# A view that is not there is left for the manifest, which fails on every
# required view that it does not find, so that one run lists all misses.
# The IR drop sum is handed off whether it passes or misses (exit 1), like
# flat timing, and only a report that cannot be read stops the target.
handoff-views:
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for view in $(HANDOFF_VIEWS); do if [ -e $$view ]; then cp $$view $(HANDOFF)/; fi; done
	$(PYTHON_EXE) scripts/scan_views.py slice $(HANDOFF_CHAINS) $(HANDOFF_SLICE)/final/rop_slice.def \
	  $(HANDOFF)/rop_slice_scan_chains.txt $(HANDOFF)/rop_slice.scandef
	$(PYTHON_EXE) scripts/scan_views.py top $(HANDOFF_CHAINS) $(HANDOFF_TOP)/stitch/log $(HANDOFF_TOP)/final/rop_top.def \
	  $(HANDOFF)/rop_top_scan_chains.txt $(HANDOFF)/rop_top.scandef
	$(PYTHON_EXE) scripts/clock_insertion_table.py $(HANDOFF)/rop_slice_clock_insertion.txt \
	  $(foreach corner,$(HANDOFF_CORNERS),$(addprefix $(HANDOFF_SLICE)/abstract/rop_slice_$(corner),.lib .latency))
	$(if $(HANDOFF_RESULTS),@for result in $(HANDOFF_RESULTS); do \
	  if [ -e $${result%%:*} ]; then cp $${result%%:*} $(HANDOFF)/$${result##*:}; fi; done)
	$(if $(HANDOFF_BUDGET_SDC),$(PYTHON_EXE) scripts/slice_budget_table.py $(HANDOFF)/rop_slice_budgets.txt $(HANDOFF_BUDGET_SDC))
	$(if $(HANDOFF_IR_REPORTS),$(PYTHON_EXE) scripts/check_ir_drop.py $(HANDOFF_IR_REPORTS) | tee $(HANDOFF)/ir_drop_sum.txt \
	  || [ $$? -eq 1 ])
	$(PYTHON_EXE) scripts/handoff_manifest.py --out $(HANDOFF)/MANIFEST.txt --require $(HANDOFF_NAMES) \
	  -- $(HANDOFF)/*

# Each run below must end with exit 1 and a FAIL line, and the manifest runs
# must write no manifest.
HANDOFF_CASES   := $(BUILD)/handoff_selftest
HANDOFF_KIT_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds

# $(call handoff_expect_miss,case,views)
define handoff_expect_miss
	@status=0; $(PYTHON_EXE) scripts/handoff_manifest.py --out $(HANDOFF_CASES)/$(1)/MANIFEST.txt $(2) \
	  > $(HANDOFF_CASES)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "selftest $(1): exit $$status, expected 1"; tail -n 5 $(HANDOFF_CASES)/$(1).log; exit 1; fi; \
	if [ -e $(HANDOFF_CASES)/$(1)/MANIFEST.txt ]; then echo "selftest $(1): manifest written"; exit 1; fi; \
	grep -h "^FAIL" $(HANDOFF_CASES)/$(1).log || { echo "selftest $(1): exit 1 without a FAIL line"; exit 1; }; \
	echo "selftest $(1): failed as it must"
endef

# $(call handoff_expect_fail,case,command,output)
define handoff_expect_fail
	@status=0; $(2) > $(HANDOFF_CASES)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "selftest $(1): exit $$status, expected 1"; tail -n 5 $(HANDOFF_CASES)/$(1).log; exit 1; fi; \
	if [ -e $(3) ]; then echo "selftest $(1): $(3) written"; exit 1; fi; \
	grep -h "^FAIL" $(HANDOFF_CASES)/$(1).log || { echo "selftest $(1): exit 1 without a FAIL line"; exit 1; }; \
	echo "selftest $(1): failed as it must"
endef

HANDOFF_SS_LIB  := $(HANDOFF_SLICE)/abstract/rop_slice_SS.lib

handoff-selftest:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(addprefix $(HANDOFF_CASES)/,missing empty unreadable tops wrong_top required scan clock budgets)
	@test -s $(HANDOFF_KIT_GDS) && test -s $(BUILD)/rop_slice/final/rop_slice.gds
	@for view in $(HANDOFF_VIEWS) $(HANDOFF_CHAINS); do test -s $$view || { echo "selftest: $$view is not built"; exit 1; }; done
	@cp constraints/rop_slice_func.sdc $(HANDOFF_CASES)/missing/
	@: > $(HANDOFF_CASES)/empty/rop_slice.lef
	@echo "rop_slice layout" > $(HANDOFF_CASES)/unreadable/rop_slice.gds
	@ln -s $(HANDOFF_KIT_GDS) $(HANDOFF_CASES)/tops/rop_top.gds
	@ln -s $(abspath $(BUILD)/rop_slice/final/rop_slice.gds) $(HANDOFF_CASES)/wrong_top/rop_top.gds
	@for view in $(HANDOFF_VIEWS); do ln -s $(CURDIR)/$$view $(HANDOFF_CASES)/required/; done
	@for name in $(filter-out rop_top.scandef,$(HANDOFF_MADE)); do echo "$$name" > $(HANDOFF_CASES)/required/$$name; done
	@sed '3s/^  [0-9].*$$/  0 x/' $(HANDOFF_CHAINS) > $(HANDOFF_CASES)/scan/scan_chains.txt
	@sed 's/max_clock_tree_path/max_clock_path/' $(HANDOFF_SS_LIB) > $(HANDOFF_CASES)/clock/rop_slice_SS.lib
	@cp $(HANDOFF_SLICE)/abstract/rop_slice_SS.latency $(HANDOFF_CASES)/clock/
	@sed '/^set budgets {/,/^}/d' constraints/rop_slice_func.sdc > $(HANDOFF_CASES)/budgets/rop_slice_func.sdc
	$(call handoff_expect_miss,missing,$(addprefix $(HANDOFF_CASES)/missing/,rop_slice_func.sdc rop_slice.v))
	$(call handoff_expect_miss,empty,$(HANDOFF_CASES)/empty/rop_slice.lef)
	$(call handoff_expect_miss,unreadable,$(HANDOFF_CASES)/unreadable/rop_slice.gds)
	$(call handoff_expect_miss,tops,$(HANDOFF_CASES)/tops/rop_top.gds)
	$(call handoff_expect_miss,wrong_top,$(HANDOFF_CASES)/wrong_top/rop_top.gds)
	$(call handoff_expect_miss,required,--require $(HANDOFF_NAMES) -- $(HANDOFF_CASES)/required/*)
	$(call handoff_expect_fail,scan_missing,$(PYTHON_EXE) scripts/scan_views.py slice $(HANDOFF_CASES)/scan/none.txt \
	  $(HANDOFF_SLICE)/final/rop_slice.def $(HANDOFF_CASES)/scan/missing.txt $(HANDOFF_CASES)/scan/missing.scandef,$(HANDOFF_CASES)/scan/missing.txt)
	$(call handoff_expect_fail,scan_unparsable,$(PYTHON_EXE) scripts/scan_views.py slice $(HANDOFF_CASES)/scan/scan_chains.txt \
	  $(HANDOFF_SLICE)/final/rop_slice.def $(HANDOFF_CASES)/scan/bad.txt $(HANDOFF_CASES)/scan/bad.scandef,$(HANDOFF_CASES)/scan/bad.txt)
	$(call handoff_expect_fail,clock,$(PYTHON_EXE) scripts/clock_insertion_table.py $(HANDOFF_CASES)/clock/table.txt \
	  $(HANDOFF_CASES)/clock/rop_slice_SS.lib $(HANDOFF_CASES)/clock/rop_slice_SS.latency,$(HANDOFF_CASES)/clock/table.txt)
	$(call handoff_expect_fail,budgets,$(PYTHON_EXE) scripts/slice_budget_table.py $(HANDOFF_CASES)/budgets/table.txt \
	  $(HANDOFF_CASES)/budgets/rop_slice_func.sdc,$(HANDOFF_CASES)/budgets/table.txt)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
