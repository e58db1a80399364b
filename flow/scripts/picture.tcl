# ===========================================================================
# picture.tcl : layout picture of a placed DEF
# ===========================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and pins; the supply straps over them are left out
set hidden {}
foreach layer $::env(PICTURE_HIDDEN_LAYERS) {
  lappend hidden -display_option [list Layers/$layer false]
}
set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}
save_image -width $width {*}$hidden $::env(PICTURE_PNG)
