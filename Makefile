TOP := weser_rx
FLOW := build/flow
OPENROAD ?= openroad
KLAYOUT ?= klayout

include tools/tools.mk

# sources
# the file list comes from design.json, and RTL_FILES on the command line wins for a trial top
ifneq ($(wildcard design.json),)
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))')
endif
RTL_FILES ?=
RTL_INCLUDES ?=
# top-level parameters for a trial synthesis, such as FF_TAPS=2
PARAMETERS ?=
CONSTRAINTS := constraints/core_period.sdc constraints/func.sdc constraints/shift.sdc constraints/ports.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(CONSTRAINTS)

.PHONY: all synth floorplan place cts route final gds views picture final-picture check-floorplan loop-report clock-report clean FORCE \
  test-model test-unit $(UNIT_TESTS) bench bench-sizes $(BENCH_SIZES) early ci ci-serial ci-sources
all: place

# content stamps
# a stamp is rewritten only when the content of its inputs changes, so a touched file rebuilds nothing
# each make call writes its own new stamp, so that calls side by side can judge the same stamp
stamp = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new.$$$$; \
  if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi

# synthesis
$(FLOW)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS),$(TOP) $(RTL_INCLUDES) $(PARAMETERS) $(SYNTH_VERSION))
synth: $(FLOW)/synth/$(TOP).v
$(FLOW)/synth/$(TOP).v: $(FLOW)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "no RTL: give design.json or RTL_FILES"; exit 1; }
	$(call synthesize,$(FLOW)/synth,constraints/func.sdc)

# layout stages
# $(call layout_rules,FOLDER,FILES,VARIABLES,STAGES): the stages of one layout from FOLDER/synth, each saving its database
# FILES are read by every stage beside the common ones, and VARIABLES go to every session
# each stage is NAME:SCRIPT:PREVIOUS
LAYOUT_STAGES := 1_setup:setup 2_floorplan:floorplan:1_setup 3_scan:scan:2_floorplan 4_pdn:pdn:3_scan \
  5_place:place:4_pdn 6_cts:cts:5_place 7_route:route:6_cts 8_final:final:7_route
# $(call layout_stage,FOLDER,STAGE,SCRIPT,PREVIOUS,FILES,VARIABLES)
define layout_stage
$(1)/$(2).stamp: $(if $(4),$(1)/$(4).odb,$(1)/synth/$(TOP).v) FORCE
	$$(call stamp,$$< $(FLOW_COMMON) $(5)$(if $(4), flow/$(3).tcl),$$(PNR_VERSION))
$(1)/$(2).odb: $(1)/$(2).stamp
	$$(call route_script,flow/$(3).tcl,$(1)/$(2).log,$(6) FLOW_OUT=$(1) $(if $(4),FLOW_FROM=$(1)/$(4).odb,NETLIST=$(1)/synth/$(TOP).v))
endef
define layout_rules
$(foreach stage,$(or $(4),$(LAYOUT_STAGES)),$(eval $(call layout_stage,$(1),$(word 1,$(subst :, ,$(stage))),$(word 2,$(subst :, ,$(stage))),$(word 3,$(subst :, ,$(stage))),$(2),$(3))))
$(1)/gds.stamp: $(1)/8_final.odb FORCE
	$$(call stamp,$(1)/8_final.def flow/gds.py,$$(shell $$(KLAYOUT) -v))
$(1)/$(TOP).gds: $(1)/gds.stamp
	$$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(1)/8_final.def -rd gds_file=$$@ -rd top=$$(TOP) \
	  > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
endef
$(eval $(call layout_rules,$(FLOW),,))

floorplan: $(FLOW)/4_pdn.odb
place: $(FLOW)/5_place.odb
cts: $(FLOW)/6_cts.odb
route: $(FLOW)/7_route.odb
final: $(FLOW)/8_final.odb
gds: $(FLOW)/$(TOP).gds

# hand-off views
# the abstract, netlists and parasitics come from one session, each mode's constraints and each corner's timing model
# from one of its own on those parasitics
# the kit has one extraction model, so one SPEF serves every corner
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
view_files = $(addprefix $(1)/$(TOP),.lef .v _pg.v .spef .gds) \
  $(foreach mode,$(VIEW_MODES),$(1)/$(TOP)_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),$(1)/$(TOP)_$(corner).lib)

# $(call view_rules,FOLDER,DATABASE,GDS,VARIABLES): the views of one layout
define view_rules
$(1)/$(TOP).lef $(1)/$(TOP).v $(1)/$(TOP)_pg.v $(1)/$(TOP).spef &: $(2) flow/views.tcl flow/settings.tcl
	@mkdir -p $(1)
	$$(call route_script,flow/views.tcl,$(1)/block.log,$(4) FLOW_FROM=$(2) VIEWS_OUT=$(1) VIEWS_STEP=block)
$(foreach mode,$(VIEW_MODES),$(1)/$(TOP)_$(mode).sdc): $(1)/$(TOP)_%.sdc: $(1)/$(TOP).spef flow/views.tcl $(FLOW_COMMON)
	$$(call route_script,flow/views.tcl,$(1)/$$*.log,$(4) FLOW_FROM=$(2) VIEWS_OUT=$(1) VIEWS_STEP=$$*)
$(foreach corner,$(VIEW_CORNERS),$(1)/$(TOP)_$(corner).lib): $(1)/$(TOP)_%.lib: $(1)/$(TOP).spef flow/views.tcl $(FLOW_COMMON)
	$$(call route_script,flow/views.tcl,$(1)/$$*.log,$(4) FLOW_FROM=$(2) VIEWS_OUT=$(1) VIEWS_STEP=$$*)
$(1)/$(TOP).gds: $(3)
	@mkdir -p $(1)
	cp $$< $$@
endef

VIEWS := $(FLOW)/views
ECO_VIEWS := build/eco/views
$(eval $(call view_rules,$(VIEWS),$(FLOW)/8_final.odb,$(FLOW)/$(TOP).gds))
$(eval $(call view_rules,$(ECO_VIEWS),build/eco/9_eco.odb,build/eco/$(TOP).gds))
VIEW_FILES := $(call view_files,$(VIEWS))
ECO_VIEW_FILES := $(call view_files,$(ECO_VIEWS))
.PHONY: eco-views
views: $(VIEW_FILES) $(ECO_VIEW_FILES)
eco-views: $(ECO_VIEW_FILES)

# the views read as the chip reads them, each against what the block promises
# release 1.1's abstract must equal release 1.0's
.PHONY: read-views eco-read-views
read-views: $(VIEW_FILES)
	python3 scripts/read_views.py $(VIEWS)
eco-read-views: $(ECO_VIEW_FILES) $(VIEW_FILES)
	python3 scripts/read_views.py $(ECO_VIEWS) --same-lef $(VIEWS)/$(TOP).lef

# picture of the placed design
picture: $(FLOW)/$(TOP).png
$(FLOW)/$(TOP).png: $(FLOW)/5_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/5_place.def PICTURE_PNG=$@ PICTURE_WIDTH=640 \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1 || { tail -20 $(FLOW)/picture.log; exit 1; }

# picture of the routed design
# wiring and fill are left out, the cells coloured by unit and the macros named by role
PYTHON_EXE ?= python3
final-picture: $(FLOW)/$(TOP)_final.png
$(FLOW)/$(TOP)_final.png: $(FLOW)/8_final.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(FLOW)/8_final.def $@ 800 > $(FLOW)/final_picture.log 2>&1 \
	  || { tail -20 $(FLOW)/final_picture.log; exit 1; }
	@cat $(FLOW)/final_picture.log

# checks
# the floorplan check reads the netlist as it entered placement and the placed design
CHECK_OUT ?= $(FLOW)
CHECK_FLOORPLAN ?= $(FLOW)/3_scan
CHECK_VARIABLES ?=
CHECK_PLACED ?= $(FLOW)/5_place
check-floorplan: $(CHECK_PLACED).odb
	@$(call route_check,scripts/check_floorplan.tcl,$(CHECK_OUT)/check_floorplan.log,\
	  $(CHECK_VARIABLES) FLOW_OUT=$(CHECK_OUT) CHECK_FLOORPLAN_DEF=$(CHECK_FLOORPLAN).def CHECK_PLACED_DEF=$(CHECK_PLACED).def)

# the decision loop and lms ring of a design, the placed one unless named
# a routed design is timed on the slow corner's parasitics from the last sign-off run, and fails without them
LOOP_DESIGN ?= $(FLOW)/5_place.odb
LOOP_SPEF ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/parasitics/slow_1p08V_125C.spef
loop-report: $(LOOP_DESIGN)
	@$(call route_check,scripts/loop_report.tcl,$(CHECK_OUT)/loop_report.log,\
	  $(CHECK_VARIABLES) FLOW_OUT=$(CHECK_OUT) LOOP_DESIGN=$(LOOP_DESIGN) LOOP_SPEF=$(LOOP_SPEF))

# equivalence with the RTL
.PHONY: equiv equiv-synth
equiv: $(FLOW)/5_place.odb
	@$(call equivalence,$(FLOW)/5_place.v,$(FLOW)/equiv/place)
equiv-synth: $(FLOW)/synth/$(TOP).v
	@$(call equivalence,$(FLOW)/synth/$(TOP).v,$(FLOW)/equiv/synth)

# insertion delay, skew and utilization of a design with its tree, the final one unless named, and its flops by gating domain
CLOCK_DESIGN ?= $(FLOW)/8_final.odb
clock-report: $(CLOCK_DESIGN)
	@$(call route_check,scripts/clock_report.tcl,$(CHECK_OUT)/clock_report.log,$(CHECK_VARIABLES) FLOW_OUT=$(CHECK_OUT) CLOCK_DESIGN=$(CLOCK_DESIGN))

# model and unit tests
test-model:
	python3 -m pytest -q tests/model

UNITS := apb corr demap err_bank mf slot_port slot_wr
UNIT_TESTS := $(addprefix unit-,$(UNITS)) unit-eq-2 unit-eq-3 unit-eq-4
test-unit: $(UNIT_TESTS)
$(addprefix unit-,$(UNITS)): unit-%:
	@mkdir -p build/unit
	@$(call unit_test,$*,) > build/unit/$*.log 2>&1 || { tail -20 build/unit/$*.log; exit 1; }
	@tail -1 build/unit/$*.log
unit-eq-%:
	@mkdir -p build/unit
	@$(call unit_test,eq,-G FF_TAPS=$*) > build/unit/eq_$*.log 2>&1 || { tail -20 build/unit/eq_$*.log; exit 1; }
	@tail -1 build/unit/eq_$*.log

# every testbench run at each accepted FF_TAPS, in the four-state simulator
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_SIZES := $(foreach size,2 3 4,$(addprefix bench-$(size)-,$(BENCH_RUNS)))
bench-sizes: $(BENCH_SIZES)
$(BENCH_SIZES): bench-%:
	@mkdir -p build/bench-sizes
	@$(call bench_run,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*))) > build/bench-sizes/$*.log 2>&1 || { tail -20 build/bench-sizes/$*.log; exit 1; }
	@grep -q '^BENCH PASS' build/bench-sizes/$*.log && tail -1 build/bench-sizes/$*.log

# sign-off groups run in CI
SIGNOFF_CONFIG := signoff/weser_rx.toml
BENCH_CHECKS ?= lock,design,bench,coverage,mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/weser_rx_bench
early: $(FLOW)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/5_place.def --out build/signoff/weser_rx_early

# sign-off: every level to GDS and views, then the sign-off command and the project's own checks on its final design
# the levels run side by side (scripts/run_levels.sh): each level's sign-off run starts once its own layout and views
# are built, with SIGNOFF_LEVEL_JOBS cores, and its own checks follow it; the plan derives the number of cores
# a level is NAME|AFTER|BUILD STEPS|RUN STEP|CHECK STEPS, AFTER being the level whose layout its build reads
# SIGNOFF_OPTIONS can narrow the command, as in --only slack
SIGNOFF_OPTIONS ?=
# the sign-off's cores, which change no figure, while the layout's thread count stays pinned
SIGNOFF_JOBS ?= $(THREADS)
# two runs at once, seven cores each: a run's four DRC decks and its LVS leave two slots to the rest of the run, and two
# runs at their peak take 33 GiB (the plan's section on the sign-off of every level)
SIGNOFF_LEVEL_RUNS ?= 2
SIGNOFF_LEVEL_JOBS ?= 7
LEVEL_weser_rx := weser_rx||gds base-views read-views|signoff-run|scan-sim x-check clock-report base-loop-report \
  check-floorplan
LEVEL_weser_rx_eco1 := weser_rx_eco1|weser_rx|eco-gds eco-views eco-read-views|eco-signoff-run|eco-scan-sim eco-x-check \
  eco-clock-report eco-loop-report eco-check-floorplan
LEVEL_weser_rx_130 := weser_rx_130|weser_rx_eco1|g130-gds g130-views g130-read-views|g130-signoff-run|g130-correlation \
  g130-scan-sim g130-x-check g130-clock-report g130-loop-report g130-check-floorplan
LEVEL_weser_rx_eco2 := weser_rx_eco2|weser_rx_eco1|eco2-gds eco2-views eco2-read-views|eco2-signoff-run|eco2-masks \
  eco2-scan-sim eco2-x-check eco2-clock-report eco2-loop-report eco2-check-floorplan
# the levels come in families, each a call of its own that builds every database its levels read: release 1.0 with
# its ECOs, the compact derivative with its ECOs, and the grade; FAMILY names one, and without it they run in turn
FAMILY_base := weser_rx weser_rx_eco1 weser_rx_eco2
FAMILY_compact := weser_rx_compact weser_rx_compact_eco1 weser_rx_compact_eco2 weser_rx_compact_eco3
FAMILY_grade := weser_rx_130
SIGNOFF_FAMILIES := base compact grade
FAMILY ?=
.PHONY: signoff signoff-family signoff-run base-views base-loop-report
signoff:
	@test -z "$(FAMILY)" || test -n "$(FAMILY_$(FAMILY))" || { echo "no family $(FAMILY): give one of $(SIGNOFF_FAMILIES)"; exit 1; }
	@failed=0; for family in $(or $(FAMILY),$(SIGNOFF_FAMILIES)); do \
	  echo "family $$family"; \
	  $(MAKE) --no-print-directory signoff-family SIGNOFF_FAMILY=$$family || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]
signoff-family:
	@LEVELS_OUT=build/levels/$(SIGNOFF_FAMILY) scripts/run_levels.sh $(SIGNOFF_LEVEL_RUNS) $(SIGNOFF_LEVEL_JOBS) \
	  $(foreach level,$(FAMILY_$(SIGNOFF_FAMILY)),"$(strip $(LEVEL_$(level)))")
base-views: $(VIEW_FILES)
base-loop-report: $(FLOW)/8_final.odb
	@$(MAKE) --no-print-directory loop-report LOOP_DESIGN=$(FLOW)/8_final.odb
signoff-run: $(FLOW)/$(TOP).gds
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)

# every CI step, each counted as passed or failed: the shared inputs first, then the simulations, the layout steps of
# releases 1.0 to 1.3, those of release 1.4, those of release 1.5 and those of release 1.6 in five lanes side by side,
# each lane's steps in turn, and each sign-off run with a folder of its own
# the first step builds side by side what more than one lane reads: the four patched copies, release 1.0's floorplan
# and release 1.3's synthesized netlist
CI_FIRST ?= ci-first
CI_SIMULATION ?= test-model test-unit bench bench-sizes eco-bench eco-unit eco2-unit eco2-unit-wrong
CI_LAYOUT ?= place check-floorplan loop-report equiv early eco-equiv-synth g130-equiv-synth g130-place g130-check-placed \
  g130-loop-placed g130-early eco2-early eco2-equiv-final
