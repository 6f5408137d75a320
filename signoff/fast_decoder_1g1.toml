# =============================================================================
# fast_decoder_1g1.toml : sign-off of the 1.1 GHz grade, release 1.2
# =============================================================================

include = "signoff/fast_decoder_1g1.limits.toml"
name    = "fast_decoder_1g1"
design  = "grade/design.json"

# The patched RTL of release 1.1 and its synthesis, and the layout of the
# timing ECO on release 1.1's final database (make grade-final).
[files]
synth = "build/eco/synth/synth.v"
def   = "build/1g1/flow/final/fast_decoder.def"
gds   = "build/1g1/flow/final/fast_decoder.gds"

# -----------------------------------------------------------------------------
# Frozen release 1.1 layout
# -----------------------------------------------------------------------------

# The grade starts from the final layout of release 1.1, which make rebuilds
# from the frozen RTL, scripts and patch. The timing ECO swaps thresholds,
# grows cells into free sites at their own origin and adds buffers, so the
# netlist keeps its logic and every release cell keeps its place.
[frozen]
start  = "build/eco/flow/final/fast_decoder.def"
keep   = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]

# The ECO's size, from the probe of release 1.1's database at 909 ps
# (runs/r27): 67 failing endpoints, whose worst paths hold 72 registers and
# 567 other cells, with 2,355 drivers of their side inputs two levels back.
# Every cell that changes is one of these, swapped or grown in place. The
# buffers are bounded by the area left under 52.5% utilization, 31.9 um2,
# at the smallest buffer's 0.0875 um2. Nothing is removed or moved.
[[goal]]
figure = "cells_resized"
min    = 1
max    = 2994

[[goal]]
figure = "cells_added"
max    = 364

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# A threshold swap keeps every pin shape, so only a grown cell's nets and a
# buffer's input and output are routed again: two nets for each of the 364
# buffers that the area allows (728), and as many again for the grown cells
# and for the neighbours that detailed routing moves.
[[goal]]
figure = "nets_rerouted"
max    = 1500

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func_1g1.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The layout uses run-time copies of the kit's SRAM abstracts with their M4
# pin edges cleared. The kit's SRAM Liberty carries placeholder internal
# power, which the run-time copies under build/kit leave out, so each macro
# counts once, at its figure under [power].
[[macro]]
name  = "fakeregfile_128x64"
lef   = "build/kit/fakeregfile_128x64.lef"
model = ["sim/fakeregfile_128x64.v"]
lib   = { slow = "build/kit/fakeregfile_128x64.lib", typical = "build/kit/fakeregfile_128x64.lib", fast = "build/kit/fakeregfile_128x64.lib" }

[[macro]]
name  = "fakeram7_128x64"
lef   = "build/kit/fakeram7_128x64.lef"
model = ["sim/fakeram7_128x64.v"]
lib   = { slow = "build/kit/fakeram7_128x64.lib", typical = "build/kit/fakeram7_128x64.lib", fast = "build/kit/fakeram7_128x64.lib" }

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops become scan flops after the floorplan and are stitched into 8 chains after the first placement. The RTL ties scan_out low and leaves scan_in unread, and functional mode holds both test controls low"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["scan_lockup_latch"]
reason = "DLLx1 lockup latch of chain 0, where the apb_clk flops hand over to the core_clk flops; it holds the bit for half a cycle against the skew between the two clock trees"

[[allow]]
what   = "constant_output"
names  = [
    "egr_tdata[192]", "egr_tdata[193]", "egr_tdata[194]", "egr_tdata[195]",
    "egr_tdata[196]", "egr_tdata[197]", "egr_tdata[198]", "egr_tdata[199]",
    "egr_tdata[200]", "egr_tdata[201]", "egr_tdata[202]", "egr_tdata[203]",
    "egr_tdata[204]", "egr_tdata[205]", "egr_tdata[206]", "egr_tdata[207]",
    "egr_tdata[208]", "egr_tdata[209]", "egr_tdata[210]", "egr_tdata[211]",
    "egr_tdata[212]", "egr_tdata[213]", "egr_tdata[214]", "egr_tdata[215]",
    "egr_tdata[216]", "egr_tdata[217]", "egr_tdata[218]", "egr_tdata[219]",
    "egr_tdata[220]", "egr_tdata[221]", "egr_tdata[222]", "egr_tdata[223]",
    "egr_tdata[224]", "egr_tdata[225]", "egr_tdata[226]", "egr_tdata[227]",
    "egr_tdata[228]", "egr_tdata[229]", "egr_tdata[230]", "egr_tdata[231]",
    "egr_tdata[232]", "egr_tdata[233]", "egr_tdata[234]", "egr_tdata[235]",
    "egr_tdata[236]", "egr_tdata[237]", "egr_tdata[238]", "egr_tdata[239]",
    "egr_tdata[240]", "egr_tdata[241]", "egr_tdata[242]", "egr_tdata[243]",
    "egr_tdata[244]", "egr_tdata[245]", "egr_tdata[246]", "egr_tdata[247]",
    "egr_tdata[248]", "egr_tdata[249]", "egr_tdata[250]", "egr_tdata[251]",
    "egr_tdata[252]", "egr_tdata[253]", "egr_tdata[254]", "egr_tdata[255]",
]
reason = "at LANES = 3 field slot 3 of an egress beat is never valid, and its data is tied to zero"

