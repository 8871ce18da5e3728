foreach name {MODEL_LIBS MODEL_ODB MODEL_SDC MODEL_SPEF MODEL_LIB_NAME MODEL_VIEW MODEL_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "write_model: $name is not set"
    exit 1
  }
}
set view $::env(MODEL_VIEW)
if {$view ni {setup hold}} {
  puts stderr "write_model: MODEL_VIEW must be setup or hold, not $view"
  exit 1
}

# DESIGN
# Only this corner's libraries are read. With several corners in one
# session the fast model got the slow clock-to-output.
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_db $::env(MODEL_ODB)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MODEL_SPEF)

# write_timing_model sets the derates aside while it works, so they go for
# the arrivals below as well.
unset_timing_derate

# MODEL
set block [ord::get_db_block]
write_timing_model -library_name $::env(MODEL_LIB_NAME) -cell_name [$block getName] $::env(MODEL_OUT)
if {![file exists $::env(MODEL_OUT)]} {
  puts stderr "write_model: write_timing_model wrote no $::env(MODEL_OUT)"
  exit 1
}
set channel [open $::env(MODEL_OUT) r]
set text [read $channel]
close $channel

# OUTPUT TABLES
# write_timing_model gives an output arc the latest arrival only, times it
# without the port load and adds the load back through the driver's own
# table. That misses the port wire's RC with the load (14 ps on wr_data[61],
# driven through a long wire) and counts the load twice once the SPEF has
# been read with it. Each clock-to-output and combinational table is
# therefore moved as a whole so that at the SDC's port load it gives the
# flat block's arrival: the latest in the setup view, the earliest in the
# hold view. The slope over load stays the model's.
set delay [expr {$view eq "setup" ? "max" : "min"}]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set clock [lindex [all_clocks] 0]

# Groups of the model file, line by line: the pin, the timing group's
# related pin and type, and the table being read.
proc scan_line {line} {
  global pin related type table axis clock_ports
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
  regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
  if {[regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  }
  if {[regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $line -> related] && $related in $clock_ports} {
    set related clock
  }
  regexp {timing_type\s*:\s*(\w+)} $line -> type
  if {[regexp {^\s*(\w+)\s*\(\s*\w*\s*\)\s*\{} $line -> table]} {
    set axis {}
  }
  if {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
    set axis [lmap value [split $numbers ,] {string trim $value}]
  }
}

set arcs {}
set pin_caps [dict create]
set pin ""
set related ""
set type ""
set table ""
foreach line [split $text "\n"] {
  set previous_type $type
  scan_line $line
  if {$pin ne "" && [regexp {^\s*direction\s*:\s*output} $line]} {
    dict set pin_caps $pin 0.0
  }
  if {[dict exists $pin_caps $pin] && [regexp {^\s*capacitance\s*:\s*([-0-9.eE+]+)} $line -> value]} {
    dict set pin_caps $pin $value
  }
  if {$type ne $previous_type && $type ne ""} {
    if {$type eq "combinational"} {
      lappend arcs [list $related $pin]
    } elseif {$type ni {rising_edge setup_rising hold_rising min_clock_tree_path max_clock_tree_path}} {
      puts stderr "write_model: $pin has a $type arc, which this script does not handle"
      exit 1
    }
  }
}

proc arrival {delay edge to from} {
  set range [expr {$from eq "" ? {} : [list -from $from]}]
  set paths [find_timing_paths {*}$range -${edge}_to $to -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $paths 0] data_arrival_time]]
}

# Register paths alone for the clocked arcs (no input delays), one input at
# the clock edge for each combinational arc. The SPEF is read again first:
# the model's pass without port loads left the port nets' reduced
# parasitics without them too.
read_spef $::env(MODEL_SPEF)
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
unset_input_delay -clock $clock $data_inputs
set targets [dict create]
foreach port [all_outputs] {
  foreach edge {rise fall} {
    dict set targets [get_full_name $port] clock $edge [arrival $delay $edge $port ""]
  }
}
foreach arc $arcs {
  lassign $arc from to
  set_input_delay 0 -clock $clock [get_ports $from]
  foreach edge {rise fall} {
    dict set targets $to $from $edge [arrival $delay $edge [get_ports $to] [get_ports $from]]
  }
  unset_input_delay -clock $clock [get_ports $from]
}

# A one-dimensional table read as OpenSTA reads it: linear inside the axis
# and along the end segments outside it.
proc table_value {axis values load} {
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set last [expr {[llength $axis] - 2}]
  set index 0
  while {$index < $last && $load > [lindex $axis [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $axis $index [expr {$index + 1}]] x0 x1
  lassign [lrange $values $index [expr {$index + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

set out {}
set moved 0
set largest 0.0
set largest_at ""
set pin ""
set related ""
set type ""
set table ""
foreach line [split $text "\n"] {
  scan_line $line
  if {$type in {rising_edge combinational} && $table in {cell_rise cell_fall}
      && [regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]} {
    set edge [expr {$table eq "cell_rise" ? "rise" : "fall"}]
    if {![dict exists $targets $pin $related $edge] || [dict get $targets $pin $related $edge] eq ""} {
      puts stderr "write_model: no $delay path to a $edge at $pin for its $related arc"
      exit 1
    }
    set port [get_ports $pin]
    set load [expr {[dict get $pin_caps $pin]
                    + [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
                    + [sta::capacitance_sta_ui [sta::port_ext_wire_cap $port max]]}]
    set values [lmap value [split $numbers ,] {string trim $value}]
    set amount [expr {[dict get $targets $pin $related $edge] - [table_value $axis $values $load]}]
    set values [lmap value $values {format %.5f [expr {$value + $amount}]}]
    set line "$head[join $values ,]$tail"
    incr moved
    if {abs($amount) > abs($largest)} {
      set largest $amount
      set largest_at "$pin $edge ($related arc)"
    }
  }
  lappend out $line
}
if {$moved == 0} {
  puts stderr "write_model: no clock-to-output or combinational table found in $::env(MODEL_OUT)"
  exit 1
}
set channel [open $::env(MODEL_OUT) w]
puts -nonewline $channel [join $out "\n"]
close $channel
puts "write_model: $::env(MODEL_OUT), $view view, $moved output tables moved to the $delay arrival, largest move [format %+.2f $largest] ps at $largest_at"
