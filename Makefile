# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets
# ----------------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        := build
THREADS      ?= 4

.PHONY: all ci bench mutants model signoff signoff-slice signoff-top handoff handoff-selftest clean

all: bench

# ----------------------------------------------------------------------------
# Tool rules
# ----------------------------------------------------------------------------
-include tools/flow.mk
-include tools/top.mk
-include tools/checks.mk
-include tools/flat.mk
-include model/model.mk

# ----------------------------------------------------------------------------
# Function checks of both levels
# ----------------------------------------------------------------------------
bench:
	signoff run signoff/rop_slice.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_slice
	signoff run signoff/rop_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench_top

mutants:
	signoff run signoff/rop_top.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/mutants_top

# ----------------------------------------------------------------------------
# Sign-off of both levels from the sources
# ----------------------------------------------------------------------------
# Each level is rebuilt to GDS, the slice is signed off before the top that
# places it, and flat timing and the own checks run last. Every step runs, so that one call
# reports all misses, and the target fails if any step failed.
signoff:
	@status=0; \
	$(MAKE) --no-print-directory slice-gds || status=1; \
	$(MAKE) --no-print-directory signoff-slice || status=1; \
	$(MAKE) --no-print-directory top-gds || status=1; \
	$(MAKE) --no-print-directory signoff-top || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	echo "signoff: exit $$status"; exit $$status

signoff-slice:
	signoff run signoff/rop_slice.toml -j $(THREADS) --out $(BUILD)/signoff/rop_slice

signoff-top:
	signoff run signoff/rop_top.toml -j $(THREADS) --out $(BUILD)/signoff/rop_top

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# The slice is made in a make of its own before the top, because the top's
# rules read the routed slice as it stands and never build it. The folder is
# emptied first, so that a failed hand-off leaves no manifest behind.
PYTHON_EXE      ?= python3
HANDOFF         := $(BUILD)/handoff
HANDOFF_VIEWS   := $(addprefix $(BUILD)/rop_slice/final/,rop_slice.gds rop_slice.v rop_slice.spef) \
                   $(addprefix $(BUILD)/rop_slice/abstract/,rop_slice.lef rop_slice_SS.lib rop_slice_TT.lib rop_slice_FF.lib) \
                   $(addprefix $(BUILD)/rop_top/final/,rop_top.gds rop_top.v rop_top.spef) \
                   $(addprefix constraints/,rop_slice_func.sdc rop_slice_shift.sdc rop_top_func.sdc rop_top_shift.sdc)

handoff:
	$(MAKE) --no-print-directory slice-gds
	$(MAKE) --no-print-directory slice-abstract top-gds
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for view in $(HANDOFF_VIEWS); do if [ -e $$view ]; then cp $$view $(HANDOFF)/; fi; done
	$(PYTHON_EXE) scripts/handoff_manifest.py --out $(HANDOFF)/MANIFEST.txt $(addprefix $(HANDOFF)/,$(notdir $(HANDOFF_VIEWS)))

# Each run below must end with exit 1 and a FAIL line, and write no manifest.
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

handoff-selftest:
	@rm -rf $(HANDOFF_CASES) && mkdir -p $(addprefix $(HANDOFF_CASES)/,missing empty unreadable tops wrong_top)
	@test -s $(HANDOFF_KIT_GDS) && test -s $(BUILD)/rop_slice/final/rop_slice.gds
	@cp constraints/rop_slice_func.sdc $(HANDOFF_CASES)/missing/
	@: > $(HANDOFF_CASES)/empty/rop_slice.lef
	@echo "rop_slice layout" > $(HANDOFF_CASES)/unreadable/rop_slice.gds
	@ln -s $(HANDOFF_KIT_GDS) $(HANDOFF_CASES)/tops/rop_top.gds
	@ln -s $(abspath $(BUILD)/rop_slice/final/rop_slice.gds) $(HANDOFF_CASES)/wrong_top/rop_top.gds
	$(call handoff_expect_miss,missing,$(addprefix $(HANDOFF_CASES)/missing/,rop_slice_func.sdc rop_slice.v))
	$(call handoff_expect_miss,empty,$(HANDOFF_CASES)/empty/rop_slice.lef)
	$(call handoff_expect_miss,unreadable,$(HANDOFF_CASES)/unreadable/rop_slice.gds)
	$(call handoff_expect_miss,tops,$(HANDOFF_CASES)/tops/rop_top.gds)
	$(call handoff_expect_miss,wrong_top,$(HANDOFF_CASES)/wrong_top/rop_top.gds)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
