CHECKS_DIR := build/checks
STA := sta -no_splash -threads $(NUM_CORES) -exit
OPENROAD := openroad -no_splash -threads $(NUM_CORES) -exit
CHECK_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
check_libs = $(foreach vt,LVT RVT SLVT,\
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(CHECK_LIB_DIR)/fakeregfile_128x64.lib $(CHECK_LIB_DIR)/fakeregfile_64x64.lib

# final layouts and parasitics of both levels: the ECO'd slice of release 1.2 in release 1.1's top
SLICE_FINAL := build/qpc_slice_eco1/final
TOP_FINAL := build/qpc_top_eco1/final
SLICE_NETLIST ?= $(SLICE_FINAL)/qpc_slice.v
TOP_NETLIST ?= $(TOP_FINAL)/qpc_top.v
SLICE_SPEF_SS ?= build/signoff/qpc_slice_eco1/parasitics/SS.spef
SLICE_SPEF_FF ?= build/signoff/qpc_slice_eco1/parasitics/FF.spef
TOP_SPEF_SS ?= build/signoff/qpc_top_eco1/parasitics/SS.spef
TOP_SPEF_FF ?= build/signoff/qpc_top_eco1/parasitics/FF.spef
EXTRA_TCL ?=

CHECK_MODES := func shift capture
CHECK_CORNERS := SS FF

.PHONY: checks check-top-unchanged check-eco-credit-case check-flat-timing check-scan-shift check-fourstate check-window-depth check-clocks check-layout-targets check-handoff check-fail-cases

# make -k -j 2 checks runs two sessions at a time and reports every miss
checks: check-flat-timing check-scan-shift check-fourstate check-window-depth check-clocks check-layout-targets check-top-unchanged \
  check-eco-credit check-eco-compare check-eco-top-bench

# one session for each mode and corner
flat_session = MODE=$(1) CORNER=$(2) LIBS="$(call check_libs,$(2))" SDC=constraints/qpc_top.$(1).sdc \
  SLICE_NETLIST=$(SLICE_NETLIST) TOP_NETLIST=$(TOP_NETLIST) \
  SLICE_SPEF=$(SLICE_SPEF_$(2)) TOP_SPEF=$(TOP_SPEF_$(2)) EXTRA_TCL=$(EXTRA_TCL) REPORT_DIR=$(CHECKS_DIR)/$(3)/$(1)_$(2) \
  $(STA) checks/$(3).tcl > $(CHECKS_DIR)/$(3)/$(1)_$(2).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL|group|note)' $(CHECKS_DIR)/$(3)/$(1)_$(2).log; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS_DIR)/$(3)/$(1)_$(2).log; then \
    echo "FAIL $(1) $(2): the session ended early, $$(grep -m 1 '^Error' $(CHECKS_DIR)/$(3)/$(1)_$(2).log)"; fi; \
  test $$status -eq 0

FLAT_TIMING_RUNS := $(foreach mode,$(CHECK_MODES),$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/flat_timing/$(mode)_$(corner).ok))
CLOCK_RUNS := $(foreach mode,shift func,$(foreach corner,$(CHECK_CORNERS),$(CHECKS_DIR)/clock_targets/$(mode)_$(corner).ok))

check-flat-timing: $(FLAT_TIMING_RUNS)
check-clocks: $(CLOCK_RUNS)

$(CHECKS_DIR)/flat_timing/%.ok: FORCE
	@mkdir -p $(@D); rm -f $@
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),flat_timing) && touch $@

$(CHECKS_DIR)/clock_targets/%.ok: FORCE
	@mkdir -p $(@D); rm -f $@
	@$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),clock_targets) && touch $@

# scan shift through every chain of both levels' final netlists
check-scan-shift:
	@status=0; \
	python3 checks/scan_shift.py qpc_slice --netlist $(SLICE_NETLIST) --chains $(SLICE_FINAL)/scan_chains.txt \
	  --models models/fakeregfile_128x64.sv --work $(CHECKS_DIR)/scan_shift/qpc_slice || status=1; \
	python3 checks/scan_shift.py qpc_top --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST) --chains $(TOP_FINAL)/scan_chains.txt \
	  --models models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv --work $(CHECKS_DIR)/scan_shift/qpc_top || status=1; \
	exit $$status

