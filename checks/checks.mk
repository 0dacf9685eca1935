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

# final layouts and parasitics of both levels
SLICE_FINAL := build/qpc_slice/final
TOP_FINAL := build/qpc_top/final
SLICE_NETLIST ?= $(SLICE_FINAL)/qpc_slice.v
TOP_NETLIST ?= $(TOP_FINAL)/qpc_top.v
SLICE_SPEF_SS ?= build/signoff/qpc_slice/parasitics/SS.spef
SLICE_SPEF_FF ?= build/signoff/qpc_slice/parasitics/FF.spef
TOP_SPEF_SS ?= build/signoff/qpc_top/parasitics/SS.spef
TOP_SPEF_FF ?= build/signoff/qpc_top/parasitics/FF.spef
EXTRA_TCL ?=

CHECK_MODES := func shift capture
CHECK_CORNERS := SS FF

.PHONY: checks check-credit check-credit-case check-flat-timing check-scan-shift check-fourstate check-window-depth check-clocks check-clock-slew check-layout-targets check-handoff check-fail-cases

# make -k -j 2 checks runs two sessions at a time and reports every miss
checks: check-flat-timing check-scan-shift check-fourstate check-window-depth check-clocks check-clock-slew check-layout-targets check-credit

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

# Slew of every pin on a clock path against the constraints' clock-path limit, each level alone as sign-off
# times it (the top with the slice's free view), with sign-off's parasitics and its copy of the sequential
# cells, every mode, SS, TT and FF. Sign-off's electrical check does not apply that limit.
CLOCK_SLEW_SIGNOFF ?= build/signoff
CLOCK_SLEW_LEVELS := qpc_slice qpc_top
CLOCK_SLEW_CORNERS := SS TT FF
clock_slew_view = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
clock_slew_libs = $(foreach vt,LVT RVT SLVT,\
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(CLOCK_SLEW_SIGNOFF)/$(1)/liberty$(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz) \
  $(CHECK_LIB_DIR)/fakeregfile_128x64.lib $(if $(filter qpc_top,$(1)),$(CHECK_LIB_DIR)/fakeregfile_64x64.lib \
  build/qpc_slice/views/qpc_slice_free_$(call clock_slew_view,$(2)).lib)
# $(call clock_slew_session,LEVEL,MODE,CORNER)
clock_slew_session = LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBS="$(call clock_slew_libs,$(1),$(3))" \
  NETLIST=$(if $(filter qpc_top,$(1)),$(TOP_NETLIST),$(SLICE_NETLIST)) SPEF=$(CLOCK_SLEW_SIGNOFF)/$(1)/parasitics/$(3).spef \
  SDC=constraints/$(1).$(2).sdc EXTRA_TCL=$(EXTRA_TCL) REPORT=$(CHECKS_DIR)/clock_slew/$(1)_$(2)_$(3).tsv \
  $(STA) checks/clock_slew.tcl > $(CHECKS_DIR)/clock_slew/$(1)_$(2)_$(3).log 2>&1; status=$$?; \
  grep -E '^(PASS|FAIL)' $(CHECKS_DIR)/clock_slew/$(1)_$(2)_$(3).log; \
  if [ $$status -ne 0 ] && ! grep -q '^FAIL' $(CHECKS_DIR)/clock_slew/$(1)_$(2)_$(3).log; then \
    echo "FAIL $(1) $(2) $(3): the session ended early, $$(grep -m 1 '^Error' $(CHECKS_DIR)/clock_slew/$(1)_$(2)_$(3).log)"; fi; \
  if ! grep -q '^PASS .* pins over the clock-path limit' $(CHECKS_DIR)/clock_slew/$(1)_$(2)_$(3).log; then status=1; fi; \
  test $$status -eq 0
CLOCK_SLEW_RUNS := $(foreach level,$(CLOCK_SLEW_LEVELS),$(foreach mode,$(CHECK_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),\
  $(CHECKS_DIR)/clock_slew/$(level)_$(mode)_$(corner).ok)))

check-clock-slew: $(CLOCK_SLEW_RUNS)

