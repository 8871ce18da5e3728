set failures 0
proc verdict {ok item text} {
  global failures
  if {$ok} {
    puts "PASS  $item  $text"
  } else {
    puts "FAIL  $item  $text"
    incr failures
  }
}

# TARGETS
set aspect_target 2.0
set start_utilization 0.54
set utilization_tolerance 0.015
set halo_min_um 1.0
set channel_min_um 12.0
set channel_max_um 16.0
set chain_count 16
set chain_spread 0.05
set top_signal_layer M7
set supply_pin_layer M9
set hub_width_um 60.0
set frozen_die {0 0 252.72 126.36}
set frozen_core {2.16 1.08 250.56 125.28}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL  database  no placed database given in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_w [um [$die dx]]
set die_h [um [$die dy]]
set aspect [expr {$die_w / $die_h}]
verdict [expr {abs($aspect - $aspect_target) <= 0.02 * $aspect_target}] outline/aspect \
  [format "die %.2f x %.2f um, aspect %.3f" $die_w $die_h $aspect]

# The outline was frozen with the RTL: the database and the flow's settings
# must both carry it, to the database unit.
proc box_matches {box target} {
  global dbu
  set ok 1
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] goal $target {
    if {$value != round($goal * $dbu)} {
      set ok 0
    }
  }
  return $ok
}
proc box_text {box} {
  return [format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
verdict [box_matches $die $frozen_die] outline/die "die [box_text $die] um, frozen $frozen_die"
verdict [box_matches $core $frozen_core] outline/core "core [box_text $core] um, frozen $frozen_core"

set config [expr {[info exists ::env(CHECK_CONFIG)] ? $::env(CHECK_CONFIG) : "flow/config.mk"}]
set config_die ""
set config_core ""
if {[file exists $config]} {
  set stream [open $config]
  foreach line [split [read $stream] "\n"] {
    regexp {^\s*export\s+DIE_AREA\s*[?:]?=\s*(.*\S)} $line -> config_die
    regexp {^\s*export\s+CORE_AREA\s*[?:]?=\s*(.*\S)} $line -> config_core
  }
  close $stream
}
set settings_ok [expr {[llength $config_die] == 4 && [llength $config_core] == 4}]
foreach value [concat $config_die $config_core] goal [concat $frozen_die $frozen_core] {
  if {![string is double -strict $value] || abs($value - $goal) > 0.0005} {
    set settings_ok 0
  }
}
verdict $settings_ok outline/settings "DIE_AREA '$config_die', CORE_AREA '$config_core' in $config"

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0.0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "INFO  area  core %.1f um2, macros %.1f um2 (%d), placed cells %.1f um2, placed utilization %.1f%%" \
  $core_area $macro_area [llength $macros] $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Starting utilization counts the synthesized netlist's cell area
if {[info exists ::env(CHECK_SYNTH_ODB)] && $::env(CHECK_SYNTH_ODB) ne ""} {
  if {![file exists $::env(CHECK_SYNTH_ODB)]} {
    verdict 0 utilization/start "no synthesized database at $::env(CHECK_SYNTH_ODB)"
  } else {
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $::env(CHECK_SYNTH_ODB)
    set synth_area 0.0
    foreach inst [[[$synth_db getChip] getBlock] getInsts] {
      set master [$inst getMaster]
      if {![$master isBlock]} {
        set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      }
    }
    set start [expr {($synth_area + $macro_area) / $core_area}]
    verdict [expr {abs($start - $start_utilization) <= $utilization_tolerance}] utilization/start \
      [format "(synthesized %.1f + macros %.1f) / core %.1f = %.1f%%" $synth_area $macro_area $core_area [expr {100.0 * $start}]]
  }
} else {
  verdict 0 utilization/start "no synthesized database given in CHECK_SYNTH_ODB"
}

# MACROS
set core_lx [$core xMin]
set core_ly [$core yMin]
set core_ux [$core xMax]
set core_uy [$core yMax]
set core_mid_y [expr {($core_ly + $core_uy) / 2}]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set legal [expr {[$box xMin] >= $core_lx && [$box yMin] >= $core_ly && [$box xMax] <= $core_ux && [$box yMax] <= $core_uy}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  verdict [expr {$legal && $on_grid && $fixed}] macro/legal/$name \
    [format "at (%.3f, %.3f) %s, %s" [um [$box xMin]] [um [$box yMin]] $orient [$inst getPlacementStatus]]
  lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64"} {
    set north [expr {[$box yMin] > $core_mid_y}]
    if {$north} {
      set ok_orient [expr {$orient in {R0 MY}}]
      set flush [expr {[$box yMax] == $core_uy}]
    } else {
      set ok_orient [expr {$orient in {MX R180}}]
      set flush [expr {[$box yMin] == $core_ly}]
    }
    verdict [expr {$ok_orient && $flush}] macro/row/$name \
      [format "%s row, %s, flush on the outer edge: %s" [expr {$north ? "north" : "south"}] $orient [expr {$flush ? "yes" : "no"}]]
    if {[regexp {lanes\[(\d+)\]} $name -> lane]} {
      set expect_north [expr {$lane < 4}]
      verdict [expr {$north == $expect_north}] macro/lane_row/$name "lane $lane"
    }
  } elseif {$master eq "fakeregfile_128x64"} {
    verdict [expr {$orient in {R0 MY MX R180} && [um [expr {[$box xMax] - $core_lx}]] <= $hub_width_um}] macro/hub/$name \
      [format "%s, east edge %.1f um from the core's west edge" $orient [um [expr {[$box xMax] - $core_lx}]]]
  }
}

# Overlaps between macros
set overlaps 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes $i] name_a ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $j] name_b bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      puts "INFO  overlap  $name_a $name_b"
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] macro/overlap "$overlaps overlapping macro pairs"

