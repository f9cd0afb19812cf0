# ----------------------------------------------------------------------------
# flat.mk : flat timing of rop_top with its slices
# ----------------------------------------------------------------------------
# The run reads the final netlists and parasitics of both levels as they
# stand and never builds them, since the flows may be running beside it.

BUILD              ?= build
LAYPNR             ?= laypnr
FLAT_DIR           := $(BUILD)/flat
FLAT_CASES         := $(FLAT_DIR)/selftest
FLAT_THREADS       ?= 4
FLAT_CORNERS       := SS FF
FLAT_SLICES        := $(addprefix u_slice_,0 1 2 3 4 5 6 7)
FLAT_PORT_GROUPS   ?= sh_* disp_* flush_* done_* rst_n ring_* scan_*
FLAT_WINDOW_PORT   ?=
FLAT_TOP_NETLIST   ?= $(BUILD)/rop_top/final/rop_top.v
FLAT_TOP_SPEF      ?= $(BUILD)/rop_top/final/rop_top.spef
FLAT_SLICE_NETLIST ?= $(BUILD)/rop_slice/final/rop_slice.v
FLAT_SLICE_SPEF    ?= $(BUILD)/rop_slice/final/rop_slice.spef
FLAT_FUNC_SDC      ?= constraints/rop_top_func.sdc
FLAT_SHIFT_SDC     ?= constraints/rop_top_shift.sdc
FLAT_INPUTS         = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF) \
                      $(FLAT_FUNC_SDC) $(FLAT_SHIFT_SDC) flow/flat/timing.tcl

.PHONY: flat-timing flat-timing-selftest

# $(call flat_run,corner,folder,top SPEF,slice SPEF,slice instances[,port groups[,window port]])
flat_run = mkdir -p $(2) && \
  FLAT_CORNER=$(1) FLAT_OUT=$(2) FLAT_SLICES="$(5)" FLAT_PORT_GROUPS="$(or $(6),$(FLAT_PORT_GROUPS))" \
  FLAT_WINDOW_PORT="$(or $(7),$(FLAT_WINDOW_PORT))" \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(3) \
  FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(4) \
  FLAT_FUNC_SDC=$(FLAT_FUNC_SDC) FLAT_SHIFT_SDC=$(FLAT_SHIFT_SDC) \
  $(LAYPNR) -threads $(FLAT_THREADS) -exit flow/flat/timing.tcl > $(2)/log 2>&1

# ----------------------------------------------------------------------------
# Both corners
# ----------------------------------------------------------------------------
# Each corner runs in a session of its own, because a session with both
# corners loaded mixes their clock latencies. The two run side by side. The
# target keeps the worst exit code: 1 for negative slack, 2 for a run that
# could not read or annotate the design. The inputs' checksums are kept with
# the figures, and a build that rewrites an input during the run fails it.
# Each corner's table of slice ports is copied to ports_CORNER.txt, and the
# summary names the commit that the run started from.
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@start=$$(date +%s); runs=""; \
	commit="$$(git rev-parse --short HEAD 2>/dev/null || echo unknown)"; \
	git status --porcelain -- $(FLAT_FUNC_SDC) $(FLAT_SHIFT_SDC) flow/flat 2>/dev/null | grep -q . \
	  && commit="$$commit with local changes to the flat script or the constraints"; \
	sha256sum $(FLAT_INPUTS) > $(FLAT_DIR)/inputs.sha256 || true; \
	for corner in $(FLAT_CORNERS); do \
	  rm -f $(FLAT_DIR)/$$corner/summary.txt $(FLAT_DIR)/$$corner/ports.txt $(FLAT_DIR)/ports_$$corner.txt; \
	  ( $(call flat_run,$$corner,$(FLAT_DIR)/$$corner,$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF),$(FLAT_SLICES)) ) & \
	  runs="$$runs $$!"; \
	done; \
	status=0; \
	for run in $$runs; do wait $$run || { code=$$?; [ $$code -le $$status ] || status=$$code; }; done; \
	for corner in $(FLAT_CORNERS); do \
	  if [ -s $(FLAT_DIR)/$$corner/ports.txt ]; then cp $(FLAT_DIR)/$$corner/ports.txt $(FLAT_DIR)/ports_$$corner.txt; fi; \
	done; \
	{ \
	  for corner in $(FLAT_CORNERS); do \
	    if [ -s $(FLAT_DIR)/$$corner/summary.txt ]; then cat $(FLAT_DIR)/$$corner/summary.txt; echo; fi; \
	  done; \
	  grep -h "^PASS flat\|^FAIL flat" $(foreach corner,$(FLAT_CORNERS),$(FLAT_DIR)/$(corner)/log) || true; \
	  sha256sum --check --quiet $(FLAT_DIR)/inputs.sha256 2>&1 \
	    || { echo "FAIL flat: an input changed during the run"; status=2; }; \
	  echo; cat $(FLAT_DIR)/inputs.sha256; \
	  echo "commit $$commit"; \
	  echo "flat timing: exit $$status, $$(( $$(date +%s) - start )) s"; \
	} > $(FLAT_DIR)/summary.txt; \
	cat $(FLAT_DIR)/summary.txt; \
	exit $$status

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case must end with exit 2 and name its fault: an absent top SPEF, a
# slice instance that does not exist, a slice SPEF cut to half its nets, and
# a port group that names no slice pin, and a window port that names no
# port of the top.
# $(call flat_expect_stop,name,text of the FAIL line,top SPEF,slice SPEF,slice instances[,port groups[,window port]])
define flat_expect_stop
	@status=0; $(call flat_run,SS,$(FLAT_CASES)/$(1),$(3),$(4),$(5),$(6),$(7)) || status=$$?; \
	if [ $$status -ne 2 ]; then \
	  echo "selftest $(1): exit $$status, expected 2"; tail -n 5 $(FLAT_CASES)/$(1)/log; exit 1; \
	fi; \
	grep -h "^FAIL flat .*$(2)" $(FLAT_CASES)/$(1)/log | cut -c 1-160 \
	  || { echo "selftest $(1): exit 2 without a FAIL line on $(2)"; tail -n 3 $(FLAT_CASES)/$(1)/log; exit 1; }; \
	echo "selftest $(1): failed as it must"
endef

flat-timing-selftest:
	@mkdir -p $(FLAT_CASES)
	@test -s $(FLAT_SLICE_SPEF) || { echo "selftest: missing $(FLAT_SLICE_SPEF)"; exit 1; }
	@nets=$$(grep -c '^\*D_NET' $(FLAT_SLICE_SPEF)); \
	awk -v keep=$$(( nets / 2 )) '/^\*D_NET/ { count++ } count <= keep' $(FLAT_SLICE_SPEF) > $(FLAT_CASES)/rop_slice_half.spef
	$(call flat_expect_stop,missing_spef,missing or empty FLAT_TOP_SPEF,$(FLAT_CASES)/absent/rop_top.spef,$(FLAT_SLICE_SPEF),$(FLAT_SLICES))
	$(call flat_expect_stop,wrong_instance,no instance u_slice_8,$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF),$(filter-out u_slice_7,$(FLAT_SLICES)) u_slice_8)
	$(call flat_expect_stop,half_spef,without full parasitics,$(FLAT_TOP_SPEF),$(FLAT_CASES)/rop_slice_half.spef,$(FLAT_SLICES))
	$(call flat_expect_stop,renamed_port,port group shader_\* matches no pin,$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF),$(FLAT_SLICES),shader_* disp_*)
	$(call flat_expect_stop,window_port,FLAT_WINDOW_PORT l3_ready matches no port,$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF),$(FLAT_SLICES),,l3_ready)
