lassign $argv views fault
if {$fault eq ""} {
  puts stderr "usage: damage_handoff.tcl VIEWS_DIR FAULT_DIR"
  exit 2
}
set design coe_array
set views [file normalize $views]
file mkdir $fault

# Untouched views are linked.
foreach path [glob -directory $views -types f *] {
  set name [file tail $path]
  if {$name ni [list ${design}_ss.lib $design.lef]} {
    file link -symbolic $fault/$name $path
  }
}

# The FF model in place of the SS one
file copy $views/${design}_ff.lib $fault/${design}_ss.lib
puts "damaged: ${design}_ss.lib is the FF model"

# ev0_valid moved 2.16 um up the west edge
set channel [open $views/$design.lef r]
set lines [split [read $channel] "\n"]
close $channel
set pin ""
set moved 0
set out {}
foreach line $lines {
  regexp {^\s*PIN\s+(\S+)} $line -> pin
  if {$pin eq "ev0_valid" && !$moved
      && [regexp {^(\s*RECT)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> head x0 y0 x1 y1]} {
    set line [format "%s %.3f %.3f %.3f %.3f ;" $head $x0 [expr {$y0 + 2.16}] $x1 [expr {$y1 + 2.16}]]
    set moved 1
  }
  lappend out $line
}
if {!$moved} {
  puts stderr "damage_handoff: no RECT of ev0_valid in $views/$design.lef"
  exit 1
}
set channel [open $fault/$design.lef w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "damaged: ev0_valid moved 2.16 um along the west edge in $design.lef"
