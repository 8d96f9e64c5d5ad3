# ==============================================================================
# rxc_1000_eco1.toml : sign-off configuration of the ECO level of rxc_1000
# ==============================================================================

include = ["signoff/rxc_1000.limits.toml", "signoff/rxc_common.toml", "signoff/rxc_1000_eco1.frozen.toml"]
design  = "design_rxc_1000_eco1.json"

# Level and grade names, which name the build folder and the constraint file
[vars]
level = "rxc_1000_eco1"
grade = "rxc_1000"

# ------------------------------------------------------------------------------
# ECO goals
# ------------------------------------------------------------------------------
# About 700 cells for the copied cones and the new registers, and the rest
# for repair
[[goal]]
figure = "cells_added"
max    = 800

[[goal]]
figure = "cells_moved"
max    = 0
