# top from the placement on: clock tree, routes, GDS with the slices merged, sign-off of the layout
top_results := $(call orfs_results,qpc_top)
top_logs := build/qpc_top/logs/asap7/qpc_top/base
# laypnr's hold repair also pads the ends that meet hold narrowly; on global routes the tree's
# margin is already taken, so only the misses are repaired
top_orfs = $(call orfs,qpc_top) GRT_HOLD_REPAIR_ARGS=-hold_missed_only \
  -o $(top_results)/1_2_yosys.v -o $(top_results)/1_2_yosys.sdc
TOP_ROUTE_CORES := 8

# the top reads the routed slice's abstract, its free views, its chain list and its GDS
qpc_top_views := build/qpc_slice/views/qpc_slice.lef $(foreach corner,slow typical fast,build/qpc_slice/views/qpc_slice_free_$(corner).lib) \
  build/qpc_slice/final/qpc_slice.gds build/qpc_slice/final/scan_chains.txt
build/qpc_top/floorplan/inputs.sha256: $(qpc_top_views)

.PHONY: cts-top grt-top route-top gds-top signoff-layout-top
cts-top: build/qpc_top/cts/qpc_top.def
grt-top: build/qpc_top/route/qpc_top.grt.def
route-top: build/qpc_top/route/qpc_top.def
gds-top: build/qpc_top/final/qpc_top.gds

build/qpc_top/cts/qpc_top.def: build/qpc_top/place/qpc_top.def
	@mkdir -p $(@D)
	$(top_orfs) cts > build/qpc_top/cts/cts.log 2>&1 || { tail -30 build/qpc_top/cts/cts.log; exit 1; }
	cp $(top_results)/4_cts.def $@
	cp build/qpc_top/reports/asap7/qpc_top/base/clock_arrivals_cts.txt build/qpc_top/cts/clock_arrivals.txt

# the global router's congestion and slack are judged before the detailed router starts
build/qpc_top/route/qpc_top.grt.def: build/qpc_top/cts/qpc_top.def
	@mkdir -p $(@D)
	$(top_orfs) $(top_results)/5_1_grt.odb > build/qpc_top/route/grt.log 2>&1 || { tail -30 build/qpc_top/route/grt.log; exit 1; }
	grep -h 'GRT-0096\|GRT-0101\|Total  \|worst slack\|tns' $(top_logs)/5_1_grt.log
	cp $(top_results)/5_1_grt.def $@

build/qpc_top/route/qpc_top.def: build/qpc_top/route/qpc_top.grt.def
	$(top_orfs) NUM_CORES=$(TOP_ROUTE_CORES) route > build/qpc_top/route/route.log 2>&1 || { tail -30 build/qpc_top/route/route.log; exit 1; }
	cp $(top_results)/5_3_fillcell.def $@

# the flow's finish without its GDS, since the ECO's database is the one streamed out
$(top_results)/6_final.odb: build/qpc_top/route/qpc_top.def
	@mkdir -p build/qpc_top/final
	$(top_orfs) do-finish > build/qpc_top/final/finish.log 2>&1 || { tail -30 build/qpc_top/final/finish.log; exit 1; }

top_eco_results := $(call eco_results,qpc_top)
$(top_eco_results)/6_final.odb: $(top_results)/6_final.odb $(call script_stamp,flow/common/eco.tcl)
	$(call eco_clean,qpc_top)
	$(top_orfs) $(call eco_args,qpc_top) RUN_SCRIPT=flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco run \
	  > build/qpc_top/final/eco.log 2>&1 || { tail -30 build/qpc_top/final/eco.log; exit 1; }
	grep -h '^eco ' build/qpc_top/final/eco.log
	$(top_orfs) $(call eco_args,qpc_top) do-6_report do-gds > build/qpc_top/final/eco_finish.log 2>&1 \
	  || { tail -30 build/qpc_top/final/eco_finish.log; exit 1; }

# the stream that sign-off judges and the hand-off ships, with the slice proved equal to its own
build/qpc_top/final/qpc_top.gds: $(top_eco_results)/6_final.odb $(call script_stamp,flow/common/merge_gds.py)
	cp $(top_eco_results)/6_final.def build/qpc_top/final/qpc_top.def
	cp $(top_eco_results)/6_final.v build/qpc_top/final/qpc_top.v
	$(call merge_gds,$(top_eco_results)/6_final.gds,$@,build/qpc_slice/final/qpc_slice.gds,build/qpc_top/final/gds.log)
	cp build/qpc_top/reports/asap7/qpc_top/eco/scan_chains_final.txt build/qpc_top/final/scan_chains.txt
	cp build/qpc_top/reports/asap7/qpc_top/eco/clock_arrivals_final.txt build/qpc_top/final/clock_arrivals.txt

build/qpc_top/final/qpc_top.def: build/qpc_top/final/qpc_top.gds

# timing, clocks and layout checks of the routed top; drc, lvs and power run with the whole sign-off
signoff-layout-top: build/qpc_top/final/qpc_top.gds
	$(SIGNOFF) run signoff/qpc_top.toml -j $(NUM_CORES) --only slack,electrical,clocks,placement,routing,macros,grid \
	  --out build/qpc_top/signoff

# group arrivals, functional skew and shift stagger of the routed top, one corner a session
top_corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS)) $(LIB_DIR)/fakeregfile_64x64.lib \
  build/qpc_slice/views/qpc_slice_free_$(1).lib

.PHONY: clocks-top
clocks-top: build/qpc_top/final/clock_arrivals_slow.txt build/qpc_top/final/clock_arrivals_fast.txt

build/qpc_top/final/clock_arrivals_%.txt: build/qpc_top/final/qpc_top.gds $(call script_stamp,flow/qpc_top/clock_report.tcl)
	ODB=$(top_eco_results)/6_final.odb LIBS="$(call top_corner_libs,$*)" SLICE_LIB=build/qpc_slice/views/qpc_slice_free_$*.lib \
	  SDC=build/qpc_top/synth/qpc_top.sdc RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules REPORT=$@ \
	  $(LAYPNR) -exit -no_splash flow/qpc_top/clock_report.tcl > build/qpc_top/final/clocks_$*.log 2>&1 || { tail -20 build/qpc_top/final/clocks_$*.log; exit 1; }

# picture of the routed top for the run records
top_image_lefs := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef build/qpc_slice/views/qpc_slice.lef

runs/qpc_top_route.png: build/qpc_top/final/qpc_top.def flow/common/layout_image.tcl
	LEFS="$(top_image_lefs)" DEF=build/qpc_top/final/qpc_top.def IMAGE=build/qpc_top/final/route_full.png WIDTH=900 \
	  SHOW_LAYERS="M2 M3 M4 M5 M6 M7" ROUTES=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit flow/common/layout_image.tcl > build/qpc_top/final/image.log 2>&1
	convert build/qpc_top/final/route_full.png -colors 16 -strip $@
