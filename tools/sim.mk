# Four-state reset simulation of the top in Poppy

POPPY ?= poppy
POPPY_THREADS ?= 4
SIM_DIR ?= $(BUILD)/sim
XCHECK_SEED ?= 7

# The kit's behavioural ICG, which the clock gate wrapper instantiates
KIT_SEQ_MODEL ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TOP_DESIGN)'))['files']))")
# The main clock's period of the grade's design description
MAIN_PERIOD_NS := $(shell python3 -c "import json; print(json.load(open('$(TOP_DESIGN)'))['clocks'][0]['period_ns'])")
# XCHECK_ROOT may name a patched copy of the sources, with its RTL_FILES
XCHECK_ROOT ?=
XCHECK_FILES = $(RTL_FILES) $(KIT_SEQ_MODEL) $(XCHECK_ROOT)tb/bps_ref_pkg.sv $(XCHECK_ROOT)tb/sagitta_bps_xcheck_tb.sv
POPPY_FLAGS = --top sagitta_bps_xcheck_tb --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) -nospecify +period_ns=$(MAIN_PERIOD_NS)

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

$(SIM_DIR)/xcheck.f: $(TOP_DESIGN)
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(XCHECK_FILES) > $@

# Scan shift through every chain of the placed tile, and of the placed top with its placed tiles
SCAN_DIR ?= $(SIM_DIR)/scan
KIT_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS = $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)
SCAN_THREADS ?= $(POPPY_THREADS)
SCAN_FLAGS = --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) -nospecify --timescale 1ns/1ps
SCAN_TILE_NETLIST = $(TILE_DIR)/4_place.v
SCAN_TOP_NETLIST = $(TOP_DIR)/4_place.v
SCAN_TILE_CHAINS = $(TILE_DIR)/reports/scan_chains.txt
SCAN_TOP_CHAINS = $(TOP_DIR)/reports/scan_chains.txt

.PHONY: scan-sim scan-sim-tile scan-sim-top

scan-sim: scan-sim-tile scan-sim-top

