# Scan chains stitched again by clock leaf, after the tree stage's tree

# Stitched at global placement, neighbours in a chain often sit on different
# leaves of the later clock tree, and their QN to SI paths then need hold
# buffers. Once the tree stands, each chain is stitched again: the strips are
# taken afresh from the placed flops, the flops of one leaf net follow each
# other, and the leaf groups keep the serpentine order of their centres.
# The scan ports, the port buffers and the chain count stay as they are.

# The net that feeds the chain's first scan input, and the pin that the
# chain's last flop drives: the scan_out port or its output buffer
proc chain_ends {block index} {
  set net [[find_port $block "scan_in\[$index\]"] getNet]
  for {set hop 0} {$hop < 8} {incr hop} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} { set head $net }
    }
    if {[info exists head]} break
    set next NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} { set next [[output_iterm [$iterm getInst]] getNet] }
    }
    if {$next eq "NULL"} { error "scan_in\[$index\] reaches no scan input" }
    set net $next
  }
  if {![info exists head]} { error "scan_in\[$index\] reaches no scan input through 8 buffers" }

  # Backwards from the port through buffers to the first pin fed by a flop.
  # A buffer that also drives other loads is shared with the logic: in run
  # gating_4 placement's repair had put one buffer on a limit register's
  # output for both a logic input and the scan-out wire, and taking that
  # buffer's input as the chain's tail moved the logic input onto the new
  # last flop of the chain. The walk stops below such a buffer, and the pin
  # that it drives on the chain's side is the tail.
  set bterm [find_port $block "scan_out\[$index\]"]
  set net [$bterm getNet]
  set tail [list port $bterm]
  for {set hop 0} {$hop < 8} {incr hop} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { error "scan_out\[$index\] has no driver" }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return [list $head $tail] }
    if {![is_repeater $inst]} { error "scan_out\[$index\] is driven by [$inst getName], which is no buffer" }
    set loads [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 1} { return [list $head $tail] }
    set tail [list pin [input_iterm $inst]]
    set net [[input_iterm $inst] getNet]
  }
  error "scan_out\[$index\] reaches no flop through 8 buffers"
}

# Buffers left driving nothing once the scan inputs are taken off
# They go through the resizer's remove_buffers, because the resizer keeps
# its own list of drivers from the tree's repair, and a cell destroyed
# behind its back crashed the next repair_design.
proc remove_dangling {nets keep} {
  set block [ord::get_db_block]
  set names [lsort -unique [lmap net $nets { $net getName }]]
  set keep_names [lmap net $keep { $net getName }]
  set removed 0
  while {[llength $names]} {
    set buffers {}
    set feeds {}
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL" || $name in $keep_names || [llength [$net getBTerms]]} continue
      set loads 0
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$loads || $driver eq "NULL" || ![is_repeater $driver]} continue
      if {![string match BUF* [[$driver getMaster] getName]] && ![string match HB* [[$driver getMaster] getName]]} {
        error "[$driver getName] ([[$driver getMaster] getName]) drives nothing once the chains are taken off"
      }
      lappend buffers [$driver getName]
      lappend feeds [[[input_iterm $driver] getNet] getName]
    }
    if {![llength $buffers]} break

    # The nets just taken apart must be estimated again, or the resizer
    # refuses to start (EST-0104)
    estimate_parasitics -placement
    remove_buffers {*}$buffers
    foreach name $buffers {
      if {[$block findInst $name] ne "NULL"} { error "buffer $name was not removed" }
    }
    incr removed [llength $buffers]
    set names [lsort -unique $feeds]
  }
  return $removed
}

# Flops of one strip in leaf groups, each group and the flops in it in the
# strip's serpentine order
proc leaf_order {flops x_split} {
  set groups [dict create]
  foreach flop $flops { dict lappend groups [[$flop findITerm CLK] getNet] $flop }
  set up {}
  set down {}
  dict for {net members} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    if {$centre_x < $x_split} { lappend up [list $centre_y $centre_x $members] } else { lappend down [list $centre_y $centre_x $members] }
  }
  set order {}
  foreach group [lsort -real -index 0 [lsort -real -index 1 $up]] {
    set members [lmap flop [lindex $group 2] { list [lindex [$flop getLocation] 1] [lindex [$flop getLocation] 0] $flop }]
    foreach item [lsort -real -index 0 [lsort -real -index 1 $members]] { lappend order [lindex $item 2] }
  }
  foreach group [lsort -real -decreasing -index 0 [lsort -real -index 1 $down]] {
    set members [lmap flop [lindex $group 2] { list [lindex [$flop getLocation] 1] [lindex [$flop getLocation] 0] $flop }]
    foreach item [lsort -real -decreasing -index 0 [lsort -real -index 1 $members]] { lappend order [lindex $item 2] }
  }
  return $order
}

# Chain links whose two flops share a clock leaf net, over all links: each
# scan input is traced back through buffers to the flop that drives it
proc chain_leaf_links {block} {
  set same 0
  set links 0
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    set net [$si getNet]
    for {set hop 0} {$hop < 8} {incr hop} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set source [$driver getInst]
      if {[[$source getMaster] isSequential]} {
        incr links
        if {[pin_net $source CLK] eq [pin_net $inst CLK]} { incr same }
        break
      }
      if {![is_repeater $source]} break
      set net [[input_iterm $source] getNet]
    }
  }
  list $same $links
}

proc scan_restitch {} {
  set block [ord::get_db_block]
  set chain_count [expr {$::scan_chains_clk + $::scan_chains_axi}]

  set ends {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lappend ends [chain_ends $block $index]
  }
  lassign [chain_leaf_links $block] same links
  puts "scan restitch: before, $same of $links chain links within one clock leaf"

  # Take every scan input off its net
  set domains [dict create clk {} axi_clk {}]
  set touched {}
  foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
    set clock [clock_source [pin_net $inst CLK]]
    if {![dict exists $domains $clock]} { error "scan flop [$inst getName] is clocked from '$clock'" }
    dict lappend domains $clock $inst
    if {[$si getNet] ne "NULL"} {
      lappend touched [$si getNet]
      $si disconnect
    }
  }
  set heads {}
  foreach end $ends {
    lappend heads [lindex $end 0]
    set object [lindex $end 1 1]
    lappend touched [$object getNet]
    $object disconnect
  }
  set removed [remove_dangling $touched $heads]

  # New chains: seven strips of the core clock's flops, one chain of the AXI clock's
  set chains {}
  set core_flops [lsort -real -index 0 [lmap flop [dict get $domains clk] { list [lindex [$flop getLocation] 0] $flop }]]
  set count [llength $core_flops]
  for {set chain 0} {$chain < $::scan_chains_clk} {incr chain} {
    set first [expr {$chain * $count / $::scan_chains_clk}]
    set last [expr {($chain + 1) * $count / $::scan_chains_clk - 1}]
    set strip [lmap item [lrange $core_flops $first $last] { lindex $item 1 }]
    set x_split [expr {([lindex $core_flops $first 0] + [lindex $core_flops $last 0]) / 2}]
    lappend chains [leaf_order $strip $x_split]
  }
  set axi_flops [dict get $domains axi_clk]
  set x_values [lmap flop $axi_flops { lindex [$flop getLocation] 0 }]
  set x_split [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2}]
  lappend chains [leaf_order $axi_flops $x_split]

  # Stitch from each chain's head net to its tail pin
  set index 0
  foreach chain $chains end $ends {
    lassign $end previous tail
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [pin_net $flop QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${index}_[$flop getId]"]
        [$flop findITerm QN] connect $previous
      }
    }
    lassign $tail kind object
    $object connect $previous
    puts "scan restitch: chain $index has [llength $chain] flops"
    incr index
  }
  lassign [chain_leaf_links $block] same links
  puts "scan restitch: after, $same of $links chain links within one clock leaf; $removed buffers left driving nothing removed"
  list $same $links
}
