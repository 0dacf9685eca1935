# hand-off views of both levels, from the final layouts and their sign-off runs
HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_LEVELS := qpc_slice qpc_top
HANDOFF_MODES := func shift capture
HANDOFF_LOGS := $(HANDOFF_DIR)/logs

# Layouts, views and sign-off runs are named by absolute path, so that make judges them by date
# alone. The hand-off takes them as they stand, fails where one is missing, and never starts a
# layout stage.
built = $(abspath $(1))

# release 1.2: the ECO'd slice in release 1.1's top, as their ECO configurations signed them off
handoff_run = $(1)_eco1
handoff_final = build/$(1)_eco1/final
handoff_odb = $(if $(filter qpc_slice,$(1)),$(eco1_slice_results),$(call eco_results,$(1)))/6_final.odb

# corners of the views against sign-off's extractions
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(subst _SS_,_TT_,$(SLOW_LIBS))))
slice_view = $(ECO1_SLICE)/views/qpc_slice_$(1).lib

# Sign-off must have judged the layout and the constraints at hand: each of them that a run lists
# is compared with its digest there.
signoff_judged = python3 -c 'import hashlib, json, os, sys; \
  run = json.load(open(sys.argv[1])); \
  judged = {name: digest for name, digest in run["inputs"].items() if name.startswith((sys.argv[2], "constraints/"))}; \
  changed = [name for name, digest in judged.items() if not os.path.exists(name) or hashlib.sha256(open(name, "rb").read()).hexdigest() != digest]; \
  layout = [name for name in judged if name.startswith(sys.argv[2])]; \
  sys.exit(sys.argv[1] + (" judged another " + ", ".join(changed) if changed else " lists no layout")) if changed or not layout else \
  print(run["name"], run["verdict"], os.path.dirname(sys.argv[1]) + ":", len(judged), "judged files unchanged")' $(1) $(2)

handoff_ir = $(foreach workload,func shift,$(foreach net,VDD VSS,$(foreach kind,voltage.csv current.csv log,ir/$(workload)/$(net).$(kind))))
handoff_files = $(addprefix $(HANDOFF_DIR)/$(1)/,signoff.txt $(1).gds $(1).lef $(1).v $(1).scan_chains.txt \
  $(foreach corner,slow typical fast,$(1)_$(corner).lib) $(1)_slow.spef $(1)_fast.spef \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc) $(handoff_ir))

.PHONY: handoff
handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/SHA256SUMS)
	$(MAKE) --no-print-directory check-handoff HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)

define handoff_level
# both workloads' sign-off runs, rewritten only when their verdicts change
$(HANDOFF_DIR)/$(1)/signoff.txt: $$(call built,$(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))/report.json $(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))_shift/report.json $$(call handoff_final,$(1))/$(1).def) FORCE
	@mkdir -p $$(@D)
	@$$(call signoff_judged,$(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))/report.json,$$(call handoff_final,$(1))/) > $$@.new
	@$$(call signoff_judged,$(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))_shift/report.json,$$(call handoff_final,$(1))/) >> $$@.new
	@cat $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_DIR)/$(1)/$(1).v: $$(call built,$$(call handoff_final,$(1))/$(1).v) $(HANDOFF_DIR)/$(1)/signoff.txt
	cp $$< $$@

# each chain's length, inversions and ends, as the layout wrote them beside the final netlist
$(HANDOFF_DIR)/$(1)/$(1).scan_chains.txt: $$(call built,$$(call handoff_final,$(1))/scan_chains.txt) $(HANDOFF_DIR)/$(1)/signoff.txt
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_slow.spef: $$(call built,$(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))/parasitics/SS.spef) $(HANDOFF_DIR)/$(1)/signoff.txt
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_fast.spef: $$(call built,$(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))/parasitics/FF.spef) $(HANDOFF_DIR)/$(1)/signoff.txt
	cp $$< $$@