CI_COMPACT ?= eco2-bench eco2-equiv-synth compact-place compact-check-placed compact-loop-placed compact-early
CI_RELEASE15 ?= compact-eco-equiv-synth compact-eco-unit compact-eco-unit-wrong compact-eco-early-synth compact-eco-bench
CI_RELEASE16 ?= compact-eco2-equiv-synth compact-eco2-unit compact-eco2-unit-wrong compact-eco2-early-synth compact-eco2-bench
CI_RELEASE17 ?= compact-eco3-equiv-synth compact-eco3-unit compact-eco3-unit-wrong compact-eco3-early-synth compact-eco3-bench
CI_STEPS ?= eco-src eco2-src compact-eco-src compact-eco2-src compact-eco3-src $(CI_SIMULATION) $(CI_LAYOUT) $(CI_COMPACT) \
  $(CI_RELEASE15) $(CI_RELEASE16) $(CI_RELEASE17)
ci:
	@scripts/run_lanes.sh "$(CI_FIRST)" "$(CI_SIMULATION)" "$(CI_LAYOUT)" "$(CI_COMPACT)" "$(CI_RELEASE15)" "$(CI_RELEASE16)" \
	  "$(CI_RELEASE17)"
# the same steps one after another
ci-serial:
	@scripts/run_steps.sh $(CI_STEPS)
# the patched copies, side by side
ci-sources: eco-src eco2-src compact-eco-src compact-eco2-src compact-eco3-src


