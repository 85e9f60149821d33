source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring clock, asynchronous to the core clock
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# jet finder, south edge
set_input_delay {*}$core_outside -max 450 [get_ports {jet_valid jet_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {jet_valid jet_data[*]}]

# global trigger, north edge
set_output_delay {*}$core_outside -max 400 [get_ports {dec_valid dec_word[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {dec_valid dec_word[*]}]

# run boundary, west edge
set_input_delay {*}$core_outside -max 450 [get_ports ctl_run_boundary]
set_input_delay {*}$core_outside -min 0 [get_ports ctl_run_boundary]

# configuration ring, west edge
set_input_delay {*}$ring_outside -max 2000 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_data[*] ring_out_frame}]

# scan, chains 0 to 9 in the core domain and chain 10 in the ring domain
set core_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_outside -max 450 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[10]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[10]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[10]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[10]}]

# Scan data is taken only in shift mode, which times it at the shift
# period. The routes from the west edge to the tile pairs and to the far
# ends of chains 8 and 9 are given that period here too. The scan proof
# shows that with scan_en at 0 no register, gate, macro or functional output
# depends on scan_in[9:0], and the interface allows scan_out to be sampled
# only in shift mode.
set core_scan_data [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set_multicycle_path -setup -end 10 -from $core_scan_data
set_multicycle_path -hold -end 9 -from $core_scan_data
set_multicycle_path -setup -end 10 -to $core_scan_out
set_multicycle_path -hold -end 9 -to $core_scan_out

# Both resets assert asynchronously at the pins and are released through
# reset synchronizers, and ring_rst_n also enters a core synchronizer. The
# bound of one core period keeps the reset tree short. The pins' delay
# counts from the clocks' source, because the bound ignores clock latency
# and a reference register's latency would otherwise be added to the pin.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# The ring request enters a core synchronizer. The command, address and word
# that it carries are set no later than the edge that raises the request and
# held until the acknowledge returns, and the core uses them only after two
# synchronizer stages, so they need only arrive within one core period.
set_max_delay 1000 -ignore_clock_latency -to [get_pins {u_config.u_core.u_request_sync.first_stage*/D}]
set_false_path -hold -to [get_pins {u_config.u_core.u_request_sync.first_stage*/D}]
set ring_held [get_cells {u_config.u_ring.request_command* u_config.u_ring.request_address* u_config.u_ring.u_buffer.g_byte*stored*}]
set_max_delay 1000 -ignore_clock_latency -from $ring_held -to [get_clocks core_clk]
set_false_path -hold -from $ring_held -to [get_clocks core_clk]

# The shadow parameter registers are read by the core's active registers
# only while the ring is locked against writing them, so they are static
# whenever the core samples them.
set shadow [get_cells {u_config.u_ring.u_shadow.g_byte*stored*}]
set_max_delay 1000 -ignore_clock_latency -from $shadow -to [get_clocks core_clk]
set_false_path -hold -from $shadow -to [get_clocks core_clk]

# The core acknowledge enters a ring synchronizer. The response is written no
# later than the edge that raises the acknowledge and held until the next
# request starts, and the ring samples it two ring cycles later, so one ring
# period bounds it.
set_max_delay 5000 -ignore_clock_latency -to [get_pins {u_config.u_ring.u_acknowledge_sync.first_stage*/D}]
set_false_path -hold -to [get_pins {u_config.u_ring.u_acknowledge_sync.first_stage*/D}]
set core_held [get_cells {u_config.u_core.response_*}]
set_max_delay 5000 -ignore_clock_latency -from $core_held -to [get_clocks ring_clk]
set_false_path -hold -from $core_held -to [get_clocks ring_clk]
