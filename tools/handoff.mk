# hand-off views of both levels, from the final layouts and their sign-off runs
HANDOFF_DIR ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_LEVELS := qpc_slice qpc_top
HANDOFF_MODES := func shift capture
HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
HANDOFF_OPENROAD := openroad -no_splash -exit
HANDOFF_STA := sta -no_splash -exit
HANDOFF_THREADS ?= 4

# slow and fast first, since the views are read as they appear
HANDOFF_CORNERS := slow fast typical

# Layouts, views and sign-off runs are named by absolute path, so that make judges them by date
# alone. The hand-off takes them as they stand, fails where one is missing, and never starts a
# layout stage.
built = $(abspath $(1))

# both levels as their sign-off runs judged them
handoff_run = $(1)
handoff_final = build/$(1)/final
handoff_odb = $(call eco_results,$(1))/6_final.odb

# corners of the views against sign-off's extractions
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))
corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(if $(filter fast,$(1)),$(FAST_LIBS),$(subst _SS_,_TT_,$(SLOW_LIBS))))
slice_view = build/qpc_slice/views/qpc_slice_free_$(1).lib

# the libraries of each level at a corner, the slices by the views that the top's sign-off reads
level_libs = $(call gate_libs,$(call corner_libs,$(2))) $(LIB_DIR)/fakeregfile_128x64.lib \
  $(if $(filter qpc_top,$(1)),$(LIB_DIR)/fakeregfile_64x64.lib $(call slice_view,$(2)))
level_lefs = $(HANDOFF_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL SRAM,$(HANDOFF_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(HANDOFF_LEF_DIR)/fakeregfile_128x64.lef \
  $(if $(filter qpc_top,$(1)),$(HANDOFF_LEF_DIR)/fakeregfile_64x64.lef build/qpc_slice/views/qpc_slice.lef)
signoff_spef = $(HANDOFF_SIGNOFF)/$(call handoff_run,$(1))/parasitics/$(call signoff_corner,$(2)).spef

# The kit gives the clock gates' clock arc the condition (ENA) + (!ENA * SE), and with scan_en holding SE at 1
# the timer disables that arc (CLK GCLK constant SE=1), so in shift mode no clock passes a gate. Sign-off reads
# the sequential libraries without the condition, and the hand-off's sessions read the same copies.
HANDOFF_LIBERTY := $(HANDOFF_LOGS)/liberty
gate_libs = $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(HANDOFF_LIBERTY)/asap7sc7p5t_SEQ_%,$(1))
level_seq = $(filter $(HANDOFF_LIBERTY)/%,$(call level_libs,$(1),$(2)))

$(HANDOFF_LIBERTY)/%.lib: $(LIB_DIR)/%.lib handoff/clock_gate_arcs.py
	@mkdir -p $(@D)
	python3 handoff/clock_gate_arcs.py $< $@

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
  $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).spef $(foreach mode,$(HANDOFF_MODES),$(1)_$(mode)_$(corner).lib $(1).$(mode).$(corner).sdc)) \
  $(if $(filter qpc_slice,$(1)),$(foreach corner,$(HANDOFF_CORNERS),qpc_slice_free_$(corner).lib)) $(handoff_ir))
handoff_views = $(foreach corner,$(HANDOFF_CORNERS),$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(HANDOFF_DIR)/$(level)/$(level)_$(mode)_$(corner).lib)))

# the package, its read-back (sessions side by side) and its manifest
HANDOFF_JOBS ?= 6
.PHONY: handoff
handoff: $(handoff_views) $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_DIR)/$(level)/SHA256SUMS)
	$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) check-handoff HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SIGNOFF=$(HANDOFF_SIGNOFF)
	$(MAKE) --no-print-directory check-handoff-layout HANDOFF_DIR=$(HANDOFF_DIR)
	python3 handoff/manifest.py $(HANDOFF_DIR) $(HANDOFF_LEVELS)

