# ----------------------------------------------------------------------------
# top.mk : rules of the top level and the slice abstract
# ----------------------------------------------------------------------------
# A stage reruns when the content of an input changes, not its date: each
# stage depends on a stamp that holds the checksums of its inputs and is
# rewritten only when one of them differs.

BUILD          ?= build
THREADS        ?= 4
LAYPNR         ?= laypnr
GATESYN        ?= gatesyn
OPENROAD       ?= openroad

TOP_DIR        := $(BUILD)/rop_top
TOP_STAMPS     := $(TOP_DIR)/stamps
TOP_SDC        := constraints/rop_top_func.sdc
TOP_SETUP      := flow/top/setup.tcl
TOP_VERSIONS   := $(shell $(LAYPNR) --version 2>/dev/null; $(GATESYN) --version 2>/dev/null)
TOP_DESIGN     := designs/rop_top.json
TOP_RTL        ?= $(shell python3 -c 'import json, sys; \
                    print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------
# The abstract is written from the slice's placed database until the routed
# one exists. The tree flag must follow the stage that the database comes from.
SLICE_ABSTRACT_FROM ?= $(BUILD)/rop_slice/place/rop_slice.odb
SLICE_ABSTRACT_TREE ?= 0
SLICE_ABSTRACT_DIR  ?= $(BUILD)/rop_slice/abstract
SLICE_ABSTRACT_SDC  := constraints/rop_slice_func.sdc
SLICE_LEF           := $(SLICE_ABSTRACT_DIR)/rop_slice.lef
SLICE_LIB_SS        := $(SLICE_ABSTRACT_DIR)/rop_slice_SS.lib

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call top_stamp,NAME,FILES,SETTINGS) names the stamp of a stage and makes
# its rule. Settings are words that change the result, such as a path.
.PHONY: top-stamp-force
top-stamp-force:

# Inputs that are built here come first, as order-only prerequisites, so that
# the stamp reads them once they are up to date.
define top_stamp_rule
$(TOP_STAMPS)/$(1).sum: top-stamp-force | $(filter $(BUILD)/%,$(2))
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3) $(TOP_VERSIONS)'; } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $(1) changed"; fi
endef
top_stamp = $(eval $(call top_stamp_rule,$(1),$(2),$(3)))$(TOP_STAMPS)/$(1).sum

# A stage in laypnr: $(call top_stage,NAME,SCRIPT,INPUT_DB,HOOK) in a recipe.
define top_stage
	@mkdir -p $(TOP_DIR)/$(1)
	@rm -f $(TOP_DIR)/$(1)/rop_top.odb $(TOP_DIR)/$(1)/rop_top.def
	@echo "top $(1)"
	@start=$$(date +%s); \
	STAGE_OUT=$(TOP_DIR)/$(1) STAGE_SDC=$(TOP_SDC) $(if $(3),STAGE_IN=$(3),STAGE_NETLIST=$(TOP_DIR)/synth/rop_top.v) \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB_SS) $(if $(4),STAGE_HOOK=$(4)) \
	$(LAYPNR) -threads $(THREADS) -exit $(2) > $(TOP_DIR)/$(1)/log 2>&1 \
	  || { tail -20 $(TOP_DIR)/$(1)/log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(TOP_DIR)/$(1)/runtime
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: slice-abstract top-synth top-floorplan top-scan top-pins top-taps top-pdn \
        top-global-place top-stitch top-place top-budgets top-picture top-early ci-top

slice-abstract: $(SLICE_LEF) $(SLICE_LIB_SS)
top-synth:        $(TOP_DIR)/synth/rop_top.v
top-floorplan:    $(TOP_DIR)/floorplan/rop_top.odb
top-scan:         $(TOP_DIR)/scan/rop_top.odb
top-pins:         $(TOP_DIR)/pins/rop_top.odb
top-taps:         $(TOP_DIR)/taps/rop_top.odb
top-pdn:          $(TOP_DIR)/pdn/rop_top.odb
top-global-place: $(TOP_DIR)/global_place/rop_top.odb
top-stitch:       $(TOP_DIR)/stitch/rop_top.odb
top-place:        $(TOP_DIR)/place/rop_top.odb
top-budgets:      $(TOP_DIR)/place/budgets.rpt
top-picture:      $(TOP_DIR)/place/rop_top.png

# ----------------------------------------------------------------------------
# Slice abstract, one corner a session
# ----------------------------------------------------------------------------
SLICE_ABSTRACT_SUM := $(call top_stamp,slice_abstract,$(SLICE_ABSTRACT_FROM) $(SLICE_ABSTRACT_SDC) flow/slice/abstract.tcl,$(SLICE_ABSTRACT_TREE))

$(SLICE_ABSTRACT_DIR)/rop_slice_%.lib: $(SLICE_ABSTRACT_SUM)
	@mkdir -p $(@D)
	@rm -f $@
	ABSTRACT_CORNER=$* ABSTRACT_DIR=$(@D) ABSTRACT_DB=$(SLICE_ABSTRACT_FROM) \
	ABSTRACT_SDC=$(SLICE_ABSTRACT_SDC) ABSTRACT_CLOCK_TREE_BUILT=$(SLICE_ABSTRACT_TREE) \
	$(LAYPNR) -threads $(THREADS) -exit flow/slice/abstract.tcl > $(@D)/abstract_$*.log 2>&1 \
	  || { tail -20 $(@D)/abstract_$*.log; exit 1; }

# The slow session writes the LEF too, and every corner is built with it.
$(SLICE_LEF): $(SLICE_LIB_SS) $(addprefix $(SLICE_ABSTRACT_DIR)/rop_slice_,$(addsuffix .lib,TT FF))
	@test -s $@

# ----------------------------------------------------------------------------
# Synthesis, the slice a black box with its slow view
# ----------------------------------------------------------------------------
TOP_SYNTH_SUM := $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(SLICE_LIB_SS),$(THREADS))

$(TOP_DIR)/synth/rop_top.v: $(TOP_SYNTH_SUM)
	@mkdir -p $(@D)
	@rm -f $@
	@start=$$(date +%s); \
	$(GATESYN) tools/synth.tcl top=rop_top out=$(@D) sdc=$(TOP_SDC) rtl="$(TOP_RTL)" \
	  boxes=rop_slice box_libs=$(SLICE_LIB_SS) threads=$(THREADS) unit_names=1 > $(@D)/log 2>&1 \
	  || { tail -20 $(@D)/log; exit 1; }; \
	echo "synth $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(@D)/results.rpt
	@if grep -q "SDC-002" $(@D)/log; then grep "SDC-002" $(@D)/log; exit 1; fi

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
TOP_LAYOUT_INPUTS := $(TOP_SETUP) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_SS)

TOP_FLOORPLAN_SUM := $(call top_stamp,floorplan,$(TOP_LAYOUT_INPUTS) flow/top/floorplan.tcl $(TOP_DIR)/synth/rop_top.v)
TOP_SCAN_SUM := $(call top_stamp,scan,$(TOP_LAYOUT_INPUTS) flow/top/scan.tcl $(TOP_DIR)/floorplan/rop_top.odb)
TOP_PINS_SUM := $(call top_stamp,pins,$(TOP_LAYOUT_INPUTS) flow/top/pins.tcl $(TOP_DIR)/scan/rop_top.odb)
TOP_TAPS_SUM := $(call top_stamp,taps,$(TOP_LAYOUT_INPUTS) flow/top/taps.tcl $(TOP_DIR)/pins/rop_top.odb)
TOP_PDN_SUM := $(call top_stamp,pdn,$(TOP_LAYOUT_INPUTS) flow/top/pdn.tcl $(TOP_DIR)/taps/rop_top.odb)
TOP_GLOBAL_PLACE_SUM := $(call top_stamp,global_place,$(TOP_LAYOUT_INPUTS) flow/top/global_place.tcl $(TOP_DIR)/pdn/rop_top.odb)
TOP_STITCH_SUM := $(call top_stamp,stitch,$(TOP_LAYOUT_INPUTS) flow/top/stitch.tcl $(TOP_DIR)/global_place/rop_top.odb)
TOP_PLACE_SUM := $(call top_stamp,place,$(TOP_LAYOUT_INPUTS) flow/top/detail_place.tcl tools/top_place.tcl $(TOP_DIR)/stitch/rop_top.odb)