# The kit has behavioural models of its RVT cells only. The LVT and SLVT cells of the same name
# have the same function, so each becomes a wrapper around its RVT model.
$(SCAN_DIR)/vt_cells.v: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no cell models under $(KIT_CELL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	@awk '/^module [A-Za-z0-9_]+_ASAP7_75t_R / { \
	    cell = $$2; sub(/R$$/, "", cell); ports = $$0; sub(/^[^(]*\(/, "", ports); sub(/\).*/, "", ports); \
	    header = 1; declarations = ""; next } \
	  header && /^[ \t]*(input|output)/ { declarations = declarations $$0 "\n"; next } \
	  header { header = 0; count = split(ports, pin, /, */); connections = ""; \
	    for (i = 1; i <= count; i++) connections = connections (i > 1 ? ", " : "") "." pin[i] "(" pin[i] ")"; \
	    printf "module %sL (%s);\n%s  %sR rvt (%s);\nendmodule\n", cell, ports, declarations, cell, connections; \
	    printf "module %sSL (%s);\n%s  %sR rvt (%s);\nendmodule\n", cell, ports, declarations, cell, connections }' \
	  $(KIT_CELL_MODELS) > $@

# Every scan flop of a netlist must stand in its stitching report, whose lines give the lengths.
# Spare flops stay out of the chains and are not counted.
# A top chain runs through the same chain of every tile.
scan-sim-tile: $(TILE_DIR)/4_place.odb $(SCAN_DIR)/vt_cells.v
	@test $$(grep '^ *SDF' $(SCAN_TILE_NETLIST) | grep -vc ' spare_') -eq $$(wc -l < $(SCAN_TILE_CHAINS)) \
	  || { echo "$(SCAN_TILE_CHAINS) does not list every scan flop of $(SCAN_TILE_NETLIST)"; exit 1; }
	@awk '{ count[$$1]++ } END { for (chain in count) print "+length" chain "=" count[chain] }' \
	  $(SCAN_TILE_CHAINS) > $(SCAN_DIR)/tile_lengths.f
	@printf '%s\n' $(KIT_CELL_MODELS) $(SCAN_DIR)/vt_cells.v $(SCAN_TILE_NETLIST) rtl/bps_pkg.sv \
	  tb/bps_scan_tb.sv > $(SCAN_DIR)/tile.f
	$(POPPY) sim -f $(SCAN_DIR)/tile.f -f $(SCAN_DIR)/tile_lengths.f --top bps_tile_scan_tb $(SCAN_FLAGS) \
	  > $(SCAN_DIR)/tile.log 2>&1 || { tail -20 $(SCAN_DIR)/tile.log; exit 1; }
	@tail -1 $(SCAN_DIR)/tile.log | grep -qx "BENCH PASS" || { tail -20 $(SCAN_DIR)/tile.log; exit 1; }
	@grep "chains shift" $(SCAN_DIR)/tile.log

scan-sim-top: $(TILE_DIR)/4_place.odb $(TOP_DIR)/4_place.odb $(SCAN_DIR)/vt_cells.v
	@test $$(grep '^ *SDF' $(SCAN_TOP_NETLIST) | grep -vc ' spare_') -eq $$(wc -l < $(SCAN_TOP_CHAINS)) \
	  || { echo "$(SCAN_TOP_CHAINS) does not list every scan flop of $(SCAN_TOP_NETLIST)"; exit 1; }
	@awk 'FNR == NR { tile[$$1]++; next } $$1 == "ring" { ring++; next } { own[$$1]++ } \
	  END { for (chain in tile) print "+length" chain "=" own[chain] + $(PHASES) * tile[chain]; \
	    print "+ring_length=" ring }' $(SCAN_TILE_CHAINS) $(SCAN_TOP_CHAINS) > $(SCAN_DIR)/top_lengths.f
	@printf '%s\n' $(KIT_CELL_MODELS) $(SCAN_DIR)/vt_cells.v $(SCAN_TILE_NETLIST) $(SCAN_TOP_NETLIST) \
	  rtl/bps_pkg.sv tb/bps_scan_tb.sv > $(SCAN_DIR)/top.f
	$(POPPY) sim -f $(SCAN_DIR)/top.f -f $(SCAN_DIR)/top_lengths.f --top sagitta_bps_scan_tb $(SCAN_FLAGS) \
	  > $(SCAN_DIR)/top.log 2>&1 || { tail -20 $(SCAN_DIR)/top.log; exit 1; }
	@tail -1 $(SCAN_DIR)/top.log | grep -qx "BENCH PASS" || { tail -20 $(SCAN_DIR)/top.log; exit 1; }
	@grep "chains shift" $(SCAN_DIR)/top.log

# Every run of the top's and the tile's benches and of the top's extra benches at seeds 1 to 20,
# started from zeros as the sign-off starts them. The sign-off's bench runs are in another
# simulator, whose random stream differs, so a seed does not fail the same run in both.
SEED_DIR ?= $(SIM_DIR)/seeds
SEEDS ?= $(shell seq 1 20)
SEED_JOBS ?= 4
# Some runs alone, as BENCH_TOP:TEST (sagitta_bps_extra_tb:slip_saturation)
SEED_RUNS ?=
.PHONY: seeds

seeds: $(TOP_DESIGN) $(TILE_DESIGN) signoff/$(TOP)$(GRADE_SUFFIX).toml
	@rm -rf $(SEED_DIR)
	@mkdir -p $(SEED_DIR)/logs
	@python3 scripts/seed_runs.py list --out $(SEED_DIR) --model $(KIT_SEQ_MODEL) \
	  --configuration signoff/$(TOP)$(GRADE_SUFFIX).toml $(TOP_DESIGN) $(TILE_DESIGN) $(if $(SEED_RUNS),--only $(SEED_RUNS)) \
	  > $(SEED_DIR)/runs.txt
	@while read top design period test; do for seed in $(SEEDS); do \
	    log=$(SEED_DIR)/logs/$$top.$$test.$$seed; \
	    echo "$(POPPY) sim -f $(SEED_DIR)/$$top.f --top $$top --two-state=0 --two-state-module $$design \
	      --seed $$seed --threads 1 --build-threads 1 -nospecify +test=$$test +seed=$$seed +period_ns=$$period \
	      > $$log.log 2>&1; echo \$$? > $$log.status"; \
	  done; done < $(SEED_DIR)/runs.txt > $(SEED_DIR)/commands.sh
	@xargs -P $(SEED_JOBS) -d '\n' -n 1 bash -c < $(SEED_DIR)/commands.sh
	@python3 scripts/seed_runs.py table --runs $(SEED_DIR)/runs.txt --logs $(SEED_DIR)/logs $(SEEDS) \
	  | tee $(SEED_DIR)/table.txt; exit $${PIPESTATUS[0]}

# Clock gate rule: the benches with the gate checker bound into every kit clock gate cell
# The sign-off's own bench runs may not reach inside the design, so this runs here, on the RTL.
GATE_DIR ?= $(SIM_DIR)/gate_check
TILE_RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(TILE_DESIGN)'))['files']))")
GATE_TOP_FILES = $(RTL_FILES) $(KIT_SEQ_MODEL) tb/bps_ref_pkg.sv tb/bps_gate_check.sv tb/sagitta_bps_tb.sv
GATE_TILE_FILES = $(TILE_RTL_FILES) $(KIT_SEQ_MODEL) tb/bps_ref_pkg.sv tb/bps_gate_check.sv tb/bps_tile_tb.sv
GATE_FLAGS = --threads $(POPPY_THREADS) --build-threads $(POPPY_THREADS) -nospecify --seed 1 --two-state=0 +gate_check +period_ns=$(MAIN_PERIOD_NS)
.PHONY: gate-check

# $(call gate_run,FILELIST,TOP,MODULE,NAME,PLUSARGS)
define gate_run
$(POPPY) sim -f $(1) --top $(2) --two-state-module $(3) $(GATE_FLAGS) $(5) > $(GATE_DIR)/$(3)_$(4).log 2>&1 \
  || { tail -20 $(GATE_DIR)/$(3)_$(4).log; exit 1; }
@tail -1 $(GATE_DIR)/$(3)_$(4).log | grep -qx "BENCH PASS" || { grep -m5 ERROR $(GATE_DIR)/$(3)_$(4).log; tail -3 $(GATE_DIR)/$(3)_$(4).log; exit 1; }
@grep "clock gate check" $(GATE_DIR)/$(3)_$(4).log
endef

gate-check: $(TOP_DESIGN) $(TILE_DESIGN)
	@mkdir -p $(GATE_DIR)
	@printf '%s\n' $(GATE_TOP_FILES) > $(GATE_DIR)/top.f
	@printf '%s\n' $(GATE_TILE_FILES) > $(GATE_DIR)/tile.f
	$(call gate_run,$(GATE_DIR)/top.f,sagitta_bps_tb,sagitta_bps,gaps,+test=gaps)
	$(call gate_run,$(GATE_DIR)/top.f,sagitta_bps_tb,sagitta_bps,config,+test=config +seed=2)
	$(call gate_run,$(GATE_DIR)/tile.f,bps_tile_tb,bps_tile,gaps,+test=gaps)
	$(call gate_run,$(GATE_DIR)/tile.f,bps_tile_tb,bps_tile,mixed,+test=mixed +seed=1)
