# spare groups of each level's final layout: whole and in place, inputs tied, outputs open, every
# kind within reach of the level's own logic, flops on the core clock tree and in no chain
SPARE_CELLS_WORK ?= build/checks/spare_cells
SPARE_CELLS_OPENROAD := openroad -no_splash -threads 1 -exit
SPARE_CELLS_CASES := tests/cases/checks_spare_cells
SPARE_CELLS_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
SPARE_CELLS_TECH_LEFS := $(SPARE_CELLS_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(SPARE_CELLS_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

SPARE_CELLS_DEF_qpc_slice ?= build/qpc_slice/final/qpc_slice.def
SPARE_CELLS_DEF_qpc_top ?= build/qpc_top/final/qpc_top.def
SPARE_CELLS_LEFS_qpc_slice := $(SPARE_CELLS_TECH_LEFS) $(SPARE_CELLS_LEF_DIR)/fakeregfile_128x64.lef
SPARE_CELLS_LEFS_qpc_top := $(SPARE_CELLS_TECH_LEFS) $(SPARE_CELLS_LEF_DIR)/fakeregfile_64x64.lef build/qpc_slice/views/qpc_slice.lef
SPARE_CELLS_PARTITIONS_qpc_slice :=
SPARE_CELLS_PARTITIONS_qpc_top := qpc_slice
SPARE_CELLS_ROOT_qpc_slice := clk
SPARE_CELLS_ROOT_qpc_top := g_clock[0].u_core_clock_mux.u_mux/Y

# $(call spare_cells_run,LEVEL,DEF,LOG): verdict lines, and a failure where the script ends without one
spare_cells_run = LEVEL=$(1) DEF=$(2) LEFS="$(SPARE_CELLS_LEFS_$(1))" PARTITIONS="$(SPARE_CELLS_PARTITIONS_$(1))" \
  CLOCK_ROOT='$(SPARE_CELLS_ROOT_$(1))' CHAINS=build/$(1)/final/scan_chains.txt \
  INSERTED=build/$(1)/reports/asap7/$(1)/base/spare_cells.txt \
  $(SPARE_CELLS_OPENROAD) checks/spare_cells.tcl > $(3) 2>&1; result=$$?; \
  grep -E '^(PASS|FAIL)' $(3); \
  grep -q '^\(PASS\|FAIL\) $(1) spare cells: ' $(3) || { echo "FAIL $(1) spare cells: no verdict, see $(3)"; result=1; }; \
  [ $$result -eq 0 ] || status=1;

.PHONY: check-spare-cells check-fail-cases-spare-cells spare-cells-table
checks: check-spare-cells
check-fail-cases: check-fail-cases-spare-cells

check-spare-cells:
	@mkdir -p $(SPARE_CELLS_WORK); status=0; \
	$(foreach level,qpc_slice qpc_top,$(call spare_cells_run,$(level),$(SPARE_CELLS_DEF_$(level)),$(SPARE_CELLS_WORK)/$(level).log)) \
	exit $$status

# the slice's final DEF with one group removed, and with one spare output wired to its group's tie net
check-fail-cases-spare-cells:
	@mkdir -p $(SPARE_CELLS_WORK)/cases; missed=0; \
	for case in removed_group:--remove-group=spare_05 connected_output:--connect-output=spare_05_nand2_0/Y; do \
	  name=$${case%%:*}; \
	  python3 $(SPARE_CELLS_CASES)/bad_def.py $${case#*:} $(SPARE_CELLS_DEF_qpc_slice) $(SPARE_CELLS_WORK)/cases/$$name.def || exit 1; \
	  status=0; \
	  $(call spare_cells_run,qpc_slice,$(SPARE_CELLS_WORK)/cases/$$name.def,$(SPARE_CELLS_WORK)/cases/$$name.log) \
	  if [ $$status -eq 0 ]; then echo "FAIL spare-cells $$name passed its bad input"; missed=1; \
	  else echo "PASS spare-cells $$name fails on its bad input"; fi; \
	done; \
	exit $$missed

# table of both levels' groups in runs/, from the final DEFs
spare-cells-table:
	python3 runs/spare_cells.py $(SPARE_CELLS_DEF_qpc_slice) $(SPARE_CELLS_DEF_qpc_top) > runs/spare_cells.rst
