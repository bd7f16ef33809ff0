# Clock tree queries shared by the tree stage and the clock report

proc register_of {pin} {
  [sta::sta_to_db_inst [$pin instance]] getName
}

# Mean insertion (ps) at the named registers of a clock, at one corner
proc mean_insertion {latencies clock registers corner} {
  set wanted [dict create]
  foreach register $registers { dict set wanted $register 1 }
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    if {![dict exists $wanted [register_of $pin]]} continue
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
  if {!$count} { error "no latency at the registers given for $clock" }
  sta::time_sta_ui [expr {$sum / $count}]
}

# Registers clocked from a net through buffers and inverters
proc clock_sinks {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} continue
      if {[$master isSequential]} {
        lappend found [$inst getName]
      } elseif {[is_repeater $inst]} {
        lappend nets [[output_iterm $inst] getNet]
      }
    }
  }
  return $found
}

proc crossing_registers {} {
  set found [dict create clk {} axi_clk {}]
  foreach {from to} {clk axi_clk axi_clk clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      if {[get_property $start is_register_clock]} { dict lappend found $from [register_of $start] }
      if {![get_property $end is_port]} { dict lappend found $to [register_of $end] }
    }
  }
  dict map {clock registers} $found { lsort -unique $registers }
}
