# tools
GATESYN := gatesyn
LAYPNR := /usr/local/bin/laypnr
EQCHECK := eqcheck
SIGNOFF := signoff
NUM_CORES := 4
export TMPDIR := /tmp

FLOW_HOME ?= /opt/orfs/flow
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# sources of a level, from its design file
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)

# a stamp is rewritten only when the sums of its inputs change, so stages follow content and not dates
sums = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } > $@.new; if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# the stamp of a script or view script, rewritten only when its content changes, so that a stage that runs
# it is redone when the script changes and not when its date does, as in a new checkout over an old build
script_stamp = $(addprefix build/stamps/,$(addsuffix .sha256,$(1)))
build/stamps/%.sha256: FORCE
	$(call sums,$*)

# the flow SDC with the files that it sources written inline, since the flow copies it away from constraints/
inline_sdc = awk 'function inline(name,  line, file) { while ((getline line < name) > 0) { if (line ~ /^source \[file join \[file dirname \[info script\]\] /) { file = line; sub(/.*\]\] /, "", file); sub(/\]$$/, "", file); inline("constraints/" file) } else print line } close(name) } BEGIN { inline(ARGV[1]) }' $(1)

# cells of a flat netlist by first level of the hierarchy
unit_counts = awk '/^  [A-Za-z][A-Za-z0-9_]* / && $$1 !~ /^(wire|input|output|inout|assign)$$/ { name = $$2; sub(/^\\/, "", name); unit = index(name, ".") ? substr(name, 1, index(name, ".") - 1) : "(own)"; count[unit]++; total++ } END { for (unit in count) printf "%7d  %s\n", count[unit], unit; printf "%7d  total\n", total }' $(1) | sort -rn

# ORFS with laypnr, one level; the global placer takes its seed from PNR_SEED
# laypnr's global placer sums over its threads in a varying order, and on 4 threads the same inputs
# gave slices with 1,696 and 2,934 hold buffers; on one thread a run repeats exactly
PNR_SEED := 7
LAYOUT_CORES := 1
orfs_results = build/$(1)/results/asap7/$(1)/base
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/$(1)/config.mk \
  WORK_HOME=build/$(1) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(LAYOUT_CORES) PNR_SEED=$(PNR_SEED) \
  SYNTH_NETLIST_FILES=build/$(1)/synth/$(1).v SDC_FILE=build/$(1)/synth/$(1).sdc

# ECO of a level's finished database in the flow variant eco, whose final report and GDS the flow then writes
# laypnr's hold repair also pads ends that meet the margin narrowly, and on the routed slice it put in 461 buffers
# for 3 ends below the margin, so the ECO repairs only the ends that miss
eco_results = build/$(1)/results/asap7/$(1)/eco
eco_args = FLOW_VARIANT=eco ROUTED_ODB=$(call orfs_results,$(1))/6_final.odb ECO_HOLD_REPAIR_ARGS=-hold_missed_only
eco_clean = rm -rf $(foreach dir,results logs reports objects,build/$(1)/$(dir)/asap7/$(1)/eco)

# scripts that run after the layout, left out of its stamps: the ECO, the GDS merge and the abstract's supply pins
layout_excluded := flow/common/eco.tcl flow/common/merge_gds.py flow/common/abstract_supply.py

# the top's floorplan waits for the placed slice's abstract; flow_top.mk adds the routed slice's views, which the top reads
qpc_top_views := build/qpc_slice/abstract/qpc_slice.lef

define level_rules
$(1)_rtl := $$(call design_files,$(1))
$(1)_synth_inputs := $$($(1)_rtl) designs/$(1).json tools/synth.tcl tools/flow.mk \
  constraints/qpc_common.sdc $$(wildcard constraints/$(1).*.sdc)

build/$(1)/synth/inputs.sha256: FORCE
	$$(call sums,$$($(1)_synth_inputs),$$(WINDOW_DEPTH))

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha256
	rm -rf build/$(1)/synth/stages
	printf '%s\n' $$($(1)_rtl) > build/$(1)/synth/$(1).files
	$(GATESYN) tools/synth.tcl $(1) build/$(1)/synth $$(WINDOW_DEPTH) > build/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 build/$(1)/synth/synth.log; exit 1; }
	$$(call inline_sdc,constraints/$(1).flow.sdc) > build/$(1)/synth/$(1).sdc
	$$(call unit_counts,$$@) > build/$(1)/synth/units.txt
	grep -h 'FLOW-040' build/$(1)/synth/synth.log