clean:
	rm -rf $(FLOW)/synth $(FLOW)/reports $(FLOW)/*.stamp $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.log $(FLOW)/*.png $(FLOW)/*.v $(FLOW)/*.gds

FORCE:

# scan shift and reset runs on the routed netlist
# the placed netlist and the stitching log give the lengths that the routed chains must shift through
.PHONY: scan-sim x-check
GATE_NETLIST ?= $(FLOW)/8_final.v
SCAN_NETLIST ?= $(FLOW)/5_place.v
SCAN_LOG ?= $(FLOW)/5_place.log
SCANSIM_OUT ?= build/scansim
X_CHECK_ID ?= 57520001
scan-sim:
	@test -f $(GATE_NETLIST) || { echo "scan-sim: no $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(SCANSIM_OUT)
	@python3 tests/scan/chains.py lengths $(SCAN_NETLIST) --log $(SCAN_LOG) --output $(SCANSIM_OUT)/lengths.f
	@$(call gate_sim,tests/scan/files.f,$(GATE_NETLIST),scan_shift_tb,$(SCANSIM_OUT)/lengths.f) \
	  > $(SCANSIM_OUT)/scan_shift.log 2>&1 || { tail -20 $(SCANSIM_OUT)/scan_shift.log; exit 1; }
	@grep '^chain' $(SCANSIM_OUT)/scan_shift.log; grep '^SCAN SHIFT PASS' $(SCANSIM_OUT)/scan_shift.log

x-check:
	@test -f $(GATE_NETLIST) || { echo "x-check: no $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(SCANSIM_OUT)
	@python3 tests/scan/chains.py ends $(GATE_NETLIST) --output $(SCANSIM_OUT)/ends.f
	@echo +id=$(X_CHECK_ID) >> $(SCANSIM_OUT)/ends.f
	@$(call gate_sim,tests/xcheck/files.f,$(GATE_NETLIST),reset_x_tb,$(SCANSIM_OUT)/ends.f) \
	  > $(SCANSIM_OUT)/reset_x.log 2>&1 || { tail -20 $(SCANSIM_OUT)/reset_x.log; exit 1; }
	@grep '^ID\|^scan_out' $(SCANSIM_OUT)/reset_x.log; grep '^X CHECK PASS' $(SCANSIM_OUT)/reset_x.log

# release 1.1
# the patches in eco/ applied to a copy of the tree, whose bench reads case files made there by the patched model
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/erased_last_*.patch))
ECO_TREE := $(shell find rtl tb model tests -type f -not -path 'tests/cases/*' | sort) design.json
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
$(ECO)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_TREE),)
# the copy is patched and its bench cases written by the patched generator in a folder of its own, which then takes
# the copy's place whole, so that the cases change with their inputs' content and no call reads a copy half made
# $(call patched_copy,FOLDER,PATCHES)
patched_copy = rm -rf $(1).new && mkdir -p $(1).new && cp -r rtl tb model tests design.json $(1).new/ && \
  for patch in $(2); do patch -p1 -s -t -N -F 0 --no-backup-if-mismatch -d $(1).new < $$patch || exit 1; done && \
  ( cd $(1).new && python3 tests/gen_cases.py --taps 2 > gen_cases.log 2>&1 ) || { tail -20 $(1).new/gen_cases.log; exit 1; }; \
  rm -rf $(1) && mv $(1).new $(1)
$(ECO)/src.done: $(ECO)/src.stamp
	$(call patched_copy,$(ECO_SRC),$(ECO_PATCHES))
	touch $@
$(ECO)/design.json: $(ECO)/src.done scripts/eco_design.py
	python3 scripts/eco_design.py design.json $(ECO_SRC) --output $@
.PHONY: eco-src
eco-src: $(ECO)/design.json

# the patched RTL through the same synthesis as release 1.0
$(ECO)/synth.stamp: $(ECO)/src.done FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS),$(TOP) $(RTL_INCLUDES) $(PARAMETERS) $(SYNTH_VERSION))
$(ECO)/synth/$(TOP).v: RTL_FILES := $(ECO_RTL_FILES)
$(ECO)/synth/$(TOP).v: $(ECO)/synth.stamp
	$(call synthesize,$(ECO)/synth,constraints/func.sdc)
.PHONY: eco-synth
eco-synth: $(ECO)/synth/$(TOP).v

# the ECO's stages on the routed database of release 1.0
# the changed registers' cones come from comparing the two netlists, and each stage saves its database
ECO_SETTINGS := flow/settings.tcl flow/setup.tcl flow/eco_settings.tcl $(CONSTRAINTS)
$(ECO)/cones.stamp: $(ECO)/synth/$(TOP).v $(FLOW)/8_final.odb FORCE
	$(call stamp,$(FLOW)/synth/$(TOP).v $(ECO)/synth/$(TOP).v $(FLOW)/8_final.def scripts/eco_cones.py,)
$(ECO)/cones.tcl: $(ECO)/cones.stamp
	$(call netlist_json,$(FLOW)/synth/$(TOP).v,$(ECO)/released.json)
	$(call netlist_json,$(ECO)/synth/$(TOP).v,$(ECO)/patched.json)
	python3 scripts/eco_cones.py $(ECO)/released.json $(ECO)/patched.json $(FLOW)/8_final.def --output $@ > $(ECO)/cones.log 2>&1 \
	  || { tail -20 $(ECO)/cones.log; exit 1; }
	@grep -v 'changed' $(ECO)/cones.log
$(ECO)/9a_edit.stamp: $(ECO)/cones.tcl FORCE
	$(call stamp,$< $(FLOW)/8_final.def $(ECO_SETTINGS) flow/eco_edit.tcl,$(PNR_VERSION))
$(ECO)/9a_edit.odb: $(ECO)/9a_edit.stamp
	$(call route_script,flow/eco_edit.tcl,$(ECO)/9a_edit.log,FLOW_OUT=$(ECO) FLOW_FROM=$(FLOW)/8_final.odb ECO_CONES=$(ECO)/cones.tcl)
$(ECO)/9b_place.stamp: $(ECO)/9a_edit.odb FORCE
	$(call stamp,$(ECO)/9a_edit.def $(ECO_SETTINGS) flow/eco_place.tcl,$(PNR_VERSION))
$(ECO)/9b_place.odb: $(ECO)/9b_place.stamp
	$(call route_script,flow/eco_place.tcl,$(ECO)/9b_place.log,FLOW_OUT=$(ECO) FLOW_FROM=$(ECO)/9a_edit.odb)
$(ECO)/9c_route.stamp: $(ECO)/9b_place.odb FORCE
	$(call stamp,$(ECO)/9b_place.def $(ECO_SETTINGS) flow/eco_route.tcl,$(PNR_VERSION))
$(ECO)/9c_route.odb: $(ECO)/9c_route.stamp
	$(call route_script,flow/eco_route.tcl,$(ECO)/9c_route.log,FLOW_OUT=$(ECO) FLOW_FROM=$(ECO)/9b_place.odb)
$(ECO)/9_eco.stamp: $(ECO)/9c_route.odb FORCE
	$(call stamp,$(ECO)/9c_route.def $(ECO_SETTINGS) flow/eco_final.tcl,$(PNR_VERSION))
$(ECO)/9_eco.odb: $(ECO)/9_eco.stamp
	$(call route_script,flow/eco_final.tcl,$(ECO)/9_eco.log,FLOW_OUT=$(ECO) FLOW_FROM=$(ECO)/9c_route.odb)
$(ECO)/gds.stamp: $(ECO)/9_eco.odb FORCE
	$(call stamp,$(ECO)/9_eco.def flow/gds.py,$(shell $(KLAYOUT) -v))
$(ECO)/$(TOP).gds: $(ECO)/gds.stamp
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO)/9_eco.def -rd gds_file=$@ -rd top=$(TOP) \
	  > $(ECO)/gds.log 2>&1 || { tail -20 $(ECO)/gds.log; exit 1; }
.PHONY: eco-edit eco-place eco-route eco eco-gds
eco-edit: $(ECO)/9a_edit.odb
eco-place: $(ECO)/9b_place.odb
eco-route: $(ECO)/9c_route.odb
eco: $(ECO)/9_eco.odb
eco-gds: $(ECO)/$(TOP).gds

# the project's own checks and the sign-off on the ECO's layout
ECO_SIGNOFF_CONFIG := signoff/weser_rx_eco1.toml
.PHONY: eco-picture eco-signoff-run eco-scan-sim eco-x-check eco-clock-report eco-loop-report eco-check-floorplan eco-bench
eco-signoff-run: $(ECO)/design.json $(ECO)/$(TOP).gds $(FLOW)/8_final.odb
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)
eco-scan-sim: $(ECO)/9_eco.odb
	@$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(ECO)/9_eco.v SCAN_NETLIST=$(ECO)/9_eco.v \
	  SCAN_LOG=$(ECO)/9b_place.log SCANSIM_OUT=build/scansim_eco
eco-x-check: $(ECO)/9_eco.odb
	@$(MAKE) --no-print-directory x-check GATE_NETLIST=$(ECO)/9_eco.v SCANSIM_OUT=build/scansim_eco X_CHECK_ID=57520002
eco-clock-report: $(ECO)/9_eco.odb
	@$(MAKE) --no-print-directory clock-report CLOCK_DESIGN=$(ECO)/9_eco.odb CHECK_OUT=$(ECO)
eco-loop-report: $(ECO)/9_eco.odb
	@$(MAKE) --no-print-directory loop-report LOOP_DESIGN=$(ECO)/9_eco.odb CHECK_OUT=$(ECO) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG)
eco-check-floorplan: $(ECO)/9_eco.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(ECO)/9_eco CHECK_OUT=$(ECO)
eco-bench: $(ECO)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/weser_rx_eco1_bench

# picture of the ECO's layout, with the cells that it added marked
eco-picture: $(ECO)/$(TOP)_eco.png
$(ECO)/$(TOP)_eco.png: $(ECO)/9_eco.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO)/9_eco.def $@ 800 $(ECO)/9c_route.added > $(ECO)/picture.log 2>&1 \
	  || { tail -20 $(ECO)/picture.log; exit 1; }
	@cat $(ECO)/picture.log

# the patched RTL against its synthesized netlist, which the ECO's sign-off proves equal to the ECO's layout
.PHONY: eco-equiv-synth
eco-equiv-synth: RTL_FILES := $(ECO_RTL_FILES)
eco-equiv-synth: EQUIV_STAGES := $(ECO)/synth/stages
eco-equiv-synth: $(ECO)/synth/$(TOP).v
	@$(call equivalence,$(ECO)/synth/$(TOP).v,$(ECO)/equiv/synth)

# release 1.1's unit tests in the patched copy, those whose file list names an RTL file that the patches change and
# that of ERASED_LAST
# the copy holds release 1.0's vectors, so each unit's patched generator writes them again first
ECO_RTL_CHANGED := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_PATCHES))
# the unit tests of release 1.3's registers read what release 1.1's copy doesn't hold, and stay out
ECO2_OWN_UNITS := $(patsubst tests/unit/%/files.f,%,$(wildcard tests/unit/drain_window*/files.f))
ECO_UNITS := $(filter-out $(ECO2_OWN_UNITS),$(sort erased_last $(patsubst tests/unit/%/files.f,%,\
  $(if $(ECO_RTL_CHANGED),$(shell grep -lxF $(addprefix -e ,$(ECO_RTL_CHANGED)) tests/unit/*/files.f)))))
.PHONY: eco-unit
eco-unit: $(ECO)/src.done
	@mkdir -p $(ECO)/unit; failed=0; \
	for unit in $(ECO_UNITS); do \
	  log=$(CURDIR)/$(ECO)/unit/$$unit.log; \
	  ( cd $(ECO_SRC) && if [ -f tests/unit/$$unit/gen_vectors.py ]; then \
	      rm -rf tests/cases/unit_$$unit && python3 tests/unit/$$unit/gen_vectors.py || exit 1; fi && \
	    $(call unit_test,$${unit},) ) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $$log | grep -q ': [1-9][0-9]* passed, 0 failed$$'; then \
	    echo "PASS $$(tail -1 $$log)"; \
	  else \
	    echo "FAIL $$unit"; tail -20 $$log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# release 1.2, the 130 MHz grade of release 1.1
# the patched RTL as a new layout in the frozen outline with release 1.1's pins, built with the grade's period and settings
GRADE := build/g130
GRADE_PERIOD := 7.692
GRADE_SETTINGS := flow/grade_130.tcl
GRADE_PINS := $(ECO)/9_eco.def
GRADE_VARIABLES := CORE_PERIOD=$(GRADE_PERIOD) GRADE_SETTINGS=$(GRADE_SETTINGS) PINS_DEF=$(GRADE_PINS)
GRADE_SIGNOFF_CONFIG := signoff/weser_rx_130.toml
$(GRADE)/synth.stamp: $(ECO)/src.done FORCE
	$(call stamp,$(ECO_RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS),$(TOP) $(RTL_INCLUDES) $(PARAMETERS) $(SYNTH_VERSION) CORE_PERIOD=$(GRADE_PERIOD))
$(GRADE)/synth/$(TOP).v: RTL_FILES := $(ECO_RTL_FILES)
$(GRADE)/synth/$(TOP).v: $(GRADE)/synth.stamp
	export CORE_PERIOD=$(GRADE_PERIOD) && $(call synthesize,$(GRADE)/synth,constraints/func.sdc)
$(GRADE)/1_setup.stamp: $(ECO)/9_eco.odb
# the routed design gets a repair of its last violations before the final stage
GRADE_STAGES := $(filter-out 8_final:%,$(LAYOUT_STAGES)) 7_eco:route_eco:7_route 8_final:final:7_eco
$(eval $(call layout_rules,$(GRADE),$(GRADE_SETTINGS) $(GRADE_PINS),$(GRADE_VARIABLES),$(GRADE_STAGES)))
$(GRADE)/design.json: $(ECO)/design.json scripts/grade_design.py
	python3 scripts/grade_design.py $< --period $(GRADE_PERIOD) --output $@
.PHONY: g130-synth g130-floorplan g130-place g130-cts g130-route g130-eco g130-final g130-gds g130-design
g130-synth: $(GRADE)/synth/$(TOP).v
g130-floorplan: $(GRADE)/4_pdn.odb
g130-place: $(GRADE)/5_place.odb
g130-cts: $(GRADE)/6_cts.odb
g130-route: $(GRADE)/7_route.odb
g130-eco: $(GRADE)/7_eco.odb
g130-final: $(GRADE)/8_final.odb
g130-gds: $(GRADE)/$(TOP).gds
g130-design: $(GRADE)/design.json

# the grade's views, its own checks and its sign-off
GRADE_VIEWS := $(GRADE)/views
$(eval $(call view_rules,$(GRADE_VIEWS),$(GRADE)/8_final.odb,$(GRADE)/$(TOP).gds,$(GRADE_VARIABLES)))
GRADE_VIEW_FILES := $(call view_files,$(GRADE_VIEWS))
views: $(GRADE_VIEW_FILES)
.PHONY: g130-views g130-read-views g130-signoff-run g130-early g130-scan-sim g130-x-check g130-clock-report \
  g130-loop-report g130-loop-placed g130-check-floorplan g130-check-placed g130-picture
g130-views: $(GRADE_VIEW_FILES)
g130-read-views: $(GRADE_VIEW_FILES) $(ECO_VIEW_FILES)
	python3 scripts/read_views.py $(GRADE_VIEWS) --config $(GRADE_SIGNOFF_CONFIG) --same-pins $(ECO_VIEWS)/$(TOP).lef
g130-signoff-run: $(GRADE)/design.json $(ECO)/9_eco.odb
	signoff run $(GRADE_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)
g130-early: $(GRADE)/design.json $(GRADE)/5_place.odb
	signoff run $(GRADE_SIGNOFF_CONFIG) --early $(GRADE)/5_place.def --out build/signoff/weser_rx_130_early
g130-scan-sim: $(GRADE)/8_final.odb
	@$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(GRADE)/8_final.v SCAN_NETLIST=$(GRADE)/5_place.v \
	  SCAN_LOG=$(GRADE)/5_place.log SCANSIM_OUT=build/scansim_g130
g130-x-check: $(GRADE)/8_final.odb
	@$(MAKE) --no-print-directory x-check GATE_NETLIST=$(GRADE)/8_final.v SCANSIM_OUT=build/scansim_g130 X_CHECK_ID=57520002
g130-clock-report: $(GRADE)/8_final.odb
	@$(MAKE) --no-print-directory clock-report CLOCK_DESIGN=$(GRADE)/8_final.odb CHECK_OUT=$(GRADE) CHECK_VARIABLES="$(GRADE_VARIABLES)"
g130-loop-report: $(GRADE)/8_final.odb
	@$(MAKE) --no-print-directory loop-report LOOP_DESIGN=$(GRADE)/8_final.odb CHECK_OUT=$(GRADE) \
	  SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) CHECK_VARIABLES="$(GRADE_VARIABLES)"
g130-loop-placed: $(GRADE)/5_place.odb
	@$(MAKE) --no-print-directory loop-report LOOP_DESIGN=$(GRADE)/5_place.odb CHECK_OUT=$(GRADE) \
	  SIGNOFF_CONFIG=$(GRADE_SIGNOFF_CONFIG) CHECK_VARIABLES="$(GRADE_VARIABLES)"
g130-check-floorplan: $(GRADE)/8_final.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(GRADE)/8_final CHECK_OUT=$(GRADE) \
	  CHECK_FLOORPLAN=$(GRADE)/3_scan CHECK_VARIABLES="$(GRADE_VARIABLES)"
g130-check-placed: $(GRADE)/5_place.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(GRADE)/5_place CHECK_OUT=$(GRADE) \
	  CHECK_FLOORPLAN=$(GRADE)/3_scan CHECK_VARIABLES="$(GRADE_VARIABLES)"
g130-picture: $(GRADE)/$(TOP)_final.png
$(GRADE)/$(TOP)_final.png: $(GRADE)/8_final.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(GRADE)/8_final.def $@ 800 > $(GRADE)/final_picture.log 2>&1 \
	  || { tail -20 $(GRADE)/final_picture.log; exit 1; }
	@cat $(GRADE)/final_picture.log

# the patched RTL against the grade's synthesized netlist, which the grade's sign-off proves equal to its layout
.PHONY: g130-equiv-synth
g130-equiv-synth: RTL_FILES := $(ECO_RTL_FILES)
g130-equiv-synth: EQUIV_STAGES := $(GRADE)/synth/stages
g130-equiv-synth: $(GRADE)/synth/$(TOP).v
	@$(call equivalence,$(GRADE)/synth/$(TOP).v,$(GRADE)/equiv/synth)

# flow slack against the sign-off's at the sign-off's worst endpoints of each mode, corner and check, and at the flow's
# worst paths between registers, on the grade's routed database
# the flow's view has the kit's Liberty and the router's extraction, the sign-off's view its Liberty and SPEF
CORRELATION_SIGNOFF ?= build/signoff/weser_rx_130
.PHONY: g130-correlation
g130-correlation: $(GRADE)/8_final.odb scripts/flow_slack.tcl scripts/correlation.py
	python3 scripts/correlation.py endpoints $(CORRELATION_SIGNOFF)/timing --output $(GRADE)/correlation_endpoints.tsv
	for mode in func shift; do \
	  $(call route_script,scripts/flow_slack.tcl,$(GRADE)/flow_slack_$$mode.log,$(GRADE_VARIABLES) FLOW_FROM=$(GRADE)/8_final.odb \
	    SLACK_MODE=$$mode SLACK_VIEW=flow SLACK_ENDPOINTS=$(GRADE)/correlation_endpoints.tsv SLACK_OUT=$(GRADE)/flow_slack_$$mode.tsv); \
	  $(call route_script,scripts/flow_slack.tcl,$(GRADE)/signoff_slack_$$mode.log,$(GRADE_VARIABLES) FLOW_FROM=$(GRADE)/8_final.odb \
	    SLACK_MODE=$$mode SLACK_VIEW=signoff SLACK_SPEF=$(CORRELATION_SIGNOFF)/parasitics \
	    SLACK_ENDPOINTS=$(GRADE)/correlation_endpoints.tsv SLACK_REGISTERS=$(GRADE)/flow_slack_$$mode.tsv \
	    SLACK_OUT=$(GRADE)/signoff_slack_$$mode.tsv); \
	done
	python3 scripts/correlation.py table $(CORRELATION_SIGNOFF)/timing --flow $(GRADE)/flow_slack_func.tsv $(GRADE)/flow_slack_shift.tsv \
	  --signoff-view $(GRADE)/signoff_slack_func.tsv $(GRADE)/signoff_slack_shift.tsv > $(GRADE)/correlation.txt \
	  || { cat $(GRADE)/correlation.txt; exit 1; }
	@cat $(GRADE)/correlation.txt

# release 1.3, the drain-window flag as a metal-only ECO of release 1.1 on its spare cells
# release 1.1's patches and then those of release 1.3 applied to a copy of the tree
ECO2 := build/eco2
ECO2_SRC := $(ECO2)/src
ECO2_PATCHES := $(sort $(wildcard eco/drain_window_*.patch))
ECO2_RTL_FILES := $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
$(ECO2)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO2_PATCHES) $(ECO_TREE),)
$(ECO2)/src.done: $(ECO2)/src.stamp
	$(call patched_copy,$(ECO2_SRC),$(ECO_PATCHES) $(ECO2_PATCHES))
	touch $@
$(ECO2)/design.json: $(ECO2)/src.done scripts/eco_design.py
	python3 scripts/eco_design.py design.json $(ECO2_SRC) --output $@
.PHONY: eco2-src
eco2-src: $(ECO2)/design.json

# the patched RTL through the same synthesis as releases 1.0 and 1.1, for the proof of the RTL against a netlist
$(ECO2)/synth.stamp: $(ECO2)/src.done FORCE
	$(call stamp,$(ECO2_RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS),$(TOP) $(RTL_INCLUDES) $(PARAMETERS) $(SYNTH_VERSION))
$(ECO2)/synth/$(TOP).v: RTL_FILES := $(ECO2_RTL_FILES)
$(ECO2)/synth/$(TOP).v: $(ECO2)/synth.stamp
	$(call synthesize,$(ECO2)/synth,constraints/func.sdc)
.PHONY: eco2-synth eco2-equiv-synth
eco2-synth: $(ECO2)/synth/$(TOP).v
eco2-equiv-synth: RTL_FILES := $(ECO2_RTL_FILES)
eco2-equiv-synth: EQUIV_STAGES := $(ECO2)/synth/stages
eco2-equiv-synth: $(ECO2)/synth/$(TOP).v
	@$(call equivalence,$(ECO2)/synth/$(TOP).v,$(ECO2)/equiv/synth)

# the patched RTL against release 1.3's final netlist, with the hints of release 1.0's synthesis, from which most of
# that netlist comes
# the database is built in a call of its own, since the patched RTL given to this target would reach its prerequisites
.PHONY: eco2-equiv-final eco2-equiv-final-run
eco2-equiv-final: $(ECO2)/10_eco.odb $(ECO2)/src.done
	@$(MAKE) --no-print-directory eco2-equiv-final-run
eco2-equiv-final-run: RTL_FILES := $(ECO2_RTL_FILES)
eco2-equiv-final-run: EQUIV_STAGES := $(FLOW)/synth/stages
eco2-equiv-final-run:
	@$(call equivalence,$(ECO2)/10_eco.v,$(ECO2)/equiv/final)

# the patched bench, its coverage and mutants
ECO2_SIGNOFF_CONFIG := signoff/weser_rx_eco2.toml
.PHONY: eco2-bench eco2-unit
eco2-bench: $(ECO2)/design.json
	signoff run $(ECO2_SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/weser_rx_eco2_bench

# unit tests in the patched copy: those whose file list names an RTL file that a patch changes, and those of the
# registers that the patches add
# each unit's patched generator writes its vectors again first
ECO2_RTL_CHANGED := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_PATCHES) $(ECO2_PATCHES))
ECO2_UNITS := $(sort erased_last $(ECO2_OWN_UNITS) \
  $(patsubst tests/unit/%/files.f,%,$(if $(ECO2_RTL_CHANGED),$(shell grep -lxF $(addprefix -e ,$(ECO2_RTL_CHANGED)) tests/unit/*/files.f))))
eco2-unit: $(ECO2)/src.done
	@mkdir -p $(ECO2)/unit; failed=0; \
	for unit in $(ECO2_UNITS); do \
	  log=$(CURDIR)/$(ECO2)/unit/$$unit.log; \
	  ( cd $(ECO2_SRC) && if [ -f tests/unit/$$unit/gen_vectors.py ]; then \
	      rm -rf tests/cases/unit_$$unit && python3 tests/unit/$$unit/gen_vectors.py || exit 1; fi && \
	    $(call unit_test,$${unit},) ) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $$log | grep -q ': [1-9][0-9]* passed, 0 failed$$'; then \
	    echo "PASS $$(tail -1 $$log)"; grep -h 'in the listed miss' $$log | sed 's/^/    /'; \
	  else \
	    echo "FAIL $$unit"; tail -20 $$log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# the drain-window unit test on deliberately wrong copies of the patched registers, each of which must fail it
.PHONY: eco2-unit-wrong
eco2-unit-wrong: $(ECO2)/src.done
	@python3 tests/unit/drain_window/wrong_copies.py $(ECO2_SRC) $(ECO2)/wrong > $(ECO2)/wrong.list
	@caught=0; missed=0; for copy in $$(cat $(ECO2)/wrong.list); do \
	  log=$(CURDIR)/$(ECO2)/wrong/$$copy.log; \
	  ( cd $(ECO2)/wrong/$$copy && $(call unit_test,drain_window,) ) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $$log | grep -q ': [1-9][0-9]* passed, 0 failed$$'; then \
	    echo "MISSED $$copy: the test passed"; missed=$$((missed + 1)); \
	  else \
	    echo "caught $$copy: $$(grep -m1 -E 'Error|error|: [0-9]+ passed, [0-9]+ failed' $$log | cut -c1-150)"; \
	    caught=$$((caught + 1)); \
	  fi; \
	done; echo "$$caught caught, $$missed missed"; [ $$missed -eq 0 ] && [ $$caught -gt 0 ]

# the ECO's stages on the routed database of release 1.1
# the changed cones are mapped onto release 1.1's spare set (flow/eco_settings.tcl), and only the nets whose pins
# change are routed again
ECO2_MAP := $(ECO2)/map
ECO2_SPARE_CELLS := sg13g2_inv_1 sg13g2_buf_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 \
  sg13g2_xor2_1 sg13g2_sdfrbpq_1
$(ECO2_MAP)/cones.stamp: $(ECO2)/synth/$(TOP).v $(ECO)/9_eco.odb FORCE
	$(call stamp,$(ECO)/9_eco.v $(ECO)/9_eco.def $(ECO2)/synth/$(TOP).v scripts/eco2_map.py scripts/eco_cones.py,$(SYNTH_VERSION))
$(ECO2_MAP)/cones.v: $(ECO2_MAP)/cones.stamp
	$(call netlist_json,$(ECO)/9_eco.v,$(ECO2_MAP)/released.json)
	$(call netlist_json,$(ECO2)/synth/$(TOP).v,$(ECO2_MAP)/patched.json)
	python3 scripts/eco2_map.py cones $(ECO2_MAP)/released.json $(ECO2_MAP)/patched.json $(ECO)/9_eco.def \
	  --verilog $@ --description $(ECO2_MAP)/cones.json > $(ECO2_MAP)/cones.log 2>&1 || { tail -20 $(ECO2_MAP)/cones.log; exit 1; }
	@grep -v ': input ' $(ECO2_MAP)/cones.log
$(ECO2_MAP)/map.tcl: $(ECO2_MAP)/cones.v
	$(call synthesize_cells,eco2_cones,$(ECO2_SPARE_CELLS),$<,$(ECO2_MAP)/cones_mapped.v)
	$(call netlist_json,$(ECO2_MAP)/cones_mapped.v,$(ECO2_MAP)/cones_mapped.json,eco2_cones)
	python3 scripts/eco2_map.py map $(ECO2_MAP)/cones.json $(ECO2_MAP)/cones_mapped.json $(ECO2_MAP)/released.json \
	  $(ECO2_MAP)/patched.json $(ECO)/9_eco.def --tcl $@ --table $(ECO2_MAP)/map.rst > $(ECO2_MAP)/map.log 2>&1 \
	  || { tail -20 $(ECO2_MAP)/map.log; exit 1; }
	@cat $(ECO2_MAP)/map.log
$(ECO2)/10a_edit.stamp: $(ECO2_MAP)/map.tcl FORCE
	$(call stamp,$< $(ECO)/9_eco.def $(FLOW_COMMON) flow/eco2_edit.tcl,$(PNR_VERSION))
$(ECO2)/10a_edit.odb: $(ECO2)/10a_edit.stamp
	$(call route_script,flow/eco2_edit.tcl,$(ECO2)/10a_edit.log,FLOW_OUT=$(ECO2) FLOW_FROM=$(ECO)/9_eco.odb ECO2_MAP=$(ECO2_MAP)/map.tcl)
$(ECO2)/10b_route.stamp: $(ECO2)/10a_edit.odb FORCE
	$(call stamp,$(ECO2)/10a_edit.def $(FLOW_COMMON) flow/eco2_route.tcl,$(PNR_VERSION))
$(ECO2)/10b_route.odb: $(ECO2)/10b_route.stamp
	$(call route_script,flow/eco2_route.tcl,$(ECO2)/10b_route.log,FLOW_OUT=$(ECO2) FLOW_FROM=$(ECO2)/10a_edit.odb)
.PHONY: eco2-map eco2-edit eco2-route
eco2-map: $(ECO2_MAP)/map.tcl
eco2-edit: $(ECO2)/10a_edit.odb
eco2-route: $(ECO2)/10b_route.odb
$(ECO2)/10_eco.stamp: $(ECO2)/10b_route.odb FORCE
	$(call stamp,$(ECO2)/10b_route.def $(ECO2_MAP)/map.tcl $(FLOW_COMMON) flow/eco2_final.tcl,$(PNR_VERSION))
$(ECO2)/10_eco.odb: $(ECO2)/10_eco.stamp
	$(call route_script,flow/eco2_final.tcl,$(ECO2)/10_eco.log,FLOW_OUT=$(ECO2) FLOW_FROM=$(ECO2)/10b_route.odb ECO2_MAP=$(ECO2_MAP)/map.tcl)
$(ECO2)/gds.stamp: $(ECO2)/10_eco.odb FORCE
	$(call stamp,$(ECO2)/10_eco.def flow/gds.py,$(shell $(KLAYOUT) -v))
$(ECO2)/$(TOP).gds: $(ECO2)/gds.stamp
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(ECO2)/10_eco.def -rd gds_file=$@ -rd top=$(TOP) \
	  > $(ECO2)/gds.log 2>&1 || { tail -20 $(ECO2)/gds.log; exit 1; }
.PHONY: eco2 eco2-gds
eco2: $(ECO2)/10_eco.odb
eco2-gds: $(ECO2)/$(TOP).gds

# release 1.3's views, its own checks and its sign-off
ECO2_VIEWS := $(ECO2)/views
$(eval $(call view_rules,$(ECO2_VIEWS),$(ECO2)/10_eco.odb,$(ECO2)/$(TOP).gds))
ECO2_VIEW_FILES := $(call view_files,$(ECO2_VIEWS))
views: $(ECO2_VIEW_FILES)
.PHONY: eco2-views eco2-read-views eco2-signoff-run eco2-early eco2-scan-sim eco2-x-check eco2-clock-report eco2-loop-report \
  eco2-check-floorplan eco2-picture
eco2-views: $(ECO2_VIEW_FILES)
eco2-read-views: $(ECO2_VIEW_FILES) $(ECO_VIEW_FILES)
	python3 scripts/read_views.py $(ECO2_VIEWS) --config $(ECO2_SIGNOFF_CONFIG) --same-lef $(ECO_VIEWS)/$(TOP).lef
eco2-signoff-run: $(ECO2)/design.json $(ECO2)/$(TOP).gds
	signoff run $(ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS)
# the edited database before routing, with the ECO's constraints
eco2-early: $(ECO2)/design.json $(ECO2)/10a_edit.odb
	signoff run $(ECO2_SIGNOFF_CONFIG) --early $(ECO2)/10a_edit.def --out build/signoff/weser_rx_eco2_early
eco2-scan-sim: $(ECO2)/10_eco.odb
	@$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(ECO2)/10_eco.v SCAN_NETLIST=$(ECO2)/10_eco.v \
	  SCAN_LOG=$(ECO2_MAP)/map.rst SCANSIM_OUT=build/scansim_eco2
eco2-x-check: $(ECO2)/10_eco.odb
	@$(MAKE) --no-print-directory x-check GATE_NETLIST=$(ECO2)/10_eco.v SCANSIM_OUT=build/scansim_eco2 X_CHECK_ID=57520003
eco2-clock-report: $(ECO2)/10_eco.odb
	@$(MAKE) --no-print-directory clock-report CLOCK_DESIGN=$(ECO2)/10_eco.odb CHECK_OUT=$(ECO2)
eco2-loop-report: $(ECO2)/10_eco.odb
	@$(MAKE) --no-print-directory loop-report LOOP_DESIGN=$(ECO2)/10_eco.odb CHECK_OUT=$(ECO2) SIGNOFF_CONFIG=$(ECO2_SIGNOFF_CONFIG)
eco2-check-floorplan: $(ECO2)/10_eco.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(ECO2)/10_eco CHECK_OUT=$(ECO2)

# release 1.3 against release 1.1 mask by mask: the same placed cells, and changes on Metal1 to Metal5 alone
ECO2_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
.PHONY: eco2-masks
eco2-masks: $(ECO2)/$(TOP).gds $(ECO)/$(TOP).gds
	$(PYTHON_EXE) scripts/mask_compare.py $(ECO)/$(TOP).gds $(ECO2)/$(TOP).gds --allow $(ECO2_MASKS) > $(ECO2)/masks.log 2>&1 \
	  || { cat $(ECO2)/masks.log; exit 1; }
	@cat $(ECO2)/masks.log

# picture of release 1.3's layout, with the spares that it uses marked
eco2-picture: $(ECO2)/$(TOP)_eco2.png
$(ECO2)/$(TOP)_eco2.png: $(ECO2)/10_eco.odb $(ECO2_MAP)/map.tcl scripts/layout_picture.py
	sed -n 's/^  {\(spare_[a-z_0-9]*\)}.*/\1/p' $(ECO2_MAP)/map.tcl > $(ECO2)/used_spares.txt
	$(PYTHON_EXE) scripts/layout_picture.py $(ECO2)/10_eco.def $@ 800 $(ECO2)/used_spares.txt "spares used in release 1.3" \
	  > $(ECO2)/picture.log 2>&1 \
	  || { tail -20 $(ECO2)/picture.log; exit 1; }
	@cat $(ECO2)/picture.log

# release 1.4, the compact derivative of release 1.3
# release 1.3's function (the patched RTL of build/eco2, whose synthesized netlist it takes) laid out again at
# 115 MHz in an outline sized at 70% starting utilization within the chip's reservation, with release 1.3's pins
# mapped onto its edges and release 1.1's spare set designed in; its settings are flow/compact.tcl
COMPACT := build/compact
COMPACT_SETTINGS := flow/compact.tcl flow/eco_settings.tcl flow/units.tcl
# the pins of release 1.0's floorplan, which releases 1.1 and 1.3 keep (their sign-off's [frozen] pins), so that CI can
# place release 1.4 before release 1.1 is built
COMPACT_PINS := $(FLOW)/2_floorplan.def
COMPACT_VARIABLES := GRADE_SETTINGS=flow/compact.tcl PINS_DEF=$(COMPACT_PINS)
COMPACT_SIGNOFF_CONFIG := signoff/weser_rx_compact.toml
$(COMPACT)/synth/$(TOP).v: $(ECO2)/synth/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@
$(COMPACT)/1_setup.stamp: $(FLOW)/2_floorplan.odb
$(eval $(call layout_rules,$(COMPACT),$(COMPACT_SETTINGS) $(COMPACT_PINS),$(COMPACT_VARIABLES)))
.PHONY: compact-floorplan compact-place compact-cts compact-route compact-final compact-gds
compact-floorplan: $(COMPACT)/4_pdn.odb
compact-place: $(COMPACT)/5_place.odb
compact-cts: $(COMPACT)/6_cts.odb
compact-route: $(COMPACT)/7_route.odb
compact-final: $(COMPACT)/8_final.odb
compact-gds: $(COMPACT)/$(TOP).gds

# release 1.4's views, its own checks and its sign-off
COMPACT_VIEWS := $(COMPACT)/views
$(eval $(call view_rules,$(COMPACT_VIEWS),$(COMPACT)/8_final.odb,$(COMPACT)/$(TOP).gds,$(COMPACT_VARIABLES)))
# the parasitics of each corner, the router's extraction with its capacitance scaled as the sign-off's corners scale
# theirs (0.88 fast, 1.00 typical, 1.12 slow), each read by its corner's timing model
SPEF_SCALE_slow := 1.12
SPEF_SCALE_typical := 1
SPEF_SCALE_fast := 0.88
COMPACT_CORNER_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(COMPACT_VIEWS)/$(TOP)_$(corner).spef)
$(COMPACT_CORNER_SPEFS): $(COMPACT_VIEWS)/$(TOP)_%.spef: $(COMPACT_VIEWS)/$(TOP).spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@.new && grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@.new && mv $@.new $@
$(foreach corner,$(VIEW_CORNERS),$(COMPACT_VIEWS)/$(TOP)_$(corner).lib): $(COMPACT_VIEWS)/$(TOP)_%.lib: $(COMPACT_VIEWS)/$(TOP)_%.spef
COMPACT_VIEW_FILES := $(call view_files,$(COMPACT_VIEWS)) $(COMPACT_CORNER_SPEFS)
views: $(COMPACT_VIEW_FILES)
COMPACT_CHECK := CHECK_OUT=$(COMPACT) CHECK_VARIABLES="$(COMPACT_VARIABLES)"
.PHONY: compact-views compact-read-views compact-signoff-run compact-early compact-scan-sim compact-x-check \
  compact-clock-report compact-loop-report compact-loop-placed compact-check-floorplan compact-check-placed compact-picture
