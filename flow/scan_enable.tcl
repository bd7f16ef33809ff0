# Scan enable tree
# scan_en reaches the SE pin of every scan flop and the test enable of each
# clock gate, about 4,600 pins over the whole die. The functional mode holds
# it at 0 by case analysis, so no repair buffers it, and left alone it is one
# net from the port. Freed in the flow's constraints instead, repair_design
# strings it into a chain of 40 buffers and more (a placement of the current
# RTL missed by 762 ps that way, run record route_2). It therefore gets a
# fanout tree of its own: the pins are cut in halves along the longer side of
# their spread until each group is compact, each group gets a buffer at its
# centre, the buffers are grouped the same way, and one buffer at the port
# drives the top level, which also gives the port its input buffer.
proc location_groups {sinks max_sinks max_span} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $max_sinks && $width + $height <= $max_span)} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  concat [location_groups [lrange $sorted 0 $half-1] $max_sinks $max_span] \
    [location_groups [lrange $sorted $half end] $max_sinks $max_span]
}

proc net_loads {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
  return $loads
}

proc buffer_groups {net_name groups buffer label} {
  set count 0
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
    set pins {}
    foreach sink $group { lappend pins {*}[get_pins -quiet [lindex $sink 0]] }
    if {[llength $pins] != [llength $group]} {
      error "$label: [llength $pins] pins found for [llength $group] loads"
    }
    insert_buffer -buffer_cell $buffer -net $net_name -load_pins $pins -location [list $x $y] \
      -buffer_name ${label}_$count -net_name ${label}_net_$count
    incr count
  }
  return $count
}

proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm scan_en]
  set net [$port getNet]
  set pins [llength [net_loads $net]]
  set levels {
    {BUFx4_ASAP7_75t_L 24 30.0}
    {BUFx8_ASAP7_75t_L 12 80.0}
    {BUFx8_ASAP7_75t_L 8 1e9}
  }
  set level 0
  foreach setting $levels {
    lassign $setting buffer max_sinks max_span
    set loads [net_loads $net]
    if {[llength $loads] <= $max_sinks} break
    set added [buffer_groups [$net getName] [location_groups $loads $max_sinks $max_span] $buffer scan_en_l$level]
    puts "scan enable tree: level $level, $added buffers ($buffer) for [llength $loads] loads"
    incr level
  }
  # Port buffer
  set box [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set loads [net_loads $net]
  buffer_groups [$net getName] [list $loads] BUFx12_ASAP7_75t_L scan_en_port
  puts "scan enable tree: $pins pins, [expr {$level + 1}] levels, the port's buffer drives [llength $loads]"
  if {[llength [net_loads $net]] != 1} { error "scan_en still drives [llength [net_loads $net]] loads" }
}
