# Geometry of a database for scripts/eco_picture.py, with the ECO's cells
# (prefix eco_, and the new flops named in ECO_FLOPS) apart from the rest.
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops [split [string trim $::env(ECO_FLOPS)] "\n"]

proc microns {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set out [open $::env(PICTURE_DATA) w]
puts $out "die [microns [$block getDieArea]]"
puts $out "core [microns [$block getCoreArea]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set name [$inst getName]
  if {[$master isBlock]} {
    puts $out "macro [microns [$inst getBBox]]"
  } elseif {[string match eco_* $name] || $name in $flops} {
    puts $out "eco [microns [$inst getBBox]]"
  } else {
    puts $out "cell [microns [$inst getBBox]]"
  }
}
close $out
