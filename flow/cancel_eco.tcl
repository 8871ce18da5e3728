# FUNCTIONAL ECO: CANCEL
# Splices the patch that flow/eco_splice.py derived (COE_SPLICE) into
# release 1.1's final database, places the new cells with every other
# instance locked, clocks and stitches the new flops, repairs timing on the
# new cells only and saves the placed database with the list of nets whose
# pins changed or moved. flow/cancel_route.tcl routes those nets in a
# session of its own, so that a route can be run again from this database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_0_start.odb 5_eco_0_start.sdc
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set report_dir $::env(REPORTS_DIR)
set dbu [$block getDbUnitsPerMicron]
set eco_log [open $report_dir/cancel_eco.log w]

proc coe_log {text} {
  global eco_log
  puts $text
  puts $eco_log $text
  flush $eco_log
}

proc coe_is_fill {inst} {
  expr {[[$inst getMaster] getType] eq "CORE_SPACER"}
}

proc coe_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# START STATE
set start_names [dict create]
set start_unloaded [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [coe_loads [$iterm getNet]] > 0} {
      set loaded 1
    }
  }
  if {!$loaded} {
    dict set start_unloaded [$inst getName] 1
  }
}


# SPLICE
set touched [dict create]
set new_insts {}
set new_flops {}
set flop_clock [dict create]
set handle [open $::env(COE_SPLICE)]
foreach line [split [read $handle] "\n"] {
  if {$line eq ""} {
    continue
  }
  set words [split $line " "]
  set kind [lindex $words 0]
  switch $kind {
    cell {
      lassign $words kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 970 "Splice: no master $master_name."
      }
      lappend new_insts [odb::dbInst_create $block $master $name]
    }
    flop {
      lassign $words kind name master_name
      # New flops are scan flops of the same drive and Vt
      if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
        utl::error FLW 971 "Splice: flop $name of master $master_name has no scan twin."
      }
      set flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_$suffix] $name]
      lappend new_insts $flop
      lappend new_flops $flop
    }
    net {
      set name [lindex $words 1]
      if {[$block findNet $name] eq "NULL"} {
        odb::dbNet_create $block $name
      }
    }
    pin {
      lassign $words kind inst_name pin net_name
      set inst [$block findInst $inst_name]
      set net [$block findNet $net_name]
      if {$inst eq "NULL" || $net eq "NULL"} {
        utl::error FLW 972 "Splice: $line names no instance or net."
      }
      [$inst findITerm $pin] connect $net
      dict set touched $net_name 1
    }
    disconnect {
      lassign $words kind inst_name pin
      set iterm [[$block findInst $inst_name] findITerm $pin]
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
    }
    clock {
      dict set flop_clock [lindex $words 1] [lrange $words 2 end]
    }
  }
}
close $handle
coe_log "ECO splice: [llength $new_insts] cells added, [llength $new_flops] of them flops"

# DEAD GATES
# A gate whose loads the splice took away is removed, and so, in turn, are
# the gates that fed only it. Cells that had no load at the start stay.
set removed_gates {}
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[dict exists $start_unloaded $name] || ![dict exists $start_names $name]} {
      continue
    }
    if {[$master isBlock] || [$master isSequential] || [coe_is_fill $inst] || [$master getType] ne "CORE"} {
      continue
    }
    set outputs {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          lappend outputs $net
          if {[coe_loads $net] > 0} {
            set loaded 1
          }
        }
      }
    }
    if {$loaded || [llength $outputs] == 0} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
    lappend removed_gates "$name [$master getName]"
    odb::dbInst_destroy $inst
    # These nets lose their wires here and are deleted by
    # flow/cancel_route.tcl, ahead of its incremental route.
    foreach net $outputs {
      dict unset touched [$net getName]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set again 1
  }
}
coe_log "ECO dead gates removed: [llength $removed_gates]"

# PLACEMENT
# Each new cell starts at the mean of the placed pins it connects to; cells
# that only meet other new cells follow in later passes.
set core [$block getCoreArea]
set unplaced $new_insts
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set waiting {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} {
          continue
        }
        lassign [$other_inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] ok x y
        if {$ok} {
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $waiting
}
if {[llength $unplaced] > 0} {
  utl::error FLW 973 "ECO placement: [llength $unplaced] new cells have no placed neighbour."
}

