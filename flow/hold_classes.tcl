# Hold endpoints below the repair margin at the fast corner, by class

proc hold_ps {seconds} {
  sta::time_sta_ui $seconds
}

# Arrival of the launching clock at a register's clock pin, the earliest
# one at the data path's scene, clock and edge
proc launch_clock_arrival {path clock_pin} {
  if {![regexp {^\S+ (\S+) [v^]min (\S+) ([v^]) } [$path tag] -> scene clock edge]} {
    error "hold path end: unexpected tag [$path tag]"
  }
  set arrival ""
  set paths [[lindex [$clock_pin vertices] 0] path_iterator [expr {$edge eq "^" ? "rise" : "fall"}] min]
  while {[$paths has_next]} {
    set clock_path [$paths next]
    if {[regexp {^\S+ (\S+) [v^]min (\S+) ([v^]) \(clock prop\)} [$clock_path tag] -> at_scene at_clock at_edge]
        && [list $at_scene $at_clock $at_edge] eq [list $scene $clock $edge]} {
      set time [$clock_path arrival]
      if {$arrival eq "" || $time < $arrival} { set arrival $time }
    }
  }
  $paths finish
  if {$arrival eq ""} { error "hold path end: no $scene $clock clock arrival at [get_full_name $clock_pin]" }
  return $arrival
}

# Fields of one hold path end, in ps
# OpenSTA exposes no CRPR on a path end, so it is read from the path's own
# JSON report. An input port launches at its own arrival, since every
# minimum input delay is 0.
proc hold_fields {end} {
  sta::redirect_string_begin
  try {
    sta::set_report_path_format json
    sta::report_path_end $end
  } finally {
    sta::set_report_path_format full
    set json [sta::redirect_string_end]
  }
  foreach {-> key text} [regexp -all -inline {\n  "(crpr|margin|slack)": ([^,\n]*)} $json] {
    if {[info exists value($key)]} { error "hold path end: two ${key}s in its JSON report" }
    set value($key) $text
  }
  foreach key {crpr margin slack} {
    if {![info exists value($key)] || ![string is double -strict $value($key)]} {
      error "hold path end: no $key in its JSON report"
    }
  }

  set path [$end path]
  set start [$path start_path]
  if {[get_property [$start pin] is_port]} {
    set launch [$start arrival]
  } else {
    set pins [$path pins]
    set index [lsearch -exact $pins [$start pin]]
    if {$index < 0 || $index + 1 >= [llength $pins]} {
      error "hold path end: no launch clock pin behind [get_full_name [$start pin]]"
    }
    set launch [launch_clock_arrival $path [lindex $pins $index+1]]
    if {$launch > [$start arrival]} { error "hold path end: launch clock after the data at [get_full_name [$start pin]]" }
  }

  set slack [hold_ps [$end slack]]
  set hold [hold_ps [$end margin]]
  if {abs($slack - [hold_ps $value(slack)]) > 0.1 || abs($hold - [hold_ps $value(margin)]) > 0.1} {
    error "hold path end: methods and JSON report disagree on [get_full_name [$end pin]]"
  }
  set crpr [hold_ps [expr {-$value(crpr)}]]
  set capture [hold_ps [expr {[[$end target_clk_edge] time] + [$end target_clk_delay]}]]
  set launch [hold_ps $launch]

  # The uncertainty is what the required time holds beyond the capture clock, CRPR and hold time.
  set uncertainty [expr {[hold_ps [$end data_required_time]] - $capture - $hold + $crpr}]
  if {$uncertainty < -0.1} { error "hold path end: negative uncertainty on [get_full_name [$end pin]]" }
  dict create slack $slack skew [expr {$capture - $launch}] crpr $crpr hold $hold \
    uncertainty $uncertainty data [expr {[hold_ps [$end data_arrival_time]] - $launch}]
}

