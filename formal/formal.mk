# Formal proofs that the survivors of sign-off's mutant draw of release 2.0 change no output

FORMAL_DIR := build/formal
# budget of one proof, in seconds
FORMAL_SECONDS ?= 600
FORMAL_THREADS ?= 4
FORMAL_PROOFS := ifg_product_valid_no_reset ifg_valid_no_reset reader_seq_bubble_no_reset \
  reader_aft_pair_every_cycle out_entry9_gate multilook_strip_start mbist_bank_gate_open
# run beside them and shown, but not judged
FORMAL_EXTRA := reader_aft_pair_every_cycle_reads

# Scope of each proof: top module, files, patch, reset edges, the environment's assumptions (a module in formal/), and
# for an induction the state that may differ and the argument's conditions on it (another module in formal/).
FORMAL_INTERFEROGRAM := rtl/ati_pkg.sv rtl/clock_gate.sv rtl/interferogram.sv
FORMAL_READER := rtl/ati_pkg.sv rtl/clock_gate.sv rtl/tile_reader.sv

FORMAL_ifg_product_valid_no_reset_TOP := interferogram
FORMAL_ifg_product_valid_no_reset_FILES := $(FORMAL_INTERFEROGRAM)
FORMAL_ifg_product_valid_no_reset_PATCH := tests/mutants/ifg_product_valid_no_reset.patch
FORMAL_ifg_product_valid_no_reset_ENV := interferogram_env
FORMAL_ifg_product_valid_no_reset_EDGES := 2

# ifg_valid is an output, apart between a reset's assertion and its first edge, so the mask is in the scope
FORMAL_ifg_valid_no_reset_TOP := interferogram_cfar
FORMAL_ifg_valid_no_reset_FILES := $(FORMAL_INTERFEROGRAM) rtl/cfar_mask.sv formal/interferogram_cfar.sv
FORMAL_ifg_valid_no_reset_PATCH := tests/mutants/ifg_valid_no_reset.patch
FORMAL_ifg_valid_no_reset_ENV := interferogram_env
FORMAL_ifg_valid_no_reset_EDGES := 2
FORMAL_ifg_valid_no_reset_APART := u_interferogram_ifg_valid u_cfar_mask_product u_cfar_mask_product_z \
  u_cfar_mask_product_intensity u_cfar_mask_product_line u_cfar_mask_product_column u_cfar_mask_product_tile \
  u_cfar_mask_product_strip_last
FORMAL_ifg_valid_no_reset_LEMMAS := ifg_valid_lemmas

FORMAL_reader_seq_bubble_no_reset_TOP := tile_reader
FORMAL_reader_seq_bubble_no_reset_FILES := $(FORMAL_READER)
FORMAL_reader_seq_bubble_no_reset_PATCH := tests/mutants/reader_seq_bubble_no_reset.patch
FORMAL_reader_seq_bubble_no_reset_EDGES := 0
FORMAL_reader_seq_bubble_no_reset_APART := seq_bubble
FORMAL_reader_seq_bubble_no_reset_LEMMAS := reader_seq_bubble_lemmas

FORMAL_reader_aft_pair_every_cycle_TOP := tile_reader
FORMAL_reader_aft_pair_every_cycle_FILES := $(FORMAL_READER)
FORMAL_reader_aft_pair_every_cycle_PATCH := tests/mutants/reader_aft_pair_every_cycle.patch
FORMAL_reader_aft_pair_every_cycle_EDGES := 0
FORMAL_reader_aft_pair_every_cycle_ENV := tile_reader_env

# the same with the read addresses compared only with a read, since a tile bank ignores them otherwise
FORMAL_reader_aft_pair_every_cycle_reads_TOP := tile_reader
FORMAL_reader_aft_pair_every_cycle_reads_FILES := $(FORMAL_READER)
FORMAL_reader_aft_pair_every_cycle_reads_PATCH := $(FORMAL_reader_aft_pair_every_cycle_PATCH)
FORMAL_reader_aft_pair_every_cycle_reads_EDGES := 0
FORMAL_reader_aft_pair_every_cycle_reads_ENV := tile_reader_env
FORMAL_reader_aft_pair_every_cycle_reads_WHEN := aft_read_address:aft_read fore_read_address:fore_read

