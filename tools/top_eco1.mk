# ----------------------------------------------------------------------------
# top_eco1.mk : release 1.2 top, its flat timing and checks
# ----------------------------------------------------------------------------
# Release 1.2 changes the slice alone, so its top is the routed top of
# release 1.1 with the ECO'd slice's views. The rules read both levels as
# they stand and never build them, since their flows may be running.

BUILD              ?= build
TOP_ECO1_DIR       := $(BUILD)/rop_top_eco1
TOP_ECO1_BASE      := $(BUILD)/rop_top
TOP_ECO1_SLICE     := $(BUILD)/rop_slice_eco1
TOP_ECO1_SLICE_LEF := $(TOP_ECO1_SLICE)/abstract/rop_slice.lef
TOP_ECO1_SLICE_GDS := $(TOP_ECO1_SLICE)/final/rop_slice.gds
TOP_ECO1_FLAT      := $(BUILD)/flat_eco1
TOP_ECO1_CHECKS    := $(BUILD)/checks_eco1
TOP_ECO1_DESIGN    := designs/rop_top_eco1.json

.PHONY: top-eco1-copies top-eco1-gds flat-timing-eco1 checks-eco1 top-eco1-stamp-force

top-eco1-stamp-force:

# ----------------------------------------------------------------------------
# Release 1.1 top, copied
# ----------------------------------------------------------------------------
# Each copy is made again only when its source changes in content. The
# stitch log keeps its place below the top's folder, so that the scan check
# and the hand-off read it as they do for release 1.1.
TOP_ECO1_COPIES := $(addprefix $(TOP_ECO1_DIR)/,final/rop_top.def final/rop_top.v final/rop_top.odb \
                     final/rop_top.spef stitch/log)
TOP_ECO1_COPY_STAMPS := $(patsubst $(TOP_ECO1_DIR)/%,$(TOP_ECO1_DIR)/stamps/copy/%.sum,$(TOP_ECO1_COPIES))

$(TOP_ECO1_COPY_STAMPS): $(TOP_ECO1_DIR)/stamps/copy/%.sum: top-eco1-stamp-force
	@mkdir -p $(@D)
	@sha256sum $(TOP_ECO1_BASE)/$* > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $* changed"; fi

# A source rewritten during the copy fails the copy.
$(TOP_ECO1_COPIES): $(TOP_ECO1_DIR)/%: $(TOP_ECO1_DIR)/stamps/copy/%.sum
	@mkdir -p $(@D)
	@rm -f $@
	@cp $(TOP_ECO1_BASE)/$* $@.part
	@test "$$(sha256sum < $@.part | cut -d ' ' -f 1)" = "$$(cut -d ' ' -f 1 $<)" \
	  || { rm -f $@.part; echo "$(TOP_ECO1_BASE)/$* changed during the copy"; exit 1; }
	@mv $@.part $@
	@echo "copied $(TOP_ECO1_BASE)/$* to $@"

top-eco1-copies: $(TOP_ECO1_COPIES)

# ----------------------------------------------------------------------------
# Merged GDS with the ECO'd slice
# ----------------------------------------------------------------------------
# Unlike the release 1.1 rule, the merge never leaves the slice an empty
# cell, so a missing ECO'd GDS fails it.
TOP_ECO1_GDS_INPUTS := scripts/def_to_gds.py $(TOP_ECO1_DIR)/final/rop_top.def $(TOP_ECO1_SLICE_LEF) \
                       $(TOP_ECO1_SLICE_GDS)

$(TOP_ECO1_DIR)/stamps/gds.sum: top-eco1-stamp-force | $(TOP_ECO1_DIR)/final/rop_top.def
	@mkdir -p $(@D)
	@sha256sum $(TOP_ECO1_GDS_INPUTS) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp gds changed"; fi

$(TOP_ECO1_DIR)/final/rop_top.gds: $(TOP_ECO1_DIR)/stamps/gds.sum
	@rm -f $@
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/def_to_gds.py $(TOP_ECO1_DIR)/final/rop_top.def $@ \
	  --lyt $(ASAP7_PLATFORM)/KLayout/asap7.lyt \
	  --lef $(TOP_CELL_LEFS) $(abspath $(TOP_ECO1_SLICE_LEF)) --gds $(TOP_CELL_GDS) $(TOP_ECO1_SLICE_GDS) \
	  > $(TOP_ECO1_DIR)/final/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_ECO1_DIR)/final/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee $(TOP_ECO1_DIR)/final/gds_runtime
	@tail -1 $(TOP_ECO1_DIR)/final/gds.log

top-eco1-gds: $(TOP_ECO1_DIR)/final/rop_top.gds $(TOP_ECO1_COPIES)

