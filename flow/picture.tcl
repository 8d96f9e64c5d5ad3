# ==============================================================================
# picture.tcl : small image of the placed layout
# ==============================================================================

set platform $::env(FLOW_PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_256x34} {
  read_lef $platform/lef/$lef.lef
}
read_def $::env(FLOW_DEF)

# ---- view --------------------------------------------------------------------
# Without a window the display controls go through save_image. The rails and
# lower metal are hidden, so cells, macros, straps and pins show.
set hidden {}
foreach layer {M1 M2 M3 M4 V1 V2 V3 V4 V5 V6} {
  lappend hidden [list Layers/$layer false]
}
set options {}
foreach option $hidden {
  lappend options -display_option $option
}
save_image -resolution 0.4 {*}$options $::env(FLOW_IMAGE)