FORMAL_out_entry9_gate_TOP := stream_out
FORMAL_out_entry9_gate_FILES := rtl/ati_pkg.sv rtl/clock_gate.sv rtl/stream_out.sv
FORMAL_out_entry9_gate_PATCH := tests/mutants/out_entry9_gate.patch
FORMAL_out_entry9_gate_EDGES := 0
FORMAL_out_entry9_gate_APART := g_entry_9__*
FORMAL_out_entry9_gate_ENV := stream_out_env
FORMAL_out_entry9_gate_LEMMAS := out_entry9_lemmas

FORMAL_multilook_strip_start_TOP := multilook
FORMAL_multilook_strip_start_FILES := rtl/ati_pkg.sv rtl/clock_gate.sv rtl/multilook.sv
FORMAL_multilook_strip_start_PATCH := tests/mutants/multilook_strip_start.patch
FORMAL_multilook_strip_start_ENV := multilook_env
FORMAL_multilook_strip_start_ENV_PARAMETERS := .COMPLETE_STRIPS(0)
FORMAL_multilook_strip_start_EDGES := 2

# release 5.0's survivor: with the gate open, the compare registers take the read data when no read is compared,
# which the sticky flop ignores, given the controller's rule that an idle broadcast is all zeros
FORMAL_mbist_bank_gate_open_TOP := mbist_bank
FORMAL_mbist_bank_gate_open_FILES := rtl/clock_gate.sv rtl/mbist_bank.sv
FORMAL_mbist_bank_gate_open_PATCH := tests/mutants/mbist_bank_gate_open.patch
FORMAL_mbist_bank_gate_open_ENV := mbist_bank_env
FORMAL_mbist_bank_gate_open_EDGES := 2

# the same with every strip complete, which packet errors do not keep
FORMAL_multilook_strip_start_complete_TOP := multilook
FORMAL_multilook_strip_start_complete_FILES := $(FORMAL_multilook_strip_start_FILES)
FORMAL_multilook_strip_start_complete_PATCH := $(FORMAL_multilook_strip_start_PATCH)
FORMAL_multilook_strip_start_complete_ENV := multilook_env
FORMAL_multilook_strip_start_complete_EDGES := 2

# Failing cases: the reader reads bank aft1 with every aft read, once by PDR and once by the induction with the
# bubble bit's claims. Sign-off's mutant that reads aft0 too often differs only once a tile's pair 1 is read, hundreds
# of cycles in, which PDR did not reach in 600 s.
FORMAL_reader_aft1_always_TOP := tile_reader
FORMAL_reader_aft1_always_FILES := $(FORMAL_READER)
FORMAL_reader_aft1_always_PATCH := tests/cases/tile_reader_aft1_always.patch
FORMAL_reader_aft1_always_EDGES := 0

FORMAL_reader_aft1_always_induction_TOP := tile_reader
FORMAL_reader_aft1_always_induction_FILES := $(FORMAL_READER)
FORMAL_reader_aft1_always_induction_PATCH := tests/cases/tile_reader_aft1_always.patch
FORMAL_reader_aft1_always_induction_EDGES := 0
FORMAL_reader_aft1_always_induction_APART := seq_bubble
FORMAL_reader_aft1_always_induction_LEMMAS := reader_seq_bubble_lemmas

# Miter of one proof and its verdict line. Each proof writes its verdict and does not fail, so that every proof runs.
formal_module_files = $(foreach kind,ENV LEMMAS,$(if $(FORMAL_$(1)_$(kind)),formal/$(FORMAL_$(1)_$(kind)).v))

