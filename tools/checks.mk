# ----------------------------------------------------------------------------
# checks.mk : the project's own checks and their bad-input runs
# ----------------------------------------------------------------------------
# The checks read the layouts and reports that exist and never build them,
# since the flows may be running beside them. A missing input fails the
# check that needs it.

BUILD           ?= build
THREADS         ?= 4
FLOW_HOME       ?= /opt/orfs/flow
CHECKS_DIR      := $(BUILD)/checks
CHECKS_PYTHON   ?= python3
CHECKS_THREADS  ?= $(or $(THREADS),4)
CHECKS_SEED     ?= 1
CHECKS_KIT      := $(FLOW_HOME)/platforms/asap7

.PHONY: checks checks-selftest checks-fourstate checks-scan-slice checks-scan-top checks-utilization \
        checks-vt-mix checks-channels checks-port-clock checks-flush-latency checks-ir-drop

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
CHECKS_SLICE        := $(BUILD)/rop_slice
CHECKS_TOP          := $(BUILD)/rop_top
CHECKS_SLICE_DEF    := $(CHECKS_SLICE)/final/rop_slice.def
CHECKS_SLICE_V      := $(CHECKS_SLICE)/final/rop_slice.v
CHECKS_SLICE_DB     := $(CHECKS_SLICE)/final/rop_slice.odb
CHECKS_SLICE_SPEF   := $(CHECKS_SLICE)/final/rop_slice.spef
CHECKS_SLICE_LEF    := $(CHECKS_SLICE)/abstract/rop_slice.lef
CHECKS_SLICE_LIB    := $(CHECKS_SLICE)/abstract/rop_slice_SS.lib
CHECKS_CHAINS       := $(firstword $(wildcard $(CHECKS_SLICE)/final/scan_chains.txt) $(CHECKS_SLICE)/place/scan_chains.txt)
CHECKS_TOP_DEF      := $(CHECKS_TOP)/final/rop_top.def
CHECKS_TOP_V        := $(CHECKS_TOP)/final/rop_top.v
CHECKS_TOP_DB       := $(CHECKS_TOP)/final/rop_top.odb
CHECKS_TOP_SPEF     := $(CHECKS_TOP)/final/rop_top.spef
CHECKS_TOP_STITCH   := $(CHECKS_TOP)/stitch/log
CHECKS_FLAT         ?= $(BUILD)/flat

# The IR drop of each level comes from that level's whole sign-off run, so
# that one release never adds a drop of the other's.
CHECKS_IR_LEVELS    ?= rop_slice rop_top
CHECKS_REPORTS      := $(foreach level,$(CHECKS_IR_LEVELS),$(BUILD)/signoff/$(level)/report.json)

