# Unit testbench of the clipped flag's order against a clear in Verilator, on the ECO's patched copy

CLIP_ORDER_THREADS ?= 4
CLIP_ORDER_SECONDS ?= 120
CLIP_ORDER_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
  -j $(CLIP_ORDER_THREADS) --top-module clip_order_tb
CLIP_ORDER_SOURCES := rtl/ati_tables_pkg.sv rtl/ati_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/sync_cleared.sv rtl/phase_engine.sv \
  rtl/tail.sv rtl/config_ring.sv model/ati_model_pkg.sv
CLIP_ORDER_ERRORS := %Error\|%Fatal\|^Error

# behavioural clock gate, as in tools/sim.mk
CLIP_ORDER_CELLS := build/clip_order/cells.sv

$(CLIP_ORDER_CELLS):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# build in folder 1 from the sources under 2 (the patched copy or a copy of it), then run
clip_order_build = mkdir -p $(1) && $(CLIP_ORDER_VERILATOR) -Mdir $(1)/obj $(CLIP_ORDER_CELLS) \
  $(addprefix $(2)/,$(CLIP_ORDER_SOURCES)) tests/clip_order_tb.sv > $(1)/build.log 2>&1
clip_order_run = start=$$(date +%s.%N); \
  timeout $(CLIP_ORDER_SECONDS) $(1)/obj/Vclip_order_tb > $(1)/run.log 2>&1; code=$$?; \
  seconds=$$(printf "%.2f" "$$(echo "$$(date +%s.%N) - $$start" | bc)")

# a run passes on exit 0 with UNIT PASS as its last UNIT line and no error
clip_order_passed = [ $$code -eq 0 ] && ! grep -q '$(CLIP_ORDER_ERRORS)' $(1) \
  && grep '^UNIT ' $(1) | tail -1 | grep -q '^UNIT PASS '

.PHONY: clip-order clip-order-bad

CLIP_ORDER_DIR := build/clip_order

clip-order: eco-sources $(CLIP_ORDER_CELLS)
	@rm -rf $(CLIP_ORDER_DIR)/obj
	@$(call clip_order_build,$(CLIP_ORDER_DIR),$(ECO_SRC)) \
	  || { tail -30 $(CLIP_ORDER_DIR)/build.log; echo "clip-order: no build, see $(CLIP_ORDER_DIR)/build.log"; exit 1; }
	@$(call clip_order_run,$(CLIP_ORDER_DIR)); grep '^cases\|^later\|^checks\|^UNIT ' $(CLIP_ORDER_DIR)/run.log; \
	  if $(call clip_order_passed,$(CLIP_ORDER_DIR)/run.log); then echo "clip-order: pass ($$seconds s)"; \
	  else grep -m5 '$(CLIP_ORDER_ERRORS)' $(CLIP_ORDER_DIR)/run.log; \
	    echo "clip-order: FAIL, exit $$code ($$seconds s, $(CLIP_ORDER_DIR)/run.log)"; exit 1; fi

# The failing case: a clear that drops a saturation of its own cycle. The cases run with the clear ever later
# against the rounding, so the first error must be the velocity's rounding in the cycle of the clear.
CLIP_ORDER_BAD_DIR := build/clip_order_bad
CLIP_ORDER_BAD_CASE := tests/cases/clip_clear_wins.patch
CLIP_ORDER_BAD_SAYS := ^Error: velocity, clear at rounding+0, flag clear before: clipped 0 in the core after\
  cycle [0-9]*, expected 1 after a saturation in the cycle of a clear$$

clip-order-bad: eco-sources $(CLIP_ORDER_CELLS)
	@rm -rf $(CLIP_ORDER_BAD_DIR) && mkdir -p $(CLIP_ORDER_BAD_DIR)/src \
	  && (cd $(ECO_SRC) && cp --parents $(CLIP_ORDER_SOURCES) $(CURDIR)/$(CLIP_ORDER_BAD_DIR)/src/) \
	  && patch -s -p1 -d $(CLIP_ORDER_BAD_DIR)/src < $(CLIP_ORDER_BAD_CASE) \
	  || { echo "clip-order-bad: the patch does not apply"; exit 1; }
	@$(call clip_order_build,$(CLIP_ORDER_BAD_DIR),$(CLIP_ORDER_BAD_DIR)/src) \
	  || { echo "clip-order-bad: no build, see $(CLIP_ORDER_BAD_DIR)/build.log"; exit 1; }
	@$(call clip_order_run,$(CLIP_ORDER_BAD_DIR)); grep '^UNIT ' $(CLIP_ORDER_BAD_DIR)/run.log; \
	  if $(call clip_order_passed,$(CLIP_ORDER_BAD_DIR)/run.log); then \
	    echo "clip-order-bad: the unit test passed the patched copy, see $(CLIP_ORDER_BAD_DIR)/run.log"; exit 1; fi; \
	  grep -m1 '$(CLIP_ORDER_ERRORS)' $(CLIP_ORDER_BAD_DIR)/run.log | grep -q '$(CLIP_ORDER_BAD_SAYS)' \
	    || { echo "clip-order-bad: the run failed for another reason, see $(CLIP_ORDER_BAD_DIR)/run.log"; exit 1; }; \
	  grep -m1 '$(CLIP_ORDER_ERRORS)' $(CLIP_ORDER_BAD_DIR)/run.log; \
	  grep -m1 'status bit 55' $(CLIP_ORDER_BAD_DIR)/run.log; \
	  echo "clip-order-bad: failed as it must ($$seconds s)"
