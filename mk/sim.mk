# Testbench runs on the RTL with Verilator, built as the sign-off bench check builds them

SIM_DIR := build/sim
SIM_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_MODELS := $(SIM_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
              $(SIM_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(SIM_SRAM)/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
              $(SIM_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              tb/cell_models.sv

# design files, bench files and runs come from design.json
SIM_JSON := python3 -c 'import json,sys; d=json.load(open("design.json")); print(eval(sys.argv[1]))'
SIM_RTL = $(shell $(SIM_JSON) '" ".join(d["files"])')
SIM_BENCH = $(shell $(SIM_JSON) '" ".join(d["bench"]["files"])')
SIM_INC = $(shell $(SIM_JSON) '" ".join("-I" + i for i in d["bench"]["inc"] + d["inc"])')
SIM_TOP = $(shell $(SIM_JSON) 'd["bench"]["top"]')
SIM_PERIOD = $(shell $(SIM_JSON) 'd["clocks"][0]["period_ns"]')
SIM_RUNS = $(shell $(SIM_JSON) '" ".join(r.replace(" ", ",") for r in d["bench"]["plusargs"])')

SIM_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
             -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique -O1 -j 3

.PHONY: sim sim-build sim-model

sim-build:
	@mkdir -p $(SIM_DIR)
	verilator $(SIM_FLAGS) --top-module $(SIM_TOP) --Mdir $(SIM_DIR)/obj -o bench $(SIM_INC) \
	  $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/build.log 2>&1 || (tail -30 $(SIM_DIR)/build.log; exit 1)

# every run, its verdict and CPU time; fails when any run does not end with BENCH PASS
sim: sim-build
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  log=$(SIM_DIR)/$$(echo $$run | tr -d '+' | tr '=,' '-_').log; \
	  $(SIM_DIR)/obj/bench +verilator+seed+1 $$(echo $$run | tr ',' ' ') +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -v -E '^- |^FIGURE |^$$' $$log | tail -1); \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-60s %-10s %s s\n' "$$run" "$$verdict" "$$seconds"; \
	  grep '^FIGURE ' $$log || true; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# the reference model against the specification's examples
sim-model:
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tsb_model_selftest \
	  --Mdir $(SIM_DIR)/model_selftest -j 3 model/tsb_model_pkg.sv model/tsb_model_selftest.sv > $(SIM_DIR)/model_build.log 2>&1
	$(SIM_DIR)/model_selftest/Vtsb_model_selftest | grep '^MODEL' | tee $(SIM_DIR)/model_selftest.log
	@grep -q '^MODEL PASS' $(SIM_DIR)/model_selftest.log
