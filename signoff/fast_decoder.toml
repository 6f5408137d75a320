# =============================================================================
# fast_decoder.toml : sign-off configuration of the block
# =============================================================================

include = "signoff/fast_decoder.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/synth/synth.v"
def   = "build/flow/final/fast_decoder.def"
gds   = "build/flow/final/fast_decoder.gds"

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

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]