[[allow]]
what   = "constant_output"
names  = [
    "egr_tuser[57]", "egr_tuser[58]", "egr_tuser[59]", "egr_tuser[60]",
    "egr_tuser[61]", "egr_tuser[62]", "egr_tuser[63]", "egr_tuser[64]",
    "egr_tuser[65]", "egr_tuser[66]", "egr_tuser[67]", "egr_tuser[68]",
    "egr_tuser[69]", "egr_tuser[70]", "egr_tuser[71]", "egr_tuser[72]",
    "egr_tuser[73]", "egr_tuser[74]", "egr_tuser[75]",
]
reason = "at LANES = 3 the user bits of field slot 3 (valid, poison, null and tag) are tied to zero"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "APB addresses are byte addresses of 32-bit registers, and apb_paddr[1:0] is ignored"

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.reset_sync_stage"]
modes  = ["func"]
reason = "core_rst_n is asserted asynchronously and enters the two-flop reset synchroniser u_core_reset"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset.reset_sync_stage"]
modes  = ["func"]
reason = "apb_rst_n is asserted asynchronously and enters the two-flop reset synchroniser u_apb_reset"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "apb_rst_n"]
modes  = ["shift"]
reason = "scan_mode = 1 takes both reset pins past their synchronisers straight to the registers, so the tester drives the resets as data and holds them while the chains shift"

# APB handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_bridge.apb_request"]
to     = ["u_control.u_request_sync.sync_first"]
stages = 2
reason = "four-phase request from the APB bridge into the core_clk domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.apb_acknowledge"]
to     = ["u_apb_bridge.u_acknowledge_sync.sync_first"]
stages = 2
reason = "four-phase acknowledge from the core_clk domain back to the APB bridge"

[[crossing]]
scheme = "synchroniser"
from   = ["core_rst_n"]
to     = ["u_apb_bridge.u_core_reset_sync.sync_first"]
stages = 2
reason = "the bridge sees the core reset pin through its own two flops and answers every access with an error while the core is in reset"

# Held words
[[crossing]]
scheme = "qualified"
from   = ["u_apb_bridge.apb_address", "u_apb_bridge.apb_write", "u_apb_bridge.apb_write_data"]
to     = ["u_control.address", "u_control.write", "u_control.write_data"]
reason = "the bridge holds the access while the request is high, and u_control captures it only once the synchronised request is seen in its idle state"

[[crossing]]
scheme = "qualified"
from   = ["u_control.apb_read_data", "u_control.apb_error"]
to     = ["u_apb_bridge.apb_prdata", "u_apb_bridge.apb_pslverr"]
reason = "u_control holds the read data and error while the acknowledge is high, and the bridge takes them only when the synchronised acknowledge finishes the access"

# -----------------------------------------------------------------------------
# Power and IR drop
# -----------------------------------------------------------------------------

