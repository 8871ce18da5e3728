# Timing of the ECO's result in a fresh session, on the parasitics that the
# ECO extracted from the routed wires (the swaps move no wire). A session
# that swapped cells times them wrongly until it is loaded again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_eco.spef
}
puts "ECO RESULT"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_tns -digits 2
report_check_types -max_slew -max_capacitance -violators -digits 3
report_checks -path_delay min -group_path_count 5 -format end -digits 2
