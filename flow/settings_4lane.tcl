# =============================================================================
# settings_4lane.tcl : settings of the four-lane derivative, release 1.3
# =============================================================================
#
# Read after flow/settings.tcl when FLOW_SETTINGS names this file; every
# value here replaces the release's, and every other setting holds as the
# release has it.

# =============================================================================
# Floorplan
# =============================================================================

# Outline: derived from the synthesized cell area and the growth that
# release 1.0 measured from synthesis to its final stage (1.329, runs/r11),
# at 52% utilization, in whole rows, six times as long as high, until the
# derivative's first full layout freezes it.
set die_size            {}
set placed_growth       1.33

# West zone with the pins, ingress, gap tracker, distributor and registers;
# four lane zones of about 98 um; east zone with egress and re-seed.
set west_zone_um        40.0
set east_zone_um        25.0

# =============================================================================
# Spare cells
# =============================================================================

# Groups on a grid of rows and columns over the core, each group in a few
# adjacent cell rows about its grid point. A row beside a macro passes the
# group's cells to the next row within reach_um of the point's x.
set spare_groups        {rows 2  columns 11  cell_rows 3  reach_um 8.0}

# Cells of a group by master and count, with one tie-low cell that holds
# every spare input; the outputs stay open.
set spare_cells {
    NAND2x1_ASAP7_75t_L   4
    NOR2x1_ASAP7_75t_L    4
    INVx1_ASAP7_75t_L     4
    AOI21x1_ASAP7_75t_L   2
    OAI21x1_ASAP7_75t_L   2
    AOI22x1_ASAP7_75t_L   1
    OAI22x1_ASAP7_75t_L   1
    XOR2x1_ASAP7_75t_L    1
    BUFx2_ASAP7_75t_L     3
    DFFHQNx1_ASAP7_75t_L  2
}
set spare_tie_master    TIELOx1_ASAP7_75t_L

# Cells are named spare_<group>_<index> and spare_<group>_tie, the tie net
# spare_<group>_low. Spare flops stay plain and off the scan chains.
set spare_prefix          spare
set scan_exclude_patterns {u_core_reset.* u_apb_reset.* spare_*}

# Every standard cell of the core lies this close to a group, Manhattan
# from its centre to the group's box.
set spare_reach_um        40.0

# =============================================================================
# Clock tree and timing repair
# =============================================================================

# With the release's 30 ps bound, the tree of the longer strip ended 50.6 ps
# wide at SS, and the west end's ingress port registers, under a leaf buffer
# of 63 ps, 38 ps from the mean. A bound of 20 ps gave 22.6 ps and 15.5 ps.
set clock_max_skew      20
