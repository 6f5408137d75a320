# =============================================================================
# tools.mk : tool commands behind each flow step
# =============================================================================
#
# Synthesis runs gatesyn, every layout step laypnr (which takes OpenROAD's
# commands), and the layout picture OpenROAD itself.

SYNTH_TOOL    := gatesyn
LAYOUT_TOOL   := laypnr
PICTURE_TOOL  := openroad

# Versions go into the stage stamps, so a new tool redoes its stages.
SYNTH_VERSION  := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -n 1)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null | head -n 1)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

define run_synthesis
	@mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_RTL="$(RTL)" SYNTH_PARAMS="LANES=$(LANES)" THREADS=$(THREADS) \
	    $(SYNTH_TOOL) tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log || true
endef

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# $(call run_layout,SCRIPT,LOG,ENVIRONMENT)
define run_layout
	@mkdir -p $(FLOW)
	FLOW_DIR=$(FLOW) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) $(3) \
	    $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	    || { tail -n 30 $(2); exit 1; }
endef

# $(call run_picture,DEF,PNG,ENVIRONMENT)
define run_picture
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) $(3) \
	    $(PICTURE_TOOL) -no_init -no_splash -exit flow/picture.tcl > $(2:.png=.log) 2>&1 \
	    || { tail -n 30 $(2:.png=.log); exit 1; }
endef
