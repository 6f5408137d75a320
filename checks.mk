# =============================================================================
# checks.mk : simulation, equivalence, sign-off and CI targets
# =============================================================================

include tools/checks.mk

.PHONY: vectors check-vectors macro-liberty equiv-synth equiv-place equiv-final \
        mutant-proofs mutant-proof test-mutant-proofs \
        check-scan-shift check-reset-x check-vt-mix check-utilisation check-clock-skew check-ir-map \
        test-check-scan-shift test-check-reset-x test-check-vt-mix test-check-utilisation \
        test-check-clock-skew test-check-ir-map test-early-ir clock-skew-session checks test-checks figures figures-file \
        signoff signoff-release ci ci-step-signoff ci-step-model ci-step-vectors ci-step-flow ci-step-early \
        ci-step-floorplan ci-step-floorplan-bad ci-step-equiv ci-step-mutant-proofs ci-step-mutant-bad ci-step-scripts-bad

SIGNOFF_TOOL  := signoff
SIGNOFF_TOML  := signoff/fast_decoder.toml
SIGNOFF_OUT   := $(BUILD)/signoff/fast_decoder
CHECK_THREADS := 4

CHECKS  := $(BUILD)/checks
EQUIV   := $(BUILD)/equiv
KIT     := $(BUILD)/kit
FIGURES := $(CHECKS)/figures.txt

# FINAL and FINAL_DEF come with the layout's final stage in the Makefile.
FINAL_NETLIST = $(FINAL)/fast_decoder.v

# The flow's own lists of cell views, read from its settings when used.
flow_setting = $(shell printf 'source flow/settings.tcl\nputs [concat $(1)]\n' | FLOW_HOME=$(FLOW_HOME) tclsh)
CELL_LIBERTY = $(call flow_setting,[cell_liberty $$synth_corner])
CELL_LEFS    = $(call flow_setting,$$cell_lefs)

# =============================================================================
# Testbench vectors
# =============================================================================

vectors:
	$(PYTHON) ref/make_vectors.py

check-vectors:
	@rm -rf $(BUILD)/vectors
	$(PYTHON) ref/make_vectors.py --out $(BUILD)/vectors
	diff -r -x README.rst $(BUILD)/vectors tb/vectors
	@echo "tb/vectors match the generator"

# =============================================================================
# SRAM views for sign-off
# =============================================================================

KIT_LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SIGNOFF_MACROS := fakeregfile_128x64 fakeram7_128x64
MACRO_LIBERTY  := $(foreach macro,$(SIGNOFF_MACROS),$(KIT)/$(macro).lib)
MACRO_ABSTRACT := $(foreach macro,$(SIGNOFF_MACROS),$(KIT)/$(macro).lef)

$(KIT)/%.lib: $(KIT_LIB_DIR)/%.lib scripts/macro_liberty.py
	$(PYTHON) scripts/macro_liberty.py $< $@

macro-liberty: $(MACRO_LIBERTY)

# =============================================================================
# Equivalence with the RTL
# =============================================================================

equiv-synth: $(SYNTH_DIR)/synth.v
	$(call run_equivalence,$(SYNTH_DIR)/synth.v,$(EQUIV)/synth,)

equiv-place: $(FLOW)/place.odb
	$(call run_equivalence,$(FLOW)/place.v,$(EQUIV)/place,$(EQUIV_SCAN_OPTIONS))

equiv-final:
	$(call run_equivalence,$(FINAL_NETLIST),$(EQUIV)/final,$(EQUIV_SCAN_OPTIONS))

# =============================================================================
# Own checks
# =============================================================================

# They read the placed design, and the clock check the clock tree database
# once it is built; make signoff points them at the final views and the
# sign-off run.
CHECK_NETLIST  ?= $(FLOW)/place.v
CHECK_DEF      ?= $(FLOW)/place.def
CHECK_DATABASE ?= $(firstword $(wildcard $(FLOW)/cts.odb) $(FLOW)/place.odb)
CHECK_SPEF_DIR ?=
CHECK_SIGNOFF  ?= $(SIGNOFF_OUT)
STITCH_LOG     ?= $(FLOW)/place.log

OWN_CHECKS := scan_shift reset_x vt_mix utilisation clock_skew ir_map

# $(call expect_failure,CHECK,COMMAND,PATTERN)
define expect_failure
	@rm -rf $(CHECKS)/cases/$(1)
	@mkdir -p $(CHECKS)/cases/$(1)
	@if $(2) > $(CHECKS)/cases/$(1).log 2>&1; then \
	    echo "$(1) passed a bad input"; tail -n 20 $(CHECKS)/cases/$(1).log; exit 1; fi
	@grep -q "$(3)" $(CHECKS)/cases/$(1).log \
	    || { echo "$(1) failed for another reason"; tail -n 20 $(CHECKS)/cases/$(1).log; exit 1; }
	@echo "$(1) failed the bad input as expected: $$(grep -m 1 "$(3)" $(CHECKS)/cases/$(1).log)"
