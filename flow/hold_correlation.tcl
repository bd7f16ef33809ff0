# Hold at the fast corner, estimate against extraction, endpoint by endpoint
# HOLD_CORR_DB and HOLD_CORR_SPEF name a routed database and its SPEF,
# HOLD_CORR_GR_DB the global-route database of the same netlist.
# HOLD_CORR_CASES is a list of label and command pairs, each estimating the
# global-route database's parasitics after set_parasitics.

source [file join [file dirname [info script]] common.tcl]

set cases [env_or_default HOLD_CORR_CASES {global_route {estimate_parasitics -global_routing}}]
set exchange_dir $report_dir/hold_correlation
set modes {func shift}
set classes {"scan SI" "flop D" "SRAM inputs" ports crossings other}

# Each side is timed in a session of its own, since one session holds one
# database, and leaves one file per case in exchange_dir for the compare
# step. Without HOLD_CORR_SIDE the script runs both sides and compares.
set side [env_or_default HOLD_CORR_SIDE ""]
if {$side ni {"" extraction estimate compare}} { error "HOLD_CORR_SIDE '$side' is not extraction, estimate or compare" }
foreach name {HOLD_CORR_DB HOLD_CORR_SPEF HOLD_CORR_GR_DB} {
  set path [env_or_default $name ""]
  if {$path eq "" || ![file exists $path]} { error "$name '$path' does not exist" }
  set inputs($name) [file normalize $path]
}
foreach {label command} $cases {
  if {![regexp {^\w+$} $label]} { error "HOLD_CORR_CASES: label '$label' is not one word" }
}

# Fields of one path's JSON report (s)
proc json_number {text name} {
  if {![regexp -line "^  \"$name\": (\[-+0-9.eE\]+),?\$" $text -> value] || ![string is double -strict $value]} {
    error "hold path report has no number $name:\n$text"
  }
  return $value
}

proc json_string {text name} {
  if {![regexp -line "^  \"$name\": \"(\[^\"\]*)\",?\$" $text -> value]} {
    error "hold path report has no $name:\n$text"
  }
  return $value
}

# Pins and arrivals of one list of a path's JSON report, empty without it
proc json_points {text name} {
  set start [string first "\n  \"$name\": \[" $text]
  if {$start < 0} { return {} }
  set stop [string first "\n  \]" $text $start]
  if {$stop < 0} { error "hold path report: $name is not closed" }
  set body [string range $text $start $stop]
  set pins [lmap {- pin} [regexp -all -inline {"pin": "([^"]*)"} $body] { set pin }]
  set arrivals [lmap {- arrival} [regexp -all -inline {"arrival": ([-+0-9.eE]+)} $body] { set arrival }]
  if {![llength $pins] || [llength $pins] != [llength $arrivals]} { error "hold path report: can't read $name" }
  list $pins $arrivals
}

proc endpoint_class {end start_clock end_clock} {
  set start [get_property $end startpoint]
  set pin [get_property $end endpoint]
  if {[get_property $start is_port] || [get_property $pin is_port]} { return ports }
  if {$start_clock ne $end_clock} { return crossings }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { error "no database pin for [get_full_name $pin]" }
  if {[[[$iterm getInst] getMaster] isBlock]} { return "SRAM inputs" }
  switch [[$iterm getMTerm] getName] {
    SI { return "scan SI" }
    D { return "flop D" }
  }
  return other
}

# The worst hold path of every endpoint at the fast corner, one line each (ps):
# mode, endpoint, class, launch and capture clocks, launch and capture clock
# pins, slack, launch clock arrival, capture clock arrival, data path delay,
# CRPR credit and hold check (library hold time and uncertainty). An input
# port is launched at the port, by its reference register's clock.
proc record_hold {handle mode} {
  set seen [dict create]
  foreach end [find_timing_paths -scenes fast -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set name [get_full_name [$end pin]]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    tee -quiet -variable ::hold_json [list sta::report_path_end $end]
    set text $::hold_json
    if {[string map {\\ ""} [json_string $text endpoint]] ne [string map {\\ ""} $name]} {
      error "hold path report of $name names [json_string $text endpoint]"
    }
    set start_clock [json_string $text source_clock]
    set end_clock [json_string $text target_clock]
    set slack [expr {[$end slack] * 1e12}]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    set required [expr {[$end data_required_time] * 1e12}]
    if {abs($slack - [json_number $text slack] * 1e12) > 0.1 || abs($arrival - $required - $slack) > 0.01} {
      error "$name: slack $slack ps does not match its report"
    }
    set crpr [expr {0.0 - [json_number $text crpr] * 1e12}]
    if {![llength [json_points $text target_clock_path]]} { error "$name: no capture clock path" }
    set capture_pin [lindex [json_points $text target_clock_path] 0 end]
    set capture [expr {[[$end target_clk_path] arrival] * 1e12}]
    set points [json_points $text source_clock_path]
    if {[llength $points]} {
      set launch_pin [lindex $points 0 end]
      set launch [lindex $points 1 end]
    } else {
      set points [json_points $text source_path]
      if {![llength $points] || ![get_property [get_property $end startpoint] is_port]} {
        error "$name: no launch clock path"
      }
      set launch_pin [lindex $points 0 0]
      set launch [lindex $points 1 0]
    }
    set launch [expr {$launch * 1e12}]
    puts $handle [list $mode $name [endpoint_class $end $start_clock $end_clock] $start_clock $end_clock \
      $launch_pin $capture_pin [format %.3f $slack] [format %.2f $launch] [format %.3f $capture] \
      [format %.2f [expr {$arrival - $launch}]] [format %.3f $crpr] [format %.3f [expr {$required - $capture + $crpr}]]]
  }
  return [dict size $seen]
}

# Both modes: func as constrained, then shift with scan_en held at 1, as
# the flow's shift-mode hold check does
proc record_modes {path header} {
  sta::set_report_path_format json
  set handle [open $path w]
  # The port budgets count from a reference register that the constraints
  # pick by the parasitics read before them, so each side names its own.
  set references {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    regexp {^([^,]*),(.*)$} $key -> clock register
    lappend references $clock $register
  }
  puts $handle [list {*}$header $references]
  set count 0
  foreach mode $::modes {
    set port [get_ports scan_en]
    unset_case_analysis $port
    set_case_analysis [expr {$mode eq "shift"}] $port
    incr count [record_hold $handle $mode]
  }
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  puts $handle [list end $count]
  close $handle
  sta::set_report_path_format full
  puts "$path: $count endpoints"
}

# Extraction side
if {$side eq "extraction"} {
  read_db $inputs(HOLD_CORR_DB)
  read_timing_views
  set ::clock_tree_built 1
  set_parasitics
  foreach corner {slow fast} { read_spef -corner $corner $inputs(HOLD_CORR_SPEF) }
  read_constraints [env_or_default SDC constraints/${design_top}_func.sdc]
  foreach corner {slow fast} { read_spef -corner $corner $inputs(HOLD_CORR_SPEF) }

  # A net without parasitics would be timed without its wire
  set block [ord::get_db_block]
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && ![llength [[$port getNet] getITerms]]} continue
    lappend bare $name
  }
  if {[llength $bare]} { error "[llength $bare] drivers have no parasitics in $inputs(HOLD_CORR_SPEF), such as [lrange $bare 0 4]" }

  record_modes $exchange_dir/extraction.txt [list extraction $inputs(HOLD_CORR_DB) $inputs(HOLD_CORR_SPEF)]
  exit
}