$(CHECKS_DIR)/clock_slew/%.ok: FORCE
	@mkdir -p $(@D); rm -f $@
	@$(call clock_slew_session,$(word 1,$(subst _, ,$*))_$(word 2,$(subst _, ,$*)),$(word 3,$(subst _, ,$*)),$(word 4,$(subst _, ,$*))) && touch $@

# scan shift through every chain of both levels' final netlists
check-scan-shift:
	@status=0; \
	python3 checks/scan_shift.py qpc_slice --netlist $(SLICE_NETLIST) --chains $(SLICE_FINAL)/scan_chains.txt \
	  --models models/fakeregfile_128x64.sv --work $(CHECKS_DIR)/scan_shift/qpc_slice || status=1; \
	python3 checks/scan_shift.py qpc_top --netlist $(TOP_NETLIST) --netlist $(SLICE_NETLIST) --chains $(TOP_FINAL)/scan_chains.txt \
	  --models models/fakeregfile_128x64.sv models/fakeregfile_64x64.sv --work $(CHECKS_DIR)/scan_shift/qpc_top || status=1; \
	exit $$status

# four-state run of the top's RTL from reset
check-fourstate:
	@tools/fourstate.sh

# the bench's slice-level credit check on the RTL
check-credit:
	@tools/credit.sh

# the slice at window depth 6 against depth 8, every port on every cycle
check-window-depth:
	@tools/window_depth.sh 6

# layout targets of each level from its final DEF, slice first
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS := $(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_DEF ?= $(SLICE_FINAL)/qpc_slice.def
TOP_DEF ?= $(TOP_FINAL)/qpc_top.def
SLICE_LEF ?= build/qpc_slice/views/qpc_slice.lef
SLICE_SYNTH ?= build/qpc_slice/synth/qpc_slice.v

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

# read-back of both levels' hand-off views
# Every view is timed in a wrapper with the mode's own constraints and set beside the final netlist,
# timed flat with the handed-off constraints of that mode and corner and sign-off's parasitics. The
# flat reading must give sign-off's figures again. Ports are compared by their worst path within one
# clock, and those whose worst flat path crosses between clocks are listed in handoff_crossings.tsv.
HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
READBACK_DIR ?= build/checks-readback
READBACK_THREADS ?= 1
READBACK_TIMEOUT ?= 1200
READBACK_OPENROAD := timeout $(READBACK_TIMEOUT) openroad -no_splash -threads $(READBACK_THREADS) -exit
READBACK_LEVELS := qpc_slice qpc_slice_free qpc_top
READBACK_MODES := func shift capture
READBACK_CORNERS := slow typical fast
READBACK_RUNS ?= $(foreach level,$(READBACK_LEVELS),$(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),$(level)/$(mode)_$(corner))))
READBACK_VIEW ?=
READBACK_SLICE_VIEWS ?= $(HANDOFF_DIR)/qpc_slice
readback_signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# The slice's free view is read back in every mode as if it were a level of its own, qpc_slice_free, whose
# view side reads that view and whose flat side is the slice's own flat reading.
readback_level = $(patsubst %_free,%,$(1))
readback_view = $(or $(READBACK_VIEW),$(if $(filter %_free,$(1)),$(HANDOFF_DIR)/$(call readback_level,$(1))/$(1)_$(3).lib,$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib))

