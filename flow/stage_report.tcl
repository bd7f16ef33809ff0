# Stage reports after the clock tree: slack at each corner, paths, cells and area

proc slack_ps {value} {
  format %.1f [sta::time_sta_ui $value]
}

# Summary lines of a stage, written to STAGE_summary.rpt with the extra lines given
proc report_stage {stage {extra {}}} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines \
      [format "%-28s %10s ps" "setup WNS ($corner)" [slack_ps [sta::worst_slack_scene $scene max]]] \
      [format "%-28s %10s ps" "setup TNS ($corner)" [slack_ps [sta::total_negative_slack_scene_cmd $scene max]]] \
      [format "%-28s %10s ps" "hold WNS ($corner)" [slack_ps [sta::worst_slack_scene $scene min]]] \
      [format "%-28s %10s ps" "hold TNS ($corner)" [slack_ps [sta::total_negative_slack_scene_cmd $scene min]]]
  }

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set buffers 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    incr cells
    set name [$master getName]
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
    if {[string match {BUF*} $name] || [string match {HB*} $name]} { incr buffers }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  lappend lines \
    [format "%-28s %10d" "standard cells" $cells] \
    [format "%-28s %10.1f um2" "standard-cell area" $cell_area] \
    [format "%-28s %10d" "buffers" $buffers] \
    [format "%-28s %10d (%.1f %%)" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
  lappend lines {*}$extra

  set summary [open $::report_dir/${stage}_summary.rpt w]
  foreach line $lines {
    puts $line
    puts $summary $line
  }
  close $summary

  # Worst paths at each corner
  set paths $::report_dir/${stage}_paths.rpt
  file delete $paths
  foreach corner {slow fast} {
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
    report_checks -scenes $corner -path_delay min -group_path_count 5 -digits 1 >> $paths
  }
}
