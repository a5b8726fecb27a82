# ==============================================================================
# open.tcl : open a stage's input database with its views
# ==============================================================================

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
if {[info exists ::env(FAST_LIB_FILES)] && $::env(FAST_LIB_FILES) ne ""} {
  set corner_names {slow fast}
  define_corners {*}$corner_names
  foreach library $::env(LIB_FILES) {
    read_liberty -corner slow $library
  }
  foreach library $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $library
  }
} else {
  set corner_names {}
  foreach library $::env(LIB_FILES) {
    read_liberty $library
  }
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Scan flops stay usable so that the resizer can size them after the swap.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}

source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/settings.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
