# Scan preparation of a synthesized netlist

# Synthesis ties the SCE pin of every clock gate that it infers (instances
# named clockgate$N) low, and ties the scan outputs low as the RTL does. Scan
# shift needs those gates open, so each such SCE pin moves to the scan_en port.
# The scan outputs are left undriven for the layout flow to stitch, and a tie
# cell that is left without a load goes. A copy without the scan_out port is
# written for the equivalence check.
# Words: netlist in, netlist out, copy without scan outputs.
lassign $argv source target core

set channel [open $source]
set lines [split [read $channel] \n]
close $channel

if {[lsearch -regexp $lines {^\s*input\s+scan_en\s*;}] < 0} {
  error "prepare_scan: $source has no input scan_en"
}

# Move SCE of each inferred gate, and find the ties of the scan outputs
set inside 0
set moved 0
set tie_nets {}
set edited {}
foreach line $lines {
  if {[regexp {^\s*sg13g2_slgcp_1\s+\\?\S*clockgate\$} $line]} {
    set inside 1
  } elseif {$inside && [regexp {^(\s*\.SCE\()([^)]+)(\).*)$} $line -> head net tail]} {
    lappend tie_nets [string trim $net]
    set line "${head}scan_en$tail"
    incr moved
  } elseif {$inside && [regexp {^\s*\);} $line]} {
    set inside 0
  }
  if {[regexp {^\s*\.L_(LO|HI)\(\s*(scan_out\[\d+\])\s*\)} $line -> level net]} {
    lappend tie_nets $net
  }
  lappend edited $line
}

# Drop tie cells with no load left, and those of the scan outputs
set dropped 0
foreach net [lsort -unique $tie_nets] {
  regsub -all {[][{}()*+?.\\^$|]} $net {\\&} quoted
  if {![string match scan_out* $net]} {
    set token "(^|\[^A-Za-z0-9_$\])${quoted}(\[^A-Za-z0-9_$\]|$)"
    set uses 0
    foreach line $edited {
      if {![regexp {^\s*(wire|\.L_LO\(|\.L_HI\()} [string trim $line]]} {
        incr uses [regexp -all -- $token $line]
      }
    }
    if {$uses > 0} {
      continue
    }
  }
  set kept {}
  set block {}
  foreach line $edited {
    if {[llength $block]} {
      lappend block $line
      if {[regexp {^\s*\);} $line]} {
        if {[regexp -- "\\.L_(LO|HI)\\(\\s*$quoted\\s*\\)" [join $block]]} {
          incr dropped
        } else {
          lappend kept {*}$block
        }
        set block {}
      }
    } elseif {[regexp {^\s*sg13g2_tie(lo|hi)\s} $line]} {
      set block [list $line]
    } elseif {[string trim $line] ne "wire $net;"} {
      lappend kept $line
    }
  }
  set edited $kept
}

set channel [open $target w]
puts -nonewline $channel [join $edited \n]
close $channel
puts "prepare_scan: $moved inferred clock gates take scan_en, $dropped tie cells dropped, wrote $target"

# Copy without the scan outputs
# Block pins that drive them are left open in the copy.
set text [join $edited \n]
regsub -all {\.scan_out\(\s*\{?[^()]*scan_out\[[^()]*\)} $text {.scan_out()} text
set lines [split $text \n]
set declared [lsearch -all -regexp $lines {^\s*output\s+(\[\d+:0\]\s+)?scan_out\s*;}]
set uses [llength [lsearch -all -regexp $lines {[^A-Za-z0-9_]scan_out\[}]]
if {[llength $declared] != 1 || $uses != 0} {
  error "prepare_scan: scan_out is still driven in $target"
}
set text [join [lreplace $lines $declared $declared] \n]
regsub {,(\s*)scan_out(\s*\))} $text {\1\2} text
set channel [open $core w]
puts -nonewline $channel $text
close $channel
puts "prepare_scan: wrote $core without scan_out"
