# release 1.2: functional ECO of the routed slice, and the top signed off with the ECO'd slice
# Release 1.1's databases are built by the rules above and are only read here.
ECO1_SLICE := build/qpc_slice_eco1
ECO1_TOP := build/qpc_top_eco1
eco1_slice_results := build/qpc_slice/results/asap7/qpc_slice/eco1
eco1_slice_orfs = $(slice_orfs) FLOW_VARIANT=eco1 ROUTED_ODB=$(slice_eco_results)/6_final.odb \
  ECO_PATCH=$(ECO1_SLICE)/patch/cone.tcl

.PHONY: synth-slice-eco1 eco1-slice views-slice-eco1 gds-top-eco1
synth-slice-eco1: $(ECO1_SLICE)/synth/qpc_slice.v
eco1-slice: $(ECO1_SLICE)/final/qpc_slice.gds
views-slice-eco1: $(ECO1_SLICE)/views/qpc_slice.lef $(ECO1_SLICE)/views/qpc_slice_slow.lib \
  $(ECO1_SLICE)/views/qpc_slice_fast.lib $(ECO1_SLICE)/views/qpc_slice_typical.lib
gds-top-eco1: $(ECO1_TOP)/final/qpc_top.gds

# synthesis of the patched RTL, with the settings of the frozen slice
$(ECO1_SLICE)/synth/inputs.sha256: $(ECO1_SRC)/applied FORCE
	$(call sums,$(addprefix $(ECO1_SRC)/,$(filter rtl/%,$(qpc_slice_rtl))) tools/synth.tcl constraints/qpc_common.sdc $(wildcard constraints/qpc_slice.*.sdc))

$(ECO1_SLICE)/synth/qpc_slice.v: $(ECO1_SLICE)/synth/inputs.sha256
	rm -rf $(@D)/stages
	printf '%s\n' $(foreach file,$(qpc_slice_rtl),$(if $(filter rtl/%,$(file)),$(ECO1_SRC)/$(file),$(file))) > $(@D)/qpc_slice.files
	$(GATESYN) tools/synth.tcl qpc_slice $(@D) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	$(call unit_counts,$@) > $(@D)/units.txt

# the cones of the registers whose next state changed, from the new netlist into release 1.1's final netlist
$(ECO1_SLICE)/patch/cone.tcl: $(ECO1_SLICE)/synth/qpc_slice.v build/qpc_slice/final/qpc_slice.gds $(call script_stamp,eco/cone_patch.py)
	@mkdir -p $(@D)
	python3 eco/cone_patch.py --new $< --base build/qpc_slice/final/qpc_slice.v --liberty $(SLOW_LIBS) --out $@ \
	  | tee $(@D)/cone.log

# the ECO on the routed database, then the flow's final report and GDS of the variant
$(eco1_slice_results)/6_final.odb: $(ECO1_SLICE)/patch/cone.tcl $(call script_stamp,eco/qpc_slice_eco1.tcl)
	rm -rf $(foreach dir,results logs reports objects,build/qpc_slice/$(dir)/asap7/qpc_slice/eco1)
	@mkdir -p $(ECO1_SLICE)/final
	$(eco1_slice_orfs) RUN_SCRIPT=eco/qpc_slice_eco1.tcl RUN_LOG_NAME_STEM=6_eco1 run > $(ECO1_SLICE)/final/eco.log 2>&1 \
	  || { tail -30 $(ECO1_SLICE)/final/eco.log; exit 1; }
	grep -h '^eco1 ' $(ECO1_SLICE)/final/eco.log
	$(eco1_slice_orfs) do-6_report do-gds > $(ECO1_SLICE)/final/finish.log 2>&1 || { tail -30 $(ECO1_SLICE)/final/finish.log; exit 1; }

$(ECO1_SLICE)/final/qpc_slice.gds: $(eco1_slice_results)/6_final.odb
	cp $(eco1_slice_results)/6_final.def $(ECO1_SLICE)/final/qpc_slice.def
	cp $(eco1_slice_results)/6_final.v $(ECO1_SLICE)/final/qpc_slice.v
	cp $(eco1_slice_results)/6_final.gds $@
	cp build/qpc_slice/reports/asap7/qpc_slice/eco1/scan_chains_final.txt $(ECO1_SLICE)/final/scan_chains.txt

$(ECO1_SLICE)/final/qpc_slice.def: $(ECO1_SLICE)/final/qpc_slice.gds

# views of the ECO'd slice, one corner a session
$(ECO1_SLICE)/views/qpc_slice.lef: $(ECO1_SLICE)/final/qpc_slice.gds $(call script_stamp,tools/abstract.tcl)
	@mkdir -p $(@D)
	ODB=$(eco1_slice_results)/6_final.odb LEF=$@ $(LAYPNR) -exit -no_splash tools/abstract.tcl > $(@D)/lef.log 2>&1

eco1_corner_libs = $(if $(filter typical,$(1)),$(subst _SS_,_TT_,$(SLOW_LIBS)) $(LIB_DIR)/fakeregfile_128x64.lib,$(call slice_corner_libs,$(1)))
$(ECO1_SLICE)/views/qpc_slice_%.lib: $(ECO1_SLICE)/final/qpc_slice.gds $(call script_stamp,flow/qpc_slice/views.tcl flow/qpc_slice/views.sdc)
	@mkdir -p $(@D)
	TIMING_VIEWS=1 ODB=$(eco1_slice_results)/6_final.odb CORNER=$* LIBS="$(call eco1_corner_libs,$*)" \
	  SDC=flow/qpc_slice/views.sdc RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules LIB=$@ \
	  $(LAYPNR) -exit -no_splash flow/qpc_slice/views.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# the top's own layout as it was, streamed again with the ECO'd slice merged
$(ECO1_TOP)/final/qpc_top.gds: build/qpc_top/final/qpc_top.gds $(ECO1_SLICE)/final/qpc_slice.gds $(ECO1_SLICE)/views/qpc_slice.lef
	rm -rf $(foreach dir,results logs reports objects,build/qpc_top/$(dir)/asap7/qpc_top/eco1)
	@mkdir -p $(@D) $(foreach dir,results logs reports objects,build/qpc_top/$(dir)/asap7/qpc_top/eco1)
	cp $(top_eco_results)/6_final.odb $(top_eco_results)/6_final.def $(top_eco_results)/6_final.v build/qpc_top/results/asap7/qpc_top/eco1/
	$(top_orfs) FLOW_VARIANT=eco1 SLICE_LEF=$(CURDIR)/$(ECO1_SLICE)/views/qpc_slice.lef SLICE_GDS=$(CURDIR)/$(ECO1_SLICE)/final/qpc_slice.gds \
	  SLICE_SLOW_LIB=$(CURDIR)/$(ECO1_SLICE)/views/qpc_slice_slow.lib SLICE_FAST_LIB=$(CURDIR)/$(ECO1_SLICE)/views/qpc_slice_fast.lib \
	  do-gds > $(@D)/gds.log 2>&1 \
	  || { tail -30 $(@D)/gds.log; exit 1; }
	cp build/qpc_top/results/asap7/qpc_top/eco1/6_final.gds $@
	cp build/qpc_top/final/qpc_top.def build/qpc_top/final/qpc_top.v build/qpc_top/final/scan_chains.txt build/qpc_top/final/clock_arrivals.txt $(@D)/
