# ==============================================================================
# box_tile_shift.sdc : box_tile scan shift mode constraints
# ==============================================================================

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------
create_clock -name core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_clock_mean [at_mean_arrival core_clk]

set data_inputs [get_ports {ray_in_valid ray_in_data[*] child_valid child_box[*]
                            hold core_rst_n scan_in[*]}]
set_input_delay  {*}$core_clock_mean -max 2000 $data_inputs
set_input_delay  {*}$core_clock_mean -min    0 $data_inputs
set_output_delay {*}$core_clock_mean -max 2000 [all_outputs]
set_output_delay {*}$core_clock_mean -min    0 [all_outputs]