endef

# -----------------------------------------------------------------------------
# Scan shift through every chain
# -----------------------------------------------------------------------------

SCAN_MODELS    := $(CHECKS)/cell_models.v sim/ICGx1_ASAP7_75t_L.v sim/fakeregfile_128x64.v \
                  sim/fakeram7_128x64.v
SCAN_SHIFT_OUT ?= $(CHECKS)/scan_shift
SCAN_DAMAGE    ?=

$(CHECKS)/cell_models.v: flow/settings.tcl tools/checks.mk
	$(call run_cell_models,$@,$(CELL_LIBERTY))

check-scan-shift: $(CHECKS)/cell_models.v
	@rm -rf $(SCAN_SHIFT_OUT)
	$(PYTHON) scripts/scan_shift.py prepare --netlist $(CHECK_NETLIST) --stitch-log $(STITCH_LOG) \
	    --out $(SCAN_SHIFT_OUT) --models $(SCAN_MODELS) $(if $(SCAN_DAMAGE),--damage $(SCAN_DAMAGE))
	$(call run_simulation,$(SCAN_SHIFT_OUT)/files.f,scan_shift_tb,$(SCAN_SHIFT_OUT)/sim.log,--timescale 1ns/1ps)
	$(PYTHON) scripts/scan_shift.py judge --log $(SCAN_SHIFT_OUT)/sim.log --netlist $(CHECK_NETLIST) \
	    --figure $(SCAN_SHIFT_OUT)/figure.txt

test-check-scan-shift: $(CHECKS)/cell_models.v
	$(call expect_failure,scan_shift,$(MAKE) --no-print-directory check-scan-shift \
	    SCAN_DAMAGE=tests/cases/scan_shift_enable_cut.txt SCAN_SHIFT_OUT=$(CHECKS)/cases/scan_shift,[1-9][0-9]* wrong)

# -----------------------------------------------------------------------------
# Four-state reset
# -----------------------------------------------------------------------------

RESET_X_OUT   ?= $(CHECKS)/reset_x
RESET_X_PATCH ?=

check-reset-x:
	@rm -rf $(RESET_X_OUT)
	$(PYTHON) scripts/reset_x.py list --out $(RESET_X_OUT) $(if $(RESET_X_PATCH),--patch $(RESET_X_PATCH))
	$(call run_simulation,$(RESET_X_OUT)/files.f,reset_x_tb,$(RESET_X_OUT)/sim.log,+period_ns=1.0)
	$(PYTHON) scripts/reset_x.py judge --log $(RESET_X_OUT)/sim.log --figure $(RESET_X_OUT)/figure.txt

test-check-reset-x:
	$(call expect_failure,reset_x,$(MAKE) --no-print-directory check-reset-x \
	    RESET_X_PATCH=tests/cases/reset_x_unreset.patch RESET_X_OUT=$(CHECKS)/cases/reset_x,unknown: apb_pready)

# -----------------------------------------------------------------------------
# Threshold voltage mix
# -----------------------------------------------------------------------------

check-vt-mix:
	@rm -f $(CHECKS)/vt_mix/figure.txt
	$(PYTHON) scripts/vt_mix.py $(CHECK_NETLIST) --figure $(CHECKS)/vt_mix/figure.txt

test-check-vt-mix:
	$(call expect_failure,vt_mix,$(PYTHON) scripts/vt_mix.py tests/cases/vt_mix_slvt.v,SLVT 30.0% of 10 cells)

# -----------------------------------------------------------------------------
# Utilisation
# -----------------------------------------------------------------------------

check-utilisation: $(MACRO_ABSTRACT)
	@rm -f $(CHECKS)/utilisation/figure.txt
	$(PYTHON) scripts/utilisation.py $(CHECK_DEF) --lef $(CELL_LEFS) $(MACRO_ABSTRACT) \
	    --figure $(CHECKS)/utilisation/figure.txt

test-check-utilisation: $(MACRO_ABSTRACT)
	$(call expect_failure,utilisation,$(PYTHON) scripts/utilisation.py tests/cases/utilisation_full.def \
	    --lef $(CELL_LEFS) $(MACRO_ABSTRACT),61.0% of the 5.8 um2 core)

# -----------------------------------------------------------------------------
# Clock insertion delay and skew
# -----------------------------------------------------------------------------

