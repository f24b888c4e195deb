# Scan capture in eqcheck: the final netlist against the patched RTL with test_mode high and scan_en low, the scan
# outputs taken off both. Needs the layout's variables from tools/flow.mk.

# eqcheck refuses paths through a symbolic link, and build/ may be one. Expanded in the recipes, after the layout has
# made build/.
SCAN_CAPTURE_DIR = $(realpath $(CURDIR)/build)/scan_capture
SCAN_CAPTURE_NETLIST = $(FINAL_RESULTS)/6_final.v
SCAN_CAPTURE_THREADS ?= 8

.PHONY: scan-capture scan-capture-bad

# job folder $(1) with the reference, the libraries and synthesis's stages as hints, for the netlist in $(1)/in/final.v
define scan_capture_job
	gatesyn ref --top $(FLOW_TOP) $(foreach lib,$(FLOW_SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(SYNTH_SOURCES) > $(1)/ref.log 2>&1 \
	  || { tail -5 $(1)/ref.log; echo "scan-capture: no reference, see $(1)/ref.log"; exit 1; }
	cp $(FLOW_SLOW_LIBS) $(1)/in/
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	sed 's/^threads: .*/threads: $(SCAN_CAPTURE_THREADS)/' tools/scan_capture.yaml > $(1)/job.yaml
endef

# eqcheck in $(1), its exit status in $$status and its verdict line shown
scan_capture_run = cd $(1) || exit 1; start=$$(date +%s); eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
  echo "eqcheck exit $$status after $$(( $$(date +%s) - start )) s"; grep -h 'Found difference for\|Verdict:' eqcheck.log || tail -3 eqcheck.log

scan-capture: final
	@rm -rf $(SCAN_CAPTURE_DIR)/final && mkdir -p $(SCAN_CAPTURE_DIR)/final/in
	@python3 scripts/drop_ports.py $(SCAN_CAPTURE_NETLIST) $(SCAN_CAPTURE_DIR)/final/in/final.v scan_out
	@$(call scan_capture_job,$(SCAN_CAPTURE_DIR)/final)
	@$(call scan_capture_run,$(SCAN_CAPTURE_DIR)/final); \
	  case $$status in \
	    0) grep -q 'Verdict: EQUIVALENT (exit 0)' eqcheck.log && { echo "scan-capture: pass on $(SCAN_CAPTURE_NETLIST)"; exit 0; }; \
	       echo "scan-capture: FAIL, exit 0 without an EQUIVALENT verdict, see $(SCAN_CAPTURE_DIR)/final/eqcheck.log";; \
	    1) echo "scan-capture: FAIL, the netlist captures otherwise than the RTL, see $(SCAN_CAPTURE_DIR)/final";; \
	    2) echo "scan-capture: FAIL, no answer within the budget, see $(SCAN_CAPTURE_DIR)/final/eqcheck.log";; \
	    *) echo "scan-capture: FAIL, eqcheck could not judge (exit $$status), see $(SCAN_CAPTURE_DIR)/final/eqcheck.log";; \
	  esac; exit 1

# The same proof on a copy of the netlist with the D inputs of two flops of the chains exchanged, two of u_fore0's
# BIST port register, whose outputs reach the macro's pins in the next cycle. Two of a tile bank's capture register
# left the proof without an answer after 76 s in release 5.0, since their difference surfaces only deep in the
# datapath. Only a proven difference counts: no answer, a refused job or a crash fails this target too.
SCAN_CAPTURE_SWAP := u_fore0.u_test.port
scan-capture-bad: final
	@rm -rf $(SCAN_CAPTURE_DIR)/bad && mkdir -p $(SCAN_CAPTURE_DIR)/bad/in
	@python3 tests/cases/capture_swap.py $(SCAN_CAPTURE_NETLIST) $(SCAN_CAPTURE_DIR)/bad/swapped.v $(SCAN_CAPTURE_SWAP)
	@python3 scripts/drop_ports.py $(SCAN_CAPTURE_DIR)/bad/swapped.v $(SCAN_CAPTURE_DIR)/bad/in/final.v scan_out
	@$(call scan_capture_job,$(SCAN_CAPTURE_DIR)/bad)
	@$(call scan_capture_run,$(SCAN_CAPTURE_DIR)/bad); \
	  case $$status in \
	    1) grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' eqcheck.log && { echo "scan-capture-bad: failed as it must"; exit 0; }; \
	       echo "scan-capture-bad: exit 1 without a NOT-EQUIVALENT verdict, see $(SCAN_CAPTURE_DIR)/bad/eqcheck.log";; \
	    0) echo "scan-capture-bad: the proof passed a netlist with two D inputs exchanged";; \
	    2) echo "scan-capture-bad: no answer within the budget, which is not the expected failure";; \
	    *) echo "scan-capture-bad: eqcheck could not judge (exit $$status), which is not the expected failure";; \
	  esac; exit 1