# four-state run of the top's RTL from reset, with the slice files that the ECO patches
FOURSTATE_FILES ?= $(ECO1_SRC)/rtl/slice/qpc_slice.sv $(ECO1_SRC)/rtl/slice/qpc_slice_reset_sweep.sv
check-fourstate: eco-sources
	@tools/fourstate.sh $(FOURSTATE_FILES)

# the slice at window depth 6 against depth 8, every port on every cycle
check-window-depth:
	@tools/window_depth.sh 6

# layout targets of each level from its final DEF, slice first
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_DEF ?= $(SLICE_FINAL)/qpc_slice.def
TOP_DEF ?= $(TOP_FINAL)/qpc_top.def
SLICE_LEF ?= build/qpc_slice_eco1/views/qpc_slice.lef
SLICE_SYNTH ?= build/qpc_slice_eco1/synth/qpc_slice.v

# the top reads the slice's chain lengths and cell counts, so the slice runs first
layout_run = LEVEL=$(1) WORK=$(CHECKS_DIR)/layout_targets DEF=$(2) LEFS="$(CHECK_LEFS) $(3)" \
  SYNTH_NETLIST=$(if $(filter qpc_slice,$(1)),$(SLICE_SYNTH),build/$(1)/synth/$(1).v) \
  $(OPENROAD) checks/layout_targets.tcl > $(CHECKS_DIR)/layout_targets/$(1).log 2>&1 || status=1; \
  grep -E '^(PASS|FAIL|outline)' $(CHECKS_DIR)/layout_targets/$(1).log || { echo "FAIL $(1): no verdict, see $(CHECKS_DIR)/layout_targets/$(1).log"; status=1; }

