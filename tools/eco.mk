# =============================================================================
# eco.mk : tool commands of the ECO stages
# =============================================================================
#
# The ECO's layout scripts run in laypnr like the release stages, in the
# ECO's own folder, and the changed registers are found with eqcheck.

# $(call run_eco_layout,SCRIPT,LOG,ENVIRONMENT)
define run_eco_layout
	@mkdir -p $(ECO_FLOW)
	FLOW_DIR=$(ECO_FLOW) SYNTH_DIR=$(ECO_SYNTH) THREADS=$(THREADS) $(3) \
	    $(LAYOUT_TOOL) -no_init -no_splash -threads $(THREADS) -exit $(1) > $(2) 2>&1 \
	    || { tail -n 30 $(2); exit 1; }
endef

# Cones of the new registers and of those that read them, grown by the
# registers whose next state eqcheck finds changed, until the release
# netlist with the cones is proved equal to the patched synthesis.
# $(call find_eco_cones,RELEASE,PATCHED,OUT)
define find_eco_cones
	$(PYTHON) tools/eqcheck/eco_registers.py --release $(1) --patched $(2) --out $(3) \
	    --lef $(CELL_LEFS) $(MACRO_LEFS) --threads $(CHECK_THREADS) > $(3).log 2>&1 \
	    || { tail -n 20 $(3).log; exit 1; }
	@grep "^PASS\|^changed registers\|^new registers\|^new gates" $(3).log
endef

# The ECO's final netlist against the patched RTL, with the patched
# synthesis's stages as hints.
# $(call run_eco_equivalence,NETLIST,OUT)
define run_eco_equivalence
	$(PYTHON) tools/eqcheck/equiv.py --netlist $(1) --out $(2) --stages $(ECO_SYNTH)/stages --design eco/design.json \
	    --parameter LANES=$(LANES) --threads $(CHECK_THREADS) --wall $(EQUIV_WALL_S) $(EQUIV_SCAN_OPTIONS)
endef
