# =============================================================================
# settings.tcl : two spare groups of three cells for the check's cases
# =============================================================================

set spare_groups        {rows 1  columns 2  cell_rows 1  reach_um 8.0}
set spare_cells {
    NAND2x1_ASAP7_75t_L   1
    DFFHQNx1_ASAP7_75t_L  1
}
set spare_tie_master    TIELOx1_ASAP7_75t_L
set spare_prefix        spare
set spare_reach_um      40.0
