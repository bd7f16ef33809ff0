# Timing ECO on the routed database by threshold-voltage swaps only, after
# the routed slew repair (flow/slew.tcl)

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_report.tcl

read_db $build_dir/slew.odb
read_timing_views
set ::clock_tree_built 1

# The port budgets count from a register chosen by its clock arrival when
# the constraints are read, so the extraction is read first, and again
# after the constraints' loads.
set_parasitics
foreach corner {slow fast} { read_spef -corner $corner $build_dir/slew.spef }
read_constraints [env_or_default SDC constraints/${design_top}_func.sdc]
foreach corner {slow fast} { read_spef -corner $corner $build_dir/slew.spef }
set block [ord::get_db_block]
set db [ord::get_db]

# An LVT cell and its SLVT twin differ only in their implant layers, so a
# swap leaves every pin and wire where it is and the routes and extraction
# of the routed database stand. The routed ECO rerouted its nets with a
# second detailed_route, which left thousands of minimum-area shapes, wires
# missing from the GDS and wires beside the reserved M7 tracks (route_6,
# route_7).
proc twin {master} {
  set name [$master getName]
  if {![string match *_ASAP7_75t_L $name]} { return NULL }
  $::db findMaster [string range $name 0 end-1]SL
}

proc other_flavor {master} {
  set name [$master getName]
  if {[string match *_ASAP7_75t_L $name]} { return [$::db findMaster [string range $name 0 end-1]SL] }
  if {[string match *_ASAP7_75t_SL $name]} { return [$::db findMaster [string range $name 0 end-2]L] }
  return NULL
}

proc worst {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

set margin [env_or_default ECO_SETUP_MARGIN 15]
set before [list [worst slow max] [worst slow min] [worst fast max] [worst fast min]]
set shift_before [shift_mode_hold eco 0]
puts "before the swaps: setup and hold at slow, then fast: $before; shift hold $shift_before"

# Swaps by pass
# Every LVT cell on a path with less than the margin goes to SLVT, and the
# timing is renewed between passes. The flops count too: on route_7 the
# gates of the failing paths were SLVT already, and only the launching
# flops' clock-to-output had time to give.
set swapped [dict create]
for {set pass 1} {$pass <= 20} {incr pass} {
  set paths [find_timing_paths -scenes slow -path_delay max -slack_max $margin \
    -group_path_count 2000 -endpoint_path_count 1]
  set cells [dict create]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} continue
      if {[dict exists $cells [$inst getName]]} continue
      if {[twin [$inst getMaster]] ne "NULL"} { dict set cells [$inst getName] $inst }
    }
  }
  puts [format "pass %d: %d paths under %s ps, %d LVT cells on them, worst %.1f ps" \
    $pass [llength $paths] $margin [dict size $cells] [worst slow max]]
  if {![dict size $cells]} break
  dict for {name inst} $cells {
    dict set swapped $name [[$inst getMaster] getName]
    $inst swapMaster [twin [$inst getMaster]]
  }
}

# Hold
# Faster cells shorten hold paths, and an SLVT flop has hold times of its
# own on D and SI. A swapped cell on a path that now has less than
# ECO_HOLD_MARGIN ps of hold at either corner, in either mode, goes back to
# LVT: with no margin, a trial left a scan input 0.9 ps short of hold in
# sign-off, whose extraction reads a few ps apart from the flow's on hold.
proc hold_misses {} {
  set cells {}
  set port [get_ports scan_en]
  foreach mode {0 1} {
    unset_case_analysis $port
    set_case_analysis $mode $port
    foreach path [find_timing_paths -scenes {slow fast} -path_delay min -slack_max $::hold_margin -group_path_count 2000 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} continue
        if {[dict exists $::swapped [$inst getName]]} { lappend cells $inst }
      }
    }
  }
  unset_case_analysis $port
  set_case_analysis 0 $port
  return [lsort -unique $cells]
}
set hold_margin [env_or_default ECO_HOLD_MARGIN 5]
set restored 0
for {set pass 1} {$pass <= 5} {incr pass} {
  set misses [hold_misses]
  if {![llength $misses]} break
  foreach inst $misses {
    $inst swapMaster [$db findMaster [dict get $swapped [$inst getName]]]
    dict unset swapped [$inst getName]
    incr restored
  }
}

# Hold at the endpoints
# An endpoint still under the hold margin gets its flop, then the leaf
# buffer that clocks it, in the other flavor where that raises its hold
# slack and keeps setup met: the flavors' hold times and delays differ by a
# few ps, and an SLVT leaf clocks its registers earlier.
proc endpoint_hold {pin} {
  set paths [find_timing_paths -scenes {slow fast} -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}
}
set flipped 0
set tried [dict create]
for {set pass 1} {$pass <= 3} {incr pass} {
  set changed 0
  # endpoints first, since a later find_timing_paths frees these paths
  set ends {}
  foreach path [find_timing_paths -scenes {slow fast} -path_delay min -slack_max $hold_margin -group_path_count 200 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {![get_property $end is_port]} { lappend ends $end }
  }
  foreach end $ends {
    set inst [sta::sta_to_db_inst [$end instance]]
    if {[dict exists $tried [$inst getName]]} continue
    dict set tried [$inst getName] 1
    set candidates [list $inst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
      set driver [[$clock_pin getNet] getFirstOutput]
      if {$driver ne "NULL"} { lappend candidates [$driver getInst] }
    }
    foreach candidate $candidates {
      set other [other_flavor [$candidate getMaster]]
      if {$other eq "NULL"} continue
      set old_master [$candidate getMaster]
      set old_slack [endpoint_hold $end]
      if {$old_slack >= $hold_margin} break
      $candidate swapMaster $other
      if {[endpoint_hold $end] > $old_slack && [worst slow max] >= 0 && [worst slow min] >= min(0, $old_slack) && [worst fast min] >= min(0, $old_slack)} {
        incr flipped
        incr changed
      } else {
        $candidate swapMaster $old_master
      }
    }
  }
  if {!$changed} break
}

set after [list [worst slow max] [worst slow min] [worst fast max] [worst fast min]]
puts "after the swaps: setup and hold at slow, then fast: $after"
write_db $build_dir/eco.odb
file copy -force $build_dir/slew.spef $build_dir/eco.spef

report_stage eco [list \
  [format "%-28s %10d" "cells swapped to SLVT" [dict size $swapped]] \
  [format "%-28s %10d" "swaps undone for hold" $restored] \
  [format "%-28s %10d" "cells flipped for hold" $flipped] \
  [format "%-28s %10s" "before (setup/hold slow, fast)" [join [lmap value $before { format %.1f $value }] " "]] \
  [format "%-28s %10s ps" "shift hold WNS (fast)" [shift_mode_hold eco 0]]]
