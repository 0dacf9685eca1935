SHELL := /bin/bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := help

include tools/flow.mk
include tools/flow_top.mk
include tools/equiv.mk
include tools/handoff.mk
-include model/model.mk
include checks/checks.mk
include checks/handoff_layout.mk
include checks/spare_cells.mk
include checks/clock_mux_pulse.mk

.PHONY: help synth-slice synth-top floorplan-slice floorplan-top gp-slice gp-top place-slice place-top \
  cts-slice route-slice gds-slice views-slice check-place-slice equiv-slice early-slice early-top check-layout-slice abstract-slice bench-slice bench-top ci

help:
	@echo "synth-slice synth-top         synthesis of one level (build/LEVEL/synth)"
	@echo "floorplan-slice floorplan-top floorplan, power grid and scan swap (build/LEVEL/floorplan)"
	@echo "gp-slice gp-top               global placement and scan stitching (build/LEVEL/place)"
	@echo "place-slice place-top         placement to legal positions (build/LEVEL/place)"
	@echo "cts-slice                     clock tree and repair over it (build/qpc_slice/cts)"
	@echo "route-slice                   global and detailed routes, filler cells (build/qpc_slice/route)"
	@echo "gds-slice                     final DEF, netlist and GDS (build/qpc_slice/final)"
	@echo "views-slice                   LEF and the free Liberty of each corner of the routed slice (build/qpc_slice/views)"
	@echo "cts-top grt-top route-top     clock tree, global and detailed routes of the top (build/qpc_top/cts, route)"
	@echo "gds-top                       final DEF, netlist and GDS of the top, slices merged (build/qpc_top/final)"
	@echo "abstract-slice                the placed slice's LEF for the top"
	@echo "equiv-slice                   the slice's placed netlist against its RTL"
	@echo "equiv-top                     the top's final netlist against its RTL, slices as black boxes"
	@echo "early-slice early-top         early sign-off of constraints and taps"
	@echo "power-files                   bump feed points of the top's IR analysis, from its floorplan (signoff/power)"
	@echo "handoff                       views of both levels for integration (build/handoff), after signoff"
	@echo "signoff                       both levels to GDS, sign-off of each in both IR workloads, slice first,"
	@echo "                              and the project's own checks"
	@echo "checks                        the project's own checks of the routed hierarchy (build/checks)"
	@echo "check-fail-cases              each own check run once on a bad input, which it must fail"
	@echo "check-spare-cells             spare groups of both levels' final layouts (part of checks)"
	@echo "check-clock-mux-pulse         select pulse of every clock mux through its tree, simulated (part of checks)"
	@echo "spare-cells-table             table of both levels' spare groups in runs/, from the final DEFs"
	@echo "ci                            the checks of every landing"

# synthesis
synth-slice: build/qpc_slice/synth/qpc_slice.v
synth-top: build/qpc_top/synth/qpc_top.v

# layout
floorplan-slice: build/qpc_slice/floorplan/qpc_slice.def
floorplan-top: build/qpc_top/floorplan/qpc_top.def
gp-slice: build/qpc_slice/place/qpc_slice.gp.def
gp-top: build/qpc_top/place/qpc_top.gp.def
place-slice: build/qpc_slice/place/qpc_slice.def
place-top: build/qpc_top/place/qpc_top.def
cts-slice: build/qpc_slice/cts/qpc_slice.def
route-slice: build/qpc_slice/route/qpc_slice.def
gds-slice: build/qpc_slice/final/qpc_slice.gds

# hand-off views
views-slice: build/qpc_slice/views/qpc_slice.lef $(foreach corner,slow typical fast,build/qpc_slice/views/qpc_slice_free_$(corner).lib)

# checks on the placed slice
check-place-slice: build/qpc_slice/place/checks.txt
equiv-slice: build/qpc_slice/equiv/result.txt
check-layout-slice: build/qpc_slice/place/qpc_slice.def
	python3 flow/check_layout.py qpc_slice build/qpc_slice/results/asap7/qpc_slice/base/3_place.def flow/qpc_slice/config.mk
abstract-slice: build/qpc_slice/abstract/qpc_slice.lef

# early sign-off, on the placed slice and the synthesized top
early-slice: build/qpc_slice/place/qpc_slice.def
	$(SIGNOFF) run signoff/qpc_slice.toml -j $(NUM_CORES) --early $< --out build/qpc_slice/early
early-top: build/qpc_top/synth/qpc_top.v build/qpc_slice/abstract/qpc_slice.lef
	$(SIGNOFF) run signoff/qpc_top.toml -j $(NUM_CORES) --early $< --out build/qpc_top/early

# configuration, design and testbench of each level
bench-slice:
	$(SIGNOFF) run signoff/qpc_slice.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/qpc_slice/bench
bench-top:
	$(SIGNOFF) run signoff/qpc_top.toml -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/qpc_top/bench

# every step runs, and each one's log stays in build/ci
CI_STEPS := bench-top bench-slice check-credit check-credit-case check-window-depth \
  check-place-slice equiv-slice early-slice early-top check-layout-slice
ci:
	@mkdir -p build/ci; passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step ($$((SECONDS - start)) s)"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step ($$((SECONDS - start)) s), build/ci/$$step.log:"; tail -15 build/ci/$$step.log | sed 's/^/    /'; \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# bump array of the top's IR analysis, from the die of its floorplan; the files are committed
.PHONY: power-files
power-files: build/qpc_top/floorplan/qpc_top.def
	python3 signoff/power/bumps.py $<

# both levels from their RTL to GDS, the sign-off command on each in both IR workloads, then the own checks of
# the hierarchy; the slice first, because the top reads its views and its run
SIGNOFF_JOBS ?= 8
.PHONY: signoff signoff-slice signoff-top
signoff:
	$(MAKE) -k signoff-slice signoff-top checks

signoff-slice: gds-slice views-slice
	$(SIGNOFF) run signoff/qpc_slice.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/qpc_slice.toml -j $(SIGNOFF_JOBS) -D ir=shift --only power,ir --out build/signoff/qpc_slice_shift
signoff-top: gds-top signoff-layout-top
	python3 signoff/power/bumps.py build/qpc_top/floorplan/qpc_top.def --check
	$(SIGNOFF) run signoff/qpc_top.toml -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/qpc_top.toml -j $(SIGNOFF_JOBS) -D ir=shift --only power,ir --out build/signoff/qpc_top_shift

# pictures of each level's spare groups for the run records: spare gates red, spare flip-flops blue
SPARE_IMAGE_LEFS := $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
runs/qpc_slice_spares.png: build/qpc_slice/final/qpc_slice.def flow/common/spare_image.py
	python3 flow/common/spare_image.py $< build/qpc_slice/final/spares.ppm 900 $(SPARE_IMAGE_LEFS)
	convert build/qpc_slice/final/spares.ppm -colors 16 -strip $@
runs/qpc_top_spares.png: build/qpc_top/final/qpc_top.def build/qpc_slice/views/qpc_slice.lef flow/common/spare_image.py
	python3 flow/common/spare_image.py $< build/qpc_top/final/spares.ppm 900 $(SPARE_IMAGE_LEFS) build/qpc_slice/views/qpc_slice.lef
	convert build/qpc_top/final/spares.ppm -colors 16 -strip $@