SKEW_OUT ?= $(CHECKS)/clock_skew

# One session a corner. Parasitics come from the sign-off run where given,
# else from placement.
check-clock-skew:
	@rm -rf $(SKEW_OUT)
	@mkdir -p $(SKEW_OUT)
	@status=0; for corner in SS FF; do \
	    spef=$(if $(CHECK_SPEF_DIR),$(CHECK_SPEF_DIR)/$$corner.spef); \
	    $(MAKE) --no-print-directory clock-skew-session SKEW_CORNER=$$corner SKEW_SPEF=$$spef || status=1; \
	done; cat $(SKEW_OUT)/figure_SS.txt $(SKEW_OUT)/figure_FF.txt > $(SKEW_OUT)/figure.txt; exit $$status

clock-skew-session:
	$(call run_session,scripts/clock_skew.tcl,$(SKEW_OUT)/session_$(SKEW_CORNER).log,\
	    SKEW_DESIGN=$(CHECK_DATABASE) SKEW_CORNER=$(SKEW_CORNER) SKEW_SPEF=$(SKEW_SPEF) \
	    SKEW_FIGURE=$(SKEW_OUT)/figure_$(SKEW_CORNER).txt)

# The placed database has ideal clocks, which the check must refuse.
test-check-clock-skew:
	$(call expect_failure,clock_skew,$(MAKE) --no-print-directory check-clock-skew \
	    CHECK_DATABASE=$(FLOW)/place.odb SKEW_OUT=$(CHECKS)/cases/clock_skew,not applicable: ideal clocks)

# -----------------------------------------------------------------------------
# IR drop map at 1.25 times peak power
# -----------------------------------------------------------------------------

# The map names its run by IR_RUN_NAME (such as r16), else by the run's folder.
IR_OUT      ?= $(CHECKS)/ir_map
IR_RUN_NAME ?=
IR_MAP      := $(PYTHON) scripts/ir_map.py --config $(SIGNOFF_TOML) --lef $(MACRO_ABSTRACT)

check-ir-map: $(MACRO_ABSTRACT)
	@rm -rf $(IR_OUT)
	$(IR_MAP) --run $(CHECK_SIGNOFF) --out $(IR_OUT) $(if $(IR_RUN_NAME),--name '$(IR_RUN_NAME)')

# The cut row lies in a copy that is otherwise within the limit.
test-check-ir-map: $(MACRO_ABSTRACT)
	$(call expect_failure,ir_map,$(IR_MAP) --run tests/cases/ir_over --out $(CHECKS)/cases/ir_map,VSS .* over)
	$(call expect_failure,ir_map_row,$(IR_MAP) --run tests/cases/ir_damaged_row \
	    --out $(CHECKS)/cases/ir_map_row,VDD.voltage.csv line 3: cannot read)

# -----------------------------------------------------------------------------
# Early IR report on a damaged result
# -----------------------------------------------------------------------------

# The report step writes into the folder that it reads, so the case is
# copied first.
test-early-ir:
	$(call expect_failure,early_ir,cp -r tests/cases/early_ir_damaged/. $(CHECKS)/cases/early_ir \
	    && $(PYTHON) scripts/early_ir.py report --out $(CHECKS)/cases/early_ir \
	    --def tests/cases/early_ir_damaged/fast_decoder.def,VSS.voltage.csv line 4: cannot read)

# -----------------------------------------------------------------------------
# Cells by kind
# -----------------------------------------------------------------------------

.PHONY: test-cell-kinds

test-cell-kinds:
	$(call expect_failure,cell_kinds,$(PYTHON) scripts/cell_kinds.py tests/cases/cell_kinds_unknown.def,no known kind.*spare_flop_3)
	$(call expect_failure,cell_kinds_line,$(PYTHON) scripts/cell_kinds.py tests/cases/cell_kinds_broken.def,cannot parse: line 14)

# -----------------------------------------------------------------------------
# All own checks and their figures
# -----------------------------------------------------------------------------

checks:
	@status=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory check-$$(echo $$check | tr _ -) || status=1; \
	done; $(MAKE) --no-print-directory figures; exit $$status

test-checks: test-check-scan-shift test-check-reset-x test-check-vt-mix test-check-utilisation \
             test-check-clock-skew test-check-ir-map test-early-ir test-cell-kinds test-power-by-unit \
             test-integration-figures

