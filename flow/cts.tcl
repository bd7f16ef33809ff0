# Clock trees for clk and axi_clk, then repair at both corners

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/clock_tree.tcl

read_db $build_dir/place.odb
read_timing_views
set sdc [env_or_default SDC constraints/${design_top}_func.sdc]
read_constraints $sdc
set_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# The platform's clock wire estimate is a thin-layer average, about 2.5 times
# the resistance of the M5 that the trunks use, so the tree is sized on M5.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# before the registers that they talk to. They are taken off here and hung
# on the register tree once it stands.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend macro_clock_pins $iterm [$iterm getNet]
  $iterm disconnect
}

source $flow_dir/scan_enable.tcl
scan_enable_tree

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Sparse leaves
# The tree builder clusters sinks only on its larger trees, so axi_clk and
# the smaller gated branches end in buffers that drive registers spread over
# 50 um and more, with slow edges at the far ones. Such a leaf is cut in
# halves along its longer side until each group is compact, and each group
# gets a buffer of its own at its centre.
set leaf_span [env_or_default CLOCK_LEAF_SPAN 30.0]
set leaf_sinks 12
proc sink_span {sinks} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc sink_groups {sinks} {
  lassign [sink_span $sinks] width height
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $::leaf_sinks && $width + $height <= $::leaf_span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [sink_groups [lrange $sorted 0 $half-1]] [sink_groups [lrange $sorted $half end]]
}

proc split_sparse_leaves {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_master [[$driver getInst] getMaster]
    if {![string match CLKBUF* [[$driver getInst] getName]] && ![string match clkbuf* [[$driver getInst] getName]]
        && ![string match ICG* [$driver_master getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] || [string match ICG* [$master getName]]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list [$iterm getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    if {[llength $sinks] < 2} continue
    lassign [sink_span $sinks] width height
    if {$width + $height <= $::leaf_span} continue
    foreach group [sink_groups $sinks] {
      set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
      set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
      set pins [get_pins [lmap sink $group { string map {\\ {}} [lindex $sink 0] }]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$net getName] -load_pins $pins \
        -location [list $x $y] -buffer_name clkleaf_$split -net_name clkleaf_net_$split
      incr split
    }
  }
  puts "clock leaves: $split buffers added on sparse leaf nets"
}
split_sparse_leaves

# Leaf nets of a clock: nets behind the port, through buffers and inverters
# but not through the clock gates, that reach a register
proc clock_leaf_drivers {port} {
  set leaves {}
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set driver [$net getFirstOutput]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && ![string match ICG* [[$inst getMaster] getName]]} {
        incr registers
      } elseif {[is_repeater $inst]} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
    if {$registers && $driver ne "NULL"} { lappend leaves $driver }
  }
  return $leaves
}

