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

# build and run in a folder, the engine and the bench given separately so that a failing case can patch a copy
PHASE_UNIT_COPIED := rtl/phase_engine.sv tests/phase_engine_tb.sv
phase_unit_build = mkdir -p $(1) && $(PHASE_UNIT_VERILATOR) -Mdir $(1)/obj $(PHASE_UNIT_CELLS) \
  $(filter-out $(PHASE_UNIT_COPIED),$(PHASE_UNIT_RTL) $(PHASE_UNIT_BENCH)) $(2) > $(1)/build.log 2>&1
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
	@$(call phase_unit_build,$(PHASE_UNIT_DIR),$(PHASE_UNIT_COPIED)) \
	  || { tail -30 $(PHASE_UNIT_DIR)/build.log; echo "phase-unit: no build, see $(PHASE_UNIT_DIR)/build.log"; exit 1; }

phase-unit: $(PHASE_UNIT_BINARY)
	@$(call phase_unit_run,$(PHASE_UNIT_DIR)); \
	  grep '^vectors\|^random\|^starts\|^UNIT ' $(PHASE_UNIT_DIR)/run.log; \
	  if $(call phase_unit_passed,$(PHASE_UNIT_DIR)/run.log); then echo "phase-unit: pass ($$seconds s)"; \
	  else grep -m5 '%Error\|%Fatal\|^Error' $(PHASE_UNIT_DIR)/run.log; \
	    echo "phase-unit: FAIL, exit $$code ($$seconds s, $(PHASE_UNIT_DIR)/run.log)"; exit 1; fi

# Failing cases: the unit test on a copy of the engine and its bench with one of them patched. A target passes only
# if the run fails and the first line of the given kind is the expected error. Bench errors come before an assertion's
# in the log, so the assertion cases look at the simulator's own lines alone.
phase_unit_bad = rm -rf $(2) && mkdir -p $(2) && cp --parents $(PHASE_UNIT_COPIED) $(2)/ \
  && patch -s -p1 -d $(2) < $(3) || { echo "$(1): the patch does not apply"; exit 1; }; \
  $(call phase_unit_build,$(2),$(addprefix $(2)/,$(PHASE_UNIT_COPIED))) \
    || { echo "$(1): no build, see $(2)/build.log"; exit 1; }; \
  $(call phase_unit_run,$(2)); grep '^UNIT ' $(2)/run.log; \
  if $(call phase_unit_passed,$(2)/run.log); then \
    echo "$(1): the unit test passed the patched copy, see $(2)/run.log"; exit 1; fi; \
  grep -m1 '$(4)' $(2)/run.log | grep -q '$(5)' \
    || { echo "$(1): the run failed for another reason, see $(2)/run.log"; exit 1; }; \
  grep -m1 '$(4)' $(2)/run.log; echo "$(1): failed as it must ($$seconds s)"

PHASE_UNIT_ERRORS := %Error\|%Fatal\|^Error
PHASE_UNIT_ASSERTIONS := %Error

.PHONY: phase-zero-bit-bad phase-handover-bad phase-start-bad

# the zero vector without its start angle, seen as a phase mismatch
PHASE_UNIT_BAD_DIR := build/phase_unit_bad
PHASE_UNIT_BAD_CASE := tests/cases/phase_zero_vector.patch
PHASE_UNIT_BAD_SAYS := ^Error: phase mismatch at x = 0, y = 0:
phase-unit-bad: $(PHASE_UNIT_CELLS)
	@$(call phase_unit_bad,$@,$(PHASE_UNIT_BAD_DIR),$(PHASE_UNIT_BAD_CASE),$(PHASE_UNIT_ERRORS),$(PHASE_UNIT_BAD_SAYS))

# y = 2^18 taken for zero, seen by the single-bit vectors
ZERO_BIT_BAD_DIR := build/phase_zero_bit_bad
ZERO_BIT_BAD_CASE := tests/cases/phase_y_zero_bit.patch
ZERO_BIT_BAD_SAYS := ^Error: phase mismatch at x = 0, y = 262144:
phase-zero-bit-bad: $(PHASE_UNIT_CELLS)
	@$(call phase_unit_bad,$@,$(ZERO_BIT_BAD_DIR),$(ZERO_BIT_BAD_CASE),$(PHASE_UNIT_ERRORS),$(ZERO_BIT_BAD_SAYS))

# the second stage stalls when the first takes a vector, so it is still busy at the next hand-over
HANDOVER_BAD_DIR := build/phase_handover_bad
HANDOVER_BAD_CASE := tests/cases/phase_second_stall.patch
HANDOVER_BAD_SAYS := phase_engine: hand-over while the second stage is busy
phase-handover-bad: $(PHASE_UNIT_CELLS)
	@$(call phase_unit_bad,$@,$(HANDOVER_BAD_DIR),$(HANDOVER_BAD_CASE),$(PHASE_UNIT_ASSERTIONS),$(HANDOVER_BAD_SAYS))

# the bench starts a vector every third cycle, while the first stage still works on the one before
START_BAD_DIR := build/phase_start_bad
START_BAD_CASE := tests/cases/phase_unit_interval_short.patch
START_BAD_SAYS := phase_engine: start while the first stage is busy
phase-start-bad: $(PHASE_UNIT_CELLS)
	@$(call phase_unit_bad,$@,$(START_BAD_DIR),$(START_BAD_CASE),$(PHASE_UNIT_ASSERTIONS),$(START_BAD_SAYS))
