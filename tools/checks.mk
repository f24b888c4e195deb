# Own checks in poppy and laypnr: four-state reset, scan shift through every chain, standard-cell power at three loads
# Each also runs on an input that must fail it. Needs the layout's variables from tools/flow.mk.

CHECKS_DIR := build/checks
CHECK_THREADS ?= 4
CHECK_SECONDS ?= 900
CHECK_PERIOD := 7.69

# netlist and layout: the final ones, or the placed netlist while the layout is unfinished (CHECK_STAGE=place)
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),place)
CHECK_NETLIST := $(CHECKS_DIR)/placed/$(FLOW_TOP).v
CHECK_DEF := $(FLOW_RESULTS)/3_3_place_gp.def
CHECK_SPEF :=
CHECK_INPUTS := place eco-sources $(CHECK_NETLIST)
else
CHECK_NETLIST := $(FINAL_RESULTS)/6_final.v
CHECK_DEF := $(FINAL_DEF)
CHECK_SPEF := $(FINAL_RESULTS)/6_final_typ.spef
CHECK_INPUTS := final eco-sources
endif

$(CHECKS_DIR)/placed/$(FLOW_TOP).v: $(FLOW_STAMPS)/place.$(PLACE_HASH)
	mkdir -p $(@D)
	ODB=$(FLOW_RESULTS)/3_3_place_gp.odb NETLIST=$@ $(LAYPNR) -exit flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1

# four-state simulation: the kit's cell models (UDPs first), SRAM models, no timing
# The kit's clock gate and flops drive their outputs through delayed copies of the inputs that only timing checks
# would set; -nospecify ties those copies to the pins.
CHECK_CELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CHECK_SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
check_json = $(shell python3 -c 'import json,sys; d=json.load(open(sys.argv[1])); print(" ".join($(1)))' $(DESIGN_JSON))
CHECK_MACROS := $(CHECK_SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach macro,$(call check_json,d["macros"]),$(CHECK_SRAM_MODELS)/$(macro).v)
# The final netlist is release 2.1's, so its bench and model are the ECO's patched copies.
CHECK_BENCH := $(if $(filter final,$(CHECK_STAGE)),$(addprefix build/eco/src/,$(call check_json,d["bench"]["files"])),\
  $(call check_json,d["bench"]["files"]))
CHECK_PACKAGES := $(filter %_pkg.sv,$(RTL_FILES))
CHECK_SIM = timeout $(CHECK_SECONDS) poppy sim +define+FUNCTIONAL -nospecify \
  --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
  $(CHECK_CELL_MODELS)/sg13g2_udp.v -v $(CHECK_CELL_MODELS)/sg13g2_stdcell.v $(CHECK_MACROS)

.PHONY: xcheck xcheck-netlist xcheck-bad xcheck-words-bad xcheck-netlist-bad scan-shift scan-shift-bad \
  scan-shift-placed power power-bad checks checks-bad power-split

checks: xcheck xcheck-netlist scan-shift power
checks-bad: xcheck-bad xcheck-words-bad xcheck-netlist-bad scan-shift-bad power-bad