# The splice joins a new gate to the root of a buffered net, such as the
# reset. Each input of a new cell is moved to the copy of its signal, within
# the same buffer tree, whose driver is nearest, and the cell is placed again.
proc coe_buffer_tree {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set tree {}
  set queue [list $net]
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $tree
}

proc coe_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] ok x y
    return [list $x $y]
  }
  return ""
}

set tree_of [dict create]
set moved_inputs 0
foreach inst $new_insts {
  lassign [$inst getLocation] cell_x cell_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$iterm getMTerm] eq "NULL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    if {![dict exists $tree_of $net]} {
      set tree [coe_buffer_tree $net]
      set located {}
      foreach candidate $tree {
        set location [coe_driver_location $candidate]
        if {$location ne ""} {
          lappend located [list $candidate {*}$location]
        }
      }
      foreach candidate $tree {
        dict set tree_of $candidate $located
      }
    }
    set located [dict get $tree_of $net]
    if {[llength $located] < 2} {
      continue
    }
    set best $net
    set best_distance ""
    foreach entry $located {
      lassign $entry candidate x y
      set distance [expr {abs($x - $cell_x) + abs($y - $cell_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      dict set touched [$net getName] 1
      dict set touched [$best getName] 1
      incr moved_inputs
    }
  }
}
coe_log "ECO inputs moved to a nearer copy of their signal: $moved_inputs"

foreach inst $new_insts {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      lassign [$other_inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count > 0} {
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
}

# Filler is lifted off the rows while the new cells are legalized, and put
# back wherever no new cell now stands.
set fillers {}
foreach inst [$block getInsts] {
  if {[coe_is_fill $inst]} {
    lassign [$inst getLocation] x y
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

proc coe_legalize {} {
  global block new_names
  set held {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
coe_legalize

proc coe_restore_fill {} {
  global block db fillers
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[coe_is_fill $inst]} {
      continue
    }
    set box [$inst getBBox]
    for {set row [expr {[$box yMin] / $row_height}]} {$row * $row_height < [$box yMax]} {incr row} {
      dict lappend taken $row [list [$box xMin] [$box xMax]]
    }
  }
  set removed {}
  foreach filler $fillers {
    lassign $filler name master_name x y orient status
    set master [$db findMaster $master_name]
    set row [expr {$y / $row_height}]
    set x_max [expr {$x + [$master getWidth]}]
    set clash 0
    if {[dict exists $taken $row]} {
      foreach span [dict get $taken $row] {
        if {[lindex $span 0] < $x_max && [lindex $span 1] > $x} {
          set clash 1
          break
        }
      }
    }
    if {$clash} {
      lappend removed "$name $master_name"
      continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
  }
  return $removed
}
estimate_parasitics -placement

# CLOCK
# A new flop goes on a leaf of its clock's tree near it, the leaf whose sink
# arrival lies nearest the median of that tree's sinks, with at most
# COE_LEAF_CAP new flops on one leaf so that no leaf gains much load.
set leaf_cap $::env(COE_LEAF_CAP)
set leaf_radius [expr {$::env(COE_LEAF_RADIUS) * $dbu}]
set leaf_added [dict create]

proc coe_clock_leaves {root_net} {
  # Nets of the tree below root_net that drive flop clock pins, with the
  # first such pin of each
  set leaves [dict create]
  set macro_nets [dict create]
  set queue [list $root_net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        if {![dict exists $leaves $net]} {
          dict set leaves $net $iterm
        }
        continue
      }
      if {[$master isBlock]} {
        dict set macro_nets $net 1
        continue
      }
      if {[string match ICG* [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  # Macro clock nets are left to the macros
  foreach net [dict keys $macro_nets] {
    dict unset leaves $net
  }
  return $leaves
}

proc coe_arrival {iterm} {
  set pin [get_pins [$iterm getName "/"]]
  return [get_property $pin arrival_max_rise]
}

set root_leaves [coe_clock_leaves [[$block findBTerm clk] getNet]]
set arrivals {}
dict for {net iterm} $root_leaves {
  lappend arrivals [coe_arrival $iterm]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
coe_log "ECO clock: [dict size $root_leaves] leaves of the root tree, median sink arrival $median"

foreach flop $new_flops {
  set source [dict get $flop_clock [$flop getName]]
  if {[lindex $source 0] eq "port"} {
    set leaves $root_leaves
    set target $median
  } else {
    set gate [$block findInst [lindex $source 1]]
    set leaves [coe_clock_leaves [[$gate findITerm GCLK] getNet]]
    set target ""
  }
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  set best_cost ""
  dict for {net iterm} $leaves {
    if {[dict exists $leaf_added [$net getName]] && [dict get $leaf_added [$net getName]] >= $leaf_cap} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$distance > $leaf_radius} {
      continue
    }
    set arrival [coe_arrival $iterm]
    set cost [expr {$target eq "" ? 0.0 : abs($arrival - $target)}]
    set cost [expr {$cost + 1e-6 * $distance}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    utl::error FLW 974 "ECO clock: no leaf within reach of [$flop getName]."
  }
  [$flop findITerm CLK] connect $best
  dict incr leaf_added [$best getName]
  dict set touched [$best getName] 1
  coe_log "ECO clock: [$flop getName] on [$best getName], sink arrival $best_arrival"
}

# SCAN
# Each new flop joins the end of a shortest chain, the one whose scan out
# pin is nearest, and takes over its scan out port. Chains invert at every
# SDFH, so the chain report carries the parity again.
set chain_file $::env(COE_SCAN_CHAINS)
set chains [dict create]
set order {}
set handle [open $chain_file]
set header {}
foreach line [split [read $handle] "\n"] {
  if {[string match "#*" $line]} {
    lappend header $line
  } elseif {[regexp {^chain (\d+) (\S+) (\S+) length (\d+)} $line -> chain scan_in scan_out length]} {
    lappend order $chain
    dict set chains $chain [dict create in $scan_in out $scan_out members {}]
  } elseif {[regexp {^  (\d+) (\S+) (\d)$} $line -> position name parity]} {
    dict with chains $chain {
      lappend members $name
    }
  }
}
close $handle

set scan_hop [expr {30 * $dbu}]
set scan_buffers 0
foreach flop $new_flops {
  set shortest ""
  dict for {chain info} $chains {
    set length [llength [dict get $info members]]
    if {$shortest eq "" || $length < $shortest} {
      set shortest $length
    }
  }
  lassign [$flop getLocation] flop_x flop_y
  set best ""
  dict for {chain info} $chains {
    if {[llength [dict get $info members]] != $shortest} {
      continue
    }
    lassign [[$block findBTerm [dict get $info out]] getFirstPinLocation] ok x y
    lassign [[$block findInst [lindex [dict get $info members] end]] getLocation] last_x last_y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y) + abs($last_x - $flop_x) + abs($last_y - $flop_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $chain
      set best_distance $distance
    }
  }
  set out_port [$block findBTerm [dict get $chains $best out]]
  set tail_net [$out_port getNet]
  set last [$block findInst [lindex [dict get $chains $best members] end]]

  # A long hop from the chain's last flop gets a buffer half way
  lassign [$last getLocation] last_x last_y
  if {abs($last_x - $flop_x) + abs($last_y - $flop_y) > $scan_hop} {
    set buffer [odb::dbInst_create $block [$db findMaster $::env(COE_HOLD_CELL)] eco_scan_$scan_buffers]
    set hop_net [odb::dbNet_create $block eco_scan_net_$scan_buffers]
    dict set new_names eco_scan_$scan_buffers 1
    incr scan_buffers
    [$buffer findITerm A] connect $tail_net
    [$buffer findITerm Y] connect $hop_net
    $buffer setLocation [expr {($last_x + $flop_x) / 2}] [expr {($last_y + $flop_y) / 2}]
    $buffer setPlacementStatus PLACED
    [$flop findITerm SI] connect $hop_net
  } else {
    [$flop findITerm SI] connect $tail_net
  }

  # Scan enable comes from the nearest scan flop's branch
  set nearest ""
  foreach other [$block getInsts] {
    if {$other eq $flop || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set enable [[$other findITerm SE] getNet]
    if {$enable eq "NULL"} {
      continue
    }
    lassign [$other getLocation] x y
    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $enable
      set nearest_distance $distance
    }
  }
  [$flop findITerm SE] connect $nearest
  $out_port disconnect
  $out_port connect [[$flop findITerm QN] getNet]
  dict set touched [$tail_net getName] 1
  dict set touched [[[$flop findITerm QN] getNet] getName] 1
  dict set touched [$nearest getName] 1
  dict with chains $best {
    lappend members [$flop getName]
  }
  coe_log "ECO scan: [$flop getName] ends chain $best"
}

set handle [open $::env(RESULTS_DIR)/coe_array.scan_chains w]
foreach line $header {
  puts $handle $line
}
foreach chain $order {
  set info [dict get $chains $chain]
  set members [dict get $info members]
  set length [llength $members]
  puts $handle "chain $chain [dict get $info in] [dict get $info out] length $length inversion [expr {$length % 2 ? "odd" : "even"}]"
  set position 0
  foreach name $members {
    puts $handle "  $position $name [expr {$position % 2}]"
    incr position
  }
}
close $handle

# TIMING REPAIR ON NEW CELLS
# Only nets driven by new cells may be buffered. The resizer cannot buffer in
# front of a held instance, so instances are left free, and any release 1.1
# cell that it sizes goes back to its own master afterwards: slew and setup
# are mended by sizing and buffering new cells only.
set start_masters [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set start_masters [$inst getName] [$inst getMaster]
  }
}
foreach net [$block getNets] {
  set driver_new 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      set driver_new 1
    }
  }
  if {!$driver_new} {
    $net setDoNotTouch 1
  }
}

estimate_parasitics -placement
coe_log "ECO timing at placement, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design -slew_margin $::env(SLEW_MARGIN)
repair_timing -setup -skip_pin_swap -skip_buffer_removal -skip_gate_cloning \
  -setup_margin $::env(COE_CANCEL_SETUP_MARGIN)

set restored 0
dict for {name master} $start_masters {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getMaster] ne $master} {
    $inst swapMaster $master
    incr restored
  }
}
coe_log "ECO repair: $restored release 1.1 cells set back to their own masters"
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Cells that the repair added take the ECO prefix too
set repaired 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_names $name] && ![dict exists $new_names $name]} {
    $inst rename eco_rsz_$repaired
    dict set new_names eco_rsz_$repaired 1
    incr repaired
  }
}
coe_log "ECO repair: $repaired cells added"
coe_legalize
estimate_parasitics -placement

