foreach name {VIEWS_ODB VIEWS_DIR VIEWS_RCX_RULES VIEWS_OBS_TOP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "write_views: $name is not set"
    exit 1
  }
}
set out $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set design [$block getName]

# NETLISTS
# Fill, decap and tap cells have no logic and stay in the GDS only.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || $signal_pins == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$design.pg.v

# LEF ABSTRACT
set dbu [$block getDefUnits]
set digits [expr {int(ceil(log10($dbu)))}]
proc um {value} {
  global dbu digits
  return [format %.${digits}f [expr {double($value) / $dbu}]]
}
proc rect {box} {
  return "RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
}

set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  puts stderr "write_views: the die does not start at 0 0, so the abstract's coordinates would be off"
  exit 1
}
set top_layer [$tech findLayer $::env(VIEWS_OBS_TOP)]
if {$top_layer eq "NULL"} {
  puts stderr "write_views: no layer $::env(VIEWS_OBS_TOP)"
  exit 1
}
set top_level [$top_layer getRoutingLevel]

set lef [open $out/$design.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

# Signal pins, and the keep-outs that they cut from the obstructions. A pin
# under an obstruction of its own layer cannot be reached by the top's router.
set bterms [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set bterms [$bterm getName] $bterm
  }
}
set keepouts [dict create]
set signal_count 0
foreach name [lsort -dictionary [dict keys $bterms]] {
  set bterm [dict get $bterms $name]
  set type [$bterm getSigType]
  puts $lef "  PIN [$bterm getName]"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE [expr {$type eq "CLOCK" ? "CLOCK" : "SIGNAL"}] ;"
  foreach bpin [$bterm getBPins] {
    puts $lef "    PORT"
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      puts $lef "      LAYER [$layer getName] ;"
      puts $lef "        [rect $box]"
      set pitch [expr {max([$layer getPitchX], [$layer getPitchY])}]
      dict lappend keepouts [$layer getName] [list \
        [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
    }
    puts $lef "    END"
  }
  puts $lef "  END [$bterm getName]"
  incr signal_count
}

# Supply pins: every strap above the obstructed layers. The block pins of
# the database are the M9 straps only, and the top may join the M8 straps
# as well.
set supply_count 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {POWER GROUND} || ![$net isSpecial]} {
    continue
  }
  set shapes [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] <= $top_level} {
        continue
      }
      dict set shapes [$layer getName] [rect $box] 1
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $top_level} {
          dict set shapes [$layer getName] [rect $box] 1
        }
      }
    }
  }
  if {[dict size $shapes] == 0} {
    puts stderr "write_views: supply net [$net getName] has no strap above $::env(VIEWS_OBS_TOP)"
    exit 1
  }
  puts $lef "  PIN [$net getName]"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $type ;"
  puts $lef "    PORT"
  foreach layer [lsort [dict keys $shapes]] {
    puts $lef "      LAYER $layer ;"
    foreach line [dict keys [dict get $shapes $layer]] {
      puts $lef "        $line"
    }
  }
  puts $lef "    END"
  puts $lef "  END [$net getName]"
  incr supply_count
}

# Obstructions: the whole die on every routing layer up to the top signal
# layer, less a keep-out of one track pitch around each pin on that layer.
puts $lef "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
    continue
  }
  set region [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  if {[dict exists $keepouts [$layer getName]]} {
    foreach keepout [dict get $keepouts [$layer getName]] {
      set region [odb::subtractSet $region [odb::newSetFromRect {*}$keepout]]
    }
  }
  puts $lef "    LAYER [$layer getName] ;"
  foreach box [odb::getRectangles $region] {
    puts $lef "      [rect $box]"
  }
}
puts $lef "  END"
puts $lef "END $design\n"
puts $lef "END LIBRARY"
close $lef
puts "write_views: $out/$design.lef, $signal_count signal pins, $supply_count supply pins"

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same
# extraction, made as the flow's final report makes it.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(VIEWS_RCX_RULES)
write_spef $out/${design}_slow.spef
file copy -force $out/${design}_slow.spef $out/${design}_fast.spef
puts "write_views: $out/${design}_slow.spef and ${design}_fast.spef from one extraction"
