`verilator_config
// testbench files
lint_off -file "*tests/tile/tile_check.sv"
lint_off -file "*tests/tile/transform_check.sv"
