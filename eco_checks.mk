# =============================================================================
# eco_checks.mk : vectors, bench, unit test and reset checks of release 1.1
# =============================================================================
#
# Included from eco.mk. Everything here reads the patched copy of the sources
# under build/eco/src (make eco-sources); the release's files stay as they are.

.PHONY: eco-vectors eco-check-vectors eco-model-test eco-signoff-bench eco-signoff-mutants \
        test-poison-count-wrap test-poison-count-wrap-bad \
        test-mutant-units test-mutant-units-bad test-dictionary-flags \
        eco-check-reset-x eco-check-reset-x-netlist eco-test-check-reset-x \
        eco-test-check-reset-x-netlist eco-test-check-reset-x-error eco-tests

ECO_VECTORS := $(ECO_SRC)/tb/vectors
ECO_CHECKS  := $(CHECKS)/eco
ECO_TOML    := signoff/fast_decoder_eco.toml

# =============================================================================
# Vectors of the ECO's bench
# =============================================================================

# The patched generator writes them beside the patched bench, which reads
# them from there; tb/vectors keeps the release's.
$(ECO_VECTORS)/.generated: $(ECO_SRC)/patched
	@rm -rf $(ECO_VECTORS)
	$(PYTHON) $(ECO_SRC)/ref/make_vectors.py --out $(ECO_VECTORS)
	@touch $@

eco-vectors: $(ECO_VECTORS)/.generated

# The generator writes the same files twice.
eco-check-vectors: $(ECO_VECTORS)/.generated
	@rm -rf $(ECO_CHECKS)/vectors
	$(PYTHON) $(ECO_SRC)/ref/make_vectors.py --out $(ECO_CHECKS)/vectors > /dev/null
	diff -r -x .generated $(ECO_CHECKS)/vectors $(ECO_VECTORS)
	@echo "$(ECO_VECTORS) match the patched generator"

# =============================================================================
# The model's self-test, on the patched model
# =============================================================================

# A copy of the test beside a copy of the patched model, with the test's
# own patch for release 1.1.
ECO_MODEL_TEST := $(ECO_CHECKS)/model_test

eco-model-test: $(ECO_SRC)/patched
	@rm -rf $(ECO_MODEL_TEST)
	@mkdir -p $(ECO_MODEL_TEST)/tests
	cp -r $(ECO_SRC)/ref $(ECO_MODEL_TEST)/
	cp tests/test_fast_model.py $(ECO_MODEL_TEST)/tests/
	patch -p1 -s -d $(ECO_MODEL_TEST) --no-backup-if-mismatch < eco/model_test.patch
	$(PYTHON) $(ECO_MODEL_TEST)/tests/test_fast_model.py

# =============================================================================
# Sign-off function checks of the ECO configuration
# =============================================================================

eco-signoff-bench: $(ECO_VECTORS)/.generated
	$(SIGNOFF_TOOL) run $(ECO_TOML) --only lock,design,bench -j $(CHECK_THREADS) \
	    --out $(BUILD)/signoff/eco_bench

# Mutants repeat the bench many times: about an hour.
eco-signoff-mutants: $(ECO_VECTORS)/.generated
	$(SIGNOFF_TOOL) run $(ECO_TOML) --only mutants,coverage -j $(CHECK_THREADS) \
	    --out $(BUILD)/signoff/eco_mutants

# =============================================================================
# POISON_COUNT across its wrap, at the unit
# =============================================================================

# The bench drives control_registers alone, presets its POISON_COUNT
# register near 0xFFFF_FFFF, counts events of 0 to 3 across the wrap and
# reads the register through the module's access port. It passes only on
# its pass line.
POISON_WRAP_TB  := tests/cases/poison_count_wrap_tb.sv
POISON_WRAP_OUT ?= $(ECO_CHECKS)/poison_count_wrap
POISON_WRAP_RTL ?= $(ECO_SRC)/rtl/control_registers.sv

test-poison-count-wrap: $(ECO_SRC)/patched
	@rm -rf $(POISON_WRAP_OUT)
	@mkdir -p $(POISON_WRAP_OUT)
	@printf '%s\n' $(ECO_SRC)/rtl/sync_2ff.sv $(POISON_WRAP_RTL) $(POISON_WRAP_TB) > $(POISON_WRAP_OUT)/files.f
	$(call run_simulation,$(POISON_WRAP_OUT)/files.f,poison_count_wrap_tb,$(POISON_WRAP_OUT)/sim.log,)
	@grep "^PASS poison_count_wrap" $(POISON_WRAP_OUT)/sim.log \
	    || { tail -n 20 $(POISON_WRAP_OUT)/sim.log; exit 1; }

