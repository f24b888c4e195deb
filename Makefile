# ati_engine: RTL to GDS and sign-off
SHELL := /bin/bash
.DEFAULT_GOAL := help
# release 5.1: release 5.0 with each reset kept out of the other domain's logic, laid out afresh
SIGNOFF_CONFIG := signoff/ati_engine_130_reset.toml
FROZEN_CONFIG := signoff/ati_engine_frozen.toml
SIGNOFF_FLAGS ?=

# release 2.1's function: the RTL, reference model and top-level bench with the patches in eco/, in a copy under
# build/, and a design description that points at it; the committed files stay as release 2.0 has them
DESIGN_JSON ?= design.json
RTL_FILES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
input_hash = $(shell (echo $(2); cat $(1)) | sha256sum | cut -c1-16)
ECO_SRC := build/eco/src
ECO_PATCHES := eco/rtl.patch eco/design.patch $(wildcard eco/model.patch eco/bench.patch) eco/tile_bank.patch \
  $(wildcard eco/mbist.patch eco/mbist_bench.patch eco/checks_bench.patch) \
  $(wildcard eco/ring_reset.patch eco/ring_reset_bench.patch)
# units that only the patched copy uses; the design description names them once a patch adds them
ECO_NEW_FILES := $(wildcard rtl/mbist.sv rtl/mbist_bank.sv rtl/sync_cleared.sv)
# the patched copy's RTL, in the order of its design description, relative to the copy
ECO_RTL_FILES := $(filter-out rtl/ati_engine.sv,$(RTL_FILES)) $(ECO_NEW_FILES) rtl/ati_engine.sv
ECO_ORIGINALS := design.json $(RTL_FILES) model/ati_model_pkg.sv tb/ati_engine_tb.sv tb/xcheck_tb.sv tb/scan_shift_tb.sv
ECO_SRC_HASH := $(call input_hash,$(ECO_PATCHES) $(ECO_ORIGINALS) $(ECO_NEW_FILES) scripts/eco_design.py,)
ECO_DESIGN_JSON := $(ECO_SRC)/design.json

eco-sources: $(ECO_SRC)/stamp.$(ECO_SRC_HASH)

$(ECO_SRC)/stamp.$(ECO_SRC_HASH):
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(ECO_ORIGINALS) $(ECO_NEW_FILES) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 scripts/eco_design.py $(ECO_DESIGN_JSON) $(ECO_SRC) > $(ECO_SRC)/design.tmp
	mv $(ECO_SRC)/design.tmp $(ECO_DESIGN_JSON)
	touch $@

help:
	@echo "make tables     regenerate the coefficient and angle tables"
	@echo "make bench      testbench on the RTL, as sign-off runs it"
	@echo "make ci         the checks that CI runs on every landing"
	@echo "make signoff    everything from a clean checkout to GDS, full sign-off, own checks, hand-off (RUN=name)"
	@echo "make checks     own checks: four-state reset, scan shift, power at three loads (checks-bad: their failing cases)"
	@echo "make spare-check  spare cells of the final layout, FINAL_DEF=... (spare-check-bad: its failing case)"
	@echo "make spare-map  SVG map of the spare clusters on the die, FINAL_DEF=... (spare-map-bad: its failing cases)"
	@echo "make mutant-proofs  formal proofs of the mutants that survived release 2.0 (mutant-proof-bad: its failing case)"

# generated tables
tables: rtl/ati_tables_pkg.sv doc/tables.rst

rtl/ati_tables_pkg.sv doc/tables.rst: scripts/gen_tables.py
	python3 scripts/gen_tables.py rtl/ati_tables_pkg.sv doc/tables.rst

built-tables:
	mkdir -p build
	python3 scripts/gen_tables.py build/tables_pkg.sv build/tables.rst

check-tables: built-tables
	cmp build/tables_pkg.sv rtl/ati_tables_pkg.sv
	cmp build/tables.rst doc/tables.rst

# Committed views written again from the sources and the final layout. Sign-off's rebuilt check compares each
# with its committed copy, so these must be built before it runs.
BUILT_VIEWS := built-tables pin-order input-antenna spare-check input-hold
built-views: $(BUILT_VIEWS)

# function
bench: eco-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

# The function checks are three sign-off runs, each with its own folder, so that make -j can start them side by side.
# A single run gives each of its three bench builds four of its jobs, so at -j 4 the builds went one after another.
SIGNOFF_JOBS ?= 8
# The patched copy is judged, and the locked bench once more on the frozen RTL of release 2.0.
function-ci: function-ci-bench function-ci-bench-frozen function-ci-coverage function-ci-mutants

function-ci-bench: eco-sources
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function

