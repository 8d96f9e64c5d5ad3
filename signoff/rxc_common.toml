# ==============================================================================
# rxc_common.toml : sign-off configuration shared by both speed grades
# ==============================================================================
# Included by rxc.toml (800 MHz), rxc_1000.toml (1000 MHz) and their ECO
# levels, each of which sets the level's name as the variable level, its
# grade's name as grade, its locked limits and its design file. Every level
# has the same outline, pins, grid, modes, crossings, scan and supply sources.

# ------------------------------------------------------------------------------
# Built views
# ------------------------------------------------------------------------------
# Final views of the flow, in the grade's build folder
[files]
synth = "build/$level/synth/rxc.v"
def   = "build/$level/flow/results/asap7/rxc/base/6_final.def"
gds   = "build/$level/flow/results/asap7/rxc/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
# The grade's file sets the functional core_clk period, and rxc.sdc the rest.
[[mode]]
name = "func"
sdc  = ["constraints/grade_$grade.sdc", "constraints/rxc.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/grade_$grade.sdc", "constraints/rxc.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ------------------------------------------------------------------------------
# Platform and macros
# ------------------------------------------------------------------------------
# The technology LEF is the kit's without M8, M9, V7 and V8, written by
# flow/setup_stack.tcl. Cells are LVT, with SLVT from timing repair.
[platform]
lef = [
  "build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# SRAM models
[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

# ------------------------------------------------------------------------------
# Scan port budgets outside shift
# ------------------------------------------------------------------------------
# The stitched chains keep scan_in and scan_out timed in func, against the
# clock of their chain, at half its period as in shift.
[[timing.port]]
name       = ["scan_in*", "scan_out*"]
modes      = ["func"]
input_pct  = [0, 50]
output_pct = [0, 50]

# hrst_n is the AHB-Lite reset, released just after an hclk edge, so it takes
# the register port's budget in func.
[[timing.port]]
name     = ["hrst_n"]
modes    = ["func"]
input_ns = [0.0, 1.10]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 5.0

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------
# Register port handshake
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.request"]
reason = "Four-phase request from hclk, held until the acknowledge rises and raised again only after the acknowledge falls"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.ack"]
reason = "Four-phase acknowledge from core_clk, raised after the response is written and held until the request falls"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb.request_address", "u_ahb.request_write", "u_ahb.request_write_data"]
reason = "Address, direction and write data change only on the edge that raises the request and are captured on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_bridge.ack_error", "u_bridge.ack_read_data"]
reason = "Error flag and read data are written before the acknowledge rises, are not changed by a core reset, and are used only on the synchronized acknowledge"

# Control and status bits
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.control"]
reason = "Each CONTROL bit, an engine enable or the no-match set of offset-error results, is synchronized on its own, so bits written together may take effect a core_clk cycle apart"

[[crossing]]
scheme = "synchroniser"
from   = ["u_dispatch.drained"]
reason = "Each engine's drained flag is synchronized on its own and is read by software through STATUS only"

[[crossing]]
scheme = "synchroniser"
from   = ["u_bridge.nomatch_retired"]
reason = "The retired no-match set is a level, synchronized on its own and read by software through STATUS only, where RETIRED is held low for the round trip after each change of CONTROL bit 16"

# Reset inputs
[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
modes  = ["func"]
reason = "core_rst_n is asynchronous at both edges and reaches each domain that it clears through two ordinary flip-flops, the hclk core-alive flag included"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "hrst_n"]
modes  = ["shift"]
reason = "In scan test scan_mode bypasses the reset synchronizers, so each reset drives its domain directly, and the tester changes it only between clock pulses"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the flops after the floorplan and are stitched into 16 chains after global placement, while the RTL ties scan_out low"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]"]
reason = "AHB-Lite htrans[0] only tells SEQ from NONSEQ and BUSY from IDLE, which the slave treats alike"

# ------------------------------------------------------------------------------
# Power and IR drop
# ------------------------------------------------------------------------------
# Supplies are fed at both ends of every M7 strap wire, on the north and
# south die edges. The source lists are printed by
# 'tclsh signoff/power_sources.tcl' and pasted here unchanged.
[power]
mode     = "func"
workload = "test=workload,seed=1"

# Steady traffic after table load
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
sources.VDD = [
  ["M7", 3.000, 0.500], ["M7", 3.000, 92.833], ["M7", 3.800, 0.500], ["M7", 3.800, 92.833],
  ["M7", 15.000, 0.500], ["M7", 15.000, 92.833], ["M7", 15.800, 0.500], ["M7", 15.800, 92.833],
  ["M7", 27.000, 0.500], ["M7", 27.000, 92.833], ["M7", 27.800, 0.500], ["M7", 27.800, 92.833],
  ["M7", 39.000, 0.500], ["M7", 39.000, 92.833], ["M7", 39.800, 0.500], ["M7", 39.800, 92.833],
  ["M7", 51.000, 0.500], ["M7", 51.000, 92.833], ["M7", 51.800, 0.500], ["M7", 51.800, 92.833],
  ["M7", 63.000, 0.500], ["M7", 63.000, 92.833], ["M7", 63.800, 0.500], ["M7", 63.800, 92.833],
  ["M7", 75.000, 0.500], ["M7", 75.000, 92.833], ["M7", 75.800, 0.500], ["M7", 75.800, 92.833],
  ["M7", 87.000, 0.500], ["M7", 87.000, 92.833], ["M7", 87.800, 0.500], ["M7", 87.800, 92.833],
  ["M7", 99.000, 0.500], ["M7", 99.000, 92.833], ["M7", 99.800, 0.500], ["M7", 99.800, 92.833],
  ["M7", 111.000, 0.500], ["M7", 111.000, 92.833], ["M7", 111.800, 0.500], ["M7", 111.800, 92.833],
  ["M7", 123.000, 0.500], ["M7", 123.000, 92.833], ["M7", 123.800, 0.500], ["M7", 123.800, 92.833],
  ["M7", 135.000, 0.500], ["M7", 135.000, 92.833], ["M7", 135.800, 0.500], ["M7", 135.800, 92.833],
  ["M7", 147.000, 0.500], ["M7", 147.000, 92.833], ["M7", 147.800, 0.500], ["M7", 147.800, 92.833],
  ["M7", 159.000, 0.500], ["M7", 159.000, 92.833], ["M7", 159.800, 0.500], ["M7", 159.800, 92.833],
  ["M7", 171.000, 0.500], ["M7", 171.000, 92.833], ["M7", 171.800, 0.500], ["M7", 171.800, 92.833],
  ["M7", 183.000, 0.500], ["M7", 183.000, 92.833], ["M7", 183.800, 0.500], ["M7", 183.800, 92.833],
  ["M7", 195.000, 0.500], ["M7", 195.000, 92.833], ["M7", 195.800, 0.500], ["M7", 195.800, 92.833],
  ["M7", 207.000, 0.500], ["M7", 207.000, 92.833], ["M7", 207.800, 0.500], ["M7", 207.800, 92.833],
  ["M7", 219.000, 0.500], ["M7", 219.000, 92.833], ["M7", 219.800, 0.500], ["M7", 219.800, 92.833],
  ["M7", 231.000, 0.500], ["M7", 231.000, 92.833], ["M7", 231.800, 0.500], ["M7", 231.800, 92.833],
  ["M7", 243.000, 0.500], ["M7", 243.000, 92.833], ["M7", 243.800, 0.500], ["M7", 243.800, 92.833],
  ["M7", 255.000, 0.500], ["M7", 255.000, 92.833], ["M7", 255.800, 0.500], ["M7", 255.800, 92.833],
  ["M7", 267.000, 0.500], ["M7", 267.000, 92.833], ["M7", 267.800, 0.500], ["M7", 267.800, 92.833],
  ["M7", 279.000, 0.500], ["M7", 279.000, 92.833], ["M7", 279.800, 0.500], ["M7", 279.800, 92.833],
  ["M7", 291.000, 0.500], ["M7", 291.000, 92.833], ["M7", 291.800, 0.500], ["M7", 291.800, 92.833],
  ["M7", 303.000, 0.500], ["M7", 303.000, 92.833], ["M7", 303.800, 0.500], ["M7", 303.800, 92.833],
  ["M7", 315.000, 0.500], ["M7", 315.000, 92.833], ["M7", 315.800, 0.500], ["M7", 315.800, 92.833],
  ["M7", 327.000, 0.500], ["M7", 327.000, 92.833], ["M7", 327.800, 0.500], ["M7", 327.800, 92.833],
  ["M7", 339.000, 0.500], ["M7", 339.000, 92.833], ["M7", 339.800, 0.500], ["M7", 339.800, 92.833],
  ["M7", 351.000, 0.500], ["M7", 351.000, 92.833], ["M7", 351.800, 0.500], ["M7", 351.800, 92.833],
  ["M7", 363.000, 0.500], ["M7", 363.000, 92.833], ["M7", 363.800, 0.500], ["M7", 363.800, 92.833],
  ["M7", 375.000, 0.500], ["M7", 375.000, 92.833], ["M7", 375.800, 0.500], ["M7", 375.800, 92.833],
  ["M7", 387.000, 0.500], ["M7", 387.000, 92.833], ["M7", 387.800, 0.500], ["M7", 387.800, 92.833],
  ["M7", 399.000, 0.500], ["M7", 399.000, 92.833], ["M7", 399.800, 0.500], ["M7", 399.800, 92.833],
  ["M7", 411.000, 0.500], ["M7", 411.000, 92.833], ["M7", 411.800, 0.500], ["M7", 411.800, 92.833],
]
sources.VSS = [
  ["M7", 9.000, 0.500], ["M7", 9.000, 92.833], ["M7", 9.800, 0.500], ["M7", 9.800, 92.833],
  ["M7", 21.000, 0.500], ["M7", 21.000, 92.833], ["M7", 21.800, 0.500], ["M7", 21.800, 92.833],
  ["M7", 33.000, 0.500], ["M7", 33.000, 92.833], ["M7", 33.800, 0.500], ["M7", 33.800, 92.833],
  ["M7", 45.000, 0.500], ["M7", 45.000, 92.833], ["M7", 45.800, 0.500], ["M7", 45.800, 92.833],
  ["M7", 57.000, 0.500], ["M7", 57.000, 92.833], ["M7", 57.800, 0.500], ["M7", 57.800, 92.833],
  ["M7", 69.000, 0.500], ["M7", 69.000, 92.833], ["M7", 69.800, 0.500], ["M7", 69.800, 92.833],
  ["M7", 81.000, 0.500], ["M7", 81.000, 92.833], ["M7", 81.800, 0.500], ["M7", 81.800, 92.833],
  ["M7", 93.000, 0.500], ["M7", 93.000, 92.833], ["M7", 93.800, 0.500], ["M7", 93.800, 92.833],
  ["M7", 105.000, 0.500], ["M7", 105.000, 92.833], ["M7", 105.800, 0.500], ["M7", 105.800, 92.833],
  ["M7", 117.000, 0.500], ["M7", 117.000, 92.833], ["M7", 117.800, 0.500], ["M7", 117.800, 92.833],
  ["M7", 129.000, 0.500], ["M7", 129.000, 92.833], ["M7", 129.800, 0.500], ["M7", 129.800, 92.833],
  ["M7", 141.000, 0.500], ["M7", 141.000, 92.833], ["M7", 141.800, 0.500], ["M7", 141.800, 92.833],
  ["M7", 153.000, 0.500], ["M7", 153.000, 92.833], ["M7", 153.800, 0.500], ["M7", 153.800, 92.833],
  ["M7", 165.000, 0.500], ["M7", 165.000, 92.833], ["M7", 165.800, 0.500], ["M7", 165.800, 92.833],
  ["M7", 177.000, 0.500], ["M7", 177.000, 92.833], ["M7", 177.800, 0.500], ["M7", 177.800, 92.833],
  ["M7", 189.000, 0.500], ["M7", 189.000, 92.833], ["M7", 189.800, 0.500], ["M7", 189.800, 92.833],
  ["M7", 201.000, 0.500], ["M7", 201.000, 92.833], ["M7", 201.800, 0.500], ["M7", 201.800, 92.833],
  ["M7", 213.000, 0.500], ["M7", 213.000, 92.833], ["M7", 213.800, 0.500], ["M7", 213.800, 92.833],
  ["M7", 225.000, 0.500], ["M7", 225.000, 92.833], ["M7", 225.800, 0.500], ["M7", 225.800, 92.833],
  ["M7", 237.000, 0.500], ["M7", 237.000, 92.833], ["M7", 237.800, 0.500], ["M7", 237.800, 92.833],
  ["M7", 249.000, 0.500], ["M7", 249.000, 92.833], ["M7", 249.800, 0.500], ["M7", 249.800, 92.833],
  ["M7", 261.000, 0.500], ["M7", 261.000, 92.833], ["M7", 261.800, 0.500], ["M7", 261.800, 92.833],
  ["M7", 273.000, 0.500], ["M7", 273.000, 92.833], ["M7", 273.800, 0.500], ["M7", 273.800, 92.833],
  ["M7", 285.000, 0.500], ["M7", 285.000, 92.833], ["M7", 285.800, 0.500], ["M7", 285.800, 92.833],
  ["M7", 297.000, 0.500], ["M7", 297.000, 92.833], ["M7", 297.800, 0.500], ["M7", 297.800, 92.833],
  ["M7", 309.000, 0.500], ["M7", 309.000, 92.833], ["M7", 309.800, 0.500], ["M7", 309.800, 92.833],
  ["M7", 321.000, 0.500], ["M7", 321.000, 92.833], ["M7", 321.800, 0.500], ["M7", 321.800, 92.833],
  ["M7", 333.000, 0.500], ["M7", 333.000, 92.833], ["M7", 333.800, 0.500], ["M7", 333.800, 92.833],
  ["M7", 345.000, 0.500], ["M7", 345.000, 92.833], ["M7", 345.800, 0.500], ["M7", 345.800, 92.833],
  ["M7", 357.000, 0.500], ["M7", 357.000, 92.833], ["M7", 357.800, 0.500], ["M7", 357.800, 92.833],
  ["M7", 369.000, 0.500], ["M7", 369.000, 92.833], ["M7", 369.800, 0.500], ["M7", 369.800, 92.833],
  ["M7", 381.000, 0.500], ["M7", 381.000, 92.833], ["M7", 381.800, 0.500], ["M7", 381.800, 92.833],
  ["M7", 393.000, 0.500], ["M7", 393.000, 92.833], ["M7", 393.800, 0.500], ["M7", 393.800, 92.833],
  ["M7", 405.000, 0.500], ["M7", 405.000, 92.833], ["M7", 405.800, 0.500], ["M7", 405.800, 92.833],
  ["M7", 417.000, 0.500], ["M7", 417.000, 92.833], ["M7", 417.800, 0.500], ["M7", 417.800, 92.833],
]