define handoff_level
# both workloads' sign-off runs, rewritten only when their verdicts change
$(HANDOFF_DIR)/$(1)/signoff.txt: $$(call built,$(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))/report.json $(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))_shift/report.json $$(call handoff_final,$(1))/$(1).def) FORCE
	@mkdir -p $$(@D)
	@$$(call signoff_judged,$(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))/report.json,$$(call handoff_final,$(1))/) > $$@.new
	@$$(call signoff_judged,$(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))_shift/report.json,$$(call handoff_final,$(1))/) >> $$@.new
	@cat $$@.new; if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_DIR)/$(1)/$(1).v: $$(call built,$$(call handoff_final,$(1))/$(1).v) $(HANDOFF_DIR)/$(1)/signoff.txt
	cp $$< $$@

# the stream that sign-off judged, byte for byte
$(HANDOFF_DIR)/$(1)/$(1).gds: $$(call built,$$(call handoff_final,$(1))/$(1).gds) handoff/judged_copy.py $(HANDOFF_DIR)/$(1)/signoff.txt
	python3 handoff/judged_copy.py $(HANDOFF_SIGNOFF)/$$(call handoff_run,$(1))/report.json $$(call handoff_final,$(1))/$(1).gds $$@

# each chain's length, inversions and ends, as the layout wrote them beside the final netlist
$(HANDOFF_DIR)/$(1)/$(1).scan_chains.txt: $$(call built,$$(call handoff_final,$(1))/scan_chains.txt) $(HANDOFF_DIR)/$(1)/signoff.txt
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/$(1)_%.spef: $$(call built,$$(call signoff_spef,$(1),slow) $$(call signoff_spef,$(1),typical) $$(call signoff_spef,$(1),fast)) \
  $(HANDOFF_DIR)/$(1)/signoff.txt
	cp $$(call signoff_spef,$(1),$$*) $$@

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

# Liberty of a level, mode and corner, one session each, from the mode's constraints without the port drivers.
# The slice's test modes clock both clock ports from one clock, and handoff/clock_ports.sdc gives ring_clk its own.
# Shift and capture hold scan_en constant, so a second session with it free gives the view its pin group.
view_constraints = constraints/$(1).$(2).sdc $(if $(filter qpc_slice,$(1)),$(if $(filter-out func,$(2)),handoff/clock_ports.sdc))

# laypnr times the inputs of a gate that carry one signal as switching together, while sign-off and the timers
# that read the views take one arc at a time. At the slice's evt_data[15], [18] and [94], whose input buffer
# drives A2 and A3 of one AO32, that took 14 ps off the early data path at SS and put their hold arcs 15 ps
# above the flat reading, so the views are timed arc by arc.
HANDOFF_TIMER := set_joint_inputs 0
view_session = TIMER_SETTINGS="$(HANDOFF_TIMER)" TIMING_VIEWS=1 ODB=$(call handoff_odb,$(1)) LIBS="$(call level_libs,$(1),$(3))" \
  SPEF=$(or $(strip $(7)),$(call signoff_spef,$(1),$(3))) \
  SDC="$(strip $(4))" LIBRARY=$(1)_$(2)_$(3) CELL=$(1) LIB=$(strip $(5)) \
  $(LAYPNR) -threads $(HANDOFF_THREADS) -exit -no_splash handoff/timing_view.tcl > $(strip $(6)) 2>&1 || { tail -20 $(strip $(6)); rm -f $(5); exit 1; }
# each view read back by the open timer, which must give no warning
view_read = LIB=$(1) $(HANDOFF_STA) handoff/read_view.tcl > $(2) 2>&1 && ! grep -i 'warning\|error' $(2) || { cat $(2); rm -f $(1); exit 1; }

# one slice view for all modes
# The top's layout and sign-off load one slice Liberty per corner in every mode. It is written as the per-mode
# views are, from the functional constraints with test_mode and scan_en free, so that scan_en has its setup and
# hold arcs against both clocks. Its parasitics come from an extraction-only run of the slice's sign-off, which
# writes the same SPEF files as the whole run, so the top's layout need not wait for that run.
SLICE_EXTRACTION := build/qpc_slice/extraction
extraction_spef = $(SLICE_EXTRACTION)/parasitics/$(call signoff_corner,$(1)).spef
free_constraints := constraints/qpc_slice.func.sdc handoff/test_free.sdc

