# =============================================================================
# settings.tcl : flow settings by stage
# =============================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
set top       fast_decoder

# =============================================================================
# Kit
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set lef_dir      $platform_dir/lef

set tech_lef   $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs  [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                     $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
# The SRAM abstracts are run-time copies of the kit's, with the M4 supply
# strips and obstruction pulled back from the pin edge (derive_macro_lef.py).
set kit_copy_dir [file join $flow_root build kit]
set macro_lefs [list $kit_copy_dir/fakeregfile_128x64.lef \
                     $kit_copy_dir/fakeram7_128x64.lef]

set two_port_master    fakeregfile_128x64
set single_port_master fakeram7_128x64

set threshold_flavours {LVT SLVT}
set liberty_groups     {AO INVBUF OA SEQ SIMPLE}

# Liberty of every flavour at one corner (SS, TT or FF), flavour by flavour.
proc cell_liberty {corner} {
    set files {}
    foreach flavour $::threshold_flavours {
        foreach group $::liberty_groups {
            lappend files {*}[lsort [glob $::lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]]
        }
    }
    return $files
}

# The SRAM views are typical only and serve every corner.
set macro_liberty [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram7_128x64.lib]

# Timing corners of the stages from the clock tree on, by Liberty corner.
set timing_corners  {slow SS fast FF}

set site            asap7sc7p5t
set row_height      0.270
set tap_master      TAPCELL_ASAP7_75t_L
set port_driver     BUFx4_ASAP7_75t_L
set rc_script       $platform_dir/setRC.tcl
set rcx_rules       $platform_dir/rcx_patterns.rules
set tracks_script   $platform_dir/openRoad/make_tracks.tcl

# =============================================================================
# Synthesis
# =============================================================================

set synth_corner SS

# Flops without a scan twin, latches and the small x1p and xp drives are
# barred, so every flop can later become an SDFH. Synthesis also leaves out
# the scan flops and the lockup latch, which layout puts in.
set layout_dont_use {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4*
    DFFLQx4*
    DFFLQN*
    DFFASRHQNx1*
    DHL*
}
set dont_use [concat $layout_dont_use {SDF* DLL*}]

# =============================================================================
# Floorplan
# =============================================================================

set aspect_ratio        6.0
set target_utilisation  0.52

set core_margin         1.080

# Cell area growth from synthesis to the placed design with scan, as
# measured on the first placement.
set placed_growth       1.19

# Frozen outline in um: 6:1, 52% utilisation at the final stage from the
# measured growth of cell area from synthesis to the routed design.
set die_size            {421.200 70.200}

set west_zone_um        40.0
set east_zone_um        25.0
set macro_halo          2.0

# Macros lie with their long sides east-west and their pin edges to the
# centre band (R90 north, R270 south).

# Row pieces shorter than this beside a macro would get no tap, so they go.
set row_min_width       14.0
set tap_distance        25.0

set pin_layers          {M4 M6}
set west_ports {
    core_clk apb_clk core_rst_n apb_rst_n
    ing_tdata* ing_tkeep* ing_tuser* ing_tlast ing_tvalid ing_tready ing_lane_ready*
    apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr
    scan_en scan_mode scan_in* scan_out*
}
set east_ports {
    egr_tdata* egr_tuser* egr_tvalid egr_tready
    rsd_tdata* rsd_tuser* rsd_tlast rsd_tvalid rsd_tready
}

set signal_layers       M2-M7
set top_signal_layer    M7

# =============================================================================
# Power grid
# =============================================================================

set supply_volts        0.70

# Bumps: 50 um pitch from (25, 25) of the die, VDD where i + j is even.
set bump_pitch          50.0
set bump_offset         25.0
set bump_landing        16.0

set rail_width          0.018

# Straps by layer:       width  spacing  pitch  offset
set m5_strap            {0.120  0.072   2.700  0.300}
set m6_strap            {0.288  0.096   2.700  0.513}
set m7_strap            {0.544  0.544   5.400  1.000}
set m9_strap            {2.000  1.000}

# M8 straps run east-west, 2 um wide with 1 um between, the most that the
# kit's rules for long M8 edges allow. The rail whose outermost bump feeds
# an end of the strip from one side takes this share of M8 there.
set m8_strap_width      2.000
set m8_strap_space      1.000
set m8_end_share        0.75

# Supply vias onto a turned macro's strips keep this far from its pin edge.
set macro_pin_keepout   0.4

set cut_pitch_m6_m7     {0.34 0.08}
set cut_pitch_m8_m9     0.114

# M8 and M9 have no resistance in the platform. Sign-off takes 0.01 per um
# at minimum width (0.4 ohm a square), above the extraction rules' 8.4e-3
# and 8.9e-3, so the flow takes the same.
set m8_resistance       0.010
set m9_resistance       0.010

# =============================================================================
# Placement
# =============================================================================

set place_density       0.60
set place_seed          1

# =============================================================================
# Clock tree and timing repair
# =============================================================================

set clock_root_buffer   BUFx16f_ASAP7_75t_L
set clock_buffers       {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer    M5
set clock_max_skew      30

# Nets of the tree above the leaf buffers run on M5 to M7 at twice the
# spacing. The kit's width tables allow only 0.024, 0.12 um and up on M5
# and 0.032, 0.16 um and up on M6 and M7, so the width stays single.
set clock_trunk_layers  M5-M7
set clock_trunk_rule    {M5:M7 *2}

# SRAM clock pins. One on the ungated clock is held off its net while the
# tree is built.
set macro_clock_pins    {clk rclk wclk}

# Margins in ps. Nearly every scan hop (QN straight to SI under one leaf
# buffer) meets hold at FF by under 20 ps, so each ps of hold margin costs
# about 700 buffers; the margin is kept small here and hold is repaired
# again on routed parasitics.
set setup_margin        10
set hold_margin         10

# Hold margin of the ECO, which times extracted parasitics.
set eco_hold_margin     5

# The shift ECO times only shift mode, where a 10 ns clock leaves every
# path setup slack, so its hold cells could land on a path that func mode
# needs fast. The nets of func paths with less setup slack than this, about
# one slow hold cell (HB1xp67 at SS, 80 ps) and some room, are kept from it.
set eco_protect_slack   100

# The HB delay cells fall under the bar on xp drives. Hold repair alone may
# use them: a trial needed a fifth fewer hold cells with them.
set hold_cells          {HB*_ASAP7_75t_L}

# =============================================================================
# Routing
# =============================================================================

# Share of each layer's tracks that global routing leaves for detailed
# routing. The strip's buses run east-west, so the horizontal layers keep
# less in reserve; with 0.25 on every layer a few gcells overflowed.
set routing_adjustments {M2 0.15 M3 0.25 M4 0.10 M5 0.25 M6 0.10 M7 0.25}
set route_threads       8
set route_calls         3

# Fill: plain fill cells of both flavours, so that every gap matches the
# implant of its neighbours; the taps stay.
set fill_cells          {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# =============================================================================
# Layout picture
# =============================================================================

set picture_width       1200

# =============================================================================
# Scan
# =============================================================================

set scan_chains         8
set scan_balance        10
set lockup_master       DLLx1_ASAP7_75t_L
set test_port_buffer    BUFx4_ASAP7_75t_L

# Each plain flop and its scan twin.
set scan_twins {
    DFFHQNx1 SDFHx1
    DFFHQNx2 SDFHx2
    DFFHQNx3 SDFHx3
}

# Reset synchronizers stay off the chains, and no chain ends on the first
# stage of another synchronizer.
set scan_exclude_patterns    {u_core_reset.* u_apb_reset.*}
set synchronizer_first_stages {*sync_first*}

# =============================================================================
# Early IR
# =============================================================================

set ir_corner           TT
set ir_limit_pct        2.4
set macro_power_mw      [dict create fakeregfile_128x64 3.0 fakeram7_128x64 2.0]

# Switching activity per cycle of every standard-cell net, until the peak
# workload's dump is given.
set ir_activity         0.20

# =============================================================================
# Spare cells
# =============================================================================

# Groups of spare cells for metal-only fixes, placed by flow/spares.tcl
# between the floorplan and placement. The release has none; a derivative
# that carries them sets the groups in its own settings.
set spare_groups        {}

# =============================================================================
# Settings of a derivative
# =============================================================================

# A derivative of the block names a file of its own settings in
# FLOW_SETTINGS, read last, so that each of its values replaces the
# release's. Without it every stage runs on the release's settings above.
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
    source [file join $flow_root $::env(FLOW_SETTINGS)]
}
