# Unit testbench of the tail in Verilator

TAIL_UNIT_DIR := build/tail_unit
TAIL_UNIT_THREADS ?= 4
TAIL_UNIT_SECONDS ?= 120
TAIL_UNIT_RTL := rtl/ati_tables_pkg.sv rtl/ati_pkg.sv rtl/clock_gate.sv rtl/phase_engine.sv rtl/tail.sv
TAIL_UNIT_BENCH := model/ati_model_pkg.sv tests/tail_tb.sv
TAIL_UNIT_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  -j $(TAIL_UNIT_THREADS) --top-module tail_tb

# behavioural clock gate, as in tools/sim.mk
TAIL_UNIT_CELLS := $(TAIL_UNIT_DIR)/cells.sv

$(TAIL_UNIT_CELLS):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# build and run in a folder, with the tail given separately so that the failing case can patch a copy
tail_unit_build = mkdir -p $(1) && $(TAIL_UNIT_VERILATOR) -Mdir $(1)/obj $(TAIL_UNIT_CELLS) \
  $(filter-out rtl/tail.sv,$(TAIL_UNIT_RTL)) $(2) $(TAIL_UNIT_BENCH) > $(1)/build.log 2>&1
tail_unit_run = start=$$(date +%s.%N); \
  timeout $(TAIL_UNIT_SECONDS) $(1)/obj/Vtail_tb > $(1)/run.log 2>&1; code=$$?; \
  seconds=$$(printf "%.2f" "$$(echo "$$(date +%s.%N) - $$start" | bc)")

# a run passes on exit 0 with UNIT PASS as its last UNIT line and no error
TAIL_UNIT_ERRORS := %Error\|%Fatal\|^Error
tail_unit_passed = [ $$code -eq 0 ] && ! grep -q '$(TAIL_UNIT_ERRORS)' $(1) \
  && grep '^UNIT ' $(1) | tail -1 | grep -q '^UNIT PASS '

.PHONY: tail-unit tail-unit-bad

TAIL_UNIT_BINARY := $(TAIL_UNIT_DIR)/obj/Vtail_tb

$(TAIL_UNIT_BINARY): $(TAIL_UNIT_CELLS) $(TAIL_UNIT_RTL) $(TAIL_UNIT_BENCH) tools/tail_unit.mk
	@rm -rf $(TAIL_UNIT_DIR)/obj
	@$(call tail_unit_build,$(TAIL_UNIT_DIR),rtl/tail.sv) \
	  || { tail -30 $(TAIL_UNIT_DIR)/build.log; echo "tail-unit: no build, see $(TAIL_UNIT_DIR)/build.log"; exit 1; }

tail-unit: $(TAIL_UNIT_BINARY)
	@$(call tail_unit_run,$(TAIL_UNIT_DIR)); \
	  grep '^words\|^references\|^clutter\|^held off\|^blocks\|^UNIT ' $(TAIL_UNIT_DIR)/run.log; \
	  if $(call tail_unit_passed,$(TAIL_UNIT_DIR)/run.log); then echo "tail-unit: pass ($$seconds s)"; \
	  else grep -m5 '$(TAIL_UNIT_ERRORS)' $(TAIL_UNIT_DIR)/run.log; \
	    echo "tail-unit: FAIL, exit $$code ($$seconds s, $(TAIL_UNIT_DIR)/run.log)"; exit 1; fi

# The failing case: a tail that takes clutter phases in a block's second column only. The bench reports the
# missing start in column 4b+2 before the clutter-ready assertion stops the run, so its first error must be that one.
TAIL_UNIT_BAD_DIR := build/tail_unit_bad
TAIL_UNIT_BAD_CASE := tests/cases/tail_clutter_column_two.patch
TAIL_UNIT_BAD_SAYS := ^Error: no clutter start at cycle [0-9]* for group [0-3] at line [0-9]* of column [0-9]* (4b+2)

tail-unit-bad: $(TAIL_UNIT_CELLS)
	@rm -rf $(TAIL_UNIT_BAD_DIR) && mkdir -p $(TAIL_UNIT_BAD_DIR) && cp --parents rtl/tail.sv $(TAIL_UNIT_BAD_DIR)/ \
	  && patch -s -p1 -d $(TAIL_UNIT_BAD_DIR) < $(TAIL_UNIT_BAD_CASE) \
	  || { echo "tail-unit-bad: the patch does not apply"; exit 1; }
	@$(call tail_unit_build,$(TAIL_UNIT_BAD_DIR),$(TAIL_UNIT_BAD_DIR)/rtl/tail.sv) \
	  || { echo "tail-unit-bad: no build, see $(TAIL_UNIT_BAD_DIR)/build.log"; exit 1; }
	@$(call tail_unit_run,$(TAIL_UNIT_BAD_DIR)); grep '^UNIT ' $(TAIL_UNIT_BAD_DIR)/run.log; \
	  if $(call tail_unit_passed,$(TAIL_UNIT_BAD_DIR)/run.log); then \
	    echo "tail-unit-bad: the unit test passed the patched tail, see $(TAIL_UNIT_BAD_DIR)/run.log"; exit 1; fi; \
	  grep -m1 '$(TAIL_UNIT_ERRORS)' $(TAIL_UNIT_BAD_DIR)/run.log | grep -q '$(TAIL_UNIT_BAD_SAYS)' \
	    || { echo "tail-unit-bad: the run failed for another reason, see $(TAIL_UNIT_BAD_DIR)/run.log"; exit 1; }; \
	  grep -m1 '$(TAIL_UNIT_ERRORS)' $(TAIL_UNIT_BAD_DIR)/run.log; \
	  grep -m1 'Assertion failed' $(TAIL_UNIT_BAD_DIR)/run.log; \
	  echo "tail-unit-bad: failed as it must ($$seconds s)"
