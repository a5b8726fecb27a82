# ==============================================================================
# clock_hooks.tcl : SRAM clock gates hung ahead of the register tree
# ==============================================================================

# Each SRAM has a clock gate of its own. Left to the tree builder, the gates
# would be balanced like any register. They are taken off the clock before
# the tree is built and then hung on the register tree where the SRAM's clock
# pin comes about one buffer ahead of the flops' mean arrival, which gives the
# SRAM inputs their hold without delay chains.

proc sram_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::clock_early_masters} continue
    set driver [[[$inst findITerm $::clock_early_pin] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 58 "[$inst getName] is not clocked through a clock gate of its own"
    }
    lappend gates [list [[$driver getInst] getName] [$inst getName]]
  }
  return $gates
}

proc before_clock_tree {} {
  set ::early_gates [sram_gates]
  foreach gate $::early_gates {
    set clock_pin [[[ord::get_db_block] findInst [lindex $gate 0]] findITerm CLK]
    $clock_pin disconnect
  }
}

# Buffers of a clock tree, breadth first
proc tree_buffers {root} {
  set buffers {}
  set nets [list $root]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend buffers $inst
        lappend next $output
      }
    }
    set nets $next
  }
  return $buffers
}

proc after_clock_tree {} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  estimate_parasitics -placement

  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::clock_early_lead}]
  set buffers [tree_buffers [[$block findBTerm core_clk] getNet]]

  foreach gate $::early_gates {
    lassign $gate gate_name sram_name
    set clock_pin [[$block findInst $gate_name] findITerm CLK]
    set sram_pin  [get_pins $sram_name/$::clock_early_pin]
    set gate_box [[$block findInst $gate_name] getBBox]
    set x [expr {([$gate_box xMin] + [$gate_box xMax]) / 2}]
    set y [expr {([$gate_box yMin] + [$gate_box yMax]) / 2}]

    set near {}
    foreach buffer $buffers {
      set box [$buffer getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$distance <= $::clock_early_reach * $dbu} {
        lappend near [list $buffer $distance]
      }
    }
    set near [lsort -integer -index 1 $near]
    if {![llength $near]} {
      utl::error FLW 55 "no clock buffer within $::clock_early_reach um of $gate_name"
    }

    # The gate's own delay is measured once on the nearest buffer. Each
    # buffer in reach is then judged by its output arrival, that delay and
    # the wire to the gate.
    set nearest [lindex $near 0 0]
    $clock_pin connect [[$nearest findITerm Y] getNet]
    estimate_parasitics -placement
    set gate_delay [expr {[get_property $sram_pin arrival_max_rise] \
                        - [get_property [get_pins [$nearest getName]/Y] arrival_max_rise]}]
    $clock_pin disconnect

    set best ""
    foreach candidate $near {
      lassign $candidate buffer distance
      set arrival [expr {[get_property [get_pins [$buffer getName]/Y] arrival_max_rise] + $gate_delay \
                         + $::clock_early_wire * $distance / $dbu}]
      if {$best eq "" || abs($arrival - $target) < $best_error} {
        set best $buffer
        set best_error [expr {abs($arrival - $target)}]
        set best_arrival $arrival
        set best_distance [expr {double($distance) / $dbu}]
      }
    }
    $clock_pin connect [[$best findITerm Y] getNet]
    utl::info FLW 56 [format "%s clocked from %s: %.1f ps at the SRAM, target %.1f ps, %.0f um away" \
      $gate_name [$best getName] $best_arrival $target $best_distance]
  }
  estimate_parasitics -placement
}
