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

$(ECO)/stamps/layout.sum: $(FINAL_DEF) $(ECO_CONES)/cones.tsv FORCE
	$(call stamp,$(ECO_LAYOUT_INPUTS),$(LAYOUT_VERSION))

$(ECO_FLOW)/fill.odb: $(ECO)/stamps/layout.sum
	$(call run_eco_layout,flow/eco_layout.tcl,$(ECO_FLOW)/eco_layout.log,\
	    ECO_START=$(RELEASE_DB) ECO_CONES=$(ECO_CONES)/cones.tsv)

# Timing repair in func and shift, as in the release flow
$(ECO)/stamps/eco.sum: $(ECO_FLOW)/fill.odb FORCE
	$(call stamp,$(ECO_FLOW)/fill.odb $(LAYOUT_COMMON) flow/eco.tcl,$(LAYOUT_VERSION))

$(ECO_FLOW)/eco.odb: $(ECO)/stamps/eco.sum
	$(call run_eco_layout,flow/eco.tcl,$(ECO_FLOW)/eco_func.log,$(CORNERS_ALL) ECO_MODE=func)
	$(call run_eco_layout,flow/eco.tcl,$(ECO_FLOW)/eco_shift.log,$(CORNERS_ALL) ECO_MODE=shift)

ECO_FINAL     := $(ECO_FLOW)/final
ECO_FINAL_DEF := $(ECO_FINAL)/fast_decoder.def
ECO_FINAL_GDS := $(ECO_FINAL)/fast_decoder.gds

$(ECO)/stamps/final.sum: $(ECO_FLOW)/eco.odb FORCE
	$(call stamp,$(ECO_FLOW)/eco.odb $(LAYOUT_COMMON) flow/final.tcl,$(LAYOUT_VERSION))

$(ECO_FINAL_DEF): $(ECO)/stamps/final.sum
	$(call run_eco_layout,flow/final.tcl,$(ECO_FLOW)/final.log,$(CORNERS_ALL))

$(ECO_FINAL_GDS): $(ECO_FINAL_DEF) scripts/def_to_gds.py
	$(GDS_PYTHON) scripts/def_to_gds.py --def $< --lyt $(KIT_LYT) \
	    $(addprefix --lef ,$(abspath $(KIT_LEFS))) $(addprefix --cells ,$(KIT_GDS)) \
	    --allow-empty 'fake.*' --out $@ > $(@:.gds=_gds.log) 2>&1 \
	    || { tail -n 30 $(@:.gds=_gds.log); exit 1; }

.PHONY: eco-cones eco-layout eco-final
eco-cones: $(ECO_CONES)/cones.tsv
eco-layout: $(ECO_FLOW)/fill.odb
eco-final: $(ECO_FINAL_DEF) $(ECO_FINAL_GDS)
