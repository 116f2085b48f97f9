# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# instruction cache, north
set_input_delay {*}$core_outside -max 380 [get_ports -filter "direction == input" ic_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" ic_*]
set_output_delay {*}$core_outside -max 380 [get_ports -filter "direction == output" ic_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" ic_*]

# pc redirect, east
set_input_delay {*}$core_outside -max 520 [get_ports -filter "direction == input" redir_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" redir_*]
set_output_delay {*}$core_outside -max 520 [get_ports -filter "direction == output" redir_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" redir_*]

# unit queues, south
set_input_delay {*}$core_outside -max 475 [get_ports -filter "direction == input" q_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" q_*]
set_output_delay {*}$core_outside -max 475 [get_ports -filter "direction == output" q_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" q_*]

# literal read ports, south
set_input_delay {*}$core_outside -max 430 [get_ports -filter "direction == input" lit*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" lit*]
set_output_delay {*}$core_outside -max 430 [get_ports -filter "direction == output" lit*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" lit*]

# control registers, west
set_input_delay {*}$axi_outside -max 760 [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$axi_outside -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay {*}$axi_outside -max 760 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_outside -min 0 [get_ports -filter "direction == output" s_axi_*]

# scan, west
set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[*] scan_en}]
set_output_delay {*}$core_outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# resets, west
# both resets assert and release asynchronously and enter two-flop synchronizers, so each
# is timed from its own clock's edge with a bound of one core_clk period and no hold check
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_input_delay {*}$axi_outside 0 [get_ports axi_rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]