compact-views: $(COMPACT_VIEW_FILES)
# the abstract against release 1.3's: every pin on the same edge and in the same order, clk by the southwest corner
compact-read-views: $(COMPACT_VIEW_FILES) $(ECO2_VIEW_FILES)
	python3 scripts/read_views.py $(COMPACT_VIEWS) --config $(COMPACT_SIGNOFF_CONFIG) --die-def $(COMPACT)/8_final.def \
	  --same-order $(ECO2_VIEWS)/$(TOP).lef --corner-spef slow=1.12 typical=1 fast=0.88
# COMPACT_SIGNOFF_OPTIONS, as --record, go to release 1.4's run alone
COMPACT_SIGNOFF_OPTIONS ?=
compact-signoff-run: $(ECO2)/design.json $(COMPACT)/$(TOP).gds $(ECO)/9_eco.odb
	signoff run $(COMPACT_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) $(COMPACT_SIGNOFF_OPTIONS)
compact-early: $(ECO2)/design.json $(COMPACT)/5_place.odb
	signoff run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT)/5_place.def --out build/signoff/weser_rx_compact_early
compact-scan-sim: $(COMPACT)/8_final.odb
	@$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(COMPACT)/8_final.v SCAN_NETLIST=$(COMPACT)/5_place.v \
	  SCAN_LOG=$(COMPACT)/5_place.log SCANSIM_OUT=build/scansim_compact
compact-x-check: $(COMPACT)/8_final.odb
	@$(MAKE) --no-print-directory x-check GATE_NETLIST=$(COMPACT)/8_final.v SCANSIM_OUT=build/scansim_compact X_CHECK_ID=57520003
compact-clock-report: $(COMPACT)/8_final.odb
	@$(MAKE) --no-print-directory clock-report CLOCK_DESIGN=$(COMPACT)/8_final.odb $(COMPACT_CHECK)
compact-loop-report: $(COMPACT)/8_final.odb
	@$(MAKE) --no-print-directory loop-report LOOP_DESIGN=$(COMPACT)/8_final.odb SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) $(COMPACT_CHECK)
compact-loop-placed: $(COMPACT)/5_place.odb
	@$(MAKE) --no-print-directory loop-report LOOP_DESIGN=$(COMPACT)/5_place.odb SIGNOFF_CONFIG=$(COMPACT_SIGNOFF_CONFIG) $(COMPACT_CHECK)
compact-check-floorplan: $(COMPACT)/8_final.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(COMPACT)/8_final CHECK_FLOORPLAN=$(COMPACT)/3_scan $(COMPACT_CHECK)
compact-check-placed: $(COMPACT)/5_place.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(COMPACT)/5_place CHECK_FLOORPLAN=$(COMPACT)/3_scan $(COMPACT_CHECK)
# the routed layout with the units coloured and the spare cells marked
compact-picture: $(COMPACT)/$(TOP)_compact.png
$(COMPACT)/$(TOP)_compact.png: $(COMPACT)/8_final.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(COMPACT)/8_final.def $@ 800 $(COMPACT)/5_place.spares "spare cells" \
	  > $(COMPACT)/picture.log 2>&1 || { tail -20 $(COMPACT)/picture.log; exit 1; }
	@cat $(COMPACT)/picture.log
LEVEL_weser_rx_compact := weser_rx_compact|weser_rx_eco2|compact-gds compact-views compact-read-views|compact-signoff-run|\
  compact-scan-sim compact-x-check compact-clock-report compact-loop-report compact-check-floorplan

# what the spare cells cost: the same layout without them (PLACE_SPARES=0) in a folder of its own, its cells and flow
# slack beside release 1.4's, and the sign-off's power of its workload, whose clock power the record compares with
# that of release 1.4's sign-off run
COMPACT_BARE := build/compact_nospares
$(COMPACT_BARE)/synth/$(TOP).v: $(ECO2)/synth/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@
$(COMPACT_BARE)/1_setup.stamp: $(FLOW)/2_floorplan.odb
$(eval $(call layout_rules,$(COMPACT_BARE),$(COMPACT_SETTINGS) $(COMPACT_PINS),$(COMPACT_VARIABLES) PLACE_SPARES=0))
.PHONY: compact-spare-cost
compact-spare-cost: $(COMPACT_BARE)/$(TOP).gds $(COMPACT)/8_final.odb $(ECO2)/design.json
	@for folder in $(COMPACT) $(COMPACT_BARE); do \
	  echo "$$folder: $$(sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $$folder/8_final.def | grep '^ *- ' | grep -vc 'sg13g2_fill\|sg13g2_decap') placed cells," \
	    "$$(grep -c '^ *- clkbuf\|^ *- clk_trunk' $$folder/8_final.def) clock buffers; $$(grep -h '^worst slack' $$folder/7_route.log | tail -2 | tr '\n' ';')"; \
	done
	signoff run $(COMPACT_SIGNOFF_CONFIG) -D folder=compact_nospares --only power --out build/signoff/compact_nospares_power \
	  -j $(SIGNOFF_JOBS) | tail -3
	@python3 -c 'import json; f = json.load(open("build/signoff/compact_nospares_power/report.json"))["figures"]; \
	  print("without spares: power %.3f mW, clock %.3f mW" % (f["power_mw"], f["clock_power_mw"]))'

# the congestion map of release 1.4's first global route, over its placed cells
.PHONY: compact-congestion-map
compact-congestion-map: $(COMPACT)/$(TOP)_congestion.png
$(COMPACT)/$(TOP)_congestion.png: $(COMPACT)/7_route.odb scripts/layout_picture.py
	PICTURE_CONGESTION=$(COMPACT)/reports/congestion.rpt $(PYTHON_EXE) scripts/layout_picture.py $(COMPACT)/5_place.def $@ 800 \
	  > $(COMPACT)/congestion_map.log 2>&1 || { tail -20 $(COMPACT)/congestion_map.log; exit 1; }
	@cat $(COMPACT)/congestion_map.log

# release 1.5, the overtaken drain's figure as a metal-only ECO of release 1.4 on its spare cells
# the patches of releases 1.1, 1.3 and 1.5 applied in turn to a copy of the tree
COMPACT_ECO := build/compact_eco1
COMPACT_ECO_SRC := $(COMPACT_ECO)/src
COMPACT_ECO_PATCHES := $(sort $(wildcard eco/overtaken_drain_*.patch))
COMPACT_ECO_RTL_FILES := $(addprefix $(COMPACT_ECO_SRC)/,$(RTL_FILES))
$(COMPACT_ECO)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO2_PATCHES) $(COMPACT_ECO_PATCHES) $(ECO_TREE),)
$(COMPACT_ECO)/src.done: $(COMPACT_ECO)/src.stamp
	$(call patched_copy,$(COMPACT_ECO_SRC),$(ECO_PATCHES) $(ECO2_PATCHES) $(COMPACT_ECO_PATCHES))
	touch $@
