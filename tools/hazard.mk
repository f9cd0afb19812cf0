# ----------------------------------------------------------------------------
# hazard.mk : retire trace of the skewed tiles of +test=hazard on the grade
# ----------------------------------------------------------------------------
# A copy of the grade's rop_top_tb with tests/hazard/rop_top_tb_retire_trace.patch
# runs +test=hazard at 1.052 ns for each seed of HAZARD_SEEDS in the simulator,
# and scripts/retire_trace.py judges every retire against the retire rule.
# The target fails when a log cannot be read or a retire breaks the rule; the
# rate that each run prints, and the bench's verdict on it, are reported, not
# judged.

HAZARD_DIR   := $(BUILD)/hazard_trace
HAZARD_SEEDS ?= 1 2 4
HAZARD_SIM   := poppy sim --threads $(or $(THREADS),4) --timescale 1ns/1ps --seed 1

.PHONY: hazard-trace
hazard-trace: g950-sources
	@rm -rf $(HAZARD_DIR) && mkdir -p $(HAZARD_DIR)
	@cp -r $(G950_TB) $(HAZARD_DIR)/tb
	@cd $(HAZARD_DIR) && patch -s -p1 -F0 --no-backup-if-mismatch \
	  < $(CURDIR)/tests/hazard/rop_top_tb_retire_trace.patch
	@status=0; for seed in $(HAZARD_SEEDS); do \
	  log=$(HAZARD_DIR)/seed_$$seed.log; \
	  $(HAZARD_SIM) $(G950_RTL) $(CHECKS_MACRO_MODELS) $(HAZARD_DIR)/tb/ICGx1_ASAP7_75t_L.sv \
	    $(patsubst $(G950_TB)/%,$(HAZARD_DIR)/tb/%,$(G950_BENCH_FILES)) --top rop_top_tb \
	    +test=hazard +seed=$$seed +period_ns=1.052 > $$log 2>&1 || true; \
	  grep -q "^skewed beats" $$log || { echo "FAIL  hazard-trace: seed $$seed printed no rate"; status=2; continue; }; \
	  echo "seed $$seed: $$(grep '^skewed beats' $$log)"; \
	  code=0; python3 scripts/retire_trace.py $$log > $(HAZARD_DIR)/seed_$$seed.txt || code=$$?; \
	  tail -n 1 $(HAZARD_DIR)/seed_$$seed.txt; \
	  [ $$code -eq 0 ] || status=$$code; \
	done; exit $$status
