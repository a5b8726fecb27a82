# ==============================================================================
# pdn.tcl : bullhead_rtu grid from the rails to M9
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------
# Cut pitches keep the stacked via arrays above M6 at the spacing that the
# kit's rule deck wants, which pdngen's default arrays miss.
# The M9 straps are the block's supply pins, under the bumps of the SM.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset [expr {$m6_pitch / 2}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $m7_pitch -offset [expr {$m7_pitch / 2}]
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing \
  -pitch $upper_pitch -offset [expr {$upper_pitch / 4}]
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing \
  -pitch $upper_pitch -offset [expr {$upper_pitch / 4}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Memory column
# ------------------------------------------------------------------------------
# Each SRAM gets M5 and M7 straps of its own, joined through the core's M6,
# which stays whole over the column so that the rows in the pin channels keep
# their path up. The SRAM grid has no M8 or M9, because over a macro those
# would replace the core's straps by islands that reach the bumps only
# through M6.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [string match fakeram* [$master getName]]} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid sram -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch $sram_strap_pitch -offset [expr {$sram_strap_pitch / 2}]
add_pdn_stripe -grid sram -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $sram_m7_pitch -offset [expr {$sram_m7_pitch / 4}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch {0.08 0.08}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------
# The core's M6 straps cross every tile and join its M5 supply pins. The
# core's M5 straps stop at the halo, so the halo is kept off the tiles'
# north and south edges: the rails that run along those edges for 430 um
# had 10 and 7 via stacks up to M5 inside a 2.16 um halo, against 42 on the
# next rail, and their drop reached 487 mV (run top-signoff-01). With no
# halo there they have 42 and 39.
define_pdn_grid -name tile -macro -cells box_tile \
  -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_connect -grid tile -layers {M5 M6}

pdngen

save_stage
