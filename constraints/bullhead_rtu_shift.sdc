# ==============================================================================
# bullhead_rtu_shift.sdc : bullhead_rtu scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan enable is held high for the whole of shift mode, which also opens every
# clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Derates, drivers and loads
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their arcs carry 10% instead of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock_mean [at_mean_arrival core_clk]

set core_inputs [get_ports {node_fill_valid node_fill_slot[*] node_fill_last node_fill_data[*]
                            ray_load_valid ray_load_slot[*] ray_load_data[*]
                            result_ready request_valid request_ray[*] request_node[*]
                            scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {node_fill_ready ray_load_ready result_valid result_data[*]
                             request_ready
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock_mean -max 2000 $core_inputs
set_input_delay  {*}$core_clock_mean -min    0 $core_inputs
set_output_delay {*}$core_clock_mean -max 2000 $core_outputs
set_output_delay {*}$core_clock_mean -min    0 $core_outputs

# ------------------------------------------------------------------------------
# ring_clk interfaces
# ------------------------------------------------------------------------------
set ring_clock_mean [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[8]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay  {*}$ring_clock_mean -max 2000 $ring_inputs
set_input_delay  {*}$ring_clock_mean -min    0 $ring_inputs
set_output_delay {*}$ring_clock_mean -max 2000 $ring_outputs
set_output_delay {*}$ring_clock_mean -min    0 $ring_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Each reset enters through a two-flop synchronizer of its own domain, so it is
# bounded by one shift period and its hold is not checked.
set_max_delay 5000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# The two shift clocks stay asynchronous. Functional crossings pass through
# synchronizers or handshakes (the snapshot and the read-back, with their held
# data and the read-back select copy), and no chain mixes clocks, so one shift
# period bounds every crossing and hold between them is not checked.
set_max_delay 5000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 5000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
