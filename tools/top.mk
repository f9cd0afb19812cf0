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
TOP_SHIFT_SDC  := constraints/rop_top_shift.sdc
TOP_SETUP      := flow/top/setup.tcl
TOP_VERSIONS   := $(shell $(LAYPNR) --version 2>/dev/null; $(GATESYN) --version 2>/dev/null)
TOP_DESIGN     := designs/rop_top.json
TOP_CONFIG     ?= signoff/rop_top.toml
TOP_RTL        ?= $(shell python3 -c 'import json, sys; \
                    print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(TOP_DESIGN))

# ----------------------------------------------------------------------------
# Slice abstract
# ----------------------------------------------------------------------------
# The abstract is written from the slice's routed database once it exists, and
# from its placed one before. The tree flag must follow the stage that the
# database comes from, because a view without a tree has no insertion delay
# and carries the whole clock net's load on its clock pins.
SLICE_FINAL_DB      := $(BUILD)/rop_slice/final/rop_slice.odb
SLICE_ABSTRACT_FROM ?= $(if $(wildcard $(SLICE_FINAL_DB)),$(SLICE_FINAL_DB),$(BUILD)/rop_slice/place/rop_slice.odb)
SLICE_ABSTRACT_TREE ?= $(if $(wildcard $(SLICE_FINAL_DB)),1,0)
SLICE_ABSTRACT_DIR  ?= $(BUILD)/rop_slice/abstract
SLICE_ABSTRACT_SDC  := constraints/rop_slice_func.sdc
SLICE_LEF           := $(SLICE_ABSTRACT_DIR)/rop_slice.lef
SLICE_LIB_SS        := $(SLICE_ABSTRACT_DIR)/rop_slice_SS.lib
SLICE_LIB_FF        := $(SLICE_ABSTRACT_DIR)/rop_slice_FF.lib
SLICE_LATENCY       := $(SLICE_ABSTRACT_DIR)/rop_slice_SS.latency

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call top_stamp,NAME,FILES,SETTINGS) names the stamp of a stage and makes
# its rule. Settings are words that change the result, such as a path.
.PHONY: top-stamp-force
top-stamp-force:

# Inputs that are built here come first, as order-only prerequisites, so that
# the stamp reads them once they are up to date. The slice's own databases and
# GDS are read as they stand and never built from here, because the slice
# flow may be running beside the top's.
TOP_READ_ONLY = $(BUILD)/rop_slice/final/% $(BUILD)/rop_slice/place/%

define top_stamp_rule
$(TOP_STAMPS)/$(1).sum: top-stamp-force | $(filter-out $(TOP_READ_ONLY),$(filter $(BUILD)/%,$(2)))
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo '$(3) $(TOP_VERSIONS)'; } > $$@.new || { rm -f $$@.new; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp $(1) changed"; fi
endef
top_stamp = $(eval $(call top_stamp_rule,$(1),$(2),$(3)))$(TOP_STAMPS)/$(1).sum

# A stage in laypnr: $(call top_stage,NAME,SCRIPT,INPUT_DB,HOOK,ENVIRONMENT) in a recipe.
define top_stage
	@mkdir -p $(TOP_DIR)/$(1)
	@rm -f $(TOP_DIR)/$(1)/rop_top.odb $(TOP_DIR)/$(1)/rop_top.def
	@echo "top $(1)"
	@start=$$(date +%s); \
	STAGE_OUT=$(TOP_DIR)/$(1) STAGE_SDC=$(TOP_SDC) STAGE_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	$(if $(3),STAGE_IN=$(3),STAGE_NETLIST=$(TOP_DIR)/synth/rop_top.v) \
	SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB_SS) SLICE_LIB_FAST=$(SLICE_LIB_FF) SLICE_LATENCY=$(SLICE_LATENCY) \
	$(if $(4),STAGE_HOOK=$(4)) $(5) \
	$(LAYPNR) -threads $(THREADS) -exit $(2) > $(TOP_DIR)/$(1)/log 2>&1 \
	  || { tail -20 $(TOP_DIR)/$(1)/log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(TOP_DIR)/$(1)/runtime
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: slice-abstract top-synth top-floorplan top-scan top-pins top-taps top-pdn \
        top-global-place top-stitch top-place top-budgets top-picture top-early ci-top \
        top-cts top-groute top-route top-final top-gds top-layout-picture top-timing top-layout \
        top-routed-budgets top-hold-eco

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
top-cts:          $(TOP_DIR)/cts/rop_top.odb
top-groute:       $(TOP_DIR)/groute/rop_top.odb
top-route:        $(TOP_DIR)/route/rop_top.odb
top-hold-eco:     $(TOP_DIR)/hold_eco/rop_top.odb
top-final:        $(TOP_DIR)/final/rop_top.odb
top-gds:          $(TOP_DIR)/final/rop_top.gds
TOP_LAYOUT_PICTURE ?= runs/rop_top_layout.png
top-layout-picture: $(TOP_LAYOUT_PICTURE)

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
# Each session also writes the mean clock arrival inside the slice.
$(SLICE_LEF): $(SLICE_LIB_SS) $(addprefix $(SLICE_ABSTRACT_DIR)/rop_slice_,$(addsuffix .lib,TT FF))
	@test -s $@

$(SLICE_ABSTRACT_DIR)/rop_slice_%.latency: $(SLICE_ABSTRACT_DIR)/rop_slice_%.lib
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
# A speed grade names its own settings in TOP_GRADE (flow/top/setup.tcl).
TOP_GRADE ?=
TOP_LAYOUT_INPUTS := $(TOP_SETUP) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB_SS) $(TOP_GRADE)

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
# Clock tree and routing
# ----------------------------------------------------------------------------
# From the clock tree on, stages time the fast corner too, with the slice's
# fast view.
TOP_ROUTE_INPUTS := $(TOP_LAYOUT_INPUTS) $(TOP_SHIFT_SDC) $(SLICE_LIB_FF) $(SLICE_LATENCY) tools/top_route.tcl

