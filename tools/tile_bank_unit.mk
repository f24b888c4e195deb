# Unit testbench of the tile bank of release 4.0 in Verilator, on the ECO's patched copy

TILE_BANK_UNIT_THREADS ?= 4
TILE_BANK_UNIT_SECONDS ?= 120
TILE_BANK_UNIT_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -j $(TILE_BANK_UNIT_THREADS) --top-module tile_bank_tb
TILE_BANK_UNIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
TILE_BANK_UNIT_MACRO := $(TILE_BANK_UNIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(TILE_BANK_UNIT_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v
TILE_BANK_UNIT_SOURCES := rtl/ati_pkg.sv rtl/clock_gate.sv rtl/mbist_bank.sv rtl/tile_bank.sv
TILE_BANK_UNIT_ERRORS := %Error\|%Fatal\|^Error

# behavioural clock gate, as in tools/sim.mk
TILE_BANK_UNIT_CELLS := build/tile_bank_unit/cells.sv

$(TILE_BANK_UNIT_CELLS):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# build in folder 1 from the sources under 2 (the patched copy or a copy of it), then run
tile_bank_unit_build = mkdir -p $(1) && $(TILE_BANK_UNIT_VERILATOR) -Mdir $(1)/obj $(TILE_BANK_UNIT_CELLS) \
  $(TILE_BANK_UNIT_MACRO) $(addprefix $(2)/,$(TILE_BANK_UNIT_SOURCES)) tests/tile_bank_tb.sv > $(1)/build.log 2>&1
tile_bank_unit_run = start=$$(date +%s.%N); \
  timeout $(TILE_BANK_UNIT_SECONDS) $(1)/obj/Vtile_bank_tb > $(1)/run.log 2>&1; code=$$?; \
  seconds=$$(printf "%.2f" "$$(echo "$$(date +%s.%N) - $$start" | bc)")

# a run passes on exit 0 with UNIT PASS as its last UNIT line and no error
tile_bank_unit_passed = [ $$code -eq 0 ] && ! grep -q '$(TILE_BANK_UNIT_ERRORS)' $(1) \
  && grep '^UNIT ' $(1) | tail -1 | grep -q '^UNIT PASS '

.PHONY: tile-bank-unit tile-bank-mask-bad tile-bank-half-bad

TILE_BANK_UNIT_DIR := build/tile_bank_unit

tile-bank-unit: eco-sources $(TILE_BANK_UNIT_CELLS)
	@rm -rf $(TILE_BANK_UNIT_DIR)/obj
	@$(call tile_bank_unit_build,$(TILE_BANK_UNIT_DIR),$(ECO_SRC)) \
	  || { tail -30 $(TILE_BANK_UNIT_DIR)/build.log; \
	    echo "tile-bank-unit: no build, see $(TILE_BANK_UNIT_DIR)/build.log"; exit 1; }
	@$(call tile_bank_unit_run,$(TILE_BANK_UNIT_DIR)); \
	  grep '^cases\|^checks\|^resets\|^UNIT ' $(TILE_BANK_UNIT_DIR)/run.log; \
	  if $(call tile_bank_unit_passed,$(TILE_BANK_UNIT_DIR)/run.log); then echo "tile-bank-unit: pass ($$seconds s)"; \
	  else grep -m5 '$(TILE_BANK_UNIT_ERRORS)' $(TILE_BANK_UNIT_DIR)/run.log; \
	    echo "tile-bank-unit: FAIL, exit $$code ($$seconds s, $(TILE_BANK_UNIT_DIR)/run.log)"; exit 1; fi

# A failing case: folder 1, patch 2, expected first error 3, target 4. The error count of each case is printed too.
tile_bank_unit_bad = rm -rf $(1) && mkdir -p $(1)/src \
  && (cd $(ECO_SRC) && cp --parents $(TILE_BANK_UNIT_SOURCES) $(CURDIR)/$(1)/src/) \
  && patch -s -p1 -d $(1)/src < $(2) || { echo "$(4): the patch does not apply"; exit 1; }; \
  $(call tile_bank_unit_build,$(1),$(1)/src) || { echo "$(4): no build, see $(1)/build.log"; exit 1; }; \
  $(call tile_bank_unit_run,$(1)); grep '^UNIT ' $(1)/run.log; \
  if $(call tile_bank_unit_passed,$(1)/run.log); then \
    echo "$(4): the unit test passed the patched copy, see $(1)/run.log"; exit 1; fi; \
  grep -m1 '$(TILE_BANK_UNIT_ERRORS)' $(1)/run.log | grep -q '$(3)' \
    || { echo "$(4): the run failed for another reason, see $(1)/run.log"; exit 1; }; \
  grep -m1 '$(TILE_BANK_UNIT_ERRORS)' $(1)/run.log; grep '^errors by case' $(1)/run.log; \
  echo "$(4): failed as it must ($$seconds s)"

# Both halves take every write, so the first read of half 0, with the reads apart, returns what half 1 was given.
TILE_BANK_MASK_CASE := tests/cases/tile_bank_mask_both.patch
TILE_BANK_MASK_SAYS := ^Error: case 1 (halves of one word, half 0 written first, reads apart), cycle [0-9]*, read of\
  address [0-9]* (word [0-9]*, half 0): got [0-9a-f]*, expected [0-9a-f]*, which the other half holds$$

tile-bank-mask-bad: eco-sources $(TILE_BANK_UNIT_CELLS)
	@$(call tile_bank_unit_bad,build/tile_bank_unit_mask_bad,$(TILE_BANK_MASK_CASE),$(TILE_BANK_MASK_SAYS),$@)

# The reads apart hold read_address through the capture cycle and pass, so the first miss is a read of half 0
# just before the read of half 1 of its word.
TILE_BANK_HALF_CASE := tests/cases/tile_bank_half_late.patch
TILE_BANK_HALF_SAYS := ^Error: case 1 (halves of one word, half 0 written first, reads back to back), cycle [0-9]*,\
  read of address [0-9]* (word [0-9]*, half 0): got [0-9a-f]*, expected [0-9a-f]*, which the other half holds$$

tile-bank-half-bad: eco-sources $(TILE_BANK_UNIT_CELLS)
	@$(call tile_bank_unit_bad,build/tile_bank_unit_half_bad,$(TILE_BANK_HALF_CASE),$(TILE_BANK_HALF_SAYS),$@)
