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

# The supply mesh would hide the partitions, the spine's cells and the spare groups
set picture_name    vector_engine
set picture_options {}
foreach control {Nets/Power Nets/Ground} {
  lappend picture_options -display_option [list $control false]
}

# The viewer leaves out cells less than a pixel high, so the spine's cells need about
# 0.25 um per pixel
set width_px 2000

source [file join [file dirname [info script]] ../../scripts/spare_picture.tcl]
