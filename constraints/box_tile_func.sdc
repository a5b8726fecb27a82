# ==============================================================================
# box_tile_func.sdc : box_tile functional mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 943 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ------------------------------------------------------------------------------
# Derates, drivers and loads
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# The tile's timing views are written without a driver on the clock port,
# because write_timing_model would add its delay to every arc of the view.
if {![info exists ::tile_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock_mean [at_mean_arrival core_clk]

# Ray bus and scan chain (neighbouring tiles)
set neighbour_inputs  [get_ports {ray_in_valid ray_in_data[*] scan_in[*]}]
set neighbour_outputs [get_ports {ray_out_valid ray_out_data[*] scan_out[*]}]
set_input_delay  {*}$core_clock_mean -max 550 $neighbour_inputs
set_input_delay  {*}$core_clock_mean -min   0 $neighbour_inputs
set_output_delay {*}$core_clock_mean -max 500 $neighbour_outputs
set_output_delay {*}$core_clock_mean -min   0 $neighbour_outputs

# Child operands (top skew registers)
set child_inputs [get_ports {child_valid child_box[*]}]
set_input_delay  {*}$core_clock_mean -max 450 $child_inputs
set_input_delay  {*}$core_clock_mean -min   0 $child_inputs

# Hit result (top sorter)
set hit_outputs [get_ports {hit_valid hit hit_distance[*]}]
set_output_delay {*}$core_clock_mean -max 650 $hit_outputs
set_output_delay {*}$core_clock_mean -min   0 $hit_outputs

# Hold and reset (block-wide distribution)
set_input_delay  {*}$core_clock_mean -max 800 [get_ports hold]
set_input_delay  {*}$core_clock_mean -max 300 [get_ports core_rst_n]
set_input_delay  {*}$core_clock_mean -min   0 [get_ports {hold core_rst_n}]

# Scan enable (block port and its tree)
# Scan enable is static in functional operation. Around capture it changes
# only while the clock runs at the shift period, at least 5 ns before the
# launch edge, so its paths to the scan enables get two core cycles. The hold
# check stays at the launch edge.
set_input_delay  {*}$core_clock_mean -max 1300 [get_ports scan_en]
set_input_delay  {*}$core_clock_mean -min    0 [get_ports scan_en]
set_multicycle_path 2 -setup -from [get_ports scan_en]
set_multicycle_path 1 -hold  -from [get_ports scan_en]