# Collar channel between each lane's two task SRAMs
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {^(.*lanes\[\d+\]\.u_lane)\.u_lo_sram} $name -> lane_path]} continue
  set partner [$block findInst [string map {u_lo_sram u_hi_sram} $name]]
  if {$partner eq "NULL"} {
    verdict 0 channel/$lane_path "no hi SRAM beside $name"
    continue
  }
  set a [$inst getBBox]
  set b [$partner getBBox]
  set gap [um [expr {max([$a xMin], [$b xMin]) - min([$a xMax], [$b xMax])}]]
  verdict [expr {$gap >= $channel_min_um && $gap <= $channel_max_um}] channel/$lane_path [format "%.2f um" $gap]
}

# Keep-out around every macro
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore] || [$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  foreach macro $boxes {
    lassign $macro name mx0 my0 mx1 my1
    set halo [expr {int($halo_min_um * $dbu)}]
    if {[$box xMin] < $mx1 + $halo && [$box xMax] > $mx0 - $halo && [$box yMin] < $my1 + $halo && [$box yMax] > $my0 - $halo} {
      if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
      incr intruders
      if {$intruders <= 5} { puts "INFO  keep-out  [$inst getName] near $name" }
    }
  }
}
verdict [expr {$intruders == 0}] macro/keepout "$intruders cells within $halo_min_um um of a macro"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 5} { puts "INFO  supply  [$inst getName]/[[$iterm getMTerm] getName] unconnected" }
    }
  }
}
verdict [expr {$unconnected == 0}] supply/connected "$unconnected supply pins without a supply net"

# PINS
proc pin_side {bterm} {
  global die
  set side ""
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distances [list \
        west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
      set best ""
      set best_distance ""
      foreach {name distance} $distances {
        if {$best eq "" || $distance < $best_distance} {
          set best $name
          set best_distance $distance
        }
      }
      return [list $best [$box xMin] [$box yMin] [[$box getTechLayer] getName]]
    }
  }
  return ""
}

set pin_rules {
  {^ev[01]_} west
  {^wr_} west
  {^cfg_} north
  {^rsp_} north
  {^scan_} south
  {^mbist_} south
  {^clk$} south
  {^rst_n$} south
}
set wrong_side 0
set wrong_layer 0
set corner_limit [expr {0.25 * ([$die xMax] - [$die xMin])}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set placed [pin_side $bterm]
  if {$placed eq ""} {
    verdict 0 pins/$name "no pin shape"
    continue
  }
  lassign $placed side x y layer
  if {$type in {POWER GROUND}} {
    if {$layer ne $supply_pin_layer} { incr wrong_layer }
    continue
  }
  set expect ""
  foreach {pattern edge} $pin_rules {
    if {[regexp $pattern $name]} {
      set expect $edge
      break
    }
  }
  if {$expect eq "" || $side ne $expect} {
    incr wrong_side
    puts "INFO  pins  $name on the $side edge, expected $expect"
  }
  if {$name in {clk rst_n} && $x - [$die xMin] > $corner_limit} {
    incr wrong_side
    puts "INFO  pins  $name is [um [expr {$x - [$die xMin]}]] um from the west corner"
  }
  if {[scan [string range $layer 1 end] %d] > [scan [string range $top_signal_layer 1 end] %d]} {
    incr wrong_layer
    puts "INFO  pins  $name on $layer"
  }
}
verdict [expr {$wrong_side == 0}] pins/side "$wrong_side signal pins off their edge"
verdict [expr {$wrong_layer == 0}] pins/layer "$wrong_layer pins on a wrong layer (signals up to $top_signal_layer, supplies on $supply_pin_layer)"

