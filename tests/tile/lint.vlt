`verilator_config
// standard cell model
lint_off -file "*/asap7sc7p5t_SEQ_RVT_TT_220101.v"
lint_off -rule SPECIFYIGN
// bits dropped on purpose
lint_off -rule UNUSEDSIGNAL -file "*rtl/fp24_mac.sv" -match "*frame_total*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fp24_mac.sv" -match "*normalized*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fp32_sub_directed.sv" -match "*near_total*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/transform_axis.sv" -match "*reciprocal6_significand*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/transform_axis.sv" -match "*near_product*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/transform_axis.sv" -match "*far_short*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/transform_axis.sv" -match "*far_long*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/box_tile.sv" -match "*scan_in*"
