# =============================================================================
# grade.mk : release 1.2, the 1.1 GHz grade as a timing ECO
# =============================================================================

.PHONY: grade-probe grade-layout grade-final grade-timing signoff-grade grade-equiv-final grade-checks \
        grade-handoff grade-picture ci-step-grade-signoff

GRADE      := $(BUILD)/1g1
GRADE_FLOW := $(GRADE)/flow
GRADE_SDC  := constraints/func_1g1.sdc

# Release 1.1's final database and parasitics, the grade's start
GRADE_START := $(ECO_FINAL)/fast_decoder

include tools/grade.mk

# =============================================================================
# Probe: release 1.1's layout timed as at 909 ps
# =============================================================================

# Raising core_clk's setup uncertainty by the period's difference times every
# func path as the shorter period does.
GRADE_PROBE := $(GRADE)/probe

$(GRADE_PROBE)/probe.txt: $(ECO_FINAL_DEF) flow/grade_probe.tcl $(LAYOUT_COMMON)
	@mkdir -p $(@D)
	$(call run_grade_layout,flow/grade_probe.tcl,$(GRADE_PROBE)/probe.log,LIB_CORNER=SS \
	    PROBE_DB=$(GRADE_START).odb PROBE_SPEF=$(GRADE_START)_slow.spef PROBE_REPORT=$@ PROBE_EXTRA_PS=91)

grade-probe: $(GRADE_PROBE)/probe.txt

# =============================================================================
# Timing ECO, routing of the changed nets, fill and final views
# =============================================================================

GRADE_LAYOUT_INPUTS := $(ECO_FINAL_DEF) $(LAYOUT_COMMON) $(GRADE_SDC) flow/grade_eco.tcl

GRADE_FINAL     := $(GRADE_FLOW)/final
GRADE_FINAL_DEF := $(GRADE_FINAL)/fast_decoder.def
GRADE_FINAL_GDS := $(GRADE_FINAL)/fast_decoder.gds

# The grade's hand-off runs the release's rules with FLOW set to this
# folder, where they name the same files as the stages below. That sub-make
# takes the final views as built and reads the release's rules alone, so
# that no file has two.
ifneq ($(FLOW),$(GRADE_FLOW))

$(GRADE_FLOW)/stamps/eco.sum: $(ECO_FINAL_DEF) FORCE
	$(call stamp,$(GRADE_LAYOUT_INPUTS),$(LAYOUT_VERSION))

$(GRADE_FLOW)/eco.odb: $(GRADE_FLOW)/stamps/eco.sum
	$(call run_grade_layout,flow/grade_eco.tcl,$(GRADE_FLOW)/grade_eco.log,$(CORNERS_ALL) \
	    GRADE_START=$(GRADE_START).odb GRADE_SPEF=$(GRADE_START))

$(GRADE_FLOW)/stamps/final.sum: $(GRADE_FLOW)/eco.odb FORCE
	$(call stamp,$(GRADE_FLOW)/eco.odb $(LAYOUT_COMMON) flow/final.tcl,$(LAYOUT_VERSION))

# The release's final stage; its own summary times the release's period,
# and make grade-timing gives the grade's.
$(GRADE_FINAL_DEF): $(GRADE_FLOW)/stamps/final.sum
	$(call run_grade_layout,flow/final.tcl,$(GRADE_FLOW)/final.log,$(CORNERS_ALL))

$(GRADE_FINAL_GDS): $(GRADE_FINAL_DEF) scripts/def_to_gds.py
	$(GDS_PYTHON) scripts/def_to_gds.py --def $< --lyt $(KIT_LYT) \
	    $(addprefix --lef ,$(abspath $(KIT_LEFS))) $(addprefix --cells ,$(KIT_GDS)) \
	    --allow-empty 'fake.*' --out $@ > $(@:.gds=_gds.log) 2>&1 \
	    || { tail -n 30 $(@:.gds=_gds.log); exit 1; }

endif

grade-layout: $(GRADE_FLOW)/eco.odb
grade-final: $(GRADE_FINAL_DEF) $(GRADE_FINAL_GDS)

# =============================================================================
# Timing of both modes at 909 ps, before and after
# =============================================================================

GRADE_TIMING := $(GRADE)/timing

# $(call grade_timing,NAME,DATABASE,SPEF_STEM,MODE)
define grade_timing
	$(call run_grade_layout,flow/grade_timing.tcl,$(GRADE_TIMING)/$(1)_$(4).log,$(CORNERS_ALL) \
	    TIMING_MODE=$(4) TIMING_DB=$(2) TIMING_SPEF=$(3) TIMING_REPORT=$(GRADE_TIMING)/$(1)_$(4).txt)
endef

