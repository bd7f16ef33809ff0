# Fill, final database, netlist, DEF and GDS

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/stage_report.tcl

read_db $build_dir/eco.odb
read_timing_views
set ::clock_tree_built 1
read_constraints [env_or_default SDC constraints/${design_top}_func.sdc]
set_parasitics
set block [ord::get_db_block]

# The ECO's extraction still holds, since fill adds no wires
if {[file exists $build_dir/eco.spef]} {
  foreach corner {slow fast} { read_spef -corner $corner $build_dir/eco.spef }
}

# Filler cells in every row, LVT and SLVT alike, largest first
set fillers {}
foreach master_name {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} {
  if {[[ord::get_db] findMaster $master_name] eq "NULL"} { error "no filler cell $master_name" }
  lappend fillers $master_name
}
filler_placement $fillers
check_placement -verbose

# Every row full: the rows' area equals the area of the cells in them
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "rows %.1f um2, cells and fill %.1f um2" $row_area $placed_area]
if {$row_area - $placed_area > 0.01} {
  error [format "%.2f um2 of the rows is left without fill" [expr {$row_area - $placed_area}]]
}

global_connect
check_supplies

set fill_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} { incr fill_count }
}

write_db $build_dir/final.odb
write_def $build_dir/final.def

# The netlist leaves out cells without logic (taps and fill)
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v

report_stage finish [list [format "%-28s %10d" "filler cells" $fill_count]]

# GDS
# KLayout streams the DEF with the platform's layer map and merges the
# cells' layouts. Its technology file names the LEFs relative to the DEF's
# folder, so it is written beside the DEF. The SRAM macros have no layout in
# the platform and stay empty cells, which sign-off reads as black boxes.
set layout_tech $build_dir/final.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $layout_tech \
  --reference-dir $build_dir --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs
set cell_layouts [list \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design_top -rd in_def=$build_dir/final.def \
  -rd in_files=[join $cell_layouts] -rd seal_file= -rd out_file=$build_dir/final.gds \
  -rd tech_file=$layout_tech -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
if {![file exists $build_dir/final.gds]} { error "KLayout wrote no GDS" }
