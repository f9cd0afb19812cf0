# ----------------------------------------------------------------------------
# flow.mk : slice flow rules, gatesyn, laypnr and eqcheck
# ----------------------------------------------------------------------------
# Each stage runs again only when the content of its inputs changes. The
# checkout is laid anew with new dates while build/ stays, so every stage
# depends on a file of input hashes that is rewritten only when a hash moves.

SLICE          ?= rop_slice
SLICE_BUILD    ?= $(BUILD)/$(SLICE)
SLICE_FLOW     := flow/slice
SLICE_SDC      := constraints/$(SLICE)_func.sdc
SLICE_SHIFT    := constraints/$(SLICE)_shift.sdc
SLICE_DESIGN   := designs/$(SLICE).json
SLICE_PYTHON   ?= python3
SLICE_RTL      ?= $(shell $(SLICE_PYTHON) -c 'import json, sys; \
                    print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN))
SLICE_THREADS  ?= $(or $(THREADS),4)

export FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIBS     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLICE_LIBERTY  := $(addprefix $(ASAP7_LIBS)/, \
                    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
                    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
                    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
                    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
                    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
                    fakeregfile_64x64.lib fakeregfile_128x64.lib)

slice_empty    :=
slice_space    := $(slice_empty) $(slice_empty)
slice_comma    := ,

GATESYN_VERSION := $(shell gatesyn --version 2>/dev/null)
LAYPNR_VERSION  := $(shell laypnr --version 2>/dev/null)
EQCHECK_VERSION := $(shell eqcheck --version 2>/dev/null)

.PHONY: slice-synth slice-floorplan slice-taps slice-grid slice-pins slice-scan slice-place \
        slice-cts slice-groute slice-route slice-final slice-gds slice-final-equivalence \
        slice-equivalence slice-check slice-early ci-slice slice-stamps-force

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# $(call content_stamp,files,words): the hash list of the files and the words
# replaces the stamp only if it differs, so the stamp keeps its old date.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

slice-stamps-force:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SLICE_NETLIST := $(SLICE_BUILD)/synth/$(SLICE).v

$(SLICE_BUILD)/synth/inputs.sha256: slice-stamps-force
	$(call content_stamp,$(SLICE_RTL) $(SLICE_SDC) tools/synth.tcl,$(GATESYN_VERSION))

$(SLICE_NETLIST): $(SLICE_BUILD)/synth/inputs.sha256
	@rm -f $@
	@start=$$(date +%s); \
	gatesyn tools/synth.tcl top=$(SLICE) out=$(@D) sdc=$(SLICE_SDC) \
	  rtl="$(SLICE_RTL)" threads=$(SLICE_THREADS) > $(@D)/synth.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(@D)/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" | tee $(@D)/runtime.txt
	@grep -h "\[FLOW-040\]" $(@D)/synth.log
	@if grep "SDC-002" $(@D)/synth.log; then rm -f $@; exit 1; fi

slice-synth: $(SLICE_NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# $(call layout_stage,stage,script,input database or netlist,further inputs)
# A speed grade names its own settings in SLICE_GRADE (flow/slice/settings.tcl).
SLICE_GRADE  ?=
SLICE_COMMON := $(SLICE_FLOW)/settings.tcl $(SLICE_FLOW)/open.tcl tools/worst_paths.tcl $(SLICE_SDC) \
                $(SLICE_SHIFT) $(SLICE_GRADE)

define layout_stage
$(SLICE_BUILD)/$(1)/inputs.sha256: slice-stamps-force $(3)
	$$(call content_stamp,$(SLICE_COMMON) $(SLICE_FLOW)/$(2).tcl $(3) $(4),$(LAYPNR_VERSION))

$(SLICE_BUILD)/$(1)/$(SLICE).odb: $(SLICE_BUILD)/$(1)/inputs.sha256
	@rm -f $$@
	@start=$$$$(date +%s); \
	STAGE_OUT=$$(@D) STAGE_SDC=$(SLICE_SDC) STAGE_SHIFT_SDC=$(SLICE_SHIFT) \
	  $(if $(SLICE_GRADE),SLICE_GRADE="$(SLICE_GRADE)") \
	  $(if $(filter %.v,$(3)),STAGE_NETLIST=$(3),STAGE_IN=$(3)) \
	  laypnr -threads $(SLICE_THREADS) -exit $(SLICE_FLOW)/$(2).tcl > $$(@D)/$(1).log 2>&1 \
	  || { rm -f $$@; tail -n 30 $$(@D)/$(1).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" | tee $$(@D)/runtime.txt

slice-$(1): $(SLICE_BUILD)/$(1)/$(SLICE).odb
endef

$(eval $(call layout_stage,floorplan,floorplan,$(SLICE_NETLIST),$(SLICE_FLOW)/hold_room.tcl))
$(eval $(call layout_stage,taps,taps,$(SLICE_BUILD)/floorplan/$(SLICE).odb))
$(eval $(call layout_stage,grid,grid,$(SLICE_BUILD)/taps/$(SLICE).odb))
$(eval $(call layout_stage,pins,pins,$(SLICE_BUILD)/grid/$(SLICE).odb))
$(eval $(call layout_stage,scan,scan,$(SLICE_BUILD)/pins/$(SLICE).odb))
$(eval $(call layout_stage,place,place,$(SLICE_BUILD)/scan/$(SLICE).odb,$(SLICE_FLOW)/stitch.tcl))

$(eval $(call layout_stage,cts,cts,$(SLICE_BUILD)/place/$(SLICE).odb))
$(eval $(call layout_stage,groute,groute,$(SLICE_BUILD)/cts/$(SLICE).odb))
$(eval $(call layout_stage,route,route,$(SLICE_BUILD)/groute/$(SLICE).odb))
$(eval $(call layout_stage,final,final,$(SLICE_BUILD)/route/$(SLICE).odb))

SLICE_PLACED_DEF := $(SLICE_BUILD)/place/$(SLICE).def
SLICE_PLACED_V   := $(SLICE_BUILD)/place/$(SLICE).v

$(SLICE_PLACED_DEF) $(SLICE_PLACED_V): $(SLICE_BUILD)/place/$(SLICE).odb ;

# ----------------------------------------------------------------------------
# GDS and picture of the routed slice
# ----------------------------------------------------------------------------
# KLayout merges the cells' layouts into the routed DEF. The register files
# have no layout and stay empty cells, which sign-off takes as black boxes.
SLICE_FINAL    := $(SLICE_BUILD)/final
SLICE_GDS      := $(SLICE_FINAL)/$(SLICE).gds
SLICE_PICTURE  := runs/$(SLICE)_layout.png
PICTURE_PIXELS ?= 420
ASAP7_DIR      := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS     := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                  $(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
SLICE_CELL_GDS := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds
PYTHON_EXE     ?= python3

$(SLICE_FINAL)/$(SLICE).def $(SLICE_FINAL)/$(SLICE).v: $(SLICE_FINAL)/$(SLICE).odb ;

$(SLICE_FINAL)/gds.sha256: slice-stamps-force $(SLICE_FINAL)/$(SLICE).def
	$(call content_stamp,$(SLICE_FINAL)/$(SLICE).def scripts/def_to_gds.py,$(SLICE_LEFS) $(SLICE_CELL_GDS))

$(SLICE_GDS): $(SLICE_FINAL)/gds.sha256
	@rm -f $@
	@start=$$(date +%s); \
	$(PYTHON_EXE) scripts/def_to_gds.py --lyt $(ASAP7_DIR)/KLayout/asap7.lyt --lef $(SLICE_LEFS) \
	  --gds $(SLICE_CELL_GDS) --allow-empty 'fakeregfile_.*' $(SLICE_FINAL)/$(SLICE).def $@ \
	  > $(SLICE_FINAL)/gds.log 2>&1 || { rm -f $@; tail -n 20 $(SLICE_FINAL)/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s" | tee -a $(SLICE_FINAL)/runtime.txt
	@cat $(SLICE_FINAL)/gds.log

$(SLICE_FINAL)/picture.sha256: slice-stamps-force $(SLICE_FINAL)/$(SLICE).def
	$(call content_stamp,$(SLICE_FINAL)/$(SLICE).def scripts/layout_picture.tcl,$(PICTURE_PIXELS))

$(SLICE_PICTURE): $(SLICE_FINAL)/picture.sha256
	@QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(ASAP7_DIR)/lef/fakeregfile_64x64.lef $(ASAP7_DIR)/lef/fakeregfile_128x64.lef" \
	  PICTURE_DEF=$(SLICE_FINAL)/$(SLICE).def PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(PICTURE_PIXELS) \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(SLICE_FINAL)/picture.log 2>&1 \
	  || { tail -n 20 $(SLICE_FINAL)/picture.log; exit 1; }
	@size=$$(stat -c %s $@); echo "$@: $$size bytes"; \
	if [ $$size -ge 300000 ]; then echo "$@ is over 300 kB"; rm -f $@; exit 1; fi

# ----------------------------------------------------------------------------
# Equivalence of the placed and routed netlists with the RTL
# ----------------------------------------------------------------------------
# eqcheck refuses paths through links, and build/ is one, so the job runs in
# the resolved folder with its inputs one folder below. Scan outputs leave
# both sides, since the chains are stitched after synthesis.
# $(call equivalence,folder,netlist,RTL files,synthesis folder)
define equivalence
$(1)/inputs.sha256: slice-stamps-force $(2) $(4)/$(SLICE).v
	$$(call content_stamp,$(3) $(2) $(4)/$(SLICE).v \
	  tools/eqcheck/$(SLICE).yaml tools/eqcheck/strip_ports.py,$(GATESYN_VERSION) $(EQCHECK_VERSION))

$(1)/passed: $(1)/inputs.sha256
	@rm -rf $$@ $$(@D)/in && mkdir -p $$(@D)/in
	@gatesyn ref --top $(SLICE) $(addprefix --lib ,$(SLICE_LIBERTY)) --remove-port scan_out \
	  --findings $$(@D)/in/findings.txt -o $$(@D)/in/reference.v $(3) > $$(@D)/reference.log 2>&1 \
	  || { tail -n 20 $$(@D)/reference.log; exit 1; }
	@$(SLICE_PYTHON) tools/eqcheck/strip_ports.py $(2) $(SLICE) scan_out > $$(@D)/in/$(SLICE).v
	@cp -r $(4)/stages $$(@D)/in/stages
	@sed "s|@LIBERTY@|$(subst $(slice_space),$(slice_comma)$(slice_space),$(patsubst %,'%',$(SLICE_LIBERTY)))|" \
	  tools/eqcheck/$(SLICE).yaml > $$(@D)/job.yaml
	@start=$$$$(date +%s); \
	cd "$$$$(readlink -f $$(@D))"; status=0; eqcheck --config job.yaml > run.log 2>&1 || status=$$$$?; \
	echo "eqcheck: exit $$$$status, $$$$(( $$$$(date +%s) - start )) s" | tee runtime.txt; \
	grep -h "Verdict" run.log || tail -n 20 run.log; \
	if [ $$$$status -ne 0 ]; then exit 1; fi; touch passed
endef

SLICE_EQ       := $(SLICE_BUILD)/equivalence
SLICE_FINAL_EQ := $(SLICE_BUILD)/final_equivalence
$(eval $(call equivalence,$(SLICE_EQ),$(SLICE_PLACED_V),$(SLICE_RTL),$(SLICE_BUILD)/synth))
$(eval $(call equivalence,$(SLICE_FINAL_EQ),$(SLICE_FINAL)/$(SLICE).v,$(SLICE_RTL),$(SLICE_BUILD)/synth))

slice-equivalence: $(SLICE_EQ)/passed
slice-final-equivalence: $(SLICE_FINAL_EQ)/passed

# ----------------------------------------------------------------------------
# Routed slice, GDS, picture and proof
# ----------------------------------------------------------------------------
slice-gds: $(SLICE_GDS) $(SLICE_PICTURE) $(SLICE_FINAL_EQ)/passed

# ----------------------------------------------------------------------------
# Floorplan and scan check
# ----------------------------------------------------------------------------
# The check runs on the placed DEF, then once on a DEF with planted faults,
# where it must fail and name each of them.
SLICE_CHECK := $(SLICE_BUILD)/check

slice-check: $(SLICE_PLACED_DEF)
	@mkdir -p $(SLICE_CHECK)
	@status=0; CHECK_DEF=$(SLICE_PLACED_DEF) CHECK_NETLIST=$(SLICE_NETLIST) \
	  laypnr -threads $(SLICE_THREADS) -exit scripts/check_floorplan.tcl > $(SLICE_CHECK)/placed.log 2>&1 \
	  || status=$$?; grep -h "^PASS\|^FAIL\|^check_floorplan" $(SLICE_CHECK)/placed.log; \
	  [ $$status -eq 0 ] || { tail -n 5 $(SLICE_CHECK)/placed.log; exit 1; }
	@faults=$$($(SLICE_PYTHON) tests/cases/make_bad_slice_def.py $(SLICE_PLACED_DEF) $(SLICE_CHECK)/bad.def) || exit 1; \
	status=0; CHECK_DEF=$(SLICE_CHECK)/bad.def CHECK_NETLIST=$(SLICE_NETLIST) \
	  laypnr -threads $(SLICE_THREADS) -exit scripts/check_floorplan.tcl > $(SLICE_CHECK)/bad.log 2>&1 \
	  || status=$$?; \
	  if [ $$status -ne 1 ]; then echo "check on the faulty DEF: exit $$status, expected 1"; exit 1; fi; \
	  for fault in $$faults; do \
	    grep -q "^FAIL  $$fault " $(SLICE_CHECK)/bad.log || { echo "check missed $$fault"; exit 1; }; \
	  done; \
	  echo "check on the faulty DEF failed as planted: $$faults"

# ----------------------------------------------------------------------------
# Early sign-off on the placed DEF
# ----------------------------------------------------------------------------
SLICE_CONFIG ?= signoff/$(SLICE).toml

slice-early: $(SLICE_PLACED_DEF)
	signoff run $(SLICE_CONFIG) --early $(SLICE_PLACED_DEF) -j $(SLICE_THREADS) \
	  --out $(SLICE_BUILD)/early

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci-slice:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory slice-place && \
	$(MAKE) --no-print-directory slice-check && \
	$(MAKE) --no-print-directory slice-equivalence && \
	$(MAKE) --no-print-directory slice-early || status=$$?; \
	echo "ci-slice: exit $$status in $$(( $$(date +%s) - start )) s"; exit $$status
