# ==============================================================================
# abstract.tcl : box_tile abstract LEF and slow-corner Liberty
# ==============================================================================

# The tile's SDC leaves the clock port without a driver when this is set.
set tile_views 1
source $::env(FLOW_DIR)/common/open.tcl

estimate_parasitics -placement
write_timing_model -library_name box_tile_slow $::env(OUTPUT_DB).lib
write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_DB).lef
