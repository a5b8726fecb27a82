# ==============================================================================
# flat_names.tcl : hierarchy dividers in the names of a flat block
# ==============================================================================

# The top is read back from DEF at its tile-views stage
# (flow/bullhead_rtu/tile_views.tcl), which keeps no module hierarchy: an
# instance such as u_transform/_439_ is one object of the top module whose
# name holds the dividers of the hierarchy that synthesis flattened. The
# timer's SPEF reader takes every divider as a level of hierarchy, finds no
# instance u_transform, and leaves the net unannotated; with the top's routed
# SPEF read as written, 55,791 drivers had no parasitics and 15,901 more had
# only part of them. A divider inside a flat name is escaped, as the clock tree
# already names its nets (clknet_0_u_transform_input\/u_data_gate\/...): the
# database's names here, and the names of a SPEF written before the change
# through escaped_spef. A block that keeps its module hierarchy (the tile) is
# left as it is.

proc escape_divider {name} {
  string map [list / \\/] [string map [list \\/ /] $name]
}

# Escapes the dividers in the names of every instance and net of a block
# without module instances. Returns the number of objects renamed.
proc escape_flat_names {block} {
  if {[llength [$block getModInsts]]} {
    return 0
  }
  set renamed 0
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    set escaped [escape_divider $name]
    if {$escaped ne $name} {
      $object rename $escaped
      incr renamed
    }
  }
  utl::info FLW 80 "flat block: dividers escaped in $renamed instance and net names"
  return $renamed
}

# Writes a copy of a SPEF with the dividers of its name map escaped, for a
# database whose names escape_flat_names changed, and returns its path.
proc escaped_spef {spef copy} {
  set in  [open $spef r]
  set out [open $copy w]
  set name_map 0
  while {[gets $in line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set name_map 1
    } elseif {$name_map && [regexp {^\*(PORTS|D_NET|POWER_NETS|GROUND_NETS)} $line]} {
      set name_map 0
    } elseif {$name_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
      set line "$key [escape_divider $name]"
    }
    puts $out $line
  }
  close $in
  close $out
  return $copy
}

# Every driver of a net with a load must have parasitics once a SPEF is read.
# A driver that is only partly annotated, or an unannotated one on a net with
# loads, means names that did not match. An unconnected output (an SRAM's
# unused read bits, the last tile's ray port) has no net to annotate.
proc check_annotation {} {
  tee -quiet -variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    utl::error FLW 81 "parasitic annotation report not understood"
  }
  set loaded 0
  set listed 0
  foreach line [split $report \n] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    incr listed
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      utl::error FLW 83 "unannotated driver $name not found"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr loaded
    }
  }
  if {$listed < $unannotated + $partial} {
    utl::error FLW 84 "annotation report lists $listed of [expr {$unannotated + $partial}] drivers"
  }
  utl::info FLW 85 "parasitics: $unannotated drivers unannotated, $partial partly, $loaded of them with loads"
  if {$partial > 0 || $loaded > 0} {
    utl::error FLW 82 "$loaded drivers with loads lack parasitics ($partial partly): the SPEF's names do not match the database"
  }
}
