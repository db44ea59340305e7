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
CONSTRAINTS := constraints/func.sdc constraints/shift.sdc constraints/ports.sdc
FLOW_COMMON := flow/settings.tcl flow/setup.tcl $(CONSTRAINTS)

.PHONY: all synth floorplan place cts route final gds views picture final-picture check-floorplan loop-report clock-report clean FORCE \
  test-model test-unit $(UNIT_TESTS) bench bench-sizes $(BENCH_SIZES) early ci
all: place

# content stamps
# a stamp is rewritten only when the content of its inputs changes, so a touched file rebuilds nothing
stamp = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new; \
  if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

$(FLOW)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) $(SYNTH_SCRIPT) $(CONSTRAINTS),$(TOP) $(RTL_INCLUDES) $(PARAMETERS) $(SYNTH_VERSION))
$(FLOW)/1_setup.stamp: $(FLOW)/synth/$(TOP).v FORCE
	$(call stamp,$< $(FLOW_COMMON),$(PNR_VERSION))
$(FLOW)/2_floorplan.stamp: $(FLOW)/1_setup.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/floorplan.tcl,$(PNR_VERSION))
$(FLOW)/3_scan.stamp: $(FLOW)/2_floorplan.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/scan.tcl,$(PNR_VERSION))
$(FLOW)/4_pdn.stamp: $(FLOW)/3_scan.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/pdn.tcl,$(PNR_VERSION))
$(FLOW)/5_place.stamp: $(FLOW)/4_pdn.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/place.tcl,$(PNR_VERSION))
$(FLOW)/6_cts.stamp: $(FLOW)/5_place.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/cts.tcl,$(PNR_VERSION))
$(FLOW)/7_route.stamp: $(FLOW)/6_cts.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/route.tcl,$(PNR_VERSION))
$(FLOW)/8_final.stamp: $(FLOW)/7_route.odb FORCE
	$(call stamp,$< $(FLOW_COMMON) flow/final.tcl,$(PNR_VERSION))
$(FLOW)/gds.stamp: $(FLOW)/8_final.odb FORCE
	$(call stamp,$(FLOW)/8_final.def flow/gds.py,$(shell $(KLAYOUT) -v))

# synthesis
synth: $(FLOW)/synth/$(TOP).v
$(FLOW)/synth/$(TOP).v: $(FLOW)/synth.stamp
	@test -n "$(RTL_FILES)" || { echo "no RTL: give design.json or RTL_FILES"; exit 1; }
	$(call synthesize,$(FLOW)/synth,constraints/func.sdc)

# layout stages
$(FLOW)/1_setup.odb: $(FLOW)/1_setup.stamp
	$(call route_script,flow/setup.tcl,$(FLOW)/1_setup.log,FLOW_OUT=$(FLOW) NETLIST=$(FLOW)/synth/$(TOP).v)
$(FLOW)/2_floorplan.odb: $(FLOW)/2_floorplan.stamp
	$(call route_script,flow/floorplan.tcl,$(FLOW)/2_floorplan.log,FLOW_OUT=$(FLOW) FLOW_FROM=$(FLOW)/1_setup.odb)
$(FLOW)/3_scan.odb: $(FLOW)/3_scan.stamp
	$(call route_script,flow/scan.tcl,$(FLOW)/3_scan.log,FLOW_OUT=$(FLOW) FLOW_FROM=$(FLOW)/2_floorplan.odb)
$(FLOW)/4_pdn.odb: $(FLOW)/4_pdn.stamp
	$(call route_script,flow/pdn.tcl,$(FLOW)/4_pdn.log,FLOW_OUT=$(FLOW) FLOW_FROM=$(FLOW)/3_scan.odb)
$(FLOW)/5_place.odb: $(FLOW)/5_place.stamp
	$(call route_script,flow/place.tcl,$(FLOW)/5_place.log,FLOW_OUT=$(FLOW) FLOW_FROM=$(FLOW)/4_pdn.odb)
