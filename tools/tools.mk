SYNTH = TMPDIR=/tmp gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_PATCH_SCRIPT = tools/synth_patch.tcl
PNR = laypnr -no_splash -exit -threads $(NUM_THREADS)
PNR_SCRIPT = $(PNR)

SIM = poppy sim
LINT = verilator --lint-only -Wall
STDCELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: tools-present lint sim

tools-present:
	for tool in gatesyn laypnr poppy eqcheck; do command -v $$tool || exit 1; done

lint:
	$(LINT) --top-module $(DESIGN) $(RTL_FILES) models/*.v $(STDCELL_MODELS)

TEST ?= workload
SEED ?= 1

# the bench reports by its last line, so the target reads it
SIM_LOG = $(BUILD_DIR)/sim/$(TEST)_$(SEED).log

sim:
	mkdir -p $(BUILD_DIR)/sim
	set -o pipefail; $(SIM) $(STDCELL_MODELS) models/*.v $(RTL_FILES) tb/ifu_ref_model.sv tb/grimsby_ifu_tb.sv \
	  --top grimsby_ifu_tb --seed $(SEED) +test=$(TEST) +period_ns=0.952 | tee $(SIM_LOG)
	grep -q '^BENCH PASS' $(SIM_LOG)

# sign-off support checks
# $(call simulate,TOP,FILES AND PLUSARGS); netlists run from X without delays
EQUIV = tools/equiv.sh
EQUIV_STAGES = $(BUILD_DIR)/synth/stages
simulate = $(SIM) --threads 4 --top $(1) --seed 1 $(2)
simulate_netlist = $(SIM) --threads 4 -nospecify --top $(1) --seed 1 $(2)

# release 1.1: the stalls run with both refusal counters started 64 short of the wrap, and the
# same with the model left behind, which must fail. The bench reports by its last lines, not by
# the simulator's exit status
ECO_WRAP_LOG = $(ECO_BUILD)/sim/wrap.log
ECO_WRAP_SIM = $(SIM) $(STDCELL_MODELS) models/*.v $(ECO_RTL_FILES) $(ECO_SOURCE)/tb/ifu_ref_model.sv \
  $(ECO_SOURCE)/tb/grimsby_ifu_tb.sv $(ECO_SOURCE)/tb/refusal_wrap.sv --top grimsby_ifu_tb --top refusal_wrap \
  --seed 1 +test=stalls +period_ns=0.952

.PHONY: eco-wrap eco-wrap-bad

eco-wrap: eco-source
	mkdir -p $(ECO_BUILD)/sim
	set -o pipefail; $(ECO_WRAP_SIM) | tee $(ECO_WRAP_LOG)
	grep -q '^BENCH PASS' $(ECO_WRAP_LOG)

eco-wrap-bad: eco-source
	mkdir -p $(ECO_BUILD)/sim
	$(ECO_WRAP_SIM) +wrap_design_only > $(ECO_BUILD)/sim/wrap_bad.log 2>&1 || true
	grep -q '^BENCH FAIL: stalls' $(ECO_BUILD)/sim/wrap_bad.log