function-ci-bench-frozen:
	signoff run $(FROZEN_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/function_frozen

function-ci-coverage: eco-sources
	signoff run $(SIGNOFF_CONFIG) --only coverage -j $(SIGNOFF_JOBS) --out build/signoff/function_coverage

function-ci-mutants: eco-sources
	signoff run $(SIGNOFF_CONFIG) --only mutants -j $(SIGNOFF_JOBS) --out build/signoff/function_mutants

# the project's own checks, each also run on an input that must fail it
GATING_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
check-scripts:
	python3 scripts/gating_share.py tests/cases/gating_full.v $(GATING_LIB)
	if python3 scripts/gating_share.py tests/cases/gating_low.v $(GATING_LIB); then \
	  echo "The gating-share check passed a netlist below its bound"; exit 1; fi

# share of flops behind clock gates in the final netlist
FINAL_NETLIST = $(FINAL_RESULTS)/6_final.v
gating: final
	python3 scripts/gating_share.py $(FINAL_NETLIST) $(GATING_LIB)

# constraints and taps on the placed layout
PLACED_DEF := build/flow/results/ihp-sg13g2/ati_engine/base/3_3_place_gp.def
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early

# spare-cell clusters of the final layout: full, compact, tied low, within reach of every standard cell
SPARE_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_MIX := flow/spare_mix.txt
SPARE_DIR := build/spares
spare_check = python3 scripts/check_spares.py $(1) $(SPARE_LEF) $(SPARE_MIX)

spare-check: final
	@mkdir -p $(SPARE_DIR)
	$(call spare_check,$(FINAL_DEF)) --table $(SPARE_DIR)/spare_cells.rst

# slacks of the memory test's paths and the function's reads, bank by bank, at the slow corner
BIST_SLACK := build/checks/bist_slack.txt
bist-slack: final
	@mkdir -p $(dir $(BIST_SLACK))
	LIBS="$(FLOW_SLOW_LIBS)" LEFS="$(FLOW_LEFS)" DEF=$(FINAL_DEF) SPEF=$(FINAL_RESULTS)/6_final_slow.spef \
	  SDC=constraints/func.sdc $(SIGNOFF_TIMER) -exit scripts/bist_slack.tcl > $(BIST_SLACK).log 2>&1 \
	  || { tail -5 $(BIST_SLACK).log; echo "bist-slack: no report, see $(BIST_SLACK).log"; exit 1; }
	grep '^BIST' $(BIST_SLACK).log | tee $(BIST_SLACK)
	@[ $$(grep -c '^BIST u_' $(BIST_SLACK)) -eq 6 ] || { echo "bist-slack: not every bank was reported"; exit 1; }

spare-doc: spare-check
	cp $(SPARE_DIR)/spare_cells.rst doc/spare_cells.rst

# the same on a copy of the final layout without one cluster and with another short of its sg13g2_xor2_1
spare-check-bad: final
	@mkdir -p $(SPARE_DIR)
	@python3 tests/cases/spares_bad.py $(FINAL_DEF) $(SPARE_DIR)/spares_bad.def > $(SPARE_DIR)/spares_bad.case; \
	  status=$$?; cat $(SPARE_DIR)/spares_bad.case; exit $$status
	@$(call spare_check,$(SPARE_DIR)/spares_bad.def) > $(SPARE_DIR)/spares_bad.log; status=$$?; \
	  grep FAIL $(SPARE_DIR)/spares_bad.log; \
	  if [ $$status -eq 0 ]; then echo "spare-check-bad: the check passed a layout short of a cluster"; exit 1; fi; \
	  short=$$(sed -n 's/.*cluster \([0-9]*\) without its sg13g2_xor2_1$$/\1/p' $(SPARE_DIR)/spares_bad.case); \
	  grep -q "FAIL cluster $$short lacks 1 sg13g2_xor2_1$$" $(SPARE_DIR)/spares_bad.log \
	  && grep -q "FAIL [0-9]* standard cells lie beyond 200 um of a full cluster" $(SPARE_DIR)/spares_bad.log \
	  || { echo "spare-check-bad: the check failed for another reason, see $(SPARE_DIR)/spares_bad.log"; exit 1; }
	@echo "spare-check-bad: failed as it must"

# map of the die: spare clusters with their reach, the SRAM macros and the standard-cell density
SPARE_MACRO_LEFS = $(foreach macro,$(FLOW_SRAMS),$(FLOW_SRAM_DIR)/lef/$(macro).lef)
spare_map = python3 scripts/spare_map.py $(1) $(SPARE_LEF) $(SPARE_MACRO_LEFS) --out $(2)

spare-map:
	@mkdir -p $(SPARE_DIR)
	$(call spare_map,$(FINAL_DEF),$(SPARE_DIR)/spare_map.svg)

# the map on a copy without spare cells and on one cut short inside its components, both of which it must refuse
spare-map-bad:
	@mkdir -p $(SPARE_DIR)
	python3 tests/cases/spares_none.py $(FINAL_DEF) $(SPARE_DIR)/spares_none.def
	sed '/^END COMPONENTS/,$$d' $(FINAL_DEF) > $(SPARE_DIR)/spares_cut.def
	@for case in none cut; do \
	  log=$(SPARE_DIR)/spare_map_$$case.log; \
	  if $(call spare_map,$(SPARE_DIR)/spares_$$case.def,$(SPARE_DIR)/spares_$$case.svg) > $$log; then \
	    echo "spare-map-bad: a map was drawn from spares_$$case.def"; exit 1; fi; \
	  cat $$log; \
	done
	@grep -q "FAIL, no spare cells" $(SPARE_DIR)/spare_map_none.log \
	  && grep -q "FAIL, can't read the layout: .* ends inside COMPONENTS" $(SPARE_DIR)/spare_map_cut.log \
	  || { echo "spare-map-bad: the map failed for another reason, see $(SPARE_DIR)/spare_map_*.log"; exit 1; }
	@echo "spare-map-bad: failed as it must"

# everything from a clean checkout: layout to GDS, hand-off views, full sign-off, then the own checks and the
# hand-off folder
# The run's name goes into the hand-off folder's README (make signoff RUN=r10).
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
ifeq ($(strip $(RUN)),)
$(error make signoff needs a run name, as in make signoff RUN=r10)
endif
endif
OWN_CHECKS := checks gating sim-verilator sim-assert handoff handoff-sdc-read-bad lef-antenna-bad input-antenna \
  input-antenna-bad input-hold input-hold-bad spare-check spare-check-bad spare-map spare-map-bad scan-capture \
  scan-capture-bad scan-chains scan-chains-bad bist-slack

# The views' own checks write their tables before judging, so -k leaves every table that can be written for the
# rebuilt check, and a failing check still fails the target.
signoff: final eco-sources views layout-image
	$(MAKE) --no-print-directory -k built-views; views=$$?; \
	  signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS) --out build/signoff/ati_engine; \
	  status=$$?; [ $$views -eq 0 ] || status=1; \
	  $(MAKE) --no-print-directory $(OWN_CHECKS) RUN=$(RUN) || status=1; exit $$status