# Estimate side, one record a case
if {$side eq "estimate"} {
  read_db $inputs(HOLD_CORR_GR_DB)
  read_timing_views
  set ::clock_tree_built 1
  read_constraints [env_or_default SDC constraints/${design_top}_func.sdc]
  set_parasitics
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  if {![grt::have_routes]} { error "$inputs(HOLD_CORR_GR_DB) holds no global routes" }
  foreach {label command} $cases {
    set_parasitics
    eval $command
    record_modes $exchange_dir/estimate_$label.txt [list estimate $inputs(HOLD_CORR_GR_DB) $command]
  }
  exit
}

# Both sides, each in its own session
set started [clock seconds]
if {$side eq ""} {
  file delete -force $exchange_dir
  file mkdir $exchange_dir
  foreach run {extraction estimate} {
    set ::env(HOLD_CORR_SIDE) $run
    set run_started [clock seconds]
    exec openroad -exit -no_init -no_splash [file normalize [info script]] >@ stdout 2>@ stderr
    puts "hold correlation: $run side took [expr {[clock seconds] - $run_started}] s"
  }
  unset ::env(HOLD_CORR_SIDE)
}

proc read_records {path} {
  if {![file exists $path]} { error "$path was not written" }
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  set trailer [lindex $lines end]
  if {[lindex $trailer 0] ne "end" || [lindex $trailer 1] != [llength $lines] - 2} {
    error "$path is incomplete ([llength $lines] lines, last '$trailer')"
  }
  set records [dict create]
  foreach line [lrange $lines 1 end-1] {
    if {[llength $line] != 13} { error "$path: can't read '$line'" }
    dict set records [lrange $line 0 1] [lrange $line 2 end]
  }
  if {[dict size $records] != [llength $lines] - 2} { error "$path names an endpoint twice" }
  list [lindex $lines 0] $records
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# Contribution of each part to the change of slack, extraction less estimate:
# a later launch or longer data path raises slack, a later capture, a
# smaller CRPR credit or a longer hold check lowers it, and the five add up
# to the change.
proc changes {estimated extracted} {
  lassign $estimated - - - - - slack launch capture data crpr check
  lassign $extracted - - - - - slack2 launch2 capture2 data2 crpr2 check2
  list [expr {$slack2 - $slack}] [expr {$launch2 - $launch}] [expr {$capture - $capture2}] \
    [expr {$data2 - $data}] [expr {$crpr2 - $crpr}] [expr {$check - $check2}]
}

set slack_bound [env_or_default HOLD_CORR_SLACK 40]
if {![string is double -strict $slack_bound]} { error "HOLD_CORR_SLACK '$slack_bound' is not a number of ps" }
lassign [read_records $exchange_dir/extraction.txt] extracted_header extracted
set report [open $report_dir/hold_correlation.rpt w]
puts $report "Hold at FF, extraction less estimate (ps)"
puts $report "routed: $inputs(HOLD_CORR_DB)"
puts $report "extraction: $inputs(HOLD_CORR_SPEF)"
puts $report "global route: $inputs(HOLD_CORR_GR_DB)"
puts $report "endpoints compared: slack under $slack_bound ps in the estimate or the extraction"

foreach {label command} $cases {
  lassign [read_records $exchange_dir/estimate_$label.txt] estimated_header estimated

  # Matching
  set missing {}
  dict for {key values} $extracted {
    if {![dict exists $estimated $key]} { lappend missing "$key (estimate)" }
  }
  dict for {key values} $estimated {
    if {![dict exists $extracted $key]} { lappend missing "$key (extraction)" }
  }
  if {[llength $missing]} { error "$label: [llength $missing] endpoints timed on one side only, such as [lrange $missing 0 4]" }

  set rows {}
  set moved 0
  foreach mode $modes { set worst($mode) {1e9 1e9} }
  dict for {key values} $extracted {
    set other [dict get $estimated $key]
    set mode [lindex $key 0]
    lassign $worst($mode) worst_estimate worst_extraction
    set worst($mode) [list [expr {min($worst_estimate, [lindex $other 5])}] [expr {min($worst_extraction, [lindex $values 5])}]]
    if {min([lindex $other 5], [lindex $values 5]) >= $slack_bound} continue
    set path same
    if {[lrange $other 3 4] ne [lrange $values 3 4]} {
      set path moved
      incr moved
    }
    lappend rows [list {*}$key [lindex $values 0] [lindex $other 5] [lindex $values 5] {*}[changes $other $values] $path]
  }
  if {![llength $rows]} { error "$label: no endpoint under $slack_bound ps" }

  puts $report ""
  puts $report "Estimate $label: $command"
  foreach mode $modes {
    lassign $worst($mode) worst_estimate worst_extraction
    puts $report [format "%-6s hold WNS at FF: estimate %.1f, extraction %.1f" $mode $worst_estimate $worst_extraction]
  }
  puts $report [format "%d endpoints compared, %d whose worst path starts at another clock pin once extracted" [llength $rows] $moved]
  foreach {clock register} [lindex $estimated_header end] {
    puts $report "port reference of $clock: estimate $register"
  }
  foreach {clock register} [lindex $extracted_header end] {
    puts $report "port reference of $clock: extraction $register"
  }
  puts $report "Parts are contributions to the change of slack and add up to it. A moved path starts"
  puts $report "at another launch or capture clock pin once extracted, so its parts compare two paths."

  # Largest losses; an endpoint listed in func is not listed again in shift
  # when its figures are the same
  puts $report ""
  set line [format "%-58s %-5s %-11s %8s %8s %8s %8s %8s %8s %8s %8s %6s" endpoint mode class estimate extracted change \
    launch capture data CRPR check path]
  puts $report $line
  set listed [dict create]
  set shown 0
  foreach row [lsort -real -index 5 $rows] {
    lassign $row mode name class estimate extraction
    set figures [lmap value [lrange $row 5 10] { format %.1f $value }]
    if {[dict exists $listed $name] && [dict get $listed $name] eq $figures} continue
    dict set listed $name $figures
    puts $report [format "%-58s %-5s %-11s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %6s" $name $mode $class \
      $estimate $extraction {*}[lrange $row 5 end]]
    if {[incr shown] == 30} break
  }

  # By class
  puts $report ""
  puts $report "By class: the change of slack, its parts, and the slack itself"
  puts $report [format "%-6s %-12s %9s %-6s %8s %8s %8s %8s %8s %8s %8s %8s" mode class endpoints "" change launch capture data CRPR check \
    estimate extracted]
  foreach mode $modes {
    foreach class $classes {
      set members [lsearch -all -inline -exact -index 2 [lsearch -all -inline -exact -index 0 $rows $mode] $class]
      if {![llength $members]} continue
      set means {}
      set worsts {}
      foreach part {5 6 7 8 9 10 3 4} {
        set values [lmap member $members { lindex $member $part }]
        lappend means [mean $values]
        lappend worsts [tcl::mathfunc::min {*}$values]
      }
      puts $report [format "%-6s %-12s %9d %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $mode $class [llength $members] mean {*}$means]
      puts $report [format "%-6s %-12s %9s %-6s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" "" "" "" worst {*}$worsts]
    }
  }
}
close $report

set handle [open $report_dir/hold_correlation.rpt]
puts [read $handle]
close $handle
puts "hold correlation: [expr {[clock seconds] - $started}] s"
