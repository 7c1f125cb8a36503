# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of the placed partition
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_def $::env(PICTURE_DEF)

# The rails and straps would hide the cells and the spare groups
set picture_name    lane_pair
set picture_options {}
foreach control {Nets/Power Nets/Ground} {
  lappend picture_options -display_option [list $control false]
}

set width_px 1200

source [file join [file dirname [info script]] ../../scripts/spare_picture.tcl]
