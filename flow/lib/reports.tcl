# Reports written at the end of a stage

proc report_stage {stage {timing 1}} {
  global results
  set reports $results/reports
  file mkdir $reports

  set block [ord::get_db_block]
  set placed 0
  set taps 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^TAPCELL} [$master getName]]} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
    } elseif {![regexp {^(DECAP|FILLER)} [$master getName]]} {
      incr placed
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

  set summary [open $reports/$stage.summary.txt w]
  puts $summary [format "placed cells %d (no taps, fill or decap)" $placed]
  puts $summary [format "taps and end caps %d" $taps]
  puts $summary [format "cell area %.1f um2 (taps included)" $cell_area]
  puts $summary [format "macro area %.1f um2" $macro_area]
  puts $summary [format "core %.2f x %.2f um, %.1f um2" [expr {[$core dx] / 1000.0}] [expr {[$core dy] / 1000.0}] $core_area]
  puts $summary [format "utilization %.1f %%" $utilization]
  if {!$timing} {
    close $summary
    return
  }
  puts $summary [format "slow setup WNS %.1f ps" [worst_slack_at slow max]]
  puts $summary [format "setup TNS %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  puts $summary [format "fast hold WNS %.1f ps" [worst_slack_at fast min]]
  close $summary

  report_checks -scenes slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $reports/$stage.paths_slow.txt
  report_checks -scenes fast -path_delay min -group_path_count 20 -endpoint_path_count 1 \
    > $reports/$stage.hold_fast.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/$stage.electrical.txt
  report_design_area > $reports/$stage.area.txt
}

# The paths come one for each path group, in the order of the groups, so the worst is the least of them.
proc worst_slack_at {corner side} {
  set paths [find_timing_paths -corner $corner -path_delay $side]
  if {![llength $paths]} {
    return 0.0
  }
  return [sta::time_sta_ui [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]]
}