# A check that left no figure did not run, and counts as failed.
figures-file:
	@mkdir -p $(CHECKS)
	@for check in $(OWN_CHECKS); do \
	    if [ -s $(CHECKS)/$$check/figure.txt ]; then cat $(CHECKS)/$$check/figure.txt; \
	    else echo "fast_decoder_$$check  FAIL  not run"; fi; \
	done | awk '{ key = $$1; verdict = $$2; $$1 = $$2 = ""; sub(/^ +/, ""); \
	    printf "%-26s %-5s %s\n", key, verdict, $$0 }' > $(FIGURES)

figures: figures-file
	@cat $(FIGURES)

# -----------------------------------------------------------------------------
# Standard-cell power by unit
# -----------------------------------------------------------------------------

.PHONY: power-by-unit test-power-by-unit

POWER_RUN ?= $(SIGNOFF_OUT)
POWER_OUT ?= $(CHECKS)/power_by_unit.txt

power-by-unit:
	$(PYTHON) scripts/power_by_unit.py --run $(POWER_RUN) --out $(POWER_OUT)

test-power-by-unit:
	$(call expect_failure,power_by_unit,$(PYTHON) scripts/power_by_unit.py \
	    --instances tests/cases/power_bad_row/instances.tsv,line 5: cannot read the row)

# =============================================================================
# Proofs of the surviving mutants
# =============================================================================

# Each mutant that the sign-off mutant check leaves alive is proved equal to
# the RTL from the reset on, or shown to differ (tests/cases/mutants/
# README.rst). The tokenizer's mutants are compared at the harness that
# masks each output with the push that stores it; mutant 95 also holds at
# the tokenizer's own ports. The re-seed mutant is compared at the harness
# that passes the record bus as the lanes take it, with the gap tracker's
# answers and the lanes' readies as their RTL gives them.
MUTANTS       := $(BUILD)/mutants
MUTANT_CASES  := tests/cases/mutants
MUTANT_OUT    ?= $(MUTANTS)
MUTANT_SURVIVORS := survivor_030_window_valid survivor_095_low_valid survivor_103_rec_valid

UNIT_LEVEL := --clock clk --reset rst=1 --reset-cycles 2
MUTANT_OPTIONS_survivor_030_window_valid := --top tokenizer_observed \
    --harness $(MUTANT_CASES)/tokenizer_observed.sv $(UNIT_LEVEL)
MUTANT_OPTIONS_survivor_095_low_valid    := --top tokenizer $(UNIT_LEVEL)
MUTANT_OPTIONS_survivor_103_rec_valid    := --top reseed_observed \
    --harness $(MUTANT_CASES)/reseed_observed.sv $(UNIT_LEVEL)
MUTANT_OPTIONS_killed_031_has_first      := $(MUTANT_OPTIONS_survivor_030_window_valid)
MUTANT_OPTIONS_killed_010_ready          := $(MUTANT_OPTIONS_survivor_103_rec_valid)
MUTANT_OPTIONS_killed_rec_valid_early    := $(MUTANT_OPTIONS_survivor_103_rec_valid)

mutant-proofs:
	@rm -rf $(MUTANT_OUT)
	@mkdir -p $(MUTANT_OUT)
	@status=0; for mutant in $(MUTANT_SURVIVORS); do \
	    $(MAKE) --no-print-directory mutant-proof MUTANT=$$mutant MUTANT_OUT=$(MUTANT_OUT) \
	        >> $(MUTANT_OUT)/verdicts.txt 2>&1 || status=1; \
	done; grep -h "^PASS\|^FAIL" $(MUTANT_OUT)/*/verdict.txt; \
	proved=$$(grep -l "^PASS" $(MUTANT_OUT)/*/verdict.txt 2>/dev/null | wc -l); \
	echo "mutant proofs: $$proved of $(words $(MUTANT_SURVIVORS)) proved equivalent"; exit $$status

mutant-proof:
	$(call mutant_proof_command,$(MUTANT_CASES)/$(MUTANT).patch,$(MUTANT_OUT)/$(MUTANT),equivalent,\
	    $(MUTANT_OPTIONS_$(MUTANT)))

# A mutant that the bench kills must not be proved equivalent, at either
# harness.
test-mutant-proofs:
	$(call expect_failure,mutant_proof,$(MAKE) --no-print-directory mutant-proof \
	    MUTANT=killed_031_has_first MUTANT_OUT=$(CHECKS)/cases/mutant_proof,FAIL killed_031_has_first: different)
	$(call expect_failure,mutant_proof_ready,$(MAKE) --no-print-directory mutant-proof \
	    MUTANT=killed_010_ready MUTANT_OUT=$(CHECKS)/cases/mutant_proof_ready,FAIL killed_010_ready: different)
	$(call expect_failure,mutant_proof_record,$(MAKE) --no-print-directory mutant-proof \
	    MUTANT=killed_rec_valid_early \
	    MUTANT_OUT=$(CHECKS)/cases/mutant_proof_record,FAIL killed_rec_valid_early: different)

