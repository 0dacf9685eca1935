# select pulse of every clock mux, simulated through its tree to the first register at SS, TT and FF
CLOCK_MUX_PULSE_DIR ?= build/checks/clock_mux_pulse
CLOCK_MUX_PULSE_TOP_FINAL ?= build/qpc_top/final
CLOCK_MUX_PULSE_TOP_PARASITICS ?= build/signoff/qpc_top/parasitics
CLOCK_MUX_PULSE_SLICE_FINAL ?= build/qpc_slice/final
CLOCK_MUX_PULSE_SLICE_PARASITICS ?= build/signoff/qpc_slice/parasitics
CLOCK_MUX_PULSE_SLICE_VIEWS ?= build/qpc_slice/views
CLOCK_MUX_PULSE_SLICE_LIB_SS ?= $(CLOCK_MUX_PULSE_SLICE_VIEWS)/qpc_slice_free_slow.lib
CLOCK_MUX_PULSE_SLICE_LIB_TT ?= $(CLOCK_MUX_PULSE_SLICE_VIEWS)/qpc_slice_free_typical.lib
CLOCK_MUX_PULSE_SLICE_LIB_FF ?= $(CLOCK_MUX_PULSE_SLICE_VIEWS)/qpc_slice_free_fast.lib
CLOCK_MUX_PULSE_PLATFORM ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
CLOCK_MUX_PULSE_OPENROAD := openroad -no_splash -threads 2 -exit
CLOCK_MUX_PULSE_TIMING := $(CLOCK_MUX_PULSE_DIR)/timing

.PHONY: check-clock-mux-pulse check-fail-cases-clock-mux-pulse clock-mux-pulse-timing
checks: check-clock-mux-pulse
check-fail-cases: check-fail-cases-clock-mux-pulse

# one timer session: $(call clock_mux_pulse_session,SCRIPT,CORNER,LOG NAME,DESIGN FILES)
clock_mux_pulse_session = CORNER=$(2) OUT_DIR=$(CLOCK_MUX_PULSE_TIMING) PLATFORM_DIR=$(CLOCK_MUX_PULSE_PLATFORM) $(4) \
  $(CLOCK_MUX_PULSE_OPENROAD) checks/$(1) > $(CLOCK_MUX_PULSE_TIMING)/$(3)_$(2).log 2>&1 || { status=1; \
  echo "FAIL clock mux pulse: $(1) at $(2) ended early, $$(grep -m 1 '^Error' $(CLOCK_MUX_PULSE_TIMING)/$(3)_$(2).log)"; };

# the select's arrivals at each mux and the tree behind it, in the top and in the slice
clock-mux-pulse-timing:
	@mkdir -p $(CLOCK_MUX_PULSE_TIMING); rm -f $(CLOCK_MUX_PULSE_TIMING)/*.tsv; status=0; \
	$(foreach corner,SS TT FF,\
	  $(call clock_mux_pulse_session,clock_mux_arrivals.tcl,$(corner),arrivals,\
	    TOP_DEF=$(CLOCK_MUX_PULSE_TOP_FINAL)/qpc_top.def TOP_SPEF=$(CLOCK_MUX_PULSE_TOP_PARASITICS)/$(corner).spef \
	    SLICE_LEF=$(CLOCK_MUX_PULSE_SLICE_VIEWS)/qpc_slice.lef SLICE_LIB=$(CLOCK_MUX_PULSE_SLICE_LIB_$(corner))) \
	  $(call clock_mux_pulse_session,clock_mux_slice_tree.tcl,$(corner),slice_tree,\
	    SLICE_DEF=$(CLOCK_MUX_PULSE_SLICE_FINAL)/qpc_slice.def SLICE_SPEF=$(CLOCK_MUX_PULSE_SLICE_PARASITICS)/$(corner).spef)) \
	exit $$status

# $(call clock_mux_pulse_run,DECK FOLDER,OPTIONS), which leaves the exit status in result
clock_mux_pulse_log = $(CLOCK_MUX_PULSE_DIR)/$(1).log
clock_mux_pulse_run = python3 checks/clock_mux_pulse.py --timing $(CLOCK_MUX_PULSE_TIMING) --work $(CLOCK_MUX_PULSE_DIR)/$(1) $(2) \
  > $(clock_mux_pulse_log) 2>&1; result=$$?; \
  grep -q '^\(PASS\|FAIL\) clock mux pulse: ' $(clock_mux_pulse_log) \
    || echo "FAIL clock mux pulse: no verdict, see $(clock_mux_pulse_log)" >> $(clock_mux_pulse_log);

check-clock-mux-pulse: clock-mux-pulse-timing
	@$(call clock_mux_pulse_run,decks) \
	grep -E '^(PASS|FAIL)' $(call clock_mux_pulse_log,decks); \
	echo "figures in $(CLOCK_MUX_PULSE_DIR)/decks/summary.tsv and results.tsv"; \
	exit $$result

# every mux drawn as release 1.3's OA22 on the same chains, whose pulse must fail the check
check-fail-cases-clock-mux-pulse: clock-mux-pulse-timing
	@$(call clock_mux_pulse_run,decks_oa22,--mux-form OA22) \
	if [ $$result -eq 0 ]; then echo "FAIL clock-mux-pulse passed the OA22 form"; exit 1; fi; \
	if grep -qE '^FAIL clock mux pulse: [0-9]+ of [0-9]+ mux cases' $(call clock_mux_pulse_log,decks_oa22); then \
	  echo "PASS clock-mux-pulse fails on the OA22 form:"; \
	  grep -E '^FAIL' $(call clock_mux_pulse_log,decks_oa22) | sed -n '1,2p;$$p' | sed 's/^/    /'; \
	else echo "FAIL clock-mux-pulse did not run the OA22 form to a verdict, see $(call clock_mux_pulse_log,decks_oa22)"; exit 1; fi
