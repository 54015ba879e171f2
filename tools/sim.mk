# Four-state reset simulation of the top in Poppy

POPPY ?= poppy
POPPY_THREADS ?= 4
SIM_DIR ?= build/sim
XCHECK_SEED ?= 7

# The kit's behavioural ICG, which the clock gate wrapper instantiates
KIT_SEQ_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
XCHECK_FILES = $(RTL_FILES) $(KIT_SEQ_MODEL) tb/bps_ref_pkg.sv tb/sagitta_bps_xcheck_tb.sv
POPPY_FLAGS = --top sagitta_bps_xcheck_tb --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) -nospecify +period_ns=0.943

.PHONY: xcheck xcheck-x xcheck-random

xcheck: xcheck-x xcheck-random

# Every register starts at X
xcheck-x: $(SIM_DIR)/xcheck.f
	$(POPPY) sim -f $< $(POPPY_FLAGS) --seed 1 > $(SIM_DIR)/xcheck_x.log 2>&1 || { tail -20 $(SIM_DIR)/xcheck_x.log; exit 1; }
	@tail -1 $(SIM_DIR)/xcheck_x.log | grep -qx "BENCH PASS" || { tail -20 $(SIM_DIR)/xcheck_x.log; exit 1; }
	@grep "reset check" $(SIM_DIR)/xcheck_x.log

# The design starts from random two-state values
xcheck-random: $(SIM_DIR)/xcheck.f
	$(POPPY) sim -f $< $(POPPY_FLAGS) --seed $(XCHECK_SEED) --two-state=random:$(XCHECK_SEED) --two-state-module sagitta_bps > $(SIM_DIR)/xcheck_random.log 2>&1 || { tail -20 $(SIM_DIR)/xcheck_random.log; exit 1; }
	@tail -1 $(SIM_DIR)/xcheck_random.log | grep -qx "BENCH PASS" || { tail -20 $(SIM_DIR)/xcheck_random.log; exit 1; }
	@grep "reset check" $(SIM_DIR)/xcheck_random.log

$(SIM_DIR)/xcheck.f: design.json
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $@
