foreach name {PINS_ODB PINS_LEF PINS_ORDER PINS_OBS_TOP PINS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "check_pins: $name is not set"
    exit 2
  }
}
set tolerance 0.005 ;# um, on pin centres
set report [open $::env(PINS_REPORT) w]
set failures 0
proc result {verdict item text} {
  global report failures
  set line [format "%-5s %-28s %s" $verdict $item $text]
  puts $report $line
  puts $line
  if {$verdict eq "FAIL"} {
    incr failures
  }
}
proc finish {} {
  global report failures
  set verdict [expr {$failures ? "FAIL" : "PASS"}]
  puts $report "verdict $verdict ($failures failed)"
  puts "check_pins: verdict $verdict ($failures failed)"
  close $report
  exit [expr {$failures ? 1 : 0}]
}

read_db $::env(PINS_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set design [$block getName]
set dbu [$block getDefUnits]
set die [$block getDieArea]
puts $report "Pins of $::env(PINS_LEF) against $::env(PINS_ODB) and $::env(PINS_ORDER), centres within $tolerance um"

proc edge_of {box} {
  global die
  set edges {}
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  return [expr {[llength $edges] == 1 ? [lindex $edges 0] : "none"}]
}
proc centre_of {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# DATABASE
set top_level [[$tech findLayer $::env(PINS_OBS_TOP)] getRoutingLevel]
set database [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    result FAIL database/shape "[$bterm getName] has [llength $boxes] pin shapes, not 1"
    continue
  }
  set box [lindex $boxes 0]
  dict set database [$bterm getName] [list [string tolower [$bterm getIoType]] \
    [[$box getTechLayer] getName] [edge_of $box] {*}[centre_of $box]]
}
set straps [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} || ![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        dict set straps [$net getName] [[$box getTechLayer] getName] \
          [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
  }
}

# LEF
if {[catch {read_lef -library $::env(PINS_LEF)} message]} {
  result FAIL lef/read "cannot read $::env(PINS_LEF): $message"
  finish
}
set master ""
foreach lib [$db getLibs] {
  set found [$lib findMaster $design]
  if {$found ne "NULL" && [$found getType] eq "BLOCK"} {
    set master $found
  }
}
if {$master eq ""} {
  result FAIL lef/read "$::env(PINS_LEF) has no BLOCK macro $design"
  finish
}
if {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]} {
  result PASS lef/size "[expr {[$master getWidth] / double($dbu)}] x [expr {[$master getHeight] / double($dbu)}] um, the die"
} else {
  result FAIL lef/size "[$master getWidth] x [$master getHeight] dbu against the die's [$die dx] x [$die dy]"
}

set abstract [dict create]
set supply_shapes [dict create]
set pin_shapes [dict create]
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    lappend boxes {*}[$mpin getGeometry]
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      dict set supply_shapes $name [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
    continue
  }
  if {[llength $boxes] != 1} {
    result FAIL lef/shape "$name has [llength $boxes] pin shapes, not 1"
    continue
  }
  set box [lindex $boxes 0]
  dict set abstract $name [list [string tolower [$mterm getIoType]] \
    [[$box getTechLayer] getName] [edge_of $box] {*}[centre_of $box]]
  dict lappend pin_shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# PIN ORDER FILE
set header port,interface,direction,edge,layer,order,x,y
set order [dict create]
if {[catch {open $::env(PINS_ORDER) r} channel]} {
  result FAIL order/file "cannot read $::env(PINS_ORDER), so the pins are checked against the database alone"
} else {
  set number 0
  set header_seen 0
  set unread 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {!$header_seen} {
      if {$line ne $header} {
        result FAIL order/file "line $number: expected the header $header"
        incr unread
      }
      set header_seen 1
      continue
    }
    set fields [split $line ,]
    lassign $fields port interface direction edge layer position x y
    if {[llength $fields] != 8 || ![string is double -strict $x] || ![string is double -strict $y]} {
      result FAIL order/file "line $number: cannot read \"$line\""
      incr unread
      continue
    }
    if {[dict exists $order $port]} {
      result FAIL order/file "line $number: $port is listed twice"
      incr unread
      continue
    }
    dict set order $port [list $direction $layer $edge $x $y]
  }
  close $channel
  if {!$header_seen} {
    result FAIL order/file "$::env(PINS_ORDER) has no header line"
  } elseif {$unread == 0} {
    result PASS order/file "[dict size $order] ports read from $::env(PINS_ORDER)"
  }
}

