# =============================================================================
# ports.sdc : top-level ports grouped by interface
# =============================================================================

set ingress_inputs  [get_ports {ing_tdata[*] ing_tkeep[*] ing_tuser[*] ing_tlast ing_tvalid}]
set ingress_outputs [get_ports {ing_tready ing_lane_ready[*]}]

set reseed_inputs   [get_ports {rsd_tdata[*] rsd_tuser[*] rsd_tlast rsd_tvalid}]
set reseed_outputs  [get_ports {rsd_tready}]

set egress_inputs   [get_ports {egr_tready}]
set egress_outputs  [get_ports {egr_tdata[*] egr_tuser[*] egr_tvalid}]

set apb_inputs      [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs     [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

set scan_inputs     [get_ports {scan_in[*]}]
set scan_outputs    [get_ports {scan_out[*]}]
set test_controls   [get_ports {scan_en scan_mode}]

set core_reset      [get_ports {core_rst_n}]
set apb_reset       [get_ports {apb_rst_n}]

# -----------------------------------------------------------------------------
# Drive and load
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 5  [all_outputs]
set_load 10 $apb_outputs
set_load 10 $scan_outputs