$(COMPACT_ECO)/design.json: $(COMPACT_ECO)/src.done scripts/eco_design.py
	python3 scripts/eco_design.py design.json $(COMPACT_ECO_SRC) --output $@
.PHONY: compact-eco-src
compact-eco-src: $(COMPACT_ECO)/design.json

# the patched RTL through the same synthesis as release 1.3, for the proof of the RTL against a netlist
$(COMPACT_ECO)/synth.stamp: $(COMPACT_ECO)/src.done FORCE
	$(call stamp,$(COMPACT_ECO_RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS),$(TOP) $(RTL_INCLUDES) $(PARAMETERS) $(SYNTH_VERSION))
$(COMPACT_ECO)/synth/$(TOP).v: RTL_FILES := $(COMPACT_ECO_RTL_FILES)
$(COMPACT_ECO)/synth/$(TOP).v: $(COMPACT_ECO)/synth.stamp
	$(call synthesize,$(COMPACT_ECO)/synth,constraints/func.sdc)
.PHONY: compact-eco-synth compact-eco-equiv-synth
compact-eco-synth: $(COMPACT_ECO)/synth/$(TOP).v
compact-eco-equiv-synth: RTL_FILES := $(COMPACT_ECO_RTL_FILES)
compact-eco-equiv-synth: EQUIV_STAGES := $(COMPACT_ECO)/synth/stages
compact-eco-equiv-synth: $(COMPACT_ECO)/synth/$(TOP).v
	@$(call equivalence,$(COMPACT_ECO)/synth/$(TOP).v,$(COMPACT_ECO)/equiv/synth)

# release 1.5's tests
# the patched bench, its coverage and mutants
.PHONY: compact-eco-bench compact-eco-unit compact-eco-unit-wrong
compact-eco-bench: $(COMPACT_ECO)/design.json
	signoff run signoff/weser_rx_compact_eco1.toml --only $(BENCH_CHECKS) $(if $(BENCH_JOBS),-j $(BENCH_JOBS)) \
	  --out build/signoff/weser_rx_compact_eco1_bench

