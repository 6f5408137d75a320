# =============================================================================
# hooks.tcl : layout commands with options of this router only
# =============================================================================

# Design-rule repair that also buffers ports held by case analysis, which the
# router skips by default.
proc repair_design_with_case_ports {} {
    repair_design -case_ports
}