# The tables are compared first. A fresh checkout can leave the generator newer than the tables, and the targets below
# would then write them again while others read them, so a table found current is touched. The rest can run side by
# side (make -j), the longest first.
CI_TARGETS := function-ci-mutants function-ci-coverage function-ci-bench function-ci-bench-frozen check-scripts flow-ci check-floorplan-bad \
  placed-checks-bad early xcheck xcheck-bad power-bad scan-shift-placed check-unit-sizes check-unit-sizes-bad \
  pin-order-placed pin-order-bad sim-verilator queue-index-bad cfg-window-bad handoff-readme-bad phase-unit \
  phase-unit-bad sim-assert tail-clutter-bad assert-workload tail-kept-bad tail-busy-bad tail-spacing-bad \
  phase-zero-bit-bad phase-handover-bad phase-start-bad xcheck-words-bad tail-unit tail-unit-bad stream-in-unit \
  stream-in-size-bad stream-in-drop-bad tile-read-bad stream-out-unit stream-out-reset-bad clip-order \
  clip-order-bad tile-bank-unit tile-bank-mask-bad tile-bank-half-bad mutant-proof-bad mbist-unit mbist-skip-read-bad \
  mbist-mask-never-bad ring-reset-partial-bad ring-reset-status-bad

ci: check-tables
	@for table in rtl/ati_tables_pkg.sv doc/tables.rst; do \
	  if [ scripts/gen_tables.py -nt $$table ]; then touch $$table; fi; done
	$(MAKE) --no-print-directory $(CI_TARGETS)

.PHONY: help tables built-tables check-tables built-views bench function-ci function-ci-bench function-ci-bench-frozen \
  function-ci-coverage \
  function-ci-mutants check-scripts early gating spare-check spare-doc spare-check-bad spare-map spare-map-bad signoff ci \
  bist-slack

-include tools/flow.mk
-include tools/units.mk
-include tools/sim.mk
-include tools/checks.mk
-include tools/pins.mk
-include tools/handoff.mk
-include tools/phase_unit.mk
-include tools/tail_unit.mk
-include tools/stream_units.mk
-include tools/clip_order.mk
-include tools/tile_bank_unit.mk
-include tools/scan_capture.mk
-include scripts/scan_chains.mk
include formal/formal.mk
-include tools/mbist.mk

.PHONY: eco-sources
