# =============================================================================
# derivative.mk : release 1.3, the four-lane derivative fast_decoder_4lane
# =============================================================================
#
# Release 1.1's RTL built at LANES = 4 on an outline of its own, with spare
# cells. The release's stages run unchanged in build/4lane/flow, on the
# derivative's patched copy of the sources and its settings file
# (flow/settings_4lane.tcl), through a sub-make of this Makefile.

.PHONY: 4lane-sources 4lane-rtl 4lane-synth 4lane-floorplan 4lane-spares 4lane-place 4lane-cts \
        4lane-global-route 4lane-route 4lane-fill 4lane-eco 4lane-final 4lane-views 4lane-early-ir \
        4lane-check-place 4lane-check-floorplan

DERIV       := $(BUILD)/4lane
DERIV_SRC   := $(DERIV)/src
DERIV_FLOW  := $(DERIV)/flow
DERIV_LANES := 4

# Patches in the order they apply, each to the copy under build/4lane/src:
# release 1.1's, then the derivative's. The RTL and the bench are copied
# apart, so that a bench change leaves synthesis alone.
DERIV_RTL_PATCHES   := eco/rtl.patch derivative/rtl.patch
DERIV_BENCH_PATCHES := eco/model.patch eco/tb.patch derivative/model.patch derivative/tb.patch

# =============================================================================
# Patched sources
# =============================================================================

$(DERIV)/stamps/rtl.sum: FORCE
	$(call stamp,$(DERIV_RTL_PATCHES) $(RTL),$(DERIV_RTL_PATCHES))

