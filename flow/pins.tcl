set block [ord::get_db_block]
set pin_file [file join [file dirname [file normalize [info script]]] pin_order.csv]
set header port,interface,direction,edge,layer,order,x,y

# READ PIN ORDER
if {[catch {open $pin_file r} channel]} {
  utl::error FLW 912 "Cannot read $pin_file: $channel"
}
set lines [split [read $channel] "\n"]
close $channel

set rows {}
set listed [dict create]
set header_seen 0
set line_number 0
foreach line $lines {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {!$header_seen} {
    if {$line ne $header} {
      utl::error FLW 913 "$pin_file:$line_number: expected the header $header."
    }
    set header_seen 1
    continue
  }
  set fields [split $line ,]
  lassign $fields port interface direction edge layer order x y
  if {[llength $fields] != 8 || ![string is double -strict $x] || ![string is double -strict $y]} {
    utl::error FLW 914 "$pin_file:$line_number: cannot read \"$line\"."
  }
  if {[dict exists $listed $port]} {
    utl::error FLW 915 "$pin_file:$line_number: $port is listed twice."
  }
  dict set listed $port $direction
  lappend rows [list $port $layer $x $y]
}
if {!$header_seen} {
  utl::error FLW 913 "$pin_file has no header line."
}

# FILE AGAINST BLOCK
# Supply ports come from the power grid and are not in the file.
set missing {}
set wrong_direction {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [$bterm getName]
  if {![dict exists $listed $port]} {
    lappend missing $port
  } elseif {[dict get $listed $port] ne [string tolower [$bterm getIoType]]} {
    lappend wrong_direction $port
  }
}
set unknown {}
dict for {port direction} $listed {
  if {[$block findBTerm $port] eq "NULL"} {
    lappend unknown $port
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 916 "[llength $missing] ports of the block are missing from $pin_file: [lrange $missing 0 4]"
}
if {[llength $unknown] > 0} {
  utl::error FLW 917 "$pin_file names [llength $unknown] ports that the block lacks: [lrange $unknown 0 4]"
}
if {[llength $wrong_direction] > 0} {
  utl::error FLW 918 "$pin_file gives the wrong direction for [llength $wrong_direction] ports: [lrange $wrong_direction 0 4]"
}

# PLACE
foreach row $rows {
  lassign $row port layer x y
  place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
}

# CHECK
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 911 "Port [$bterm getName] was left unplaced."
  }
}