TOP_CTS_SUM := $(call top_stamp,cts,$(TOP_ROUTE_INPUTS) flow/top/cts.tcl $(TOP_DIR)/place/rop_top.odb)
TOP_GROUTE_SUM := $(call top_stamp,groute,$(TOP_ROUTE_INPUTS) flow/top/groute.tcl $(TOP_DIR)/cts/rop_top.odb)
TOP_ROUTE_SUM := $(call top_stamp,route,$(TOP_ROUTE_INPUTS) flow/top/route.tcl $(TOP_DIR)/groute/rop_top.odb)

# A layout that names a list of hold pads in TOP_HOLD_ECO gets them by an ECO
# round on the routed top (flow/top/hold_eco.tcl), and the final stage reads
# that round's database in place of the route stage's.
TOP_HOLD_ECO ?=
TOP_FINAL_FROM := $(if $(TOP_HOLD_ECO),$(TOP_DIR)/hold_eco/rop_top.odb,$(TOP_DIR)/route/rop_top.odb)
TOP_HOLD_ECO_SUM := $(call top_stamp,hold_eco,$(TOP_ROUTE_INPUTS) flow/top/hold_eco.tcl $(TOP_HOLD_ECO) $(TOP_DIR)/route/rop_top.odb)
TOP_FINAL_SUM := $(call top_stamp,final,$(TOP_ROUTE_INPUTS) flow/top/final.tcl $(TOP_FINAL_FROM))

$(TOP_DIR)/cts/rop_top.odb: $(TOP_CTS_SUM) | $(TOP_DIR)/place/rop_top.odb
	$(call top_stage,cts,flow/top/cts.tcl,$(TOP_DIR)/place/rop_top.odb,tools/top_route.tcl)

$(TOP_DIR)/groute/rop_top.odb: $(TOP_GROUTE_SUM) | $(TOP_DIR)/cts/rop_top.odb
	$(call top_stage,groute,flow/top/groute.tcl,$(TOP_DIR)/cts/rop_top.odb,tools/top_route.tcl)

$(TOP_DIR)/route/rop_top.odb: $(TOP_ROUTE_SUM) | $(TOP_DIR)/groute/rop_top.odb
	$(call top_stage,route,flow/top/route.tcl,$(TOP_DIR)/groute/rop_top.odb,tools/top_route.tcl)

$(TOP_DIR)/hold_eco/rop_top.odb: $(TOP_HOLD_ECO_SUM) | $(TOP_DIR)/route/rop_top.odb
	$(call top_stage,hold_eco,flow/top/hold_eco.tcl,$(TOP_DIR)/route/rop_top.odb,tools/top_route.tcl,TOP_HOLD_ECO=$(TOP_HOLD_ECO))

$(TOP_DIR)/final/rop_top.odb: $(TOP_FINAL_SUM) | $(TOP_FINAL_FROM)
	$(call top_stage,final,flow/top/final.tcl,$(TOP_FINAL_FROM),tools/top_route.tcl)

