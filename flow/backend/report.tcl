# ==============================================================================
# report.tcl : timing summary of a backend stage
# ==============================================================================

# Writes the worst paths and one line of figures for a stage, in ps.
proc report_stage {stage} {
  set reports $::env(REPORT_DIR)
  file mkdir $reports
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/${stage}_electrical.rpt

  set figures [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
    $stage \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  utl::info FLW 50 $figures
  set summary [open $reports/${stage}_summary.txt w]
  puts $summary $figures
  close $summary
}

# Latest clock arrival over the register clock pins: earliest, mean and
# latest, and their spread, in ps.
proc report_clock_arrivals {stage} {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set earliest [lindex $arrivals 0]
  set latest   [lindex $arrivals end]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set figures [format "%s clock_pins %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f spread_ps %.1f" \
    $stage [llength $arrivals] $earliest $mean $latest [expr {$latest - $earliest}]]
  utl::info FLW 51 $figures
  set summary [open $::env(REPORT_DIR)/${stage}_clock.txt w]
  puts $summary $figures
  close $summary
}
