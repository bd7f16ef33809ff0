# Clock insertion and skew of clk and axi_clk at each corner, against limits

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/clock_tree.tcl

set database [env_or_default CLOCK_DB $build_dir/final.odb]
if {![file exists $database]} {
  puts "MISS input: $database does not exist"
  exit 1
}
read_db $database
read_timing_views
set ::clock_tree_built 1
read_constraints [env_or_default SDC constraints/${design_top}_func.sdc]
set_parasitics

# Parasitics extracted from the database read, unless a SPEF is named. A
# database without wires, such as the tree stage's, is estimated instead.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set spef [env_or_default CLOCK_SPEF ""]
if {$spef ne ""} {
  foreach corner {slow fast} { read_spef -corner $corner $spef }
} elseif {$routed} {
  # The timer sees extracted wires only once they are read back as SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # one file a report, since the bad cases run beside the report itself
  set extracted $build_dir/[env_or_default CLOCK_REPORT_NAME clock_report].spef
  write_spef $extracted
  foreach corner {slow fast} { read_spef -corner $corner $extracted }
  set spef "extracted from $database"
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set spef "estimated from the placement of $database"
}

# Limits (ps)
# Skew is the spread of insertion over a clock's registers. The SRAM clock
# pins are left out of it, because the tree stage sets each of them from the
# slack of the macro's own paths, and are listed on their own below. The crossing
# limit holds the two trees' mean insertion at the registers that pass data
# between them, whose difference adds to the 20 ps that the constraints
# allow between the two pins.
set skew_limit [env_or_default CLOCK_SKEW_LIMIT 60]
set insertion_limit [env_or_default CLOCK_INSERTION_LIMIT 400]
set crossing_limit [env_or_default CLOCK_CROSSING_LIMIT 15]
set misses 0
proc miss {key text} {
  puts "MISS $key: $text"
  incr ::misses
}

set block [ord::get_db_block]

# Registers that the tree stage delays on purpose (USEFUL_SKEW_REGISTERS)
# are left out of skew, insertion and the crossing means, and are listed on
# their own below.
set skew_patterns {}
if {[env_or_default USEFUL_SKEW_BUFFERS 0] > 0} {
  set skew_patterns [env_or_default USEFUL_SKEW_REGISTERS ""]
}
proc skewed_register {name} {
  foreach pattern $::skew_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# Annotation
# A net with loads and no parasitics would be timed without its wire, as
# every net was in the reports of route_4 and signoff_2. Only input ports
# that nothing reads may go without.
if {$routed || [env_or_default CLOCK_SPEF ""] ne ""} {
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set port [$block findBTerm $name]
    if {$port ne "NULL" && [$port getNet] ne "NULL" && ![llength [[$port getNet] getITerms]]} continue
    lappend bare $name
  }
  if {[llength $bare]} {
    miss parasitics "[llength $bare] drivers have no parasitics, such as [lrange $bare 0 4]"
  }
}

set latencies [::clock_arrival::latencies]
set crossing [dict create]
dict for {clock registers} [crossing_registers] {
  dict set crossing $clock [lmap register $registers {
    if {[skewed_register $register]} continue
    set register
  }]
}
set lines [list "parasitics: $spef" \
  "limits: skew $skew_limit ps, insertion $insertion_limit ps, crossing $crossing_limit ps" "" \
  [format "%-8s %-5s %9s %9s %9s %9s %10s %9s" clock corner registers min mean max skew crossing]]
foreach clock {clk axi_clk} {
  if {![dict exists $latencies $clock]} {
    miss $clock "no register has a propagated latency"
    continue
  }
  foreach corner {slow fast} {
    set values {}
    dict for {pin corners} [dict get $latencies $clock] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {[[$inst getMaster] isBlock]} continue
      if {[skewed_register [$inst getName]]} continue
      lappend values [sta::time_sta_ui [dict get $corners $corner]]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    set crossing_mean [mean_insertion $latencies $clock [dict get $crossing $clock] $corner]
    set crossing_insertion($clock,$corner) $crossing_mean
    set balanced_mean($clock,$corner) $mean
    lappend lines [format "%-8s %-5s %9d %9.1f %9.1f %9.1f %10.1f %9.1f" \
      $clock $corner [llength $values] $low $mean $high $skew $crossing_mean]
    if {$skew > $skew_limit} { miss skew "$clock at $corner: [format %.1f $skew] ps over $skew_limit" }
    if {$high > $insertion_limit} { miss insertion "$clock at $corner: [format %.1f $high] ps over $insertion_limit" }
  }
}

# The two trees at their crossing registers
lappend lines ""
foreach corner {slow fast} {
  if {![info exists crossing_insertion(clk,$corner)] || ![info exists crossing_insertion(axi_clk,$corner)]} continue
  set difference [expr {$crossing_insertion(clk,$corner) - $crossing_insertion(axi_clk,$corner)}]
  lappend lines [format "crossing registers at %-5s clk - axi_clk %7.1f ps ([llength [dict get $crossing clk]] and [llength [dict get $crossing axi_clk]] registers)" $corner $difference]
  if {abs($difference) > $crossing_limit} {
    miss crossing "at $corner the trees differ by [format %.1f $difference] ps at their crossing registers, over $crossing_limit"
  }
}

# Registers with useful skew, against the mean of the balanced ones
if {[llength $skew_patterns]} { lappend lines "" }
foreach pattern $skew_patterns {
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} { lappend registers [$inst getName] }
  }
  if {![llength $registers]} {
    miss skewed "no register matches $pattern"
    continue
  }
  set line [format "useful skew %-36s %4d registers" $pattern [llength $registers]]
  foreach corner {slow fast} {
    set mean [mean_insertion $latencies clk $registers $corner]
    append line [format ", %s %.1f ps (%+.1f)" $corner $mean [expr {$mean - $balanced_mean(clk,$corner)}]]
  }
  lappend lines $line
}

# SRAM clock pins
lappend lines ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins [$inst getName]/clk]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk]} {
    miss macros "[$inst getName]/clk has no clk latency"
    continue
  }
  lappend lines [format "%-52s slow %6.1f fast %6.1f ps" [$inst getName] \
    [sta::time_sta_ui [dict get $arrivals clk slow]] [sta::time_sta_ui [dict get $arrivals clk fast]]]
}

set report [open $report_dir/[env_or_default CLOCK_REPORT_NAME clock_report].rpt w]
foreach line $lines {
  puts $line
  puts $report $line
}
puts $report "misses: $misses"
close $report
if {$misses} {
  puts "clock report: $misses misses"
  exit 1
}
puts "clock report: every clock within its limits"
