SYNTH = TMPDIR=/tmp gatesyn
SYNTH_SCRIPT = tools/synth.tcl
PNR = laypnr -no_splash -exit -threads $(NUM_THREADS)
PNR_SCRIPT = $(PNR)

SIM = poppy sim
LINT = verilator --lint-only -Wall
CORE_PERIOD_NS = 0.869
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
	  --top grimsby_ifu_tb --seed $(SEED) +test=$(TEST) +period_ns=$(CORE_PERIOD_NS) | tee $(SIM_LOG)
	grep -q '^BENCH PASS' $(SIM_LOG)

# sign-off support checks
# $(call simulate,TOP,FILES AND PLUSARGS); netlists run from X without delays
EQUIV = tools/equiv.sh
EQUIV_STAGES = $(BUILD_DIR)/synth/stages
simulate = $(SIM) --threads 4 --top $(1) --seed 1 $(2)
simulate_netlist = $(SIM) --threads 4 -nospecify --top $(1) --seed 1 $(2)

# the stalls run with both refusal counters started 64 short of the wrap, and the same with the
# model left behind, which must fail. The bench reports by its last lines, not by the
# simulator's exit status
WRAP_LOG = $(BUILD_DIR)/sim/wrap.log
WRAP_SIM = $(SIM) $(STDCELL_MODELS) models/*.v $(RTL_FILES) tb/ifu_ref_model.sv tb/grimsby_ifu_tb.sv \
  tb/refusal_wrap.sv --top grimsby_ifu_tb --top refusal_wrap --seed 1 +test=stalls +period_ns=$(CORE_PERIOD_NS)

.PHONY: wrap wrap-bad

wrap:
	mkdir -p $(BUILD_DIR)/sim
	set -o pipefail; $(WRAP_SIM) | tee $(WRAP_LOG)
	grep -q '^BENCH PASS' $(WRAP_LOG)

wrap-bad:
	mkdir -p $(BUILD_DIR)/sim
	$(WRAP_SIM) +wrap_design_only > $(BUILD_DIR)/sim/wrap_bad.log 2>&1 || true
	grep -q '^BENCH FAIL: stalls' $(BUILD_DIR)/sim/wrap_bad.log

# the DROPPED cases with the count preloaded near saturation; the same with the model left
# behind must fail
DROPPED_WRAP_LOG = $(BUILD_DIR)/sim/dropped_wrap.log
DROPPED_WRAP_SIM = $(SIM) $(STDCELL_MODELS) models/*.v $(RTL_FILES) tb/ifu_ref_model.sv tb/grimsby_ifu_tb.sv \
  tb/dropped_wrap.sv --top grimsby_ifu_tb --top dropped_wrap --seed 1 +test=dropped +period_ns=$(CORE_PERIOD_NS)

.PHONY: dropped-wrap dropped-wrap-bad

dropped-wrap:
	mkdir -p $(BUILD_DIR)/sim
	set -o pipefail; $(DROPPED_WRAP_SIM) | tee $(DROPPED_WRAP_LOG)
	grep -q '^BENCH PASS' $(DROPPED_WRAP_LOG)

dropped-wrap-bad:
	mkdir -p $(BUILD_DIR)/sim
	$(DROPPED_WRAP_SIM) +dropped_design_only > $(BUILD_DIR)/sim/dropped_wrap_bad.log 2>&1 || true
	grep -q '^BENCH FAIL: dropped' $(BUILD_DIR)/sim/dropped_wrap_bad.log


# the fetch buffer's memory clock gates opened without the fill term, in a copy of the RTL,
# must trip the RTL's gate check at the first fill of the latency case
CLOCK_GATE_BAD = $(BUILD_DIR)/sim/clock_gate_bad

.PHONY: clock-gate-bad

clock-gate-bad:
	mkdir -p $(CLOCK_GATE_BAD)
	sed 's/^\( *wire macro_clock_enable = \)fill_we | (|wave_ready);/\1|wave_ready;/' rtl/ifu_fetch_buffer.v \
	  > $(CLOCK_GATE_BAD)/ifu_fetch_buffer.v
	! cmp -s rtl/ifu_fetch_buffer.v $(CLOCK_GATE_BAD)/ifu_fetch_buffer.v
	! $(SIM) --threads 4 $(STDCELL_MODELS) models/*.v $(filter-out rtl/ifu_fetch_buffer.v,$(RTL_FILES)) \
	  $(CLOCK_GATE_BAD)/ifu_fetch_buffer.v tb/ifu_ref_model.sv tb/grimsby_ifu_tb.sv --top grimsby_ifu_tb --seed 1 \
	  +test=latency +period_ns=$(CORE_PERIOD_NS) > $(CLOCK_GATE_BAD)/latency.log 2>&1
	grep -A1 'concurrent assertion failed' $(CLOCK_GATE_BAD)/latency.log \
	  | grep 'Scope: grimsby_ifu_tb.dut.u_fetch_buffer[01].g_macro\[[0-3]\].clock_check'
