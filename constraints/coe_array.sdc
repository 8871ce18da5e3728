# Times in ps, loads in fF.

# The mode files set sdc_mode. The flow reads this file alone and leaves
# scan_en and mbist_mode free, so that shift and MBIST paths get setup and
# hold repair at the functional period as well.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# CLOCK
if {$sdc_mode eq "shift"} {
  set period 10000
} else {
  set period 1250
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# MODES
if {$sdc_mode in {func shift}} {
  # mbist_mode only changes while rst_n is low, and is low outside MBIST.
  set_case_analysis 0 [get_ports mbist_mode]
} elseif {$sdc_mode eq "mbist"} {
  # mbist_mode is raised in reset and held through the whole test.
  set_case_analysis 1 [get_ports mbist_mode]
}
if {$sdc_mode in {func mbist}} {
  # scan_en is low except during shift.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  # Shift holds scan_en high, which selects SI and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
}

# PORT ENVIRONMENT
# The data ports are driven like a register output of the neighbour. The
# clock comes from a buffer of the parent's clock tree, as strong as the
# port rules allow (drive 8).
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [concat [all_inputs] [all_outputs]]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they take a wider derate at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# TRANSPORT (west)
set transport_in  [get_ports {ev0_valid ev0_data[*] ev1_valid ev1_data[*] wr_ready}]
set transport_out [get_ports {ev0_ready ev1_ready wr_valid wr_data[*]}]
set_input_delay  {*}$outside -max 450 $transport_in
set_input_delay  {*}$outside -min 0   $transport_in
set_output_delay {*}$outside -max 500 $transport_out
set_output_delay {*}$outside -min 0   $transport_out

# HOST (north)
set host_in  [get_ports {cfg_valid cfg_data[*] cfg_last rsp_ready}]
set host_out [get_ports {cfg_ready rsp_valid rsp_data[*] rsp_last}]
set_input_delay  {*}$outside -max 650 $host_in
set_input_delay  {*}$outside -min 0   $host_in
set_output_delay {*}$outside -max 650 $host_out
set_output_delay {*}$outside -min 0   $host_out

# RESET
# rst_n passes one AND gate into every ready and valid output, the north ones
# included, so its budget leaves room for that path to a 650 ps output.
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# TEST (south)
# The MBIST flags are registered and go to the tester, which samples them like
# the transport outputs, so they take the same 500 ps budget.
set mbist_out [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -max 500 $mbist_out
set_output_delay {*}$outside -min 0   $mbist_out

set scan_budget [expr {0.4 * $period}]
set scan_in  [get_ports {scan_in[*]}]
set scan_out [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max $scan_budget $scan_in
set_input_delay  {*}$outside -min 0            $scan_in
set_output_delay {*}$outside -max $scan_budget $scan_out
set_output_delay {*}$outside -min 0            $scan_out

# Sign-off holds scan_en and mbist_mode by case analysis in every mode. The
# flow times them with no outside budget, so their buffer trees only have to
# settle within a cycle and still get hold repair.
if {$sdc_mode eq "flow"} {
  set_input_delay {*}$outside 0 [get_ports {scan_en mbist_mode}]
}
