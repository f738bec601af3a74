# Cut layer resistance of a layout database

set database $::env(CUT_DATABASE)
set table_file $::env(CUT_TABLE)
read_db $database

# Write each cut layer's resistance per cut, in ohm
set table [open $table_file w]
set count 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts $table "[$layer getName] [$layer getResistance]"
    incr count
  }
}
close $table
if {$count == 0} {
  puts "timing: FAIL, no cut layers in $database"
  exit 1
}
puts "timing: $count cut layers of $database in $table_file"