# A counter that saturates at 0xFFFF_FFFF in place of wrapping must fail.
# The patch is written against the counter line of eco/rtl.patch; when it
# no longer applies the target fails for that reason. The steps run in one
# shell, so that the case's log is always this run's.
POISON_WRAP_BAD := $(CHECKS)/cases/poison_count_saturate

test-poison-count-wrap-bad: $(ECO_SRC)/patched
	$(call expect_failure,poison_count_saturate,( mkdir -p $(POISON_WRAP_BAD)/copy/rtl \
	    && cp $(ECO_SRC)/rtl/control_registers.sv $(POISON_WRAP_BAD)/copy/rtl/ \
	    && patch -p1 -d $(POISON_WRAP_BAD)/copy --no-backup-if-mismatch \
	        < tests/cases/poison_count_saturate.patch \
	    && $(MAKE) --no-print-directory test-poison-count-wrap \
	        POISON_WRAP_RTL=$(POISON_WRAP_BAD)/copy/rtl/control_registers.sv \
	        POISON_WRAP_OUT=$(POISON_WRAP_BAD)/sim ),FAIL poison_count_wrap: .* read)

# =============================================================================
# Survivors of the second mutant draw, at the unit
# =============================================================================

# Mutant 9 changes no output, so it is proved equivalent at the dictionary
# unit around its field extractor, and a mutant beside it must be found
# different. Mutants 99 and 106 must fail the flags bench, which drives one
# dictionary unit of lane 0 with its banks. The proofs read the release's
# RTL, so both units must be the same in the patched copy.
MUTANT_UNITS_OUT ?= $(ECO_CHECKS)/mutant_units
FLAGS_UNIT_TB    := tests/cases/dictionary_flags_unit_tb.sv
FLAGS_UNIT_OUT   ?= $(MUTANT_UNITS_OUT)/dictionary_flags
FLAGS_UNIT_RTL   ?= $(ECO_SRC)/rtl/dictionary_unit.sv
FLAGS_UNIT_FILES  = $(ECO_SRC)/rtl/clock_gate.sv $(ECO_SRC)/rtl/sram_2p_128x64.sv \
                    $(ECO_SRC)/rtl/field_extractor.sv $(FLAGS_UNIT_RTL) sim/ICGx1_ASAP7_75t_L.v \
                    sim/fakeregfile_128x64.v $(FLAGS_UNIT_TB)

MUTANT_OPTIONS_seed2_survivor_009_extension := --top dictionary_unit $(UNIT_LEVEL)
MUTANT_OPTIONS_extension_bit7               := $(MUTANT_OPTIONS_seed2_survivor_009_extension)

test-mutant-units: $(ECO_SRC)/patched
	cmp rtl/field_extractor.sv $(ECO_SRC)/rtl/field_extractor.sv
	cmp rtl/dictionary_unit.sv $(ECO_SRC)/rtl/dictionary_unit.sv
	@rm -rf $(MUTANT_UNITS_OUT)
	$(MAKE) --no-print-directory mutant-proof MUTANT=seed2_survivor_009_extension \
	    MUTANT_OUT=$(MUTANT_UNITS_OUT)
	$(MAKE) --no-print-directory test-dictionary-flags

test-dictionary-flags: $(ECO_SRC)/patched
	@rm -rf $(FLAGS_UNIT_OUT)
	@mkdir -p $(FLAGS_UNIT_OUT)
	@printf '%s\n' $(FLAGS_UNIT_FILES) > $(FLAGS_UNIT_OUT)/files.f
	$(call run_simulation,$(FLAGS_UNIT_OUT)/files.f,dictionary_flags_unit_tb,$(FLAGS_UNIT_OUT)/sim.log,)
	@grep "^PASS dictionary_flags" $(FLAGS_UNIT_OUT)/sim.log \
	    || { tail -n 20 $(FLAGS_UNIT_OUT)/sim.log; exit 1; }

# Each mutant is applied to a copy of the patched dictionary unit in one
# shell, so that the case's log is always this run's.
# $(call flags_unit_mutant,PATCH NAME,PATTERN)
define flags_unit_mutant
	$(call expect_failure,$(1),( mkdir -p $(CHECKS)/cases/$(1)/copy/rtl \
	    && cp $(ECO_SRC)/rtl/dictionary_unit.sv $(CHECKS)/cases/$(1)/copy/rtl/ \
	    && patch -p1 -d $(CHECKS)/cases/$(1)/copy --no-backup-if-mismatch < $(MUTANT_CASES)/$(1).patch \
	    && $(MAKE) --no-print-directory test-dictionary-flags \
	        FLAGS_UNIT_RTL=$(CHECKS)/cases/$(1)/copy/rtl/dictionary_unit.sv \
	        FLAGS_UNIT_OUT=$(CHECKS)/cases/$(1)/sim ),$(2))
