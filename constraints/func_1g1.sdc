# =============================================================================
# func_1g1.sdc : functional mode of the 1.1 GHz grade (ps, fF)
# =============================================================================

set constraint_dir [file dirname [info script]]

# =============================================================================
# core_clk
# =============================================================================

# 1.1 GHz, the period rounded down. Every other figure is the release's:
# the port budgets are absolute, since the neighbours' delays do not shrink
# with the block's clock.
set core_period 909

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  10 [get_clocks core_clk]

# =============================================================================
# apb_clk
# =============================================================================

create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks apb_clk]
set_clock_uncertainty -hold  10 [get_clocks apb_clk]

# =============================================================================
# Test controls
# =============================================================================

# Scan shift and the reset bypass are off in functional mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraint_dir ports.sdc]

# =============================================================================
# Interfaces on core_clk
# =============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# Ingress
set_input_delay  {*}$core_outside -max 400 $ingress_inputs
set_input_delay  {*}$core_outside -min 0   $ingress_inputs
set_output_delay {*}$core_outside -max 400 $ingress_outputs
set_output_delay {*}$core_outside -min 0   $ingress_outputs

# Re-seed
set_input_delay  {*}$core_outside -max 500 $reseed_inputs
set_input_delay  {*}$core_outside -min 0   $reseed_inputs
set_output_delay {*}$core_outside -max 500 $reseed_outputs
set_output_delay {*}$core_outside -min 0   $reseed_outputs

# Egress
set_input_delay  {*}$core_outside -max 450 $egress_inputs
set_input_delay  {*}$core_outside -min 0   $egress_inputs
set_output_delay {*}$core_outside -max 450 $egress_outputs
set_output_delay {*}$core_outside -min 0   $egress_outputs

# =============================================================================
# Interfaces on apb_clk
# =============================================================================

set apb_outside [at_mean_arrival apb_clk]

set_input_delay  {*}$apb_outside -max 4500 $apb_inputs
set_input_delay  {*}$apb_outside -min 0    $apb_inputs
set_output_delay {*}$apb_outside -max 4500 $apb_outputs
set_output_delay {*}$apb_outside -min 0    $apb_outputs

# =============================================================================
# Scan ports
# =============================================================================

# scan_in reaches only SI pins, which scan_en = 0 deselects here, so its
# paths are bounded to one core_clk period and have no budget.
set_max_delay $core_period -ignore_clock_latency -from $scan_inputs
# scan_in carries nothing in this mode, so hold is not checked.
set_false_path -hold -from $scan_inputs

# scan_out shows only a chain's last flop, which nothing outside reads in
# this mode; bounded like scan_in.
set_max_delay $core_period -ignore_clock_latency -to $scan_outputs
# scan_out carries nothing in this mode, so hold is not checked.
set_false_path -hold -to $scan_outputs

# =============================================================================
# Resets
# =============================================================================

# core_rst_n is asynchronous and reaches only the first stage of two
# synchronizers, the core one and the bridge's copy on apb_clk. With
# scan_mode at 0 the bypass is off, so the ready and valid gates and every
# flop's reset see the synchronized reset. The pin is bounded to one core_clk
# period of wire and buffer delay.
set_max_delay $core_period -ignore_clock_latency -from $core_reset
# core_rst_n has no clock of its own, so hold is not checked.
set_false_path -hold -from $core_reset

# apb_rst_n reaches only the first stage of its own synchronizer, and the
# bridge's pready gate uses the synchronized reset. Bounded like core_rst_n.
set_max_delay $core_period -ignore_clock_latency -from $apb_reset
# apb_rst_n has no clock of its own, so hold is not checked.
set_false_path -hold -from $apb_reset

# =============================================================================
# apb_clk and core_clk crossing
# =============================================================================

# The bridge request and acknowledge pass two-flop synchronizers. The
# address and write data are held while the request is high, and the read
# data and error from the edge that raises the acknowledge until the next
# request. Each crossing path is bounded to one core_clk period without the
# clock trees, so the held words settle before the synchronized request or
# acknowledge is seen. Chain 0's scan hop from the APB flops through the
# lockup latch into the core flops falls in this group too, and scan_en = 0
# deselects it.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Held words and synchronizer inputs have no hold relation across clocks.
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Acknowledge, read data and error back to the bridge, bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Held words and synchronizer inputs have no hold relation across clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# =============================================================================
# Variation
# =============================================================================

source [file join $constraint_dir derates.sdc]
