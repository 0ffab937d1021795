# run in openroad with QT_QPA_PLATFORM=offscreen, because the router draws
# no pictures

source flow/common.tcl
set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$build/6_dpl.def"}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$build/$level.png"}]
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1100}]

read_physical
read_def $def_file

# the overlay of an ECO holds only its cells and new nets, drawn as they
# are, and both pictures of an ECO frame the die alone, so that they match
set frame {}
if {[info exists ::env(OVERLAY)]} {
  set die [[ord::get_db_block] getDieArea]
  set frame [list -area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]]
}
if {[info exists ::env(OVERLAY)] && $::env(OVERLAY) eq "wires"} {
  save_image -width $image_width {*}$frame $image
  exit
}

# cells are too small to be drawn at this scale, so the placement density
# stands for them
save_image -width $image_width {*}$frame \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $image
