# ==============================================================================
# bullhead_rtu_func.sdc : bullhead_rtu functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name core_clk -period  943 [get_ports core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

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

# Node fill
set node_fill_inputs [get_ports {node_fill_valid node_fill_slot[*] node_fill_last node_fill_data[*]}]
set_input_delay  {*}$core_clock_mean -max 515 $node_fill_inputs
set_input_delay  {*}$core_clock_mean -min   0 $node_fill_inputs
set_output_delay {*}$core_clock_mean -max 515 [get_ports node_fill_ready]
set_output_delay {*}$core_clock_mean -min   0 [get_ports node_fill_ready]

# Ray load
set ray_load_inputs [get_ports {ray_load_valid ray_load_slot[*] ray_load_data[*]}]
set_input_delay  {*}$core_clock_mean -max 425 $ray_load_inputs
set_input_delay  {*}$core_clock_mean -min   0 $ray_load_inputs
set_output_delay {*}$core_clock_mean -max 425 [get_ports ray_load_ready]
set_output_delay {*}$core_clock_mean -min   0 [get_ports ray_load_ready]

# Result
set result_outputs [get_ports {result_valid result_data[*]}]
set_input_delay  {*}$core_clock_mean -max 380 [get_ports result_ready]
set_input_delay  {*}$core_clock_mean -min   0 [get_ports result_ready]
set_output_delay {*}$core_clock_mean -max 380 $result_outputs
set_output_delay {*}$core_clock_mean -min   0 $result_outputs

# Request
set request_inputs [get_ports {request_valid request_ray[*] request_node[*]}]
set_input_delay  {*}$core_clock_mean -max 380 $request_inputs
set_input_delay  {*}$core_clock_mean -min   0 $request_inputs
set_output_delay {*}$core_clock_mean -max 380 [get_ports request_ready]
set_output_delay {*}$core_clock_mean -min   0 [get_ports request_ready]

# Scan ports of the core chains
# Scan data and the enable are static in functional mode but stay timed, so
# they take the tightest core budget (request) rather than an exception.
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                                  scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                                  scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_clock_mean -max 380 $core_scan_inputs
set_input_delay  {*}$core_clock_mean -min   0 $core_scan_inputs
set_output_delay {*}$core_clock_mean -max 380 $core_scan_outputs
set_output_delay {*}$core_clock_mean -min   0 $core_scan_outputs

# Scan enable is static in functional operation. Around capture it changes
# only while the clock runs at the shift period, at least 5 ns before the
# launch edge, so its paths to the scan enables get two core cycles. The hold
# check stays at the launch edge.
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold  -from [get_ports scan_en]

# ------------------------------------------------------------------------------
# ring_clk interfaces
# ------------------------------------------------------------------------------
set ring_clock_mean [at_mean_arrival ring_clk]

# Register ring and its scan chain
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] ring_out_ready scan_in[8]}]
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data[*] scan_out[8]}]
set_input_delay  {*}$ring_clock_mean -max 2000 $ring_inputs
set_input_delay  {*}$ring_clock_mean -min    0 $ring_inputs
set_output_delay {*}$ring_clock_mean -max 2000 $ring_outputs
set_output_delay {*}$ring_clock_mean -min    0 $ring_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------
# Each reset enters through a two-flop synchronizer of its own domain. The
# bound of one period of that domain keeps the first stage's input settled
# within a cycle; hold is not checked because the level is asynchronous.
set_max_delay  943 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# ------------------------------------------------------------------------------
# Clock domain crossings
# ------------------------------------------------------------------------------
# core_clk and ring_clk are asynchronous. Enables and the handshake levels of
# the snapshot and the read-back cross through two-flop synchronizers. Held
# data crosses under a synchronized handshake: the counter copy and the 128-bit
# read-back slice into ring_clk, and the read-back select copy into core_clk,
# which the core samples only at the join edge. One core period bounds every
# crossing, so held data settles before the handshake that qualifies it (at
# least two destination cycles later), and no skew between bits is needed.
# Hold has no meaning between unrelated clocks.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Scan enable reaches the ring's scan flops and clock gates as well. It keeps
# the two core cycles of its paths into core_clk there, as a bound, because
# the crossing bound above would otherwise apply to it.
set_max_delay 1886 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
