# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of the placed top
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(PICTURE_PARTITION_LEF)
read_def $::env(PICTURE_DEF)

# The supply mesh would hide the partitions and the spine's cells
set options {}
foreach control {Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(PICTURE_PNG)
