set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# FROZEN OUTLINE
# DIE_AREA and CORE_AREA are fixed in the flow's settings since the RTL freeze,
# so a later netlist only changes the utilization reported here.
lassign $::env(CORE_AREA) core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
puts "Floorplan on the frozen outline"
puts [format "  die              %s um" $::env(DIE_AREA)]
puts [format "  core             %s um, %.1f um2" $::env(CORE_AREA) $core_area]
puts [format "  standard cells   %10.1f um2" $cell_area]
puts [format "  macros (%2d)      %10.1f um2" $macro_count $macro_area]
puts [format "  utilization      %.1f%% of the core" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
