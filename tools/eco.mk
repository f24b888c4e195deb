# Release 2.1: synthesis (gatesyn) of the ECO's patched RTL, with release 2.0's script and constraints. Its netlist is
# what the ECO netlist is proved equal to. Needs ECO_SRC and its hash from the Makefile.

ECO_SYNTH_DIR := $(CURDIR)/build/eco/synth
ECO_SYNTH_HASH := $(call input_hash,tools/synth.tcl constraints/func.sdc,$(ECO_SRC_HASH))

eco-synth: $(ECO_SYNTH_DIR)/stamp.$(ECO_SYNTH_HASH)

$(ECO_SYNTH_DIR)/stamp.$(ECO_SYNTH_HASH): $(ECO_SRC)/stamp.$(ECO_SRC_HASH)
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_TOP=$(FLOW_TOP) SYNTH_FILES="$(addprefix $(CURDIR)/$(ECO_SRC)/,$(RTL_FILES))" \
	  SYNTH_SDC=constraints/func.sdc SYNTH_THREADS=$(FLOW_THREADS) PLATFORM_DIR=$(FLOW_PLATFORM_DIR) \
	  SRAM_DIR=$(FLOW_SRAM_DIR) gatesyn tools/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(ECO_SYNTH_DIR)/synth.log; false)
	grep -E "FLOW-04[0-2]" $(ECO_SYNTH_DIR)/synth.log
	touch $@

.PHONY: eco-synth
