# =============================================================================
# derivative_checks.mk : vectors, model test and bench of the derivative
# =============================================================================
#
# Included from derivative.mk. Everything here reads the derivative's patched
# copy of the sources under build/4lane/src (make 4lane-sources).

.PHONY: 4lane-vectors 4lane-check-vectors 4lane-check-three-lanes 4lane-model-test \
        4lane-signoff-bench 4lane-ingress-bound 4lane-test-unheld-bar 4lane-test-tokenizer-pairs \
        4lane-mutant-proofs 4lane-mutant-units 4lane-mutant-100-pdr 4lane-test-mutant-100-pdr 4lane-tests

DERIV_VECTORS     := $(DERIV_SRC)/tb/vectors
DERIV_GENERATOR   := $(DERIV_SRC)/ref/make_vectors.py
DERIV_TEST_CHECKS := $(DERIV_OWN)/tests

# =============================================================================
# Vectors of the derivative's bench
# =============================================================================

# The patched generator writes them beside the patched bench, which reads
# them from there. Its log gives each measured phase's bar with the bound
# that sets it.
DERIV_VECTORS_LOG := $(DERIV_OWN)/vectors.log

$(DERIV_VECTORS)/.generated: $(DERIV_SRC)/bench.patched
	@rm -rf $(DERIV_VECTORS)
	@mkdir -p $(DERIV_OWN)
	$(PYTHON) $(DERIV_GENERATOR) --out $(DERIV_VECTORS) > $(DERIV_VECTORS_LOG)
	@cat $(DERIV_VECTORS_LOG)
	@touch $@

4lane-vectors: $(DERIV_VECTORS)/.generated

# The generator writes the same files twice.
4lane-check-vectors: $(DERIV_VECTORS)/.generated
	@rm -rf $(DERIV_TEST_CHECKS)/vectors
	$(PYTHON) $(DERIV_GENERATOR) --out $(DERIV_TEST_CHECKS)/vectors > /dev/null
	diff -r -x .generated $(DERIV_TEST_CHECKS)/vectors $(DERIV_VECTORS)
	@echo "$(DERIV_VECTORS) match the derivative's generator"

# At three lanes the derivative's channel sets are release 1.1's, so its
# generator must write release 1.1's vectors byte for byte.
4lane-check-three-lanes: $(DERIV_SRC)/bench.patched $(ECO_VECTORS)/.generated
	@rm -rf $(DERIV_TEST_CHECKS)/vectors_3lane
	$(PYTHON) $(DERIV_GENERATOR) --lanes 3 --out $(DERIV_TEST_CHECKS)/vectors_3lane > /dev/null
	diff -r -x .generated $(DERIV_TEST_CHECKS)/vectors_3lane $(ECO_VECTORS)
	@echo "the derivative's generator at three lanes writes $(ECO_VECTORS)"

# =============================================================================
# The model's self-test, at four lanes
# =============================================================================

# A copy of the test beside a copy of the derivative's model, with release
# 1.1's patch of the test and then the derivative's.
DERIV_MODEL_TEST := $(DERIV_TEST_CHECKS)/model_test

4lane-model-test: $(DERIV_SRC)/bench.patched
	@rm -rf $(DERIV_MODEL_TEST)
	@mkdir -p $(DERIV_MODEL_TEST)/tests
	cp -r $(DERIV_SRC)/ref $(DERIV_MODEL_TEST)/
	cp tests/test_fast_model.py $(DERIV_MODEL_TEST)/tests/
	@for patch in eco/model_test.patch derivative/model_test.patch; do \
	    patch -p1 -s -d $(DERIV_MODEL_TEST) --no-backup-if-mismatch < $$patch || exit 1; done
	$(PYTHON) $(DERIV_MODEL_TEST)/tests/test_fast_model.py

# =============================================================================
# Sign-off function checks of the derivative's configuration
# =============================================================================

4lane-signoff-bench: $(DERIV_VECTORS)/.generated $(DERIV_SRC)/rtl/patched
	$(SIGNOFF_TOOL) run $(DERIV_SIGNOFF_TOML) --only lock,design,bench -j $(CHECK_THREADS) \
	    --out $(BUILD)/signoff/4lane_bench

