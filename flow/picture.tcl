foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# cells, macros, blockages, pins and the chosen routing layers; the supply grid would hide them
set layers [expr {[info exists ::env(PICTURE_LAYERS)] ? $::env(PICTURE_LAYERS) : {M4 M5 M6}}]
set options [list -display_option {Layers/* false}]
foreach layer $layers {
  lappend options -display_option [list Layers/$layer true]
}
save_image -width 1600 {*}$options \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(PICTURE_PNG)