# four-state reset check on the RTL: a run passes on exit 0 with the harness's PASS line
XCHECK_DIR := $(CHECKS_DIR)/xcheck
XCHECK_BAD_DIR := $(CHECKS_DIR)/xcheck_bad
xcheck_run = $(CHECK_SIM) $(2) $(ECO_SRC)/tb/xcheck_tb.sv --top xcheck_tb > $(1)/xcheck.log 2>&1; status=$$?; \
  grep '^FIGURE' $(1)/xcheck.log; [ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(1)/xcheck.log

xcheck: eco-sources
	@mkdir -p $(XCHECK_DIR)
	@if $(call xcheck_run,$(XCHECK_DIR),$(addprefix $(ECO_SRC)/,$(ECO_RTL_FILES))); then echo "xcheck: pass"; \
	else grep -m3 'XCHECK FAIL\|^ERROR' $(XCHECK_DIR)/xcheck.log; \
	  echo "xcheck: FAIL, see $(XCHECK_DIR)/xcheck.log"; exit 1; fi

# the same on the final (or placed) netlist, with the kit's cell models
XCHECK_NETLIST_DIR := $(CHECKS_DIR)/xcheck_netlist
xcheck-netlist: $(CHECK_INPUTS)
	@rm -rf $(XCHECK_NETLIST_DIR) && mkdir -p $(XCHECK_NETLIST_DIR)
	@if $(call xcheck_run,$(XCHECK_NETLIST_DIR),$(CHECK_NETLIST)); then echo "xcheck-netlist: pass on $(CHECK_NETLIST)"; \
	else grep -m3 'XCHECK FAIL\|^ERROR' $(XCHECK_NETLIST_DIR)/xcheck.log; \
	  echo "xcheck-netlist: FAIL on $(CHECK_NETLIST), see $(XCHECK_NETLIST_DIR)/xcheck.log"; exit 1; fi

# the netlist check on a copy of the netlist whose m_axis_tvalid register has lost its reset
XCHECK_NETLIST_BAD_DIR := $(CHECKS_DIR)/xcheck_netlist_bad
xcheck-netlist-bad: $(CHECK_INPUTS)
	@rm -rf $(XCHECK_NETLIST_BAD_DIR) && mkdir -p $(XCHECK_NETLIST_BAD_DIR)
	@python3 tests/cases/unreset_tvalid.py $(CHECK_NETLIST) $(XCHECK_NETLIST_BAD_DIR)/$(FLOW_TOP).v
	@if $(call xcheck_run,$(XCHECK_NETLIST_BAD_DIR),$(XCHECK_NETLIST_BAD_DIR)/$(FLOW_TOP).v); then \
	  echo "xcheck-netlist-bad: the four-state check passed a netlist with an unreset m_axis_tvalid"; exit 1; fi
	@grep -q 'XCHECK FAIL: [0-9]* of [0-9]* cycles had an unknown control output' $(XCHECK_NETLIST_BAD_DIR)/xcheck.log \
	  || { echo "xcheck-netlist-bad: the run failed for another reason, see $(XCHECK_NETLIST_BAD_DIR)/xcheck.log"; exit 1; }
	@echo "xcheck-netlist-bad: failed as it must"

# the same on a copy of the RTL whose m_axis_tvalid flop has lost its reset
xcheck-bad: eco-sources
	@rm -rf $(XCHECK_BAD_DIR) && mkdir -p $(XCHECK_BAD_DIR)
	@cd $(ECO_SRC) && cp --parents $(ECO_RTL_FILES) $(CURDIR)/$(XCHECK_BAD_DIR)/
	@patch -s -p1 -d $(XCHECK_BAD_DIR) < tests/cases/xcheck_tvalid_no_reset.patch
	@if $(call xcheck_run,$(XCHECK_BAD_DIR),$(addprefix $(XCHECK_BAD_DIR)/,$(ECO_RTL_FILES))); then \
	  echo "xcheck-bad: the four-state check passed a design with an unreset m_axis_tvalid"; exit 1; fi
	@grep -q 'XCHECK FAIL: [0-9]* of [0-9]* cycles had an unknown control output' $(XCHECK_BAD_DIR)/xcheck.log \
	  || { echo "xcheck-bad: the run failed for another reason, see $(XCHECK_BAD_DIR)/xcheck.log"; exit 1; }
	@echo "xcheck-bad: failed as it must"

# the same on a copy whose tail word count has lost its reset, which leaves out_room unknown, so no word leaves
XCHECK_WORDS_BAD_DIR := $(CHECKS_DIR)/xcheck_words_bad
xcheck-words-bad: eco-sources
	@rm -rf $(XCHECK_WORDS_BAD_DIR) && mkdir -p $(XCHECK_WORDS_BAD_DIR)
	@cd $(ECO_SRC) && cp --parents $(ECO_RTL_FILES) $(CURDIR)/$(XCHECK_WORDS_BAD_DIR)/
	@patch -s -p1 -d $(XCHECK_WORDS_BAD_DIR) < tests/cases/tail_words_no_reset.patch
	@if $(call xcheck_run,$(XCHECK_WORDS_BAD_DIR),$(addprefix $(XCHECK_WORDS_BAD_DIR)/,$(ECO_RTL_FILES))); then \
	  echo "xcheck-words-bad: the four-state check passed a design with an unreset tail word count"; exit 1; fi
	@grep -q 'XCHECK FAIL: 0 words with 0 strip ends, expected 96 and 2' $(XCHECK_WORDS_BAD_DIR)/xcheck.log \
	  || { echo "xcheck-words-bad: the run failed for another reason, see $(XCHECK_WORDS_BAD_DIR)/xcheck.log"; exit 1; }
	@echo "xcheck-words-bad: failed as it must"

# scan shift through every chain, with the lengths that the stitching reported
SCAN_REPORT := $(FLOW_REPORTS)/scan_chains.rpt
SCAN_DIR := $(CHECKS_DIR)/scan
SCAN_BAD_DIR := $(CHECKS_DIR)/scan_bad
scan_run = python3 scripts/scan_lengths.py $(SCAN_REPORT) $(2) $(1)/lengths.args \
  && $(CHECK_SIM) $(2) $(ECO_SRC)/tb/scan_shift_tb.sv --top scan_shift_tb $$(cat $(1)/lengths.args) > $(1)/scan.log 2>&1; \
  status=$$?; grep '^FIGURE' $(1)/scan.log; [ $$status -eq 0 ] && grep -q '^SCAN PASS' $(1)/scan.log

scan-shift: $(CHECK_INPUTS)
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@if $(call scan_run,$(SCAN_DIR),$(CHECK_NETLIST)); then echo "scan-shift: pass on $(CHECK_NETLIST)"; \
	else echo "scan-shift: FAIL on $(CHECK_NETLIST), see $(SCAN_DIR)"; exit 1; fi

# the same on a copy of the netlist with the loads of scan_in[0] and scan_in[1] exchanged
scan-shift-bad: $(CHECK_INPUTS)
	@rm -rf $(SCAN_BAD_DIR) && mkdir -p $(SCAN_BAD_DIR)
	@python3 tests/cases/scan_swap.py $(CHECK_NETLIST) $(SCAN_BAD_DIR)/$(FLOW_TOP).v
	@if $(call scan_run,$(SCAN_BAD_DIR),$(SCAN_BAD_DIR)/$(FLOW_TOP).v); then \
	  echo "scan-shift-bad: the scan shift check passed a netlist with two scan inputs exchanged"; exit 1; fi
	@grep -q 'SCAN FAIL: [0-9]* mismatches' $(SCAN_BAD_DIR)/scan.log \
	  || { echo "scan-shift-bad: the run failed for another reason, see $(SCAN_BAD_DIR)"; exit 1; }
	@echo "scan-shift-bad: failed as it must"

# The scan and four-state netlist checks on the placed netlist, for CI. The placement comes first, so that the make
# below finds it done and never starts synthesis beside a parallel one.
scan-shift-placed: place
	@$(MAKE) --no-print-directory scan-shift scan-shift-bad xcheck-netlist xcheck-netlist-bad CHECK_STAGE=place

# standard-cell power at full, quarter and idle load, typical corner
# Each load runs twice on the netlist: once whole, which must pass and gives the bench's steady window, and once
# with activity from the window's start, ended at its end by the simulator's time limit. The second run's activity
# file holds nets only, and scripts/saif_pins.py hands each net's record to the pins on it.
POWER_DIR := $(CHECKS_DIR)/power
POWER_LOADS := workload quarter idle
POWER_SCOPE := ati_engine_tb/dut

power: $(CHECK_INPUTS)
	@rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	@for load in $(POWER_LOADS); do \
	  log=$(POWER_DIR)/$$load.log; \
	  $(CHECK_SIM) $(CHECK_NETLIST) $(CHECK_PACKAGES) $(CHECK_BENCH) --top ati_engine_tb \
	    +test=$$load +period_ns=$(CHECK_PERIOD) > $$log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] || grep -q 'BENCH FAIL' $$log || [ "$$(grep '^BENCH ' $$log | tail -1)" != "BENCH PASS" ]; then \
	    echo "power: the $$load run failed on $(CHECK_NETLIST), see $$log"; exit 1; fi; \
	  start=$$(sed -n 's/^FIGURE window_start_ns \([0-9]*\)$$/\1/p' $$log); \
	  end=$$(sed -n 's/^FIGURE window_end_ns \([0-9]*\)$$/\1/p' $$log); \
	  if [ -z "$$start" ] || [ -z "$$end" ] || [ "$$end" -le "$$start" ]; then \
	    echo "power: no steady window in $$log"; exit 1; fi; \
	  echo "FIGURE power_$${load}_window_ns $$((end - start))"; \
	  $(CHECK_SIM) $(CHECK_NETLIST) $(CHECK_PACKAGES) $(CHECK_BENCH) --top ati_engine_tb \
	    +test=$$load +period_ns=$(CHECK_PERIOD) --activity $(POWER_DIR)/$$load.saif \
	    --activity-scope $(subst /,.,$(POWER_SCOPE)) --activity-from $${start}000 -timeout $${end}000 \
	    --status $(POWER_DIR)/$$load.status --status-ended > $(POWER_DIR)/$$load.window.log 2>&1; \
	  if ! awk -v end=$${end}000 -v period=$(CHECK_PERIOD) '$$1 == "timeout" && $$2 >= end - 1000 * period {found = 1} \
	    END {exit !found}' $(POWER_DIR)/$$load.status; then \
	    echo "power: the $$load window run ended before $$end ns, see $(POWER_DIR)/$$load.window.log"; exit 1; fi; \
	  python3 scripts/saif_pins.py $(POWER_DIR)/$$load.saif $(CHECK_NETLIST) $(POWER_SCOPE) \
	    $(POWER_DIR)/$$load.pins.saif || exit 1; \
	  LEFS="$(FLOW_LEFS)" LIBS="$(FLOW_TYP_LIBS)" DEF=$(CHECK_DEF) $(if $(CHECK_SPEF),SPEF=$(CHECK_SPEF)) \
	    SDC=constraints/func.sdc SCOPE=$(POWER_SCOPE) SAIF=$(POWER_DIR)/$$load.pins.saif REPORT=$(POWER_DIR)/$$load.rpt \
	    $(LAYPNR) -exit scripts/report_power.tcl > $(POWER_DIR)/$$load.power.log 2>&1 \
	    || { echo "power: no power report for $$load, see $(POWER_DIR)/$$load.power.log"; exit 1; }; \
	done
	@python3 scripts/power_ratios.py $(POWER_DIR)/workload.rpt $(POWER_DIR)/quarter.rpt $(POWER_DIR)/idle.rpt \
	  && echo "power: pass on $(CHECK_NETLIST)" || { echo "power: FAIL"; exit 1; }

