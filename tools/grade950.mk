# ----------------------------------------------------------------------------
# grade950.mk : the 950 MHz grade, both levels, flat timing and checks
# ----------------------------------------------------------------------------
# The grade runs the flows of release 1.1 from synthesis with its own
# sources, constraints, slice settings and build folders, each in a make of
# its own. The slice is built before the top, whose rules read it as it
# stands.

G950_SLICE   := $(BUILD)/rop_slice_950
G950_TOP     := $(BUILD)/rop_top_950
G950_FLAT    := $(BUILD)/flat_950
G950_CHECKS  := $(BUILD)/checks_950
G950_KIT     := $(FLOW_HOME)/platforms/asap7
G950_NLDM    := $(G950_KIT)/lib/NLDM
G950_SLICE_SDC := constraints/rop_slice_950_func.sdc
G950_TOP_SDC   := constraints/rop_top_950_func.sdc

# The slice takes SLVT logic cells, so its GDS, views and proofs need them.
G950_SLICE_LEFS := $(G950_KIT)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,L SL,$(G950_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                   $(G950_KIT)/lef/fakeregfile_64x64.lef $(G950_KIT)/lef/fakeregfile_128x64.lef
G950_SLICE_GDS  := $(foreach vt,L SL,$(G950_KIT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
G950_LIBERTY    := $(SLICE_LIBERTY) \
                   $(G950_NLDM)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
                   $(foreach group,SIMPLE AO OA,$(G950_NLDM)/asap7sc7p5t_$(group)_SLVT_SS_nldm_211120.lib.gz)

G950_SLICE_VARS = SLICE_BUILD=$(G950_SLICE) SLICE_DESIGN=designs/rop_slice_950.json SLICE_CONFIG=signoff/rop_slice_950.toml \
  SLICE_SDC=$(G950_SLICE_SDC) SLICE_SHIFT=constraints/rop_slice_950_shift.sdc \
  SLICE_GRADE="flow/slice/grade_950.tcl flow/slice/grade_950_pins.tcl" SLICE_PICTURE=runs/rop_slice_950_layout.png \
  SLICE_LEFS="$(G950_SLICE_LEFS)" SLICE_CELL_GDS="$(G950_SLICE_GDS)" SLICE_LIBERTY="$(G950_LIBERTY)"

# The top reads the routed slice's views once it exists, and the placed
# slice's before, as release 1.1's top does.
G950_ABSTRACT_FROM = $(firstword $(wildcard $(G950_SLICE)/final/rop_slice.odb) $(G950_SLICE)/place/rop_slice.odb)

G950_TOP_VARS = TOP_DIR=$(G950_TOP) TOP_SDC=$(G950_TOP_SDC) TOP_SHIFT_SDC=constraints/rop_top_shift.sdc \
  TOP_DESIGN=designs/rop_top_950.json TOP_CONFIG=signoff/rop_top_950.toml TOP_GRADE=flow/top/grade_950.tcl SLICE_FINAL_DB=$(G950_SLICE)/final/rop_slice.odb \
  SLICE_ABSTRACT_FROM=$(G950_ABSTRACT_FROM) SLICE_ABSTRACT_TREE=$(if $(wildcard $(G950_SLICE)/final/rop_slice.odb),1,0) \
  SLICE_ABSTRACT_DIR=$(G950_SLICE)/abstract SLICE_ABSTRACT_SDC=$(G950_SLICE_SDC) \
  SLICE_GDS=$(G950_SLICE)/final/rop_slice.gds TOP_READ_ONLY="$(G950_SLICE)/final/% $(G950_SLICE)/place/%" \
  TOP_LAYOUT_PICTURE=runs/rop_top_950_layout.png TOP_POWER_SOURCES=signoff/rop_top_950_power.toml \
  TOP_POWER_TARGET=g950-top-power-sources TOP_HOLD_ECO=flow/top/grade_950_hold_eco.tcl

.PHONY: g950-slice-synth g950-slice-place g950-slice-gds g950-slice-equivalence g950-slice-check \
        g950-slice-early g950-top-place g950-top-gds g950-top-budgets g950-top-routed-budgets g950-top-hold-eco \
        g950-top-early g950-top-power-sources g950-top-power-sources-check g950-top-layout-picture \
        g950-ci-slice g950-ci-top g950 \
        signoff-slice-950 \
        signoff-top-950 flat-timing-950 checks-950

# ----------------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------------
g950-slice-synth g950-slice-place g950-slice-gds g950-slice-equivalence g950-slice-check g950-slice-early \
g950-ci-slice: g950-sources
	@$(MAKE) --no-print-directory $(patsubst g950-%,%,$@) $(G950_SLICE_VARS)

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
g950-top-place g950-top-gds g950-top-budgets g950-top-routed-budgets g950-top-early g950-top-hold-eco \
g950-top-power-sources g950-top-power-sources-check g950-top-layout-picture g950-ci-top: g950-sources
	@$(MAKE) --no-print-directory $(patsubst g950-%,%,$@) $(G950_TOP_VARS)

# Each step is a make of its own, so that the top's variables are read once
# the routed slice exists. Expanded here, they would name the placed slice's
# views, which rebuilds the top on them.
g950:
	$(MAKE) --no-print-directory g950-slice-gds
	$(MAKE) --no-print-directory g950-top-gds
	$(MAKE) --no-print-directory g950-top-power-sources-check
	$(MAKE) --no-print-directory g950-top-layout-picture

# ----------------------------------------------------------------------------
# Sign-off, flat timing and own checks
# ----------------------------------------------------------------------------
# G950_SIGNOFF_FLAGS=--record writes the grade's figures to runs/signoff.csv.
G950_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff-slice-950:
	signoff run signoff/rop_slice_950.toml $(G950_SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rop_slice_950

signoff-top-950:
	signoff run signoff/rop_top_950.toml $(G950_SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rop_top_950

flat-timing-950:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(G950_FLAT) \
	  FLAT_TOP_NETLIST=$(G950_TOP)/final/rop_top.v FLAT_TOP_SPEF=$(G950_TOP)/final/rop_top.spef \
	  FLAT_SLICE_NETLIST=$(G950_SLICE)/final/rop_slice.v FLAT_SLICE_SPEF=$(G950_SLICE)/final/rop_slice.spef \
	  FLAT_FUNC_SDC=$(G950_TOP_SDC) FLAT_WINDOW_PORT=l2_ready

G950_RTL         := $(shell python3 -c 'import json, sys; \
                      print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/rop_top_950.json)
G950_BENCH_FILES := $(shell python3 -c 'import json, sys; \
                      print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' designs/rop_top_950.json)
G950_TB          := $(patsubst %/,%,$(dir $(firstword $(G950_BENCH_FILES))))
G950_BENCH        = $(G950_RTL) $(CHECKS_MACRO_MODELS) $(G950_TB)/ICGx1_ASAP7_75t_L.sv $(G950_BENCH_FILES)

checks-950: g950-sources
	@$(MAKE) --no-print-directory checks CHECKS_DIR=$(G950_CHECKS) \
	  CHECKS_SLICE=$(G950_SLICE) CHECKS_TOP=$(G950_TOP) CHECKS_FLAT=$(G950_FLAT) \
	  CHECKS_IR_LEVELS="rop_slice_950 rop_top_950" CHECKS_DESIGN=designs/rop_top_950.json \
	  CHECKS_SLICE_SDC=$(G950_SLICE_SDC) CHECKS_TOP_SDC=$(G950_TOP_SDC) \
	  CHECKS_SLICE_CONFIG=signoff/rop_slice_950.toml \
	  CHECKS_TB=$(G950_TB) CHECKS_BENCH="$(G950_BENCH)"

# ----------------------------------------------------------------------------
# l2_ready window
# ----------------------------------------------------------------------------
# The window of the registers that l2_ready reaches, one mode and corner a
# session, on the routed top and its parasitics.
G950_WINDOW := $(BUILD)/l2_window

.PHONY: l2-window-950
l2-window-950:
	@mkdir -p $(G950_WINDOW)
	@status=0; for corner in SS FF; do for mode in func shift; do \
	  sdc=$(G950_TOP_SDC); [ $$mode = func ] || sdc=constraints/rop_top_shift.sdc; \
	  WINDOW_CORNER=$$corner WINDOW_MODE=$$mode WINDOW_OUT=$(G950_WINDOW) WINDOW_SDC=$$sdc \
	  WINDOW_SLICE_LIB=$(G950_SLICE)/abstract/rop_slice_$$corner.lib WINDOW_DB=$(G950_TOP)/final/rop_top.odb \
	  WINDOW_SPEF=$(G950_TOP)/final/rop_top.spef \
	  $(LAYPNR) -threads 2 -exit flow/top/l2_window.tcl > $(G950_WINDOW)/$${mode}_$$corner.log 2>&1 \
	    || { tail -3 $(G950_WINDOW)/$${mode}_$$corner.log; status=1; }; \
	done; done; \
	for file in $(G950_WINDOW)/window_*.txt; do head -2 $$file; done; exit $$status