# PINS
# The database is the reference; the abstract and the order file must match
# it port for port.
set sources [list lef $abstract]
if {[dict size $order] > 0} {
  lappend sources order $order
}
foreach {source pins} $sources {
  set missing {}
  set extra {}
  dict for {port value} $database {
    if {![dict exists $pins $port]} {
      lappend missing $port
    }
  }
  dict for {port value} $pins {
    if {![dict exists $database $port]} {
      lappend extra $port
    }
  }
  if {[llength $missing] || [llength $extra]} {
    result FAIL $source/names "$source lacks [llength $missing] ports ([lrange $missing 0 4]) and has [llength $extra] unknown ([lrange $extra 0 4])"
  } else {
    result PASS $source/names "$source has the [dict size $database] signal ports of the database"
  }

  set wrong [dict create direction {} layer {} edge {} centre {}]
  set worst 0.0
  dict for {port value} $database {
    if {![dict exists $pins $port]} {
      continue
    }
    lassign $value direction layer edge x y
    lassign [dict get $pins $port] other_direction other_layer other_edge other_x other_y
    foreach {item mine theirs} [list direction $direction $other_direction layer $layer $other_layer edge $edge $other_edge] {
      if {$mine ne $theirs} {
        dict lappend wrong $item $port
        result FAIL $source/$item "$port: $source $theirs, database $mine"
      }
    }
    set distance [expr {max(abs($x - $other_x), abs($y - $other_y))}]
    set worst [expr {max($worst, $distance)}]
    if {$distance > $tolerance} {
      dict lappend wrong centre $port
      result FAIL $source/centre "$port: $source ([format %.3f $other_x], [format %.3f $other_y]), database ([format %.3f $x], [format %.3f $y])"
    }
  }
  foreach item {direction layer edge centre} {
    set ports [dict get $wrong $item]
    if {[llength $ports] == 0} {
      set note [expr {$item eq "centre" ? ", largest offset [format %.4f $worst] um" : ""}]
      result PASS $source/$item "$source agrees with the database on every port$note"
    }
  }
}

# SUPPLY PINS
if {[dict size $straps] == 0} {
  result FAIL lef/supply "the database has no supply strap above $::env(PINS_OBS_TOP)"
}
foreach net [lsort [dict keys $straps]] {
  set layers [lsort [dict keys [dict get $straps $net]]]
  if {![dict exists $supply_shapes $net]} {
    result FAIL lef/supply "$net is no pin of the abstract"
    continue
  }
  set bad 0
  foreach layer $layers {
    set expected [dict keys [dict get $straps $net $layer]]
    set given [expr {[dict exists $supply_shapes $net $layer] ? [dict keys [dict get $supply_shapes $net $layer]] : {}}]
    if {[lsort $expected] ne [lsort $given]} {
      result FAIL lef/supply "$net on $layer: [llength $given] shapes in the abstract, [llength $expected] straps in the database"
      incr bad
    }
  }
  if {!$bad} {
    set counts [lmap layer $layers {format "%s %d" $layer [dict size [dict get $straps $net $layer]]}]
    result PASS lef/supply "$net has every strap above $::env(PINS_OBS_TOP) ([join $counts {, }])"
  }
}

# OBSTRUCTIONS
set obstructions [dict create]
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] $box
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set name [$layer getName]
  set boxes [expr {[dict exists $obstructions $name] ? [dict get $obstructions $name] : {}}]
  if {[$layer getRoutingLevel] > $top_level} {
    if {[llength $boxes]} {
      result FAIL lef/obstruction "$name is above $::env(PINS_OBS_TOP) and has [llength $boxes] obstructions"
    }
    continue
  }
  if {[llength $boxes] == 0} {
    result FAIL lef/obstruction "$name has no obstruction"
    continue
  }
  # Obstructed area plus keep-outs must fill the die, and no obstruction may
  # touch a pin on its layer.
  set region [odb::newSetFromRect 0 0 0 0]
  set outside 0
  foreach box $boxes {
    set region [odb::orSet $region [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      incr outside
    }
  }
  set open [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $region]
  set open_area 0.0
  foreach box [odb::getRectangles $open] {
    set open_area [expr {$open_area + double([$box dx]) * [$box dy]}]
  }
  set pins [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}]
  set covered 0
  set pitch [expr {max([$layer getPitchX], [$layer getPitchY])}]
  set allowed 0.0
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    set overlap [odb::andSet $region [odb::newSetFromRect $x0 $y0 $x1 $y1]]
    if {[llength [odb::getRectangles $overlap]]} {
      incr covered
    }
    set allowed [expr {$allowed + double($x1 - $x0 + 2 * $pitch) * ($y1 - $y0 + 2 * $pitch)}]
  }
  set open_um2 [expr {$open_area / $dbu / $dbu}]
  if {$outside || $covered || $open_area > $allowed} {
    result FAIL lef/obstruction "$name: $outside shapes outside the die, $covered pins covered, [format %.3f $open_um2] um2 open"
  } else {
    if {[llength $pins]} {
      result PASS lef/obstruction "$name covers the die but [format %.3f $open_um2] um2 kept open around its [llength $pins] pins"
    } else {
      result PASS lef/obstruction "$name covers the whole die"
    }
  }
}

finish