# =============================================================================
# Ingress feed rate of the measured phases
# =============================================================================

# The fields that the 128-bit ingress can bring a lane in each phase with a
# bar, and the bar, at three lanes and at four, from the counts that the
# derivative's generator keeps for its bars.
DERIV_INGRESS_BOUND := $(DERIV_OWN)/ingress_bound.txt

4lane-ingress-bound: $(DERIV_SRC)/bench.patched
	@mkdir -p $(DERIV_OWN)
	@for lanes in 3 4; do \
	    $(PYTHON) scripts/ingress_bound.py $(DERIV_GENERATOR) --lanes $$lanes \
	        peak_workload long_packets short_messages || exit 1; done > $(DERIV_INGRESS_BOUND)
	@cat $(DERIV_INGRESS_BOUND)

# A bad input of the bench: the short_messages vectors with the start beat's
# hold left out of every feed rate. The 55-byte phase's bar is then 0.98 x
# 0.9375 = 0.919, above the 0.7500 that the ingress can feed, and the bench
# on the RTL must fail that phase and nothing else. It runs in a folder of
# its own, since the bench reads its vectors by a path from where it runs.
DERIV_UNHELD      := $(DERIV_TEST_CHECKS)/unheld_bar
DERIV_UNHELD_FAIL := fields_per_lane_cycle_3field_items is 0.7500, below 0.919

4lane-test-unheld-bar: $(DERIV_SRC)/bench.patched $(DERIV_SRC)/rtl/patched
	@rm -rf $(DERIV_UNHELD)
	@mkdir -p $(DERIV_UNHELD)
	$(PYTHON) $(DERIV_GENERATOR) --unheld-start-beats --out $(DERIV_UNHELD)/$(DERIV_VECTORS) \
	    short_messages > $(DERIV_UNHELD)/vectors.log
	$(PYTHON) -c 'import json, os, sys; d = json.load(open(sys.argv[1])); \
	    print("\n".join(os.path.abspath(f) for f in d["files"] + d["bench"]["files"]))' \
	    $(DERIV_DESIGN) > $(DERIV_UNHELD)/files.f
	$(call run_simulation_in,$(DERIV_UNHELD),$(DERIV_UNHELD)/files.f,fast_decoder_tb,\
	    $(DERIV_UNHELD)/sim.log,+test=short_messages)
	@grep -q "^bar of fields_per_lane_cycle_3field_items: 0.919" $(DERIV_UNHELD)/sim.log \
	    || { echo "the unheld bar was not applied"; tail -n 20 $(DERIV_UNHELD)/sim.log; exit 1; }
	@grep -q "^BENCH FAIL" $(DERIV_UNHELD)/sim.log \
	    || { echo "the bench passed an unheld bar"; tail -n 20 $(DERIV_UNHELD)/sim.log; exit 1; }
	@grep -q "$(DERIV_UNHELD_FAIL)" $(DERIV_UNHELD)/sim.log \
	    || { echo "the bench failed for another reason"; tail -n 20 $(DERIV_UNHELD)/sim.log; exit 1; }
	@if grep "mismatch:" $(DERIV_UNHELD)/sim.log | grep -v "fields_per_lane_cycle_3field_items.* below 0.919"; then \
	    echo "the bench failed on more than the unheld bar"; exit 1; fi
	@echo "the bench failed the unheld bar as expected: $$(grep -m 1 "$(DERIV_UNHELD_FAIL)" $(DERIV_UNHELD)/sim.log)"

# =============================================================================
# Survivors of the mutant check on the derivative's RTL
# =============================================================================

# The sign-off mutant check on the derivative's RTL left six survivors
# (runs/r35). Mutant 28 is caught by the bench's own case at four lanes (the
# sequence run). Mutants 30, 98 and 100 are release 1.0's survivors 30, 95 and
# 103 in the same unchanged files, whose proofs run again at four lanes.
# Mutants 94 and 103 change where the tokenizer steps after two item ends:
# the pairs bench passes on the RTL and must fail on each of them.
DERIV_MUTANT_UNITS   := $(DERIV_TEST_CHECKS)/mutant_units
TOKENIZER_PAIRS_TB   := tests/cases/tokenizer_pairs_unit_tb.sv
DERIV_TOKENIZER_BAD  := four_lane_094_two_earlier four_lane_103_masked_stop