# ----------------------------------------------------------------------------
# Flat timing with the ECO'd slice
# ----------------------------------------------------------------------------
flat-timing-eco1:
	@$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(TOP_ECO1_FLAT) \
	  FLAT_TOP_NETLIST=$(TOP_ECO1_DIR)/final/rop_top.v FLAT_TOP_SPEF=$(TOP_ECO1_DIR)/final/rop_top.spef \
	  FLAT_SLICE_NETLIST=$(TOP_ECO1_SLICE)/final/rop_slice.v FLAT_SLICE_SPEF=$(TOP_ECO1_SLICE)/final/rop_slice.spef

# ----------------------------------------------------------------------------
# Own checks of release 1.2
# ----------------------------------------------------------------------------
# The checks of release 1.1 run on the ECO'd slice, the release 1.2 top and
# their sign-off runs, and the simulations on the sources of release 1.2 as
# its design file lists them. The workload takes those sources directly,
# because the copied bench.f names the release 1.1 folders.
TOP_ECO1_RTL         := $(shell python3 -c 'import json, sys; \
                          print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_ECO1_DESIGN))
TOP_ECO1_BENCH_FILES := $(shell python3 -c 'import json, sys; \
                          print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(TOP_ECO1_DESIGN))
TOP_ECO1_TB          := $(patsubst %/,%,$(dir $(firstword $(TOP_ECO1_BENCH_FILES))))
TOP_ECO1_BENCH        = $(TOP_ECO1_RTL) $(CHECKS_MACRO_MODELS) $(TOP_ECO1_TB)/ICGx1_ASAP7_75t_L.sv \
                        $(TOP_ECO1_BENCH_FILES)

checks-eco1:
	@$(MAKE) --no-print-directory checks CHECKS_DIR=$(TOP_ECO1_CHECKS) \
	  CHECKS_SLICE=$(TOP_ECO1_SLICE) CHECKS_TOP=$(TOP_ECO1_DIR) CHECKS_FLAT=$(TOP_ECO1_FLAT) \
	  CHECKS_IR_LEVELS="rop_slice_eco1 rop_top_eco1" CHECKS_DESIGN=$(TOP_ECO1_DESIGN) \
	  CHECKS_ECO_START=$(BUILD)/rop_slice/final/rop_slice.def \
	  CHECKS_TB=$(TOP_ECO1_TB) CHECKS_BENCH="$(TOP_ECO1_BENCH)" CHECKS_ALL="$(CHECKS_ALL) top-unchanged"

# ----------------------------------------------------------------------------
# Top layout of release 1.2 against release 1.1
# ----------------------------------------------------------------------------
# Sign-off's frozen check refuses a start that equals the final layout, which
# is what release 1.2's top is. This check stands in: the top's DEF, netlist
# and parasitics of both releases must be equal byte for byte.
TOP_ECO1_SAME := final/rop_top.def final/rop_top.v final/rop_top.spef

# $(call top_eco1_same,release 1.1 folder,release 1.2 folder)
top_eco1_same = status=0; for file in $(TOP_ECO1_SAME); do \
  if cmp -s $(1)/$$file $(2)/$$file; then echo "PASS  $$file equals release 1.1's"; \
  else echo "FAIL  $$file differs from release 1.1's, or is missing"; status=1; fi; \
  done; exit $$status

.PHONY: checks-top-unchanged checks-top-unchanged-selftest
checks-top-unchanged:
	@$(call top_eco1_same,$(TOP_ECO1_BASE),$(TOP_ECO1_DIR))

# The check must fail on a top whose netlist lost a line.
checks-top-unchanged-selftest:
	@rm -rf $(TOP_ECO1_DIR)/selftest && mkdir -p $(TOP_ECO1_DIR)/selftest/final
	@for file in $(TOP_ECO1_SAME); do cp $(TOP_ECO1_DIR)/$$file $(TOP_ECO1_DIR)/selftest/$$file; done
	@sed -i '$$d' $(TOP_ECO1_DIR)/selftest/final/rop_top.v
	@status=0; ( $(call top_eco1_same,$(TOP_ECO1_BASE),$(TOP_ECO1_DIR)/selftest) ) > $(TOP_ECO1_DIR)/selftest/log 2>&1 \
	  || status=$$?; cat $(TOP_ECO1_DIR)/selftest/log; \
	if [ $$status -ne 1 ] || ! grep -q "^FAIL  final/rop_top.v" $(TOP_ECO1_DIR)/selftest/log; then \
	  echo "selftest top-unchanged: exit $$status without the planted difference"; exit 1; fi; \
	echo "selftest top-unchanged: failed as it must"
