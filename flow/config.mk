# ==============================================================================
# config.mk : layout flow settings for rxc, both speed grades
# ==============================================================================

# Project paths
RXC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
RXC_FLOW := $(RXC_ROOT)/flow

# The grade (rxc or rxc_1000) comes from the Makefile. Its own settings are
# in grade_$(RXC_LEVEL).mk, and all others are the same in both grades.
ifeq ($(RXC_LEVEL),)
$(error RXC_LEVEL is not set; run the flow through the project's Makefile)
endif
include $(RXC_FLOW)/grade_$(RXC_LEVEL).mk

# ------------------------------------------------------------------------------
# Design and kit
# ------------------------------------------------------------------------------
export DESIGN_NAME         = rxc
export DESIGN_NICKNAME     = rxc
export PLATFORM            = asap7
export PLATFORM_DIR        = $(RXC_ROOT)/build/platform/asap7_m7
export SYNTH_NETLIST_FILES = $(RXC_ROOT)/build/$(RXC_LEVEL)/synth/rxc.v
export SDC_FILE            = $(RXC_ROOT)/build/$(RXC_LEVEL)/constraints/$(RXC_LEVEL).sdc
export RXC_SDC_FILE        = $(SDC_FILE)

# LVT first, so flops, ties and clock buffers are LVT. SLVT comes from repair.
export ASAP7_USE_VT        = LVT SLVT
export CORNER              = WC

# SRAM views
RXC_MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                 $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
RXC_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                 $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Macro views and corners
export ADDITIONAL_LEFS     = $(RXC_MACRO_LEFS)
export ADDITIONAL_LIBS     = $(RXC_MACRO_LIBS)
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(RXC_MACRO_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(RXC_MACRO_LIBS)

# The kit bars SDF* and ICG*, which scan and the engines' clock gates need.
# DFFHQx4 has Q only and no scan twin. Set with override, because the kit's
# own file assigns this list after this one.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# ------------------------------------------------------------------------------
# Run control
# ------------------------------------------------------------------------------
export OR_SEED             = 1
export SKIP_REPORT_METRICS = 0
export WRITE_ODB_AND_SDC_EACH_STAGE = 1

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# 4.5:1 strip, width a multiple of the 12 um M7 strap pitch, sized from
# route-09's routed area (route-10.rst). The core ends on the last whole site
# and row inside a 1.08 um margin.
export RXC_DIE_WIDTH       = 420
export RXC_DIE_HEIGHT      = 93.333
export DIE_AREA            = 0 0 $(RXC_DIE_WIDTH) $(RXC_DIE_HEIGHT)
export CORE_AREA           = 1.08 1.08 418.878 92.07
export RXC_UTILIZATION     = 52

# Kit's file assigns it too
override export MAKE_TRACKS = $(RXC_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(RXC_FLOW)/scan_swap.tcl
export RXC_SCAN_CHAINS     = 16

# ------------------------------------------------------------------------------
# Macros, taps and power grid
# ------------------------------------------------------------------------------
# Macro row
export MACRO_PLACEMENT_TCL = $(RXC_FLOW)/macros.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08

# The flow clears the halo settings after the floorplan, and the spare cells
# and the SRAM clock buffers are placed just outside the halo.
export RXC_MACRO_HALO_Y    = $(MACRO_ROWS_HALO_Y)
export RXC_ENGINE_CHANNEL  = 8.0
export RXC_ACTION_CHANNEL  = 6.0

# Well taps
export TAPCELL_TCL         = $(RXC_FLOW)/tapcell.tcl
export RXC_TAP_DISTANCE    = 25

# M7 pairs every 12 um: VDD wires centred at 3.0 and 3.8 um, VSS at 9.0 and
# 9.8 um, counted from the die's west edge.
export PDN_TCL             = $(RXC_FLOW)/pdn.tcl
export RXC_M7_PITCH        = 12.0
export RXC_M7_VDD_X        = 3.0
export RXC_M7_VSS_X        = 9.0

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Scan stitch and pins
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RXC_FLOW)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(RXC_FLOW)/pins.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5
export PLACE_PINS_ARGS     = -exclude right:* -min_distance 4 -min_distance_in_tracks

# Port buffers in LVT, since the smallest usable buffer would be SLVT
export BUFFER_PORTS_ARGS   = -buffer_cell BUFx4_ASAP7_75t_L

# At 0.60 the aligner and dispatcher packed the middle of the north band. At
# 0.45 the band logic spreads over more M7 pairs, and sign-off's setup slack
# rose from +129 to +206 ps. Its IR drop, mostly macro current, stayed at
# 27 mV (route-07, route-08).
export PLACE_DENSITY       = 0.45
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(RXC_FLOW)/report_place.tcl

# Port buffers are kept from repair, and the spare cells go in after the
# chains are stitched, so none is on a chain.
export POST_GLOBAL_PLACE_TCL = $(RXC_FLOW)/global_place_post.tcl

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
# Options that only the place-and-route tool knows (the skew bound) come from
# the tools include as PNR_CTS_ARGS. The trunk rule is set by cts_post.tcl.
export PRE_CTS_TCL            = $(RXC_FLOW)/cts.tcl
export POST_CTS_TCL           = $(RXC_FLOW)/cts_post.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets -apply_ndr none $(PNR_CTS_ARGS)

# Repair runs in cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export SETUP_SLACK_MARGIN     = 0

# Routing took up to 9 ps of the hold margin that repair kept at global
# routing (route-02), so repair keeps 15 ps.
export HOLD_SLACK_MARGIN      = 15

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# ASAP7's technology LEF has no antenna rules, so antenna repair runs and
# finds nothing to mend.
export PRE_DETAIL_ROUTE_TCL   = $(RXC_FLOW)/decap.tcl
export RXC_DECAP_UNITS        = 4000

# Hold on the routed wires. The flow's extraction read the worst hold of
# rxc 1.1 ps better than sign-off's in signoff-20 (-1.09 against -2.25 ps at
# FF), so hold under 5 ps is repaired after detailed routing.
export POST_DETAIL_ROUTE_TCL  = $(RXC_FLOW)/route_eco.tcl
export RXC_ROUTE_HOLD_MARGIN  = 5

# Decap goes in before detailed routing. After it only plain fill, which has
# no metal but the rails, in both threshold voltages of the rows.
override export FILL_CELLS    = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
                                FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Final report and stream out
# ------------------------------------------------------------------------------
export POST_FINAL_REPORT_TCL  = $(RXC_FLOW)/report_final.tcl

# The kit ships no layout for the SRAMs, so they stay black boxes in the GDS.
export GDS_ALLOW_EMPTY        = fakeram.*