check-layout-targets:
	@mkdir -p $(CHECKS_DIR)/layout_targets; rm -f $(CHECKS_DIR)/layout_targets/qpc_slice.*; status=0; \
	$(call layout_run,qpc_slice,$(SLICE_DEF),$(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef); \
	$(call layout_run,qpc_top,$(TOP_DEF),$(PLATFORM_LEF_DIR)/fakeregfile_64x64.lef $(SLICE_LEF)); \
	exit $$status

# release 1.2's top against release 1.1's: the same database, and the same stream but for the slices in it
TOP_DEF_BEFORE := build/qpc_top/results/asap7/qpc_top/eco/6_final.def
top_unchanged = klayout -b -r checks/top_unchanged.py -rd def_now=$(TOP_DEF) -rd def_before=$(1) \
  -rd gds_now=$(TOP_FINAL)/qpc_top.gds -rd gds_before=build/qpc_top/final/qpc_top.gds -rd block=qpc_slice

check-top-unchanged:
	@$(call top_unchanged,$(TOP_DEF_BEFORE))

# read-back of the top's hand-off views
# A wrapper around the top's abstract and Liberty is timed against its final netlist with sign-off's
# parasitics, both with the functional constraints, setup at SS and hold at FF. The flat reading must
# give sign-off's figures again.
HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_TOP_LEF ?= $(HANDOFF_DIR)/qpc_top/qpc_top.lef
HANDOFF_VIEW_SS := slow
HANDOFF_VIEW_FF := fast
HANDOFF_CHECKS := $(CHECKS_DIR)/handoff

handoff_lefs = $(if $(filter model,$(1)),$(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef $(HANDOFF_TOP_LEF),\
  $(CHECK_LEFS) $(PLATFORM_LEF_DIR)/fakeregfile_64x64.lef $(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef $(HANDOFF_DIR)/qpc_slice/qpc_slice.lef)
handoff_session = SIDE=$(1) CORNER=$(2) WORK=$(HANDOFF_CHECKS) LEFS="$(call handoff_lefs,$(1))" LIBS="$(call check_libs,$(2))" \
  SLICE_LIB=$(HANDOFF_DIR)/qpc_slice/qpc_slice_$(HANDOFF_VIEW_$(2)).lib TOP_LIB=$(HANDOFF_DIR)/qpc_top/qpc_top_$(HANDOFF_VIEW_$(2)).lib \
  SPEF=$(HANDOFF_DIR)/qpc_top/qpc_top_$(HANDOFF_VIEW_$(2)).spef NETLIST=$(HANDOFF_DIR)/qpc_top/qpc_top.v \
  SDC=constraints/qpc_top.func.sdc REPORT=$(HANDOFF_CHECKS)/$(1)_$(2).tsv \
  $(OPENROAD) checks/handoff_timing.tcl > $(HANDOFF_CHECKS)/$(1)_$(2).log 2>&1 \
  || grep -m 1 '^FAIL' $(HANDOFF_CHECKS)/$(1)_$(2).log || echo "FAIL $(1) $(2): the session ended early, see $(HANDOFF_CHECKS)/$(1)_$(2).log"
handoff_compare = WORK=$(HANDOFF_CHECKS) LEF=$(1) DEF=$(TOP_DEF) SIGNOFF=$(HANDOFF_SIGNOFF)/qpc_top_eco1 tclsh checks/handoff_views.tcl

check-handoff:
	@mkdir -p $(HANDOFF_CHECKS); rm -f $(HANDOFF_CHECKS)/*.tsv; \
	$(call handoff_session,model,SS); $(call handoff_session,model,FF); \
	$(call handoff_session,netlist,SS); $(call handoff_session,netlist,FF); \
	$(call handoff_compare,$(HANDOFF_TOP_LEF)) | tee $(HANDOFF_CHECKS)/result.txt; exit $${PIPESTATUS[0]}

# the credit check of release 1.2's bench on release 1.1's RTL, where it must fail
check-eco-credit-case:
	@mkdir -p $(CASES_DIR); status=0; \
	$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-eco-credit-release,eco-credit); \
	exit $$status

# every check on its bad input in tests/cases, where it must fail
CASES_DIR := $(CHECKS_DIR)/cases
expect_failure = if $(1) > $(CASES_DIR)/$(2).log 2>&1; then echo "FAIL $(2) passed its bad input"; status=1; \
  else echo "PASS $(2) fails on its bad input:"; grep -m 3 '^FAIL' $(CASES_DIR)/$(2).log | sed 's/^/    /'; fi

check-fail-cases:
	@mkdir -p $(CASES_DIR); status=0; \
	$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CASES_DIR)/flat_timing/capture_FF.ok \
	  CHECKS_DIR=$(CASES_DIR) SLICE_SPEF_FF=tests/cases/checks_flat_timing/no_nets.spef,flat-timing); \
	$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CASES_DIR)/clock_targets/shift_FF.ok \
	  CHECKS_DIR=$(CASES_DIR) EXTRA_TCL=tests/cases/checks_clocks/shorted_delay_line.tcl,clocks); \
	$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CASES_DIR)/clock_targets/func_SS.ok \
	  CHECKS_DIR=$(CASES_DIR) EXTRA_TCL=tests/cases/checks_clocks/test_mode_free.tcl,clocks-func); \
	$(call expect_failure,python3 checks/scan_shift.py qpc_slice --netlist $(SLICE_NETLIST) \
	  --chains tests/cases/checks_scan_shift/scan_chains.txt --models models/fakeregfile_128x64.sv --work $(CASES_DIR)/scan_shift,scan-shift); \
	$(call expect_failure,tools/fourstate.sh tests/cases/checks_fourstate/qpc_ring_node.sv,fourstate); \
	$(call expect_failure,tools/window_depth.sh 5,window-depth); \
	$(call expect_failure,python3 signoff/power/bumps.py tests/cases/checks_power_bumps/qpc_top.def --check,power-bumps); \
	$(call expect_failure,LEVEL=qpc_slice WORK=$(CASES_DIR)/layout_targets DEF=tests/cases/checks_layout_targets/qpc_slice.def \
	  SYNTH_NETLIST=build/qpc_slice/synth/qpc_slice.v LEFS="$(CHECK_LEFS) $(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef" \
	  $(OPENROAD) checks/layout_targets.tcl,layout-targets); \
	$(call expect_failure,$(call handoff_compare,tests/cases/checks_handoff/qpc_top.lef),handoff); \
	sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 338148 175231 ) ;/' $(TOP_DEF_BEFORE) > $(CASES_DIR)/qpc_top_resized.def; \
	$(call expect_failure,$(call top_unchanged,$(CASES_DIR)/qpc_top_resized.def),top-unchanged); \
	$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-eco-credit-release,eco-credit); \
	exit $$status
