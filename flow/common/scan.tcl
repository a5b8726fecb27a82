# ==============================================================================
# scan.tcl : swap every flop for its scan twin
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl

set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------
# scan_replace crashes on this kit, so the swap is done on the database. Until
# the chains are stitched after placement, SI takes the flop's own D net, which
# adds no net and no cell and leaves capture unchanged in both modes.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set scan [scan_master $master]
  if {$scan eq ""} continue

  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set inst [odb::dbInst_create $block $scan $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SI] connect [dict get $connections D]
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# ------------------------------------------------------------------------------
# Check
# ------------------------------------------------------------------------------
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $name]} {
    utl::error FLW 20 "[$inst getName] ($name) has no scan twin"
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
}
utl::info FLW 21 "$swapped flops swapped, $scan_flops scan flops in the block"

save_stage
