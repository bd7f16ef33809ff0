# Global routing, then repair on routed parasitics at both corners

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_report.tcl

read_db $build_dir/cts.odb
read_timing_views
set ::clock_tree_built 1
read_constraints [env_or_default SDC constraints/${design_top}_func.sdc]
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# Layer adjustments
# M2 carries the pin escapes of every cell, so it keeps half its tracks in
# reserve; the upper layers keep the platform's quarter.
set_global_routing_layer_adjustment M2 [env_or_default ADJUST_M2 0.45]
set_global_routing_layer_adjustment M3 [env_or_default ADJUST_M3 0.30]
set_global_routing_layer_adjustment M4-M7 [env_or_default ADJUST_UPPER 0.25]

# Global route with its congestion table kept for the report
proc route_globally {args} {
  tee -variable ::route_log [list global_route {*}$args]
  set total [lsearch -inline -regexp [split $::route_log \n] {^Total\s}]
  if {$total eq ""} { error "global_route printed no congestion table" }
  lappend ::route_totals $total
}

pin_access
route_globally -congestion_iterations 100 -congestion_report_file $report_dir/global_route_congestion.rpt -verbose
set congestion_lines [split $::route_log \n]
set congestion_table [lrange $congestion_lines [lsearch -regexp $congestion_lines {Final congestion report}] \
  [lsearch -regexp $congestion_lines {^Total\s}]]

# Electrical repair and timing repair on routed parasitics
# The repaired nets are routed again incrementally and every other route is
# kept. A full second pass (route_2) rerouted the repaired paths and lost
# 93 ps of the slack that the repair had reached (run record route_3).
estimate_parasitics -global_routing
repair_design -slew_margin [env_or_default SLEW_MARGIN 20] -cap_margin [env_or_default SLEW_MARGIN 20]
# GR_MAX_OVERFLOW (0 unless a revision sets it) is the overflow that the
# stage accepts at its end. When it is above 0, the incremental routes go on
# past congestion (-allow_congestion), so that the stage ends with its table.
set max_overflow [env_or_default GR_MAX_OVERFLOW 0]
if {![string is integer -strict $max_overflow] || $max_overflow < 0} { error "GR_MAX_OVERFLOW '$max_overflow' is not a count" }
set incremental_args {}
if {$max_overflow > 0} {
  set incremental_args [list -allow_congestion -congestion_report_file $report_dir/global_route_congestion_incremental.rpt]
}
global_route -start_incremental
detailed_placement
route_globally -end_incremental -verbose {*}$incremental_args

estimate_parasitics -global_routing
# GR_KEEP_BUFFERS = 1 keeps setup repair from removing buffers: in release_1
# it merged a 42-load branch into a 49-load net, whose 91 loads then read
# 0.123 ns of slew at global route and 0.378 ns once routed (limit 0.32)
set setup_args {}
if {[env_or_default GR_KEEP_BUFFERS 0]} { lappend setup_args -skip_buffer_removal }
repair_timing -setup -setup_margin [env_or_default ROUTE_SETUP_MARGIN 5] -repair_tns 100 {*}$setup_args
set hold_before [inserted_hold_buffers]
hold_cell_repair [env_or_default HOLD_MARGIN 10]
set shift_hold [shift_mode_hold global_route 1]
set hold_added [expr {[inserted_hold_buffers] - $hold_before}]
global_route -start_incremental
detailed_placement
route_globally -end_incremental -verbose -congestion_report_file $report_dir/global_route_congestion_repair.rpt {*}[lrange $incremental_args 0 0]
global_connect
write_guides $build_dir/global_route.guide

check_placement -verbose
check_supplies
check_constrained

# Overflow from the last table: total overflow is its last column
set overflow [lindex [lindex $route_totals end] end]
if {![string is integer -strict $overflow]} { error "can't read the overflow from '[lindex $route_totals end]'" }

estimate_parasitics -global_routing
report_stage global_route [concat \
  [list [format "%-28s %10d" "overflow" $overflow]] \
  [list "" "congestion after the first pass"] $congestion_table \
  [list "" "after repair" [lindex $route_totals end]] \
  [list [format "%-28s %10s ps" "shift hold WNS (fast)" $shift_hold]] \
  [list [format "%-28s %10d" "hold buffers added" $hold_added]] \
  [list [format "%-28s %10d" "hold buffers in all" [inserted_hold_buffers]]]]
if {$overflow > $max_overflow} { error "global routing left $overflow overflow (at most $max_overflow accepted)" }

write_db $build_dir/global_route.odb
