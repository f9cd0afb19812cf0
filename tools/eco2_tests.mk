# ----------------------------------------------------------------------------
# eco2_tests.mk : release 1.4 runs before and after the spine repairs
# ----------------------------------------------------------------------------
# The two runs of the repairs go through Poppy on four copies: the 850 MHz
# sources and the grade's, each without and with the repair. Every run must
# end in BENCH FAIL at both periods without the repair and in BENCH PASS with
# it. A run with no verdict fails the target.

ECO2_TESTS_DIR    := $(BUILD)/eco2_tests
ECO2_TESTS_RTL    := eco2/rop_top_eco2_rtl.patch
ECO2_TESTS_TB     := eco2/rop_top_eco2_tb.patch
ECO2_TESTS_RUNS   := commit_clk_reset ring_reset_held
ECO2_TESTS_PERIOD := 1.176 1.052
ECO2_TESTS_BENCH  := rop_ref_model.sv rop_stimulus.sv rop_shader_model.sv rop_l2_sink.sv rop_ring_driver.sv rop_top_tb.sv

.PHONY: eco2-tests
eco2-tests:
	@$(MAKE) --no-print-directory eco2-sources ECO2_SRC=$(ECO2_TESTS_DIR)/before ECO2_OWN_PATCHES="$(ECO2_TESTS_TB)"
	@$(MAKE) --no-print-directory eco2-sources ECO2_SRC=$(ECO2_TESTS_DIR)/after ECO2_OWN_PATCHES="$(ECO2_TESTS_RTL) $(ECO2_TESTS_TB)"
	@$(MAKE) --no-print-directory g950-sources G950_SRC=$(ECO2_TESTS_DIR)/g950_before ECO2_OWN_PATCHES="$(ECO2_TESTS_TB)"
	@$(MAKE) --no-print-directory g950-sources G950_SRC=$(ECO2_TESTS_DIR)/g950_after ECO2_OWN_PATCHES="$(ECO2_TESTS_RTL) $(ECO2_TESTS_TB)"
	@mkdir -p $(ECO2_TESTS_DIR)/logs
	@status=0; \
	for copy in before after g950_before g950_after; do \
	  src=$(ECO2_TESTS_DIR)/$$copy; \
	  case $$copy in *before) want=FAIL;; *) want=PASS;; esac; \
	  for run in $(ECO2_TESTS_RUNS); do \
	    for period in $(ECO2_TESTS_PERIOD); do \
	      log=$(ECO2_TESTS_DIR)/logs/$$copy.$$run.$$period.log; \
	      poppy sim --threads $(or $(THREADS),4) --timescale 1ns/1ps --seed 1 -y $$src/rtl -y macros -y $$src/tb +libext+.sv \
	        $$src/rtl/rop_pkg.sv $(addprefix $$src/tb/,$(ECO2_TESTS_BENCH)) --top rop_top_tb \
	        +test=$$run +period_ns=$$period > $$log 2>&1 || true; \
	      if grep -q "^BENCH FAIL at" $$log; then \
	        got=FAIL; verdict=$$(grep -m1 "^BENCH FAIL at" $$log); \
	      elif [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	        got=PASS; verdict="BENCH PASS"; \
	      else \
	        got=NONE; verdict="no verdict, log in $$log"; \
	      fi; \
	      if [ $$got = $$want ]; then result=ok; else result=WRONG; status=1; fi; \
	      echo "$$result  $$copy $$run $$period ns, must $$want: $$verdict"; \
	    done; \
	  done; \
	done; \
	echo "eco2-tests: exit $$status"; exit $$status