# SRAM clock pins on the register tree
# Each macro's clock pin loads a leaf as much as two registers' worth of
# wire, so it gets a leaf buffer of its own, fed from the net that feeds the
# nearest register leaf. It then sits at the registers' depth in the tree.
set leaves [clock_leaf_drivers clk]
set sram_leaf 0
foreach {iterm net} $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 1e18
  foreach driver $leaves {
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set feed [[input_iterm [$best getInst]] getNet]
  $iterm connect $feed
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$feed getName] \
    -load_pins [get_pins [[$iterm getInst] getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_$sram_leaf -net_name sram_clock_net_$sram_leaf
  puts [format "%s/clk fed from %s, beside %s" [[$iterm getInst] getName] [$feed getName] [[$best getInst] getName]]
  incr sram_leaf
}

# Buffers in front of a branch's root pin until the mean insertion of its
# registers at the slow corner is within half a buffer of the target. The
# target is the mean of other registers, so it is measured afresh each step.
set balance_buffer BUFx4_ASAP7_75t_L
set balance_report [open $report_dir/cts_balance.rpt w]
proc delay_branch {label clock registers target_clock target_registers root_pin} {
  set buffer_delay 20.0
  for {set step 0} {$step <= 30} {incr step} {
    set latencies [::clock_arrival::latencies]
    foreach corner {slow fast} {
      set own($corner) [mean_insertion $latencies $clock $registers $corner]
      set target($corner) [mean_insertion $latencies $target_clock $target_registers $corner]
    }
    set line [format "%-22s step %2d: slow %6.1f against %6.1f, fast %6.1f against %6.1f ps" \
      $label $step $own(slow) $target(slow) $own(fast) $target(fast)]
    puts $line
    puts $::balance_report $line
    set difference [expr {$target(slow) - $own(slow)}]
    if {$step > 0} { set buffer_delay [expr {max(abs($last_difference - $difference), 1.0)}] }
    if {$difference <= $buffer_delay / 2} return
    set last_difference $difference
    set net [sta::get_full_name [get_nets -of_objects $root_pin]]
    insert_buffer -buffer_cell $::balance_buffer -net $net -load_pins $root_pin \
      -buffer_name ${label}_delay_$step -net_name ${label}_delay_net_$step
    estimate_parasitics -placement
  }
  error "$label: still [format %.1f $difference] ps early after $step buffers"
}

# Gated branches
# The tree builder hangs each clock gate high in the tree, so the gated
# registers are clocked well ahead of the rest. Each gate gets buffers in
# front of it until its registers meet the ungated ones.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
if {[llength $gates] != 3} { error "expected 3 clock gates, found [llength $gates]" }
set ungated [clock_sinks [[$block findBTerm clk] getNet]]
foreach gate $gates {
  set label [string map {. _} [$gate getName]]
  delay_branch $label clk [clock_sinks [[$gate findITerm GCLK] getNet]] clk $ungated \
    [get_pins [$gate getName]/CLK]
}

# Insertion at the crossing registers
# clk and axi_clk are timed together, so the registers that pass data
# between them see the difference of the two trees as skew. The axi_clk tree
# is much smaller and gets buffers at its root until the two match.
set crossing [crossing_registers]
puts "crossing registers: [llength [dict get $crossing clk]] on clk, [llength [dict get $crossing axi_clk]] on axi_clk"
if {![llength [dict get $crossing clk]] || ![llength [dict get $crossing axi_clk]]} {
  error "no registers cross between clk and axi_clk"
}
set axi_root [lindex [get_pins -of_objects [get_nets axi_clk] -filter "direction == input"] 0]
delay_branch axi_clk_root axi_clk [dict get $crossing axi_clk] clk [dict get $crossing clk] $axi_root

# SRAM clock pins ahead of the registers
# A macro's read data leaves 240 ps after its clock and must reach the S3
# registers in the same cycle, while its inputs come from registers with
# slack to spare. In the first routed run (run record route_1) the pending
# macros were clocked up to 73 ps after the registers that capture their
# data, and those paths were the worst of the design. Each macro's leaf
# buffer therefore moves up the tree, one buffer level at a time, until its
# clock pin leads the mean register insertion at the slow corner by
# SRAM_CLOCK_LEAD ps or the root is reached.
set latencies [::clock_arrival::latencies]
set register_mean [mean_insertion $latencies clk $ungated slow]
set sram_lead [env_or_default SRAM_CLOCK_LEAD 20.0]
proc sram_arrival {inst_name} {
  # a timing update first, since at_vertex reads arrivals as they stand
  sta::worst_slack_cmd max
  set pin [get_pins $inst_name/clk]
  sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
}
foreach {iterm net} $macro_clock_pins {
  set name [[$iterm getInst] getName]
  set driver [[$iterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "no clock buffer in front of $name"
  }
  set buffer [$driver getInst]
  set before [sram_arrival $name]
  set moves 0
  while {[sram_arrival $name] > $register_mean - $sram_lead && $moves < 4} {
    set buffer_input [input_iterm $buffer]
    set driver [[$buffer_input getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_inst [$driver getInst]
    if {![string match BUF* [[$driver_inst getMaster] getName]]} break
    set upper [[input_iterm $driver_inst] getNet]
    $buffer_input disconnect
    $buffer_input connect $upper
    estimate_parasitics -placement
    incr moves
  }
  set line [format "%-52s slow %6.1f, after %d moves %6.1f, against %6.1f ps" $name $before $moves \
    [sram_arrival $name] $register_mean]
  puts $line
  puts $balance_report $line
}
close $balance_report

# Useful skew at the drain-group registers
# In a free placement the drain bits spread along the pending-table channels,
# and the group select into core.liveness.group_bits misses by about 90 ps
# with ideal clocks (run record placement_3), while the S4 logic that these
# registers feed has slack to spare. Their clock is delayed by a chain of
# USEFUL_SKEW_BUFFERS buffers on each leaf net that feeds them, built here
# ahead of timing repair, which then sees the skew.
set skew_pattern [env_or_default USEFUL_SKEW_REGISTERS core.liveness.group_bits*]
set skew_buffers [env_or_default USEFUL_SKEW_BUFFERS 0]
if {$skew_buffers > 0} {
  set by_net [dict create]
  foreach inst [$block getInsts] {
    if {![string match $skew_pattern [$inst getName]]} continue
    dict lappend by_net [[[$inst findITerm CLK] getNet] getName] "[$inst getName]/CLK"
  }
  if {![dict size $by_net]} { error "no register matches $skew_pattern" }
  set chain 0
  dict for {net pins} $by_net {
    set load_pins {}
    foreach pin $pins { lappend load_pins {*}[get_pins $pin] }
    if {[llength $load_pins] != [llength $pins]} { error "useful skew: pins of $net not found" }
    for {set step 0} {$step < $skew_buffers} {incr step} {
      set feed [sta::get_full_name [get_nets -of_objects [lindex $load_pins 0]]]
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $feed -load_pins $load_pins \
        -buffer_name skew_${chain}_$step -net_name skew_net_${chain}_$step
    }
    incr chain
  }
  estimate_parasitics -placement
  set latencies [::clock_arrival::latencies]
  set skewed {}
  foreach inst [$block getInsts] {
    if {[string match $skew_pattern [$inst getName]]} { lappend skewed [$inst getName] }
  }
  set line [format "useful skew: %d leaf nets, %d buffers each; %s at %.1f ps against %.1f ps at the slow corner" \
    $chain $skew_buffers $skew_pattern [mean_insertion $latencies clk $skewed slow] $register_mean]
  puts $line
}

# Timing with the built tree
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_latency -digits 1

detailed_placement
estimate_parasitics -placement

# Repair at both corners
repair_design
repair_timing -setup -repair_tns 100 -max_passes [env_or_default REPAIR_PASSES 10]
repair_timing -hold -hold_margin [env_or_default HOLD_MARGIN 10]
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
check_supplies
check_constrained

estimate_parasitics -placement
report_stage cts
report_clock_skew -setup -digits 1 > $report_dir/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/cts_skew.rpt
report_clock_latency -digits 1 >> $report_dir/cts_skew.rpt

write_db $build_dir/cts.odb
