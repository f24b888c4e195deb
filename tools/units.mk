# Cells by unit for the design plan's Size section: synthesis of the patched RTL with every module kept (gatesyn), then
# the table

UNITS_DIR := $(CURDIR)/build/units
UNITS_THREADS ?= 4
UNITS_TABLE := $(UNITS_DIR)/unit_sizes.rst

# last commit of the RTL or its patch, marked when the working tree differs from it
UNITS_RTL_COMMIT = $(shell git log -1 --format=%h -- $(RTL_FILES) eco/rtl.patch eco/tile_bank.patch eco/mbist.patch rtl/mbist.sv rtl/mbist_bank.sv eco/ring_reset.patch rtl/sync_cleared.sv)$(shell git diff --quiet HEAD -- \
  $(RTL_FILES) eco/rtl.patch eco/tile_bank.patch eco/mbist.patch rtl/mbist.sv rtl/mbist_bank.sv eco/ring_reset.patch \
  rtl/sync_cleared.sv || echo -modified)

.PHONY: unit-sizes check-unit-sizes check-unit-sizes-bad

unit-sizes: synth
	rm -rf $(UNITS_DIR)
	mkdir -p $(UNITS_DIR)
	SYNTH_DIR=$(UNITS_DIR) SYNTH_TOP=$(FLOW_TOP) SYNTH_FILES="$(SYNTH_SOURCES)" SYNTH_SDC=constraints/func.sdc \
	  SYNTH_THREADS=$(UNITS_THREADS) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) SRAM_DIR=$(FLOW_SRAM_DIR) \
	  gatesyn tools/unit_sizes.tcl > $(UNITS_DIR)/synth.log 2>&1 || (tail -20 $(UNITS_DIR)/synth.log; false)
	grep -E "FLOW-040" $(UNITS_DIR)/synth.log
	python3 scripts/unit_sizes.py table --units $(UNITS_DIR)/$(FLOW_TOP).v --flat $(SYNTH_DIR)/$(FLOW_TOP).v \
	  --liberty $(FLOW_SLOW_LIBS) --top $(FLOW_TOP) --rtl-commit $(UNITS_RTL_COMMIT) -o $(UNITS_TABLE)

check-unit-sizes: unit-sizes
	python3 scripts/unit_sizes.py check $(UNITS_TABLE) doc/plan.rst

# a plan whose table has one figure changed must fail the comparison, not the reading
check-unit-sizes-bad: unit-sizes
	python3 scripts/unit_sizes.py check $(UNITS_TABLE) tests/cases/unit_sizes_bad.rst > $(UNITS_DIR)/bad.log; \
	  status=$$?; cat $(UNITS_DIR)/bad.log; \
	  if [ $$status -ne 1 ]; then echo "check-unit-sizes-bad: expected exit 1, got $$status"; exit 1; fi
	grep -q "differs from" $(UNITS_DIR)/bad.log
