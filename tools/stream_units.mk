# Unit testbenches of the loader with the reader and tile banks, and of the output FIFO, in Verilator

STREAM_UNITS_THREADS ?= 4
STREAM_UNITS_SECONDS ?= 120
STREAM_UNITS_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  -j $(STREAM_UNITS_THREADS)
STREAM_UNITS_ERRORS := %Error\|%Fatal\|^Error

# behavioural clock gate, as in tools/sim.mk
STREAM_UNITS_CELLS := build/stream_units/cells.sv

$(STREAM_UNITS_CELLS):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

STREAM_IN_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
STREAM_IN_FIXED := $(STREAM_IN_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(STREAM_IN_SRAM)/RM_IHPSG13_1P_256x64_c2_bm_bist.v rtl/ati_pkg.sv rtl/clock_gate.sv $(ECO_SRC)/rtl/mbist_bank.sv $(ECO_SRC)/rtl/tile_bank.sv
STREAM_IN_COPIED := rtl/stream_in.sv rtl/tile_reader.sv
STREAM_OUT_FIXED := rtl/ati_pkg.sv rtl/clock_gate.sv
STREAM_OUT_COPIED := rtl/stream_out.sv

# build in folder 1 from the units under 2 (rtl/ or a patched copy), for bench 3 (stream_in or stream_out)
stream_unit_build = mkdir -p $(1) && $(STREAM_UNITS_VERILATOR) --top-module $(3)_tb -Mdir $(1)/obj \
  $(STREAM_UNITS_CELLS) $(STREAM_$(if $(filter stream_in,$(3)),IN,OUT)_FIXED) \
  $(addprefix $(2)/,$(STREAM_$(if $(filter stream_in,$(3)),IN,OUT)_COPIED)) tests/$(3)_tb.sv > $(1)/build.log 2>&1
stream_unit_run = start=$$(date +%s.%N); \
  timeout $(STREAM_UNITS_SECONDS) $(1)/obj/V$(2)_tb > $(1)/run.log 2>&1; code=$$?; \
  seconds=$$(printf "%.2f" "$$(echo "$$(date +%s.%N) - $$start" | bc)")

# a run passes on exit 0 with UNIT PASS as its last UNIT line and no error
stream_unit_passed = [ $$code -eq 0 ] && ! grep -q '$(STREAM_UNITS_ERRORS)' $(1) \
  && grep '^UNIT ' $(1) | tail -1 | grep -q '^UNIT PASS '

# a unit test: bench 1, folder 2, summary lines 3, target 4
stream_unit_test = rm -rf $(2) && mkdir -p $(2) && { $(call stream_unit_build,$(2),.,$(1)) \
  || { tail -30 $(2)/build.log; echo "$(4): no build, see $(2)/build.log"; exit 1; }; }; \
  $(call stream_unit_run,$(2),$(1)); grep '$(3)\|^UNIT ' $(2)/run.log; \
  if $(call stream_unit_passed,$(2)/run.log); then echo "$(4): pass ($$seconds s)"; \
  else grep -m5 '$(STREAM_UNITS_ERRORS)' $(2)/run.log; \
    echo "$(4): FAIL, exit $$code ($$seconds s, $(2)/run.log)"; exit 1; fi

# A failing case: bench 1, folder 2, patch 3, expected first error 4, target 5. The bench's errors come before an
# assertion's in the log, since the bench samples at the falling edge.
stream_unit_bad = rm -rf $(2) && mkdir -p $(2) && cp --parents $(STREAM_$(if $(filter stream_in,$(1)),IN,OUT)_COPIED) $(2)/ \
  && patch -s -p1 -d $(2) < $(3) || { echo "$(5): the patch does not apply"; exit 1; }; \
  $(call stream_unit_build,$(2),$(2),$(1)) || { echo "$(5): no build, see $(2)/build.log"; exit 1; }; \
  $(call stream_unit_run,$(2),$(1)); grep '^UNIT ' $(2)/run.log; \
  if $(call stream_unit_passed,$(2)/run.log); then \
    echo "$(5): the unit test passed the patched copy, see $(2)/run.log"; exit 1; fi; \
  grep -m1 '$(STREAM_UNITS_ERRORS)' $(2)/run.log | grep -q '$(4)' \
    || { echo "$(5): the run failed for another reason, see $(2)/run.log"; exit 1; }; \
  grep -m1 '$(STREAM_UNITS_ERRORS)' $(2)/run.log; echo "$(5): failed as it must ($$seconds s)"

.PHONY: stream-in-unit stream-in-size-bad stream-in-drop-bad tile-read-bad stream-out-unit stream-out-reset-bad

stream-in-unit: $(STREAM_UNITS_CELLS) eco-sources
	@$(call stream_unit_test,stream_in,build/stream_in_unit,^tiles\|^errors\|^reads\|^cases,$@)

stream-out-unit: $(STREAM_UNITS_CELLS)
	@$(call stream_unit_test,stream_out,build/stream_out_unit,^words\|^full,$@)

# The last complete strip's length follows every strip start, so a strip after a cut first tile of its own length
# takes a reference from a strip of another length.
STREAM_IN_SIZE_SAYS := ^Error: hand-off [0-9]* at cycle [0-9]* (strip position 0): reference 1, expected 0
stream-in-size-bad: $(STREAM_UNITS_CELLS) eco-sources
	@$(call stream_unit_bad,stream_in,build/stream_in_size_bad,tests/cases/stream_in_last_tiles.patch,$(STREAM_IN_SIZE_SAYS),$@)

# the beats of a dropped tile are written into the write pair, which the reader may still hold
STREAM_IN_DROP_SAYS := ^Error: aft write into pair [01] at cycle [0-9]* while the reader holds it
stream-in-drop-bad: $(STREAM_UNITS_CELLS) eco-sources
	@$(call stream_unit_bad,stream_in,build/stream_in_drop_bad,tests/cases/stream_in_dropped_write.patch,$(STREAM_IN_DROP_SAYS),$@)

# every aft read also reads bank aft0
TILE_READ_SAYS := ^Error: aft reads of both pairs at cycle [0-9]*
tile-read-bad: $(STREAM_UNITS_CELLS) eco-sources
	@$(call stream_unit_bad,stream_in,build/tile_read_bad,tests/cases/tile_reader_aft0_always.patch,$(TILE_READ_SAYS),$@)

# the m_axis data register without its reset takes the tail's word bus during a core reset
STREAM_OUT_RESET_SAYS := ^Error: idle output at cycle [0-9]*: [0-9a-f]* last [01], expected 0000000000000000
stream-out-reset-bad: $(STREAM_UNITS_CELLS)
	@$(call stream_unit_bad,stream_out,build/stream_out_reset_bad,tests/cases/stream_out_tdata_no_reset.patch,$(STREAM_OUT_RESET_SAYS),$@)
