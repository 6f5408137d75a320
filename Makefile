# =============================================================================
# Makefile : fast_decoder build targets
# =============================================================================

LANES       ?= 3
THREADS     ?= 8
FLOW_HOME   ?= /opt/orfs/flow
PYTHON      ?= python3
export FLOW_HOME

BUILD     := build
FLOW      := $(BUILD)/flow
SYNTH_DIR := $(FLOW)/synth
STAMPS    := $(FLOW)/stamps
REPORTS   := $(FLOW)/reports

RTL         := $(sort $(wildcard rtl/*.sv))
# The release's modes; the 1.1 GHz grade's own func mode (func_1g1.sdc) is
# read only by its stages.
CONSTRAINTS := $(addprefix constraints/,derates.sdc func.sdc ports.sdc shift.sdc)
# A derivative names its own settings file, which flow/settings.tcl reads
# last; the release names none.
FLOW_SETTINGS ?=
FLOW_COMMON := flow/settings.tcl flow/setup.tcl tools/hooks.tcl $(FLOW_SETTINGS)

include tools/tools.mk
include checks.mk
include murphi/model.mk

.DELETE_ON_ERROR:
.PHONY: all synth macro-lefs floorplan spares place cts global-route route fill eco final views handoff \
        check-place early-ir macro-pins picture clock-tree check-floorplan test-check-floorplan ci-flow \
        clean-flow FORCE

all: views picture clock-tree check-place check-floorplan early-ir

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
# SRAM abstracts: run-time copies of the kit's, pin edges cleared
# =============================================================================

KIT_LEF_DIR := $(FLOW_HOME)/platforms/asap7/lef
MACRO_LEFS  := $(BUILD)/kit/fakeregfile_128x64.lef $(BUILD)/kit/fakeram7_128x64.lef

$(BUILD)/kit/%.lef: $(KIT_LEF_DIR)/%.lef scripts/derive_macro_lef.py
	$(PYTHON) scripts/derive_macro_lef.py $< $@

macro-lefs: $(MACRO_LEFS)

# =============================================================================
# Floorplan: outline, macros, pins, taps, grid, scan flops
# =============================================================================

FLOORPLAN_INPUTS := $(SYNTH_DIR)/synth.v $(CONSTRAINTS) $(FLOW_COMMON) $(MACRO_LEFS) flow/floorplan.tcl \
                    flow/macros.tcl flow/taps.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl

$(STAMPS)/floorplan.sum: $(SYNTH_DIR)/synth.v $(MACRO_LEFS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),$(LAYOUT_VERSION))

$(FLOW)/floorplan.odb: $(STAMPS)/floorplan.sum
	$(call run_layout,flow/floorplan.tcl,$(FLOW)/floorplan.log)

floorplan: $(FLOW)/floorplan.odb

# =============================================================================
# Spare cells: groups on a grid, between the floorplan and placement
# =============================================================================

# Only a layout whose settings name spare groups has this stage; its
# placement then starts from the spares' database (PLACE_START=spares).
SPARES_INPUTS := $(FLOW)/floorplan.odb $(CONSTRAINTS) $(FLOW_COMMON) flow/spares.tcl

$(STAMPS)/spares.sum: $(FLOW)/floorplan.odb FORCE
	$(call stamp,$(SPARES_INPUTS),$(LAYOUT_VERSION))

$(FLOW)/spares.odb: $(STAMPS)/spares.sum
	$(call run_layout,flow/spares.tcl,$(FLOW)/spares.log)

spares: $(FLOW)/spares.odb

# =============================================================================
# Placement: scan chains, repair, legal sites
# =============================================================================

PLACE_START  ?= floorplan
PLACE_INPUTS := $(FLOW)/$(PLACE_START).odb $(CONSTRAINTS) $(FLOW_COMMON) flow/place.tcl flow/scan_stitch.tcl

$(STAMPS)/place.sum: $(FLOW)/$(PLACE_START).odb FORCE
	$(call stamp,$(PLACE_INPUTS),$(LAYOUT_VERSION))

$(FLOW)/place.odb: $(STAMPS)/place.sum
	$(call run_layout,flow/place.tcl,$(FLOW)/place.log,PLACE_START=$(PLACE_START))

place: $(FLOW)/place.odb

# =============================================================================
# Clock tree: trees, repair at both corners, shift-mode hold
# =============================================================================

LAYOUT_COMMON := $(CONSTRAINTS) $(FLOW_COMMON) $(MACRO_LEFS)
CORNERS_ALL   := CORNERS="slow fast"

CTS_INPUTS := $(FLOW)/place.odb $(LAYOUT_COMMON) flow/cts.tcl flow/scan_hold.tcl $(CTS_EXTRA_INPUTS)

$(STAMPS)/cts.sum: $(FLOW)/place.odb FORCE
	$(call stamp,$(CTS_INPUTS),$(LAYOUT_VERSION))

$(FLOW)/cts.odb: $(STAMPS)/cts.sum
	$(call run_layout,flow/cts.tcl,$(FLOW)/cts.log,$(CORNERS_ALL))
	$(call run_layout,flow/scan_hold.tcl,$(FLOW)/scan_hold.log,$(CORNERS_ALL))

cts: $(FLOW)/cts.odb

# =============================================================================
# Routing: global route with repair, detailed route, fill
# =============================================================================

GLOBAL_ROUTE_INPUTS := $(FLOW)/cts.odb $(LAYOUT_COMMON) flow/global_route.tcl

$(STAMPS)/global_route.sum: $(FLOW)/cts.odb FORCE
	$(call stamp,$(GLOBAL_ROUTE_INPUTS),$(LAYOUT_VERSION))

$(FLOW)/global_route.odb: $(STAMPS)/global_route.sum
	$(call run_layout,flow/global_route.tcl,$(FLOW)/global_route.log,$(CORNERS_ALL))

global-route: $(FLOW)/global_route.odb

ROUTE_INPUTS := $(FLOW)/global_route.odb $(LAYOUT_COMMON) flow/route.tcl

$(STAMPS)/route.sum: $(FLOW)/global_route.odb FORCE
	$(call stamp,$(ROUTE_INPUTS),$(LAYOUT_VERSION))

$(FLOW)/route.odb: $(STAMPS)/route.sum
	$(call run_layout,flow/route.tcl,$(FLOW)/route.log,$(CORNERS_ALL))

route: $(FLOW)/route.odb

FILL_INPUTS := $(FLOW)/route.odb $(LAYOUT_COMMON) flow/fill.tcl

$(STAMPS)/fill.sum: $(FLOW)/route.odb FORCE
	$(call stamp,$(FILL_INPUTS),$(LAYOUT_VERSION))

$(FLOW)/fill.odb: $(STAMPS)/fill.sum
	$(call run_layout,flow/fill.tcl,$(FLOW)/fill.log)

fill: $(FLOW)/fill.odb

# =============================================================================
# ECO on the routed database
# =============================================================================

ECO_INPUTS := $(FLOW)/fill.odb $(LAYOUT_COMMON) flow/eco.tcl

$(STAMPS)/eco.sum: $(FLOW)/fill.odb FORCE
	$(call stamp,$(ECO_INPUTS),$(LAYOUT_VERSION))

$(FLOW)/eco.odb: $(STAMPS)/eco.sum
	$(call run_layout,flow/eco.tcl,$(FLOW)/eco_func.log,$(CORNERS_ALL) ECO_MODE=func)
	$(call run_layout,flow/eco.tcl,$(FLOW)/eco_shift.log,$(CORNERS_ALL) ECO_MODE=shift)

eco: $(FLOW)/eco.odb

# =============================================================================
# Final database, netlist, parasitics, constraints and GDS
# =============================================================================

FINAL     := $(FLOW)/final
FINAL_DEF := $(FINAL)/fast_decoder.def
FINAL_GDS := $(FINAL)/fast_decoder.gds

FINAL_INPUTS := $(FLOW)/eco.odb $(LAYOUT_COMMON) flow/final.tcl

$(STAMPS)/final.sum: $(FLOW)/eco.odb FORCE
	$(call stamp,$(FINAL_INPUTS),$(LAYOUT_VERSION))

$(FINAL_DEF): $(STAMPS)/final.sum
	$(call run_layout,flow/final.tcl,$(FLOW)/final.log,$(CORNERS_ALL))

KIT_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LYT   := $(KIT_DIR)/KLayout/asap7.lyt
KIT_GDS   := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
KIT_LEFS  := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
             $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)

# KLayout's Python streams the DEF with the kit's layer map. The SRAM
# abstracts have no layout and stay empty cells.
GDS_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)

$(FINAL_GDS): $(FINAL_DEF) scripts/def_to_gds.py
	$(GDS_PYTHON) scripts/def_to_gds.py --def $< --lyt $(KIT_LYT) \
	    $(addprefix --lef ,$(abspath $(KIT_LEFS))) $(addprefix --cells ,$(KIT_GDS)) \
	    --allow-empty 'fake.*' --out $@ > $(@:.gds=_gds.log) 2>&1 \
	    || { tail -n 30 $(@:.gds=_gds.log); exit 1; }

final: $(FINAL_DEF) $(FINAL_GDS)

# =============================================================================
# Hand-off views: GDS, netlist, DEF, LEF, Liberty, SPEF, SDC, IR drop map
# =============================================================================

HANDOFF    := $(FLOW)/handoff
VIEWS      := $(FLOW)/views
HANDOFF_IR := $(VIEWS)/ir_map

# Each view built here keeps the commit it was built from beside itself.
record_build = $(PYTHON) scripts/handoff_manifest.py record $(1)

# The views are timed without the input driving cells, which would be
# counted into every arc of the model. One session writes one corner's
# view. The typical view reads the slow SPEF: ASAP7 has one set of
# extraction rules, so every corner's parasitics are the same.
VIEW_LIB_CORNER_slow := SS
VIEW_LIB_CORNER_typ  := TT
VIEW_LIB_CORNER_fast := FF
# VIEW_FUNC_SDC is the func mode that the views are timed with; the 1.1 GHz
# grade gives its own.
VIEW_FUNC_SDC ?= constraints/func.sdc
$(VIEWS)/constraints/func.sdc: $(CONSTRAINTS) $(VIEW_FUNC_SDC)
	@mkdir -p $(@D)
	for file in $(CONSTRAINTS); do grep -v '^set_driving_cell' $$file > $(@D)/$$(basename $$file); done
	grep -v '^set_driving_cell' $(VIEW_FUNC_SDC) > $@

$(VIEWS)/fast_decoder_%.lib: $(FINAL_DEF) $(VIEWS)/constraints/func.sdc flow/timing_view.tcl
	@mkdir -p $(VIEWS)
	$(call run_layout,flow/timing_view.tcl,$(VIEWS)/timing_view_$*.log,VIEW_DIR=$(VIEWS) VIEW_CORNER=$* \
	    LIB_CORNER=$(VIEW_LIB_CORNER_$*) $(if $(filter typ,$*),VIEW_SPEF=$(FINAL)/fast_decoder_slow.spef))
	@$(call record_build,$@)

$(VIEWS)/fast_decoder.lef: $(FINAL_DEF) flow/abstract.tcl
	@mkdir -p $(VIEWS)
	$(call run_layout,flow/abstract.tcl,$(VIEWS)/abstract.log,VIEW_DIR=$(VIEWS))
	@$(call record_build,$@)

# Each mode's constraints in one file, read from the same copies: the parts
# are inlined, and the mean clock arrival becomes the register clock pin
# nearest it at both corners of the final layout.
$(VIEWS)/fast_decoder_%.sdc: $(FINAL_DEF) $(VIEWS)/constraints/func.sdc flow/handoff_sdc.tcl
	$(call run_layout,flow/handoff_sdc.tcl,$(VIEWS)/handoff_sdc_$*.log,$(CORNERS_ALL) VIEW_DIR=$(VIEWS) \
	    HANDOFF_MODE=$* HANDOFF_SDC=$@)
	@$(call record_build,$@)

# The IR drop map at 1.25 times peak and each rail's worst figure come from
# the sign-off run (CHECK_SIGNOFF) through make check-ir-map. The manifest
# refuses a run that judged another DEF.
$(CHECK_SIGNOFF)/report.json:
	@echo "no sign-off run in $(CHECK_SIGNOFF), whose IR drop map the hand-off takes: run make signoff"; exit 1

$(HANDOFF_IR)/ir_map.png: $(CHECK_SIGNOFF)/report.json scripts/ir_map.py
	$(MAKE) --no-print-directory check-ir-map IR_OUT=$(HANDOFF_IR) CHECK_SIGNOFF=$(CHECK_SIGNOFF)
	@test -s $@ -a -s $(HANDOFF_IR)/figure.txt || { echo "check-ir-map left no map in $(HANDOFF_IR)"; exit 1; }
	@$(call record_build,$@ $(HANDOFF_IR)/figure.txt)

# The final stage writes these beside its DEF.
$(FINAL)/fast_decoder.v $(FINAL)/fast_decoder_slow.spef $(FINAL)/fast_decoder_fast.spef: $(FINAL_DEF) ;

# A derivative may add files of its final stage to the hand-off, each with
# its manifest entry (NAME,STAGE,SOURCE); the release adds none.
HANDOFF_EXTRA_FINAL    ?=
HANDOFF_EXTRA_MANIFEST ?=

HANDOFF_FROM_FINAL := fast_decoder.gds fast_decoder.def fast_decoder.v fast_decoder_slow.spef fast_decoder_fast.spef \
                      $(HANDOFF_EXTRA_FINAL)
HANDOFF_FROM_VIEWS := fast_decoder.lef fast_decoder_slow.lib fast_decoder_typ.lib fast_decoder_fast.lib \
                      fast_decoder_func.sdc fast_decoder_shift.sdc

$(addprefix $(HANDOFF)/,$(HANDOFF_FROM_FINAL)): $(HANDOFF)/%: $(FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/,$(HANDOFF_FROM_VIEWS)): $(HANDOFF)/%: $(VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ir_map.png: $(HANDOFF_IR)/ir_map.png
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/ir_map.txt: $(HANDOFF_IR)/ir_map.png
	@mkdir -p $(@D)
	cp $(HANDOFF_IR)/figure.txt $@

HANDOFF_IR_FILES := $(HANDOFF)/ir_map.png $(HANDOFF)/ir_map.txt

# View, stage and source of each file in the manifest.
HANDOFF_MANIFEST := \
    fast_decoder.gds,final-gds,$(FINAL_GDS) \
    fast_decoder.def,final,$(FINAL_DEF) \
    fast_decoder.v,final,$(FINAL)/fast_decoder.v \
    fast_decoder_slow.spef,final,$(FINAL)/fast_decoder_slow.spef \
    fast_decoder_fast.spef,final,$(FINAL)/fast_decoder_fast.spef \
    fast_decoder.lef,abstract,$(VIEWS)/fast_decoder.lef \
    fast_decoder_slow.lib,timing-view-SS,$(VIEWS)/fast_decoder_slow.lib \
    fast_decoder_typ.lib,timing-view-TT,$(VIEWS)/fast_decoder_typ.lib \
    fast_decoder_fast.lib,timing-view-FF,$(VIEWS)/fast_decoder_fast.lib \
    fast_decoder_func.sdc,constraints-func,$(VIEWS)/fast_decoder_func.sdc \
    fast_decoder_shift.sdc,constraints-shift,$(VIEWS)/fast_decoder_shift.sdc \
    $(if $(HANDOFF_IR_FILES),ir_map.png$(comma)signoff-ir$(comma)$(HANDOFF_IR)/ir_map.png \
                             ir_map.txt$(comma)signoff-ir$(comma)$(HANDOFF_IR)/figure.txt) \
    $(HANDOFF_EXTRA_MANIFEST)

$(HANDOFF)/MANIFEST.txt: $(addprefix $(HANDOFF)/,$(HANDOFF_FROM_FINAL) $(HANDOFF_FROM_VIEWS)) $(HANDOFF_IR_FILES) \
                         scripts/handoff_manifest.py
	$(PYTHON) scripts/handoff_manifest.py write --folder $(HANDOFF) --out $@ --final-def $(FINAL_DEF) \
	    --final-gds $(FINAL_GDS) --final-stamp $(STAMPS)/final.sum $(if $(HANDOFF_IR_FILES),--signoff $(CHECK_SIGNOFF)) \
	    $(foreach entry,$(HANDOFF_MANIFEST),--view $(subst $(comma), ,$(entry)))

handoff: $(HANDOFF)/MANIFEST.txt

views: $(addprefix $(VIEWS)/,$(HANDOFF_FROM_VIEWS))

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
# Layout pictures: floorplan by unit, routed wires
# =============================================================================

# Both pictures name the run that made the final DEF, so PICTURE_RUN is
# set anew whenever the layout is rebuilt.
PICTURES    := $(BUILD)/pictures
PICTURE_RUN ?= r15

$(STAMPS)/picture.sum: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) $(MACRO_LEFS) flow/settings.tcl flow/picture.tcl \
	    scripts/floorplan_picture.py,PICTURE_RUN=$(PICTURE_RUN))

doc/layout.png: $(STAMPS)/picture.sum
	$(PYTHON) scripts/floorplan_picture.py --def $(FINAL_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) \
	    --run $(PICTURE_RUN) --out $@

$(PICTURES)/layout_routed.png: $(STAMPS)/picture.sum
	@mkdir -p $(PICTURES)
	$(call run_picture,$(FINAL_DEF),$@)

runs/layout_routed.png: $(PICTURES)/layout_routed.png
	$(PYTHON) scripts/floorplan_picture.py --routed $< --def $(FINAL_DEF) --run $(PICTURE_RUN) --out $@

picture: doc/layout.png runs/layout_routed.png

# =============================================================================
# Clock tree: levels, taps, arrivals and worst paths on the final layout
# =============================================================================

TREE := $(REPORTS)/clock_tree

$(TREE)/tree_%.tsv: $(FINAL_DEF) flow/clock_tree_report.tcl
	@mkdir -p $(TREE)
	$(call run_layout,flow/clock_tree_report.tcl,$(TREE)/tree_$*.log,LIB_CORNER=$* \
	    TREE_DB=$(FINAL)/fast_decoder.odb TREE_SPEF=$(FINAL)/fast_decoder_$(TREE_SPEF_$*).spef \
	    TREE_TABLE=$@ TREE_PATHS=$(TREE)/paths_$*.txt TREE_POWER=$(if $(filter TT,$*),1,0))
	@grep "Clock tree:" $(TREE)/tree_$*.log

# TT reads the slow SPEF: ASAP7 has one set of extraction rules.
TREE_SPEF_SS := slow
TREE_SPEF_TT := slow
TREE_SPEF_FF := fast

$(TREE)/clock_tree.png: $(TREE)/tree_SS.tsv scripts/clock_tree_picture.py
	$(PYTHON) scripts/clock_tree_picture.py --tree $< --out $@ \
	    --title "core_clk tree of the final layout, arrivals at SS (levels 1 to 4 labelled)"

clock-tree: $(TREE)/tree_SS.tsv $(TREE)/tree_TT.tsv $(TREE)/tree_FF.tsv $(TREE)/clock_tree.png

# =============================================================================
# CI: synthesis through placement, with its checks
# =============================================================================

ci-flow: place check-place check-floorplan test-check-floorplan

clean-flow:
	rm -rf $(FLOW)

FORCE:

# Release 1.1: the POISON_COUNT ECO, on the stages above
include eco.mk

# Release 1.2: the 1.1 GHz grade, a timing ECO on release 1.1
include grade.mk

# Release 1.3: the four-lane derivative, on the stages above in its own folder
include derivative.mk
