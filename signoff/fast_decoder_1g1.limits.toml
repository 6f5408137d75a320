# fast_decoder_1g1: limits of the 1.1 GHz speed grade of release 1.1

kind  = "block"
kit   = "asap7"
cells = 100000                  # ceiling: twice the estimate of 50,000

[limits]
ir_drop_pct = 2.4               # 3% at 1.25 times peak power, static drop being linear in current

[routing]
top_layer = "M7"                # M8 and M9 carry power only

[power]
macro_mw.fakeregfile_128x64 = 3.301 # two-port, accessed every cycle: 3.0 mW at 1.0 ns, the same energy per access at 0.909 ns
macro_mw.fakeram7_128x64    = 2.201 # single-port, accessed every cycle: 2.0 mW at 1.0 ns

# Clocks by mode
[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 0.909              # 1.1 GHz, period rounded down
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

# Outline fixed at RTL freeze: 421.20 x 70.20 um, 6:1, 52% utilization
[[goal]]
figure = "die_area_um2"
min    = 29568.0
max    = 29568.5
