lassign $argv corner view block_file model_file report_file table_file
if {$table_file eq "" || $view ni {setup hold}} {
  puts stderr "usage: compare_ports.tcl CORNER setup|hold BLOCK_PORTS MODEL_PORTS REPORT TABLE"
  exit 2
}
set limit 5.0 ;# ps, on |block slack - model slack|

proc read_ports {path} {
  if {[catch {open $path r} channel]} {
    puts stderr "compare_ports: cannot read $path"
    exit 2
  }
  set ports [dict create]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[string index $line 0] eq "#" || [string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 4 || [lindex $line 1] ni {input output clock}} {
      puts stderr "compare_ports: $path line $number: cannot read \"$line\""
      exit 2
    }
    dict set ports [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  if {[dict size $ports] == 0} {
    puts stderr "compare_ports: $path lists no ports"
    exit 2
  }
  return $ports
}
set block [read_ports $block_file]
set model [read_ports $model_file]

set failures 0
set summary {}
proc result {verdict item text} {
  global summary failures
  lappend summary [format "%-5s %-28s %s" $verdict $item $text]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# PORTS ON ONE SIDE ONLY
dict for {port value} $block {
  if {![dict exists $model $port]} {
    result FAIL timing/$corner/ports "$port is in the block but not in the model"
  } elseif {[lindex [dict get $model $port] 0] ne [lindex $value 0]} {
    result FAIL timing/$corner/ports "$port is [lindex $value 0] in the block, [lindex [dict get $model $port] 0] in the model"
  }
}
dict for {port value} $model {
  if {![dict exists $block $port]} {
    result FAIL timing/$corner/ports "$port is in the model but not in the block"
  }
}

# CHECKS BY KIND
# Each kind is judged in the views that model it: the setup view gives an
# output its latest arrival, the hold view its earliest.
set kinds {
  input  max setup               {setup hold}
  input  min hold                {setup hold}
  output max clock_to_output/max {setup}
  output min clock_to_output/min {hold}
}
set table [open $table_file w]
set row "%-16s %-6s %-20s %10s %10s %8s  %s"
puts $table [format $row port dir check block_ps model_ps diff_ps judged]
set classes [dict create]
foreach {direction delay kind views} $kinds {
  set judged [expr {$view in $views}]
  set column [expr {$delay eq "max" ? 1 : 2}]
  set compared 0
  set untimed {}
  set one_sided {}
  set over {}
  set worst 0.0
  set worst_at ""
  foreach port [lsort -dictionary [dict keys $block]] {
    if {[lindex [dict get $block $port] 0] ne $direction || ![dict exists $model $port]} {
      continue
    }
    set mine [lindex [dict get $block $port] $column]
    set theirs [lindex [dict get $model $port] $column]
    if {$mine eq "-" && $theirs eq "-"} {
      lappend untimed $port
      puts $table [format $row $port $direction $kind - - - untimed]
      continue
    }
    if {$mine eq "-" || $theirs eq "-"} {
      lappend one_sided $port
      puts $table [format $row $port $direction $kind $mine $theirs - one-sided]
      continue
    }
    set diff [expr {$mine - $theirs}]
    puts $table [format $row $port $direction $kind $mine $theirs [format %.3f $diff] [expr {$judged ? "yes" : "no"}]]
    if {!$judged} {
      continue
    }
    incr compared
    if {abs($diff) > $limit} {
      lappend over "$port [format %+.3f $diff]"
    }
    if {$worst_at eq "" || abs($diff) > abs($worst)} {
      set worst $diff
      set worst_at $port
    }

    # Ports of one bus form a class.
    regsub {\[\d+\]$} $port {} class
    if {![dict exists $classes $class $kind]} {
      dict set classes $class $kind [list 0 $diff $port]
    }
    lassign [dict get $classes $class $kind] count class_worst class_at
    if {abs($diff) > abs($class_worst)} {
      set class_worst $diff
      set class_at $port
    }
    dict set classes $class $kind [list [incr count] $class_worst $class_at]
  }
  if {!$judged} {
    continue
  }
  if {[llength $over]} {
    set more [expr {[llength $over] > 5 ? ", ..." : ""}]
    result FAIL timing/$corner/$kind "[llength $over] ports over $limit ps: [join [lrange $over 0 4] {, }]$more"
  }
  if {[llength $one_sided]} {
    result FAIL timing/$corner/$kind "[llength $one_sided] ports timed on one side only: [join [lrange $one_sided 0 4] { }]"
  }
  if {$compared == 0} {
    result FAIL timing/$corner/$kind "no port was timed on both sides"
    continue
  }
  set note [expr {[llength $untimed] ? ", [llength $untimed] untimed on both sides ([join [lrange $untimed 0 4] { }])" : ""}]
  set verdict [expr {[llength $over] || [llength $one_sided] ? "FAIL" : "PASS"}]
  result $verdict timing/$corner/$kind "$compared ports, worst [format %+.3f $worst] ps at $worst_at$note"
}
close $table

# REPORT
set report [open $report_file w]
puts $report "Timing model against the flat block, corner $corner ($view view)"
puts $report "block  $block_file"
puts $report "model  $model_file"
puts $report "Port budgets count from the clk port's edge and derates are removed on both sides, so these slacks are not the sign-off figures."
puts $report "Differences are block slack minus model slack (positive: the model is pessimistic), limit $limit ps."
puts $report "Every port is listed in $table_file.\n"
puts $report [format "%-12s %-20s %6s %10s  %s" class check ports worst_ps at]
foreach class [lsort [dict keys $classes]] {
  dict for {kind value} [dict get $classes $class] {
    lassign $value count diff port
    puts $report [format "%-12s %-20s %6d %+10.3f  %s" $class $kind $count $diff $port]
  }
}
puts $report ""
foreach line $summary {
  puts $report $line
  puts $line
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts $report "verdict $verdict ($failures failed)"
close $report
puts "compare_ports: $corner verdict $verdict ($failures failed)"
exit [expr {$failures ? 1 : 0}]
