source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# shift mode: scan_en high, clock gates open through their test enable
set_case_analysis 1 [get_ports scan_en]

# port drive and load
if {![info exists ::tile_abstract]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set outside [at_mean_arrival core_clk]

# every port at the shift budget
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 2000 [get_ports {res_data[*] scan_out}]
set_output_delay {*}$outside -min 0 [get_ports {res_data[*] scan_out}]

# neighbour activations hold past the edge as in functional mode
set_output_delay {*}$outside -max 2000 [get_ports {west_out[*] east_out[*]}]
set_output_delay {*}$outside -min -40 [get_ports {west_out[*] east_out[*]}]