# Class of an endpoint pin, and the SRAM pin group
proc hold_class {pin synchronizers} {
  if {[get_property $pin is_port]} { return [list ports] }
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set port [[$iterm getMTerm] getName]
  if {[string match fakeram* $master]} { return [list "SRAM inputs" [regsub {\[.*} $port ""]] }
  if {[$inst getName] in $synchronizers} { return [list "reset synchronizers"] }
  if {[string match SDFH* $master] && $port eq "SI"} { return [list scan] }
  if {[[$inst getMaster] isSequential] && $port eq "D"} { return [list "flop D"] }
  return [list other]
}

# Net on the clock pin of a pin's flop
proc clock_leaf {pin} {
  set iterm [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
  [$iterm getNet] getName
}

# Report lines of one mode
proc hold_mode_lines {mode margin_ps synchronizers} {
  set fast [sta::find_scene fast]

  # Reference figures first, because a later timing query leaves the path ends dangling
  set violations [sta::endpoint_violation_count min]
  set fast_tns [hold_ps [sta::total_negative_slack_scene_cmd $fast min]]
  set fast_worst [hold_ps [sta::worst_slack_scene $fast min]]

  set fields {skew crpr hold uncertainty data}
  set keys {scan "flop D" "SRAM inputs" ports "reset synchronizers" other}
  set groups {}
  set other_pins {}
  set leaves {same 0 other 0 none 0}
  set negative {}
  set negative_sum 0.0
  set seen {}
  set ends [find_timing_paths -path_delay min -scenes fast -group_path_count [sta::endpoint_count] \
    -endpoint_path_count 1 -slack_max $margin_ps]
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} { error "hold classes: $name ends two paths" }
    dict set seen $name 1
    set path [hold_fields $end]
    set slack [dict get $path slack]
    if {$slack >= $margin_ps} continue
    if {$slack < 0} {
      dict set negative $name 1
      set negative_sum [expr {$negative_sum + $slack}]
    }

    lassign [hold_class $pin $synchronizers] class group
    set targets [list $class]
    if {$group ne ""} {
      lappend targets "  $group"
      if {"  $group" ni $groups} { lappend groups "  $group" }
    }
    foreach key $targets {
      if {![info exists count($key)]} {
        set count($key) 0
        set worst($key) $slack
        foreach field $fields { set sum($key,$field) 0.0 }
      }
      incr count($key)
      set worst($key) [expr {min($worst($key), $slack)}]
      foreach field $fields { set sum($key,$field) [expr {$sum($key,$field) + [dict get $path $field]}] }
    }
    if {$class eq "other" && [llength $other_pins] < 20} { lappend other_pins $name }
    if {$class eq "scan"} {
      set start [get_property $end startpoint]
      set leaf [expr {[get_property $start is_port] ? "" : [clock_leaf $start]}]
      dict incr leaves [expr {$leaf eq "" ? "none" : $leaf eq [clock_leaf $pin] ? "same" : "other"}]
    }
  }

  # Counts against OpenSTA's own
  foreach end [find_timing_paths -path_delay min -scenes slow -group_path_count [sta::endpoint_count] \
    -endpoint_path_count 1 -slack_max 0] {
    if {[hold_ps [$end slack]] < 0} { dict set negative [get_full_name [$end pin]] 1 }
  }
  if {[dict size $negative] != $violations} {
    error "hold classes ($mode): [dict size $negative] endpoints below 0 ps against $violations from OpenSTA"
  }
  if {abs($negative_sum - $fast_tns) > 0.01 * [dict size $negative] + 0.1} {
    error "hold classes ($mode): TNS [format %.1f $negative_sum] ps against [format %.1f $fast_tns] ps from OpenSTA"
  }
  set found [array names worst]
  if {[llength $found] && abs([tcl::mathfunc::min {*}[lmap key $found { set worst($key) }]] - $fast_worst) > 0.1} {
    error "hold classes ($mode): worst slack differs from OpenSTA's $fast_worst ps"
  }

  set lines {}
  foreach key [linsert $keys 3 {*}$groups] {
    if {![info exists count($key)]} {
      lappend lines [format "%-6s %-20s %9d" $mode $key 0]
      continue
    }
    lassign [lmap field $fields { expr {$sum($key,$field) / $count($key)} }] skew crpr hold uncertainty data
    lappend lines [format "%-6s %-20s %9d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $mode $key $count($key) \
      $worst($key) $skew $crpr $hold $uncertainty $margin_ps $data [expr {$skew + $hold + $uncertainty + $margin_ps - $crpr - $data}]]
  }
  lappend lines \
    [format "%-6s scan: %d launched on the capture flop's leaf net, %d on another leaf, %d from a port or macro" \
      $mode {*}[dict values $leaves]] \
    [format "%-6s other pins: %s" $mode [expr {[llength $other_pins] ? [join $other_pins] : "none"}]] \
    [format "%-6s OpenSTA: %d endpoints below 0 ps at either corner, TNS %.1f ps and worst %.1f ps at fast, as counted here" \
      $mode $violations $fast_tns $fast_worst]
  return $lines
}

# Both modes before hold repair. The shift mode holds scan_en at 1, as
# shift_mode_hold does, and scan_en goes back to 0 whatever happens.
proc report_hold_classes {stage margin_ps} {
  if {![string is double -strict $margin_ps]} { error "hold classes: margin $margin_ps is not a number" }
  if {[ord::get_db_block] eq "NULL"} { error "hold classes: no design loaded" }
  foreach corner {slow fast} {
    if {[sta::find_scene $corner] eq "NULL"} { error "hold classes: no $corner corner" }
  }
  if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6} { error "hold classes: the time unit is not ps" }
  set synchronizers [lmap flop [synchronizer_flops [ord::get_db_block]] { $flop getName }]

  set lines [list \
    [format "Hold slack below %.1f ps at the fast corner, %s stage before hold repair (means in ps)" $margin_ps $stage] \
    [format "%-6s %-20s %9s %8s %8s %8s %8s %8s %8s %8s %8s" mode class endpoints worst \
      skew crpr hold uncert margin data short]]
  lappend lines {*}[hold_mode_lines func $margin_ps $synchronizers]

  set port [get_ports scan_en]
  unset_case_analysis $port
  set_case_analysis 1 $port
  try {
    lappend lines {*}[hold_mode_lines shift $margin_ps $synchronizers]
  } finally {
    unset_case_analysis $port
    set_case_analysis 0 $port
  }

  set report [open $::report_dir/${stage}_hold_classes.rpt w]
  foreach line $lines {
    puts $line
    puts $report $line
  }
  close $report
  return $lines
}
