# ----------------------------------------------------------------------------
# eco_tests.mk : release 1.2 runs on the release 1.1 RTL
# ----------------------------------------------------------------------------
# The patched testbench runs in Poppy on the frozen RTL, where every run of
# the blend constant must end in BENCH FAIL. A run that passes or ends with
# no verdict fails the target. ECO_TESTS_RTL names other RTL for the
# bad-input run.

ECO_TESTS_DIR  := $(BUILD)/eco1/tests_on_1.1
ECO_TESTS_RTL  ?= rtl
ECO_TESTS_TB   := $(ECO1_SRC)/tb
ECO_TESTS_RUNS := constant_factors constant_register constant_refused constant_boundary

ECO_TESTS_SIM  := poppy sim --threads $(or $(THREADS),4) --timescale 1ns/1ps --seed 1 \
                  -y $(ECO_TESTS_RTL) -y macros -y $(ECO_TESTS_TB) +libext+.sv $(ECO_TESTS_RTL)/rop_pkg.sv \
                  $(addprefix $(ECO_TESTS_TB)/,rop_ref_model.sv rop_stimulus.sv rop_shader_model.sv)
ECO_TESTS_TOP   = $(addprefix $(ECO_TESTS_TB)/,rop_l2_sink.sv rop_ring_driver.sv rop_top_tb.sv)
ECO_TESTS_SLICE = $(ECO_TESTS_TB)/rop_slice_tb.sv

.PHONY: eco1-tests-on-1.1
eco1-tests-on-1.1: eco1-sources
	@rm -rf $(ECO_TESTS_DIR) && mkdir -p $(ECO_TESTS_DIR)
	@status=0; \
	for level in top slice; do \
	  if [ $$level = top ]; then bench="$(ECO_TESTS_TOP)"; else bench="$(ECO_TESTS_SLICE)"; fi; \
	  for run in $(ECO_TESTS_RUNS); do \
	    log=$(ECO_TESTS_DIR)/$$level.$$run.log; \
	    $(ECO_TESTS_SIM) $$bench --top rop_$${level}_tb +test=$$run > $$log 2>&1 || true; \
	    if grep -q "^BENCH PASS" $$log; then \
	      echo "FAIL $$level $$run: passes on $(ECO_TESTS_RTL)"; status=1; \
	    elif grep -q "^BENCH FAIL at" $$log; then \
	      echo "fails as it must, $$level $$run: $$(grep -m1 '^BENCH FAIL at' $$log)"; \
	    else \
	      echo "FAIL $$level $$run: no verdict, log in $$log"; status=1; \
	    fi; \
	  done; \
	done; \
	echo "eco1-tests-on-1.1: exit $$status"; exit $$status
