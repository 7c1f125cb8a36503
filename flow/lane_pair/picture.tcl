# ----------------------------------------------------------------------------
# picture.tcl
# Layout picture of a DEF
# ----------------------------------------------------------------------------

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_lef $platform/lef/fakeram7_256x32.lef
foreach lef [split [expr {[info exists ::env(PICTURE_LEFS)] ? $::env(PICTURE_LEFS) : ""}]] {
  if {$lef ne ""} { read_lef $lef }
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.1 $::env(PICTURE_PNG)
