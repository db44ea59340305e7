TOP := weser_rx
FLOW := build/flow
OPENROAD ?= openroad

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

.PHONY: all synth floorplan place picture check-floorplan loop-report clean FORCE \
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

floorplan: $(FLOW)/4_pdn.odb
place: $(FLOW)/5_place.odb

# picture of the placed design
picture: $(FLOW)/$(TOP).png
$(FLOW)/$(TOP).png: $(FLOW)/5_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW)/5_place.def PICTURE_PNG=$@ PICTURE_WIDTH=640 \
	  $(OPENROAD) -no_splash -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1 || { tail -20 $(FLOW)/picture.log; exit 1; }

# checks
# the floorplan check reads the netlist as it entered placement and the placed design
check-floorplan: $(FLOW)/5_place.odb
	@$(call route_check,scripts/check_floorplan.tcl,$(FLOW)/check_floorplan.log,\
	  FLOW_OUT=$(FLOW) CHECK_FLOORPLAN_DEF=$(FLOW)/3_scan.def CHECK_PLACED_DEF=$(FLOW)/5_place.def)

loop-report: $(FLOW)/5_place.odb
	@$(call route_check,scripts/loop_report.tcl,$(FLOW)/loop_report.log,FLOW_OUT=$(FLOW) LOOP_DESIGN=$(FLOW)/5_place.odb)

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
BENCH_CHECKS ?= lock,design,bench,mutants
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS)
early: $(FLOW)/5_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/5_place.def

# every CI step, each counted as passed or failed
CI_STEPS ?= test-model test-unit bench bench-sizes place check-floorplan loop-report equiv early
ci:
	@scripts/run_steps.sh $(CI_STEPS)

clean:
	rm -rf $(FLOW)/synth $(FLOW)/reports $(FLOW)/*.stamp $(FLOW)/*.odb $(FLOW)/*.def $(FLOW)/*.log $(FLOW)/*.png

FORCE:
