# ==============================================================================
# picture.tcl : small image of the placed or routed layout
# ==============================================================================

# Technology, libraries and DEF
set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_256x34} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(FLOW_DEF)

# ---- view --------------------------------------------------------------------
# Without a window the display controls go through save_image. The placed
# view hides all metal to show the cells and macros, and the routed view
# hides the supply wires, which would cover the cells at this size.
set options {}
foreach name {Nets/Power Nets/Ground} {
  lappend options -display_option [list $name false]
}

# Layers hidden by view
if {$::env(FLOW_VIEW) eq "place"} {
  set hidden {M1 M2 M3 M4 M5 M6 M7 V0 V1 V2 V3 V4 V5 V6}
} else {
  set hidden {M1 V0}
}
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}

# Cells are drawn only at a few pixels each, so the image is made at
# 0.1 um a pixel and scaled down afterwards.
save_image -resolution 0.1 {*}$options $::env(FLOW_IMAGE)
