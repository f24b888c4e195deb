# Unit testbench of the phase engine in Verilator

PHASE_UNIT_DIR := build/phase_unit
PHASE_UNIT_THREADS ?= 4
PHASE_UNIT_SECONDS ?= 600
PHASE_UNIT_RTL := rtl/ati_tables_pkg.sv rtl/ati_pkg.sv rtl/clock_gate.sv rtl/phase_engine.sv
PHASE_UNIT_BENCH := model/ati_model_pkg.sv tests/phase_engine_tb.sv
PHASE_UNIT_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  -j $(PHASE_UNIT_THREADS) --top-module phase_engine_tb

# behavioural clock gate, as in tools/sim.mk
PHASE_UNIT_CELLS := $(PHASE_UNIT_DIR)/cells.sv

$(PHASE_UNIT_CELLS):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# build and run in a folder, the engine's file given separately so that the failing case can swap it
phase_unit_build = mkdir -p $(1) && $(PHASE_UNIT_VERILATOR) -Mdir $(1)/obj $(PHASE_UNIT_CELLS) \
  $(filter-out rtl/phase_engine.sv,$(PHASE_UNIT_RTL)) $(2) $(PHASE_UNIT_BENCH) > $(1)/build.log 2>&1
phase_unit_run = start=$$(date +%s.%N); \
  timeout $(PHASE_UNIT_SECONDS) $(1)/obj/Vphase_engine_tb > $(1)/run.log 2>&1; code=$$?; \
  seconds=$$(printf "%.2f" "$$(echo "$$(date +%s.%N) - $$start" | bc)")

# a run passes on exit 0 with UNIT PASS as its last UNIT line and no error
phase_unit_passed = [ $$code -eq 0 ] && ! grep -q '%Error\|%Fatal\|^Error' $(1) \
  && grep '^UNIT ' $(1) | tail -1 | grep -q '^UNIT PASS '

.PHONY: phase-unit phase-unit-bad

PHASE_UNIT_BINARY := $(PHASE_UNIT_DIR)/obj/Vphase_engine_tb

$(PHASE_UNIT_BINARY): $(PHASE_UNIT_CELLS) $(PHASE_UNIT_RTL) $(PHASE_UNIT_BENCH)
	@rm -rf $(PHASE_UNIT_DIR)/obj
	@$(call phase_unit_build,$(PHASE_UNIT_DIR),rtl/phase_engine.sv) \
	  || { tail -30 $(PHASE_UNIT_DIR)/build.log; echo "phase-unit: no build, see $(PHASE_UNIT_DIR)/build.log"; exit 1; }

phase-unit: $(PHASE_UNIT_BINARY)
	@$(call phase_unit_run,$(PHASE_UNIT_DIR)); \
	  grep '^vectors\|^random\|^starts\|^UNIT ' $(PHASE_UNIT_DIR)/run.log; \
	  if $(call phase_unit_passed,$(PHASE_UNIT_DIR)/run.log); then echo "phase-unit: pass ($$seconds s)"; \
	  else grep -m5 '%Error\|%Fatal\|^Error' $(PHASE_UNIT_DIR)/run.log; \
	    echo "phase-unit: FAIL, exit $$code ($$seconds s, $(PHASE_UNIT_DIR)/run.log)"; exit 1; fi

# Failing case: the zero vector without its start angle. The target passes only if the run fails and its first
# error is a phase mismatch.
PHASE_UNIT_BAD_DIR := build/phase_unit_bad
PHASE_UNIT_BAD_SAYS := ^Error: phase mismatch at x = 0, y = 0:
phase-unit-bad: $(PHASE_UNIT_CELLS)
	@rm -rf $(PHASE_UNIT_BAD_DIR) && mkdir -p $(PHASE_UNIT_BAD_DIR)/rtl \
	  && cp rtl/phase_engine.sv $(PHASE_UNIT_BAD_DIR)/rtl/ \
	  && patch -s -p1 -d $(PHASE_UNIT_BAD_DIR) < tests/cases/phase_zero_vector.patch \
	  || { echo "phase-unit-bad: the patch does not apply"; exit 1; }
	@$(call phase_unit_build,$(PHASE_UNIT_BAD_DIR),$(PHASE_UNIT_BAD_DIR)/rtl/phase_engine.sv) \
	  || { echo "phase-unit-bad: no build, see $(PHASE_UNIT_BAD_DIR)/build.log"; exit 1; }
	@$(call phase_unit_run,$(PHASE_UNIT_BAD_DIR)); \
	  grep '^UNIT ' $(PHASE_UNIT_BAD_DIR)/run.log; \
	  if $(call phase_unit_passed,$(PHASE_UNIT_BAD_DIR)/run.log); then \
	    echo "phase-unit-bad: the unit test passed the patched engine, see $(PHASE_UNIT_BAD_DIR)/run.log"; exit 1; fi; \
	  grep -m1 '%Error\|%Fatal\|^Error' $(PHASE_UNIT_BAD_DIR)/run.log | grep -q '$(PHASE_UNIT_BAD_SAYS)' \
	    || { echo "phase-unit-bad: the run failed for another reason, see $(PHASE_UNIT_BAD_DIR)/run.log"; exit 1; }; \
	  grep -m1 '^Error' $(PHASE_UNIT_BAD_DIR)/run.log; echo "phase-unit-bad: failed as it must ($$seconds s)"
