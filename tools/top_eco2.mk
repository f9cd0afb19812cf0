# ----------------------------------------------------------------------------
# top_eco2.mk : release 1.4 top at 850 MHz, flat timing and checks
# ----------------------------------------------------------------------------
# Release 1.4 changes the spine, so its top is laid out again from synthesis
# by release 1.1's top flow, with its own sources and build folder and the
# views of release 1.2's slice. The slice is read as it stands and never
# built from here: make it first with slice-eco1.

TOP_ECO2_DIR    := $(BUILD)/rop_top_eco2
TOP_ECO2_SLICE  := $(BUILD)/rop_slice_eco1
TOP_ECO2_FLAT   := $(BUILD)/flat_eco2
TOP_ECO2_CHECKS := $(BUILD)/checks_eco2
TOP_ECO2_DESIGN := designs/rop_top_eco2.json
TOP_ECO2_CONFIG := signoff/rop_top_eco2.toml

TOP_ECO2_VARS = TOP_DIR=$(TOP_ECO2_DIR) TOP_DESIGN=$(TOP_ECO2_DESIGN) TOP_CONFIG=$(TOP_ECO2_CONFIG) \
  SLICE_FINAL_DB=$(TOP_ECO2_SLICE)/final/rop_slice.odb SLICE_ABSTRACT_FROM=$(TOP_ECO2_SLICE)/final/rop_slice.odb \
  SLICE_ABSTRACT_TREE=1 SLICE_ABSTRACT_DIR=$(TOP_ECO2_SLICE)/abstract SLICE_GDS=$(TOP_ECO2_SLICE)/final/rop_slice.gds \
  TOP_READ_ONLY="$(TOP_ECO2_SLICE)/final/% $(TOP_ECO2_SLICE)/abstract/%" \
  TOP_LAYOUT_PICTURE=runs/rop_top_eco2_layout.png \
  TOP_GRADE=flow/top/release_1_4.tcl

.PHONY: top-eco2-synth top-eco2-place top-eco2-cts top-eco2-groute top-eco2-route top-eco2-gds \
        top-eco2-budgets top-eco2-routed-budgets top-eco2-early top-eco2-power-sources \
        top-eco2-power-sources-check top-eco2-layout-picture top-eco2-timing ci-top-eco2 top-eco2 \
        signoff-top-eco2 flat-timing-eco2 checks-eco2

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
top-eco2-synth top-eco2-place top-eco2-cts top-eco2-groute top-eco2-route top-eco2-gds \
top-eco2-budgets top-eco2-routed-budgets top-eco2-early top-eco2-power-sources \
top-eco2-power-sources-check top-eco2-layout-picture top-eco2-timing: eco2-sources
	@test -s $(TOP_ECO2_SLICE)/abstract/rop_slice.lef -a -s $(TOP_ECO2_SLICE)/final/rop_slice.gds \
	  || { echo "FAIL  release 1.2's slice is not built: make slice-eco1 first"; exit 1; }
	@$(MAKE) --no-print-directory $(patsubst top-eco2-%,top-%,$@) $(TOP_ECO2_VARS)

# CI has no routed slice of release 1.2, so its early run places the top in
# a folder of its own around release 1.1's placed slice, whose ports and
# outline are the same.
ci-top-eco2: eco2-sources
	@$(MAKE) --no-print-directory ci-top TOP_DIR=$(BUILD)/rop_top_eco2_ci TOP_DESIGN=$(TOP_ECO2_DESIGN) \
	  TOP_CONFIG=$(TOP_ECO2_CONFIG) TOP_EARLY_FLAGS="-D slice_views=$(BUILD)/rop_slice"

top-eco2:
	$(MAKE) --no-print-directory top-eco2-gds
	$(MAKE) --no-print-directory top-eco2-power-sources-check
	$(MAKE) --no-print-directory top-eco2-layout-picture

# ----------------------------------------------------------------------------
# Sign-off, flat timing and own checks
# ----------------------------------------------------------------------------
# ECO2_SIGNOFF_FLAGS=--record writes the figures of release 1.4's top to
# runs/signoff.csv.
ECO2_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)

signoff-top-eco2:
	signoff run $(TOP_ECO2_CONFIG) $(ECO2_SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/rop_top_eco2

flat-timing-eco2:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(TOP_ECO2_FLAT) \
	  FLAT_TOP_NETLIST=$(TOP_ECO2_DIR)/final/rop_top.v FLAT_TOP_SPEF=$(TOP_ECO2_DIR)/final/rop_top.spef \
	  FLAT_SLICE_NETLIST=$(TOP_ECO2_SLICE)/final/rop_slice.v FLAT_SLICE_SPEF=$(TOP_ECO2_SLICE)/final/rop_slice.spef

# The checks of release 1.1 on release 1.2's slice and the new top, and the
# simulations on the sources that the design file lists.
TOP_ECO2_RTL         := $(shell python3 -c 'import json, sys; \
                          print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ECO2_DESIGN))
TOP_ECO2_BENCH_FILES := $(shell python3 -c 'import json, sys; \
                          print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(TOP_ECO2_DESIGN))
TOP_ECO2_TB          := $(patsubst %/,%,$(dir $(firstword $(TOP_ECO2_BENCH_FILES))))
TOP_ECO2_BENCH        = $(TOP_ECO2_RTL) $(CHECKS_MACRO_MODELS) $(TOP_ECO2_TB)/ICGx1_ASAP7_75t_L.sv \
                        $(TOP_ECO2_BENCH_FILES)

checks-eco2: eco2-sources
	@$(MAKE) --no-print-directory checks CHECKS_DIR=$(TOP_ECO2_CHECKS) \
	  CHECKS_SLICE=$(TOP_ECO2_SLICE) CHECKS_TOP=$(TOP_ECO2_DIR) CHECKS_FLAT=$(TOP_ECO2_FLAT) \
	  CHECKS_IR_LEVELS="rop_slice_eco1 rop_top_eco2" CHECKS_DESIGN=$(TOP_ECO2_DESIGN) \
	  CHECKS_ECO_START=$(BUILD)/rop_slice/final/rop_slice.def \
	  CHECKS_TB=$(TOP_ECO2_TB) CHECKS_BENCH="$(TOP_ECO2_BENCH)"
