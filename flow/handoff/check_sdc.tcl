foreach name {SDC_LIBS SDC_NETLIST SDC_TOP SDC_FILE SDC_MODE SDC_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "check_sdc: $name is not set"
    exit 2
  }
}
set mode $::env(SDC_MODE)
set channel [open $::env(SDC_FILE) r]
set text [read $channel]
close $channel

foreach lib $::env(SDC_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SDC_NETLIST)
link_design $::env(SDC_TOP)

set sources [regexp -all -line {^\s*(source|read_sdc)\s.*\.sdc\]*\s*$} $text]
read_sdc $::env(SDC_FILE)
set clocks [all_clocks]

set report [open $::env(SDC_REPORT) w]
if {$sources || [llength $clocks] == 0} {
  set line [format "%-5s %-28s %s" FAIL sdc/$mode "$sources SDC files sourced, [llength $clocks] clocks"]
  set verdict FAIL
} else {
  set periods [lmap clock $clocks {format "%s %g ps" [get_name $clock] [get_property $clock period]}]
  set line [format "%-5s %-28s %s" PASS sdc/$mode "reads on its own in sta, [join $periods {, }]"]
  set verdict PASS
}
puts $report $line
puts $report "verdict $verdict"
close $report
puts $line
exit [expr {$verdict eq "PASS" ? 0 : 1}]