# the flat reading takes sign-off's own copy of the sequential cells, whose clock gates it reads
# without the when conditions of their clock arcs
readback_libs = $(foreach vt,RVT LVT SLVT,\
  $(CHECK_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib.gz \
  $(CHECK_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib.gz \
  $(HANDOFF_SIGNOFF)/$(1)/liberty$(CHECK_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib \
  $(CHECK_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib.gz) \
  $(CHECK_LIB_DIR)/fakeregfile_128x64.lib $(if $(filter qpc_top,$(1)),$(CHECK_LIB_DIR)/fakeregfile_64x64.lib \
  $(if $(filter view,$(3)),,$(READBACK_SLICE_VIEWS)/qpc_slice_free_$(4).lib))
readback_lefs = $(if $(filter view,$(2)),$(PLATFORM_LEF_DIR)/asap7_tech_1x_201209.lef $(HANDOFF_DIR)/$(1)/$(1).lef,\
  $(CHECK_LEFS) $(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef \
  $(if $(filter qpc_top,$(1)),$(PLATFORM_LEF_DIR)/fakeregfile_64x64.lef $(HANDOFF_DIR)/qpc_slice/qpc_slice.lef))
readback_added = $(if $(filter shift capture,$(2)),scan_en checks/handoff_scan_en.sdc) \
  $(if $(and $(filter qpc_top,$(1)),$(filter func capture,$(2))),resets checks/handoff_resets.sdc)

# one session a side, level, mode and corner: $(call readback_session,SIDE,LEVEL,MODE,CORNER)
readback_session = mkdir -p $(READBACK_DIR)/$(2); rm -f $(READBACK_DIR)/$(2)/$(3)_$(4)_$(1).tsv; start=$$(date +%s); \
  SIDE=$(1) LEVEL=$(call readback_level,$(2)) MODE=$(3) CORNER=$(4) WORK=$(READBACK_DIR)/$(2)/$(3)_$(4)_$(1) \
  $(call readback_inputs,$(1),$(call readback_level,$(2)),$(3),$(4)) VIEW=$(call readback_view,$(2),$(3),$(4)) \
  REPORT=$(READBACK_DIR)/$(2)/$(3)_$(4)_$(1).tsv \
  $(READBACK_OPENROAD) checks/handoff_timing.tcl > $(READBACK_DIR)/$(2)/$(3)_$(4)_$(1).log 2>&1 \
  || echo "FAIL handoff $(2) $(3) $(4): the $(1) session ended with status $$?" >> $(READBACK_DIR)/$(2)/$(3)_$(4)_$(1).log; \
  echo "seconds $$(( $$(date +%s) - start ))" >> $(READBACK_DIR)/$(2)/$(3)_$(4)_$(1).log
readback_inputs = LEFS="$(call readback_lefs,$(2),$(1))" LIBS="$(call readback_libs,$(2),$(call readback_signoff_corner,$(4)),$(1),$(4))" \
  NETLIST=$(HANDOFF_DIR)/$(2)/$(2).v SPEF=$(HANDOFF_DIR)/$(2)/$(2)_$(4).spef ADDED="$(strip $(call readback_added,$(2),$(3)))" \
  SDC=$(if $(filter view,$(1)),constraints/$(2).$(3).sdc,$(HANDOFF_DIR)/$(2)/$(2).$(3).$(4).sdc)

readback_compare = LEVEL=$(1) MODE=$(2) CORNER=$(3) SIGNOFF_CORNER=$(call readback_signoff_corner,$(3)) \
  SIGNOFF=$(HANDOFF_SIGNOFF)/$(call readback_level,$(1)) VIEW_REPORT=$(READBACK_DIR)/$(1)/$(2)_$(3)_view.tsv \
  FLAT_REPORT=$(READBACK_DIR)/$(call readback_level,$(1))/$(2)_$(3)_flat.tsv ROWS=$(READBACK_DIR)/$(1)/$(2)_$(3).rows \
  CROSSINGS=$(READBACK_DIR)/$(1)/$(2)_$(3).crossings \
  LOGS="$(READBACK_DIR)/$(1)/$(2)_$(3)_view.log $(READBACK_DIR)/$(call readback_level,$(1))/$(2)_$(3)_flat.log" \
  tclsh checks/handoff_compare.tcl > $(READBACK_DIR)/$(1)/$(2)_$(3).result 2>&1 \
  || grep -q '^FAIL' $(READBACK_DIR)/$(1)/$(2)_$(3).result \
  || echo "FAIL handoff $(1) $(2) $(3): the comparison ended early" >> $(READBACK_DIR)/$(1)/$(2)_$(3).result

# Sessions are defined for every level, mode and corner, so that a run of the free view finds the slice's
# flat reading, and each is run once however many results read it.
define readback_sessions
$(READBACK_DIR)/$(1)/$(2)_$(3)_view.tsv: FORCE
	@$$(call readback_session,view,$(1),$(2),$(3))
$(if $(filter %_free,$(1)),,
$(READBACK_DIR)/$(1)/$(2)_$(3)_flat.tsv: FORCE
	@$$(call readback_session,flat,$(1),$(2),$(3))
)
endef
$(foreach level,$(READBACK_LEVELS),$(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),\
  $(eval $(call readback_sessions,$(level),$(mode),$(corner))))))

define readback_run
$(READBACK_DIR)/$(1)/$(2)_$(3).result: $(READBACK_DIR)/$(1)/$(2)_$(3)_view.tsv $(READBACK_DIR)/$(call readback_level,$(1))/$(2)_$(3)_flat.tsv
	@rm -f $$@ $(READBACK_DIR)/$(1)/$(2)_$(3).rows $(READBACK_DIR)/$(1)/$(2)_$(3).crossings; $$(call readback_compare,$(1),$(2),$(3))
endef
$(foreach run,$(READBACK_RUNS),$(eval $(call readback_run,$(patsubst %/,%,$(dir $(run))),$(firstword $(subst _, ,$(notdir $(run)))),$(lastword $(subst _, ,$(notdir $(run)))))))

# abstracts against the final DEFs: $(call handoff_compare,LEF[,DEF])
handoff_compare = LEF=$(1) DEF=$(or $(2),$(TOP_DEF)) tclsh checks/handoff_views.tcl

# make -j 6 check-handoff runs six sessions at a time
.PHONY: check-handoff-timing check-fail-cases-handoff-timing
READBACK_RESULTS = $(foreach run,$(READBACK_RUNS),$(READBACK_DIR)/$(run).result)
READBACK_TABLE = $(READBACK_DIR)/handoff_timing.tsv
READBACK_CROSSINGS = $(READBACK_DIR)/handoff_crossings.tsv
readback_summary = printf 'level\tmode\tcorner\tcheck\tport\tdirection\tlaunch_clock\tcapture_clock\tflat_slack_ps\tfar_end\n' > $(READBACK_CROSSINGS); \
  printf 'level\tmode\tcorner\tcheck\tcompared\tinput_min_ps\tinput_max_ps\toutput_min_ps\toutput_max_ps\toptimism_ps\tflat_worst_ps\tsignoff_worst_ps\tsignoff_ports\tsignoff_apart\n' > $(READBACK_TABLE); \
  for run in $(READBACK_RUNS); do \
    result=$(READBACK_DIR)/$$run.result; \
    if [ ! -s $$result ]; then echo "FAIL handoff $$run: no result"; status=1; continue; fi; \
    grep -E '^(PASS|FAIL|note)' $$result; \
    if grep -q '^FAIL' $$result || ! grep -q '^PASS' $$result; then status=1; fi; \
    cat $(READBACK_DIR)/$$run.rows >> $(READBACK_TABLE) 2>/dev/null || { echo "FAIL handoff $$run: no table rows"; status=1; }; \
    cat $(READBACK_DIR)/$$run.crossings >> $(READBACK_CROSSINGS) 2>/dev/null || { echo "FAIL handoff $$run: no list of crossings"; status=1; }; \
  done; \
  cat $(READBACK_TABLE); echo; cat $(READBACK_CROSSINGS)

check-handoff: $(READBACK_RESULTS)
	@status=0; \
	$(call handoff_compare,$(HANDOFF_DIR)/qpc_slice/qpc_slice.lef,$(SLICE_DEF)) || status=1; \
	$(call handoff_compare,$(HANDOFF_DIR)/qpc_top/qpc_top.lef,$(TOP_DEF)) || status=1; \
	$(readback_summary); exit $$status

check-handoff-timing: $(READBACK_RESULTS)
	@status=0; $(readback_summary); exit $$status

# A per-mode view and the free view, each with one arc moved by 20 ps, and the top read flat with a free view
# whose scan_en needs 300 ps more hold than the top's views were written with: the read-back must fail on each.
READBACK_CASE := qpc_slice/capture_fast
READBACK_FREE_CASE := qpc_slice_free/shift_fast
READBACK_SLICE_CASE := qpc_top/shift_slow
READBACK_CASE_DIR := $(READBACK_DIR)/cases
readback_case = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-timing READBACK_DIR=$(READBACK_CASE_DIR)/$(1)
check-fail-cases-handoff-timing:
	@mkdir -p $(READBACK_CASE_DIR)/views $(CASES_DIR); status=0; \
	python3 tests/cases/checks_handoff_timing/moved_arc.py --pin res_credit --type setup_rising \
	  $(HANDOFF_DIR)/qpc_slice/qpc_slice_capture_fast.lib \
	  $(READBACK_CASE_DIR)/qpc_slice_capture_fast.lib || exit 1; \
	python3 tests/cases/checks_handoff_timing/moved_arc.py --pin scan_en --type hold_rising \
	  $(HANDOFF_DIR)/qpc_slice/qpc_slice_free_fast.lib $(READBACK_CASE_DIR)/qpc_slice_free_fast.lib || exit 1; \
	python3 tests/cases/checks_handoff_timing/moved_arc.py --pin scan_en --type hold_rising --ps 300 \
	  $(HANDOFF_DIR)/qpc_slice/qpc_slice_free_slow.lib $(READBACK_CASE_DIR)/views/qpc_slice_free_slow.lib || exit 1; \
	$(call expect_failure,$(call readback_case,mode) READBACK_RUNS=$(READBACK_CASE) \
	  READBACK_VIEW=$(READBACK_CASE_DIR)/qpc_slice_capture_fast.lib,handoff-timing); \
	$(call expect_failure,$(call readback_case,free) READBACK_RUNS=$(READBACK_FREE_CASE) \
	  READBACK_VIEW=$(READBACK_CASE_DIR)/qpc_slice_free_fast.lib,handoff-timing-free); \
	$(call expect_failure,$(call readback_case,slice) READBACK_RUNS=$(READBACK_SLICE_CASE) \
	  READBACK_SLICE_VIEWS=$(READBACK_CASE_DIR)/views,handoff-timing-slice-pins); \
	exit $$status

# the credit check on the RTL with release 1.1's credit rule put back, where it must fail
CREDIT_CASE := tests/cases/checks_credit/release_1_1_rule.patch
check-credit-case:
	@mkdir -p $(CASES_DIR); status=0; \
	$(call expect_failure,tools/credit.sh $(CREDIT_CASE),credit); \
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
	$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(CASES_DIR)/clock_slew/qpc_slice_func_SS.ok \
	  CHECKS_DIR=$(CASES_DIR) EXTRA_TCL=tests/cases/checks_clock_slew/weak_clock_driver.tcl,clock-slew); \
	$(call expect_failure,python3 checks/scan_shift.py qpc_slice --netlist $(SLICE_NETLIST) \
	  --chains tests/cases/checks_scan_shift/scan_chains.txt --models models/fakeregfile_128x64.sv --work $(CASES_DIR)/scan_shift,scan-shift); \
	$(call expect_failure,tools/fourstate.sh tests/cases/checks_fourstate/qpc_ring_node.sv,fourstate); \
	$(call expect_failure,tools/window_depth.sh 5,window-depth); \
	$(call expect_failure,python3 signoff/power/bumps.py tests/cases/checks_power_bumps/qpc_top.def --check,power-bumps); \
	$(call expect_failure,LEVEL=qpc_slice WORK=$(CASES_DIR)/layout_targets DEF=tests/cases/checks_layout_targets/qpc_slice.def \
	  SYNTH_NETLIST=build/qpc_slice/synth/qpc_slice.v LEFS="$(CHECK_LEFS) $(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef" \
	  $(OPENROAD) checks/layout_targets.tcl,layout-targets); \
	$(call expect_failure,$(call handoff_compare,tests/cases/checks_handoff/qpc_top.lef),handoff); \
	$(call expect_failure,tools/credit.sh $(CREDIT_CASE),credit); \
	$(call expect_failure,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-handoff-sdc \
	  HANDOFF_SDC_RUNS='$(HANDOFF_SIGNOFF)/{level}/timing/{mode}/SS',handoff-sdc); \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-fail-cases-handoff-timing || status=1; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-fail-cases-handoff-layout || status=1; \
	exit $$status
