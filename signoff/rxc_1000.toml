# ==============================================================================
# rxc_1000.toml : sign-off configuration of the 1000 MHz grade, rxc_1000
# ==============================================================================

include = ["signoff/rxc_1000.limits.toml", "signoff/rxc_common.toml"]
design  = "design_rxc_1000.json"

# Level and grade names, which name the build folder and the constraint file
[vars]
level = "rxc_1000"
grade = "rxc_1000"