# unit tests in the patched copy: those whose file list names an RTL file that a patch of the three releases changes,
# and those of the registers that the patches add
# each unit's patched generator writes its vectors again first
COMPACT_ECO_RTL_CHANGED := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(ECO_PATCHES) $(ECO2_PATCHES) $(COMPACT_ECO_PATCHES))
COMPACT_ECO_UNITS := $(sort erased_last $(ECO2_OWN_UNITS) $(patsubst tests/unit/%/files.f,%,\
  $(if $(COMPACT_ECO_RTL_CHANGED),$(shell grep -lxF $(addprefix -e ,$(COMPACT_ECO_RTL_CHANGED)) tests/unit/*/files.f))))
compact-eco-unit: $(COMPACT_ECO)/src.done
	@mkdir -p $(COMPACT_ECO)/unit; failed=0; \
	for unit in $(COMPACT_ECO_UNITS); do \
	  log=$(CURDIR)/$(COMPACT_ECO)/unit/$$unit.log; \
	  ( cd $(COMPACT_ECO_SRC) && if [ -f tests/unit/$$unit/gen_vectors.py ]; then \
	      rm -rf tests/cases/unit_$$unit && python3 tests/unit/$$unit/gen_vectors.py || exit 1; fi && \
	    $(call unit_test,$${unit},) ) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $$log | grep -q ': [1-9][0-9]* passed, 0 failed$$'; then \
	    echo "PASS $$(tail -1 $$log)"; \
	  else \
	    echo "FAIL $$unit"; tail -20 $$log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# the drain-window and engine unit tests on deliberately wrong copies of the patched RTL, each of which must fail its
# test; a copy of the engine's RTL writes the engine's vectors with the patched model first
compact-eco-unit-wrong: $(COMPACT_ECO)/src.done
	@python3 tests/unit/drain_window/wrong_copies_overtake.py $(COMPACT_ECO_SRC) $(COMPACT_ECO)/wrong > $(COMPACT_ECO)/wrong.list
	@caught=0; missed=0; while read copy unit; do \
	  log=$(CURDIR)/$(COMPACT_ECO)/wrong/$$copy.log; \
	  ( cd $(COMPACT_ECO)/wrong/$$copy && if [ -f tests/unit/$$unit/gen_vectors.py ]; then \
	      python3 tests/unit/$$unit/gen_vectors.py || exit 1; fi && \
	    $(call unit_test,$${unit},) ) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $$log | grep -q ': [1-9][0-9]* passed, 0 failed$$'; then \
	    echo "MISSED $$copy: the $$unit test passed"; missed=$$((missed + 1)); \
	  else \
	    echo "caught $$copy: $$(grep -m1 -E 'Error|error|: [0-9]+ passed, [0-9]+ failed' $$log | cut -c1-150)"; \
	    caught=$$((caught + 1)); \
	  fi; \
	done < $(COMPACT_ECO)/wrong.list; echo "$$caught caught, $$missed missed"; [ $$missed -eq 0 ] && [ $$caught -gt 0 ]

# release 1.5's layout
# the changed cones are mapped onto release 1.4's spare set, whose flops already stand on the core clock's tree, a
# core reset and the chains, so that a used flop takes only its D pin; the nets whose pins change are routed again
COMPACT_ECO_MAP := $(COMPACT_ECO)/map
COMPACT_ECO_SIGNOFF_CONFIG := signoff/weser_rx_compact_eco1.toml
COMPACT_ECO_STAGE_FILES := $(FLOW_COMMON) $(COMPACT_SETTINGS)
# the spare flop that takes restart_deferred must have the drain counter's core reset source
COMPACT_ECO_RESET_AS := u_regs\.drain_count\[
$(COMPACT_ECO_MAP)/cones.stamp: $(COMPACT_ECO)/synth/$(TOP).v $(COMPACT)/8_final.odb FORCE
	$(call stamp,$(COMPACT)/8_final.v $(COMPACT)/8_final.def $(COMPACT_ECO)/synth/$(TOP).v scripts/compact_eco_map.py \
	  scripts/eco2_map.py scripts/eco_cones.py,$(SYNTH_VERSION))
$(COMPACT_ECO_MAP)/cones.v: $(COMPACT_ECO_MAP)/cones.stamp
	$(call netlist_json,$(COMPACT)/8_final.v,$(COMPACT_ECO_MAP)/released.json)
	$(call netlist_json,$(COMPACT_ECO)/synth/$(TOP).v,$(COMPACT_ECO_MAP)/patched.json)
	python3 scripts/compact_eco_map.py cones $(COMPACT_ECO_MAP)/released.json $(COMPACT_ECO_MAP)/patched.json \
	  $(COMPACT)/8_final.def --verilog $@ --description $(COMPACT_ECO_MAP)/cones.json > $(COMPACT_ECO_MAP)/cones.log 2>&1 \
	  || { tail -20 $(COMPACT_ECO_MAP)/cones.log; exit 1; }
	@grep -v ': input ' $(COMPACT_ECO_MAP)/cones.log
$(COMPACT_ECO_MAP)/map.tcl: $(COMPACT_ECO_MAP)/cones.v
	$(call synthesize_cells,compact_eco_cones,$(ECO2_SPARE_CELLS),$<,$(COMPACT_ECO_MAP)/cones_mapped.v)
	$(call netlist_json,$(COMPACT_ECO_MAP)/cones_mapped.v,$(COMPACT_ECO_MAP)/cones_mapped.json,compact_eco_cones)
	python3 scripts/compact_eco_map.py map $(COMPACT_ECO_MAP)/cones.json $(COMPACT_ECO_MAP)/cones_mapped.json \
	  $(COMPACT_ECO_MAP)/released.json $(COMPACT_ECO_MAP)/patched.json $(COMPACT)/8_final.def \
	  --reset-as '$(COMPACT_ECO_RESET_AS)' --tcl $@ --table $(COMPACT_ECO_MAP)/map.rst > $(COMPACT_ECO_MAP)/map.log 2>&1 \
	  || { tail -20 $(COMPACT_ECO_MAP)/map.log; exit 1; }
	@cat $(COMPACT_ECO_MAP)/map.log
$(COMPACT_ECO)/9a_edit.stamp: $(COMPACT_ECO_MAP)/map.tcl FORCE
	$(call stamp,$< $(COMPACT)/8_final.def $(COMPACT_ECO_STAGE_FILES) flow/compact_eco_edit.tcl,$(PNR_VERSION))
$(COMPACT_ECO)/9a_edit.odb: $(COMPACT_ECO)/9a_edit.stamp
	$(call route_script,flow/compact_eco_edit.tcl,$(COMPACT_ECO)/9a_edit.log,$(COMPACT_VARIABLES) FLOW_OUT=$(COMPACT_ECO) \
	  FLOW_FROM=$(COMPACT)/8_final.odb ECO_MAP=$(COMPACT_ECO_MAP)/map.tcl)
$(COMPACT_ECO)/9b_route.stamp: $(COMPACT_ECO)/9a_edit.odb FORCE
	$(call stamp,$(COMPACT_ECO)/9a_edit.def $(COMPACT_ECO_STAGE_FILES) flow/compact_eco_route.tcl,$(PNR_VERSION))
$(COMPACT_ECO)/9b_route.odb: $(COMPACT_ECO)/9b_route.stamp
	$(call route_script,flow/compact_eco_route.tcl,$(COMPACT_ECO)/9b_route.log,$(COMPACT_VARIABLES) FLOW_OUT=$(COMPACT_ECO) \
	  FLOW_FROM=$(COMPACT_ECO)/9a_edit.odb)
$(COMPACT_ECO)/9_eco.stamp: $(COMPACT_ECO)/9b_route.odb FORCE
	$(call stamp,$(COMPACT_ECO)/9b_route.def $(COMPACT_ECO_MAP)/map.tcl $(COMPACT_ECO_STAGE_FILES) flow/compact_eco_final.tcl,$(PNR_VERSION))
$(COMPACT_ECO)/9_eco.odb: $(COMPACT_ECO)/9_eco.stamp
	$(call route_script,flow/compact_eco_final.tcl,$(COMPACT_ECO)/9_eco.log,$(COMPACT_VARIABLES) FLOW_OUT=$(COMPACT_ECO) \
	  FLOW_FROM=$(COMPACT_ECO)/9b_route.odb ECO_MAP=$(COMPACT_ECO_MAP)/map.tcl)
$(COMPACT_ECO)/gds.stamp: $(COMPACT_ECO)/9_eco.odb FORCE
	$(call stamp,$(COMPACT_ECO)/9_eco.def flow/gds.py,$(shell $(KLAYOUT) -v))
$(COMPACT_ECO)/$(TOP).gds: $(COMPACT_ECO)/gds.stamp
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(COMPACT_ECO)/9_eco.def -rd gds_file=$@ -rd top=$(TOP) \
	  > $(COMPACT_ECO)/gds.log 2>&1 || { tail -20 $(COMPACT_ECO)/gds.log; exit 1; }
.PHONY: compact-eco-map compact-eco-edit compact-eco-route compact-eco compact-eco-gds
compact-eco-map: $(COMPACT_ECO_MAP)/map.tcl
compact-eco-edit: $(COMPACT_ECO)/9a_edit.odb
compact-eco-route: $(COMPACT_ECO)/9b_route.odb
compact-eco: $(COMPACT_ECO)/9_eco.odb
compact-eco-gds: $(COMPACT_ECO)/$(TOP).gds

# release 1.5's views, with parasitics for each corner as release 1.4's
COMPACT_ECO_VIEWS := $(COMPACT_ECO)/views
$(eval $(call view_rules,$(COMPACT_ECO_VIEWS),$(COMPACT_ECO)/9_eco.odb,$(COMPACT_ECO)/$(TOP).gds,$(COMPACT_VARIABLES)))
COMPACT_ECO_CORNER_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(COMPACT_ECO_VIEWS)/$(TOP)_$(corner).spef)
$(COMPACT_ECO_CORNER_SPEFS): $(COMPACT_ECO_VIEWS)/$(TOP)_%.spef: $(COMPACT_ECO_VIEWS)/$(TOP).spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@.new && grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@.new && mv $@.new $@
$(foreach corner,$(VIEW_CORNERS),$(COMPACT_ECO_VIEWS)/$(TOP)_$(corner).lib): $(COMPACT_ECO_VIEWS)/$(TOP)_%.lib: $(COMPACT_ECO_VIEWS)/$(TOP)_%.spef
COMPACT_ECO_VIEW_FILES := $(call view_files,$(COMPACT_ECO_VIEWS)) $(COMPACT_ECO_CORNER_SPEFS)
views: $(COMPACT_ECO_VIEW_FILES)

# its own checks and its sign-off
COMPACT_ECO_CHECK := CHECK_OUT=$(COMPACT_ECO) CHECK_VARIABLES="$(COMPACT_VARIABLES)"
.PHONY: compact-eco-views compact-eco-read-views compact-eco-signoff-run compact-eco-early compact-eco-early-synth \
  compact-eco-scan-sim compact-eco-x-check compact-eco-clock-report compact-eco-loop-report compact-eco-check-floorplan \
  compact-eco-masks compact-eco-picture
compact-eco-views: $(COMPACT_ECO_VIEW_FILES)
# a metal-only change keeps release 1.4's abstract line for line
compact-eco-read-views: $(COMPACT_ECO_VIEW_FILES) $(COMPACT_VIEW_FILES)
	python3 scripts/read_views.py $(COMPACT_ECO_VIEWS) --config $(COMPACT_ECO_SIGNOFF_CONFIG) --die-def $(COMPACT_ECO)/9_eco.def \
	  --same-lef $(COMPACT_VIEWS)/$(TOP).lef --corner-spef slow=1.12 typical=1 fast=0.88
# COMPACT_ECO_SIGNOFF_OPTIONS, as --record, go to release 1.5's run alone
COMPACT_ECO_SIGNOFF_OPTIONS ?=
compact-eco-signoff-run: $(COMPACT_ECO)/design.json $(COMPACT_ECO)/$(TOP).gds $(COMPACT)/8_final.odb
	signoff run $(COMPACT_ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) $(COMPACT_ECO_SIGNOFF_OPTIONS)
# the edited database before routing, with the ECO's constraints
compact-eco-early: $(COMPACT_ECO)/design.json $(COMPACT_ECO)/9a_edit.odb
	signoff run $(COMPACT_ECO_SIGNOFF_CONFIG) --early $(COMPACT_ECO)/9a_edit.def --out build/signoff/weser_rx_compact_eco1_early
# the synthesized netlist in CI, which lays out no release 1.4 to edit
compact-eco-early-synth: $(COMPACT_ECO)/design.json $(COMPACT_ECO)/synth/$(TOP).v
	signoff run $(COMPACT_ECO_SIGNOFF_CONFIG) --early $(COMPACT_ECO)/synth/$(TOP).v \
	  --out build/signoff/weser_rx_compact_eco1_early_synth
# the chains keep release 1.4's stitching, the used spare flop among them
compact-eco-scan-sim: $(COMPACT_ECO)/9_eco.odb
	@$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(COMPACT_ECO)/9_eco.v SCAN_NETLIST=$(COMPACT_ECO)/9_eco.v \
	  SCAN_LOG=$(COMPACT)/5_place.log SCANSIM_OUT=build/scansim_compact_eco1
	@grep 'on chain' $(COMPACT_ECO_MAP)/map.rst
compact-eco-x-check: $(COMPACT_ECO)/9_eco.odb
	@$(MAKE) --no-print-directory x-check GATE_NETLIST=$(COMPACT_ECO)/9_eco.v SCANSIM_OUT=build/scansim_compact_eco1 X_CHECK_ID=57520004
compact-eco-clock-report: $(COMPACT_ECO)/9_eco.odb
	@$(MAKE) --no-print-directory clock-report CLOCK_DESIGN=$(COMPACT_ECO)/9_eco.odb $(COMPACT_ECO_CHECK)
compact-eco-loop-report: $(COMPACT_ECO)/9_eco.odb
	@$(MAKE) --no-print-directory loop-report LOOP_DESIGN=$(COMPACT_ECO)/9_eco.odb SIGNOFF_CONFIG=$(COMPACT_ECO_SIGNOFF_CONFIG) \
	  $(COMPACT_ECO_CHECK)
compact-eco-check-floorplan: $(COMPACT_ECO)/9_eco.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(COMPACT_ECO)/9_eco CHECK_FLOORPLAN=$(COMPACT)/3_scan $(COMPACT_ECO_CHECK)

# release 1.5 against release 1.4 mask by mask: the same placed cells, and changes on Metal1 to Metal5 alone
COMPACT_ECO_MASKS := Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
compact-eco-masks: $(COMPACT_ECO)/$(TOP).gds $(COMPACT)/$(TOP).gds
	$(PYTHON_EXE) scripts/mask_compare.py $(COMPACT)/$(TOP).gds $(COMPACT_ECO)/$(TOP).gds --allow $(COMPACT_ECO_MASKS) \
	  > $(COMPACT_ECO)/masks.log 2>&1 || { cat $(COMPACT_ECO)/masks.log; exit 1; }
	@cat $(COMPACT_ECO)/masks.log

# release 1.5's layout with the spares that it uses marked
compact-eco-picture: $(COMPACT_ECO)/$(TOP)_compact_eco1.png
$(COMPACT_ECO)/$(TOP)_compact_eco1.png: $(COMPACT_ECO)/9_eco.odb $(COMPACT_ECO_MAP)/map.tcl scripts/layout_picture.py
	sed -n 's/^  {\(spare_[a-z_0-9]*\)}.*/\1/p' $(COMPACT_ECO_MAP)/map.tcl > $(COMPACT_ECO)/used_spares.txt
	$(PYTHON_EXE) scripts/layout_picture.py $(COMPACT_ECO)/9_eco.def $@ 800 $(COMPACT_ECO)/used_spares.txt \
	  "spares used in release 1.5" > $(COMPACT_ECO)/picture.log 2>&1 || { tail -20 $(COMPACT_ECO)/picture.log; exit 1; }
	@cat $(COMPACT_ECO)/picture.log

# the patched RTL against release 1.5's final netlist, with the hints of release 1.3's synthesis, whose netlist release
# 1.4 laid out
# the database is built in a call of its own, since the patched RTL given to this target would reach its prerequisites
.PHONY: compact-eco-equiv-final compact-eco-equiv-final-run
compact-eco-equiv-final: $(COMPACT_ECO)/9_eco.odb $(COMPACT_ECO)/src.done $(ECO2)/synth/$(TOP).v
	@$(MAKE) --no-print-directory compact-eco-equiv-final-run
compact-eco-equiv-final-run: RTL_FILES := $(COMPACT_ECO_RTL_FILES)
compact-eco-equiv-final-run: EQUIV_STAGES := $(ECO2)/synth/stages
compact-eco-equiv-final-run:
	@$(call equivalence,$(COMPACT_ECO)/9_eco.v,$(COMPACT_ECO)/equiv/final)

LEVEL_weser_rx_compact_eco1 := weser_rx_compact_eco1|weser_rx_compact|compact-eco-gds compact-eco-views compact-eco-read-views|compact-eco-signoff-run|compact-eco-masks compact-eco-scan-sim compact-eco-x-check compact-eco-clock-report compact-eco-loop-report compact-eco-check-floorplan

# release 1.6, the slot writer's word-137 mark and overrun window as a metal-only ECO of release 1.5
# the patches of releases 1.1, 1.3, 1.5 and 1.6 applied in turn to a copy of the tree
COMPACT_ECO2 := build/compact_eco2
COMPACT_ECO2_SRC := $(COMPACT_ECO2)/src
COMPACT_ECO2_PATCHES := $(sort $(wildcard eco/writer_flags_*.patch))
COMPACT_ECO2_ALL_PATCHES := $(ECO_PATCHES) $(ECO2_PATCHES) $(COMPACT_ECO_PATCHES) $(COMPACT_ECO2_PATCHES)
COMPACT_ECO2_RTL_FILES := $(addprefix $(COMPACT_ECO2_SRC)/,$(RTL_FILES))
$(COMPACT_ECO2)/src.stamp: FORCE
	$(call stamp,$(COMPACT_ECO2_ALL_PATCHES) $(ECO_TREE),)
$(COMPACT_ECO2)/src.done: $(COMPACT_ECO2)/src.stamp
	$(call patched_copy,$(COMPACT_ECO2_SRC),$(COMPACT_ECO2_ALL_PATCHES))
	touch $@
$(COMPACT_ECO2)/design.json: $(COMPACT_ECO2)/src.done scripts/eco_design.py
	python3 scripts/eco_design.py design.json $(COMPACT_ECO2_SRC) --output $@
.PHONY: compact-eco2-src
compact-eco2-src: $(COMPACT_ECO2)/design.json

# the patched RTL through the same synthesis as release 1.3, for the proof of the RTL against a netlist
$(COMPACT_ECO2)/synth.stamp: $(COMPACT_ECO2)/src.done FORCE
	$(call stamp,$(COMPACT_ECO2_RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS),$(TOP) $(RTL_INCLUDES) $(PARAMETERS) $(SYNTH_VERSION))
$(COMPACT_ECO2)/synth/$(TOP).v: RTL_FILES := $(COMPACT_ECO2_RTL_FILES)
$(COMPACT_ECO2)/synth/$(TOP).v: $(COMPACT_ECO2)/synth.stamp
	$(call synthesize,$(COMPACT_ECO2)/synth,constraints/func.sdc)
.PHONY: compact-eco2-synth compact-eco2-equiv-synth
compact-eco2-synth: $(COMPACT_ECO2)/synth/$(TOP).v
compact-eco2-equiv-synth: RTL_FILES := $(COMPACT_ECO2_RTL_FILES)
compact-eco2-equiv-synth: EQUIV_STAGES := $(COMPACT_ECO2)/synth/stages
compact-eco2-equiv-synth: $(COMPACT_ECO2)/synth/$(TOP).v
	@$(call equivalence,$(COMPACT_ECO2)/synth/$(TOP).v,$(COMPACT_ECO2)/equiv/synth)

# release 1.6's tests
.PHONY: compact-eco2-bench compact-eco2-unit compact-eco2-unit-wrong
compact-eco2-bench: $(COMPACT_ECO2)/design.json
	signoff run $(COMPACT_ECO2_SIGNOFF_CONFIG) --only $(BENCH_CHECKS) $(if $(BENCH_JOBS),-j $(BENCH_JOBS)) \
	  --out build/signoff/weser_rx_compact_eco2_bench

# the unit tests of release 1.5's copy, in the copy of release 1.6
COMPACT_ECO2_RTL_CHANGED := $(shell sed -n 's|^+++ b/\(rtl/[^[:space:]]*\).*|\1|p' $(COMPACT_ECO2_ALL_PATCHES))
COMPACT_ECO2_UNITS := $(sort erased_last $(ECO2_OWN_UNITS) $(patsubst tests/unit/%/files.f,%,\
  $(if $(COMPACT_ECO2_RTL_CHANGED),$(shell grep -lxF $(addprefix -e ,$(COMPACT_ECO2_RTL_CHANGED)) tests/unit/*/files.f))))
compact-eco2-unit: $(COMPACT_ECO2)/src.done
	@mkdir -p $(COMPACT_ECO2)/unit; failed=0; \
	for unit in $(COMPACT_ECO2_UNITS); do \
	  log=$(CURDIR)/$(COMPACT_ECO2)/unit/$$unit.log; \
	  ( cd $(COMPACT_ECO2_SRC) && if [ -f tests/unit/$$unit/gen_vectors.py ]; then \
	      rm -rf tests/cases/unit_$$unit && python3 tests/unit/$$unit/gen_vectors.py || exit 1; fi && \
	    $(call unit_test,$${unit},) ) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $$log | grep -q ': [1-9][0-9]* passed, 0 failed$$'; then \
	    echo "PASS $$(tail -1 $$log)"; \
	  else \
	    echo "FAIL $$unit"; tail -20 $$log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# the slot writer's unit test on release 1.5's slot writer, with only its port renamed, must fail: rule A's checks
# fail there, while rule B's change lies in the port's source at the top, which the bench checks
compact-eco2-unit-wrong: $(COMPACT_ECO2)/src.done $(COMPACT_ECO)/src.done
	@rm -rf $(COMPACT_ECO2)/wrong && mkdir -p $(COMPACT_ECO2)/wrong && cp -r $(COMPACT_ECO2_SRC)/. $(COMPACT_ECO2)/wrong/ && \
	sed 's/burst_done/burst_formed/g' $(COMPACT_ECO_SRC)/rtl/slot_wr.sv > $(COMPACT_ECO2)/wrong/rtl/slot_wr.sv && \
	( cd $(COMPACT_ECO2)/wrong && python3 tests/unit/slot_wr/gen_vectors.py && $(call unit_test,slot_wr,) ) \
	  > $(COMPACT_ECO2)/wrong.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && tail -1 $(COMPACT_ECO2)/wrong.log | grep -q ': [1-9][0-9]* passed, 0 failed$$'; then \
	  echo "MISSED release 1.5's slot writer: $$(tail -1 $(COMPACT_ECO2)/wrong.log)"; exit 1; \
	fi; \
	if ! grep -qE ': [0-9]+ passed, [1-9][0-9]* failed' $(COMPACT_ECO2)/wrong.log; then \
	  echo "release 1.5's slot writer did not run:"; tail -5 $(COMPACT_ECO2)/wrong.log; exit 1; \
	fi; \
	echo "caught release 1.5's slot writer: $$(grep -m1 -E 'window_ready|overrun_erase|wr_ev' $(COMPACT_ECO2)/wrong.log | cut -c1-120);" \
	  "$$(grep -E ': [0-9]+ passed, [0-9]+ failed' $(COMPACT_ECO2)/wrong.log | tail -1)"

# release 1.6's layout
# the nets that the change needs are found in release 1.5's netlist by their exact functions, and the cones are mapped
# onto the spares that release 1.5 left free
COMPACT_ECO2_MAP := $(COMPACT_ECO2)/map
COMPACT_ECO2_SIGNOFF_CONFIG := signoff/weser_rx_compact_eco2.toml
$(COMPACT_ECO2_MAP)/cones.stamp: $(COMPACT_ECO)/9_eco.odb $(COMPACT_ECO_MAP)/map.tcl FORCE
	$(call stamp,$(COMPACT_ECO)/9_eco.v $(COMPACT_ECO)/9_eco.def $(COMPACT_ECO_MAP)/map.tcl scripts/writer_flags_cones.py \
	  scripts/eco2_map.py scripts/eco_cones.py,$(SYNTH_VERSION))
$(COMPACT_ECO2_MAP)/cones.v: $(COMPACT_ECO2_MAP)/cones.stamp
	$(call netlist_json,$(COMPACT_ECO)/9_eco.v,$(COMPACT_ECO2_MAP)/released.json)
	python3 scripts/writer_flags_cones.py $(COMPACT_ECO2_MAP)/released.json --earlier-map $(COMPACT_ECO_MAP)/map.tcl --repeaters 4 \
	  --verilog $@ --description $(COMPACT_ECO2_MAP)/cones.json > $(COMPACT_ECO2_MAP)/cones.log 2>&1 \
	  || { tail -20 $(COMPACT_ECO2_MAP)/cones.log; exit 1; }
	@cat $(COMPACT_ECO2_MAP)/cones.log
# the map step reads the patched netlist only for new flops, of which release 1.6 has none
$(COMPACT_ECO2_MAP)/map.tcl: $(COMPACT_ECO2_MAP)/cones.v $(COMPACT_ECO2)/synth/$(TOP).v scripts/compact_eco_map.py
	$(call netlist_json,$(COMPACT_ECO2)/synth/$(TOP).v,$(COMPACT_ECO2_MAP)/patched.json)
	sed -n 's/^  {\(spare_[a-z_0-9]*\)}.*/\1/p' $(COMPACT_ECO_MAP)/map.tcl > $(COMPACT_ECO2_MAP)/taken.txt
	$(call synthesize_cells,compact_eco_cones,$(ECO2_SPARE_CELLS),$<,$(COMPACT_ECO2_MAP)/cones_mapped.v)
	$(call netlist_json,$(COMPACT_ECO2_MAP)/cones_mapped.v,$(COMPACT_ECO2_MAP)/cones_mapped.json,compact_eco_cones)
	python3 scripts/compact_eco_map.py map $(COMPACT_ECO2_MAP)/cones.json $(COMPACT_ECO2_MAP)/cones_mapped.json \
	  $(COMPACT_ECO2_MAP)/released.json $(COMPACT_ECO2_MAP)/patched.json $(COMPACT_ECO)/9_eco.def \
	  --taken $(COMPACT_ECO2_MAP)/taken.txt --net-prefix writer_flags_net --spread --near beat_last_gate=_061557_ --near beat_last_repeater_0=_061557_ --tcl $@ --table $(COMPACT_ECO2_MAP)/map.rst \
	  > $(COMPACT_ECO2_MAP)/map.log 2>&1 || { tail -20 $(COMPACT_ECO2_MAP)/map.log; exit 1; }
	@cat $(COMPACT_ECO2_MAP)/map.log
$(COMPACT_ECO2)/9a_edit.stamp: $(COMPACT_ECO2_MAP)/map.tcl FORCE
	$(call stamp,$< $(COMPACT_ECO)/9_eco.def $(COMPACT_ECO_STAGE_FILES) flow/compact_eco_edit.tcl,$(PNR_VERSION))
$(COMPACT_ECO2)/9a_edit.odb: $(COMPACT_ECO2)/9a_edit.stamp
	$(call route_script,flow/compact_eco_edit.tcl,$(COMPACT_ECO2)/9a_edit.log,$(COMPACT_VARIABLES) FLOW_OUT=$(COMPACT_ECO2) \
	  FLOW_FROM=$(COMPACT_ECO)/9_eco.odb ECO_MAP=$(COMPACT_ECO2_MAP)/map.tcl)
$(COMPACT_ECO2)/9b_route.stamp: $(COMPACT_ECO2)/9a_edit.odb FORCE
	$(call stamp,$(COMPACT_ECO2)/9a_edit.def $(COMPACT_ECO_STAGE_FILES) flow/compact_eco_route.tcl,$(PNR_VERSION))
$(COMPACT_ECO2)/9b_route.odb: $(COMPACT_ECO2)/9b_route.stamp
	$(call route_script,flow/compact_eco_route.tcl,$(COMPACT_ECO2)/9b_route.log,$(COMPACT_VARIABLES) FLOW_OUT=$(COMPACT_ECO2) \
	  FLOW_FROM=$(COMPACT_ECO2)/9a_edit.odb)
$(COMPACT_ECO2)/9_eco.stamp: $(COMPACT_ECO2)/9b_route.odb FORCE
	$(call stamp,$(COMPACT_ECO2)/9b_route.def $(COMPACT_ECO2_MAP)/map.tcl $(COMPACT_ECO_STAGE_FILES) flow/compact_eco_final.tcl,$(PNR_VERSION))
$(COMPACT_ECO2)/9_eco.odb: $(COMPACT_ECO2)/9_eco.stamp
	$(call route_script,flow/compact_eco_final.tcl,$(COMPACT_ECO2)/9_eco.log,$(COMPACT_VARIABLES) FLOW_OUT=$(COMPACT_ECO2) \
	  FLOW_FROM=$(COMPACT_ECO2)/9b_route.odb ECO_MAP=$(COMPACT_ECO2_MAP)/map.tcl)
$(COMPACT_ECO2)/gds.stamp: $(COMPACT_ECO2)/9_eco.odb FORCE
	$(call stamp,$(COMPACT_ECO2)/9_eco.def flow/gds.py,$(shell $(KLAYOUT) -v))
$(COMPACT_ECO2)/$(TOP).gds: $(COMPACT_ECO2)/gds.stamp
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(COMPACT_ECO2)/9_eco.def -rd gds_file=$@ -rd top=$(TOP) \
	  > $(COMPACT_ECO2)/gds.log 2>&1 || { tail -20 $(COMPACT_ECO2)/gds.log; exit 1; }
.PHONY: compact-eco2-map compact-eco2-edit compact-eco2-route compact-eco2 compact-eco2-gds
compact-eco2-map: $(COMPACT_ECO2_MAP)/map.tcl
compact-eco2-edit: $(COMPACT_ECO2)/9a_edit.odb
compact-eco2-route: $(COMPACT_ECO2)/9b_route.odb
compact-eco2: $(COMPACT_ECO2)/9_eco.odb
compact-eco2-gds: $(COMPACT_ECO2)/$(TOP).gds

# release 1.6's views, with parasitics for each corner as release 1.4's
COMPACT_ECO2_VIEWS := $(COMPACT_ECO2)/views
$(eval $(call view_rules,$(COMPACT_ECO2_VIEWS),$(COMPACT_ECO2)/9_eco.odb,$(COMPACT_ECO2)/$(TOP).gds,$(COMPACT_VARIABLES)))
COMPACT_ECO2_CORNER_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(COMPACT_ECO2_VIEWS)/$(TOP)_$(corner).spef)
$(COMPACT_ECO2_CORNER_SPEFS): $(COMPACT_ECO2_VIEWS)/$(TOP)_%.spef: $(COMPACT_ECO2_VIEWS)/$(TOP).spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@.new && grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@.new && mv $@.new $@
$(foreach corner,$(VIEW_CORNERS),$(COMPACT_ECO2_VIEWS)/$(TOP)_$(corner).lib): $(COMPACT_ECO2_VIEWS)/$(TOP)_%.lib: $(COMPACT_ECO2_VIEWS)/$(TOP)_%.spef
COMPACT_ECO2_VIEW_FILES := $(call view_files,$(COMPACT_ECO2_VIEWS)) $(COMPACT_ECO2_CORNER_SPEFS)
views: $(COMPACT_ECO2_VIEW_FILES)

# its own checks and its sign-off
COMPACT_ECO2_CHECK := CHECK_OUT=$(COMPACT_ECO2) CHECK_VARIABLES="$(COMPACT_VARIABLES)"
.PHONY: compact-eco2-views compact-eco2-read-views compact-eco2-signoff-run compact-eco2-early compact-eco2-early-synth \
  compact-eco2-scan-sim compact-eco2-x-check compact-eco2-clock-report compact-eco2-loop-report compact-eco2-check-floorplan \
  compact-eco2-masks compact-eco2-picture
compact-eco2-views: $(COMPACT_ECO2_VIEW_FILES)
compact-eco2-read-views: $(COMPACT_ECO2_VIEW_FILES) $(COMPACT_ECO_VIEW_FILES)
	python3 scripts/read_views.py $(COMPACT_ECO2_VIEWS) --config $(COMPACT_ECO2_SIGNOFF_CONFIG) --die-def $(COMPACT_ECO2)/9_eco.def \
	  --same-lef $(COMPACT_ECO_VIEWS)/$(TOP).lef --corner-spef slow=1.12 typical=1 fast=0.88
# COMPACT_ECO2_SIGNOFF_OPTIONS, as --record, go to release 1.6's run alone
COMPACT_ECO2_SIGNOFF_OPTIONS ?=
compact-eco2-signoff-run: $(COMPACT_ECO2)/design.json $(COMPACT_ECO2)/$(TOP).gds $(COMPACT_ECO)/9_eco.odb
	signoff run $(COMPACT_ECO2_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) $(COMPACT_ECO2_SIGNOFF_OPTIONS)
compact-eco2-early: $(COMPACT_ECO2)/design.json $(COMPACT_ECO2)/9a_edit.odb
	signoff run $(COMPACT_ECO2_SIGNOFF_CONFIG) --early $(COMPACT_ECO2)/9a_edit.def --out build/signoff/weser_rx_compact_eco2_early
compact-eco2-early-synth: $(COMPACT_ECO2)/design.json $(COMPACT_ECO2)/synth/$(TOP).v
	signoff run $(COMPACT_ECO2_SIGNOFF_CONFIG) --early $(COMPACT_ECO2)/synth/$(TOP).v \
	  --out build/signoff/weser_rx_compact_eco2_early_synth
compact-eco2-scan-sim: $(COMPACT_ECO2)/9_eco.odb
	@$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(COMPACT_ECO2)/9_eco.v SCAN_NETLIST=$(COMPACT_ECO2)/9_eco.v \
	  SCAN_LOG=$(COMPACT)/5_place.log SCANSIM_OUT=build/scansim_compact_eco2
compact-eco2-x-check: $(COMPACT_ECO2)/9_eco.odb
	@$(MAKE) --no-print-directory x-check GATE_NETLIST=$(COMPACT_ECO2)/9_eco.v SCANSIM_OUT=build/scansim_compact_eco2 X_CHECK_ID=57520005
compact-eco2-clock-report: $(COMPACT_ECO2)/9_eco.odb
	@$(MAKE) --no-print-directory clock-report CLOCK_DESIGN=$(COMPACT_ECO2)/9_eco.odb $(COMPACT_ECO2_CHECK)
compact-eco2-loop-report: $(COMPACT_ECO2)/9_eco.odb
	@$(MAKE) --no-print-directory loop-report LOOP_DESIGN=$(COMPACT_ECO2)/9_eco.odb SIGNOFF_CONFIG=$(COMPACT_ECO2_SIGNOFF_CONFIG) \
	  $(COMPACT_ECO2_CHECK)
compact-eco2-check-floorplan: $(COMPACT_ECO2)/9_eco.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(COMPACT_ECO2)/9_eco CHECK_FLOORPLAN=$(COMPACT)/3_scan $(COMPACT_ECO2_CHECK)

# release 1.6 against release 1.5 mask by mask: the same placed cells, and changes on Metal1 to Metal5 alone
compact-eco2-masks: $(COMPACT_ECO2)/$(TOP).gds $(COMPACT_ECO)/$(TOP).gds
	$(PYTHON_EXE) scripts/mask_compare.py $(COMPACT_ECO)/$(TOP).gds $(COMPACT_ECO2)/$(TOP).gds --allow $(COMPACT_ECO_MASKS) \
	  > $(COMPACT_ECO2)/masks.log 2>&1 || { cat $(COMPACT_ECO2)/masks.log; exit 1; }
	@cat $(COMPACT_ECO2)/masks.log

# release 1.6's layout with the spares that it uses marked
compact-eco2-picture: $(COMPACT_ECO2)/$(TOP)_compact_eco2.png
$(COMPACT_ECO2)/$(TOP)_compact_eco2.png: $(COMPACT_ECO2)/9_eco.odb $(COMPACT_ECO2_MAP)/map.tcl scripts/layout_picture.py
	sed -n 's/^  {\(spare_[a-z_0-9]*\)}.*/\1/p' $(COMPACT_ECO2_MAP)/map.tcl > $(COMPACT_ECO2)/used_spares.txt
	$(PYTHON_EXE) scripts/layout_picture.py $(COMPACT_ECO2)/9_eco.def $@ 800 $(COMPACT_ECO2)/used_spares.txt \
	  "spares used in release 1.6" > $(COMPACT_ECO2)/picture.log 2>&1 || { tail -20 $(COMPACT_ECO2)/picture.log; exit 1; }
	@cat $(COMPACT_ECO2)/picture.log

# the patched RTL against release 1.6's final netlist, with the hints of release 1.3's synthesis
.PHONY: compact-eco2-equiv-final compact-eco2-equiv-final-run
compact-eco2-equiv-final: $(COMPACT_ECO2)/9_eco.odb $(COMPACT_ECO2)/src.done $(ECO2)/synth/$(TOP).v
	@$(MAKE) --no-print-directory compact-eco2-equiv-final-run
compact-eco2-equiv-final-run: RTL_FILES := $(COMPACT_ECO2_RTL_FILES)
compact-eco2-equiv-final-run: EQUIV_STAGES := $(ECO2)/synth/stages
compact-eco2-equiv-final-run:
	@$(call equivalence,$(COMPACT_ECO2)/9_eco.v,$(COMPACT_ECO2)/equiv/final)

LEVEL_weser_rx_compact_eco2 := weser_rx_compact_eco2|weser_rx_compact_eco1|compact-eco2-gds compact-eco2-views compact-eco2-read-views|compact-eco2-signoff-run|compact-eco2-masks compact-eco2-scan-sim compact-eco2-x-check compact-eco2-clock-report compact-eco2-loop-report compact-eco2-check-floorplan

# release 1.7: release 1.6 with the slot writer's flag for a carrier's next burst, as a metal-only ECO of release
# 1.6's routed database on the spares that release 1.6 left free
COMPACT_ECO3 := build/compact_eco3
COMPACT_ECO3_SRC := $(COMPACT_ECO3)/src
COMPACT_ECO3_PATCHES := $(sort $(wildcard eco/overrun_next_*.patch))
COMPACT_ECO3_ALL_PATCHES := $(COMPACT_ECO2_ALL_PATCHES) $(COMPACT_ECO3_PATCHES)
COMPACT_ECO3_RTL_FILES := $(addprefix $(COMPACT_ECO3_SRC)/,$(RTL_FILES))
COMPACT_ECO3_SIGNOFF_CONFIG := signoff/weser_rx_compact_eco3.toml
$(COMPACT_ECO3)/src.stamp: FORCE
	$(call stamp,$(COMPACT_ECO3_ALL_PATCHES) $(ECO_TREE),)
$(COMPACT_ECO3)/src.done: $(COMPACT_ECO3)/src.stamp
	$(call patched_copy,$(COMPACT_ECO3_SRC),$(COMPACT_ECO3_ALL_PATCHES))
	touch $@
$(COMPACT_ECO3)/design.json: $(COMPACT_ECO3)/src.done scripts/eco_design.py
	python3 scripts/eco_design.py design.json $(COMPACT_ECO3_SRC) --output $@
.PHONY: compact-eco3-src
compact-eco3-src: $(COMPACT_ECO3)/design.json

# its synthesis and the proof that the patched RTL equals it
$(COMPACT_ECO3)/synth.stamp: $(COMPACT_ECO3)/src.done FORCE
	$(call stamp,$(COMPACT_ECO3_RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS),$(TOP) $(RTL_INCLUDES) $(PARAMETERS) $(SYNTH_VERSION))
$(COMPACT_ECO3)/synth/$(TOP).v: RTL_FILES := $(COMPACT_ECO3_RTL_FILES)
$(COMPACT_ECO3)/synth/$(TOP).v: $(COMPACT_ECO3)/synth.stamp
	$(call synthesize,$(COMPACT_ECO3)/synth,constraints/func.sdc)
.PHONY: compact-eco3-synth compact-eco3-equiv-synth
compact-eco3-synth: $(COMPACT_ECO3)/synth/$(TOP).v
compact-eco3-equiv-synth: RTL_FILES := $(COMPACT_ECO3_RTL_FILES)
compact-eco3-equiv-synth: EQUIV_STAGES := $(COMPACT_ECO3)/synth/stages
compact-eco3-equiv-synth: $(COMPACT_ECO3)/synth/$(TOP).v
	@$(call equivalence,$(COMPACT_ECO3)/synth/$(TOP).v,$(COMPACT_ECO3)/equiv/synth)

# release 1.7's tests
.PHONY: compact-eco3-bench compact-eco3-unit compact-eco3-unit-wrong
compact-eco3-bench: $(COMPACT_ECO3)/design.json
	signoff run $(COMPACT_ECO3_SIGNOFF_CONFIG) --only $(BENCH_CHECKS) $(if $(BENCH_JOBS),-j $(BENCH_JOBS)) \
	  --out build/signoff/weser_rx_compact_eco3_bench

# the unit tests of release 1.6's copy, in the copy of release 1.7
COMPACT_ECO3_UNITS := $(COMPACT_ECO2_UNITS)
compact-eco3-unit: $(COMPACT_ECO3)/src.done
	@mkdir -p $(COMPACT_ECO3)/unit; failed=0; \
	for unit in $(COMPACT_ECO3_UNITS); do \
	  log=$(CURDIR)/$(COMPACT_ECO3)/unit/$$unit.log; \
	  ( cd $(COMPACT_ECO3_SRC) && if [ -f tests/unit/$$unit/gen_vectors.py ]; then \
	      rm -rf tests/cases/unit_$$unit && python3 tests/unit/$$unit/gen_vectors.py || exit 1; fi && \
	    $(call unit_test,$${unit},) ) > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && tail -1 $$log | grep -q ': [1-9][0-9]* passed, 0 failed$$'; then \
	    echo "PASS $$(tail -1 $$log)"; \
	  else \
	    echo "FAIL $$unit"; tail -20 $$log | sed 's/^/    /'; failed=$$((failed + 1)); \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# the slot writer's unit test on release 1.6's slot writer must fail
compact-eco3-unit-wrong: $(COMPACT_ECO3)/src.done $(COMPACT_ECO2)/src.done
	@rm -rf $(COMPACT_ECO3)/wrong && mkdir -p $(COMPACT_ECO3)/wrong && cp -r $(COMPACT_ECO3_SRC)/. $(COMPACT_ECO3)/wrong/ && \
	cp $(COMPACT_ECO2_SRC)/rtl/slot_wr.sv $(COMPACT_ECO3)/wrong/rtl/slot_wr.sv && \
	( cd $(COMPACT_ECO3)/wrong && python3 tests/unit/slot_wr/gen_vectors.py && $(call unit_test,slot_wr,) ) \
	  > $(COMPACT_ECO3)/wrong.log 2>&1; status=$$?; \
	if [ $$status -eq 0 ] && tail -1 $(COMPACT_ECO3)/wrong.log | grep -q ': [1-9][0-9]* passed, 0 failed$$'; then \
	  echo "MISSED release 1.6's slot writer: $$(tail -1 $(COMPACT_ECO3)/wrong.log)"; exit 1; \
	fi; \
	if ! grep -qE ': [0-9]+ passed, [1-9][0-9]* failed' $(COMPACT_ECO3)/wrong.log; then \
	  echo "release 1.6's slot writer did not run:"; tail -5 $(COMPACT_ECO3)/wrong.log; exit 1; \
	fi; \
	echo "caught release 1.6's slot writer: $$(grep -m1 -E 'overrun_erase|overrun_next|wr_ev' $(COMPACT_ECO3)/wrong.log | cut -c1-120);" \
	  "$$(grep -E ': [0-9]+ passed, [0-9]+ failed' $(COMPACT_ECO3)/wrong.log | tail -1)"

# release 1.7's layout
# the nets that the change needs are found in release 1.6's netlist and proved by their exact functions, and the cones
# are mapped onto the spares that releases 1.5 and 1.6 left free, the new flops on spare flops with the flags' reset
COMPACT_ECO3_MAP := $(COMPACT_ECO3)/map
COMPACT_ECO3_RESET_AS := u_slot_wr\.overrun_erase\[
$(COMPACT_ECO3_MAP)/cones.stamp: $(COMPACT_ECO2)/9_eco.odb $(COMPACT_ECO2_MAP)/map.tcl $(COMPACT_ECO3)/synth/$(TOP).v FORCE
	$(call stamp,$(COMPACT_ECO2)/9_eco.v $(COMPACT_ECO3)/synth/$(TOP).v $(COMPACT_ECO_MAP)/map.tcl $(COMPACT_ECO2_MAP)/map.tcl \
	  scripts/overrun_next_cones.py scripts/writer_flags_cones.py scripts/eco2_map.py scripts/eco_cones.py,$(SYNTH_VERSION))
$(COMPACT_ECO3_MAP)/cones.v: $(COMPACT_ECO3_MAP)/cones.stamp
	$(call netlist_json,$(COMPACT_ECO2)/9_eco.v,$(COMPACT_ECO3_MAP)/released.json)
	$(call netlist_json,$(COMPACT_ECO3)/synth/$(TOP).v,$(COMPACT_ECO3_MAP)/patched.json)
	python3 scripts/overrun_next_cones.py $(COMPACT_ECO3_MAP)/released.json $(COMPACT_ECO3_MAP)/patched.json \
	  --map-15 $(COMPACT_ECO_MAP)/map.tcl --map-16 $(COMPACT_ECO2_MAP)/map.tcl \
	  --verilog $@ --description $(COMPACT_ECO3_MAP)/cones.json > $(COMPACT_ECO3_MAP)/cones.log 2>&1 \
	  || { tail -20 $(COMPACT_ECO3_MAP)/cones.log; exit 1; }
	@cat $(COMPACT_ECO3_MAP)/cones.log
$(COMPACT_ECO3_MAP)/map.tcl: $(COMPACT_ECO3_MAP)/cones.v scripts/compact_eco_map.py flow/overrun_next_spares.txt
	cat $(COMPACT_ECO2_MAP)/taken.txt > $(COMPACT_ECO3_MAP)/taken.txt
	sed -n 's/^  {\(spare_[a-z_0-9]*\)}.*/\1/p' $(COMPACT_ECO2_MAP)/map.tcl >> $(COMPACT_ECO3_MAP)/taken.txt
	$(call synthesize_cells,compact_eco_cones,$(ECO2_SPARE_CELLS),$<,$(COMPACT_ECO3_MAP)/cones_mapped.v)
	$(call netlist_json,$(COMPACT_ECO3_MAP)/cones_mapped.v,$(COMPACT_ECO3_MAP)/cones_mapped.json,compact_eco_cones)
	python3 scripts/compact_eco_map.py map $(COMPACT_ECO3_MAP)/cones.json $(COMPACT_ECO3_MAP)/cones_mapped.json \
	  $(COMPACT_ECO3_MAP)/released.json $(COMPACT_ECO3_MAP)/patched.json $(COMPACT_ECO2)/9_eco.def \
	  --taken $(COMPACT_ECO3_MAP)/taken.txt --reset-as '$(COMPACT_ECO3_RESET_AS)' --net-prefix overrun_next_net --spread \
	  --near-file flow/overrun_next_spares.txt --tcl $@ --table $(COMPACT_ECO3_MAP)/map.rst > $(COMPACT_ECO3_MAP)/map.log 2>&1 \
	  || { tail -20 $(COMPACT_ECO3_MAP)/map.log; exit 1; }
	@cat $(COMPACT_ECO3_MAP)/map.log
$(COMPACT_ECO3)/9a_edit.stamp: $(COMPACT_ECO3_MAP)/map.tcl FORCE
	$(call stamp,$< $(COMPACT_ECO2)/9_eco.def $(COMPACT_ECO_STAGE_FILES) flow/compact_eco_edit.tcl,$(PNR_VERSION))
$(COMPACT_ECO3)/9a_edit.odb: $(COMPACT_ECO3)/9a_edit.stamp
	$(call route_script,flow/compact_eco_edit.tcl,$(COMPACT_ECO3)/9a_edit.log,$(COMPACT_VARIABLES) FLOW_OUT=$(COMPACT_ECO3) \
	  FLOW_FROM=$(COMPACT_ECO2)/9_eco.odb ECO_MAP=$(COMPACT_ECO3_MAP)/map.tcl)
$(COMPACT_ECO3)/9b_route.stamp: $(COMPACT_ECO3)/9a_edit.odb FORCE
	$(call stamp,$(COMPACT_ECO3)/9a_edit.def $(COMPACT_ECO_STAGE_FILES) flow/compact_eco_route.tcl,$(PNR_VERSION))
$(COMPACT_ECO3)/9b_route.odb: $(COMPACT_ECO3)/9b_route.stamp
	$(call route_script,flow/compact_eco_route.tcl,$(COMPACT_ECO3)/9b_route.log,$(COMPACT_VARIABLES) FLOW_OUT=$(COMPACT_ECO3) \
	  FLOW_FROM=$(COMPACT_ECO3)/9a_edit.odb)
$(COMPACT_ECO3)/9_eco.stamp: $(COMPACT_ECO3)/9b_route.odb FORCE
	$(call stamp,$(COMPACT_ECO3)/9b_route.def $(COMPACT_ECO3_MAP)/map.tcl $(COMPACT_ECO_STAGE_FILES) flow/compact_eco_final.tcl,$(PNR_VERSION))
$(COMPACT_ECO3)/9_eco.odb: $(COMPACT_ECO3)/9_eco.stamp
	$(call route_script,flow/compact_eco_final.tcl,$(COMPACT_ECO3)/9_eco.log,$(COMPACT_VARIABLES) FLOW_OUT=$(COMPACT_ECO3) \
	  FLOW_FROM=$(COMPACT_ECO3)/9b_route.odb ECO_MAP=$(COMPACT_ECO3_MAP)/map.tcl)
$(COMPACT_ECO3)/gds.stamp: $(COMPACT_ECO3)/9_eco.odb FORCE
	$(call stamp,$(COMPACT_ECO3)/9_eco.def flow/gds.py,$(shell $(KLAYOUT) -v))
$(COMPACT_ECO3)/$(TOP).gds: $(COMPACT_ECO3)/gds.stamp
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(COMPACT_ECO3)/9_eco.def -rd gds_file=$@ -rd top=$(TOP) \
	  > $(COMPACT_ECO3)/gds.log 2>&1 || { tail -20 $(COMPACT_ECO3)/gds.log; exit 1; }
.PHONY: compact-eco3-map compact-eco3-edit compact-eco3-route compact-eco3 compact-eco3-gds
compact-eco3-map: $(COMPACT_ECO3_MAP)/map.tcl
compact-eco3-edit: $(COMPACT_ECO3)/9a_edit.odb
compact-eco3-route: $(COMPACT_ECO3)/9b_route.odb
compact-eco3: $(COMPACT_ECO3)/9_eco.odb
compact-eco3-gds: $(COMPACT_ECO3)/$(TOP).gds

# release 1.7's views, with parasitics for each corner as release 1.4's
COMPACT_ECO3_VIEWS := $(COMPACT_ECO3)/views
$(eval $(call view_rules,$(COMPACT_ECO3_VIEWS),$(COMPACT_ECO3)/9_eco.odb,$(COMPACT_ECO3)/$(TOP).gds,$(COMPACT_VARIABLES)))
COMPACT_ECO3_CORNER_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(COMPACT_ECO3_VIEWS)/$(TOP)_$(corner).spef)
$(COMPACT_ECO3_CORNER_SPEFS): $(COMPACT_ECO3_VIEWS)/$(TOP)_%.spef: $(COMPACT_ECO3_VIEWS)/$(TOP).spef
	sed '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(SPEF_SCALE_$*) PF/' $< > $@.new && grep -q '^\*C_UNIT $(SPEF_SCALE_$*) PF$$' $@.new && mv $@.new $@
$(foreach corner,$(VIEW_CORNERS),$(COMPACT_ECO3_VIEWS)/$(TOP)_$(corner).lib): $(COMPACT_ECO3_VIEWS)/$(TOP)_%.lib: $(COMPACT_ECO3_VIEWS)/$(TOP)_%.spef
COMPACT_ECO3_VIEW_FILES := $(call view_files,$(COMPACT_ECO3_VIEWS)) $(COMPACT_ECO3_CORNER_SPEFS)
views: $(COMPACT_ECO3_VIEW_FILES)

# its own checks and its sign-off
COMPACT_ECO3_CHECK := CHECK_OUT=$(COMPACT_ECO3) CHECK_VARIABLES="$(COMPACT_VARIABLES)"
.PHONY: compact-eco3-views compact-eco3-read-views compact-eco3-signoff-run compact-eco3-early compact-eco3-early-synth \
  compact-eco3-scan-sim compact-eco3-x-check compact-eco3-clock-report compact-eco3-loop-report compact-eco3-check-floorplan \
  compact-eco3-masks compact-eco3-picture
compact-eco3-views: $(COMPACT_ECO3_VIEW_FILES)
compact-eco3-read-views: $(COMPACT_ECO3_VIEW_FILES) $(COMPACT_ECO2_VIEW_FILES)
	python3 scripts/read_views.py $(COMPACT_ECO3_VIEWS) --config $(COMPACT_ECO3_SIGNOFF_CONFIG) --die-def $(COMPACT_ECO3)/9_eco.def \
	  --same-lef $(COMPACT_ECO2_VIEWS)/$(TOP).lef --corner-spef slow=1.12 typical=1 fast=0.88
# COMPACT_ECO3_SIGNOFF_OPTIONS, as --record, go to release 1.7's run alone
COMPACT_ECO3_SIGNOFF_OPTIONS ?=
compact-eco3-signoff-run: $(COMPACT_ECO3)/design.json $(COMPACT_ECO3)/$(TOP).gds $(COMPACT_ECO2)/9_eco.odb
	signoff run $(COMPACT_ECO3_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_OPTIONS) $(COMPACT_ECO3_SIGNOFF_OPTIONS)
compact-eco3-early: $(COMPACT_ECO3)/design.json $(COMPACT_ECO3)/9a_edit.odb
	signoff run $(COMPACT_ECO3_SIGNOFF_CONFIG) --early $(COMPACT_ECO3)/9a_edit.def --out build/signoff/weser_rx_compact_eco3_early
compact-eco3-early-synth: $(COMPACT_ECO3)/design.json $(COMPACT_ECO3)/synth/$(TOP).v
	signoff run $(COMPACT_ECO3_SIGNOFF_CONFIG) --early $(COMPACT_ECO3)/synth/$(TOP).v \
	  --out build/signoff/weser_rx_compact_eco3_early_synth
compact-eco3-scan-sim: $(COMPACT_ECO3)/9_eco.odb
	@$(MAKE) --no-print-directory scan-sim GATE_NETLIST=$(COMPACT_ECO3)/9_eco.v SCAN_NETLIST=$(COMPACT_ECO3)/9_eco.v \
	  SCAN_LOG=$(COMPACT)/5_place.log SCANSIM_OUT=build/scansim_compact_eco3
compact-eco3-x-check: $(COMPACT_ECO3)/9_eco.odb
	@$(MAKE) --no-print-directory x-check GATE_NETLIST=$(COMPACT_ECO3)/9_eco.v SCANSIM_OUT=build/scansim_compact_eco3 X_CHECK_ID=57520006
compact-eco3-clock-report: $(COMPACT_ECO3)/9_eco.odb
	@$(MAKE) --no-print-directory clock-report CLOCK_DESIGN=$(COMPACT_ECO3)/9_eco.odb $(COMPACT_ECO3_CHECK)
compact-eco3-loop-report: $(COMPACT_ECO3)/9_eco.odb
	@$(MAKE) --no-print-directory loop-report LOOP_DESIGN=$(COMPACT_ECO3)/9_eco.odb SIGNOFF_CONFIG=$(COMPACT_ECO3_SIGNOFF_CONFIG) \
	  $(COMPACT_ECO3_CHECK)
compact-eco3-check-floorplan: $(COMPACT_ECO3)/9_eco.odb
	@$(MAKE) --no-print-directory check-floorplan CHECK_PLACED=$(COMPACT_ECO3)/9_eco CHECK_FLOORPLAN=$(COMPACT)/3_scan $(COMPACT_ECO3_CHECK)

# release 1.7 against release 1.6 mask by mask: the same placed cells, and changes on Metal1 to Metal5 alone
compact-eco3-masks: $(COMPACT_ECO3)/$(TOP).gds $(COMPACT_ECO2)/$(TOP).gds
	$(PYTHON_EXE) scripts/mask_compare.py $(COMPACT_ECO2)/$(TOP).gds $(COMPACT_ECO3)/$(TOP).gds --allow $(COMPACT_ECO_MASKS) \
	  > $(COMPACT_ECO3)/masks.log 2>&1 || { cat $(COMPACT_ECO3)/masks.log; exit 1; }
	@cat $(COMPACT_ECO3)/masks.log

# release 1.7's layout with the spares that it uses marked
compact-eco3-picture: $(COMPACT_ECO3)/$(TOP)_compact_eco3.png
$(COMPACT_ECO3)/$(TOP)_compact_eco3.png: $(COMPACT_ECO3)/9_eco.odb $(COMPACT_ECO3_MAP)/map.tcl scripts/layout_picture.py
	sed -n 's/^  {\(spare_[a-z_0-9]*\)}.*/\1/p' $(COMPACT_ECO3_MAP)/map.tcl > $(COMPACT_ECO3)/used_spares.txt
	$(PYTHON_EXE) scripts/layout_picture.py $(COMPACT_ECO3)/9_eco.def $@ 800 $(COMPACT_ECO3)/used_spares.txt \
	  "spares used in release 1.7" > $(COMPACT_ECO3)/picture.log 2>&1 || { tail -20 $(COMPACT_ECO3)/picture.log; exit 1; }
	@cat $(COMPACT_ECO3)/picture.log

# the patched RTL against release 1.7's final netlist, with the hints of release 1.3's synthesis
.PHONY: compact-eco3-equiv-final compact-eco3-equiv-final-run
compact-eco3-equiv-final: $(COMPACT_ECO3)/9_eco.odb $(COMPACT_ECO3)/src.done $(ECO2)/synth/$(TOP).v
	@$(MAKE) --no-print-directory compact-eco3-equiv-final-run
compact-eco3-equiv-final-run: RTL_FILES := $(COMPACT_ECO3_RTL_FILES)
compact-eco3-equiv-final-run: EQUIV_STAGES := $(ECO2)/synth/stages
compact-eco3-equiv-final-run:
	@$(call equivalence,$(COMPACT_ECO3)/9_eco.v,$(COMPACT_ECO3)/equiv/final)

LEVEL_weser_rx_compact_eco3 := weser_rx_compact_eco3|weser_rx_compact_eco2|compact-eco3-gds compact-eco3-views compact-eco3-read-views|compact-eco3-signoff-run|compact-eco3-masks compact-eco3-scan-sim compact-eco3-x-check compact-eco3-clock-report compact-eco3-loop-report compact-eco3-check-floorplan

# CI's first step, after every folder that it names is defined
.PHONY: ci-first
ci-first: ci-sources $(FLOW)/4_pdn.odb $(ECO2)/synth/$(TOP).v
