# =============================================================================
# derivative.mk : tool commands of the four-lane derivative
# =============================================================================
#
# The derivative runs the release's recipes of tools.mk and checks.mk in its
# own folder; only its equivalence needs its own design file and stages.

# The derivative's final netlist against its RTL, with its synthesis's
# stages as hints; eqcheck runs as in run_equivalence.
# $(call run_derivative_equivalence,NETLIST,OUT)
define run_derivative_equivalence
	$(PYTHON) tools/eqcheck/equiv.py --netlist $(1) --out $(2) --stages $(DERIV_FLOW)/synth/stages \
	    --design $(DERIV_DESIGN) --parameter LANES=$(DERIV_LANES) --threads $(CHECK_THREADS) \
	    --wall $(EQUIV_WALL_S) $(EQUIV_SCAN_OPTIONS)
endef
