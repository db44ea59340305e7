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

# $(call equivalence,NETLIST,FOLDER): NETLIST against the RTL in functional mode, with the scan outputs left out
# the checker refuses symbolic links and inputs in its own folder, so it runs in the real FOLDER with its inputs in FOLDER/in
EQUIV_JOB := tools/equiv_job.yaml
# the synthesis stages that the checker takes as hints, those of the netlist's own synthesis
EQUIV_STAGES ?= $(FLOW)/synth/stages
EQUIV_LIBERTY = $(realpath $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,\
  sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach size,256x48 512x64 64x64,sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)))
equivalence = rm -rf $(2) && mkdir -p $(2)/in && \
  $(SYNTH) ref --top $(TOP) $(addprefix --lib ,$(EQUIV_LIBERTY)) $(addprefix -I ,$(RTL_INCLUDES)) $(addprefix -G ,$(PARAMETERS)) \
    --remove-port scan_out --findings $(2)/ref.findings -o $(2)/in/ref.v $(RTL_FILES) > $(2)/ref.log 2>&1 \
    || { tail -20 $(2)/ref.log; exit 1; }; \
  python3 tools/remove_ports.py $(1) $(2)/in/netlist.v scan_out && \
  cp -r $(EQUIV_STAGES) $(2)/in/stages && \
  liberty=$$(printf "'%s', " $(EQUIV_LIBERTY)) && \
  sed -e 's|@TOP@|$(TOP)|' -e "s|@LIBERTY@|$${liberty%, }|" $(EQUIV_JOB) > $(2)/job.yaml && \
  ( cd $$(realpath $(2)) && $(call prove,job.yaml) > equiv.log 2>&1 ); status=$$?; \
  grep -m1 'Verdict' $(2)/equiv.log || tail -20 $(2)/equiv.log; exit $$status

# $(call unit_test,UNIT,OPTIONS): a unit's own testbench in the four-state simulator
unit_test = $(SIM) sim -f tests/unit/$(1)/files.f --top $(1)_tb $(2)

# $(call bench_run,SIZE,RUN): one testbench run in the four-state simulator at FF_TAPS = SIZE
KIT_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench_run = $(SIM) sim -f tb/bench.f $(RTL_FILES) -v $(KIT_CELLS)/sg13g2_udp.v -v $(KIT_CELLS)/sg13g2_stdcell.v \
  --top weser_rx_tb +define+BENCH_FF_TAPS=$(1) +test=$(2) +period_ns=8.695

# $(call gate_sim,FILE_LIST,NETLIST,TOP,PLUSARGS): a routed netlist in the four-state simulator, every flop from X
# the kit's models run without their specify blocks, whose zero delays add nothing to a functional run
KIT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
GATE_MODELS := -v $(KIT_CELLS)/sg13g2_udp.v -v $(KIT_CELLS)/sg13g2_stdcell.v +define+FUNCTIONAL \
  $(addprefix -v $(KIT_SRAMS)/,RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach size,256x48 512x64 64x64,RM_IHPSG13_1P_$(size)_c2_bm_bist.v))
gate_sim = $(SIM) sim -f $(1) $(2) $(GATE_MODELS) -nospecify -f $(4) --top $(3) --seed 1

# $(call netlist_json,NETLIST,JSON[,TOP]): a netlist's cells and nets in JSON, with the pin directions of the kit's cells and macros
netlist_json = $(SYNTH) json $(addprefix --lib ,$(EQUIV_LIBERTY)) --top $(or $(3),$(TOP)) -o $(2) $(1) > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

# $(call synthesize_cells,TOP,CELLS,VERILOG,NETLIST): TOP of VERILOG in the kit's CELLS alone, such as a set of spare cells
CELL_LIBERTY = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
synthesize_cells = $(SYNTH) --top $(1) --lib $(CELL_LIBERTY) \
  $$(sed -n 's/^ *cell *( *"\{0,1\}\([A-Za-z0-9_]*\).*/\1/p' $(CELL_LIBERTY) | grep -vxF $(addprefix -e ,$(2)) | sed 's/^/--dont-use /') \
  -o $(4) $(3) > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
