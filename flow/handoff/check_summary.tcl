lassign $argv dir check results rules
if {$rules eq ""} {
  puts stderr "usage: check_summary.tcl VIEWS_DIR CHECK_DIR RESULTS_DIR RCX_RULES"
  exit 2
}
set design coe_array
set lines {}
set failures 0
proc result {verdict item text} {
  global lines failures
  lappend lines [format "%-5s %-28s %s" $verdict $item $text]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

# SOURCE DATABASE
set odb $results/6_final.odb
set recorded ""
if {![catch {open $dir/$design.manifest r} channel]} {
  regexp -line {^database_sha256\s+(\S+)} [read $channel] -> recorded
  close $channel
}
if {$recorded eq ""} {
  result FAIL manifest/source "no database_sha256 in $dir/$design.manifest"
} elseif {![file readable $odb]} {
  result FAIL manifest/source "cannot read $odb"
} elseif {[lindex [exec sha256sum $odb] 0] ne $recorded} {
  result FAIL manifest/source "the views were written from another database than $odb"
} else {
  result PASS manifest/source "the views were written from $odb"
}

# PARASITICS
set channel [open $rules r]
set rule_sets [regexp -all -line {^DensityModel\s+\d+} [read $channel]]
close $channel
set slow $dir/${design}_slow.spef
set fast $dir/${design}_fast.spef
if {![file readable $slow] || ![file readable $fast]} {
  result FAIL spef/corners "cannot read $slow and $fast"
} elseif {[catch {exec cmp -s $slow $fast}]} {
  result NOTE spef/corners "slow and fast SPEF differ ($rule_sets rule sets in [file tail $rules])"
} else {
  set count [expr {$rule_sets == 1 ? "one extraction rule set" : "$rule_sets rule sets, of which the views use one"}]
  result NOTE spef/corners "slow and fast SPEF are one extraction: [file tail $rules] holds $count"
}

# REPORTS OF THE CHECKS
foreach name {pins sdc_func sdc_mbist sdc_shift timing_ss timing_ff} {
  set path $check/$name.rpt
  if {[catch {open $path r} channel]} {
    result FAIL $name "no report $path: the check did not run to its end"
    continue
  }
  set verdict ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(PASS|FAIL) } $line]} {
      lappend lines $line
      if {[string match FAIL* $line]} {
        incr failures
      }
    }
    regexp {^verdict (\S+)} $line -> verdict
  }
  close $channel
  if {$verdict eq ""} {
    result FAIL $name "$path ends without a verdict"
  }
}

set out [open $check/summary.rpt w]
puts $out "Hand-off views in $dir against $odb"
foreach line $lines {
  puts $out $line
  puts $line
}
set verdict [expr {$failures ? "FAIL" : "PASS"}]
puts $out "verdict $verdict ($failures failed)"
close $out
puts "handoff check: verdict $verdict ($failures failed), $check/summary.rpt"
exit [expr {$failures ? 1 : 0}]