# PIN ORDER
# Every signal port sits where the team's pin order file puts it: same layer,
# pin centre to the database unit.
set pin_file [file normalize [file join [file dirname [file normalize [info script]]] .. flow pin_order.csv]]
if {[info exists ::env(CHECK_PIN_ORDER)]} {
  set pin_file $::env(CHECK_PIN_ORDER)
}
set order_rows [dict create]
set order_text ""
if {[catch {open $pin_file r} channel]} {
  set order_text "cannot read $pin_file"
} else {
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#" || [string match port,* $line]} {
      continue
    }
    set fields [split $line ,]
    lassign $fields port interface direction edge layer order x y
    if {[llength $fields] != 8 || ![string is double -strict $x] || ![string is double -strict $y]} {
      set order_text "unparsed line '$line'"
      break
    }
    dict set order_rows $port [list $layer [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]]
  }
  close $channel
}
set order_compared 0
set order_off {}
if {$order_text eq ""} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    if {![dict exists $order_rows $name]} {
      lappend order_off "$name not in the file"
      continue
    }
    lassign [dict get $order_rows $name] layer x y
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[[$box getTechLayer] getName] ne $layer || abs($cx - $x) > 1 || abs($cy - $y) > 1} {
      lappend order_off [format "%s at %s (%.3f, %.3f), file %s (%.3f, %.3f)" $name \
        [[$box getTechLayer] getName] [um $cx] [um $cy] $layer [um $x] [um $y]]
    }
    incr order_compared
    dict unset order_rows $name
  }
  foreach name [dict keys $order_rows] {
    lappend order_off "$name not in the database"
  }
  foreach line [lrange $order_off 0 4] {
    puts "INFO  pins  $line"
  }
  set order_text "$order_compared ports compared with $pin_file, [llength $order_off] off"
}
verdict [expr {$order_compared > 0 && [llength $order_off] == 0}] pins/order $order_text

# ROUTING LAYERS
set max_layer ""
if {[file exists $config]} {
  set stream [open $config]
  foreach line [split [read $stream] "\n"] {
    regexp {^\s*export\s+MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)} $line -> max_layer
  }
  close $stream
}
verdict [expr {$max_layer eq $top_signal_layer}] layers/max_routing "MAX_ROUTING_LAYER '$max_layer' in $config"

set signal_above 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    set layer [$shape getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { incr signal_above }
  }
}
verdict [expr {$signal_above == 0}] layers/signal_wires "$signal_above signal wire shapes above $top_signal_layer"

# SCAN CHAINS
set flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} { incr flops }
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_flops
    if {$plain_flops <= 5} { puts "INFO  scan  [$inst getName] is $master" }
  }
}
verdict [expr {$plain_flops == 0 && $flops > 0}] scan/flops "$flops scan flops, $plain_flops non-scan registers"

# The next scan input behind a net, looking through repair buffers and
# inverters; returns {SI iterm, inversions on the way} or {}.
proc chain_next {net depth} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^SDF} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm 0]
    }
  }
  if {$depth == 0} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} continue
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
      set found [chain_next [$out getNet] [expr {$depth - 1}]]
      if {$found ne ""} {
        return [list [lindex $found 0] [expr {[lindex $found 1] + [regexp {^INV} $master]}]]
      }
    }
  }
  return {}
}

# The scan output port behind a net, through buffers and inverters.
proc chain_tail {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return [$bterm getName]
    }
  }
  if {$depth == 0} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set tail [chain_tail [$out getNet] [expr {$depth - 1}]]
        if {$tail ne ""} {
          return $tail
        }
      }
    }
  }
  return ""
}

set lengths {}
set chained 0
set instance_count [llength [$block getInsts]]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set head [$block findBTerm "scan_in\[$chain\]"]
  if {$head eq "NULL" || [$head getNet] eq "NULL"} {
    verdict 0 scan/chain$chain "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set net [$head getNet]
  set length 0
  set tail ""
  while {$length <= $instance_count} {
    set next [chain_next $net 6]
    if {$next eq ""} {
      set tail [chain_tail $net 6]
      break
    }
    incr length
    set net [[[[lindex $next 0] getInst] findITerm QN] getNet]
    if {$net eq "NULL"} break
  }
  set ok [expr {$tail eq "scan_out\[$chain\]" && $length > 0}]
  verdict $ok scan/chain$chain "$length flops, ends at '$tail'"
  lappend lengths $length
  incr chained $length
}
if {[llength $lengths] == $chain_count} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  verdict [expr {$shortest > 0 && $longest <= (1.0 + $chain_spread) * $shortest}] scan/balance \
    "lengths $shortest to $longest"
  verdict [expr {$chained == $flops}] scan/coverage "$chained of $flops scan flops on a chain"
}

puts "SUMMARY  $failures failed"
exit [expr {$failures > 0}]