set hold_master [$db findMaster $::env(COE_HOLD_CELL)]
set hold_margin $::env(HOLD_SLACK_MARGIN)
set hold_count 0
for {set round 0} {$round < 6} {incr round} {
  set fixes 0
  foreach path [find_timing_paths -path_delay min -group_path_count 2000 -slack_max $hold_margin] {
    set pin [get_property $path endpoint]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set driver_new 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [dict exists $new_names [[$other getInst] getName]]} {
        set driver_new 1
      }
    }
    if {!$driver_new} {
      continue
    }
    set buffer [odb::dbInst_create $block $hold_master eco_hold_$hold_count]
    set hold_net [odb::dbNet_create $block eco_hold_net_$hold_count]
    dict set new_names eco_hold_$hold_count 1
    incr hold_count
    $iterm disconnect
    $iterm connect $hold_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $hold_net
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr fixes
  }
  coe_log "ECO hold round $round: $fixes delay cells"
  if {$fixes == 0} {
    break
  }
  coe_legalize
  estimate_parasitics -placement
}

coe_legalize

estimate_parasitics -placement
coe_log "ECO timing at placement, after repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
report_checks -path_delay max -through [get_pins eco_*/Y] -format full_clock_expanded -digits 1
report_checks -path_delay min -through [get_pins eco_*/Y] -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1

set removed_fill [coe_restore_fill]
coe_log "ECO filler removed: [llength $removed_fill] of [llength $fillers]"

# Supply pins of new cells and of the filler put back
global_connect

# RECORD
set handle [open $report_dir/cancel_changes.txt w]
foreach line $removed_gates {
  puts $handle "removed_gate $line"
}
foreach line $removed_fill {
  puts $handle "removed_fill $line"
}
foreach flop $new_flops {
  puts $handle "added_flop [$flop getName]"
}
puts $handle "added_cells [dict size $new_names]"
close $handle

# Nets whose pins changed or moved: every net of a new cell, the nets that
# lost a load or a driver, and the clock and scan nets that gained pins.
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
set handle [open $::env(RESULTS_DIR)/cancel_touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $handle $name
}
close $handle
coe_log "ECO nets whose pins changed or moved: [dict size $touched]"

write_db $::env(RESULTS_DIR)/5_eco_1_place.odb
write_sdc $::env(RESULTS_DIR)/5_eco_1_place.sdc
close $eco_log