# each mode's constraints as the timer reads them on the final database, at the slow corner
$(HANDOFF_DIR)/$(1)/$(1).%.sdc: constraints/$(1).%.sdc $$(wildcard constraints/*.sdc) flow/common/resolve_sdc.tcl $(HANDOFF_DIR)/$(1)/signoff.txt
	@mkdir -p $(HANDOFF_LOGS)
	ODB=$$(call handoff_odb,$(1)) SPEF=$(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))/parasitics/SS.spef SDC=$$< OUT=$$@ \
	  LIBS="$(SLOW_LIBS) $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeregfile_64x64.lib $(if $(filter qpc_top,$(1)),$$(call slice_view,slow))" \
	  $(LAYPNR) -exit -no_splash flow/common/resolve_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$$*_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$$*_sdc.log; rm -f $$@; exit 1; }
	! grep -n 'signoff\|at_mean_arrival' $$@

# static IR drop of the functional and the shift workload
$(HANDOFF_DIR)/$(1)/ir/func/%: $$(call built,$(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))/ir/%) $(HANDOFF_DIR)/$(1)/signoff.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/ir/shift/%: $$(call built,$(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))_shift/ir/%) $(HANDOFF_DIR)/$(1)/signoff.txt
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/SHA256SUMS: $$(filter-out %/SHA256SUMS,$$(call handoff_files,$(1)))
	cd $(HANDOFF_DIR)/$(1) && sha256sum $$(patsubst $(HANDOFF_DIR)/$(1)/%,%,$$^) > SHA256SUMS
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level))))

# slice: layout and views as built, no view older than the layout
$(HANDOFF_DIR)/qpc_slice/qpc_slice.gds: $(call built,$(ECO1_SLICE)/final/qpc_slice.gds) $(HANDOFF_DIR)/qpc_slice/signoff.txt
	cp $< $@

$(HANDOFF_DIR)/qpc_slice/qpc_slice.lef: $(call built,$(ECO1_SLICE)/views/qpc_slice.lef $(ECO1_SLICE)/final/qpc_slice.gds) $(HANDOFF_DIR)/qpc_slice/signoff.txt
	test $< -nt $(ECO1_SLICE)/final/qpc_slice.gds || { echo "$< is older than the slice's layout"; exit 1; }
	cp $< $@

$(HANDOFF_DIR)/qpc_slice/qpc_slice_%.lib: $(call built,$(call slice_view,slow) $(call slice_view,typical) $(call slice_view,fast) $(ECO1_SLICE)/final/qpc_slice.gds) $(HANDOFF_DIR)/qpc_slice/signoff.txt
	test $(call slice_view,$*) -nt $(ECO1_SLICE)/final/qpc_slice.gds || { echo "$(call slice_view,$*) is older than the slice's layout"; exit 1; }
	cp $(call slice_view,$*) $@

# top: GDS holding the slice, abstract, and Liberty a corner with the slices by their own views
top_odb = $(call eco_results,qpc_top)/6_final.odb
top_spefs = $(foreach corner,SS TT FF,$(HANDOFF_SIGNOFF)/qpc_top_eco1/parasitics/$(corner).spef)

$(HANDOFF_DIR)/qpc_top/qpc_top.gds: $(call built,$(ECO1_TOP)/final/qpc_top.gds $(ECO1_SLICE)/final/qpc_slice.gds) flow/common/merge_gds.py $(HANDOFF_DIR)/qpc_top/signoff.txt
	@mkdir -p $(HANDOFF_LOGS)
	klayout -b -r flow/common/merge_gds.py -rd top=$(ECO1_TOP)/final/qpc_top.gds -rd block=$(ECO1_SLICE)/final/qpc_slice.gds \
	  -rd out=$@ > $(HANDOFF_LOGS)/qpc_top_gds.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/qpc_top_gds.log; rm -f $@; exit 1; }
	cat $(HANDOFF_LOGS)/qpc_top_gds.log

# the abstract's supply pins are the whole M9 straps, where the bumps land
$(HANDOFF_DIR)/qpc_top/qpc_top.lef: $(call built,$(top_odb) $(ECO1_TOP)/final/qpc_top.def) tools/abstract.tcl flow/common/abstract_supply.py $(HANDOFF_DIR)/qpc_top/signoff.txt
	@mkdir -p $(HANDOFF_LOGS)
	ODB=$(top_odb) LEF=$(HANDOFF_LOGS)/qpc_top_edges.lef $(LAYPNR) -exit -no_splash tools/abstract.tcl > $(HANDOFF_LOGS)/qpc_top_lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/qpc_top_lef.log; exit 1; }
	python3 flow/common/abstract_supply.py $(ECO1_TOP)/final/qpc_top.def $(HANDOFF_LOGS)/qpc_top_edges.lef $@

$(HANDOFF_DIR)/qpc_top/qpc_top_%.lib: $(call built,$(top_odb) $(top_spefs) $(call slice_view,slow) $(call slice_view,typical) $(call slice_view,fast)) \
  flow/qpc_top/views.tcl flow/qpc_top/views.sdc $(HANDOFF_DIR)/qpc_top/signoff.txt
	@mkdir -p $(HANDOFF_LOGS)
	TIMING_VIEWS=1 ODB=$(top_odb) CORNER=$* LIBS="$(call corner_libs,$*) $(LIB_DIR)/fakeregfile_64x64.lib $(call slice_view,$*)" \
	  SDC=flow/qpc_top/views.sdc SPEF=$(HANDOFF_SIGNOFF)/qpc_top_eco1/parasitics/$(call signoff_corner,$*).spef LIB=$@ \
	  $(LAYPNR) -exit -no_splash flow/qpc_top/views.tcl > $(HANDOFF_LOGS)/qpc_top_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/qpc_top_$*.log; rm -f $@; exit 1; }
