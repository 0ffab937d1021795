# run in openroad with QT_QPA_PLATFORM=offscreen, because the router draws
# no pictures

source flow/common.tcl
set def_file [expr {[info exists ::env(DEF_FILE)] ? $::env(DEF_FILE) : "$build/6_dpl.def"}]
set image [expr {[info exists ::env(IMAGE)] ? $::env(IMAGE) : "$build/$level.png"}]
set image_width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1100}]

read_physical
read_def $def_file

# cells are too small to be drawn at this scale, so the placement density
# stands for them
save_image -width $image_width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Placement Density" true] \
  $image
