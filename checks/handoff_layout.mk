# hand-off GDS and LEF of each level against its final DEF
HANDOFF_LAYOUT_WORK ?= build/checks-layout
HANDOFF_LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
HANDOFF_LAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
HANDOFF_LAYOUT_CASES := tests/cases/checks_handoff_layout

.PHONY: check-handoff-layout check-fail-cases-handoff-layout handoff-manifest

handoff_layout_def = $(if $(filter qpc_slice,$(1)),$(SLICE_DEF),$(TOP_DEF))
handoff_layout_lefs = $(CHECK_LEFS) $(if $(filter qpc_slice,$(1)),$(PLATFORM_LEF_DIR)/fakeregfile_128x64.lef,\
  $(PLATFORM_LEF_DIR)/fakeregfile_64x64.lef $(HANDOFF_DIR)/qpc_slice/qpc_slice.lef)

# The kit's register files have no layout, so their cells are empty in both GDS files and only their
# placement is compared. The top's supply pins are its M9 straps, open for the bumps and obstructed beside them.
handoff_layout_options = $(if $(filter gds,$(2)),--empty-cells 'fakeregfile_*',$(if $(filter qpc_top,$(1)),--strap-layer M9))

# one level and view: its verdict lines and run time, and a failure where the script ends without a verdict
handoff_layout_log = $(HANDOFF_LAYOUT_WORK)/$(1).$(2).log
handoff_layout_run = start=$$(date +%s); \
  $(HANDOFF_LAYOUT_PYTHON) checks/handoff_layout.py $(2) --level $(1) --def $(call handoff_layout_def,$(1)) --$(2) $(3) \
    --tech $(HANDOFF_LAYOUT_TECH) --lefs $(call handoff_layout_lefs,$(1)) $(call handoff_layout_options,$(1),$(2)) > $(4) 2>&1; result=$$?; \
  grep -E '^(PASS|FAIL|note|    )' $(4); \
  grep -q '^\(PASS\|FAIL\) $(1) $(2): ' $(4) || echo "FAIL $(1) $(2): no verdict, see $(4)"; \
  [ $$result -eq 0 ] || status=1; \
  echo "time $(1) $(2): $$(( $$(date +%s) - start )) s";

check-handoff-layout:
	@mkdir -p $(HANDOFF_LAYOUT_WORK); status=0; \
	$(foreach level,qpc_slice qpc_top,$(foreach view,gds lef,\
	  $(call handoff_layout_run,$(level),$(view),$(HANDOFF_DIR)/$(level)/$(level).$(view),$(call handoff_layout_log,$(level),$(view))))) \
	exit $$status

# a GDS with one shape moved and a LEF with one pin on another layer, both from the slice's built views,
# and the slice's package with its LEF left out and an unknown file added
MANIFEST_PACKAGE ?= $(HANDOFF_DIR)
check-fail-cases-handoff-layout:
	@mkdir -p $(HANDOFF_LAYOUT_WORK)/cases; missed=0; \
	$(HANDOFF_LAYOUT_PYTHON) $(HANDOFF_LAYOUT_CASES)/moved_shape.py $(HANDOFF_DIR)/qpc_slice/qpc_slice.gds $(HANDOFF_LAYOUT_WORK)/cases/qpc_slice.gds || exit 1; \
	$(HANDOFF_LAYOUT_PYTHON) $(HANDOFF_LAYOUT_CASES)/pin_layer.py $(HANDOFF_DIR)/qpc_slice/qpc_slice.lef $(HANDOFF_LAYOUT_WORK)/cases/qpc_slice.lef || exit 1; \
	$(foreach view,gds lef,\
	  $(call handoff_layout_run,qpc_slice,$(view),$(HANDOFF_LAYOUT_WORK)/cases/qpc_slice.$(view),$(HANDOFF_LAYOUT_WORK)/cases/qpc_slice.$(view).log) \
	  if [ $$result -eq 0 ]; then echo "FAIL handoff-layout $(view) passed its bad input"; missed=1; \
	  elif grep -q '^FAIL qpc_slice $(view): ' $(HANDOFF_LAYOUT_WORK)/cases/qpc_slice.$(view).log; then \
	    echo "PASS handoff-layout $(view) fails on its bad input"; \
	  else missed=1; fi;) \
	$(HANDOFF_LAYOUT_PYTHON) $(HANDOFF_LAYOUT_CASES)/manifest_gaps.py $(MANIFEST_PACKAGE) $(HANDOFF_LAYOUT_WORK)/cases/manifest || exit 1; \
	python3 handoff/manifest.py $(HANDOFF_LAYOUT_WORK)/cases/manifest qpc_slice > $(HANDOFF_LAYOUT_WORK)/cases/manifest.log 2>&1; result=$$?; \
	cat $(HANDOFF_LAYOUT_WORK)/cases/manifest.log; \
	if [ $$result -ne 0 ] && grep -q 'notes.txt is of no known kind' $(HANDOFF_LAYOUT_WORK)/cases/manifest.log \
	  && grep -q 'no lef file' $(HANDOFF_LAYOUT_WORK)/cases/manifest.log; then echo "PASS handoff-manifest fails on its bad input"; \
	else echo "FAIL handoff-manifest did not fail on the left-out and the unknown file"; missed=1; fi; \
	exit $$missed

# every file of the package, classified, with its size and digest
handoff-manifest:
	python3 handoff/manifest.py $(HANDOFF_DIR) $(HANDOFF_LEVELS)
