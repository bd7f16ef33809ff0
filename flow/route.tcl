# Detailed routing, then extraction for the ECO stage

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_report.tcl
set_thread_count [env_or_default ROUTE_THREADS 12]

read_db $build_dir/global_route.odb
read_timing_views
set ::clock_tree_built 1
read_constraints [env_or_default SDC constraints/${design_top}_func.sdc]
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {![grt::have_routes]} { error "global_route.odb holds no global routes" }

# A run that still has markers after this many iterations is not converging,
# and the stage stops rather than grind on.
set iterations [env_or_default ROUTE_ITERATIONS 30]
detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $iterations \
  -drc_report_iter_step 5 -verbose 1

# Router markers
set markers 0
set drc_file [open $report_dir/route_drc.rpt]
foreach line [split [read $drc_file] \n] {
  if {[string match "violation type:*" [string trim $line]]} { incr markers }
}
close $drc_file

# ASAP7 has no antenna rules, so this only confirms that none are broken
check_antennas -report_file $report_dir/route_antennas.rpt

# Unrouted nets
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}

write_db $build_dir/route.odb

# Extraction for the reports and the ECO stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {slow fast} { read_spef -corner $corner $build_dir/route.spef }

report_stage route [list \
  [format "%-28s %10d" "router DRC markers" $markers] \
  [format "%-28s %10d" "unrouted nets" $unrouted]]
# Markers left here are routed again by the ECO stage, which fails on any
# that remain
if {$unrouted > 0} { error "$unrouted nets have no wires" }