# $(call tokenizer_pairs,OUT,TOKENIZER)
define tokenizer_pairs
	@mkdir -p $(1)
	@printf '%s\n' $(abspath rtl/clock_gate.sv sim/ICGx1_ASAP7_75t_L.v $(2) $(TOKENIZER_PAIRS_TB)) > $(1)/files.f
	$(call run_simulation,$(1)/files.f,tokenizer_pairs_unit_tb,$(1)/sim.log,)
endef

4lane-test-tokenizer-pairs: $(DERIV_SRC)/rtl/patched
	@rm -rf $(DERIV_MUTANT_UNITS)/pairs
	$(call tokenizer_pairs,$(DERIV_MUTANT_UNITS)/pairs/rtl,$(DERIV_SRC)/rtl/tokenizer.sv)
	@grep "^PASS tokenizer_pairs" $(DERIV_MUTANT_UNITS)/pairs/rtl/sim.log \
	    || { tail -n 20 $(DERIV_MUTANT_UNITS)/pairs/rtl/sim.log; exit 1; }
	@for mutant in $(DERIV_TOKENIZER_BAD); do \
	    mkdir -p $(DERIV_MUTANT_UNITS)/pairs/$$mutant/rtl; \
	    cp $(DERIV_SRC)/rtl/tokenizer.sv $(DERIV_MUTANT_UNITS)/pairs/$$mutant/rtl/; \
	    patch -p1 -s -d $(DERIV_MUTANT_UNITS)/pairs/$$mutant --no-backup-if-mismatch \
	        < $(MUTANT_CASES)/$$mutant.patch || exit 1; \
	done
	$(call tokenizer_pairs,$(DERIV_MUTANT_UNITS)/pairs/four_lane_094_two_earlier,\
	    $(DERIV_MUTANT_UNITS)/pairs/four_lane_094_two_earlier/rtl/tokenizer.sv)
	$(call tokenizer_pairs,$(DERIV_MUTANT_UNITS)/pairs/four_lane_103_masked_stop,\
	    $(DERIV_MUTANT_UNITS)/pairs/four_lane_103_masked_stop/rtl/tokenizer.sv)
	@for mutant in $(DERIV_TOKENIZER_BAD); do \
	    log=$(DERIV_MUTANT_UNITS)/pairs/$$mutant/sim.log; \
	    if ! grep -q "^FAIL tokenizer_pairs: [1-9]" $$log; then \
	        echo "the pairs bench passed mutant $$mutant"; tail -n 20 $$log; exit 1; fi; \
	    echo "the pairs bench failed mutant $$mutant as expected: $$(grep -m 1 "mismatch:" $$log)"; \
	done

4lane-mutant-proofs: $(DERIV_SRC)/rtl/patched
	@for file in tokenizer reseed_stage; do cmp rtl/$$file.sv $(DERIV_SRC)/rtl/$$file.sv || exit 1; done
	$(MAKE) --no-print-directory mutant-proofs LANES=$(DERIV_LANES) MUTANT_OUT=$(DERIV_MUTANT_UNITS)/proofs

4lane-mutant-units: 4lane-test-tokenizer-pairs 4lane-mutant-proofs 4lane-mutant-100-pdr

# Mutant 100 by model checking. At LANES = 4 the equivalence checker gave no
# answer on the re-seed harness, so the open model checker stands in: a miter
# of the harness on the derivative's stage and on the mutated stage
# (tests/cases/mutants/reseed_miter.sv), proved by property-directed
# reachability. As in the sign-off mutant check's own proofs, registers start
# at zero. The stage's simulation assertions are left out of both copies.
# The bench-killed mutants of the re-seed stage must be found different.
RESEED_PDR_BAD := killed_010_ready killed_rec_valid_early
RESEED_PDR_FILES := clock_gate_formal.sv channel_lane.sv reseed_stage.sv reseed_stage_m.sv \
                    reseed_observed.sv reseed_observed_m.sv reseed_miter.sv

