# =============================================================================
# spares.mk : spare cell check and hand-off list of the derivative
# =============================================================================

.PHONY: 4lane-check-spares 4lane-test-check-spares 4lane-spare-list

# The check reads the spare settings through the derivative's settings file,
# the netlist beside the DEF and the spare stage's table of cells.
SPARE_DEF      ?= $(DERIV_FINAL_DEF)
SPARE_NETLIST  ?= $(SPARE_DEF:.def=.v)
SPARE_REPORT   ?= $(DERIV_FLOW)/reports/spares.rpt
SPARE_FIGURE   := $(DERIV)/checks/spare_grid/figure.txt
SPARE_LIST     ?= $(DERIV_FINAL)/spare_cells.txt
CHECK_SPARES    = FLOW_SETTINGS=$(DERIV_SETTINGS) $(PYTHON) scripts/check_spares.py

4lane-check-spares: $(MACRO_LEFS)
	@rm -f $(SPARE_FIGURE)
	$(CHECK_SPARES) $(SPARE_DEF) --netlist $(SPARE_NETLIST) --report $(SPARE_REPORT) --figure $(SPARE_FIGURE)

4lane-spare-list:
	FLOW_SETTINGS=$(DERIV_SETTINGS) $(PYTHON) scripts/spare_list.py $(SPARE_DEF) --out $(SPARE_LIST)

# -----------------------------------------------------------------------------
# Bad inputs
# -----------------------------------------------------------------------------

# Two groups of three cells (tests/cases/spares/settings.tcl); each case is
# the good one with a single fault, and the good one must pass.
SPARE_CASES      := tests/cases/spares
CHECK_SPARE_CASE  = FLOW_SETTINGS=$(SPARE_CASES)/settings.tcl $(PYTHON) scripts/check_spares.py

4lane-test-check-spares: CHECKS := $(DERIV)/checks
4lane-test-check-spares: $(MACRO_LEFS)
	@mkdir -p $(CHECKS)/cases
	$(CHECK_SPARE_CASE) $(SPARE_CASES)/good.def --netlist $(SPARE_CASES)/good.v --report $(SPARE_CASES)/good.rpt \
	    > $(CHECKS)/cases/spare_good.log 2>&1 || { cat $(CHECKS)/cases/spare_good.log; exit 1; }
	@echo "spare_good passed the good input: $$(tail -n 1 $(CHECKS)/cases/spare_good.log)"
	$(call expect_failure,spare_far,$(CHECK_SPARE_CASE) $(SPARE_CASES)/far.def --netlist $(SPARE_CASES)/good.v \
	    --report $(SPARE_CASES)/good.rpt,1 of 9 cells beyond 40 um of every group.* _000001_ 51.5 um)
	$(call expect_failure,spare_missing,$(CHECK_SPARE_CASE) $(SPARE_CASES)/missing.def --netlist $(SPARE_CASES)/good.v \
	    --report $(SPARE_CASES)/good.rpt,group 01: 1 NAND2x1_ASAP7_75t_L missing)
	$(call expect_failure,spare_netlist,$(CHECK_SPARE_CASE) $(SPARE_CASES)/good.def \
	    --netlist $(SPARE_CASES)/no_spare_flop.v --report $(SPARE_CASES)/good.rpt,spare_01_01 DFFHQNx1_ASAP7_75t_L not in the netlist)
	$(call expect_failure,spare_moved,$(CHECK_SPARE_CASE) $(SPARE_CASES)/good.def --netlist $(SPARE_CASES)/good.v \
	    --report $(SPARE_CASES)/moved.rpt,spare_01_01 moved from .151.146)
	$(call expect_failure,spare_open_input,$(CHECK_SPARE_CASE) $(SPARE_CASES)/open_input.def \
	    --netlist $(SPARE_CASES)/good.v --report $(SPARE_CASES)/good.rpt,spare_00_00/B is open)
	$(call expect_failure,spare_driving_output,$(CHECK_SPARE_CASE) $(SPARE_CASES)/driving_output.def \
	    --netlist $(SPARE_CASES)/good.v --report $(SPARE_CASES)/good.rpt,spare_01_00/Y is on state with)
	$(call expect_failure,spare_gated_leaf,$(CHECK_SPARE_CASE) $(SPARE_CASES)/gated_leaf.def \
	    --netlist $(SPARE_CASES)/good.v --report $(SPARE_CASES)/good.rpt,spare_00_01/CLK shares .* with u_gate.u_cell/CLK)
	$(call expect_failure,spare_broken_line,$(CHECK_SPARE_CASE) $(SPARE_CASES)/broken_line.def \
	    --netlist $(SPARE_CASES)/good.v --report $(SPARE_CASES)/good.rpt,line 15: cannot read the place of spare_00_01)
	$(call expect_failure,spare_no_def,$(CHECK_SPARE_CASE) $(SPARE_CASES)/absent.def \
	    --netlist $(SPARE_CASES)/good.v --report $(SPARE_CASES)/good.rpt,cannot check: .*absent.def)
