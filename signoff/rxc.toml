# ==============================================================================
# rxc.toml : sign-off configuration of the 800 MHz grade, rxc
# ==============================================================================

include = ["signoff/rxc.limits.toml", "signoff/rxc_common.toml"]
design  = "design.json"

# Level and grade names, which name the build folder and the constraint file
[vars]
level = "rxc"
grade = "rxc"