# ----------------------------------------------------------------------------
# Merged GDS and picture of the routed top
# ----------------------------------------------------------------------------
# The slice's GDS joins the merge once the slice is routed, and until then
# the slice stays an empty cell. Its register files have no layout and are
# empty cells inside it.
ASAP7_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_CELL_LEFS  := $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
TOP_CELL_GDS   := $(foreach vt,L R SL,$(ASAP7_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
SLICE_GDS      := $(BUILD)/rop_slice/final/rop_slice.gds
TOP_GDS_SUM    := $(call top_stamp,gds,scripts/def_to_gds.py $(TOP_DIR)/final/rop_top.odb $(SLICE_LEF) $(wildcard $(SLICE_GDS)))

$(TOP_DIR)/final/rop_top.gds: $(TOP_GDS_SUM)
	@rm -f $@
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/def_to_gds.py $(TOP_DIR)/final/rop_top.def $@ \
	  --lyt $(ASAP7_PLATFORM)/KLayout/asap7.lyt $(if $(wildcard $(SLICE_GDS)),,--allow-empty rop_slice) \
	  --lef $(TOP_CELL_LEFS) $(abspath $(SLICE_LEF)) --gds $(TOP_CELL_GDS) $(wildcard $(SLICE_GDS)) \
	  > $(TOP_DIR)/final/gds.log 2>&1 \
	  || { rm -f $@; tail -20 $(TOP_DIR)/final/gds.log; exit 1; }; \
	echo "gds $$(( $$(date +%s) - start )) s" | tee $(TOP_DIR)/final/gds_runtime
	@tail -1 $(TOP_DIR)/final/gds.log

TOP_LAYOUT_PICTURE_SUM := $(call top_stamp,layout_picture,scripts/layout_picture.tcl $(TOP_DIR)/final/rop_top.odb $(SLICE_LEF))

$(TOP_LAYOUT_PICTURE): $(TOP_LAYOUT_PICTURE_SUM)
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS=$(abspath $(SLICE_LEF)) PICTURE_WIDTH=520 \
	PICTURE_DEF=$(abspath $(TOP_DIR)/final/rop_top.def) PICTURE_PNG=$(abspath $@) \
	$(OPENROAD) -no_splash -threads $(THREADS) -exit scripts/layout_picture.tcl > $(TOP_DIR)/final/picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/final/picture.log; exit 1; }
	@test -s $@

# ----------------------------------------------------------------------------
# Sign-off of the routed top
# ----------------------------------------------------------------------------
top-timing: $(TOP_DIR)/final/rop_top.odb
	signoff run $(TOP_CONFIG) --only timing --out $(BUILD)/signoff/top_timing -j $(THREADS)

top-layout: $(TOP_DIR)/final/rop_top.gds
	signoff run $(TOP_CONFIG) --only layout --out $(BUILD)/signoff/top_layout -j $(THREADS)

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

# The same on the routed top, against the slices' mean clock arrival.
TOP_ROUTED_BUDGETS_SUM := $(call top_stamp,routed_budgets,$(TOP_ROUTE_INPUTS) flow/top/budgets.tcl $(TOP_DIR)/final/rop_top.odb)

$(TOP_DIR)/final/budgets.rpt: $(TOP_ROUTED_BUDGETS_SUM)
	BUDGETS_ROUTED=1 STAGE_OUT=$(TOP_DIR)/final STAGE_SDC=$(TOP_SDC) STAGE_SHIFT_SDC=$(TOP_SHIFT_SDC) \
	STAGE_IN=$(TOP_DIR)/final/rop_top.odb SLICE_LEF=$(SLICE_LEF) SLICE_LIB=$(SLICE_LIB_SS) \
	SLICE_LIB_FAST=$(SLICE_LIB_FF) SLICE_LATENCY=$(SLICE_LATENCY) \
	$(LAYPNR) -threads $(THREADS) -exit flow/top/budgets.tcl > $(TOP_DIR)/final/budgets.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/final/budgets.log; exit 1; }
	@cat $@

top-routed-budgets: $(TOP_DIR)/final/budgets.rpt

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
TOP_EARLY_FLAGS ?=

top-early: $(TOP_DIR)/place/rop_top.odb
	signoff run $(TOP_CONFIG) $(TOP_EARLY_FLAGS) --early $(TOP_DIR)/place/rop_top.def -j $(THREADS) \
	  --out $(TOP_DIR)/early

ci-top: top-early

# ----------------------------------------------------------------------------
# Bump feed points for the sign-off grid analysis
# ----------------------------------------------------------------------------
# The grid stage writes the points where the bumps feed the M9 straps. The
# sign-off configuration includes a committed copy, which must equal the
# points of the grid that was built: top-power-sources renews the copy and
# top-power-sources-check fails on a copy that differs.
TOP_POWER_SOURCES ?= signoff/rop_top_power.toml
TOP_POWER_TARGET  ?= top-power-sources

define top_power_sources_text
	@{ echo "# ----------------------------------------------------------------------------"; \
	   echo "# $(notdir $(TOP_POWER_SOURCES)) : bump feed points of the top grid"; \
	   echo "# ----------------------------------------------------------------------------"; \
	   echo "# Generated by 'make $(TOP_POWER_TARGET)' from the grid stage (flow/top/pdn.tcl)."; \
	   echo "[power]"; \
	   cat $(TOP_DIR)/pdn/sources.toml; } > $(1)
endef

.PHONY: top-power-sources top-power-sources-check
top-power-sources: $(TOP_DIR)/pdn/rop_top.odb
	$(call top_power_sources_text,$(TOP_POWER_SOURCES))

top-power-sources-check: $(TOP_DIR)/pdn/rop_top.odb
	$(call top_power_sources_text,$(TOP_DIR)/pdn/power_sources.toml)
	@cmp -s $(TOP_DIR)/pdn/power_sources.toml $(TOP_POWER_SOURCES) \
	  || { echo "FAIL  $(TOP_POWER_SOURCES) differs from the grid's feed points: run make $(TOP_POWER_TARGET)"; exit 1; }
	@echo "PASS  $(TOP_POWER_SOURCES) equals the grid's feed points"
