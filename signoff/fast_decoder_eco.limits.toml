# =============================================================================
# fast_decoder_eco.limits.toml : limits of the functional ECO, those of release 1.0
# =============================================================================

include = "signoff/fast_decoder.limits.toml"
