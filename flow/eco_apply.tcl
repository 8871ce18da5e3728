# Applies the flavour swaps that flow/eco.tcl decided to the routed database
# as the router saved it, patches included, and saves it again. No liberty is
# needed: a swap changes the master only, between flavours of one footprint.
read_db $::env(RESULTS_DIR)/5_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
set count 0
set handle [open $::env(RESULTS_DIR)/eco_swaps.tcl]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  set new [$db findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    utl::error FLW 958 "ECO swap $line: no such instance or master."
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    utl::error FLW 959 "ECO swap $line: [$old getName] and $master differ in size."
  }
  $inst swapMaster $new
  incr count
}
close $handle
utl::info FLW 960 "$count flavour swaps applied."
write_db $::env(RESULTS_DIR)/5_route.odb