CHECKS_LEFS         := $(foreach vt,L R SL,$(CHECKS_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                       $(CHECKS_KIT)/lef/fakeregfile_64x64.lef $(CHECKS_KIT)/lef/fakeregfile_128x64.lef
CHECKS_LIBS         := $(filter-out %SRAM% %250407%,$(wildcard $(CHECKS_KIT)/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*))
CHECKS_MACRO_LIBS   := $(CHECKS_KIT)/lib/NLDM/fakeregfile_64x64.lib $(CHECKS_KIT)/lib/NLDM/fakeregfile_128x64.lib
CHECKS_CELL_MODELS  := $(wildcard $(CHECKS_KIT)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v) \
                       $(wildcard $(CHECKS_KIT)/verilog/stdcell/empty.v)
CHECKS_CELL_WRAPPERS := $(CHECKS_DIR)/cells/asap7_lvt_slvt.v

CHECKS_DESIGN       ?= designs/rop_top.json
CHECKS_RTL          := $(shell $(CHECKS_PYTHON) -c 'import json, sys; \
                         print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECKS_DESIGN))
CHECKS_TB           ?= tb
CHECKS_BENCH        ?= -f tb/bench.f
CHECKS_MACRO_MODELS := macros/fakeregfile_64x64.sv macros/fakeregfile_128x64.sv
CHECKS_FOURSTATE_TB := $(addprefix $(CHECKS_TB)/,ICGx1_ASAP7_75t_L.sv rop_ref_model.sv rop_stimulus.sv \
                       rop_shader_model.sv rop_l2_sink.sv rop_ring_driver.sv rop_fourstate_tb.sv)

POPPY_SIM           := poppy sim --threads $(CHECKS_THREADS) --timescale 1ns/1ps --seed $(CHECKS_SEED)
POPPY_NETLIST       := $(POPPY_SIM) -nospecify

# ----------------------------------------------------------------------------
# Commands shared by the checks and the bad-input runs
# ----------------------------------------------------------------------------
# $(call checks_fourstate,RTL files)
checks_fourstate = $(POPPY_SIM) $(1) $(CHECKS_MACRO_MODELS) $(CHECKS_FOURSTATE_TB) --top rop_fourstate_tb +seed=$(CHECKS_SEED)

# $(call checks_scan,level,netlists,plan arguments,probe module)
checks_scan = mkdir -p $(dir $(CHECKS_CELL_WRAPPERS)) $(dir $(4)) && \
  $(CHECKS_PYTHON) scripts/kit_cell_wrappers.py $(CHECKS_CELL_WRAPPERS) $(or $(CHECKS_CELL_MODELS),no_cell_models) && \
  $(CHECKS_PYTHON) scripts/scan_order_check.py $(1) $(CHECKS_CHAINS) $(4) && \
  plan=$$($(CHECKS_PYTHON) scripts/scan_chain_plan.py $(3)) && \
  $(POPPY_NETLIST) -D SCAN_SHIFT $(CHECKS_CELL_MODELS) $(CHECKS_CELL_WRAPPERS) $(CHECKS_MACRO_MODELS) $(2) \
    $(CHECKS_TB)/rop_scan_checker.sv $(CHECKS_TB)/rop_$(1)_scan_tb.sv $(4) --top rop_$(1)_scan_tb $$plan

# $(call checks_port_clock,database,SDC,SPEF,libraries,skipped ports,slice log)
checks_port_clock = CHECK_DB=$(1) CHECK_SDC=$(2) CHECK_SPEF=$(3) CHECK_LIBS="$(4)" CHECK_SKIP="$(5)" \
  $(if $(6),CHECK_SLICE_LOG=$(6)) laypnr -threads $(CHECKS_THREADS) -exit scripts/check_port_clock.tcl

# $(call checks_logged,command,log,lines to show): runs a command into a log,
# shows the lines that matter and keeps its exit code.
define checks_logged
	@mkdir -p $(dir $(2))
	@status=0; { $(1); } > $(2) 2>&1 || status=$$?; \
	grep -h "$(3)" $(2) | head -n 24 || true; \
	if [ $$status -ne 0 ]; then echo "exit $$status, log in $(2)"; fi; exit $$status
endef

# ----------------------------------------------------------------------------
# Four-state simulation of rop_top
# ----------------------------------------------------------------------------
checks-fourstate:
	$(call checks_logged,$(call checks_fourstate,$(CHECKS_RTL)),$(CHECKS_DIR)/fourstate/run.log,^fourstate:\|^FOURSTATE)

# ----------------------------------------------------------------------------
# Scan shift of the routed netlists
# ----------------------------------------------------------------------------
CHECKS_SCAN_LINES := ^SCAN\|^scan_\|^kit_cell_wrappers\|[1-9][0-9]* wrong\|rror

checks-scan-slice:
	$(call checks_logged,$(call checks_scan,slice,$(CHECKS_SLICE_V),slice $(CHECKS_CHAINS),$(CHECKS_DIR)/scan_slice/probes.sv),$(CHECKS_DIR)/scan_slice/run.log,$(CHECKS_SCAN_LINES))

checks-scan-top:
	$(call checks_logged,$(call checks_scan,top,$(CHECKS_SLICE_V) $(CHECKS_TOP_V),top $(CHECKS_CHAINS) $(CHECKS_TOP_STITCH),$(CHECKS_DIR)/scan_top/probes.sv),$(CHECKS_DIR)/scan_top/run.log,$(CHECKS_SCAN_LINES))

# ----------------------------------------------------------------------------
# Targets read from the layouts
# ----------------------------------------------------------------------------
# A release made by ECO names the layout that its ECO started from.
CHECKS_ECO_START    ?=

checks-utilization:
	@$(CHECKS_PYTHON) scripts/check_utilization.py $(if $(CHECKS_ECO_START),--eco $(CHECKS_ECO_START)) \
	  $(CHECKS_SLICE_DEF) $(CHECKS_LEFS)

checks-vt-mix:
	@$(CHECKS_PYTHON) scripts/check_vt_mix.py $(CHECKS_SLICE_DEF) $(CHECKS_TOP_DEF)

checks-channels:
	@$(CHECKS_PYTHON) scripts/check_channels.py $(CHECKS_TOP_DEF) $(CHECKS_SLICE_LEF)

# The slice runs first, because the top reads the slice's insertion delay.
# The top's resets are asynchronous and have no port registers.
CHECKS_SLICE_SDC   ?= constraints/rop_slice_func.sdc
CHECKS_TOP_SDC     ?= constraints/rop_top_func.sdc
CHECKS_SLICE_CONFIG ?= signoff/rop_slice.toml
CHECKS_SLICE_SKIP  := clk ring_clk scan_*
CHECKS_TOP_SKIP    := clk ring_clk scan_clk scan_* test_mode rst_n ring_rst_n
CHECKS_CLOCK_LINES := ^PASS\|^FAIL\|^FIGURE port_insertion_[a-z_]*clk_ps\|^      u_slice\|rror

checks-port-clock:
	$(call checks_logged,$(call checks_port_clock,$(CHECKS_SLICE_DB),$(CHECKS_SLICE_SDC),$(CHECKS_SLICE_SPEF),$(CHECKS_LIBS) $(CHECKS_MACRO_LIBS),$(CHECKS_SLICE_SKIP),),$(CHECKS_DIR)/port_clock/rop_slice.log,$(CHECKS_CLOCK_LINES))
	$(call checks_logged,$(call checks_port_clock,$(CHECKS_TOP_DB),$(CHECKS_TOP_SDC),$(CHECKS_TOP_SPEF),$(CHECKS_LIBS) $(CHECKS_SLICE_LIB),$(CHECKS_TOP_SKIP),$(CHECKS_DIR)/port_clock/rop_slice.log),$(CHECKS_DIR)/port_clock/rop_top.log,$(CHECKS_CLOCK_LINES))

# ----------------------------------------------------------------------------
# Targets read from simulation and sign-off
# ----------------------------------------------------------------------------
# The workload runs here unless CHECKS_WORKLOAD_LOG names the log of a
# sign-off bench run.
CHECKS_WORKLOAD_LOG ?=

checks-flush-latency:
	@mkdir -p $(CHECKS_DIR)/flush_latency
	@$(if $(CHECKS_WORKLOAD_LOG),,$(POPPY_SIM) $(CHECKS_BENCH) --top rop_top_tb +test=workload +seed=$(CHECKS_SEED) \
	  > $(CHECKS_DIR)/flush_latency/workload.log 2>&1 || { tail -n 5 $(CHECKS_DIR)/flush_latency/workload.log; exit 1; })
	@$(CHECKS_PYTHON) scripts/check_flush_latency.py $(or $(CHECKS_WORKLOAD_LOG),$(CHECKS_DIR)/flush_latency/workload.log)

checks-ir-drop:
	@$(CHECKS_PYTHON) scripts/check_ir_drop.py $(CHECKS_REPORTS)

# Both sides of every slice port in all eight contexts, from the last flat
# timing run, against the slice's budgets.
checks-port-budgets:
	@$(CHECKS_PYTHON) scripts/context_tables.py --flat $(CHECKS_FLAT) --slice-config $(CHECKS_SLICE_CONFIG) \
	  --slice-sdc $(CHECKS_SLICE_SDC) --check ports

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
CHECKS_ALL  := fourstate scan-slice scan-top utilization vt-mix channels port-clock flush-latency ir-drop \
               port-budgets
CHECKS_MAKE  = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

checks:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; for check in $(CHECKS_ALL); do \
	  echo "=== checks-$$check"; \
	  $(CHECKS_MAKE) checks-$$check || failed="$$failed $$check"; \
	done; \
	{ date -u +"%Y-%m-%d %H:%M UTC"; echo "failed:$${failed:- none}"; } > $(CHECKS_DIR)/summary.txt; \
	echo "=== checks failed:$${failed:- none}"; test -z "$$failed"

# ----------------------------------------------------------------------------
# Each check on its bad input
# ----------------------------------------------------------------------------
# Every run below must end with exit 1, the code of a miss. Exit 0 means the
# check passed a bad input, and any other code that it could not run.
CHECKS_CASES := $(CHECKS_DIR)/cases

# $(call checks_expect_miss,name,command)
define checks_expect_miss
	@status=0; { $(2); } > $(CHECKS_CASES)/$(1).log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ]; then echo "selftest $(1): exit $$status, expected 1"; tail -n 5 $(CHECKS_CASES)/$(1).log; exit 1; fi; \
	grep -h "^FAIL\|^SCAN FAIL\|^FOURSTATE FAIL" $(CHECKS_CASES)/$(1).log | head -n 2 | grep . \
	  || { echo "selftest $(1): exit 1 without a FAIL line"; exit 1; }; \
	echo "selftest $(1): failed as it must"
endef

CHECKS_FAULT_RTL = $(addprefix $(CHECKS_CASES)/$(1)_rtl/,$(notdir $(CHECKS_RTL)))

checks-selftest:
	@mkdir -p $(CHECKS_CASES)
	@$(CHECKS_PYTHON) tests/cases/make_target_cases.py $(CHECKS_CASES)
	@$(CHECKS_PYTHON) tests/cases/make_fault_rtl.py unreset $(CHECKS_CASES)/unreset_rtl $(CHECKS_RTL)
	@$(CHECKS_PYTHON) tests/cases/make_fault_rtl.py stale_read $(CHECKS_CASES)/stale_read_rtl $(CHECKS_RTL)
	@$(CHECKS_PYTHON) tests/cases/make_cut_scan_netlist.py $(CHECKS_SLICE_V) $(CHECKS_CHAINS) $(CHECKS_CASES)/rop_slice_cut.v
	@$(CHECKS_PYTHON) tests/cases/make_budget_case.py $(CHECKS_FLAT) $(CHECKS_CASES)/port_budgets_over
	$(call checks_expect_miss,fourstate_unreset,$(call checks_fourstate,$(call CHECKS_FAULT_RTL,unreset)))
	$(call checks_expect_miss,fourstate_stale_read,$(call checks_fourstate,$(call CHECKS_FAULT_RTL,stale_read)))
	$(call checks_expect_miss,scan_slice,$(call checks_scan,slice,$(CHECKS_CASES)/rop_slice_cut.v,slice $(CHECKS_CHAINS),$(CHECKS_CASES)/scan_probes.sv))
	$(call checks_expect_miss,utilization,$(CHECKS_PYTHON) scripts/check_utilization.py $(CHECKS_CASES)/utilization_low.def $(CHECKS_LEFS))
	$(call checks_expect_miss,utilization_eco,$(CHECKS_PYTHON) scripts/check_utilization.py \
	  --eco $(CHECKS_CASES)/utilization_eco_start.def $(CHECKS_CASES)/utilization_eco_grown.def $(CHECKS_LEFS))
	$(call checks_expect_miss,vt_mix,$(CHECKS_PYTHON) scripts/check_vt_mix.py $(CHECKS_CASES)/vt_mix_slvt.def)
	$(call checks_expect_miss,channels,$(CHECKS_PYTHON) scripts/check_channels.py $(CHECKS_CASES)/channels_wide.def \
	  $(CHECKS_CASES)/rop_slice_outline.lef)
	$(call checks_expect_miss,flush_latency,$(CHECKS_PYTHON) scripts/check_flush_latency.py $(CHECKS_CASES)/flush_latency_unequal.log)
	$(call checks_expect_miss,ir_drop,$(CHECKS_PYTHON) scripts/check_ir_drop.py $(CHECKS_CASES)/ir_drop_rop_slice.json \
	  $(CHECKS_CASES)/ir_drop_rop_top.json)
	$(call checks_expect_miss,port_budgets,$(CHECKS_PYTHON) scripts/context_tables.py --flat $(CHECKS_CASES)/port_budgets_over --check ports)
	$(call checks_expect_miss,port_clock,$(call checks_port_clock,$(CHECKS_TOP_DB),constraints/rop_top_func.sdc,$(CHECKS_TOP_SPEF),$(CHECKS_LIBS) $(CHECKS_SLICE_LIB),$(CHECKS_TOP_SKIP),$(CHECKS_CASES)/port_clock_late_slice.log))

# ----------------------------------------------------------------------------
# One bench run in the four-state simulator
# ----------------------------------------------------------------------------
# make sim TEST=hazard runs one run of the top bench, with SEED as its seed.
TEST ?= workload
SEED ?= $(CHECKS_SEED)

.PHONY: sim
sim:
	poppy sim --threads $(CHECKS_THREADS) --timescale 1ns/1ps --seed $(SEED) -f tb/bench.f --top rop_top_tb +test=$(TEST)