$(FLOW)/6_cts.odb: $(FLOW)/6_cts.stamp
	$(call route_script,flow/cts.tcl,$(FLOW)/6_cts.log,FLOW_OUT=$(FLOW) FLOW_FROM=$(FLOW)/5_place.odb)
$(FLOW)/7_route.odb: $(FLOW)/7_route.stamp
	$(call route_script,flow/route.tcl,$(FLOW)/7_route.log,FLOW_OUT=$(FLOW) FLOW_FROM=$(FLOW)/6_cts.odb)
$(FLOW)/8_final.odb: $(FLOW)/8_final.stamp
	$(call route_script,flow/final.tcl,$(FLOW)/8_final.log,FLOW_OUT=$(FLOW) FLOW_FROM=$(FLOW)/7_route.odb)

# layout merged with the cells' own layouts
$(FLOW)/$(TOP).gds: $(FLOW)/gds.stamp
	$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(FLOW)/8_final.def -rd gds_file=$@ -rd top=$(TOP) \
	  > $(FLOW)/gds.log 2>&1 || { tail -20 $(FLOW)/gds.log; exit 1; }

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
VIEWS := $(FLOW)/views
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/$(TOP),.lef .v _pg.v .spef .gds) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc) $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
views: $(VIEW_FILES)
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v $(VIEWS)/$(TOP).spef &: $(FLOW)/8_final.odb flow/views.tcl flow/settings.tcl
	@mkdir -p $(VIEWS)
	$(call route_script,flow/views.tcl,$(VIEWS)/block.log,FLOW_FROM=$(FLOW)/8_final.odb VIEWS_OUT=$(VIEWS) VIEWS_STEP=block)
$(foreach mode,$(VIEW_MODES),$(VIEWS)/$(TOP)_$(mode).sdc): $(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/$(TOP).spef flow/views.tcl $(FLOW_COMMON)
	$(call route_script,flow/views.tcl,$(VIEWS)/$*.log,FLOW_FROM=$(FLOW)/8_final.odb VIEWS_OUT=$(VIEWS) VIEWS_STEP=$*)
$(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib): $(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP).spef flow/views.tcl $(FLOW_COMMON)
	$(call route_script,flow/views.tcl,$(VIEWS)/$*.log,FLOW_FROM=$(FLOW)/8_final.odb VIEWS_OUT=$(VIEWS) VIEWS_STEP=$*)
$(VIEWS)/$(TOP).gds: $(FLOW)/$(TOP).gds
	@mkdir -p $(VIEWS)
	cp $< $@

# the views read as the chip reads them, each against what the block promises
.PHONY: read-views
read-views: $(VIEW_FILES)
	python3 scripts/read_views.py $(VIEWS)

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
check-floorplan: $(FLOW)/5_place.odb
	@$(call route_check,scripts/check_floorplan.tcl,$(FLOW)/check_floorplan.log,\
	  FLOW_OUT=$(FLOW) CHECK_FLOORPLAN_DEF=$(FLOW)/3_scan.def CHECK_PLACED_DEF=$(FLOW)/5_place.def)

# the decision loop and lms ring of a design, the placed one unless named
# a routed design is timed on the slow corner's parasitics from the last sign-off run, and fails without them
LOOP_DESIGN ?= $(FLOW)/5_place.odb
LOOP_SPEF ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))/parasitics/slow_1p08V_125C.spef
loop-report: $(LOOP_DESIGN)
	@$(call route_check,scripts/loop_report.tcl,$(FLOW)/loop_report.log,\
	  FLOW_OUT=$(FLOW) LOOP_DESIGN=$(LOOP_DESIGN) LOOP_SPEF=$(LOOP_SPEF))

# equivalence with the RTL
.PHONY: equiv equiv-synth
equiv: $(FLOW)/5_place.odb
	@$(call equivalence,$(FLOW)/5_place.v,$(FLOW)/equiv/place)
equiv-synth: $(FLOW)/synth/$(TOP).v
	@$(call equivalence,$(FLOW)/synth/$(TOP).v,$(FLOW)/equiv/synth)

