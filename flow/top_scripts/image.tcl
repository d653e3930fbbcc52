# picture of the placed top: macros, cells and pins, without the grid

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list "Layers/[$layer getName]" false]
  }
}
# standard cells are drawn only at a quarter micron a pixel or finer
save_image -resolution 0.25 {*}$options $::env(IMAGE_FILE)
