# synthesis, place and route, simulation and equivalence
SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck
THREADS := 8

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)

# $(call synthesize,FOLDER,SDC): netlist FOLDER/$(TOP).v from $(RTL_FILES)
synthesize = mkdir -p $(1) && DESIGN_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_SDC=$(2) THREADS=$(THREADS) \
  RTL_FILES='$(RTL_FILES)' RTL_INCLUDES='$(RTL_INCLUDES)' SYNTH_PARAMETERS='$(PARAMETERS)' \
  $(SYNTH) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# $(call route_script,SCRIPT,LOG,VARIABLES): one session of the router
route_script = $(3) $(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }

# $(call route_check,SCRIPT,LOG,VARIABLES): a check in the router, printed whole, its status kept
route_check = $(3) $(PNR) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1; status=$$?; \
  grep -v '^read \|^\[INFO \|^generated-by' $(2); exit $$status

# $(call simulate,FILE_LIST,TOP,SEED): a four-state run of the simulator
simulate = $(SIM) sim -f $(1) --top $(2) --seed $(3)

# $(call prove,JOB): an equivalence job, which passes only with status 0
prove = $(EQUIV) --config $(1)

# $(call unit_test,UNIT,OPTIONS): a unit's own testbench in the four-state simulator
unit_test = $(SIM) sim -f tests/unit/$(1)/files.f --top $(1)_tb $(2)
