# Clock trees for clk and axi_clk, then repair at both corners

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl
source $flow_dir/stage_report.tcl
source $flow_dir/clock_tree.tcl
source $flow_dir/scan_order.tcl
source $flow_dir/hold_classes.tcl
source $flow_dir/clock_gates.tcl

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

lassign [clone_clock_gates [env_or_default GATE_CLUSTER_SIZE 16] [env_or_default GATE_CLUSTER_DIAMETER 20]] gate_clones gate_lines
set gate_report [open $report_dir/cts_gates.rpt w]
foreach line $gate_lines { puts $gate_report $line }
puts $gate_report "clock gate copies added: $gate_clones, gates now [llength [clock_gates]]"
close $gate_report
puts "clock gate copies added: $gate_clones, gates now [llength [clock_gates]]"

# The scan enable tree is built after the copies, so that their test enables
# are among its loads. Hung on the original gate's leaf of the tree, a
# group's copies stretched that net over up to 100 um, and after routing 56
# test enables of copies read up to 612 ps of slew against 320 (run record
# gating_1).
source $flow_dir/scan_enable.tcl
scan_enable_tree

set stand_ins [place_stand_ins DFFHQNx1_ASAP7_75t_L [env_or_default GATE_STAND_INS 4]]

# Register tree
# The builder's own choice of clusters (30 sinks over up to 50 um, route_2)
# left leaves whose far registers were clocked 40 ps after the near ones, so
# the leaf clusters are set here: at most CTS_CLUSTER_SIZE registers within
# CTS_CLUSTER_DIAMETER um, and every leaf at the same depth.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size [env_or_default CTS_CLUSTER_SIZE 16] \
  -sink_clustering_max_diameter [env_or_default CTS_CLUSTER_DIAMETER 20] -balance_levels \
  -repair_clock_nets -dont_use_dummy_load

lassign [hang_clock_gates $stand_ins] gates_hung leaves_removed
puts "clock gates on register leaves: $gates_hung, leaf buffers left without loads and removed: $leaves_removed"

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

# Leaf split
# After the move below, gating_2's tree stage still left one axi_clk leaf
# whose registers spanned 57 um (two of them at x 87 um, the rest at x 30),
# and those two clock pins read 82 ps of slew at SS against 60 (run record
# gating_1). A leaf whose registers span more than LEAF_SPLIT_SPAN um (half
# the perimeter of their box) is cut at the widest gap along its longer side,
# and the smaller part gets a copy of the leaf buffer, fed from the same net,
# so that it stays at the same depth of the tree. The parts are cut again
# until each spans less.
proc split_far_leaves {port span dbu} {
  set block [ord::get_db_block]
  set split 0
  set queue [clock_leaf_drivers $port]
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set buffer [$driver getInst]
    if {![is_repeater $buffer]} continue
    set sinks {}
    foreach iterm [[$driver getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 2} continue
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set width_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {($width_x + $width_y) <= $span * $dbu} continue
    set axis [expr {$width_x >= $width_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut 1
    set widest -1
    for {set i 1} {$i < [llength $sorted]} {incr i} {
      set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set cut $i
      }
    }
    set low [lrange $sorted 0 [expr {$cut - 1}]]
    set high [lrange $sorted $cut end]
    set far [expr {[llength $low] < [llength $high] ? $low : $high}]
    set name [$buffer getName]_split_$split
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [input_iterm $copy] connect [[input_iterm $buffer] getNet]
    [output_iterm $copy] connect $net
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $far {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $far]}]
    set centre_y [expr {$sum_y / [llength $far]}]
    set nearest NULL
    set nearest_distance 1e18
    foreach sink $far {
      lassign $sink iterm x y
      set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      if {$d < $nearest_distance} {
        set nearest [$iterm getInst]
        set nearest_distance $d
      }
    }
    lassign [$nearest getLocation] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    puts [format "leaf %s split: %d of %d registers over %.1f um onto %s" [[$driver getNet] getName] \
      [llength $far] [llength $sinks] [expr {double($width_x + $width_y) / $dbu}] $name]
    lappend queue $driver [output_iterm $copy]
    incr split
  }
  return $split
}
set split_span [env_or_default LEAF_SPLIT_SPAN 0]
if {$split_span > 0} {
  set split 0
  foreach port {clk axi_clk} {
    incr split [split_far_leaves $port $split_span $dbu]
  }
  global_connect
  puts "leaf buffers split: $split"
}

# Leaf buffers far from their registers
# In final_route_3 the tree builder left an axi_clk leaf buffer 50 um from
# six of its seven registers, beyond the ring macros, and their clock pins
# reached 84.5 ps of slew at TT against 60. A leaf buffer farther than
# LEAF_DRIVER_DISTANCE um from the centre of its registers goes onto the
# register nearest that centre, and detailed placement below legalizes it.
set leaf_distance [env_or_default LEAF_DRIVER_DISTANCE 0]
if {$leaf_distance > 0} {
  set moved 0
  foreach port {clk axi_clk} {
    foreach driver [clock_leaf_drivers $port] {
      set buffer [$driver getInst]
      if {![is_repeater $buffer]} continue
      set sinks {}
      foreach iterm [[$driver getNet] getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set centre_x [expr {$sum_x / [llength $sinks]}]
      set centre_y [expr {$sum_y / [llength $sinks]}]
      lassign [$driver getAvgXY] found x y
      set distance [expr {(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}]
      if {$distance <= $leaf_distance} continue
      set nearest NULL
      set nearest_distance 1e18
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$d < $nearest_distance} {
          set nearest [$iterm getInst]
          set nearest_distance $d
        }
      }
      lassign [$nearest getLocation] x y
      $buffer setLocation $x $y
      puts [format "leaf buffer %s moved %.1f um, onto %s" [$buffer getName] $distance [$nearest getName]]
      incr moved
    }
  }
  puts "leaf buffers moved: $moved"
}

# SRAM clock pins on the register tree
# Each macro's clock pin loads a leaf as much as two registers' worth of
# wire, so it gets a leaf buffer of its own, fed from a net that feeds
# register leaves, and it then sits at the registers' depth in the tree.
# The feed is the one with a pin nearest the macro's clock pin, once the
# leaf buffers have been split and moved above. Chosen by the nearest leaf
# buffer as the tree builder had placed it, the feed of the final
# revision's release_4 tree then ran from (78, 35) to three macros at up to
# (123, 200) um, after the leaf moves, and the 170 registers below that net
# came 28 ps later at SS than without those branches (run record gating_3).
proc feed_nets {} {
  set feeds [dict create]
  foreach driver [clock_leaf_drivers clk] {
    set feed [[input_iterm [$driver getInst]] getNet]
    if {$feed ne "NULL"} { dict set feeds [$feed getName] $feed }
  }
  return [dict values $feeds]
}
set feeds [feed_nets]
set sram_leaf 0
foreach {iterm net} $macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best NULL
  set best_distance 1e18
  foreach feed $feeds {
    foreach pin [$feed getITerms] {
      lassign [$pin getAvgXY] found px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best_distance} {
        set best $feed
        set best_distance $distance
      }
    }
  }
  $iterm connect $best
  insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -net [$best getName] \
    -load_pins [get_pins [[$iterm getInst] getName]/clk] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name sram_clock_$sram_leaf -net_name sram_clock_net_$sram_leaf
  puts [format "%s/clk fed from %s, %.1f um from its nearest pin" [[$iterm getInst] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
  incr sram_leaf
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf trim
# The builder balances levels, not arrivals: in route_4 one leaf's registers
# were clocked 50 ps after another's at the slow corner, and the early ones
# captured the drain-group select. Each leaf net of the ungated registers
# whose registers are clocked more than CLOCK_TRIM_WINDOW ps before the
# latest leaf gets a buffer in front of its register pins, step by step,
# with the estimate renewed after each step. The latest leaf of the first
# step stays the target, because a buffer can overshoot and a moving target
# would ratchet every leaf up. The gated branches are matched to the trimmed
# registers afterwards, as whole branches: trimming their leaves too left
# the settings registers 60 ps after the queue registers that they feed.
proc register_nets {clock registers} {
  set by_net [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    if {![dict exists $registers [[$iterm getInst] getName]]} continue
    dict lappend by_net [[$iterm getNet] getName] [list [sta::get_full_name $pin] [sta::time_sta_ui [dict get $corners slow]]]
  }
  return $by_net
}
# A trim buffer drives a whole leaf, and a gate's leaf holds up to 32
# registers over 40 um: with BUFx4 in front of those, gating_1 read up to
# 115 ps of clock-pin slew at SS and 903 pins over 60 ps at TT. The buffer
# is sized for its registers.
proc trim_buffer {loads} {
  if {$loads <= 12} { return BUFx4_ASAP7_75t_L }
  if {$loads <= 24} { return BUFx8_ASAP7_75t_L }
  return BUFx12_ASAP7_75t_L
}
proc trim_leaves {clock registers window} {
  set wanted [dict create]
  foreach register $registers { dict set wanted $register 1 }
  set trimmed 0
  set ahead 0
  for {set step 0} {$step < 6} {incr step} {
    # the port budgets follow the mean arrival, which each step moves
    read_constraints $::sdc
    estimate_parasitics -placement
    set means [dict create]
    dict for {net sinks} [register_nets $clock $wanted] {
      set sum 0.0
      foreach sink $sinks { set sum [expr {$sum + [lindex $sink 1]}] }
      dict set means $net [list [expr {$sum / [llength $sinks]}] $sinks]
    }
    set latest -1e9
    set earliest 1e9
    dict for {net entry} $means {
      set latest [expr {max($latest, [lindex $entry 0])}]
      set earliest [expr {min($earliest, [lindex $entry 0])}]
    }
    if {$step == 0} {
      set target $latest
      set front_gates [gates_to_trim_in_front $means $target]
    }
    set early {}
    dict for {net entry} $means {
      if {$target - [lindex $entry 0] > $window} { lappend early $net }
    }
    set line [format "leaf trim step %d: %d nets, means %.1f to %.1f ps, %d more than %s ps before %.1f" \
      $step [dict size $means] $earliest $latest [llength $early] $window $target]
    puts $line
    puts $::balance_report $line
    if {![llength $early]} break
    foreach net $early {
      set pins {}
      foreach sink [lindex [dict get $means $net] 1] { lappend pins {*}[get_pins [lindex $sink 0]] }
      set driver [[[ord::get_db_block] findNet $net] getFirstOutput]
      set gate [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
      if {$gate ne "NULL" && [dict exists $front_gates [$gate getName]]} {
        set pins [get_pins [$gate getName]/CLK]
        set net [sta::get_full_name [get_nets -of_objects $pins]]
        incr ahead
      }
      insert_buffer -buffer_cell [trim_buffer [llength $pins]] -net $net -load_pins $pins \
        -buffer_name leaf_trim_$trimmed -net_name leaf_trim_net_$trimmed
      incr trimmed
    }
    estimate_parasitics -placement
  }
  puts $::balance_report "leaf trim: $trimmed buffers, $ahead of them in front of [dict size $front_gates] clock gates"
}

# A trim buffer behind a clock gate toggles only while the gate is open,
# but it also clocks the gate's registers later than the gate, which takes
# the difference from the gate's enable. The trim also raises the
# registers' mean arrival, from which the port budgets count, by about the
# distance from today's mean to the target, so an enable from a port loses
# that as well. A gate whose enable would keep less than GATE_ENABLE_MARGIN
# ps of setup slack at the slow corner gets its trim buffers in front of it.
proc gates_to_trim_in_front {means target} {
  set sum 0.0
  set count 0
  dict for {net entry} $means {
    set sum [expr {$sum + [lindex $entry 0] * [llength [lindex $entry 1]]}]
    incr count [llength [lindex $entry 1]]
  }
  set rise [expr {$target - $sum / $count}]
  set margin [env_or_default GATE_ENABLE_MARGIN 30]
  set front [dict create]
  foreach gate [clock_gates] {
    set paths [find_timing_paths -to [get_pins [$gate getName]/ENA] -scenes slow -path_delay max]
    if {![llength $paths]} { error "no timing path ends at [$gate getName]/ENA" }
    set slack [get_property [lindex $paths 0] slack]
    if {$slack - $rise < $margin} { dict set front [$gate getName] [format %.1f $slack] }
  }
  puts [format "leaf trim: mean arrival to rise %.1f ps, %d clock gates trimmed in front" $rise [dict size $front]]
  return $front
}
# The port budgets count from the registers' mean clock arrival, which the
# constraints read once the tree stands.
set ::clock_tree_built 1
read_constraints $sdc
estimate_parasitics -placement

# Gate split by slew
# With the macros on near feeds the base's trim target fell from 362.5 to
# 343.7 ps, and the leaves of nine ICGx5 copies with 25 to 32 registers were
# no longer trimmed behind their gates; eight of them then drove their
# clock pins at up to 81 ps of slew at SS (run record gating_4). A gate
# whose registers' clock pins read more than GATE_SPLIT_SLEW ps at the slow
# corner is cut in two at the widest gap along the longer side of its
# registers' box, and the smaller part gets a copy of the gate, on the same
# clock, enable and test enable, at the register nearest that part's centre.
proc split_slow_gates {limit} {
  set block [ord::get_db_block]
  set split 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set cut 0
    foreach gate [clock_gates] {
      set sinks {}
      set worst 0.0
      foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $iterm $x $y]
        set pin [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
      if {$worst <= $limit || [llength $sinks] < 2} continue
      set xs [lmap sink $sinks { lindex $sink 1 }]
      set ys [lmap sink $sinks { lindex $sink 2 }]
      set width_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set width_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      set axis [expr {$width_x >= $width_y ? 1 : 2}]
      set sorted [lsort -integer -index $axis $sinks]
      set at [expr {[llength $sorted] / 2}]
      set widest -1
      set quarter [expr {max(1, [llength $sorted] / 4)}]
      for {set i $quarter} {$i <= [llength $sorted] - $quarter} {incr i} {
        set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
          set widest $gap
          set at $i
        }
      }
      set low [lrange $sorted 0 [expr {$at - 1}]]
      set high [lrange $sorted $at end]
      set part [expr {[llength $low] < [llength $high] ? $low : $high}]
      set name [$gate getName]_split_$split
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      set net [odb::dbNet_create $block ${name}_gclk]
      $net setSigType CLOCK
      foreach pin {ENA SE CLK} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      [$copy findITerm GCLK] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $part {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set centre_x [expr {$sum_x / [llength $part]}]
      set centre_y [expr {$sum_y / [llength $part]}]
      set nearest NULL
      set nearest_distance 1e18
      foreach sink $part {
        lassign $sink iterm x y
        set d [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$d < $nearest_distance} {
          set nearest [$iterm getInst]
          set nearest_distance $d
        }
      }
      lassign [$nearest getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      puts [format "gate %s split: %d of %d registers, %.1f ps at slow, onto %s" [$gate getName] \
        [llength $part] [llength $sinks] $worst $name]
      incr split
      incr cut
    }
    if {!$cut} break
    global_connect
    estimate_parasitics -placement
  }
  return $split
}
set gate_split_slew [env_or_default GATE_SPLIT_SLEW 0]
if {$gate_split_slew > 0} {
  puts "clock gates split by slew: [split_slow_gates $gate_split_slew]"
}
set ungated [clock_sinks [[$block findBTerm clk] getNet]]
set gated {}
foreach gate [clock_gates] {
  lappend gated {*}[clock_sinks [[$gate findITerm GCLK] getNet]]
}
puts "clk registers: [llength $ungated] ungated, [llength $gated] behind [llength [clock_gates]] clock gates"
trim_leaves clk [concat $ungated $gated] [env_or_default CLOCK_TRIM_WINDOW 12]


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
close $balance_report

# Useful skew
# In a free placement the drain bits spread along the pending-table channels,
# and the group select into core.liveness.group_bits misses by about 90 ps
# with ideal clocks (run record placement_3), while the S4 logic that these
# registers feed has slack to spare. USEFUL_SKEW_REGISTERS lists the name
# patterns of such registers, and each leaf net that feeds them gets a chain
# of USEFUL_SKEW_BUFFERS buffers in front of their clock pins, built here
# ahead of timing repair, which then sees the skew.
set skew_patterns [env_or_default USEFUL_SKEW_REGISTERS core.liveness.group_bits*]
set skew_buffers [env_or_default USEFUL_SKEW_BUFFERS 0]
proc skewed_register {name} {
  foreach pattern $::skew_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
if {$skew_buffers > 0} {
  set by_net [dict create]
  foreach inst [$block getInsts] {
    if {![skewed_register [$inst getName]]} continue
    dict lappend by_net [[[$inst findITerm CLK] getNet] getName] "[$inst getName]/CLK"
  }
  if {![dict size $by_net]} { error "no register matches $skew_patterns" }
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
  foreach pattern $skew_patterns {
    set skewed {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} { lappend skewed [$inst getName] }
    }
    if {![llength $skewed]} { error "no register matches $pattern" }
    set line [format "useful skew: %d buffers a leaf; %d registers %s at %.1f ps against %.1f ps at the slow corner" \
      $skew_buffers [llength $skewed] $pattern [mean_insertion $latencies clk $skewed slow] \
      [mean_insertion $latencies clk $ungated slow]]
    puts $line
  }
}

# Chains by clock leaf
# Neighbours in a chain stitched at global placement sat on different
# leaves, and their scan paths took most of the hold buffers of release_2
# (3,459 of the final revision's 7,345 chains ended on SI pins). The chains
# are stitched again now that the leaves are known (flow/scan.tcl).
if {[env_or_default SCAN_ORDER_BY_LEAF 1]} {
  lassign [scan_restitch] same links
  set scan_links [format "%-28s %10s" "scan links in one leaf" "$same of $links"]
} else {
  set scan_links [format "%-28s %10s" "scan links in one leaf" "not restitched"]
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
# Slew and capacitance are repaired with a margin, and setup with a margin
# of SETUP_MARGIN ps, because routed wires come out longer than the
# estimate (run record route_3).
set slew_margin [env_or_default SLEW_MARGIN 20]
set setup_margin [env_or_default SETUP_MARGIN 15]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# SRAM clock moves
proc sram_arrival {inst_name} {
  # a timing update first, since at_vertex reads arrivals as they stand
  sta::worst_slack_cmd max
  set pin [get_pins $inst_name/clk]
  sta::time_sta_ui [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow]
}

# Worst setup slack at the slow corner into the macro's inputs and out of
# its read data (ps)
proc sram_slacks {inst_name} {
  set inputs [get_pins $inst_name/* -filter "direction == input"]
  set clock [get_pins $inst_name/clk]
  set result {}
  foreach side {-to -from} pins [list $inputs $clock] {
    set paths [find_timing_paths -scenes slow -path_delay max $side $pins]
    lappend result [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}]
  }
  return $result
}

# Worst hold slack at the fast corner into the macro's inputs (ps)
proc sram_hold {inst_name} {
  set paths [find_timing_paths -scenes fast -path_delay min -to [get_pins $inst_name/* -filter "direction == input"]]
  expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e6}
}

proc sram_clock_earlier {buffer} {
  set buffer_input [input_iterm $buffer]
  set net [$buffer_input getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} { return "" }
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} { return "" }
  $buffer_input disconnect
  $buffer_input connect [[input_iterm $driver_inst] getNet]
  estimate_parasitics -placement
  list up $net
}

proc sram_clock_later {buffer inst_name step} {
  set label [string map {. _ \\ {} [ _ ] _} $inst_name]
  set net [[input_iterm $buffer] getNet]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [$buffer getName]/A] \
    -buffer_name ${label}_delay_$step -net_name ${label}_delay_net_$step
  estimate_parasitics -placement
  list delay $net [[[[input_iterm $buffer] getNet] getFirstOutput] getInst]
}

proc sram_clock_undo {buffer move} {
  lassign $move kind net delay
  set buffer_input [input_iterm $buffer]
  $buffer_input disconnect
  $buffer_input connect $net
  if {$kind eq "delay"} {
    set output [[output_iterm $delay] getNet]
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
}

# SRAM clock arrival
# Each macro's clock decides two sets of paths: its inputs (address, ce_in,
# we_in, wd_in) are captured at its clock, and its read data leaves 240 ps
# after it. The macro's leaf buffer moves one level up the tree (earlier)
# or gets a delay buffer in front of it (later) while that raises the worse
# of the two slacks, with the repaired paths of this stage. A macro whose
# worse slack is already SRAM_SLACK_ENOUGH ps stays where it is: a later
# clock then buys no setup and costs hold buffers on its inputs. In the
# trial tree stage of run record route_7 the ring macros were delayed to
# 413 ps, and hold repair stopped at -31 ps on their write data.
set enough [env_or_default SRAM_SLACK_ENOUGH 60]
set sram_report [open $report_dir/cts_sram_clock.rpt w]

# A macro's leaf buffer moved up hangs its wire on a net high in the tree,
# which slows every register below that net: in the first gated tree three
# such moves clocked the liveness register 50 ps later. A move that makes
# the latest register later than before the moves is undone.
# Registers with useful skew (USEFUL_SKEW_REGISTERS) are left out: in the
# final revision they come about 70 ps after the rest, so with them the
# guard saw no move at all.
proc register_latest {} {
  set latest -1e9
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    if {$::skew_buffers > 0 && [skewed_register [$inst getName]]} continue
    set latest [expr {max($latest, [sta::time_sta_ui [dict get $corners slow]])}]
  }
  return $latest
}
sta::worst_slack_cmd max
set latest_allowed [expr {[register_latest] + 1.0}]
set sram_hold_moves [env_or_default SRAM_HOLD_MOVES 2]
set sram_hold_margin [env_or_default HOLD_MARGIN 10]
set line [format "%-44s %8s %8s %8s %8s %8s %8s %8s %8s %s" macro arrival input read hold arrival input read hold moves]
puts $line
puts $sram_report $line
foreach {iterm net} $macro_clock_pins {
  set name [[$iterm getInst] getName]
  set buffer [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { error "no clock buffer in front of $name" }
  lassign [sram_slacks $name] input read
  set before [list [sram_arrival $name] $input $read [sram_hold $name]]
  set moves {}
  for {set step 0} {$step < 6} {incr step} {
    set worse [expr {min($input, $read)}]
    if {$worse >= $enough} break
    if {$read < $input} {
      set move [sram_clock_earlier $buffer]
    } else {
      set move [sram_clock_later $buffer $name $step]
    }
    if {$move eq ""} break
    lassign [sram_slacks $name] new_input new_read
    if {min($new_input, $new_read) <= $worse || [register_latest] > $latest_allowed} {
      sram_clock_undo $buffer $move
      break
    }
    lappend moves [lindex $move 0]
    set input $new_input
    set read $new_read
  }

  # Hold at the macro inputs
  # A macro clocked after the registers that write it needs the difference
  # as hold delay on every data input: 31 ps on the mean of the base's write
  # data in release_2, on top of the macro's 50 ps hold time. While both
  # setup slacks stay at SRAM_SLACK_ENOUGH ps or more, the macro's leaf
  # buffer moves up the tree, up to SRAM_HOLD_MOVES levels, as long as each
  # move raises its inputs' hold slack. A macro delayed for setup stays.
  if {"delay" ni $moves} {
    for {set step 0} {$step < $sram_hold_moves} {incr step} {
      set hold [sram_hold $name]
      if {$hold >= $sram_hold_margin} break
      set move [sram_clock_earlier $buffer]
      if {$move eq ""} break
      lassign [sram_slacks $name] new_input new_read
      if {min($new_input, $new_read) < $enough || [sram_hold $name] <= $hold || [register_latest] > $latest_allowed} {
        sram_clock_undo $buffer $move
        break
      }
      lappend moves hold
      set input $new_input
      set read $new_read
    }
  }
  set line [format "%-44s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %s" [string map {core. "" .macro.macro "" .macro ""} $name] \
    {*}$before [sram_arrival $name] $input $read [sram_hold $name] [expr {[llength $moves] ? [join $moves ,] : "none"}]]
  puts $line
  puts $sram_report $line
}
close $sram_report

repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# Hold
# Every endpoint below the margin is classified before repair, in both
# modes (flow/hold_classes.tcl), and the buffers that each repair adds are
# counted by name.
set hold_margin [env_or_default HOLD_MARGIN 10]
report_hold_classes cts $hold_margin
set hold_before [inserted_hold_buffers]
hold_cell_repair $hold_margin
shift_mode_hold cts 1
set hold_added [expr {[inserted_hold_buffers] - $hold_before}]
global_connect

# No optimize_mirroring: in OpenROAD 26Q2 it orders nets of equal length by
# memory address, so the stage did not repeat (run record tree_repeat_1).
detailed_placement
check_placement -verbose
check_macros
check_supplies
check_constrained

estimate_parasitics -placement
report_stage cts [list [format "%-28s %10s ps" "shift hold WNS (fast)" [shift_mode_hold cts 0]] \
  [format "%-28s %10d" "hold buffers added" $hold_added] $scan_links]
report_clock_skew -setup -digits 1 > $report_dir/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/cts_skew.rpt
report_clock_latency -digits 1 >> $report_dir/cts_skew.rpt
set regions [open $report_dir/cts_regions.rpt w]
foreach line [arrival_regions clk slow] {
  puts $line
  puts $regions $line
}
close $regions

write_db $build_dir/cts.odb
