# Testbench runs in Poppy (four-state) and in Verilator (as sign-off builds it)

SIM_JSON ?= design.json
SIM_PERIOD ?= 8.51
SIM_DIR := build/tb
SIM_SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SIM_THREADS ?= 4

json_list = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join($(1)))' $(SIM_JSON))
SIM_RTL = $(call json_list,d["files"])
SIM_BENCH = $(call json_list,d["bench"]["files"])
SIM_MACROS = $(SIM_SRAM_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(call json_list,d["macros"]),$(SIM_SRAM_DIR)/$(macro).v)

# behavioural clock gate: the kit's model needs timing checks to drive its delayed inputs
SIM_CELLS := $(SIM_DIR)/cells.sv

$(SIM_CELLS):
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# one word per run, the plusargs with commas for spaces (+test=holds,+seed=2)
SIM_RUNS ?= $(shell python3 -c 'import json,sys; print(" ".join(p.replace(" ", ",") for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(SIM_JSON))

# a run passes when its exit code is 0, it printed BENCH PASS last of the BENCH lines and no error
sim_verdict = grep -q '%Error\|^Error\|BENCH FAIL' $(1) || [ "$$(grep '^BENCH ' $(1) | tail -1)" != "BENCH PASS" ]

.PHONY: sim-poppy sim-verilator sim-verilator-build

sim-poppy: $(SIM_CELLS)
	@mkdir -p $(SIM_DIR)/poppy
	@failed=0; for run in $(SIM_RUNS); do \
	  args=$${run//,/ }; log=$(SIM_DIR)/poppy/$${run//[=+,]/_}.log; \
	  start=$$(date +%s.%N); \
	  poppy sim +define+FUNCTIONAL $(SIM_CELLS) $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH) --top ati_engine_tb \
	    $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$code -ne 0 ] || $(call sim_verdict,$$log); then echo "FAIL $$args ($$seconds s, $$log)"; failed=1; \
	  else echo "pass $$args ($$seconds s)"; fi; \
	done; exit $$failed

SIM_BINARY := $(SIM_DIR)/verilator/obj/Vati_engine_tb

sim-verilator-build: $(SIM_BINARY)

$(SIM_BINARY): $(SIM_CELLS) $(SIM_RTL) $(SIM_BENCH) $(SIM_JSON)
	@mkdir -p $(SIM_DIR)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j $(SIM_THREADS) \
	  --top-module ati_engine_tb -Mdir $(SIM_DIR)/verilator/obj \
	  $(SIM_CELLS) $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH) > $(SIM_DIR)/verilator/build.log 2>&1 \
	  || { tail -30 $(SIM_DIR)/verilator/build.log; exit 1; }

sim-verilator: sim-verilator-build
	@failed=0; total=0; for run in $(SIM_RUNS); do \
	  args=$${run//,/ }; log=$(SIM_DIR)/verilator/$${run//[=+,]/_}.log; \
	  start=$$(date +%s.%N); \
	  $(SIM_BINARY) $$args +period_ns=$(SIM_PERIOD) > $$log 2>&1; code=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); total=$$(echo "$$total + $$seconds" | bc); \
	  if [ $$code -ne 0 ] || $(call sim_verdict,$$log); then echo "FAIL $$args ($$seconds s, $$log)"; failed=1; \
	  else echo "pass $$args ($$seconds s)"; fi; \
	done; echo "total $$total s"; exit $$failed
