# =============================================================================
# eco.mk : release 1.1, the POISON_COUNT ECO on the release database
# =============================================================================

.PHONY: eco-sources eco-vectors eco-synth

ECO       := $(BUILD)/eco
ECO_SRC   := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_FLOW  := $(ECO)/flow

# Patches in the order they apply, each to the copy under build/eco/src.
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_COPIED  := rtl ref tb

# =============================================================================
# Patched sources
# =============================================================================

ECO_SOURCE_INPUTS := $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv ref/*.py tb/*.sv tb/*.txt))

$(ECO)/stamps/sources.sum: FORCE
	$(call stamp,$(ECO_SOURCE_INPUTS),$(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO)/stamps/sources.sum
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	@rm -rf $(ECO_SRC)/tb/vectors
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

eco-sources: $(ECO_SRC)/patched

ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

# =============================================================================
# Synthesis of the patched RTL
# =============================================================================

$(ECO)/stamps/synth.sum: $(ECO_SRC)/patched FORCE
	$(call stamp,$(ECO_RTL) $(CONSTRAINTS) $(FLOW_COMMON) tools/synth.tcl tools/tools.mk,LANES=$(LANES) $(SYNTH_VERSION))

$(ECO_SYNTH)/synth.v: SYNTH_DIR = $(ECO_SYNTH)
$(ECO_SYNTH)/synth.v: RTL = $(ECO_RTL)
$(ECO_SYNTH)/synth.v: $(ECO)/stamps/synth.sum
	$(run_synthesis)

eco-synth: $(ECO_SYNTH)/synth.v

include eco_checks.mk

# =============================================================================
# Cone transfer, placement, clock, scan and routing on the release database
# =============================================================================

include tools/eco.mk

RELEASE_DB := $(FINAL)/fast_decoder.odb
ECO_CONES  := $(ECO)/cones

$(ECO)/stamps/cones.sum: $(SYNTH_DIR)/synth.v $(ECO_SYNTH)/synth.v FORCE
	$(call stamp,$(SYNTH_DIR)/synth.v $(ECO_SYNTH)/synth.v $(MACRO_LEFS) scripts/eco_cones.py \
	    tools/eqcheck/eco_registers.py tools/eco.mk,$(SYNTH_VERSION))

$(ECO_CONES)/cones.tsv: $(ECO)/stamps/cones.sum
	@rm -rf $(ECO_CONES)
	$(call find_eco_cones,$(SYNTH_DIR)/synth.v,$(ECO_SYNTH)/synth.v,$(ECO_CONES))

ECO_LAYOUT_INPUTS := $(RELEASE_DB) $(ECO_CONES)/cones.tsv $(LAYOUT_COMMON) flow/eco_layout.tcl

ECO_FINAL     := $(ECO_FLOW)/final
ECO_FINAL_DEF := $(ECO_FINAL)/fast_decoder.def
ECO_FINAL_GDS := $(ECO_FINAL)/fast_decoder.gds

# The ECO's hand-off runs the release's rules with FLOW set to this folder,
# where they name the same files as the stages below. That sub-make takes
# the final views as built and reads the release's rules alone, so that no
# file has two.
ifneq ($(FLOW),$(ECO_FLOW))

$(ECO_FLOW)/stamps/layout.sum: $(FINAL_DEF) $(ECO_CONES)/cones.tsv FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(LAYOUT_VERSION))

$(ECO_FLOW)/fill.odb: $(ECO_FLOW)/stamps/layout.sum
	$(call run_eco_layout,flow/eco_layout.tcl,$(ECO_FLOW)/eco_layout.log,\
	    ECO_START=$(RELEASE_DB) ECO_CONES=$(ECO_CONES)/cones.tsv)

# Timing repair in func and shift, as in the release flow
$(ECO_FLOW)/stamps/eco.sum: $(ECO_FLOW)/fill.odb FORCE
	$(call stamp,$(ECO_FLOW)/fill.odb $(LAYOUT_COMMON) flow/eco.tcl,$(LAYOUT_VERSION))

$(ECO_FLOW)/eco.odb: $(ECO_FLOW)/stamps/eco.sum
	$(call run_eco_layout,flow/eco.tcl,$(ECO_FLOW)/eco_func.log,$(CORNERS_ALL) ECO_MODE=func)
	$(call run_eco_layout,flow/eco.tcl,$(ECO_FLOW)/eco_shift.log,$(CORNERS_ALL) ECO_MODE=shift)

$(ECO_FLOW)/stamps/final.sum: $(ECO_FLOW)/eco.odb FORCE
	$(call stamp,$(ECO_FLOW)/eco.odb $(LAYOUT_COMMON) flow/final.tcl,$(LAYOUT_VERSION))

$(ECO_FINAL_DEF): $(ECO_FLOW)/stamps/final.sum
	$(call run_eco_layout,flow/final.tcl,$(ECO_FLOW)/final.log,$(CORNERS_ALL))

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) scripts/def_to_gds.py
	$(GDS_PYTHON) scripts/def_to_gds.py --def $< --lyt $(KIT_LYT) \
	    $(addprefix --lef ,$(abspath $(KIT_LEFS))) $(addprefix --cells ,$(KIT_GDS)) \
	    --allow-empty 'fake.*' --out $@ > $(@:.gds=_gds.log) 2>&1 \
	    || { tail -n 30 $(@:.gds=_gds.log); exit 1; }

endif

.PHONY: eco-cones eco-layout eco-final
eco-cones: $(ECO_CONES)/cones.tsv
eco-layout: $(ECO_FLOW)/fill.odb
eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)

# =============================================================================
# Sign-off of the ECO: the sign-off run, equivalence, own checks, hand-off
# =============================================================================

.PHONY: signoff-eco eco-equiv-final eco-checks eco-handoff ci-step-eco-signoff ci-step-eco-tests

ECO_SIGNOFF_TOML := signoff/fast_decoder_eco.toml
ECO_SIGNOFF_OUT  := $(BUILD)/signoff/fast_decoder_eco
ECO_OWN          := $(ECO)/checks
ECO_FAILED       := $(ECO_OWN)/signoff.failed

eco-equiv-final:
	$(call run_eco_equivalence,$(ECO_FINAL)/fast_decoder.v,$(EQUIV)/eco_final)

# The release's own checks, pointed at the ECO's final views, its sign-off
# run and the chain lengths that the ECO's stitch printed; the reset check
# simulates the patched RTL and the ECO's final netlist.
ECO_CHECK_VARIABLES := CHECKS=$(ECO_OWN) CHECK_NETLIST=$(ECO_FINAL)/fast_decoder.v CHECK_DEF=$(ECO_FINAL_DEF) \
    CHECK_DATABASE=$(ECO_FINAL_DEF) CHECK_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics CHECK_SIGNOFF=$(ECO_SIGNOFF_OUT) \
    STITCH_LOG=$(ECO_FLOW)/eco_layout.log SIGNOFF_TOML=$(ECO_SIGNOFF_TOML)
ECO_LAYOUT_CHECKS := scan-shift vt-mix utilisation clock-skew ir-map

eco-checks: $(CHECKS)/cell_models.v
	@status=0; for check in $(ECO_LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory check-$$check $(ECO_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-check-reset-x ECO_RESET_X_OUT=$(ECO_OWN)/reset_x || status=1; \
	$(MAKE) --no-print-directory eco-check-reset-x-netlist ECO_RESET_X_OUT=$(ECO_OWN)/reset_x || status=1; \
	$(MAKE) --no-print-directory figures $(ECO_CHECK_VARIABLES); \
	{ cat $(ECO_OWN)/reset_x_netlist/figure.txt 2>/dev/null \
	    || echo "fast_decoder_eco_reset_x_netlist FAIL not run"; } | tee -a $(ECO_OWN)/figures.txt; \
	exit $$status

# The release's hand-off rules, on the ECO's folder. The final views are
# taken as built, so that nothing of the release flow runs there.
ECO_HANDOFF_VARIABLES := FLOW=$(ECO_FLOW) HANDOFF_CHECKS=$(ECO)/handoff_checks CHECKS=$(ECO_OWN) \
    CHECK_SIGNOFF=$(ECO_SIGNOFF_OUT) SIGNOFF_TOML=$(ECO_SIGNOFF_TOML) -o $(ECO_FINAL_DEF) -o $(ECO_FINAL_GDS)

eco-handoff:
	$(MAKE) --no-print-directory handoff check-handoff test-check-handoff $(ECO_HANDOFF_VARIABLES)

# Every step runs, whatever an earlier one gave, as in the release's
# sign-off; the figures of both runs go to runs/signoff.csv under their
# configuration's name.
signoff-eco: eco-final eco-vectors $(MACRO_LIBERTY) $(MACRO_ABSTRACT)
	@mkdir -p $(ECO_OWN)
	@rm -f $(ECO_FAILED)
	-$(SIGNOFF_TOOL) run $(ECO_SIGNOFF_TOML) $(SIGNOFF_RECORD) -j $(CHECK_THREADS) --out $(ECO_SIGNOFF_OUT) \
	    || echo "ECO sign-off run" >> $(ECO_FAILED)
	-$(MAKE) --no-print-directory eco-equiv-final || echo "equivalence of the ECO's final netlist" >> $(ECO_FAILED)
	-$(MAKE) --no-print-directory eco-checks || echo "own checks of the ECO layout" >> $(ECO_FAILED)
	-$(MAKE) --no-print-directory eco-handoff || echo "ECO hand-off and its view checks" >> $(ECO_FAILED)
	@if [ -s $(ECO_FAILED) ]; then echo "failed:"; cat $(ECO_FAILED); exit 1; fi

# Release 1.0's sign-off beside the layouts of releases 1.1 and 1.2 and the
# derivative and then the derivative's sign-off; then releases 1.1 and 1.2
# side by side, so that at most two sign-off runs share the memory. The
# files that both sides read are made first.
.PHONY: signoff-layouts

# Release 1.0's own make re-reads its stage stamps at the same time, so this
# side takes its synthesis and final layout as built.
signoff-layouts:
	@status=0; \
	$(MAKE) --no-print-directory -o $(SYNTH_DIR)/synth.v -o $(FINAL_DEF) eco-final grade-final 4lane-final \
	    || status=1; \
	$(MAKE) --no-print-directory signoff-4lane || status=1; \
	exit $$status

signoff:
	@status=0; \
	$(MAKE) --no-print-directory final $(MACRO_LIBERTY) $(MACRO_ABSTRACT) $(CHECKS)/cell_models.v || status=1; \
	$(MAKE) --no-print-directory -j 2 signoff-release signoff-layouts || status=1; \
	$(MAKE) --no-print-directory -j 2 signoff-eco signoff-grade || status=1; \
	exit $$status

# =============================================================================
# CI
# =============================================================================

ci-step-eco-signoff: eco-vectors $(MACRO_LIBERTY)
	$(call ci_step,eco-signoff,$(SIGNOFF_TOOL) run $(ECO_SIGNOFF_TOML) \
	    --only lock$(comma)design$(comma)bench -j $(CHECK_THREADS) --out $(BUILD)/signoff/ci_eco)

# The patched model's test, the vector check, the wrap unit test and the
# reset check on the patched RTL, with their bad inputs
ci-step-eco-tests: ci-step-eco-signoff
	$(call ci_step,eco-tests,$(MAKE) --no-print-directory eco-tests)

# =============================================================================
# Picture of the ECO layout
# =============================================================================

.PHONY: eco-picture

ECO_PICTURE_RUN ?= r25

# Not read in the ECO's hand-off, like the stages
ifneq ($(FLOW),$(ECO_FLOW))

$(ECO_FLOW)/stamps/picture.sum: $(ECO_FINAL_DEF) FORCE
	$(call stamp,$(ECO_FINAL_DEF) $(FINAL_DEF) $(ECO_CONES)/cones.tsv scripts/eco_picture.py \
	    scripts/floorplan_picture.py,ECO_PICTURE_RUN=$(ECO_PICTURE_RUN))

runs/eco_layout.png: $(ECO_FLOW)/stamps/picture.sum
	$(PYTHON) scripts/eco_picture.py --def $(ECO_FINAL_DEF) --start $(FINAL_DEF) --cones $(ECO_CONES)/cones.tsv \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --run $(ECO_PICTURE_RUN) --out $@

endif

eco-picture: runs/eco_layout.png

# make builds the ECO with release 1.0.
all: eco-final eco-picture

# =============================================================================
# Cells that the frozen check of the ECO lets differ
# =============================================================================

# Rewrites the committed list after a change of the patch or the ECO stage;
# the sign-off run fails on a name the layout lacks and on a change the
# list leaves out.
.PHONY: eco-frozen

eco-frozen: $(ECO_FLOW)/fill.odb
	$(PYTHON) scripts/eco_frozen.py --removed $(ECO_FLOW)/reports/eco_removed.txt --cones $(ECO_CONES)/cones.tsv \
	    --out signoff/fast_decoder_eco.frozen.toml
