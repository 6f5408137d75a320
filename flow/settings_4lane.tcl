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

# Frozen outline in um: 271 rows, six times as long as high, derived from
# the synthesized cell area at release 1.0's growth of 1.33 to the final
# stage and 52% utilization; the first full layout ended at 52.3%.
set die_size            {451.980 75.330}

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
# Placement
# =============================================================================

# With the release's 0.60, the placer packed cells under the north macros'
# pin rows and global routing left 4 gcell edges on M2, M4 and M6 a track
# over capacity. The cells take about 48% of the free core, and 0.55 left
# none, with 44 ps of setup slack at global route against 33 ps.
set place_density       0.55

# =============================================================================
# Clock tree and timing repair
# =============================================================================

# With the release's 30 ps bound, the tree of the longer strip ended 50.6 ps
# wide at SS, and the west end's ingress port registers, under a leaf buffer
# of 63 ps, 38 ps from the mean. A bound of 20 ps gave 22.6 ps and 15.5 ps.
set clock_max_skew      20

# =============================================================================
# Routing
# =============================================================================

# The template stores' M4 pin rows stand closer along the strip than at
# three lanes, and with 0.10 of M4 kept back one gcell edge at a pin-row
# corner stayed a track over capacity after global routing, where M4 as a
# whole was 43% used. 0.05 of M4 gives those corners the track.
set routing_adjustments {M2 0.15 M3 0.25 M4 0.05 M5 0.25 M6 0.10 M7 0.25}
