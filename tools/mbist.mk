# Fault testbench of the memory test in Verilator, on the ECO's patched copy with its own macro model in every bank

MBIST_THREADS ?= 4
MBIST_SECONDS ?= 120
MBIST_VERILATOR = verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  -j $(MBIST_THREADS) --top-module mbist_tb
MBIST_MODEL := tests/models/sram_256x64_faults.v
MBIST_ERRORS := %Error\|%Fatal\|^Error
MBIST_DIR := build/mbist_bench

# one run a fault class, each in another bank, and a clean run that also holds the macros still in shift mode
MBIST_TESTS ?= clean stuck transition coupling decoder leak_odd leak_even
MBIST_ARGS_clean := +fault=none
MBIST_ARGS_stuck := +fault=stuck +fault_bank=u_fore0
MBIST_ARGS_transition := +fault=transition +fault_bank=u_fore1
MBIST_ARGS_coupling := +fault=coupling +fault_bank=u_aft0
MBIST_ARGS_decoder := +fault=decoder +fault_bank=u_aft1
MBIST_ARGS_leak_odd := +fault=leak +fault_bank=u_look0 +fault_bit=42
MBIST_ARGS_leak_even := +fault=leak +fault_bank=u_look1 +fault_bit=43

# behavioural clock gate, as in tools/sim.mk
MBIST_CELLS := $(MBIST_DIR)/cells.sv

$(MBIST_CELLS):
	@mkdir -p $(@D)
	@printf '%s\n' \
	  'module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);' \
	  '  logic enable;' \
	  '  always_latch if (!CLK) enable = GATE | SCE;' \
	  '  assign GCLK = CLK & enable;' \
	  'endmodule' > $@

# The RTL files of the patched copy, relative to it. They are read when a recipe runs, after eco-sources.
mbist_rtl = $$(python3 -c 'import json,sys; print(" ".join(name[len(sys.argv[2]) + 1:] for name in \
  json.load(open(sys.argv[1]))["files"] if name.startswith(sys.argv[2] + "/")))' $(ECO_DESIGN_JSON) $(ECO_SRC))

# build in folder 1 from the sources under 2 (the patched copy or a copy of it); run test 2 of the build in folder 1
mbist_build = mkdir -p $(1) && rtl="$(mbist_rtl)" && [ -n "$$rtl" ] \
  && $(MBIST_VERILATOR) -Mdir $(1)/obj $(MBIST_CELLS) $(MBIST_MODEL) $$(for name in $$rtl; do echo $(2)/$$name; done) \
  tests/mbist_tb.sv > $(1)/build.log 2>&1
mbist_run = start=$$(date +%s.%N); \
  timeout $(MBIST_SECONDS) $(1)/obj/Vmbist_tb $(MBIST_ARGS_$(2)) > $(1)/$(2).log 2>&1; code=$$?; \
  seconds=$$(printf "%.2f" "$$(echo "$$(date +%s.%N) - $$start" | bc)")

# a run passes on exit 0 with UNIT PASS as its last UNIT line and no error
mbist_passed = [ $$code -eq 0 ] && ! grep -q '$(MBIST_ERRORS)' $(1) \
  && grep '^UNIT ' $(1) | tail -1 | grep -q '^UNIT PASS '

.PHONY: mbist-unit mbist-skip-read-bad mbist-mask-never-bad

mbist-unit: eco-sources $(MBIST_CELLS)
	@rm -rf $(MBIST_DIR)/unit
	@$(call mbist_build,$(MBIST_DIR)/unit,$(ECO_SRC)) \
	  || { tail -30 $(MBIST_DIR)/unit/build.log; echo "mbist-unit: no build, see $(MBIST_DIR)/unit/build.log"; exit 1; }
	@failed=0; \
	$(foreach test,$(MBIST_TESTS),$(call mbist_run,$(MBIST_DIR)/unit,$(test)); \
	  grep '^fault\|^run\|^scan\|^UNIT ' $(MBIST_DIR)/unit/$(test).log; \
	  if $(call mbist_passed,$(MBIST_DIR)/unit/$(test).log); then echo "mbist-unit: $(test) pass ($$seconds s)"; \
	  else grep -m5 '$(MBIST_ERRORS)' $(MBIST_DIR)/unit/$(test).log; \
	    echo "mbist-unit: $(test) FAIL, exit $$code ($$seconds s, $(MBIST_DIR)/unit/$(test).log)"; failed=1; fi;) \
	exit $$failed

# A failing case: folder 1, patch 2, test 3, expected first error 4, target 5
mbist_bad = rm -rf $(1) && mkdir -p $(1)/src && rtl="$(mbist_rtl)" \
  && (cd $(ECO_SRC) && cp --parents $$rtl $(CURDIR)/$(1)/src/) \
  && patch -s -p1 -d $(1)/src < $(2) || { echo "$(5): the patch does not apply"; exit 1; }; \
  $(call mbist_build,$(1),$(1)/src) || { tail -30 $(1)/build.log; echo "$(5): no build, see $(1)/build.log"; exit 1; }; \
  $(call mbist_run,$(1),$(3)); grep '^run\|^UNIT ' $(1)/$(3).log; \
  if $(call mbist_passed,$(1)/$(3).log); then \
    echo "$(5): test $(3) passed the patched copy, see $(1)/$(3).log"; exit 1; fi; \
  grep -m1 '$(MBIST_ERRORS)' $(1)/$(3).log | grep -q '$(4)' \
    || { echo "$(5): test $(3) failed for another reason, see $(1)/$(3).log"; exit 1; }; \
  grep -m1 '$(MBIST_ERRORS)' $(1)/$(3).log; echo "$(5): failed as it must ($$seconds s)"

# The controller skips the read after every masked write, so a mask bit that leaks into the other half is never read
# back and the bank with the leak passes.
MBIST_SKIP_READ_CASE := tests/cases/mbist_skip_read.patch
MBIST_SKIP_READ_SAYS := ^Error: leak: run 1: mbist_fail 000000 when mbist_done rose, expected 010000$$

mbist-skip-read-bad: eco-sources $(MBIST_CELLS)
	@$(call mbist_bad,$(MBIST_DIR)_skip_read,$(MBIST_SKIP_READ_CASE),leak_odd,$(MBIST_SKIP_READ_SAYS),$@)

# The mask phase writes the even half through an empty mask, so the read after it fails in every bank of a clean run.
MBIST_MASK_NEVER_CASE := tests/cases/mbist_mask_never.patch
MBIST_MASK_NEVER_SAYS := ^Error: clean: run 1: mbist_fail 111111 when mbist_done rose, expected 000000$$

mbist-mask-never-bad: eco-sources $(MBIST_CELLS)
	@$(call mbist_bad,$(MBIST_DIR)_mask_never,$(MBIST_MASK_NEVER_CASE),clean,$(MBIST_MASK_NEVER_SAYS),$@)
