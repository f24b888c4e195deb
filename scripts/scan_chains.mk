# Scan chains of the final netlist for the chip's pattern generation, and the same trace on a broken chain.
# Needs the layout's variables from tools/flow.mk.

SCAN_HANDOFF := build/handoff_scan
SCAN_CHAINS_FILE := $(SCAN_HANDOFF)/$(FLOW_TOP)_scan_chains.txt
SCAN_CHAINS_NETLIST = $(FINAL_RESULTS)/6_final.v

# Ports held while the chains shift and in capture cycles (ATI velocity engine: integration notes, section Scan).
# test_mode bypasses the reset synchronizers, so both resets must stay released throughout.
SCAN_SHIFT_HOLD := test_mode=1 scan_en=1 rst_n=1 ring_rst_n=1
SCAN_CAPTURE_HOLD := test_mode=1 scan_en=0 rst_n=1 ring_rst_n=1

scan_chains = python3 scripts/scan_chains.py $(1) --liberty $(FLOW_TYP_LIBS) --def $(FINAL_DEF) \
  --lef $(FLOW_PLATFORM_DIR)/lef/sg13g2_stdcell.lef --report $(FLOW_REPORTS)/scan_chains.rpt \
  --shift $(SCAN_SHIFT_HOLD) --capture $(SCAN_CAPTURE_HOLD) --out $(2)

.PHONY: scan-chains scan-chains-bad

scan-chains: final
	@mkdir -p $(SCAN_HANDOFF)
	@$(call scan_chains,$(SCAN_CHAINS_NETLIST),$(SCAN_CHAINS_FILE)) | tee $(SCAN_HANDOFF)/scan_chains.log; \
	  exit $${PIPESTATUS[0]}

# the trace of a copy of the netlist in which one flop takes its scan data from an open net
scan-chains-bad: final
	@rm -rf $(SCAN_HANDOFF)/bad && mkdir -p $(SCAN_HANDOFF)/bad
	@python3 tests/cases/scan_break.py $(SCAN_CHAINS_NETLIST) $(SCAN_HANDOFF)/bad/$(FLOW_TOP).v \
	  > $(SCAN_HANDOFF)/bad/case.txt; status=$$?; cat $(SCAN_HANDOFF)/bad/case.txt; exit $$status
	@$(call scan_chains,$(SCAN_HANDOFF)/bad/$(FLOW_TOP).v,$(SCAN_HANDOFF)/bad/scan_chains.txt) \
	  > $(SCAN_HANDOFF)/bad/scan_chains.log; status=$$?; grep FAIL $(SCAN_HANDOFF)/bad/scan_chains.log; \
	  if [ $$status -eq 0 ]; then echo "scan-chains-bad: the trace passed a netlist with a broken chain"; exit 1; fi; \
	  if [ $$status -ne 1 ]; then echo "scan-chains-bad: the trace could not run (exit $$status)"; exit 1; fi; \
	  before=$$(sed -n 's/^.*, which took it from //p' $(SCAN_HANDOFF)/bad/case.txt); \
	  grep -qF " breaks after $$before: " $(SCAN_HANDOFF)/bad/scan_chains.log \
	  || { echo "scan-chains-bad: the trace failed for another reason, see $(SCAN_HANDOFF)/bad/scan_chains.log"; exit 1; }
	@echo "scan-chains-bad: failed as it must"