endef

FLAGS_FAIL_099 := FAIL dictionary_flags: channel 7 slot 7 after a poison operation: value [0-9a-f]* poison 0
FLAGS_FAIL_106 := FAIL dictionary_flags: channel 18 slot [0-7] after a core reset: value [0-9a-f]* poison 0

test-mutant-units-bad: $(ECO_SRC)/patched
	$(call expect_failure,extension_bit7,$(MAKE) --no-print-directory mutant-proof \
	    MUTANT=extension_bit7 MUTANT_OUT=$(CHECKS)/cases/extension_bit7,FAIL extension_bit7: different)
	$(call flags_unit_mutant,seed2_survivor_099_write_hit,$(FLAGS_FAIL_099))
	$(call flags_unit_mutant,seed2_survivor_106_flag_reset,$(FLAGS_FAIL_106))

# =============================================================================
# Four-state reset of the ECO
# =============================================================================

# The patched RTL of eco/design.json, or a netlist of it with the kit's cell
# models, under the patched reset bench, which also reads POISON_COUNT
# after the reset and requires a known 0.
ECO_RESET_X_OUT     ?= $(ECO_CHECKS)/reset_x
ECO_RESET_X_PATCH   ?=
ECO_RESET_X_NETLIST ?= $(ECO_FLOW)/final/fast_decoder.v
ECO_RESET_X_BENCH   := $(ECO_SRC)/tb/reset_x_tb.sv
ECO_RESET_X_LIST    := $(PYTHON) scripts/reset_x.py list --design eco/design.json \
                       --bench $(ECO_RESET_X_BENCH)

# $(call eco_reset_x,OUT,OPTIONS,FIGURE NAME)
define eco_reset_x
	@rm -rf $(1)
	$(ECO_RESET_X_LIST) --out $(1) $(2)
	$(call run_simulation,$(1)/files.f,reset_x_tb,$(1)/sim.log,+period_ns=1.0)
	$(PYTHON) scripts/reset_x.py judge --log $(1)/sim.log --figure $(1)/figure.txt --name $(strip $(3)) \
	    --bench $(ECO_RESET_X_BENCH)
endef

eco-check-reset-x: $(ECO_SRC)/patched
	$(call eco_reset_x,$(ECO_RESET_X_OUT),$(if $(ECO_RESET_X_PATCH),--patch $(ECO_RESET_X_PATCH)),\
	    fast_decoder_eco_reset_x)

eco-check-reset-x-netlist: $(ECO_SRC)/patched $(CHECKS)/cell_models.v
	$(call eco_reset_x,$(ECO_RESET_X_OUT)_netlist,--netlist $(ECO_RESET_X_NETLIST) \
	    --models $(CHECKS)/cell_models.v,fast_decoder_eco_reset_x_netlist)

# The release's final netlist has no POISON_COUNT, whose read then ends in
# an error, so the netlist check must fail on it.
eco-test-check-reset-x-netlist: $(ECO_SRC)/patched $(CHECKS)/cell_models.v
	$(call expect_failure,eco_reset_x_netlist,$(MAKE) --no-print-directory eco-check-reset-x-netlist \
	    ECO_RESET_X_NETLIST=$(FINAL_NETLIST) \
	    ECO_RESET_X_OUT=$(CHECKS)/cases/eco_reset_x_netlist/run,POISON_COUNT read of 0x0028 ended in an error)

# POISON_COUNT without its reset must fail the check.
eco-test-check-reset-x: $(ECO_SRC)/patched
	$(call expect_failure,eco_reset_x,$(MAKE) --no-print-directory eco-check-reset-x \
	    ECO_RESET_X_PATCH=tests/cases/reset_x_poison_unreset.patch \
	    ECO_RESET_X_OUT=$(CHECKS)/cases/eco_reset_x/run,POISON_COUNT read: .*prdata [0-9a-f]*x)

# A POISON_COUNT read that the decode answers with an error must fail the
# check with a line that says so, not one of unknown outputs.
eco-test-check-reset-x-error: $(ECO_SRC)/patched
	$(call expect_failure,eco_reset_x_error,$(MAKE) --no-print-directory eco-check-reset-x \
	    ECO_RESET_X_PATCH=tests/cases/reset_x_poison_error.patch \
	    ECO_RESET_X_OUT=$(CHECKS)/cases/eco_reset_x_error/run,POISON_COUNT read of 0x0028 ended in an error)

# =============================================================================
# All of them
# =============================================================================

eco-tests: eco-model-test eco-check-vectors test-poison-count-wrap test-poison-count-wrap-bad eco-check-reset-x \
           eco-test-check-reset-x eco-test-check-reset-x-error test-mutant-units test-mutant-units-bad
