# =============================================================================
# checks.mk : tool commands behind equivalence, simulation and checks
# =============================================================================
#
# Equivalence runs eqcheck against a reference that gatesyn writes from the
# RTL, simulation runs Poppy, and the timing session of the clock check
# runs laypnr.

EQUIV_TOOL   := eqcheck
SIM_TOOL     := poppy
MODEL_TOOL   := gatesyn
SESSION_TOOL := laypnr

EQUIV_WALL_S := 1800

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# eqcheck runs in the real folder under build, with its inputs one folder
# below; see tools/eqcheck/equiv.py.
# $(call run_equivalence,NETLIST,OUT,OPTIONS)
define run_equivalence
	$(PYTHON) tools/eqcheck/equiv.py --netlist $(1) --out $(2) --stages $(SYNTH_DIR)/stages \
	    --parameter LANES=$(LANES) --threads $(CHECK_THREADS) --wall $(EQUIV_WALL_S) $(3)
endef

# Scan flops and the stitched chains are compared with shift off. The
# scan outputs, which the RTL ties low, come off both designs.
EQUIV_SCAN_OPTIONS := --remove-output scan_out --constant scan_en=0

# A mutant of the RTL (a patch) synthesized by gatesyn and compared with the
# RTL by eqcheck from the reset on; see tools/eqcheck/mutant_proof.py. A
# command, not a recipe line, so that a loop can run several.
# $(call mutant_proof_command,PATCH,OUT,EXPECT,OPTIONS)
mutant_proof_command = $(PYTHON) tools/eqcheck/mutant_proof.py --patch $(1) --out $(2) --expect $(3) \
    --parameter LANES=$(LANES) --threads $(CHECK_THREADS) --wall $(EQUIV_WALL_S) $(4)

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# Cell models without delays, written from the kit's Liberty. Clock gates
# get none, so the scan bench brings its own.
# $(call run_cell_models,OUT,LIBERTY)
define run_cell_models
	@mkdir -p $(dir $(1))
	$(MODEL_TOOL) models $(foreach lib,$(2),--lib $(lib)) -o $(1) > $(1:.v=.log) 2>&1 \
	    || { tail -n 20 $(1:.v=.log); exit 1; }
endef

# The log is judged by the check's own script, so the simulator's exit
# status is not used here.
# $(call run_simulation,FILE_LIST,TOP,LOG,PLUSARGS)
define run_simulation
	-$(SIM_TOOL) sim -f $(1) --top $(2) $(4) > $(3) 2>&1
endef

# The same from another folder, for a bench that reads its data by a path
# from where it runs. The file list holds absolute paths.
# $(call run_simulation_in,FOLDER,FILE_LIST,TOP,LOG,PLUSARGS)
define run_simulation_in
	-cd $(1) && $(SIM_TOOL) sim -f $(abspath $(2)) --top $(3) $(5) > $(abspath $(4)) 2>&1
endef

# -----------------------------------------------------------------------------
# Timing session
# -----------------------------------------------------------------------------

# $(call run_session,SCRIPT,LOG,ENVIRONMENT)
define run_session
	$(3) $(SESSION_TOOL) -no_init -no_splash -threads $(CHECK_THREADS) -exit $(1) > $(2) 2>&1 \
	    || { tail -n 3 $(2); exit 1; }
	@tail -n 1 $(2)
endef