$(FORMAL_DIR)/%/verdict: FORCE
	@rm -rf $(@D) && mkdir -p $(@D)/gate
	@cp --parents $(FORMAL_$*_FILES) $(@D)/gate/
	@patch -s -p1 -d $(@D)/gate < $(FORMAL_$*_PATCH)
	@start=$$(date +%s.%N); \
	FORMAL_TOP=$(FORMAL_$*_TOP) FORMAL_OUT=$(@D) FORMAL_GOLD="$(FORMAL_$*_FILES)" \
	  FORMAL_GATE="$(addprefix $(@D)/gate/,$(FORMAL_$*_FILES))" yosys -q -l $(@D)/units.log -c formal/units.tcl \
	  > /dev/null 2>&1 \
	&& python3 formal/miter.py $(@D) --reset-edges $(FORMAL_$*_EDGES) \
	  $(if $(FORMAL_$*_ENV),--env $(FORMAL_$*_ENV) --env-parameters '$(FORMAL_$*_ENV_PARAMETERS)') \
	  $(if $(FORMAL_$*_LEMMAS),--lemmas $(FORMAL_$*_LEMMAS)) $(if $(FORMAL_$*_APART),--apart $(FORMAL_$*_APART)) \
	  $(if $(FORMAL_$*_WHEN),--when $(FORMAL_$*_WHEN)) \
	  > $(@D)/generate.log 2>&1 \
	&& yosys -q -l $(@D)/miter.log -p "read_rtlil $(@D)/units.il; script $(@D)/cut.ys; \
	  read_verilog -formal -sv formal/clock_reset.v $(call formal_module_files,$*) $(@D)/miter.v; \
	  hierarchy -check -top miter; prep -flatten -top miter; opt_merge -share_all; opt_clean; \
	  write_rtlil $(@D)/miter.il" > /dev/null 2>&1 \
	|| { echo "$*: error, no miter (see the logs in $(@D))" > $@; exit 0; }; \
	timeout $(FORMAL_SECONDS) sby -f -d $(@D)/sby formal/mutants.sby $* > $(@D)/sby.log 2>&1; code=$$?; \
	seconds=$$(printf "%.0f" "$$(echo "$$(date +%s.%N) - $$start" | bc)"); \
	status=$$(cut -d' ' -f1 $(@D)/sby/status 2>/dev/null); \
	if [ $$code -eq 124 ]; then status=TIMEOUT; fi; \
	failed=$$(sed -n 's/.*failed assertion miter\.\([a-z_0-9.]*\) .*/\1/p' $(@D)/sby.log | sort -u | paste -sd' '); \
	engine=$$(sed -n 's/.*\] engine_0: \(abc pdr\|smtbmc yices\)$$/\1/p' $(@D)/sby.log | head -1); \
	engine=$${engine/smtbmc yices/k-induction (smtbmc yices)}; engine=$${engine/abc pdr/PDR (abc pdr)}; \
	case "$$status" in \
	  PASS) echo "$*: proved, $$engine, $$seconds s" ;; \
	  FAIL) echo "$*: counterexample, $$engine, $$seconds s, apart: $$failed, trace $(@D)/sby/engine_0/trace.vcd" ;; \
	  UNKNOWN) echo "$*: not proved, $$engine, $$seconds s, the induction step failed: $$failed" ;; \
	  TIMEOUT) echo "$*: not finished, $$engine stopped at the budget of $(FORMAL_SECONDS) s" ;; \
	  *) echo "$*: error, sby ended with '$$status' after $$seconds s (see $(@D)/sby.log)" ;; \
	esac > $@

mutant-proofs:
	@$(MAKE) --no-print-directory -j $(FORMAL_THREADS) \
	  $(foreach proof,$(FORMAL_PROOFS) $(FORMAL_EXTRA),$(FORMAL_DIR)/$(proof)/verdict)
	@cat $(foreach proof,$(FORMAL_PROOFS) $(FORMAL_EXTRA),$(FORMAL_DIR)/$(proof)/verdict)
	@missed=$$(cat $(foreach proof,$(FORMAL_PROOFS),$(FORMAL_DIR)/$(proof)/verdict) | grep -v ': proved, ' \
	  | cut -d: -f1); \
	if [ -n "$$missed" ]; then echo "mutant-proofs: not proved:" $$missed; exit 1; fi; \
	echo "mutant-proofs: all $(words $(FORMAL_PROOFS)) proved"

# the same flow must find the bad mutant apart from the design, with either engine
FORMAL_BAD := reader_aft1_always reader_aft1_always_induction

mutant-proof-bad:
	@$(MAKE) --no-print-directory -j $(FORMAL_THREADS) $(foreach proof,$(FORMAL_BAD),$(FORMAL_DIR)/$(proof)/verdict)
	@status=0; for proof in $(FORMAL_BAD); do \
	  cat $(FORMAL_DIR)/$$proof/verdict; \
	  grep -q "^$$proof: counterexample, .*aft_read_equal" $(FORMAL_DIR)/$$proof/verdict || status=1; \
	done; \
	if [ $$status -ne 0 ]; then \
	  echo "mutant-proof-bad: no counterexample on aft_read for a mutant that reads bank aft1 too often"; exit 1; fi
	@echo "mutant-proof-bad: failed as it must"

.PHONY: mutant-proofs mutant-proof-bad FORCE
FORCE:
