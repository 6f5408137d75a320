# =============================================================================
# Makefile : fast_decoder build targets
# =============================================================================

LANES       ?= 3
THREADS     ?= 8
MACRO_STYLE ?=
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
export FLOW_HOME MACRO_STYLE

BUILD     := build
FLOW      := $(BUILD)/flow
SYNTH_DIR := $(FLOW)/synth
STAMPS    := $(FLOW)/stamps
REPORTS   := $(FLOW)/reports

RTL         := $(sort $(wildcard rtl/*.sv))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/settings.tcl flow/setup.tcl

include tools/tools.mk
include checks.mk

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place check-place early-ir macro-pins picture check-floorplan \
        test-check-floorplan ci-flow clean-flow FORCE

all: place check-place check-floorplan early-ir picture

# =============================================================================
# Stage stamps
# =============================================================================

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage is redone on new content, not on new dates.
# $(call stamp,FILES,WORDS)
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo "$(2)"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# =============================================================================
# Synthesis
# =============================================================================

SYNTH_INPUTS := $(RTL) $(CONSTRAINTS) $(FLOW_COMMON) tools/synth.tcl tools/tools.mk

$(STAMPS)/synth.sum: FORCE
	$(call stamp,$(SYNTH_INPUTS),LANES=$(LANES) $(SYNTH_VERSION))

$(SYNTH_DIR)/synth.v: $(STAMPS)/synth.sum
	$(run_synthesis)

synth: $(SYNTH_DIR)/synth.v

# =============================================================================
# Floorplan: outline, macros, pins, taps, grid, scan flops
# =============================================================================

FLOORPLAN_INPUTS := $(SYNTH_DIR)/synth.v $(CONSTRAINTS) $(FLOW_COMMON) flow/floorplan.tcl \
                    flow/macros.tcl flow/taps.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl

$(STAMPS)/floorplan.sum: $(SYNTH_DIR)/synth.v FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),MACRO_STYLE=$(MACRO_STYLE) $(LAYOUT_VERSION))

$(FLOW)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_layout,flow/floorplan.tcl,$(FLOW)/floorplan.log)

floorplan: $(FLOW)/floorplan.odb

# =============================================================================
# Placement: scan chains, repair, legal sites
# =============================================================================

PLACE_INPUTS := $(FLOW)/floorplan.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl

$(STAMPS)/place.sum: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(LAYOUT_VERSION))

$(FLOW)/place.odb: $(STAMPS)/place.sum
	$(call run_layout,flow/place.tcl,$(FLOW)/place.log)

place: $(FLOW)/place.odb

# =============================================================================
# Checks on the placed design
# =============================================================================

CHECK_INPUTS := $(FLOW)/place.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/check.tcl

$(STAMPS)/check.sum: $(FLOW)/place.odb FORCE
	$(call stamp,$(CHECK_INPUTS),$(LAYOUT_VERSION))

$(REPORTS)/check_place_%.txt: $(STAMPS)/check.sum
	$(call run_layout,flow/check.tcl,$(FLOW)/check_$*.log,CHECK_STAGE=place CHECK_MODE=$*)

check-place: $(REPORTS)/check_place_func.txt $(REPORTS)/check_place_shift.txt

check-floorplan: $(FLOW)/place.odb
	@mkdir -p $(REPORTS)
	@$(PYTHON) scripts/check_floorplan.py --def $(FLOW)/place.def > $(REPORTS)/check_floorplan.txt; \
	    status=$$?; cat $(REPORTS)/check_floorplan.txt; exit $$status

# The bad floorplan must fail, with each of its faults named.
test-check-floorplan:
	@if $(PYTHON) scripts/check_floorplan.py --def tests/cases/bad_floorplan.def \
	        > $(BUILD)/bad_floorplan.txt 2>&1; then \
	    echo "check_floorplan passed a bad floorplan"; exit 1; fi
	@for fault in $$(grep -v '^#' tests/cases/bad_floorplan.faults); do \
	    grep -q "FAIL $$fault" $(BUILD)/bad_floorplan.txt \
	        || { echo "check_floorplan missed $$fault"; cat $(BUILD)/bad_floorplan.txt; exit 1; }; done
	@echo "check_floorplan failed the bad floorplan as expected"

# =============================================================================
# Early IR drop on the placed design
# =============================================================================

IR := $(FLOW)/ir
IR_INPUTS := $(FLOW)/place.odb $(FLOW_COMMON) flow/early_ir.tcl scripts/early_ir.py

$(STAMPS)/early_ir.sum: $(FLOW)/place.odb FORCE
	$(call stamp,$(IR_INPUTS),$(LAYOUT_VERSION))

$(IR)/summary.txt: $(STAMPS)/early_ir.sum
	@mkdir -p $(IR)
	$(PYTHON) scripts/early_ir.py prepare --out $(IR) --def $(FLOW)/place.def
	$(call run_layout,flow/early_ir.tcl,$(IR)/early_ir.log,IR_DIR=$(IR) \
	    MACRO_LIBERTY="$$(cat $(IR)/macro_liberty.txt)")
	$(PYTHON) scripts/early_ir.py report --out $(IR) --def $(FLOW)/place.def

early-ir: $(IR)/summary.txt
	@grep -qx PASS $(IR)/summary.txt || { echo "early IR drop over the limit"; exit 1; }

# =============================================================================
# Trial route of the placed design, for the macro pins
# =============================================================================

MACRO_PIN_INPUTS := $(FLOW)/place.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/macro_pins.tcl

$(STAMPS)/macro_pins.sum: $(FLOW)/place.odb FORCE
	$(call stamp,$(MACRO_PIN_INPUTS),$(LAYOUT_VERSION))

$(FLOW)/macro_pins.odb: $(STAMPS)/macro_pins.sum
	$(call run_layout,flow/macro_pins.tcl,$(FLOW)/macro_pins.log)

macro-pins: $(FLOW)/macro_pins.odb

# =============================================================================
# Layout picture
# =============================================================================

$(STAMPS)/picture.sum: $(FLOW)/place.odb FORCE
	$(call stamp,$(FLOW)/place.def flow/settings.tcl flow/picture.tcl,)

$(FLOW)/layout.png: $(STAMPS)/picture.sum
	$(call run_picture,$(FLOW)/place.def,$@)

picture: $(FLOW)/layout.png

# =============================================================================
# CI: synthesis through placement, with its checks
# =============================================================================

ci-flow: place check-place check-floorplan test-check-floorplan

clean-flow:
	rm -rf $(FLOW)

FORCE:
