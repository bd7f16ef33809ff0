# Scan: flop swap after the floorplan, chain stitching after global placement

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return NULL }
  return [$iterm getNet]
}

# Cells that only pass a signal on: one signal input and one output
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} { incr inputs }
    if {[$iterm isOutputSignal]} { incr outputs }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![[$inst getMaster] isSequential]}]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return NULL
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

# Port that a clock pin's net comes from, through buffers and clock gates
proc clock_source {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [pin_net $driver CLK]
    } elseif {[is_repeater $driver]} {
      set net [[input_iterm $driver] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Flops fed from a net through buffers and inverters only
proc flops_fed_by {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
        lappend found $inst
      } elseif {[is_repeater $inst]} {
        set next [[output_iterm $inst] getNet]
        if {$next ne "NULL"} { lappend nets $next }
      }
    }
  }
  return $found
}

# The two stages behind each reset port
proc synchronizer_flops {block} {
  set flops {}
  foreach port {rst_n axi_rst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "reset port $port is not connected" }
    set first [flops_fed_by [$bterm getNet]]
    if {[llength $first] != 1} { error "$port reaches [llength $first] flops directly, expected one synchronizer stage" }
    set second {}
    foreach flop $first {
      foreach pin {QN Q} {
        set net [pin_net $flop $pin]
        if {$net ne "NULL"} { lappend second {*}[flops_fed_by $net] }
      }
    }
    if {[llength $second] != 1} { error "the first $port synchronizer stage feeds [llength $second] flops, expected one" }
    lappend flops {*}$first {*}$second
  }
  return $flops
}

proc scan_swap {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set keep [lmap flop [synchronizer_flops $block] { $flop getName }]
  puts "scan: synchronizer flops left unscanned: $keep"

  set swapped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
    if {[$inst getName] in $keep} continue
    if {![dict exists $::scan_map [$master getName]]} {
      error "flop [$inst getName] is a [$master getName], which has no scan twin"
    }

    # swapMaster refuses masters with more pins, so the cell is made anew under its own name
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_master [$db findMaster [dict get $::scan_map [$master getName]]]
    set inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SE] connect $scan_enable
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $inst setLocation {*}$location
      $inst setPlacementStatus $status
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# Serpentine order within a column: up its west half, down its east half
proc column_order {flops x_split} {
  set up {}
  set down {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    if {$x < $x_split} { lappend up [list $y $x $flop] } else { lappend down [list $y $x $flop] }
  }
  set order {}
  foreach item [lsort -real -index 0 [lsort -real -index 1 $up]] { lappend order [lindex $item 2] }
  foreach item [lsort -real -decreasing -index 0 [lsort -real -index 1 $down]] { lappend order [lindex $item 2] }
  return $order
}

# A bus bit, whether the netlist kept the bus or escaped each bit's name
proc find_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]] }
  if {$bterm eq "NULL"} { error "no port $name" }
  return $bterm
}

# Drop the tie cell and buffers behind a net that nothing reads any more
proc remove_unread {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { return }
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set name [[$driver getMaster] getName]
    if {[string match TIE* $name]} {
      set next NULL
    } elseif {[is_repeater $driver]} {
      set next [[input_iterm $driver] getNet]
    } else {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# The RTL drives each scan output low: that tie gives way to the chain
proc connect_port {block port net} {
  set bterm [find_port $block $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    remove_unread $old
  }
  if {$net ne "NULL"} { $bterm connect $net }
}

proc port_net {block port} {
  set bterm [find_port $block $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc scan_stitch {} {
  set block [ord::get_db_block]
  set domains [dict create clk {} axi_clk {}]
  foreach inst [$block getInsts] {
    if {[$inst findITerm SE] eq "NULL" || [$inst findITerm SI] eq "NULL"} continue
    set clock [clock_source [pin_net $inst CLK]]
    if {![dict exists $domains $clock]} { error "scan flop [$inst getName] is clocked from '$clock'" }
    dict lappend domains $clock $inst
  }

  # Seven chains share the core clock's flops in vertical strips, one takes the AXI clock's
  set chains {}
  set core_flops [lsort -real -index 0 [lmap flop [dict get $domains clk] { list [lindex [$flop getLocation] 0] $flop }]]
  set count [llength $core_flops]
  for {set chain 0} {$chain < $::scan_chains_clk} {incr chain} {
    set first [expr {$chain * $count / $::scan_chains_clk}]
    set last [expr {($chain + 1) * $count / $::scan_chains_clk - 1}]
    set strip [lmap item [lrange $core_flops $first $last] { lindex $item 1 }]
    set x_split [expr {([lindex $core_flops $first 0] + [lindex $core_flops $last 0]) / 2}]
    lappend chains [column_order $strip $x_split]
  }
  set axi_flops [dict get $domains axi_clk]
  set x_values [lmap flop $axi_flops { lindex [$flop getLocation] 0 }]
  set x_split [expr {([tcl::mathfunc::min {*}$x_values] + [tcl::mathfunc::max {*}$x_values]) / 2}]
  lappend chains [column_order $axi_flops $x_split]

  # Stitch scan_in, SI to the previous flop's QN, the last QN to scan_out
  set index 0
  foreach chain $chains {
    set previous [port_net $block "scan_in\[$index\]"]
    foreach flop $chain {
      [$flop findITerm SI] connect $previous
      set previous [pin_net $flop QN]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${index}_[$flop getId]"]
        [$flop findITerm QN] connect $previous
      }
    }
    connect_port $block "scan_out\[$index\]" $previous
    puts "scan: chain $index has [llength $chain] flops"
    incr index
  }
}