# =============================================================================
# Integration notes: figures read from the final views and a sign-off run
# =============================================================================

.PHONY: integration-figures test-integration-figures

INTEGRATION_DOC  ?= doc/integration.rst
INTEGRATION_RUN  ?= $(SIGNOFF_OUT)
INTEGRATION_LIBS  = $(foreach corner,slow typ fast,$(VIEWS)/fast_decoder_$(corner).lib)
FIGURE_TIMEOUT   := timeout 900

# Rewrites the generated tables of the notes, which are then committed.
integration-figures:
	$(FIGURE_TIMEOUT) $(PYTHON) scripts/liberty_figures.py $(INTEGRATION_LIBS) --doc $(INTEGRATION_DOC)
	$(FIGURE_TIMEOUT) $(PYTHON) scripts/pin_table.py $(FINAL_DEF) --doc $(INTEGRATION_DOC)
	$(FIGURE_TIMEOUT) $(PYTHON) scripts/bump_currents.py --run $(INTEGRATION_RUN) --doc $(INTEGRATION_DOC)

test-integration-figures:
	$(call expect_failure,liberty_figures,$(FIGURE_TIMEOUT) $(PYTHON) scripts/liberty_figures.py \
	    tests/cases/liberty_truncated.lib,liberty_truncated.lib:43: cannot parse)
	$(call expect_failure,pin_table,$(FIGURE_TIMEOUT) $(PYTHON) scripts/pin_table.py \
	    tests/cases/pin_table_unparsed.def,unparsed shape of egr_tvalid)
	$(call expect_failure,bump_currents,$(FIGURE_TIMEOUT) $(PYTHON) scripts/bump_currents.py \
	    --run tests/cases/bump_currents_short,the load is 2.000 mA)

# =============================================================================
# Hand-off views: abstract against the DEF, Liberty model against flat
# =============================================================================

.PHONY: check-handoff handoff-abstract handoff-model handoff-model-session handoff-sdc \
        test-check-handoff

HANDOFF_CHECKS := $(BUILD)/handoff_checks
HANDOFF_WALL_S := 900
TECH_LEF        = $(call flow_setting,$$tech_lef)

# Each view is checked once, on the copy in the hand-off folder.
check-handoff: handoff
	@status=0; \
	$(MAKE) --no-print-directory handoff-abstract || status=1; \
	$(MAKE) --no-print-directory handoff-sdc || status=1; \
	$(MAKE) --no-print-directory handoff-model || status=1; \
	if [ $$status -eq 0 ]; then echo "hand-off views checked"; else echo "hand-off views FAILED"; fi; exit $$status

# -----------------------------------------------------------------------------
# LEF abstract: pins, sides, layers and obstructions against the final DEF
# -----------------------------------------------------------------------------

ABSTRACT_LEF ?= $(HANDOFF)/fast_decoder.lef
ABSTRACT_OUT ?= $(HANDOFF_CHECKS)/abstract.txt
check_abstract = timeout $(HANDOFF_WALL_S) $(PYTHON) scripts/check_abstract.py --lef $(1) \
    --def $(HANDOFF)/fast_decoder.def --tech-lef $(TECH_LEF) --cell-lef $(CELL_LEFS) $(MACRO_LEFS)

handoff-abstract:
	@mkdir -p $(dir $(ABSTRACT_OUT))
	@$(call check_abstract,$(ABSTRACT_LEF)) > $(ABSTRACT_OUT) 2>&1; status=$$?; cat $(ABSTRACT_OUT); exit $$status

# -----------------------------------------------------------------------------
# Constraints: each mode's file read on its own with the final netlist
# -----------------------------------------------------------------------------

# A name that matches nothing, or any other warning of the timer, fails.
handoff-sdc:
	@rm -rf $(HANDOFF_CHECKS)/sdc
	@status=0; for mode in func shift; do \
	    $(MAKE) --no-print-directory handoff-model-session MODEL_SESSION=flat MODEL_CORNER=SS \
	        MODEL_SDC=$(HANDOFF)/fast_decoder_$$mode.sdc MODEL_OUT=$(HANDOFF_CHECKS)/sdc MODEL_NAME=$$mode \
	        || status=1; \
	    if grep -h "WARNING STA\|ERROR" $(HANDOFF_CHECKS)/sdc/$${mode}_SS.log; then status=1; fi; \
	done; \
	if [ $$status -eq 0 ]; then echo "PASS sdc: func and shift read with the final netlist, no warning"; \
	else echo "FAIL sdc: see $(HANDOFF_CHECKS)/sdc"; fi; exit $$status

