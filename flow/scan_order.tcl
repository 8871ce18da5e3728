# SCAN ORDER BY CLOCK LEAF
# The chains are stitched by position before the tree exists, so neighbours
# land on different leaves and a scan hop sees the full skew of the tree. Once
# the tree is built they are stitched again: each chain takes a strip of the
# core, whole leaves in it follow one another from the latest clock arrival to
# the earliest, and inside a leaf the flops follow a nearest-neighbour walk. A
# hop between leaves then launches no earlier than it captures.

proc coe_scan_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc coe_scan_is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc coe_scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT"} {
      lappend loads $port
    }
  }
  return $loads
}

proc coe_scan_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list $x $y]
}

# The net that a chain's first scan input hangs on, through port buffers.
proc coe_scan_head_net {port} {
  set net [$port getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set loads [coe_scan_loads $net]
    foreach load $loads {
      if {[string match *ITerm* $load] && [$load getMTerm] ne "NULL" && \
          [[$load getMTerm] getName] eq "SI" && [coe_scan_is_flop [$load getInst]]} {
        return $net
      }
    }
    if {[llength $loads] != 1 || ![string match *ITerm* [lindex $loads 0]] || \
        ![coe_scan_is_buffer [[lindex $loads 0] getInst]]} {
      break
    }
    set net [[[lindex $loads 0] getInst] findITerm Y]
    set net [$net getNet]
  }
  utl::error FLW 981 "No scan input behind [$port getName]."
}

# The pin that leads from the last flop of a chain to its scan output port:
# the port itself or the input of a buffer chain that serves only the port.
proc coe_scan_tail_load {port} {
  set load $port
  set net [$port getNet]
  for {set depth 0} {$depth < 6 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[coe_scan_is_flop $inst]} {
      return $load
    }
    if {![coe_scan_is_buffer $inst] || [llength [coe_scan_loads $net]] != 1} {
      return $load
    }
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  utl::error FLW 982 "No scan flop ahead of [$port getName]."
}

# Buffers left driving nothing after the restitch go, and so do their input
# nets once those drive nothing either.
proc coe_scan_prune {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [coe_scan_loads $net]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![coe_scan_is_buffer [$driver getInst]]} {
      continue
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      lappend nets $input
    }
  }
  return $removed
}

