# =============================================================================
# fast_decoder_4lane.toml : sign-off of the four-lane derivative
# =============================================================================

include = "signoff/fast_decoder_4lane.limits.toml"
name    = "fast_decoder_4lane"
design  = "derivative/design.json"

# Release 1.1's RTL at four lanes and its synthesis, and the derivative's
# layout on its own outline (make 4lane-final).
[files]
synth = "build/4lane/flow/synth/synth.v"
def   = "build/4lane/flow/final/fast_decoder.def"
gds   = "build/4lane/flow/final/fast_decoder.gds"

# The outline, 451.98 x 75.33 um, is a die_area_um2 goal of the locked limits.

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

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
# where i + j is even, and feed the block only where their whole 16 um pad
# lies over the die. On the derivative's outline that is the row at y = 25
# um: VDD at x = 25, 125, 225, 325 and 425 um, VSS at 75, 175, 275 and 375
# um. A bump lands on the five 2 um M9 straps under its pad, and each strap
# is fed at three points under the pad.
[power]
mode     = "func"
workload = "test=peak_workload"
# Averaged over the run's peak window, which the bench prints and checks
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
    ["M9", 419.0, 19.0], ["M9", 422.0, 19.0], ["M9", 425.0, 19.0], ["M9", 428.0, 19.0], ["M9", 431.0, 19.0],
    ["M9", 419.0, 25.0], ["M9", 422.0, 25.0], ["M9", 425.0, 25.0], ["M9", 428.0, 25.0], ["M9", 431.0, 25.0],
    ["M9", 419.0, 31.0], ["M9", 422.0, 31.0], ["M9", 425.0, 31.0], ["M9", 428.0, 31.0], ["M9", 431.0, 31.0],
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