# $(call reseed_pdr,OUT,PATCH)
define reseed_pdr
	@rm -rf $(1)
	@mkdir -p $(1)/mutated/rtl
	cp $(DERIV_SRC)/rtl/channel_lane.sv $(MUTANT_CASES)/clock_gate_formal.sv $(MUTANT_CASES)/reseed_miter.sv \
	    $(MUTANT_CASES)/reseed_observed.sv $(1)/
	sed '/assert property/d' $(DERIV_SRC)/rtl/reseed_stage.sv > $(1)/reseed_stage.sv
	cp $(DERIV_SRC)/rtl/reseed_stage.sv $(1)/mutated/rtl/
	patch -p1 -s -d $(1)/mutated --no-backup-if-mismatch < $(2)
	! cmp -s $(DERIV_SRC)/rtl/reseed_stage.sv $(1)/mutated/rtl/reseed_stage.sv
	sed '/assert property/d; s/^module reseed_stage /module reseed_stage_m /' $(1)/mutated/rtl/reseed_stage.sv \
	    > $(1)/reseed_stage_m.sv
	sed 's/^module reseed_observed /module reseed_observed_m /; s/reseed_stage #(/reseed_stage_m #(/' \
	    $(MUTANT_CASES)/reseed_observed.sv > $(1)/reseed_observed_m.sv
	printf '%s\n' '[options]' 'mode prove' 'multiclock on' '' '[engines]' 'abc pdr' '' '[script]' \
	    'read_slang $(RESEED_PDR_FILES) --top reseed_miter -G LANES=$(DERIV_LANES)' \
	    'prep -top reseed_miter' 'setundef -zero -init' '' '[files]' $(RESEED_PDR_FILES) > $(1)/miter.sby
	-cd $(1) && timeout 3600 sby -f miter.sby > sby.log 2>&1
endef

4lane-mutant-100-pdr: $(DERIV_SRC)/rtl/patched
	$(call reseed_pdr,$(DERIV_MUTANT_UNITS)/reseed_pdr/survivor_103_rec_valid,$(MUTANT_CASES)/survivor_103_rec_valid.patch)
	@grep -q "DONE (PASS, rc=0)" $(DERIV_MUTANT_UNITS)/reseed_pdr/survivor_103_rec_valid/sby.log \
	    || { echo "FAIL mutant 100: not proved equal at LANES = $(DERIV_LANES)"; \
	         tail -n 8 $(DERIV_MUTANT_UNITS)/reseed_pdr/survivor_103_rec_valid/sby.log; exit 1; }
	@echo "PASS mutant 100: the re-seed harness on the mutated stage equals the RTL's at LANES = $(DERIV_LANES)"

4lane-test-mutant-100-pdr: $(DERIV_SRC)/rtl/patched
	$(call reseed_pdr,$(DERIV_MUTANT_UNITS)/reseed_pdr/killed_010_ready,$(MUTANT_CASES)/killed_010_ready.patch)
	$(call reseed_pdr,$(DERIV_MUTANT_UNITS)/reseed_pdr/killed_rec_valid_early,$(MUTANT_CASES)/killed_rec_valid_early.patch)
	@for mutant in $(RESEED_PDR_BAD); do \
	    log=$(DERIV_MUTANT_UNITS)/reseed_pdr/$$mutant/sby.log; \
	    if ! grep -q "DONE (FAIL, rc=2)" $$log; then \
	        echo "the re-seed miter did not find $$mutant different"; tail -n 8 $$log; exit 1; fi; \
	    echo "the re-seed miter found $$mutant different as expected: $$(grep -m 1 'failed assertion' $$log)"; \
	done

# =============================================================================
# The quick ones
# =============================================================================

4lane-tests: 4lane-model-test 4lane-check-vectors 4lane-check-three-lanes 4lane-test-unheld-bar \
             4lane-test-tokenizer-pairs
