# Extracted parasitics by corner

# Scale the extracted capacitance by corner. Sign-off's extraction reads about 4% below the
# router's, and its slow and fast files scale it by 1.12 and 0.88. The flow's timing takes 1.12 at
# the slow corner and 0.84 at the fast one, so that both setup and hold read a little worse here.
set extraction_scale {slow 1.12 typ 1.0 fast 0.84}

# Write a copy of a SPEF with its capacitance unit scaled for a corner, and return its name
proc scaled_spef {spef corner {folder ""}} {
  set source [open $spef r]
  set text [read $source]
  close $source
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text -> unit_value unit_name]} {
    error "flow: $spef has no C_UNIT line"
  }
  set scale [dict get $::extraction_scale $corner]
  if {$folder eq ""} {
    set folder [file dirname $spef]
  }
  set scaled [file join $folder [file rootname [file tail $spef]].$corner.spef]
  set target [open $scaled w]
  puts -nonewline $target [regsub -line {^\*C_UNIT\s+.*$} $text \
    [format "*C_UNIT %g %s" [expr {$unit_value * $scale}] $unit_name]]
  close $target
  puts [format "flow: %s scaled for the %s corner, capacitance times %.2f" [file tail $spef] $corner $scale]
  return $scaled
}

# Read a SPEF for each corner of the session, scaled for it
proc read_corner_spef {spef corners} {
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      lappend options -corner $corner
    }
    read_spef {*}$options [scaled_spef $spef $corner]
  }
}