# Bumps lie on a 50 um pitch from (25, 25) um of the block origin, VDD
# where i + j is even. Only the row at y = 25 um falls inside the 421.2 um
# die: VDD at x = 25, 125, 225 and 325 um, VSS at 75, 175, 275 and 375 um.
# A bump lands on the five 2 um M9 straps under its 16 um pad, and each
# strap is fed at three points under the pad, not the bump at one point.
[power]
mode     = "func"
workload = "test=peak_workload"
# Averaged over the run's peak window, which the bench prints and checks,
# not over its reset, template loading and drain
from_ns  = "peak_start_ns"
to_ns    = "peak_end_ns"
sources.VDD = [
    ["M9",  19.0, 19.0], ["M9",  22.0, 19.0], ["M9",  25.0, 19.0], ["M9",  28.0, 19.0], ["M9",  31.0, 19.0],
    ["M9",  19.0, 25.0], ["M9",  22.0, 25.0], ["M9",  25.0, 25.0], ["M9",  28.0, 25.0], ["M9",  31.0, 25.0],
    ["M9",  19.0, 31.0], ["M9",  22.0, 31.0], ["M9",  25.0, 31.0], ["M9",  28.0, 31.0], ["M9",  31.0, 31.0],
    ["M9", 119.0, 19.0], ["M9", 122.0, 19.0], ["M9", 125.0, 19.0], ["M9", 128.0, 19.0], ["M9", 131.0, 19.0],
    ["M9", 119.0, 25.0], ["M9", 122.0, 25.0], ["M9", 125.0, 25.0], ["M9", 128.0, 25.0], ["M9", 131.0, 25.0],
    ["M9", 119.0, 31.0], ["M9", 122.0, 31.0], ["M9", 125.0, 31.0], ["M9", 128.0, 31.0], ["M9", 131.0, 31.0],
    ["M9", 219.0, 19.0], ["M9", 222.0, 19.0], ["M9", 225.0, 19.0], ["M9", 228.0, 19.0], ["M9", 231.0, 19.0],
    ["M9", 219.0, 25.0], ["M9", 222.0, 25.0], ["M9", 225.0, 25.0], ["M9", 228.0, 25.0], ["M9", 231.0, 25.0],
    ["M9", 219.0, 31.0], ["M9", 222.0, 31.0], ["M9", 225.0, 31.0], ["M9", 228.0, 31.0], ["M9", 231.0, 31.0],
    ["M9", 319.0, 19.0], ["M9", 322.0, 19.0], ["M9", 325.0, 19.0], ["M9", 328.0, 19.0], ["M9", 331.0, 19.0],
    ["M9", 319.0, 25.0], ["M9", 322.0, 25.0], ["M9", 325.0, 25.0], ["M9", 328.0, 25.0], ["M9", 331.0, 25.0],
    ["M9", 319.0, 31.0], ["M9", 322.0, 31.0], ["M9", 325.0, 31.0], ["M9", 328.0, 31.0], ["M9", 331.0, 31.0],
]
sources.VSS = [
    ["M9",  69.0, 19.0], ["M9",  72.0, 19.0], ["M9",  75.0, 19.0], ["M9",  78.0, 19.0], ["M9",  81.0, 19.0],
    ["M9",  69.0, 25.0], ["M9",  72.0, 25.0], ["M9",  75.0, 25.0], ["M9",  78.0, 25.0], ["M9",  81.0, 25.0],
    ["M9",  69.0, 31.0], ["M9",  72.0, 31.0], ["M9",  75.0, 31.0], ["M9",  78.0, 31.0], ["M9",  81.0, 31.0],
    ["M9", 169.0, 19.0], ["M9", 172.0, 19.0], ["M9", 175.0, 19.0], ["M9", 178.0, 19.0], ["M9", 181.0, 19.0],
    ["M9", 169.0, 25.0], ["M9", 172.0, 25.0], ["M9", 175.0, 25.0], ["M9", 178.0, 25.0], ["M9", 181.0, 25.0],
    ["M9", 169.0, 31.0], ["M9", 172.0, 31.0], ["M9", 175.0, 31.0], ["M9", 178.0, 31.0], ["M9", 181.0, 31.0],
    ["M9", 269.0, 19.0], ["M9", 272.0, 19.0], ["M9", 275.0, 19.0], ["M9", 278.0, 19.0], ["M9", 281.0, 19.0],
    ["M9", 269.0, 25.0], ["M9", 272.0, 25.0], ["M9", 275.0, 25.0], ["M9", 278.0, 25.0], ["M9", 281.0, 25.0],
    ["M9", 269.0, 31.0], ["M9", 272.0, 31.0], ["M9", 275.0, 31.0], ["M9", 278.0, 31.0], ["M9", 281.0, 31.0],
    ["M9", 369.0, 19.0], ["M9", 372.0, 19.0], ["M9", 375.0, 19.0], ["M9", 378.0, 19.0], ["M9", 381.0, 19.0],
    ["M9", 369.0, 25.0], ["M9", 372.0, 25.0], ["M9", 375.0, 25.0], ["M9", 378.0, 25.0], ["M9", 381.0, 25.0],
    ["M9", 369.0, 31.0], ["M9", 372.0, 31.0], ["M9", 375.0, 31.0], ["M9", 378.0, 31.0], ["M9", 381.0, 31.0],
]