# -----------------------------------------------------------------------------
# Liberty model against flat timing, one corner a session
# -----------------------------------------------------------------------------

# A wrapper top holds the block as one cell of its model, with the block's
# func constraints; the flat run reads the final netlist and SPEF with the
# same file. Inputs agree within 0.1 ps and outputs within 1 ps (runs/r19):
# the remainder is the tables' interpolation between load points, their
# 0.01 ps rounding and one derate on a whole arc where the flat run
# derates each stage. 3 ps is a few times that, and far below a wrong
# corner or a shifted arc. Outputs are compared without the CRPR credit
# that the flat run takes against the reference pin inside the block,
# which no top can have. The reset and scan ports are bounded by
# set_max_delay -ignore_clock_latency, which the model cannot carry (its
# arcs hold the clock tree), so they are listed and not judged.
MODEL_CORNERS   ?= SS FF
MODEL_TOLERANCE ?= 3
MODEL_UNJUDGED  := resets scan
MODEL_OUT       ?= $(HANDOFF_CHECKS)/model
MODEL_LIBERTY   ?=
MODEL_SDC       ?= $(HANDOFF)/fast_decoder_func.sdc
MODEL_NAME      ?= $(MODEL_SESSION)
MODEL_VIEW_SS   := slow
MODEL_VIEW_FF   := fast

# A block timed faster than its port budgets leave room for can read well
# flat and fail at the top, so a view set may also be held to no negative
# slack of the model.
MODEL_NO_NEGATIVE ?=

handoff-model:
	@rm -rf $(MODEL_OUT)
	@mkdir -p $(MODEL_OUT)
	@status=0; for corner in $(MODEL_CORNERS); do \
	    for session in flat model; do \
	        $(MAKE) --no-print-directory handoff-model-session MODEL_SESSION=$$session MODEL_CORNER=$$corner \
	            || status=1; \
	    done; \
	done; \
	$(PYTHON) scripts/compare_model.py --tolerance $(MODEL_TOLERANCE) --unjudged $(MODEL_UNJUDGED) \
	    $(if $(MODEL_NO_NEGATIVE),--no-negative) \
	    $(foreach corner,$(MODEL_CORNERS),--corner $(corner) $(MODEL_OUT)/flat_$(corner).txt \
	    $(MODEL_OUT)/model_$(corner).txt) --out $(MODEL_OUT)/comparison.txt || status=1; exit $$status

# The session ends after HANDOFF_WALL_S seconds: timeout closes its environment.
handoff-model-session:
	@mkdir -p $(MODEL_OUT)
	$(call run_session,flow/model_check.tcl,$(MODEL_OUT)/$(MODEL_NAME)_$(MODEL_CORNER).log,\
	    CHECK_VIEW=$(MODEL_SESSION) CHECK_CORNER=$(MODEL_CORNER) CHECK_NETLIST=$(HANDOFF)/fast_decoder.v \
	    CHECK_SDC=$(MODEL_SDC) CHECK_SPEF=$(HANDOFF)/fast_decoder_$(MODEL_VIEW_$(MODEL_CORNER)).spef \
	    CHECK_LIBERTY=$(or $(MODEL_LIBERTY),$(HANDOFF)/fast_decoder_$(MODEL_VIEW_$(MODEL_CORNER)).lib) \
	    CHECK_LEF=$(HANDOFF)/fast_decoder.lef CHECK_FLAT=$(MODEL_OUT)/flat_$(MODEL_CORNER).txt \
	    CHECK_REPORT=$(MODEL_OUT)/$(MODEL_NAME)_$(MODEL_CORNER).txt timeout $(HANDOFF_WALL_S))

# -----------------------------------------------------------------------------
# Bad views
# -----------------------------------------------------------------------------