build/$(1)/floorplan/inputs.sha256: build/$(1)/synth/$(1).v $$($(1)_views) FORCE
	$$(call sums,build/$(1)/synth/$(1).v build/$(1)/synth/$(1).sdc $$($(1)_views) $$(filter-out $$(layout_excluded),$$(wildcard flow/$(1)/* flow/common/*)) tools/export.tcl)

build/$(1)/floorplan/$(1).def: build/$(1)/floorplan/inputs.sha256
	rm -rf build/$(1)/results build/$(1)/logs build/$(1)/reports build/$(1)/objects
	$$(call orfs,$(1)) floorplan > build/$(1)/floorplan/flow.log 2>&1 || { tail -30 build/$(1)/floorplan/flow.log; exit 1; }
	ODB=$$(call orfs_results,$(1))/2_floorplan.odb DEF=$$@ NETLIST=build/$(1)/floorplan/$(1).v \
	  $(LAYPNR) -exit -no_splash tools/export.tcl > build/$(1)/floorplan/export.log 2>&1

# global placement, then legal positions
build/$(1)/place/$(1).gp.def: build/$(1)/floorplan/$(1).def
	@mkdir -p $$(@D)
	$$(call orfs,$(1)) -o $$(call orfs_results,$(1))/1_2_yosys.v -o $$(call orfs_results,$(1))/1_2_yosys.sdc \
	  $$(call orfs_results,$(1))/3_3_place_gp.odb > build/$(1)/place/gp.log 2>&1 || { tail -30 build/$(1)/place/gp.log; exit 1; }
	ODB=$$(call orfs_results,$(1))/3_3_place_gp.odb DEF=$$@ NETLIST=build/$(1)/place/$(1).gp.v \
	  $(LAYPNR) -exit -no_splash tools/export.tcl > build/$(1)/place/export_gp.log 2>&1

build/$(1)/place/checks.txt: build/$(1)/place/$(1).def $$(call script_stamp,.ci/check_placed.tcl)
	ODB=$$(call orfs_results,$(1))/3_place.odb SDC=build/$(1)/synth/$(1).sdc WORK=build/$(1)/place \
	  LOGS=build/$(1)/logs/asap7/$(1)/base LIBS="$(SLOW_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib" \
	  $(LAYPNR) -exit -no_splash .ci/check_placed.tcl > build/$(1)/place/checks.log 2>&1; status=$$$$?; \
	  grep -E '^(PASS|FAIL)' build/$(1)/place/checks.log | tee $$@.new; test $$$$status -eq 0 && mv $$@.new $$@

build/$(1)/place/$(1).def: build/$(1)/place/$(1).gp.def
	$$(call orfs,$(1)) -o $$(call orfs_results,$(1))/1_2_yosys.v -o $$(call orfs_results,$(1))/1_2_yosys.sdc \
	  place > build/$(1)/place/place.log 2>&1 || { tail -30 build/$(1)/place/place.log; exit 1; }
	ODB=$$(call orfs_results,$(1))/3_place.odb DEF=$$@ NETLIST=build/$(1)/place/$(1).v \
	  $(LAYPNR) -exit -no_splash tools/export.tcl > build/$(1)/place/export.log 2>&1

# abstract of the placed level, which the level above reads
build/$(1)/abstract/$(1).lef: build/$(1)/place/$(1).def $$(call script_stamp,tools/abstract.tcl)
	@mkdir -p $$(@D)
	ODB=$$(call orfs_results,$(1))/3_place.odb LEF=$$@ $(LAYPNR) -exit -no_splash tools/abstract.tcl > build/$(1)/abstract/abstract.log 2>&1
endef

$(foreach level,qpc_slice qpc_top,$(eval $(call level_rules,$(level))))

# equivalence of the slice's placed netlist with its RTL, macros compared at their pins
# scan_en is held low and the scan outputs, which the RTL ties low, are taken off both sides
EQCHECK_DIR := build/qpc_slice/equiv
empty :=
comma := ,
EQCHECK_LIBS := $(subst $(empty) $(empty),$(comma) ,$(strip $(foreach lib,$(SLOW_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib,'$(lib)')))

$(EQCHECK_DIR)/result.txt: build/qpc_slice/place/qpc_slice.def build/qpc_slice/synth/inputs.sha256 $(call script_stamp,tools/eqcheck.yaml)
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top qpc_slice $(addprefix --lib ,$(SLOW_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib) \
	  --remove-port scan_out -o $(EQCHECK_DIR)/in/ref.v $(qpc_slice_rtl) > $(EQCHECK_DIR)/ref.log 2>&1
	perl -0pe 's/(module qpc_slice\s*\([^;]*?)(?:,\s*scan_out(?=\s*\))|\bscan_out\s*,\s*)/$$1/s; s/\boutput\s+(\[7:0\]\s*)scan_out\s*;/wire $$1scan_out;/' \
	  build/qpc_slice/place/qpc_slice.v > $(EQCHECK_DIR)/in/net.v
	cp -r build/qpc_slice/synth/stages $(EQCHECK_DIR)/in/stages
	sed -e "s|@LIBS@|$(EQCHECK_LIBS)|" \
	  -e 's|@TOP@|qpc_slice|g' -e "s|@CLOCKS@|'clk', 'ring_clk'|" -e 's|@THREADS@|$(NUM_CORES)|' \
	  tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; echo "exit $$status" > result.new; test $$status -eq 0 && mv result.new result.txt

.PHONY: FORCE
FORCE:

# slice from the placement on: clock tree, routes, GDS and hand-off views
slice_results := $(call orfs_results,qpc_slice)
slice_orfs = $(call orfs,qpc_slice) -o $(slice_results)/1_2_yosys.v -o $(slice_results)/1_2_yosys.sdc

build/qpc_slice/cts/qpc_slice.def: build/qpc_slice/place/qpc_slice.def
	@mkdir -p $(@D)
	$(slice_orfs) cts > build/qpc_slice/cts/cts.log 2>&1 || { tail -30 build/qpc_slice/cts/cts.log; exit 1; }
	cp $(slice_results)/4_cts.def $@

# the global router's congestion and slack are printed before the detailed router starts
build/qpc_slice/route/qpc_slice.def: build/qpc_slice/cts/qpc_slice.def
	@mkdir -p $(@D)
	$(slice_orfs) $(slice_results)/5_1_grt.odb > build/qpc_slice/route/grt.log 2>&1 || { tail -30 build/qpc_slice/route/grt.log; exit 1; }
	grep -h 'GRT-9010\|GRT-9011\|Total  \|worst slack' build/qpc_slice/logs/asap7/qpc_slice/base/5_1_grt.log
	$(slice_orfs) route > build/qpc_slice/route/route.log 2>&1 || { tail -30 build/qpc_slice/route/route.log; exit 1; }
	cp $(slice_results)/5_3_fillcell.def $@

# the flow's finish without its GDS, since the ECO's database is the one streamed out
$(slice_results)/6_final.odb: build/qpc_slice/route/qpc_slice.def
	@mkdir -p build/qpc_slice/final
	$(slice_orfs) do-finish > build/qpc_slice/final/finish.log 2>&1 || { tail -30 build/qpc_slice/final/finish.log; exit 1; }

slice_eco_results := $(call eco_results,qpc_slice)
$(slice_eco_results)/6_final.odb: $(slice_results)/6_final.odb $(call script_stamp,flow/common/eco.tcl)
	$(call eco_clean,qpc_slice)
	$(slice_orfs) $(call eco_args,qpc_slice) RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco run \
	  > build/qpc_slice/final/eco.log 2>&1 || { tail -30 build/qpc_slice/final/eco.log; exit 1; }
	grep -h '^eco ' build/qpc_slice/final/eco.log
	$(slice_orfs) $(call eco_args,qpc_slice) do-6_report do-gds > build/qpc_slice/final/eco_finish.log 2>&1 \
	  || { tail -30 build/qpc_slice/final/eco_finish.log; exit 1; }

# The stream is written with each shape once, as it is handed off. The kit's cell layouts repeat some shapes,
# and KLayout drops those repeats and proves every cell equal to the flow's stream.
merge_gds = klayout -b -r flow/common/merge_gds.py -rd top=$(1) $(if $(3),-rd block=$(3)) -rd out=$(2) > $(4) 2>&1 \
  || { tail -5 $(4); rm -f $(2); exit 1; }; grep -v '^dropped ' $(4)

build/qpc_slice/final/qpc_slice.gds: $(slice_eco_results)/6_final.odb $(call script_stamp,flow/common/merge_gds.py)
	cp $(slice_eco_results)/6_final.def build/qpc_slice/final/qpc_slice.def
	cp $(slice_eco_results)/6_final.v build/qpc_slice/final/qpc_slice.v
	$(call merge_gds,$(slice_eco_results)/6_final.gds,$@,,build/qpc_slice/final/gds.log)
	cp build/qpc_slice/reports/asap7/qpc_slice/eco/scan_chains_final.txt build/qpc_slice/final/scan_chains.txt

build/qpc_slice/final/qpc_slice.def: build/qpc_slice/final/qpc_slice.gds

# the routed slice's abstract; its Liberty views come from the hand-off's rules
FAST_LIBS := $(subst _SS_,_FF_,$(SLOW_LIBS))

build/qpc_slice/views/qpc_slice.lef: build/qpc_slice/final/qpc_slice.gds $(call script_stamp,tools/abstract.tcl)
	@mkdir -p $(@D)
	ODB=$(slice_eco_results)/6_final.odb LEF=$@ $(LAYPNR) -exit -no_splash tools/abstract.tcl > build/qpc_slice/views/lef.log 2>&1

# picture of the routed slice for the run records
slice_image_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

runs/qpc_slice_route.png: build/qpc_slice/final/qpc_slice.def flow/common/layout_image.tcl
	LEFS="$(slice_image_lefs)" DEF=build/qpc_slice/final/qpc_slice.def IMAGE=build/qpc_slice/final/route_full.png WIDTH=900 \
	  SHOW_LAYERS="M2 M3 M4 M5 M6" ROUTES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/layout_image.tcl > build/qpc_slice/final/image.log 2>&1
	convert build/qpc_slice/final/route_full.png -colors 16 -strip $@