$(TOP_DIR)/floorplan/rop_top.odb: $(TOP_FLOORPLAN_SUM) | $(TOP_DIR)/synth/rop_top.v
	$(call top_stage,floorplan,flow/top/floorplan.tcl,)

$(TOP_DIR)/scan/rop_top.odb: $(TOP_SCAN_SUM) | $(TOP_DIR)/floorplan/rop_top.odb
	$(call top_stage,scan,flow/top/scan.tcl,$(TOP_DIR)/floorplan/rop_top.odb)

$(TOP_DIR)/pins/rop_top.odb: $(TOP_PINS_SUM) | $(TOP_DIR)/scan/rop_top.odb
	$(call top_stage,pins,flow/top/pins.tcl,$(TOP_DIR)/scan/rop_top.odb)

$(TOP_DIR)/taps/rop_top.odb: $(TOP_TAPS_SUM) | $(TOP_DIR)/pins/rop_top.odb
	$(call top_stage,taps,flow/top/taps.tcl,$(TOP_DIR)/pins/rop_top.odb)

$(TOP_DIR)/pdn/rop_top.odb: $(TOP_PDN_SUM) | $(TOP_DIR)/taps/rop_top.odb
	$(call top_stage,pdn,flow/top/pdn.tcl,$(TOP_DIR)/taps/rop_top.odb)

$(TOP_DIR)/global_place/rop_top.odb: $(TOP_GLOBAL_PLACE_SUM) | $(TOP_DIR)/pdn/rop_top.odb
	$(call top_stage,global_place,flow/top/global_place.tcl,$(TOP_DIR)/pdn/rop_top.odb)

$(TOP_DIR)/stitch/rop_top.odb: $(TOP_STITCH_SUM) | $(TOP_DIR)/global_place/rop_top.odb
	$(call top_stage,stitch,flow/top/stitch.tcl,$(TOP_DIR)/global_place/rop_top.odb)

$(TOP_DIR)/place/rop_top.odb: $(TOP_PLACE_SUM) | $(TOP_DIR)/stitch/rop_top.odb
	$(call top_stage,place,flow/top/detail_place.tcl,$(TOP_DIR)/stitch/rop_top.odb,tools/top_place.tcl)

# ----------------------------------------------------------------------------
# Slice port budgets from the eight placed contexts
# ----------------------------------------------------------------------------
TOP_BUDGETS_SUM := $(call top_stamp,budgets,$(TOP_LAYOUT_INPUTS) flow/top/budgets.tcl $(TOP_DIR)/place/rop_top.odb)

$(TOP_DIR)/place/budgets.rpt: $(TOP_BUDGETS_SUM)
	STAGE_OUT=$(TOP_DIR)/place STAGE_SDC=$(TOP_SDC) STAGE_IN=$(TOP_DIR)/place/rop_top.odb \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB_SS) \
	$(LAYPNR) -threads $(THREADS) -exit flow/top/budgets.tcl > $(TOP_DIR)/place/budgets.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/place/budgets.log; exit 1; }
	@cat $@

# ----------------------------------------------------------------------------
# Picture of the placed top, from its DEF
# ----------------------------------------------------------------------------
TOP_PICTURE_SUM := $(call top_stamp,picture,scripts/layout_picture.tcl $(TOP_DIR)/place/rop_top.odb $(SLICE_LEF))

$(TOP_DIR)/place/rop_top.png: $(TOP_PICTURE_SUM)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS=$(abspath $(SLICE_LEF)) \
	PICTURE_DEF=$(abspath $(TOP_DIR)/place/rop_top.def) PICTURE_PNG=$(abspath $@) \
	$(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl > $(TOP_DIR)/place/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/place/picture.log; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
# Early sign-off of constraints and taps on the placed DEF
# ----------------------------------------------------------------------------
# The placed top has its scan chains stitched, which the scan exceptions need.
top-early: $(TOP_DIR)/place/rop_top.odb
	signoff run signoff/rop_top.toml --early $(TOP_DIR)/place/rop_top.def -j $(THREADS) \
	  --out $(TOP_DIR)/early

ci-top: top-early
