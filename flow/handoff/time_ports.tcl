foreach name {PORTS_LIBS PORTS_NETLIST PORTS_TOP PORTS_SDC PORTS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "time_ports: $name is not set"
    exit 1
  }
}

# DESIGN
foreach lib $::env(PORTS_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PORTS_NETLIST)
link_design $::env(PORTS_TOP)

# Port budgets count from the clock port's edge here, not from the mean
# arrival at the registers, because the model's arcs start at its clock pin.
# Reading the SDC before the clock is propagated gives exactly that. The
# derates go because write_timing_model leaves them out of the model.
read_sdc $::env(PORTS_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate
if {[info exists ::env(PORTS_SPEF)] && $::env(PORTS_SPEF) ne ""} {
  read_spef $::env(PORTS_SPEF)
}

# WORST SLACK BY PORT
proc worst_slack {direction port delay} {
  if {$direction eq "input"} {
    set paths [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
  } else {
    set paths [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
  }
  if {[llength $paths] == 0} {
    return -
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set channel [open $::env(PORTS_OUT) w]
puts $channel "# port direction max_slack_ps min_slack_ps"
set count 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    puts $channel "$name clock - -"
    continue
  }
  puts $channel "$name $direction [worst_slack $direction $port max] [worst_slack $direction $port min]"
  incr count
}
close $channel
puts "time_ports: $count ports written to $::env(PORTS_OUT)"
