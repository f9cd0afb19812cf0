# ----------------------------------------------------------------------------
# eco.mk : release 1.2 ECO on the routed slice, gatesyn, laypnr and eqcheck
# ----------------------------------------------------------------------------
# The ECO starts from release 1.1's routed slice, which make rebuilds from
# the frozen sources, and writes every slice view again under
# build/rop_slice_eco1. Each stage reruns only when its inputs' content
# changes, as in flow.mk.

ECO1_DIR       := $(BUILD)/rop_slice_eco1
ECO1_FLOW      := flow/slice_eco
ECO1_RTL        = $(shell $(SLICE_PYTHON) -c 'import json, sys; \
                    print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/rop_slice_eco1.json)
ECO1_BASE      := $(BUILD)/rop_slice
ECO1_BASE_DB   := $(ECO1_BASE)/final/rop_slice.odb
ECO1_BASE_V    := $(ECO1_BASE)/final/rop_slice.v
ECO1_BASE_REGS := $(ECO1_BASE)/synth/rop_slice.registers.tsv
ECO1_BASE_CHAINS := $(ECO1_BASE)/place/scan_chains.txt
ECO1_THREADS   ?= $(or $(THREADS),4)

.PHONY: slice-eco1 slice-eco1-synth slice-eco1-edit slice-eco1-route slice-eco1-final slice-eco1-abstract \
        slice-eco1-equivalence

# ----------------------------------------------------------------------------
# Synthesis of the release 1.2 RTL
# ----------------------------------------------------------------------------
# The reference for every proof and for sign-off's equivalence check. Its
# operators are built as in release 1.1's synthesis, so that the multipliers
# that the ECO keeps pair with those of this netlist. With the factor select
# kept as a module of its own, they were built otherwise, and sign-off's
# equivalence check left 160 product bits undecided.
$(ECO1_DIR)/synth/inputs.sha256: slice-stamps-force $(ECO1_SRC)/applied $(SLICE_NETLIST)
	$(call content_stamp,$(ECO1_RTL) $(SLICE_SDC) tools/synth.tcl $(SLICE_BUILD)/synth/choices.txt,$(GATESYN_VERSION))

$(ECO1_DIR)/synth/rop_slice.v: $(ECO1_DIR)/synth/inputs.sha256
	@rm -f $@
	@gatesyn tools/synth.tcl top=rop_slice out=$(@D) sdc=$(SLICE_SDC) rtl="$(ECO1_RTL)" \
	  like=$(SLICE_BUILD)/synth/choices.txt threads=$(ECO1_THREADS) > $(@D)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^registers" $(@D)/results.rpt
	@if grep "SDC-002" $(@D)/synth.log; then rm -f $@; exit 1; fi

slice-eco1-synth: $(ECO1_DIR)/synth/rop_slice.v

# ----------------------------------------------------------------------------
# Cut and patch
# ----------------------------------------------------------------------------
# The cut nets are found in release 1.1's routed netlist, and the patch is
# synthesized alone against them.
ECO1_LIBS := $(filter-out %fakeregfile_64x64.lib %fakeregfile_128x64.lib,$(SLICE_LIBERTY))

$(ECO1_DIR)/cut/inputs.sha256: slice-stamps-force $(ECO1_BASE_V)
	$(call content_stamp,$(ECO1_BASE_V) $(ECO1_BASE_REGS) $(ECO1_FLOW)/find_cut.py $(ECO1_FLOW)/netlist_sim.py,)

$(ECO1_DIR)/cut/cut.tsv: $(ECO1_DIR)/cut/inputs.sha256
	@rm -f $@
	$(SLICE_PYTHON) $(ECO1_FLOW)/find_cut.py --netlist $(ECO1_BASE_V) --registers $(ECO1_BASE_REGS) \
	  --lib $(ECO1_LIBS) --out $@ | tee $(@D)/find_cut.log

$(ECO1_DIR)/patch/inputs.sha256: slice-stamps-force $(ECO1_DIR)/cut/cut.tsv
	$(call content_stamp,$(ECO1_DIR)/cut/cut.tsv.parameter $(ECO1_FLOW)/rop_constant_patch.sv \
	  $(ECO1_FLOW)/rop_constant_patch.sdc tools/synth.tcl,$(GATESYN_VERSION))

$(ECO1_DIR)/patch/rop_constant_patch.v: $(ECO1_DIR)/patch/inputs.sha256
	@rm -f $@
	@gatesyn tools/synth.tcl top=rop_constant_patch out=$(@D) sdc=$(ECO1_FLOW)/rop_constant_patch.sdc \
	  rtl=$(ECO1_FLOW)/rop_constant_patch.sv "parameters=FACTOR_INVERTED=$$(cat $(ECO1_DIR)/cut/cut.tsv.parameter)" \
	  threads=$(ECO1_THREADS) > $(@D)/synth.log 2>&1 || { rm -f $@; tail -n 30 $(@D)/synth.log; exit 1; }
	@grep -h "^cells\|^registers" $(@D)/results.rpt
	@if grep "SDC-002" $(@D)/synth.log; then rm -f $@; exit 1; fi

$(ECO1_DIR)/patch/edits.tcl: $(ECO1_DIR)/patch/rop_constant_patch.v $(ECO1_DIR)/synth/rop_slice.v \
                             $(ECO1_FLOW)/patch_edits.py
	$(SLICE_PYTHON) $(ECO1_FLOW)/patch_edits.py --patch $< --cut $(ECO1_DIR)/cut/cut.tsv \
	  --registers $(ECO1_DIR)/synth/rop_slice.registers.tsv --out $@

# ----------------------------------------------------------------------------
# ECO round on the routed database
# ----------------------------------------------------------------------------
# $(call eco1_stage,stage,script,input database,further inputs,environment)
define eco1_stage
$(ECO1_DIR)/$(1)/inputs.sha256: slice-stamps-force $(3) $(4)
	$$(call content_stamp,$(SLICE_COMMON) $(2) $(3) $(4),$(LAYPNR_VERSION))

$(ECO1_DIR)/$(1)/rop_slice.odb: $(ECO1_DIR)/$(1)/inputs.sha256
	@rm -f $$@
	@start=$$$$(date +%s); \
	STAGE_OUT=$$(@D) STAGE_SDC=$(SLICE_SDC) STAGE_SHIFT_SDC=$(SLICE_SHIFT) STAGE_IN=$(3) $(5) \
	  laypnr -threads $(ECO1_THREADS) -exit $(2) > $$(@D)/$(1).log 2>&1 \
	  || { rm -f $$@; tail -n 30 $$(@D)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/runtime.txt

slice-eco1-$(1): $(ECO1_DIR)/$(1)/rop_slice.odb
endef

$(eval $(call eco1_stage,edit,$(ECO1_FLOW)/edit.tcl,$(ECO1_BASE_DB),$(ECO1_DIR)/patch/edits.tcl $(ECO1_BASE_CHAINS) \
  $(ECO1_FLOW)/restitch.tcl,ECO_EDITS=$(ECO1_DIR)/patch/edits.tcl ECO_CHAINS=$(ECO1_BASE_CHAINS)))
$(eval $(call eco1_stage,route,$(ECO1_FLOW)/route.tcl,$(ECO1_DIR)/edit/rop_slice.odb))
$(eval $(call eco1_stage,final,$(SLICE_FLOW)/final.tcl,$(ECO1_DIR)/route/rop_slice.odb))

$(ECO1_DIR)/final/rop_slice.def $(ECO1_DIR)/final/rop_slice.v $(ECO1_DIR)/final/rop_slice.spef: \
  $(ECO1_DIR)/final/rop_slice.odb ;

$(ECO1_DIR)/final/scan_chains.txt: $(ECO1_DIR)/edit/rop_slice.odb
	@cp $(ECO1_DIR)/edit/scan_chains.txt $@

# ----------------------------------------------------------------------------
# GDS, abstract and proof
# ----------------------------------------------------------------------------
$(ECO1_DIR)/final/gds.sha256: slice-stamps-force $(ECO1_DIR)/final/rop_slice.def
	$(call content_stamp,$(ECO1_DIR)/final/rop_slice.def scripts/def_to_gds.py,$(SLICE_LEFS) $(SLICE_CELL_GDS))

$(ECO1_DIR)/final/rop_slice.gds: $(ECO1_DIR)/final/gds.sha256
	@rm -f $@
	@$(PYTHON_EXE) scripts/def_to_gds.py --lyt $(ASAP7_DIR)/KLayout/asap7.lyt --lef $(SLICE_LEFS) \
	  --gds $(SLICE_CELL_GDS) --allow-empty 'fakeregfile_.*' $(ECO1_DIR)/final/rop_slice.def $@ \
	  > $(ECO1_DIR)/final/gds.log 2>&1 || { rm -f $@; tail -n 20 $(ECO1_DIR)/final/gds.log; exit 1; }
	@tail -n 1 $(ECO1_DIR)/final/gds.log

# The views are written as release 1.1's are, by the same script.
slice-eco1-abstract: $(ECO1_DIR)/final/rop_slice.odb
	@$(MAKE) --no-print-directory slice-abstract SLICE_ABSTRACT_FROM=$(ECO1_DIR)/final/rop_slice.odb \
	  SLICE_ABSTRACT_TREE=1 SLICE_ABSTRACT_DIR=$(ECO1_DIR)/abstract TOP_STAMPS=$(ECO1_DIR)/stamps

ECO1_FINAL_EQ := $(ECO1_DIR)/final_equivalence
$(eval $(call equivalence,$(ECO1_FINAL_EQ),$(ECO1_DIR)/final/rop_slice.v,$(ECO1_RTL),$(ECO1_DIR)/synth))

slice-eco1-equivalence: $(ECO1_FINAL_EQ)/passed

slice-eco1: $(ECO1_DIR)/final/rop_slice.gds $(ECO1_DIR)/final/scan_chains.txt slice-eco1-abstract \
            $(ECO1_FINAL_EQ)/passed

# ----------------------------------------------------------------------------
# Picture of the ECO'd slice
# ----------------------------------------------------------------------------
ECO1_PICTURE := runs/rop_slice_eco1_layout.png

$(ECO1_DIR)/final/picture.sha256: slice-stamps-force $(ECO1_DIR)/final/rop_slice.def
	$(call content_stamp,$(ECO1_DIR)/final/rop_slice.def scripts/layout_picture.tcl,$(PICTURE_PIXELS))

$(ECO1_PICTURE): $(ECO1_DIR)/final/picture.sha256
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef" \
	  PICTURE_DEF=$(ECO1_DIR)/final/rop_slice.def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(PICTURE_PIXELS) \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(ECO1_DIR)/final/picture.log 2>&1 \
	  || { tail -n 20 $(ECO1_DIR)/final/picture.log; exit 1; }
	@size=$$(stat -c %s $@); echo "$@: $$size bytes"; \
	if [ $$size -ge 300000 ]; then echo "$@ is over 300 kB"; rm -f $@; exit 1; fi

slice-eco1: $(ECO1_PICTURE)
