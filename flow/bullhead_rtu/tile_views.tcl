# ==============================================================================
# tile_views.tcl : placed top read again with the tile's early views
# ==============================================================================

# The placed database holds the abstract written from the tile's placement,
# whose obstructions leave M3 and M4 open. The design is read back from its
# DEF against the abstract of the tile's global-routed database (the early
# views of flow/backend.mk), which covers every layer that the tile uses and
# must agree with the routed tile's abstract.
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach library $::env(LIB_FILES) {
  read_liberty $library
}
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/common/procs.tcl

set block [ord::get_db_block]

# Supplies of cells that later stages add
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
set tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "box_tile"} {
    incr tiles
    if {![$inst isFixed]} {
      utl::error FLW 70 "tile [$inst getName] lost its fixed placement"
    }
  }
}
if {$tiles != 8} {
  utl::error FLW 71 "expected 8 tiles, found $tiles"
}
set obstructed {}
foreach obstruction [[[ord::get_db] findMaster box_tile] getObstructions] {
  lappend obstructed [[$obstruction getTechLayer] getName]
}
utl::info FLW 72 "tile obstructions on [lsort -unique $obstructed]"
check_placement -verbose

save_stage
