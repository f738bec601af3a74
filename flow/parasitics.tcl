# Extracted parasitics by corner

# Scale the extracted capacitance by level and corner. Sign-off extracts each level again with the
# kit's via resistance, as the flow now does, and scales its slow and fast files by 1.12 and 0.88.
# The router's extractor gives 3 to 6% more capacitance than sign-off's, most of it as coupling, so
# the fast corner takes 0.86, at which the partition's quarter registers' mean clock arrival and
# the median of the 20 worst hold paths of both levels match sign-off's (make extraction-compare,
# make spef-compare).
set extraction_scale {
  fca_top {slow 1.12 typ 1.0 fast 0.86}
  fca_partition {slow 1.12 typ 1.0 fast 0.86}
}

# Write a copy of a level's SPEF with its capacitance unit scaled for a corner, and return its name
proc scaled_spef {spef level corner {folder ""}} {
  set source [open $spef r]
  set text [read $source]
  close $source
  if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $text -> unit_value unit_name]} {
    error "flow: $spef has no C_UNIT line"
  }
  set scale [dict get $::extraction_scale $level $corner]
  if {$folder eq ""} {
    set folder [file dirname $spef]
  }
  set scaled [file join $folder [file rootname [file tail $spef]].$corner.spef]

  set text [regsub -line {^\*C_UNIT\s+.*$} $text [format "*C_UNIT %g %s" [expr {$unit_value * $scale}] $unit_name]]
  set message [format "capacitance times %.2f" $scale]

  # Write the copy under a name of its own and rename it into place, since the views of one corner
  # in both modes write the same copy and may run side by side
  set target [open $scaled.[pid] w]
  puts -nonewline $target $text
  close $target
  file rename -force $scaled.[pid] $scaled
  puts [format "flow: %s scaled for the %s corner, %s" [file tail $spef] $corner $message]
  return $scaled
}

# Read the design's SPEF for each corner of the session, scaled for it
proc read_corner_spef {spef corners} {
  foreach corner $corners {
    set options {}
    if {[llength $corners] > 1} {
      lappend options -corner $corner
    }
    read_spef {*}$options [scaled_spef $spef $::design $corner]
  }
}

# Read a level's SPEF scaled for a corner from a private copy, deleted once read, so that no copy
# is left beside a handed-over file
proc read_scaled_spef {spef level corner args} {
  set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] scaled_spef.[pid]]
  file mkdir $folder
  read_spef {*}$args [scaled_spef $spef $level $corner $folder]
  file delete -force $folder
}
