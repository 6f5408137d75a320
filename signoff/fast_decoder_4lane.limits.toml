# fast_decoder_4lane: limits of the four-lane derivative of release 1.1

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling: twice the estimate of 50,000 at the planned four lanes

[limits]
ir_drop_pct = 2.4               # 3% at 1.25 times peak power, static drop being linear in current

[routing]
top_layer = "M7"                # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_128x64 = 3.0   # two-port, accessed every cycle
macro_mw.fakeram7_128x64    = 2.0   # single-port, accessed every cycle

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

# Port budgets by interface
[[timing.port]]
name      = "ing_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = "rsd_*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = "egr_*"
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = "apb_p*"
modes     = ["func"]
input_ns  = [0.0, 4.5]
output_ns = [0.0, 4.5]
load_ff   = 10

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 4.5]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.5]
load_ff   = 10

[[timing.port]]
name      = "*"
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 5

# Throughput and latency from the testbench
[[goal]]
figure = "bench_fields_per_lane_cycle"
min    = 0.98

[[goal]]
figure = "bench_latency_cycles"
max    = 13

# Outline frozen after the first full layout: 451.98 x 75.33 um, 6:1, 52% utilization
[[goal]]
figure = "die_area_um2"
min    = 34047.5
max    = 34048.0
