# Cells and area by design unit, from the mapped netlist before flattening
#
# Sourced by synth.tcl. On its own, yosys -c flow/report_units.tcl reads the
# hierarchical netlist that synthesis left in SYNTH_OUTPUT.

package require json

if {![info exists stat_args]} {
  yosys -import
  set flow_dir [file dirname [file normalize [info script]]]
  cd [file dirname $flow_dir]
  source $flow_dir/synth_settings.tcl
  set output_dir [expr {[info exists ::env(SYNTH_OUTPUT)] ? $::env(SYNTH_OUTPUT) : "build/flow/synth"}]
  set scratch_dir [expr {[info exists ::env(SYNTH_SCRATCH)] ? $::env(SYNTH_SCRATCH) : "build/synth"}]
  set stat_args {}
  foreach lib [concat [glob $scratch_dir/lib/*.lib] $flop_lib $macro_libs] {
    read_liberty -lib $lib
    lappend stat_args -liberty $lib
  }
  read_verilog $output_dir/${design_top}_hier.v
  hierarchy -check -top $design_top
}

tee -q -o $output_dir/synth_units.json stat -json -hierarchy {*}$stat_args
set channel [open $output_dir/synth_units.json]
set modules [dict get [json::json2dict [read $channel]] modules]
close $channel

# Logic counts exclude the macros; the table's last columns give them apart.
proc unit_row {name counts} {
  upvar macro_cells macro_cells
  set cells 0
  set area 0.0
  set flops 0
  set macros 0
  set macro_area 0.0
  dict for {type figures} $counts {
    set count [dict get $figures count]
    set type_area [dict get $figures area]
    if {$type in $macro_cells} {
      incr macros $count
      set macro_area [expr {$macro_area + $type_area}]
      continue
    }
    incr cells $count
    set area [expr {$area + $type_area}]
    if {[string match DFF* $type]} { incr flops $count }
  }
  return [list $name $cells $flops $area $macros $macro_area]
}

proc local_counts {counts} {
  dict map {type figures} $counts {
    dict create count [dict get $figures local_count] area [dict get $figures local_area]
  }
}

set rows {}
dict for {module figures} $modules {
  set module [string trimleft $module \\]
  set counts [dict get $figures num_cells_by_type]
  if {$module eq $design_top} {
    set own [unit_row "$design_top (own logic)" [local_counts $counts]]
    set total [unit_row total $counts]
  } elseif {[string match $unit_pattern $module]} {
    # Elaborated names carry the instance path after the module name.
    lassign [split $module $] name path
    set path [join [lrange [split $path .] 1 end] .]
    set depth [llength [lrange [split $path .] 1 end]]
    lappend rows [unit_row "[string repeat {  } $depth]$path ($name)" $counts]
  }
}

# Nested units are counted in their parent too, so rows add up to more than the total.
set report [open $output_dir/synth_units.rpt w]
set format "%-58s %8s %7s %11s %7s %11s"
puts $report [format $format unit cells flops "area um2" macros "macro um2"]
set rows [lsort -index 0 -command {apply {{a b} {string compare [string trimleft $a] [string trimleft $b]}}} $rows]
foreach row [concat [list $own] $rows [list $total]] {
  lassign $row name cells flops area macros macro_area
  puts $report [format $format $name $cells $flops [format %.1f $area] $macros [format %.1f $macro_area]]
}
close $report
log [exec cat $output_dir/synth_units.rpt]