grade-timing: $(GRADE_FINAL_DEF)
	@mkdir -p $(GRADE_TIMING)
	$(call grade_timing,release_1_1,$(GRADE_START).odb,$(GRADE_START),func_1g1)
	$(call grade_timing,release_1_1,$(GRADE_START).odb,$(GRADE_START),shift)
	$(call grade_timing,grade,$(GRADE_FINAL)/fast_decoder.odb,$(GRADE_FINAL)/fast_decoder,func_1g1)
	$(call grade_timing,grade,$(GRADE_FINAL)/fast_decoder.odb,$(GRADE_FINAL)/fast_decoder,shift)
	@cat $(GRADE_TIMING)/*.txt

# =============================================================================
# Sign-off of the grade: the sign-off run, equivalence, own checks, hand-off
# =============================================================================

GRADE_SIGNOFF_TOML := signoff/fast_decoder_1g1.toml
GRADE_SIGNOFF_OUT  := $(BUILD)/signoff/fast_decoder_1g1
GRADE_OWN          := $(GRADE)/checks
GRADE_FAILED       := $(GRADE_OWN)/signoff.failed

# The grade's netlist against release 1.1's RTL
grade-equiv-final:
	$(call run_eco_equivalence,$(GRADE_FINAL)/fast_decoder.v,$(EQUIV)/grade_final)

# The release's own checks on the grade's final views and sign-off run. The
# chains are release 1.1's, so the scan check reads its stitch log; the
# reset check simulates the grade's netlist. Every figure line takes the
# grade's name.
GRADE_CHECK_VARIABLES := CHECKS=$(GRADE_OWN) CHECK_NETLIST=$(GRADE_FINAL)/fast_decoder.v \
    CHECK_DEF=$(GRADE_FINAL_DEF) CHECK_DATABASE=$(GRADE_FINAL_DEF) CHECK_SPEF_DIR=$(GRADE_SIGNOFF_OUT)/parasitics \
    CHECK_SIGNOFF=$(GRADE_SIGNOFF_OUT) STITCH_LOG=$(ECO_FLOW)/eco_layout.log SIGNOFF_TOML=$(GRADE_SIGNOFF_TOML)

# The layout checks' figures are written under the release's keys and
# printed under the grade's, with the netlist's reset check.
GRADE_LAYOUT_FIGURES := $(subst -,_,$(ECO_LAYOUT_CHECKS))

grade-checks: $(CHECKS)/cell_models.v
	@status=0; for check in $(ECO_LAYOUT_CHECKS); do \
	    $(MAKE) --no-print-directory check-$$check $(GRADE_CHECK_VARIABLES) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-check-reset-x-netlist ECO_RESET_X_OUT=$(GRADE_OWN)/reset_x \
	    ECO_RESET_X_NETLIST=$(GRADE_FINAL)/fast_decoder.v || status=1; \
	$(MAKE) --no-print-directory figures-file $(GRADE_CHECK_VARIABLES) OWN_CHECKS="$(GRADE_LAYOUT_FIGURES)" \
	    FIGURES=$(GRADE_OWN)/release_keys.txt; \
	{ cat $(GRADE_OWN)/release_keys.txt; cat $(GRADE_OWN)/reset_x_netlist/figure.txt 2>/dev/null \
	    || echo "fast_decoder_reset_x_netlist FAIL not run"; } \
	    | sed 's/^fast_decoder_\(eco_\)\{0,1\}/fast_decoder_1g1_/' | tee $(GRADE_OWN)/figures.txt; \
	exit $$status

# The release's hand-off rules on the grade's folder, its views timed with
# the grade's func constraints.
GRADE_HANDOFF_VARIABLES := FLOW=$(GRADE_FLOW) HANDOFF_CHECKS=$(GRADE)/handoff_checks CHECKS=$(GRADE_OWN) \
    CHECK_SIGNOFF=$(GRADE_SIGNOFF_OUT) SIGNOFF_TOML=$(GRADE_SIGNOFF_TOML) VIEW_FUNC_SDC=$(GRADE_SDC) \
    MODEL_NO_NEGATIVE=1 -o $(GRADE_FINAL_DEF) -o $(GRADE_FINAL_GDS)

grade-handoff:
	$(MAKE) --no-print-directory handoff check-handoff test-check-handoff test-check-handoff-negative \
	    $(GRADE_HANDOFF_VARIABLES)

# Every step runs, whatever an earlier one gave.
signoff-grade: grade-final eco-vectors $(MACRO_LIBERTY) $(MACRO_ABSTRACT)
	@mkdir -p $(GRADE_OWN)
	@rm -f $(GRADE_FAILED)
	-$(SIGNOFF_TOOL) run $(GRADE_SIGNOFF_TOML) $(SIGNOFF_RECORD) -j $(CHECK_THREADS) --out $(GRADE_SIGNOFF_OUT) \
	    || echo "grade sign-off run" >> $(GRADE_FAILED)
	-$(MAKE) --no-print-directory grade-equiv-final || echo "equivalence of the grade's final netlist" >> $(GRADE_FAILED)
	-$(MAKE) --no-print-directory grade-checks || echo "own checks of the grade layout" >> $(GRADE_FAILED)
	-$(MAKE) --no-print-directory grade-handoff || echo "grade hand-off and its view checks" >> $(GRADE_FAILED)
	@if [ -s $(GRADE_FAILED) ]; then echo "failed:"; cat $(GRADE_FAILED); exit 1; fi

# =============================================================================
# CI
# =============================================================================

ci-step-grade-signoff: eco-vectors $(MACRO_LIBERTY)
	$(call ci_step,grade-signoff,$(SIGNOFF_TOOL) run $(GRADE_SIGNOFF_TOML) \
	    --only lock$(comma)design$(comma)bench -j $(CHECK_THREADS) --out $(BUILD)/signoff/ci_grade)

# =============================================================================
# Picture of the grade's changes
# =============================================================================

GRADE_PICTURE_RUN ?= r28

# Not read in the grade's hand-off, like the stages
ifneq ($(FLOW),$(GRADE_FLOW))

$(GRADE_FLOW)/stamps/picture.sum: $(GRADE_FINAL_DEF) FORCE
	$(call stamp,$(GRADE_FINAL_DEF) $(GRADE_FLOW)/reports/grade_changes.tsv scripts/grade_picture.py \
	    scripts/floorplan_picture.py,GRADE_PICTURE_RUN=$(GRADE_PICTURE_RUN))

runs/grade_layout.png: $(GRADE_FLOW)/stamps/picture.sum
	$(PYTHON) scripts/grade_picture.py --def $(GRADE_FINAL_DEF) --changes $(GRADE_FLOW)/reports/grade_changes.tsv \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --run $(GRADE_PICTURE_RUN) --out $@

endif

grade-picture: runs/grade_layout.png

all: grade-final grade-picture
