# Layout picture

source flow/common.tcl
set level [flow_env PICTURE_LEVEL partition]
source flow/$level/settings.tcl
set def_file [flow_env PICTURE_DEF $results_dir/8_place.def]
set image [flow_env PICTURE_IMAGE doc/images/${level}_placed.png]
set width [flow_env PICTURE_WIDTH 640]
set size_limit 300000

# Read the layout
puts "picture: reading $def_file"
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $def_file

# Show every cell, however small, with macros and pins. A placed layout hides rails, straps and
# routing; a routed one shows its signal wires and hides the supply grid above them.
set options {}
if {[flow_env PICTURE_WIRES 0]} {
  foreach layer {TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option {Nets/Power false}
  lappend options -display_option {Nets/Ground false}
} else {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend options -display_option [list Layers/$layer false]
  }
  lappend options -display_option {Nets/Signal false}
}
lappend options -display_option {{Misc/Detailed view} true}

# Narrow the picture until the file is small enough for the documents
file mkdir [file dirname $image]
while 1 {
  save_image -width $width {*}$options $image
  set size [file size $image]
  puts "picture: $width pixels wide, $size bytes"
  if {$size < $size_limit || $width < 300} {
    break
  }
  set width [expr {int($width * 0.85)}]
}
if {$size >= $size_limit} {
  error "picture: $image is $size bytes"
}
puts "picture: wrote $image"