# insertion delay, skew and utilization of a design with its tree, the final one unless named, and its flops by gating domain
CLOCK_DESIGN ?= $(FLOW)/8_final.odb
clock-report: $(CLOCK_DESIGN)
	@$(call route_check,scripts/clock_report.tcl,$(FLOW)/clock_report.log,FLOW_OUT=$(FLOW) CLOCK_DESIGN=$(CLOCK_DESIGN))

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
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS)
early: $(FLOW)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/5_place.def

# sign-off: the layout to GDS and views, the sign-off command, and the project's own checks on the final design
# the loop report then reads the routed database, and SIGNOFF_OPTIONS can narrow the command, as in --only slack
SIGNOFF_OPTIONS ?=
SIGNOFF_STEPS ?= gds views read-views signoff-run scan-sim x-check clock-report loop-report check-floorplan
.PHONY: signoff signoff-run
signoff:
	@LOOP_DESIGN=$(FLOW)/8_final.odb scripts/run_steps.sh $(SIGNOFF_STEPS)
signoff-run:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_OPTIONS)

# every CI step, each counted as passed or failed
CI_STEPS ?= test-model test-unit bench bench-sizes place check-floorplan loop-report equiv early
ci:
	@scripts/run_steps.sh $(CI_STEPS)

clean:
	rm -rf $(FLOW)/synth $(FLOW)/reports $(FLOW)/*.stamp $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.log $(FLOW)/*.png $(FLOW)/*.v $(FLOW)/*.gds

FORCE:

# scan shift and reset runs on the routed netlist
# the placed netlist and the stitching log give the lengths that the routed chains must shift through
.PHONY: scan-sim x-check
GATE_NETLIST ?= $(FLOW)/8_final.v
SCANSIM_OUT ?= build/scansim
scan-sim:
	@test -f $(GATE_NETLIST) || { echo "scan-sim: no $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(SCANSIM_OUT)
	@python3 tests/scan/chains.py lengths $(FLOW)/5_place.v --log $(FLOW)/5_place.log --output $(SCANSIM_OUT)/lengths.f
	@$(call gate_sim,tests/scan/files.f,$(GATE_NETLIST),scan_shift_tb,$(SCANSIM_OUT)/lengths.f) \
	  > $(SCANSIM_OUT)/scan_shift.log 2>&1 || { tail -20 $(SCANSIM_OUT)/scan_shift.log; exit 1; }
	@grep '^chain' $(SCANSIM_OUT)/scan_shift.log; grep '^SCAN SHIFT PASS' $(SCANSIM_OUT)/scan_shift.log

x-check:
	@test -f $(GATE_NETLIST) || { echo "x-check: no $(GATE_NETLIST)"; exit 1; }
	@mkdir -p $(SCANSIM_OUT)
	@python3 tests/scan/chains.py ends $(GATE_NETLIST) --output $(SCANSIM_OUT)/ends.f
	@$(call gate_sim,tests/xcheck/files.f,$(GATE_NETLIST),reset_x_tb,$(SCANSIM_OUT)/ends.f) \
	  > $(SCANSIM_OUT)/reset_x.log 2>&1 || { tail -20 $(SCANSIM_OUT)/reset_x.log; exit 1; }
	@grep '^ID\|^scan_out' $(SCANSIM_OUT)/reset_x.log; grep '^X CHECK PASS' $(SCANSIM_OUT)/reset_x.log

# release 1.1
# the patches in eco/ applied to a copy of the tree, whose bench reads case files made there by the patched model
ECO := build/eco
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_TREE := $(shell find rtl tb model tests -type f -not -path 'tests/cases/*' | sort) design.json scripts/eco_design.py
$(ECO)/src.stamp: FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_TREE),)
$(ECO)/design.json: $(ECO)/src.stamp
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -t -N -F 0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	cd $(ECO_SRC) && python3 tests/gen_cases.py --taps 2 > gen_cases.log 2>&1 || { tail -20 gen_cases.log; exit 1; }
	python3 scripts/eco_design.py design.json $(ECO_SRC) --output $@
.PHONY: eco-src
eco-src: $(ECO)/design.json
