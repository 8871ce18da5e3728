# FUNCTIONAL ECO: CANCEL, ROUTING
# Routes the nets that flow/cancel_eco.tcl listed as changed
# (cancel_touched.txt) on its placed database, keeping every other wire:
# incremental global route, with wires destroyed only on those nets, then
# detailed route, filler and supply connections.
#
# The router can stop on a pin of an untouched net that has lost its access
# points beside a new cell (DRT-1231). make cancel-route then lists that pin
# in cancel_extra_pins.txt and runs this script again: the pin's net loses
# its wire too.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_1_place.odb 5_eco_1_place.sdc

set block [ord::get_db_block]
set report_dir $::env(REPORTS_DIR)
set log [open $report_dir/cancel_route.log w]
proc coe_log {text} {
  global log
  puts $text
  puts $log $text
  flush $log
}

# Nets that the patch left without pins go before the router starts.
set deleted 0
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
    odb::dbNet_destroy $net
    incr deleted
  }
}
coe_log "ECO nets without pins deleted: $deleted"

set names {}
set handle [open $::env(RESULTS_DIR)/cancel_touched.txt]
foreach line [split [read $handle] "\n"] {
  if {$line ne ""} {
    lappend names $line
  }
}
close $handle
coe_log "ECO nets whose pins changed or moved: [llength $names]"

# Pins named by the router in an earlier try (inst/term, as it prints them)
set extra_path $::env(RESULTS_DIR)/cancel_extra_pins.txt
set extra 0
if {[file exists $extra_path]} {
  set handle [open $extra_path]
  foreach pin [split [read $handle] "\n"] {
    if {$pin eq ""} {
      continue
    }
    set cut [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 976 "ECO route: no instance for pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 977 "ECO route: no net on pin $pin"
    }
    lappend names [[$iterm getNet] getName]
    incr extra
  }
  close $handle
}
coe_log "ECO nets added for pins without access: $extra"

# COE_CANCEL_REROUTE = all destroys every signal wire and routes from the
# global route alone (kept for comparison; it breaks the ECO's goal on
# rerouted nets).
if {$::env(COE_CANCEL_REROUTE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      lappend names [$net getName]
    }
  }
}

global_route -start_incremental
set rerouted [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $rerouted $name]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set rerouted $name 1
}
coe_log "ECO nets to route: [dict size $rerouted]"
global_route -end_incremental -congestion_report_file $report_dir/cancel_congestion.rpt

detailed_route -output_drc $report_dir/cancel_route_drc.rpt -output_maze $::env(RESULTS_DIR)/cancel_maze.log \
  -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
# The database is written first, so that a net left unrouted can be read on
# it; -verbose names each one in the log. Run cancel2 stopped here.
if {![design_is_routed -verbose]} {
  close $log
  utl::error FLW 978 "ECO route: the design has unrouted nets"
}
close $log
