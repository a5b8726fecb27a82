# ==============================================================================
# cts.tcl : clock tree and post-tree timing repair
# ==============================================================================

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/backend_settings.tcl
source $::env(FLOW_DIR)/backend/report.tcl

# The platform's clock wire estimate is 51 ohm/um, while the tree runs on M5
# at 19 ohm/um.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Level's own steps around the tree
# ------------------------------------------------------------------------------
set clock_hooks $::env(FLOW_DIR)/$::env(LEVEL)/clock_hooks.tcl
if {[file exists $clock_hooks]} {
  source $clock_hooks
}
if {[llength [info procs before_clock_tree]]} {
  before_clock_tree
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -sink_clustering_size $clock_sink_cluster \
  -sink_clustering_max_diameter $clock_sink_radius \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement

if {[llength [info procs after_clock_tree]]} {
  after_clock_tree
}

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The port budgets count from the mean clock arrival, which the SDC measures
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_arrivals 11_cts_tree
report_stage 11_cts_tree

# ------------------------------------------------------------------------------
# Delay chains of ungated branches
# ------------------------------------------------------------------------------
# The tree builder balances registers on the free clock against the gated
# ones with a chain of large low-Vt buffers. Their delay grows less from the
# fast to the slow corner than that of the gates and weaker cells on the
# gated branches, so the branch is late at the fast corner and early at the
# slow one, which costs hold and setup at once. Each chain is rebuilt from
# weaker buffers, and then shortened stage by stage from its end while that
# evens out the worst setup and hold slack of the registers that it feeds.
proc chain_sinks {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pins {*}[chain_sinks [$output getNet]]
        }
      }
    } else {
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && $pin ne $iterm && [$pin getNet] ne "NULL"} {
          lappend pins "[$inst getName]/[[$pin getMTerm] getName]"
        }
      }
    }
  }
  return $pins
}

proc chain_slacks {pins} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins $pins] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold  [expr {min($hold,  [get_property $pin slack_min])}]
  }
  list $setup $hold
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

# Levels that name no delay buffer keep the chains as built.
set chain_heads {}
foreach inst [$block getInsts] {
  if {![info exists clock_delay_buffer]} break
  if {![string match delaybuf_* [$inst getName]]} continue
  set driver [[input_net $inst] getFirstOutput]
  if {$driver eq "NULL" || ![string match delaybuf_* [[$driver getInst] getName]]} {
    lappend chain_heads $inst
  }
}

foreach head $chain_heads {
  set chain [list $head]
  while 1 {
    set next {}
    foreach iterm [[output_net [lindex $chain end]] getITerms] {
      if {[$iterm isInputSignal] && [string match delaybuf_* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    if {$next in $chain} {
      utl::error FLW 142 "delay chain from [$head getName] closes on itself at [$next getName]"
    }
    lappend chain $next
  }
  foreach inst $chain {
    replace_cell [get_cells [$inst getName]] $clock_delay_buffer
  }
  estimate_parasitics -placement

  set sinks [chain_sinks [output_net [lindex $chain end]]]
  lassign [chain_slacks $sinks] setup hold
  set first [list $setup $hold]
  while {[llength $chain] > 1} {
    set last [lindex $chain end]
    set in  [get_pins [$last getName]/A]
    set out [get_pins [$last getName]/Y]
    set slow [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
    set fast [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
    if {min($setup - $slow, $hold + $fast) <= min($setup, $hold)} break

    set loads [output_net $last]
    set feed  [input_net $last]
    foreach iterm [$loads getITerms] {
      if {[$iterm getInst] eq $last} continue
      $iterm disconnect
      $iterm connect $feed
    }
    odb::dbInst_destroy $last
    odb::dbNet_destroy $loads
    set chain [lrange $chain 0 end-1]
    estimate_parasitics -placement
    lassign [chain_slacks $sinks] setup hold
  }
  utl::info FLW 57 [format "delay chain from %s: %d stages of %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
    [$head getName] [llength $chain] $clock_delay_buffer \
    [lindex $first 0] $setup [lindex $first 1] $hold]
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_skew -setup -digits 1
report_clock_arrivals 11_cts
report_design_area
report_stage 11_cts

save_stage
