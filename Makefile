# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets
# ----------------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        := build
THREADS      ?= 4

.PHONY: all ci bench mutants model signoff signoff-slice signoff-top clean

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
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