# Each bad view is made from the hand-off's own: a pin mirrored onto the
# other edge, the M5 obstruction taken out, a file cut short, and the
# clock-to-output arc of the egress port on the worst flat path at SS
# shifted by 50 ps. The logs stay in build/handoff_checks/cases.
HANDOFF_BAD := $(HANDOFF_CHECKS)/bad
test-check-handoff: CHECKS := $(HANDOFF_CHECKS)
test-check-handoff: handoff
	@rm -rf $(HANDOFF_BAD)
	@mkdir -p $(HANDOFF_BAD)
	$(PYTHON) tests/cases/handoff_abstract_damage.py --lef $(HANDOFF)/fast_decoder.lef \
	    --out $(HANDOFF_BAD)/pin_side.lef --move-pin egr_tvalid
	$(PYTHON) tests/cases/handoff_abstract_damage.py --lef $(HANDOFF)/fast_decoder.lef \
	    --out $(HANDOFF_BAD)/obstruction.lef --drop-obstruction M5
	head -c 50000 $(HANDOFF)/fast_decoder.lef > $(HANDOFF_BAD)/cut.lef
	head -c 200000 $(HANDOFF)/fast_decoder_slow.lib > $(HANDOFF_BAD)/cut.lib
	$(call expect_failure,handoff_pin_side,$(call check_abstract,$(HANDOFF_BAD)/pin_side.lef),FAIL pin side: .*egr_tvalid west for east)
	$(call expect_failure,handoff_obstruction,$(call check_abstract,$(HANDOFF_BAD)/obstruction.lef),not covered: M5)
	$(call expect_failure,handoff_abstract_missing,$(call check_abstract,$(HANDOFF_BAD)/none.lef),FAIL input: missing)
	$(call expect_failure,handoff_abstract_cut,$(call check_abstract,$(HANDOFF_BAD)/cut.lef),no complete MACRO)
	$(MAKE) --no-print-directory handoff-model-session MODEL_SESSION=flat MODEL_CORNER=SS MODEL_OUT=$(HANDOFF_BAD)
	$(PYTHON) tests/cases/handoff_liberty_shift.py --lib $(HANDOFF)/fast_decoder_slow.lib \
	    --out $(HANDOFF_BAD)/shifted.lib --flat $(HANDOFF_BAD)/flat_SS.txt --group egress --shift 50
	$(call expect_failure,handoff_liberty_shift,$(MAKE) --no-print-directory handoff-model MODEL_CORNERS=SS \
	    MODEL_LIBERTY=$(HANDOFF_BAD)/shifted.lib MODEL_OUT=$(CHECKS)/cases/handoff_liberty_shift,FAIL SS port egr_)
	$(call expect_failure,handoff_liberty_missing,$(MAKE) --no-print-directory handoff-model MODEL_CORNERS=SS \
	    MODEL_LIBERTY=$(HANDOFF_BAD)/none.lib MODEL_OUT=$(CHECKS)/cases/handoff_liberty_missing,missing input)
	$(call expect_failure,handoff_liberty_cut,$(MAKE) --no-print-directory handoff-model MODEL_CORNERS=SS \
	    MODEL_LIBERTY=$(HANDOFF_BAD)/cut.lib MODEL_OUT=$(CHECKS)/cases/handoff_liberty_cut,FAIL SS: .*incomplete\|FAIL SS: missing)

# The egress arc shifted by more than the model's slack at SS, compared
# with a tolerance wide enough that only the sign of the slack can fail.
# Its files have a folder of their own, since make -j may make the other
# bad views at the same time.
HANDOFF_NEGATIVE := $(HANDOFF_CHECKS)/negative
.PHONY: test-check-handoff-negative
test-check-handoff-negative: CHECKS := $(HANDOFF_CHECKS)
test-check-handoff-negative: handoff
	@rm -rf $(HANDOFF_NEGATIVE)
	@mkdir -p $(HANDOFF_NEGATIVE)
	$(MAKE) --no-print-directory handoff-model-session MODEL_SESSION=flat MODEL_CORNER=SS MODEL_OUT=$(HANDOFF_NEGATIVE)
	$(PYTHON) tests/cases/handoff_liberty_shift.py --lib $(HANDOFF)/fast_decoder_slow.lib \
	    --out $(HANDOFF_NEGATIVE)/late.lib --flat $(HANDOFF_NEGATIVE)/flat_SS.txt --group egress --shift 200
	$(call expect_failure,handoff_liberty_negative,$(MAKE) --no-print-directory handoff-model MODEL_CORNERS=SS \
	    MODEL_NO_NEGATIVE=1 MODEL_TOLERANCE=1000 MODEL_LIBERTY=$(HANDOFF_NEGATIVE)/late.lib \
	    MODEL_OUT=$(CHECKS)/cases/handoff_liberty_negative,FAIL SS egress setup: model slack .* is negative)

# =============================================================================
# Sign-off: final layout, the sign-off run and the own checks
# =============================================================================

# Every step runs, whatever an earlier one gave, so that the figures are
# all renewed; a failed step leaves a line in build/checks/signoff.failed.
# The sign-off run stands on a line of its own, without a sub-make, so that
# make -n only prints it. It writes its figures to runs/signoff.csv
# (--record), which is committed after a run that moves them; the record
# check compares later runs with that file. SIGNOFF_RECORD= leaves it out.
SIGNOFF_FAILED := $(CHECKS)/signoff.failed
SIGNOFF_RECORD ?= --record

