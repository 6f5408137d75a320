# =============================================================================
# shift.sdc : scan shift mode constraints (ps, fF)
# =============================================================================

set constraint_dir [file dirname [info script]]

# =============================================================================
# Tester clock
# =============================================================================

# One 100 MHz tester clock drives both clock ports, so the two clocks share
# a waveform and are timed together.
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_clk}]
set_clock_uncertainty -hold  10 [get_clocks {core_clk apb_clk}]

# =============================================================================
# Test controls
# =============================================================================

# Shift enable, and the reset bypass that keeps the synchronizers off the
# chains' reset path.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraint_dir ports.sdc]

# =============================================================================
# Scan chains
# =============================================================================

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 4500 $scan_inputs
set_input_delay  {*}$core_outside -min 0    $scan_inputs
set_output_delay {*}$core_outside -max 4500 $scan_outputs
set_output_delay {*}$core_outside -min 0    $scan_outputs

# =============================================================================
# Functional ports
# =============================================================================

set held_inputs  [list {*}$ingress_inputs {*}$reseed_inputs {*}$egress_inputs \
                       {*}$apb_inputs {*}$core_reset {*}$apb_reset]
set idle_outputs [list {*}$ingress_outputs {*}$reseed_outputs {*}$egress_outputs {*}$apb_outputs]

# The tester holds the functional inputs and resets while the chains
# shift, so their paths are bounded to one tester period and have no budget.
# With scan_mode at 1 the reset pins pass the bypass straight to the flops'
# resets and to the ready and valid gates.
set_max_delay 10000 -ignore_clock_latency -from $held_inputs
# Held inputs do not change during shift, so hold is not checked.
set_false_path -hold -from $held_inputs

# The tester does not observe the functional outputs during shift; bounded
# like the held inputs.
set_max_delay 10000 -ignore_clock_latency -to $idle_outputs
# Outputs are not observed during shift, so hold is not checked.
set_false_path -hold -to $idle_outputs

# =============================================================================
# Variation
# =============================================================================

source [file join $constraint_dir derates.sdc]
