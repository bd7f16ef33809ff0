# Global placement, timing driven, then scan stitching by location

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

read_db $build_dir/pdn.odb
read_timing_views
read_constraints [env_or_default SDC constraints/${design_top}_func.sdc]
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# Stop early on what would only show at sign-off
check_macros
check_supplies
check_constrained */SI

source $flow_dir/regions.tcl
if {[env_or_default DRAIN_REGION ""] ne "none"} { drain_region }
channel_blockages
global_placement -timing_driven -density [env_or_default PLACE_DENSITY 0.62] {*}[env_or_default GPL_ARGS ""]

# Chains are stitched on legal locations, and the checks read a legal placement
detailed_placement
scan_stitch
global_connect
check_supplies
check_constrained

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
write_db $build_dir/global_place.odb