signoff-release: final views $(MACRO_LIBERTY) $(MACRO_ABSTRACT)
	@mkdir -p $(CHECKS)
	@rm -f $(SIGNOFF_FAILED)
	-$(SIGNOFF_TOOL) run $(SIGNOFF_TOML) $(SIGNOFF_RECORD) -j $(CHECK_THREADS) --out $(SIGNOFF_OUT) \
	    || echo "sign-off run" >> $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory equiv-final || echo "equivalence of the final netlist" >> $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory checks CHECK_NETLIST=$(FINAL_NETLIST) CHECK_DEF=$(FINAL_DEF) \
	    CHECK_DATABASE=$(FINAL_DEF) CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	    CHECK_SIGNOFF=$(SIGNOFF_OUT) || echo "own checks" >> $(SIGNOFF_FAILED)
	-$(MAKE) --no-print-directory handoff check-handoff test-check-handoff CHECK_SIGNOFF=$(SIGNOFF_OUT) \
	    || echo "hand-off and its view checks" >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

# =============================================================================
# CI
# =============================================================================

CI    := $(BUILD)/ci
comma := ,

# Each step logs to build/ci and records pass or fail, so every step runs
# and the summary counts them. Four streams run side by side: the sign-off
# run (mutants take most of the time), the early sign-off of the placed
# design (most of the rest), the short steps, and the ECO's bench and tests
# (eco.mk).
# $(call ci_step,NAME,COMMAND)
define ci_step
	@mkdir -p $(CI)
	@if $(2) > $(CI)/$(1).log 2>&1; then echo pass > $(CI)/$(1).status; echo "ci $(1): pass"; \
	else echo fail > $(CI)/$(1).status; echo "ci $(1): FAIL"; tail -n 15 $(CI)/$(1).log; fi
endef

ci-step-signoff: $(MACRO_LIBERTY)
	$(call ci_step,signoff,$(SIGNOFF_TOOL) run $(SIGNOFF_TOML) \
	    --only lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage \
	    -j $(CHECK_THREADS) --out $(BUILD)/signoff/ci)

ci-step-model:
	$(call ci_step,model,$(PYTHON) tests/test_fast_model.py)

ci-step-vectors: ci-step-model
	$(call ci_step,vectors,$(MAKE) --no-print-directory check-vectors)

ci-step-flow: ci-step-vectors
	$(call ci_step,flow,$(MAKE) --no-print-directory ci-flow THREADS=$(CHECK_THREADS))

ci-step-early: ci-step-flow $(MACRO_LIBERTY)
	$(call ci_step,early,$(SIGNOFF_TOOL) run $(SIGNOFF_TOML) --early $(FLOW)/place.def \
	    -j $(CHECK_THREADS) --out $(BUILD)/signoff/ci_early)

ci-step-floorplan: ci-step-flow
	$(call ci_step,floorplan,$(MAKE) --no-print-directory check-floorplan)

ci-step-floorplan-bad: ci-step-floorplan
	$(call ci_step,floorplan-bad,$(MAKE) --no-print-directory test-check-floorplan)

ci-step-equiv: ci-step-floorplan-bad
	$(call ci_step,equiv,$(MAKE) --no-print-directory equiv-place)

# The three proofs take about seven minutes, most of it the re-seed one.
ci-step-mutant-proofs: ci-step-equiv
	$(call ci_step,mutant-proofs,$(MAKE) --no-print-directory mutant-proofs MUTANT_OUT=$(CI)/mutants)

ci-step-mutant-bad: ci-step-mutant-proofs
	$(call ci_step,mutant-bad,$(MAKE) --no-print-directory test-mutant-proofs)

# The own scripts that need no layout, each on its bad input
ci-step-scripts-bad: ci-step-mutant-bad $(MACRO_ABSTRACT)
	$(call ci_step,scripts-bad,$(MAKE) --no-print-directory test-check-ir-map test-early-ir \
	    test-cell-kinds test-power-by-unit test-integration-figures)

CI_STEPS := signoff eco-signoff eco-tests grade-signoff 4lane-signoff 4lane-tests model vectors flow floorplan floorplan-bad equiv mutant-proofs \
            mutant-bad scripts-bad early

ci:
	@rm -rf $(CI)
	@$(MAKE) --no-print-directory -j 4 ci-step-signoff ci-step-early ci-step-scripts-bad ci-step-eco-tests \
	    ci-step-grade-signoff ci-step-4lane-tests
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	    if [ "$$(cat $(CI)/$$step.status 2>/dev/null)" = pass ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "failed: $$step (log $(CI)/$$step.log)"; fi; \
	done; echo "ci: $$passed passed, $$failed failed"; [ $$failed -eq 0 ]