$(SLICE_EXTRACTION)/report.json: build/qpc_slice/final/qpc_slice.gds
	$(SIGNOFF) run signoff/qpc_slice.toml -j $(HANDOFF_THREADS) --only parasitics --out $(SLICE_EXTRACTION) > $(SLICE_EXTRACTION).log 2>&1 \
	  || { tail -20 $(SLICE_EXTRACTION).log; exit 1; }
	grep -q '^PASS  parasitics' $(SLICE_EXTRACTION).log || { cat $(SLICE_EXTRACTION).log; exit 1; }

define free_view
$(call slice_view,$(1)): build/qpc_slice/final/qpc_slice.gds $(SLICE_EXTRACTION)/report.json \
  $$(wildcard constraints/*.sdc) handoff/test_free.sdc handoff/timing_view.tcl handoff/read_view.tcl $$(call level_seq,qpc_slice,$(1))
	@mkdir -p $$(@D)
	$$(call view_session,qpc_slice,free,$(1),$(free_constraints),$$@,build/qpc_slice/views/free_$(1).log,$$(call extraction_spef,$(1)))
	$$(call view_read,$$@,build/qpc_slice/views/free_$(1)_read.log)
	grep -q 'timing_type : hold_rising' <(sed -n '/pin("scan_en")/,/^    }/p' $$@) || { echo "$$@: scan_en has no hold arc"; rm -f $$@; exit 1; }
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call free_view,$(corner))))

define handoff_view
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).lib: $$(call built,$$(call handoff_odb,$(1)) $$(call signoff_spef,$(1),$(3)) $(if $(filter qpc_top,$(1)),$$(call slice_view,$(3)))) \
  $$(wildcard constraints/*.sdc) handoff/timing_view.tcl handoff/read_view.tcl handoff/clock_ports.sdc tools/handoff.mk \
  $(if $(filter func,$(2)),,handoff/scan_enable.sdc handoff/merge_pin.py) $$(call level_seq,$(1),$(3)) $(HANDOFF_DIR)/$(1)/signoff.txt
	@mkdir -p $(HANDOFF_LOGS)
ifeq ($(2),func)
	$$(call view_session,$(1),$(2),$(3),$$(call view_constraints,$(1),$(2)),$$@,$(HANDOFF_LOGS)/$(1)_$(2)_$(3).log)
else
	$$(call view_session,$(1),$(2),$(3),$$(call view_constraints,$(1),$(2)),$(HANDOFF_LOGS)/$(1)_$(2)_$(3).lib,$(HANDOFF_LOGS)/$(1)_$(2)_$(3).log)
	$$(call view_session,$(1),$(2),$(3),constraints/$(1).$(2).sdc handoff/scan_enable.sdc $$(filter handoff/%,$$(call view_constraints,$(1),$(2))),\
	  $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_scan_en.lib,$(HANDOFF_LOGS)/$(1)_$(2)_$(3)_scan_en.log)
	python3 handoff/merge_pin.py $(HANDOFF_LOGS)/$(1)_$(2)_$(3).lib $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_scan_en.lib scan_en $$@
endif
	$$(call view_read,$$@,$(HANDOFF_LOGS)/$(1)_$(2)_$(3)_read.log)

# The mode's constraints as sign-off reads them at this corner, each budget's reference register by name.
# They are resolved in the open timer on the final DEF, as in sign-off, because the router's timer puts the
# clock arrivals a few tenths of a picosecond from sign-off's and picked other reference registers.
$(HANDOFF_DIR)/$(1)/$(1).$(2).$(3).sdc: $$(call built,$$(call handoff_final,$(1))/$(1).def $$(call signoff_spef,$(1),$(3)) \
  $(if $(filter qpc_top,$(1)),$$(call slice_view,$(3)) build/qpc_slice/views/qpc_slice.lef)) \
  $$(wildcard constraints/*.sdc) handoff/resolve_sdc.tcl $$(call level_seq,$(1),$(3)) $(HANDOFF_DIR)/$(1)/signoff.txt
	@mkdir -p $(HANDOFF_LOGS)
	LEFS="$$(call level_lefs,$(1))" LIBS="$$(call level_libs,$(1),$(3))" DEF=$$(call handoff_final,$(1))/$(1).def \
	  SPEF=$$(call signoff_spef,$(1),$(3)) SDC=constraints/$(1).$(2).sdc OUT=$$@ \
	  $(HANDOFF_OPENROAD) -threads $(HANDOFF_THREADS) handoff/resolve_sdc.tcl > $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/$(1)_$(2)_$(3)_sdc.log; rm -f $$@; exit 1; }
	! grep -n 'signoff\|at_mean_arrival' $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_view,$(level),$(mode),$(corner))))))

# Every port budget of the handed-off constraints against sign-off's reading of the same mode and corner.
# HANDOFF_SDC_RUNS names sign-off's run folder, with {level}, {mode} and {corner} (SS, TT, FF) filled in.
HANDOFF_SDC_RUNS ?= $(HANDOFF_SIGNOFF)/{level}/timing/{mode}/{corner}
.PHONY: check-handoff-sdc
check-handoff-sdc:
	python3 checks/handoff_sdc.py --handoff $(HANDOFF_DIR) --runs '$(HANDOFF_SDC_RUNS)' \
	  --levels $(HANDOFF_LEVELS) --modes $(HANDOFF_MODES) --corners $(foreach corner,$(HANDOFF_CORNERS),$(corner):$(call signoff_corner,$(corner)))

# The slice's free views are shipped as the top's sign-off read them, and their extraction-only parasitics
# must equal those of the slice's whole sign-off run.
$(HANDOFF_DIR)/qpc_slice/qpc_slice_free_%.lib: $(call built,$(call slice_view,%) $(HANDOFF_SIGNOFF)/qpc_top/report.json) \
  handoff/judged_copy.py handoff/same_extraction.py $(HANDOFF_DIR)/qpc_slice/signoff.txt
	python3 handoff/same_extraction.py $(call extraction_spef,$*) $(call signoff_spef,qpc_slice,$*)
	python3 handoff/judged_copy.py $(HANDOFF_SIGNOFF)/qpc_top/report.json $(call slice_view,$*) $@

# slice: abstract as built, no older than the layout
$(HANDOFF_DIR)/qpc_slice/qpc_slice.lef: $(call built,build/qpc_slice/views/qpc_slice.lef build/qpc_slice/final/qpc_slice.gds) $(HANDOFF_DIR)/qpc_slice/signoff.txt
	test $< -nt build/qpc_slice/final/qpc_slice.gds || { echo "$< is older than the slice's layout"; exit 1; }
	cp $< $@

# top: abstract
top_odb = $(call eco_results,qpc_top)/6_final.odb

# the abstract's supply pins are the whole M9 straps, where the bumps land
$(HANDOFF_DIR)/qpc_top/qpc_top.lef: $(call built,$(top_odb) build/qpc_top/final/qpc_top.def) tools/abstract.tcl flow/common/abstract_supply.py $(HANDOFF_DIR)/qpc_top/signoff.txt
	@mkdir -p $(HANDOFF_LOGS)
	ODB=$(top_odb) LEF=$(HANDOFF_LOGS)/qpc_top_edges.lef $(LAYPNR) -exit -no_splash tools/abstract.tcl > $(HANDOFF_LOGS)/qpc_top_lef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/qpc_top_lef.log; exit 1; }
	python3 flow/common/abstract_supply.py build/qpc_top/final/qpc_top.def $(HANDOFF_LOGS)/qpc_top_edges.lef $@
