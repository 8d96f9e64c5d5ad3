# ==============================================================================
# rxc.toml : sign-off configuration of the 800 MHz grade, rxc
# ==============================================================================

include = ["signoff/rxc.limits.toml", "signoff/rxc_common.toml"]
design  = "design.json"

# Grade name, which names the build folder and the grade's constraint file
[vars]
level = "rxc"
