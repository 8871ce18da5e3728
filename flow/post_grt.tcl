# POST GLOBAL ROUTE: CLOCK LEAVES, THEN SLEW REPAIR TO A FIXED POINT
# The stock stage repairs slew once, then repairs setup and hold and reroutes
# the changed nets twice, and judges nothing after that. Run base left the
# stage with 23 pins over the 320 ps limit on global-route parasitics (worst
# 375 ps at _83438_/A1, eight loads 80 um from a BUFx16f repeater; 356 ps at
# _61076_/A2, four loads 60 um from a BUFx2), and detailed routing kept them:
# 27 pins over before the ECO, 21 after its flavour swaps (up to 0.327 ns at
# SS), whose drivers were SLVT already.
# Here slew is repaired again on global-route parasitics until no pin is over
# the limit (at most three rounds), the changed nets are rerouted each round,
# and setup and hold are repaired once more at the end, since the new
# buffers move arrival times. The guides in the database, which detailed
# routing reads, follow each incremental reroute; route.guide is written
# again for the record.
# The flow sources this file inside a procedure.

proc coe_grt_reroute {label} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_$label.rpt
  estimate_parasitics -global_routing
}

proc coe_clock_pin_slew {} {
  set worst 0
  set name ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set name [get_full_name $pin]
    }
  }
  utl::info FLW 971 [format "Worst register clock-pin slew %.1f ps at %s." $worst $name]
}

source [file join [file dirname $::env(POST_GLOBAL_ROUTE_TCL)] clock_slew.tcl]

estimate_parasitics -global_routing
coe_clock_pin_slew

# SIGNAL SLEW AND FANOUT
# Global-route parasitics undervalue the routed wire of a net with many
# loads. In run release11, net7121 (a BUFx10 placement buffer on 72
# OAI21x1 inputs within 16 um) read under 208 ps here and 324.6 ps at FF
# after detailed routing and the ECO (limit 320 ps): 88.6 ps of its delay
# was in the wire, against 20.2 ps in the driver. A second net, a BUFx5 on
# 23 loads over 51 um, read 325.8 ps routed before the ECO. So the repair
# below also splits every signal net with more than COE_GRT_MAX_FANOUT
# loads (repair_design buffers fanout violations by load clusters). Trial
# fa from release11's clock-tree database: 390 nets over 32 loads, split by
# 511 buffers, then 70 pins over the slew limit repaired in the next round;
# routed with 0 violations, and the ECO found no pin over the slew limit.
# Trial fb added one more repair at a 30% slew margin: the stage ended with
# 18 pins over the limit, and it was stopped. The fanout limit stays in the
# stage's SDC, which only the flow reads; sign-off reads the project's
# constraints.
set max_fanout $::env(COE_GRT_MAX_FANOUT)
if {$max_fanout > 0} {
  set_max_fanout $max_fanout [current_design]
}
proc coe_grt_design_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_fanout_violation_count]}]
}
for {set round 1} {$round <= 3} {incr round} {
  set over [coe_grt_design_violations]
  utl::info FLW 970 [format "Slew round %d: %d pins over the slew limit, %d nets over the fanout limit, on global-route parasitics." \
    $round [sta::max_slew_violation_count] [sta::max_fanout_violation_count]]
  if {$over == 0} {
    break
  }
  report_check_types -max_slew -max_fanout -violators -digits 1
  repair_design_helper
  coe_grt_reroute slew$round
}
utl::info FLW 970 [format "After slew repair: %d pins over the slew limit, %d nets over the fanout limit, on global-route parasitics." \
  [sta::max_slew_violation_count] [sta::max_fanout_violation_count]]

# The HB1xp67 delay cell is freed for hold, as after the tree (post_cts.tcl).
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
repair_timing_helper
set_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
coe_grt_reroute timing

# CLOCK LEAVES
# Sign-off holds register clock pins to 60 ps at TT; the leaf slew is the
# wire's and nearly the same at every corner. Leaves over 50 ps at SS on
# global-route parasitics are upsized or split (coe_clock_leaf_repair).
# This comes last: after these edits, repair_design stopped with EST-0104
# (inconsistent parasitics state, run cl2), so no resizer command follows
# them. Hold after them is judged again by the ECO on extracted parasitics.
# The buffers and nets are made inside the incremental window: made before
# it, the new nets were unknown to the router and detailed placement
# crashed in its callback (GlobalRouter::addDirtyNet, run cl2).
# The incremental route may leave a few gcells one track over, which stops
# the stage (GRT-0116, trial b2: 22 gcells after one leaf split), so it is
# allowed here and the count is logged. Detailed routing is left to clear
# them, and its violation count judges the result.
for {set round 1} {$round <= 3} {incr round} {
  global_route -start_incremental
  set changes [coe_clock_leaf_repair 50]
  utl::info FLW 975 "Clock leaf round $round: $changes changes."
  detailed_placement
  # The incremental route writes its congestion to the stage's own report,
  # whatever file it is given.
  set start [clock seconds]
  global_route -end_incremental -allow_congestion
  set report $::global_route_congestion_report
  if {[file exists $report] && [file mtime $report] >= $start} {
    set file [open $report]
    set overflow [regexp -all {violation type} [read $file]]
    close $file
    utl::info FLW 976 "Clock leaf round $round: $overflow congested gcells ($report)."
  } else {
    utl::info FLW 976 "Clock leaf round $round: no congestion report written."
  }
  estimate_parasitics -global_routing
  if {$changes == 0} {
    break
  }
}

set over [sta::max_slew_violation_count]
utl::info FLW 970 "Stage end: $over pins over the slew limit on global-route parasitics."
report_check_types -max_slew -max_capacitance -violators -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
coe_clock_pin_slew
write_guides $::env(RESULTS_DIR)/route.guide