# the judgement on a set of reports whose idle and quarter-load shares miss
power-bad:
	@if python3 scripts/power_ratios.py tests/cases/power_bad/full.rpt tests/cases/power_bad/quarter.rpt \
	  tests/cases/power_bad/idle.rpt; then echo "power-bad: the power check passed shares above their bounds"; exit 1; \
	else test $$? -eq 1 || { echo "power-bad: the reports could not be read"; exit 1; }; fi
	@echo "power-bad: failed as it must"

# full-load power of every instance, and its split by cell class and by unit
power-split: power
	@LEFS="$(FLOW_LEFS)" LIBS="$(FLOW_TYP_LIBS)" DEF=$(CHECK_DEF) SPEF=$(CHECK_SPEF) SDC=constraints/func.sdc \
	  SCOPE=$(POWER_SCOPE) SAIF=$(POWER_DIR)/workload.pins.saif OUT=$(POWER_DIR)/workload.instances.txt \
	  $(LAYPNR) -exit scripts/instance_power.tcl > $(POWER_DIR)/workload.instances.log 2>&1 \
	  || { echo "power-split: no instance powers, see $(POWER_DIR)/workload.instances.log"; exit 1; }
	@python3 scripts/power_split.py $(POWER_DIR)/workload.instances.txt $(CHECK_NETLIST) $(firstword $(FLOW_TYP_LIBS)) \
	  | tee $(POWER_DIR)/workload.split.txt; exit $${PIPESTATUS[0]}
