# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off targets
# ----------------------------------------------------------------------------
SHELL        := /bin/bash
.SHELLFLAGS  := -eo pipefail -c
BUILD        := build
THREADS      ?= 4

.PHONY: all ci bench mutants model signoff clean

all: bench

# ----------------------------------------------------------------------------
# Tool rules
# ----------------------------------------------------------------------------
-include tools/flow.mk
-include tools/top.mk
-include tools/checks.mk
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
# Continuous integration
# ----------------------------------------------------------------------------
ci:
	scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