$(DERIV_SRC)/rtl/patched: $(DERIV)/stamps/rtl.sum
	@rm -rf $(DERIV_SRC)/rtl
	@mkdir -p $(DERIV_SRC)
	cp -r rtl $(DERIV_SRC)/
	@for patch in $(DERIV_RTL_PATCHES); do \
	    patch -p1 -s -d $(DERIV_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

DERIV_BENCH_INPUTS := $(DERIV_BENCH_PATCHES) $(sort $(wildcard ref/*.py tb/*.sv tb/*.txt))

$(DERIV)/stamps/bench.sum: FORCE
	$(call stamp,$(DERIV_BENCH_INPUTS),$(DERIV_BENCH_PATCHES))

$(DERIV_SRC)/bench.patched: $(DERIV)/stamps/bench.sum
	@rm -rf $(DERIV_SRC)/ref $(DERIV_SRC)/tb
	@mkdir -p $(DERIV_SRC)
	cp -r ref tb $(DERIV_SRC)/
	@rm -rf $(DERIV_SRC)/tb/vectors
	@for patch in $(DERIV_BENCH_PATCHES); do \
	    patch -p1 -s -d $(DERIV_SRC) --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

4lane-rtl: $(DERIV_SRC)/rtl/patched
4lane-sources: $(DERIV_SRC)/rtl/patched $(DERIV_SRC)/bench.patched

DERIV_RTL = $(sort $(wildcard $(DERIV_SRC)/rtl/*.sv))

# =============================================================================
# The release's stages in the derivative's folder
# =============================================================================

# The sub-make takes the release's rules with the derivative's folder,
# sources, lane count and settings; its placement starts from the spare
# cells' stage, and the tree's stage also places the spare flops.
DERIV_SETTINGS  := flow/settings_4lane.tcl
DERIV_VARIABLES  = FLOW=$(DERIV_FLOW) LANES=$(DERIV_LANES) RTL="$(DERIV_RTL)" FLOW_SETTINGS=$(DERIV_SETTINGS) \
                   PLACE_START=spares CTS_EXTRA_INPUTS=flow/spares_clock.tcl
DERIV_MAKE       = $(MAKE) --no-print-directory $(DERIV_VARIABLES)

DERIV_STAGES := synth floorplan spares place cts global-route route fill eco views early-ir clock-tree \
                check-place check-floorplan

$(addprefix 4lane-,$(DERIV_STAGES)): 4lane-%: $(DERIV_SRC)/rtl/patched
	$(DERIV_MAKE) $*

DERIV_FINAL     := $(DERIV_FLOW)/final
DERIV_FINAL_DEF := $(DERIV_FINAL)/fast_decoder.def
DERIV_FINAL_GDS := $(DERIV_FINAL)/fast_decoder.gds

# The sub-make builds these with the release's rules.
ifneq ($(FLOW),$(DERIV_FLOW))
$(DERIV_FINAL_DEF) $(DERIV_FINAL_GDS): 4lane-final ;
endif

4lane-final: $(DERIV_SRC)/rtl/patched
	$(DERIV_MAKE) final

# =============================================================================
# Sign-off: the sign-off run, equivalence, own checks and hand-off
# =============================================================================

.PHONY: signoff-4lane 4lane-equiv-final 4lane-checks

include tools/derivative.mk

DERIV_DESIGN       := derivative/design.json
DERIV_SIGNOFF_TOML := signoff/fast_decoder_4lane.toml
DERIV_SIGNOFF_OUT  := $(BUILD)/signoff/fast_decoder_4lane
DERIV_OWN          := $(DERIV)/checks
DERIV_FAILED       := $(DERIV_OWN)/signoff.failed

4lane-equiv-final:
	$(call run_derivative_equivalence,$(DERIV_FINAL)/fast_decoder.v,$(EQUIV)/4lane_final)

# The release's own checks on the derivative's final views and sign-off
# run, its chains as its placement stitched them. The reset check simulates
# the derivative's RTL and final netlist under its patched reset bench, and
# the spare grid check reads the final DEF. Every figure takes the
# derivative's name.
DERIV_CHECK_VARIABLES := CHECKS=$(DERIV_OWN) CHECK_NETLIST=$(DERIV_FINAL)/fast_decoder.v \
    CHECK_DEF=$(DERIV_FINAL_DEF) CHECK_DATABASE=$(DERIV_FINAL_DEF) CHECK_SPEF_DIR=$(DERIV_SIGNOFF_OUT)/parasitics \
    CHECK_SIGNOFF=$(DERIV_SIGNOFF_OUT) STITCH_LOG=$(DERIV_FLOW)/place.log SIGNOFF_TOML=$(DERIV_SIGNOFF_TOML) \
    FLOW_SETTINGS=$(DERIV_SETTINGS)
DERIV_LAYOUT_CHECKS := scan-shift vt-mix utilisation clock-skew ir-map
DERIV_FIGURES := $(DERIV_OWN)/figures.txt

DERIV_RESET_X_BENCH := $(DERIV_SRC)/tb/reset_x_tb.sv
DERIV_RESET_X_LIST  := $(PYTHON) scripts/reset_x.py list --design $(DERIV_DESIGN) --bench $(DERIV_RESET_X_BENCH)

# $(call derivative_reset_x,OUT,OPTIONS,FIGURE NAME)
define derivative_reset_x
	@rm -rf $(1)
	$(DERIV_RESET_X_LIST) --out $(1) $(2)
	$(call run_simulation,$(1)/files.f,reset_x_tb,$(1)/sim.log,+period_ns=1.0)
	$(PYTHON) scripts/reset_x.py judge --log $(1)/sim.log --figure $(1)/figure.txt --name $(strip $(3)) \
	    --bench $(DERIV_RESET_X_BENCH)
endef

.PHONY: 4lane-check-reset-x 4lane-check-reset-x-netlist

4lane-check-reset-x: 4lane-sources
	$(call derivative_reset_x,$(DERIV_OWN)/reset_x,,fast_decoder_4lane_reset_x)

4lane-check-reset-x-netlist: 4lane-sources $(CHECKS)/cell_models.v
	$(call derivative_reset_x,$(DERIV_OWN)/reset_x_netlist,--netlist $(DERIV_FINAL)/fast_decoder.v \
	    --models $(CHECKS)/cell_models.v,fast_decoder_4lane_reset_x_netlist)

# Every check runs, whatever an earlier one gave; a check that left no
# figure did not run and counts as failed.
4lane-checks: $(CHECKS)/cell_models.v
	@mkdir -p $(DERIV_OWN)
	@status=0; for check in $(DERIV_LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory check-$$check $(DERIV_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) --no-print-directory 4lane-check-reset-x || status=1; \
	$(MAKE) --no-print-directory 4lane-check-reset-x-netlist || status=1; \
	$(MAKE) --no-print-directory 4lane-check-spares || status=1; \
	for check in scan_shift vt_mix utilisation clock_skew ir_map reset_x reset_x_netlist spare_grid; do \
	    if [ -s $(DERIV_OWN)/$$check/figure.txt ]; then cat $(DERIV_OWN)/$$check/figure.txt; \
	    else echo "fast_decoder_4lane_$$check FAIL not run"; status=1; fi; \
	done | sed 's/^fast_decoder_/fast_decoder_4lane_/; s/^fast_decoder_4lane_4lane_/fast_decoder_4lane_/' \
	    | tee $(DERIV_FIGURES); \
	exit $$status

# The release's hand-off rules on the derivative's folder, with the list of
# spare cells beside the final views. The Liberty models must also show no
# negative port slack, since a top times the block through them.
DERIV_SPARE_LIST := $(DERIV_FINAL)/spare_cells.txt
DERIV_HANDOFF_VARIABLES = $(DERIV_VARIABLES) HANDOFF_CHECKS=$(DERIV)/handoff_checks CHECKS=$(DERIV_OWN) \
    CHECK_SIGNOFF=$(DERIV_SIGNOFF_OUT) SIGNOFF_TOML=$(DERIV_SIGNOFF_TOML) MODEL_NO_NEGATIVE=1 \
    HANDOFF_EXTRA_FINAL=spare_cells.txt HANDOFF_EXTRA_MANIFEST=spare_cells.txt,spare-list,$(DERIV_SPARE_LIST) \
    -o $(DERIV_FINAL_DEF) -o $(DERIV_FINAL_GDS)

.PHONY: 4lane-handoff

4lane-handoff: $(DERIV_SRC)/rtl/patched
	$(MAKE) --no-print-directory 4lane-spare-list SPARE_LIST=$(DERIV_SPARE_LIST)
	$(MAKE) --no-print-directory handoff check-handoff test-check-handoff test-check-handoff-negative \
	    $(DERIV_HANDOFF_VARIABLES)

# Every step runs, whatever an earlier one gave.
signoff-4lane: 4lane-final 4lane-vectors $(MACRO_LIBERTY) $(MACRO_ABSTRACT)
	@mkdir -p $(DERIV_OWN)
	@rm -f $(DERIV_FAILED)
	-$(SIGNOFF_TOOL) run $(DERIV_SIGNOFF_TOML) $(SIGNOFF_RECORD) -j $(CHECK_THREADS) --out $(DERIV_SIGNOFF_OUT) \
	    || echo "derivative sign-off run" >> $(DERIV_FAILED)
	-$(MAKE) --no-print-directory 4lane-equiv-final || echo "equivalence of the derivative's final netlist" >> $(DERIV_FAILED)
	-$(MAKE) --no-print-directory 4lane-checks || echo "own checks of the derivative layout" >> $(DERIV_FAILED)
	-$(MAKE) --no-print-directory 4lane-handoff || echo "derivative hand-off and its view checks" >> $(DERIV_FAILED)
	@if [ -s $(DERIV_FAILED) ]; then echo "failed:"; cat $(DERIV_FAILED); exit 1; fi

# Vectors, model test and bench of the derivative
include derivative_checks.mk

# Spare cells: their check and hand-off list
include spares.mk

# =============================================================================
# CI
# =============================================================================

.PHONY: ci-step-4lane-signoff ci-step-4lane-tests

# The bench's two runs on the pending list leave the verdict open, not
# failed; any other miss fails the step.
ci-step-4lane-signoff: 4lane-vectors $(DERIV_SRC)/rtl/patched $(MACRO_LIBERTY)
	$(call ci_step,4lane-signoff,$(SIGNOFF_TOOL) run $(DERIV_SIGNOFF_TOML) \
	    --only lock$(comma)design$(comma)bench -j $(CHECK_THREADS) --out $(BUILD)/signoff/ci_4lane)

# The model test, the vector checks and the spare check's bad inputs
ci-step-4lane-tests: ci-step-4lane-signoff
	$(call ci_step,4lane-tests,$(MAKE) --no-print-directory 4lane-tests 4lane-test-check-spares)

# =============================================================================
# Picture of the derivative's layout
# =============================================================================

.PHONY: 4lane-picture

DERIV_PICTURE_RUN ?= r33

# Not read in the sub-make, like the final views' rule
ifneq ($(FLOW),$(DERIV_FLOW))

$(DERIV)/stamps/picture.sum: $(DERIV_FINAL_DEF) FORCE
	$(call stamp,$(DERIV_FINAL_DEF) $(DERIV_SETTINGS) scripts/derivative_picture.py scripts/floorplan_picture.py \
	    scripts/flow_settings.py,DERIV_PICTURE_RUN=$(DERIV_PICTURE_RUN))

runs/4lane_layout.png: $(DERIV)/stamps/picture.sum
	FLOW_SETTINGS=$(DERIV_SETTINGS) $(PYTHON) scripts/derivative_picture.py --def $(DERIV_FINAL_DEF) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --run $(DERIV_PICTURE_RUN) --out $@

endif

4lane-picture: runs/4lane_layout.png

# make builds the derivative with the releases.
all: 4lane-final 4lane-picture

# =============================================================================
# Integration notes of the derivative
# =============================================================================

.PHONY: 4lane-integration-figures

# Rewrites the generated tables of the derivative's notes from its final
# DEF, its Liberty models and its sign-off run; they are then committed.
4lane-integration-figures: $(DERIV_SRC)/rtl/patched
	$(DERIV_MAKE) integration-figures INTEGRATION_DOC=doc/integration_4lane.rst \
	    INTEGRATION_RUN=$(DERIV_SIGNOFF_OUT)
