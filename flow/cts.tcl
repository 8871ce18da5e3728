# The flow sources this file inside a procedure, so the names that the
# procedures below and post_cts.tcl share are global.
global block dbu taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The platform estimates clock wire at 51 ohm/um, well above the M5 and M6
# that the tree is routed on.
set_wire_rc -clock -layer M5

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# A buffer at (x, y) in um that drives a new net of its own name.
proc clock_buffer {name master x y input} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [clock_net $name]
  [$inst findITerm Y] connect $output
  return $output
}

proc centre {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops. Their clock pins leave the net here and join the
# register tree after it is built (post_cts.tcl).
set port_net [[$block findBTerm clk] getNet]
set ::sram_clock_pins {}
set ::clock_held {}
# SINKS
# Everything that clk reaches through the buffers that placement put on it:
# flops, clock gates and SRAM clock pins. The buffers go.
set flops {}
set gates {}
set queue [list $port_net]
set stale {}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName]]
      $iterm disconnect
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $iterm
    } elseif {[$master isSequential]} {
      lappend flops $iterm
    } elseif {[regexp {^BUF} [$master getName]]} {
      lappend queue [[$inst findITerm Y] getNet]
      lappend stale $inst
    } else {
      utl::error FLW 943 "Clock reaches [$inst getName] ([$master getName])."
    }
  }
}
foreach iterm [concat $flops $gates] {
  $iterm disconnect
}
foreach inst $stale {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}
utl::info FLW 941 "[llength $::sram_clock_pins] SRAM clock pins held off the clock net."
utl::info FLW 944 "Clock sinks: [llength $flops] flops, [llength $gates] clock gates; [llength $stale] placement buffers removed."

if {$::env(COE_CLOCK_TREE) eq "stock"} {
  # The stock builder starts from the pin with every sink on the port net.
  foreach iterm [concat $flops $gates] {
    $iterm connect $port_net
  }
  set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
    -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
    -apply_ndr none]
  return
}

# TRUNK
# From the pin north through the hub to the spine, then east along the spine
# to the core centre, with one buffer at each end of each leg.
set core [$block getCoreArea]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [$core yMin]]
set net $port_net
set index 0
foreach point [list [list $pin_x $pin_y] [list $pin_x $centre_y] [list $centre_x $centre_y]] {
  set net [clock_buffer clk_trunk_$index BUFx24_ASAP7_75t_L {*}$point $net]
  incr index
}

# H-TREE
# Two branches of a quarter core width east and west of the centre, then
# each splits into four taps an eighth of the width east and west and 8 um
# north and south, inside the spine. Every tap sees the same wire and the
# same two buffers. The clock gates hang on the branch nets, level with the
# tap buffers.
set core_width [microns [expr {[$core xMax] - [$core xMin]}]]
set quarter [expr {$core_width / 4}]
set eighth [expr {$core_width / 8}]
set taps {}
foreach side {west east} sign {-1 1} {
  set branch_x [expr {$centre_x + $sign * $quarter}]
  set branch [clock_buffer clk_branch_$side BUFx24_ASAP7_75t_L $branch_x $centre_y $net]
  foreach row {north south} dy {8 -8} {
    foreach half {0 1} dx [list -$eighth $eighth] {
      set x [expr {$branch_x + $dx}]
      set y [expr {$centre_y + $dy}]
      set tap [clock_buffer clk_tap_${side}_${row}_$half BUFx16f_ASAP7_75t_L $x $y $branch]
      lappend taps [list $x $y $tap $branch]
    }
  }
}

proc nearest_tap {iterm} {
  global taps
  lassign [centre $iterm] x y
  set best {}
  set best_distance 1e9
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 0] - $x) + abs([lindex $tap 1] - $y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# TAP LOADS
foreach iterm $flops {
  $iterm connect [lindex [nearest_tap $iterm] 2]
}
# Each clock gate moves to its tap, so that its tree starts where the tap's
# own tree starts and spans the same distance to the flops.
foreach iterm $gates {
  set tap [nearest_tap $iterm]
  set gate [$iterm getInst]
  $gate setLocation [expr {round([lindex $tap 0] * $dbu)}] [expr {round([lindex $tap 1] * $dbu)}]
  $iterm connect [lindex $tap 3]
}

# The tree builder moves the driver of each net it is given to the middle of
# that net's sinks. The trunk, the taps and the gates are legalized where
# they stand and held there until the tree is built.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_branch_* [$inst getName]] \
        || [string match clk_tap_* [$inst getName]] || [string match ICG* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus FIRM
    lappend ::clock_held [$inst getName]
  }
}

# TREES BELOW THE TAPS
# Each tap's register net and each gated net get a tree. A net left out of
# the list gets none, and the trunk and H-tree are not buffered again.
set tree_nets {}
foreach tap $taps {
  lappend tree_nets [[lindex $tap 2] getName]
}
foreach iterm $gates {
  lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -apply_ndr none \
  -clk_nets [join $tree_nets " "]]