proc coe_scan_order {chain_count chain_file band_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # FLOPS, LEAVES AND ARRIVALS
  set arrival {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || ![coe_scan_is_flop [$iterm getInst]]} {
      continue
    }
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || $value eq "INF" || abs($value) > 1e6} {
      utl::error FLW 983 "No clock arrival at [get_full_name $pin]."
    }
    dict set arrival [$iterm getInst] $value
  }
  set leaves {}
  set flop_count 0
  foreach inst [$block getInsts] {
    if {![coe_scan_is_flop $inst]} {
      continue
    }
    if {![dict exists $arrival $inst]} {
      utl::error FLW 984 "Scan flop [$inst getName] has no clock arrival."
    }
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend leaves $leaf [concat $inst [coe_scan_xy [$inst findITerm CLK]] [dict get $arrival $inst]]
    incr flop_count
  }

  # Leaf centre and mean arrival, leaves by centre from west to east.
  set order {}
  dict for {leaf members} $leaves {
    set sx 0.0
    set sy 0.0
    set sa 0.0
    foreach member $members {
      lassign $member inst x y value
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
      set sa [expr {$sa + $value}]
    }
    set count [llength $members]
    lappend order [list $leaf [expr {$sx / $count}] [expr {$sy / $count}] [expr {$sa / $count}]]
  }
  set order [lsort -real -index 1 $order]

  # STRIPS
  # Chain i takes the i-th share of the flops counted leaf by leaf from the
  # west, so lengths differ by one at most and a leaf is cut only where a
  # share ends.
  set sequence {}
  foreach entry $order {
    foreach member [dict get $leaves [lindex $entry 0]] {
      lappend sequence [list [lindex $entry 0] [lindex $entry 3] $member]
    }
  }
  set chains {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $flop_count / $chain_count}]
    set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]

    # Pieces of leaves in the strip. The chain runs north through the
    # pieces west of the strip's middle and back south through the others,
    # a band of band_um at a time, and inside a band takes the pieces from
    # the latest mean arrival to the earliest. Ordered by arrival alone, a
    # hop crossed the whole core (110 um from one SDFHx1 QN in run release,
    # 380 ps of slew after routing).
    set pieces {}
    foreach item [lrange $sequence $first $last] {
      lassign $item leaf leaf_arrival member
      dict lappend pieces $leaf $member
      dict set piece_arrival $leaf $leaf_arrival
    }
    set placed {}
    dict for {leaf members} $pieces {
      set sx 0.0
      set sy 0.0
      foreach member $members {
        set sx [expr {$sx + [lindex $member 1]}]
        set sy [expr {$sy + [lindex $member 2]}]
      }
      set count [llength $members]
      lappend placed [list $leaf [dict get $piece_arrival $leaf] \
        [expr {$sx / $count}] [expr {int(floor($sy / $count / $dbu / $band_um))}]]
    }
    set placed [lsort -real -index 2 $placed]
    set half [expr {([llength $placed] + 1) / 2}]
    set west [lsort -integer -increasing -index 3 \
      [lsort -real -decreasing -index 1 [lrange $placed 0 [expr {$half - 1}]]]]
    set east [lsort -integer -decreasing -index 3 \
      [lsort -real -decreasing -index 1 [lrange $placed $half end]]]
    set ranked [concat $west $east]

    # Nearest-neighbour walk inside each piece, from the scan input port.
    set port [$block findBTerm "scan_in\[$chain\]"]
    set box [[lindex [$port getBPins] 0] getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
    set members_in_order {}
    foreach entry $ranked {
      set left [dict get $pieces [lindex $entry 0]]
      while {[llength $left] > 0} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach member $left {
          set distance [expr {abs([lindex $member 1] - $px) + abs([lindex $member 2] - $py)}]
          if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
          incr index
        }
        set member [lindex $left $best]
        set left [lreplace $left $best $best]
        lappend members_in_order $member
        set px [lindex $member 1]
        set py [lindex $member 2]
      }
    }
    lappend chains $members_in_order
  }

  # ENDS OF THE PRESENT CHAINS
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend heads [coe_scan_head_net [$block findBTerm "scan_in\[$chain\]"]]
    lappend tails [coe_scan_tail_load [$block findBTerm "scan_out\[$chain\]"]]
  }

  # RESTITCH
  set loose {}
  foreach chain_members $chains {
    foreach member $chain_members {
      set input [[lindex $member 0] findITerm SI]
      if {[$input getNet] ne "NULL"} {
        lappend loose [$input getNet]
        $input disconnect
      }
    }
  }
  set hops {same_leaf 0 same_branch 0 other 0}
  set worst_skew 1e9
  set wire 0.0
  set longest_hop 0.0
  set stream [open $chain_file w]
  puts $stream "# chain <n> <scan in> <scan out> length <flops> inversion <odd|even>"
  puts $stream "# then one line per flop from scan in: <position> <instance> <parity>"
  puts $stream "# Each SDFH drives QN, so a flop holds scan in inverted by its parity, and"
  puts $stream "# scan out is scan in inverted when the length is odd. Written by"
  puts $stream "# flow/scan_order.tcl after the clock tree."
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lindex $chains $chain]
    set source [lindex $heads $chain]
    set previous ""
    foreach member $members {
      lassign $member inst x y value
      [$inst findITerm SI] connect $source
      set output [$inst findITerm QN]
      set source [$output getNet]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan_out"]
        $output connect $source
      }
      if {$previous ne ""} {
        lassign $previous last_inst last_x last_y last_value
        set last_leaf [[$last_inst findITerm CLK] getNet]
        set leaf [[$inst findITerm CLK] getNet]
        if {$last_leaf eq $leaf} {
          dict incr hops same_leaf
        } else {
          set last_feed [[[$last_leaf getFirstOutput] getInst] findITerm A]
          set feed [[[$leaf getFirstOutput] getInst] findITerm A]
          if {$last_feed ne "NULL" && $feed ne "NULL" && [$last_feed getNet] eq [$feed getNet]} {
            dict incr hops same_branch
          } else {
            dict incr hops other
          }
        }
        set worst_skew [expr {min($worst_skew, $last_value - $value)}]
        set hop [expr {(abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
        set wire [expr {$wire + $hop}]
        set longest_hop [expr {max($longest_hop, $hop)}]
      }
      set previous $member
    }
    set tail [lindex $tails $chain]
    set old [$tail getNet]
    if {$old ne "NULL"} {
      lappend loose $old
    }
    $tail disconnect
    $tail connect $source

    set length [llength $members]
    lappend lengths $length
    puts $stream [format "chain %d scan_in\[%d\] scan_out\[%d\] length %d inversion %s" \
      $chain $chain $chain $length [expr {$length % 2 ? "odd" : "even"}]]
    set position 0
    foreach member $members {
      puts $stream [format "  %d %s %d" $position [[lindex $member 0] getName] [expr {$position % 2}]]
      incr position
    }
  }
  close $stream
  # Nets in the order met, once each. Sorting the handles would order them by
  # address and make the database differ from run to run.
  set once [dict create]
  foreach net $loose {
    dict set once [$net getName] $net
  }
  set removed [coe_scan_prune [dict values $once]]

  # CHECK
  set open_inputs 0
  foreach inst [$block getInsts] {
    if {[coe_scan_is_flop $inst] && [[$inst findITerm SI] getNet] eq "NULL"} {
      incr open_inputs
    }
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  utl::info FLW 985 [format "Scan order: %d flops on %d leaves in %d chains of %d to %d, %d SI pins open, %d buffers removed." \
    $flop_count [dict size $leaves] $chain_count $shortest $longest $open_inputs $removed]
  utl::info FLW 986 [format "Scan hops: %d within a leaf, %d between leaves of one branch, %d others; latest launch minus capture at least %.1f ps; %.0f um between flops, longest hop %.1f um." \
    [dict get $hops same_leaf] [dict get $hops same_branch] [dict get $hops other] $worst_skew $wire $longest_hop]
  if {$open_inputs > 0 || $longest > 1.05 * $shortest} {
    utl::error FLW 987 "Scan chains are incomplete or unbalanced."
  }
}
