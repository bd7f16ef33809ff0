# Placed design against the floorplan and scan targets

source [file join [file dirname [info script]] common.tcl]

set database [env_or_default CHECK_DB $build_dir/place.odb]
if {![file exists $database]} {
  puts "MISS database: $database does not exist"
  exit 1
}
read_db $database
if {[info exists ::env(CHECK_CHANGE)] && $::env(CHECK_CHANGE) ne ""} {
  puts "applying $::env(CHECK_CHANGE)"
  source $::env(CHECK_CHANGE)
}

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses 0

proc miss {key text} {
  puts "MISS $key: $text"
  incr ::misses
}

proc um {value} { expr {double($value) / $::dbu} }

proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# Outline
set ratio [expr {$die_height / $die_width}]
puts [format "die %.3f x %.3f um, height / width %.4f" $die_width $die_height $ratio]
if {abs($ratio - $die_aspect) > 0.001} { miss outline "height / width is [format %.4f $ratio], not $die_aspect" }

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set keepouts {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  lappend keepouts [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
}

# Utilization: standard cells over the core outside the macros and their halos
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - [union_area $keepouts $core]}]
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr cell_count
}
set property [odb::dbDoubleProperty_find $block netlist_cell_area]
if {$property eq "NULL"} {
  miss utilization "the database does not record the netlist's cell area"
} else {
  set netlist_area [$property getValue]
  set target [[odb::dbDoubleProperty_find $block utilization_target] getValue]
  set above 0.1
  set below 1.0
  # A revision laid out in a frozen die takes its utilization from the die,
  # so it is judged against its own planned figure, two points either way.
  set fixed_die_target [env_or_default CHECK_FIXED_DIE_TARGET ""]
  if {$fixed_die_target ne ""} {
    set target $fixed_die_target
    set above 2.0
    set below 2.0
  }
  set growth [[odb::dbDoubleProperty_find $block placed_growth] getValue]
  set outline_utilization [expr {100 * $netlist_area * $growth / $free_area}]
  puts [format "utilization of the outline by the netlist: %.2f %% (%.1f um2 x %.3f over %.1f um2, target %.1f %%)" \
    $outline_utilization $netlist_area $growth $free_area $target]
  if {$outline_utilization > $target + $above || $outline_utilization < $target - $below} {
    miss utilization [format "the outline gives %.2f %%, target %.1f %%" $outline_utilization $target]
  }

  # Placed and repaired cells against the target; the growth factor is an
  # estimate, so two points either side are allowed. Global placement comes
  # before repair, so this is judged only on the placed database.
  set placed_utilization [expr {100 * $cell_area / $free_area}]
  set judge_placed [expr {[env_or_default CHECK_PLACED 0] == 1}]
  if {$judge_placed && ($placed_utilization > $target + 2.0 || $placed_utilization < $target - 2.0)} {
    miss utilization [format "placed cells give %.2f %%, target %.1f %%" $placed_utilization $target]
  }
}
puts [format "placed utilization: %.2f %% (%d cells, %.1f um2)" [expr {100 * $cell_area / $free_area}] $cell_count $cell_area]

# Pending table: facing pairs, bank 0 mirrored west of bank 1, two tiers in the north-east
set pending {}
set ring {}
set tail {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    lappend tail $inst
  } elseif {[string match -nocase *ring* $name]} {
    lappend ring $inst
  } elseif {[regexp -nocase {way\D*?(\d+)} $name -> way] && [regexp -nocase {bank\D*?(\d+)} $name -> bank]} {
    dict set pending $way $bank $inst
  } else {
    miss macros "$name is neither a ring nor a pending-table macro"
  }
}
if {[dict size $pending] != 4 || [llength $ring] != 2 || [llength $tail] != 1} {
  miss macros "expected 4 pending-table ways, 2 ring macros and 1 ring tail"
}

proc check_pair {label west east} {
  lassign [box_um [$west getBBox]] wx0 wy0 wx1 wy1
  lassign [box_um [$east getBBox]] ex0 ey0 ex1 ey1
  if {[$west getOrient] ne "MY"} { miss orientation "$label: [$west getName] is [$west getOrient], not MY" }
  if {[$east getOrient] ne "R0"} { miss orientation "$label: [$east getName] is [$east getOrient], not R0" }
  set channel [expr {$ex0 - $wx1}]
  if {$channel < $::channel_width - 0.5 || $channel > $::channel_width + 0.5} {
    miss orientation [format "%s: the pin edges are %.2f um apart, not %.1f" $label $channel $::channel_width]
  }
  if {abs($wy0 - $ey0) > 0.05} { miss orientation "$label: the two macros are not level" }
  return [list $wx1 [expr {max($wy0, $ey0)}] $ex0 [expr {min($wy1, $ey1)}]]
}

set channels {}
set pending_boxes {}
dict for {way banks} $pending {
  if {![dict exists $banks 0] || ![dict exists $banks 1]} {
    miss macros "way $way lacks a bank"
    continue
  }
  lappend channels [check_pair "way $way" [dict get $banks 0] [dict get $banks 1]]
  lappend pending_boxes [box_um [[dict get $banks 0] getBBox]] [box_um [[dict get $banks 1] getBBox]]
}
if {[llength $pending_boxes]} {
  set pending_x0 [tcl::mathfunc::min {*}[lmap box $pending_boxes { lindex $box 0 }]]
  set pending_y0 [tcl::mathfunc::min {*}[lmap box $pending_boxes { lindex $box 1 }]]
  set pending_x1 [tcl::mathfunc::max {*}[lmap box $pending_boxes { lindex $box 2 }]]
  set pending_y1 [tcl::mathfunc::max {*}[lmap box $pending_boxes { lindex $box 3 }]]
  set tiers [lsort -unique -real [lmap box $pending_boxes { format %.1f [lindex $box 1] }]]
  set columns [lsort -unique -real [lmap box $pending_boxes { format %.1f [lindex $box 0] }]]
  puts [format "pending table %.2f x %.2f um at (%.2f, %.2f), %d tiers" \
    [expr {$pending_x1 - $pending_x0}] [expr {$pending_y1 - $pending_y0}] $pending_x0 $pending_y0 [llength $tiers]]
  if {[llength $tiers] != 2 || [llength $columns] != 4} { miss orientation "the pending table is not two tiers of two pairs" }
  if {$core_x1 - $pending_x1 > 0.3 || $core_y1 - $pending_y1 > 0.3} { miss orientation "the pending table is not in the north-east corner" }
}

if {[llength $ring] == 2 && [llength $tail] == 1} {
  set ring [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $ring]
  lappend channels [check_pair "ring" {*}$ring]
  lassign [box_um [[lindex $ring 0] getBBox]] rx0 ry0
  lassign [box_um [[lindex $ring 1] getBBox]] - - rx1 ry1
  lassign [box_um [[lindex $tail 0] getBBox]] tx0 ty0 tx1 ty1
  if {$ty0 < $ry1 - 0.05 || $ty0 > $ry1 + 1.0} { miss orientation "the ring tail does not sit on the ring" }
  if {$rx0 - $core_x0 > 0.3 || $ry0 - $core_y0 > 0.3} { miss orientation "the ring is not in the south-west corner" }
  puts [format "ring %.2f x %.2f um at (%.2f, %.2f)" [expr {$rx1 - $rx0}] [expr {$ty1 - $ry0}] $rx0 $ry0]
}

# Keep-outs: no cell within a halo, a soft blockage in each channel mouth
set halo_misses 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box $keepout]} {
      if {$halo_misses < 5} { miss halo "[$inst getName] lies within a macro halo" }
      incr halo_misses
    }
  }
}
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { lappend soft [box_um [$blockage getBBox]] }
}
# Channels of the two tiers that line up make one channel
set merged {}
foreach channel [lsort -real -index 1 $channels] {
  lassign $channel x0 y0 x1 y1
  set joined 0
  for {set i 0} {$i < [llength $merged]} {incr i} {
    lassign [lindex $merged $i] mx0 my0 mx1 my1
    if {abs($mx0 - $x0) < 0.1 && abs($mx1 - $x1) < 0.1 && $y0 - $my1 < 1.0} {
      lset merged $i [list $mx0 $my0 $mx1 $y1]
      set joined 1
    }
  }
  if {!$joined} { lappend merged $channel }
}
foreach channel $merged {
  lassign $channel x0 y0 x1 y1
  set mouths {}
  if {$y0 - $core_y0 > 1.0} { lappend mouths [list $x0 $y0 $x1 [expr {$y0 + 1.0}]] }
  if {$core_y1 - $y1 > 1.0} { lappend mouths [list $x0 [expr {$y1 - 1.0}] $x1 $y1] }
  foreach mouth $mouths {
    set covered 0
    foreach box $soft { if {[overlaps $box $mouth]} { set covered 1 } }
    if {!$covered} { miss blockage [format "no soft blockage in the channel mouth at (%.1f, %.1f)" $x0 [lindex $mouth 1]] }
  }
}
puts "[llength $soft] soft blockages, $halo_misses cells in halos"

# Pins: side and layer per interface
set sides {
  west {clk rst_n miss_* ret_*}
  north {drain_* ins_*}
  east {dec_*}
  south {axi_clk axi_rst_n axil_* scan_*}
}
set side_layers [dict create west $pin_layer_horizontal east $pin_layer_horizontal \
  north $pin_layer_vertical south $pin_layer_vertical]
set counted [dict create west 0 north 0 east 0 south 0]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $expected eq ""} { set expected $side }
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    miss pins "$name has no pin"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    lassign [box_um $box] x0 y0 x1 y1
    set layer [[$box getTechLayer] getName]
  }
  set side [expr {$x0 <= $die_x0 + 1e-3 ? "west" : $x1 >= $die_x1 - 1e-3 ? "east" :
    $y0 <= $die_y0 + 1e-3 ? "south" : $y1 >= $die_y1 - 1e-3 ? "north" : "inside"}]
  if {$side ne $expected} {
    miss pins "$name is on the $side side, not the $expected"
  } elseif {$layer ne [dict get $side_layers $side]} {
    miss pins "$name is on $layer, not [dict get $side_layers $side]"
  } else {
    dict incr counted $side
  }
}
puts "pins by side: $counted"


# Signal wires of a routed database
# OpenROAD's Tcl interface gives no way to walk a net's wire, so the routed
# wires are read from the DEF written with the database (CHECK_DEF, by
# default the .def beside the .odb): each segment of the NETS section as a
# box widened by half the layer's width, and each via's shapes. A routed
# database without its DEF, or with a DEF whose routed nets differ in
# number, is a miss. Files in ::extra_def_files are read as well (bad cases).
if {![info exists ::extra_def_files]} { set ::extra_def_files {} }
proc def_wire_boxes {def_file} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set boxes {}
  set routed 0
  set scale 1.0
  set in_nets 0
  set handle [open $def_file]
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      set scale [expr {double([$block getDbUnitsPerMicron]) / $units}]
    }
    if {[regexp {^\s*NETS\s} $line]} { set in_nets 1; continue }
    if {[regexp {^\s*END NETS} $line]} break
    if {!$in_nets} continue
    if {![regexp {(?:\+\s*ROUTED|NEW)\s+(\S+)\s+(.*)$} $line -> layer_name rest]} continue
    if {[string match "*ROUTED*" $line]} { incr routed }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} { error "$def_file: unknown layer $layer_name in '$line'" }
    set half [expr {[$layer getWidth] / 2}]
    set last {}
    set tokens [regexp -all -inline {\([^)]*\)|[^\s;]+} $rest]
    for {set i 0} {$i < [llength $tokens]} {incr i} {
      set token [lindex $tokens $i]
      if {[string index $token 0] eq "("} {
        set coords [regexp -all -inline {\S+} [string trim $token "()"]]
        if {[llength $last]} {
          lassign $last lx ly
        } else { set lx 0; set ly 0 }
        set x [expr {[lindex $coords 0] eq "*" ? $lx : round([lindex $coords 0] * $scale)}]
        set y [expr {[lindex $coords 1] eq "*" ? $ly : round([lindex $coords 1] * $scale)}]
        if {[llength $last]} {
          lappend boxes [list $layer_name [expr {min($lx, $x) - $half}] [expr {min($ly, $y) - $half}] \
            [expr {max($lx, $x) + $half}] [expr {max($ly, $y) + $half}]]
        }
        set last [list $x $y]
      } elseif {$token eq "RECT"} {
        incr i
        lassign [regexp -all -inline {\S+} [string trim [lindex $tokens $i] "()"]] x0 y0 x1 y1
        lassign $last lx ly
        lappend boxes [list $layer_name [expr {$lx + round($x0 * $scale)}] [expr {$ly + round($y0 * $scale)}] \
          [expr {$lx + round($x1 * $scale)}] [expr {$ly + round($y1 * $scale)}]]
      } elseif {$token in {MASK VIRTUAL}} {
        incr i
      } elseif {[llength $last]} {
        set via [$block findVia $token]
        if {$via eq "NULL"} { set via [$tech findVia $token] }
        if {$via eq "NULL"} { error "$def_file: unknown via $token in '$line'" }
        lassign $last lx ly
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq "NULL"} continue
          lappend boxes [list [[$box getTechLayer] getName] [expr {$lx + [$box xMin]}] [expr {$ly + [$box yMin]}] \
            [expr {$lx + [$box xMax]}] [expr {$ly + [$box yMax]}]]
        }
      }
    }
  }
  close $handle
  return [list $routed $boxes]
}

proc signal_wire_boxes {} {
  set block [ord::get_db_block]
  set wired 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} { incr wired }
  }
  set boxes {}
  if {$wired} {
    set def_file [env_or_default CHECK_DEF "[file rootname $::database].def"]
    if {![file exists $def_file]} {
      miss wires "the database has $wired routed nets and $def_file does not exist"
    } else {
      lassign [def_wire_boxes $def_file] routed boxes
      if {$routed != $wired} { miss wires "$def_file routes $routed nets, the database $wired" }
      puts "signal wires: [llength $boxes] shapes of $routed routed nets read from $def_file"
    }
  }
  foreach extra $::extra_def_files {
    lassign [def_wire_boxes $extra] routed more
    lappend boxes {*}$more
    puts "signal wires: [llength $more] more shapes from $extra"
  }
  return $boxes
}

# Routing layers
set top_signal [[$tech findLayer [lindex $signal_layers 1]] getRoutingLevel]
set limit [[$tech findLayer M7] getRoutingLevel]
if {$top_signal > $limit || [[$tech findLayer [lindex $signal_layers 0]] getRoutingLevel] < 1} {
  miss layers "the flow routes signals on $signal_layers"
}
if {$supply_layers ne {M8 M9}} { miss layers "the flow's supply layers are $supply_layers" }
set wire_boxes [signal_wire_boxes]
set high_wires 0
foreach box $wire_boxes {
  set layer [$tech findLayer [lindex $box 0]]
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $limit} { incr high_wires }
}
if {$high_wires} { miss layers "$high_wires signal shapes above M7" }
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set layers {}
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  if {[lsort -unique $layers] ne "M9"} { miss layers "$net pins are on [lsort -unique $layers], not M9" }
}

# Reserved M7 tracks: an obstruction over each, and no supply shape on any
set m7 [$tech findLayer $reserved_layer]
set half [expr {[$m7 getWidth] / 2}]
set reserved {}
set track_xs [[$block findTrackGrid $m7] getGridX]
for {set i $reserved_phase} {$i < [llength $track_xs]} {incr i $reserved_period} {
  set x [lindex $track_xs $i]
  if {$x - $half >= 0 && $x + $half <= [[$block getDieArea] xMax]} { dict set reserved $x 0 }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne $reserved_layer} continue
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {[dict exists $reserved $x] && [$box yMin] <= [[$block getDieArea] yMin] && [$box yMax] >= [[$block getDieArea] yMax]} {
    dict set reserved $x 1
  }
}
set bare 0
dict for {x covered} $reserved { if {!$covered} { incr bare } }
if {$bare} { miss tracks "$bare of [dict size $reserved] reserved $reserved_layer tracks have no obstruction" }

set reserved_xs [lsort -integer [dict keys $reserved]]
proc on_reserved {x0 x1} {
  # Any reserved track whose wire would touch [x0, x1]
  set spacing [[[[ord::get_db] getTech] findLayer $::reserved_layer] getSpacing]
  foreach x $::reserved_xs {
    if {$x - $::half - $spacing < $x1 && $x0 < $x + $::half + $spacing} { return 1 }
    if {$x > $x1 + $spacing + $::half} { return 0 }
  }
  return 0
}
set crossings 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        lassign [$box getViaXY] x y
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $reserved_layer} continue
          if {[on_reserved [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}]]} { incr crossings }
        }
      } elseif {[[$box getTechLayer] getName] eq $reserved_layer && [on_reserved [$box xMin] [$box xMax]]} {
        incr crossings
      }
    }
  }
}
set wire_crossings 0
foreach box $wire_boxes {
  lassign $box layer x0 y0 x1 y1
  if {$layer eq $reserved_layer && [on_reserved $x0 $x1]} { incr wire_crossings }
}
if {$wire_crossings} { miss wires "$wire_crossings signal wire shapes on or beside reserved $reserved_layer tracks" }
if {$crossings} { miss tracks "$crossings shapes on or beside reserved $reserved_layer tracks" }
puts "reserved $reserved_layer tracks: [dict size $reserved], supply shapes on them: $crossings, signal wire shapes on them: $wire_crossings"

# Scan chains
proc find_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [$block findBTerm [string map {[ \\[ ] \\]} $name]] }
  if {$bterm eq "NULL"} { return NULL }
  return [$bterm getNet]
}

proc single_in_out {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1 && ![[$inst getMaster] isSequential]} {
    return [list [lindex $inputs 0] [lindex $outputs 0]]
  }
  return {}
}

# Scan inputs and ports reached from a net through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[llength [set pins [single_in_out $inst]]]} {
        lappend nets [[lindex $pins 1] getNet]
      }
    }
  }
  return $found
}

proc clock_root {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[llength [set pins [single_in_out $driver]]]} {
      set net [[lindex $pins 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[$inst findITerm SI] ne "NULL"} { dict set scan_flops $inst "" } else { lappend plain_flops $inst }
}

# Reset synchronizers: the flops behind rst_n and axi_rst_n, and those right after them
set synchronizers {}
foreach port {rst_n axi_rst_n} {
  set stage [find_port_net $port]
  for {set depth 0} {$depth < 2} {incr depth} {
    set next {}
    foreach flop $plain_flops {
      set d [[$flop findITerm D] getNet]
      set source $d
      for {set hop 0} {$hop < 8 && $source ne "NULL" && $source ne $stage} {incr hop} {
        set driver NULL
        foreach iterm [$source getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "NULL" || ![llength [set pins [single_in_out $driver]]]} break
        set source [[lindex $pins 0] getNet]
      }
      if {$source eq $stage} { lappend next $flop }
    }
    if {[llength $next] != 1} { miss chains "$port: [llength $next] flops at synchronizer stage [expr {$depth + 1}]" ; break }
    lappend synchronizers [lindex $next 0]
    set stage [[lindex $next 0] findITerm QN]
    set stage [expr {$stage eq "NULL" ? [[[lindex $next 0] findITerm Q] getNet] : [$stage getNet]}]
  }
}
foreach flop $plain_flops {
  if {$flop ni $synchronizers} { miss chains "[$flop getName] ([[$flop getMaster] getName]) is not scanned" }
}

set scan_enable [find_port_net scan_en]
set chain_count [expr {$scan_chains_clk + $scan_chains_axi}]
set lengths {}
for {set index 0} {$index < $chain_count} {incr index} {
  set net [find_port_net "scan_in\[$index\]"]
  set clocks {}
  set length 0
  set end ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      miss chains "chain $index: [llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {![dict exists $scan_flops $object]} { miss chains "chain $index: [$object getName] is no scan flop"; break }
    if {[dict get $scan_flops $object] ne ""} { miss chains "chain $index: [$object getName] is already on chain [dict get $scan_flops $object]"; break }
    dict set scan_flops $object $index
    if {$object in $synchronizers} { miss chains "chain $index: passes the synchronizer [$object getName]" }
    dict set clocks [clock_root [[$object findITerm CLK] getNet]] 1
    set enable [[$object findITerm SE] getNet]
    set enable_root [clock_root $enable]
    if {$enable_root ne "scan_en"} { miss chains "chain $index: [$object getName] has its scan enable from '$enable_root'" }
    set net [[$object findITerm QN] getNet]
    incr length
  }
  set expected_clock [expr {$index < $scan_chains_clk ? "clk" : "axi_clk"}]
  if {[string map {\\ ""} $end] ne "scan_out\[$index\]"} { miss chains "chain $index ends at '$end'" }
  if {[dict keys $clocks] ne $expected_clock} { miss chains "chain $index is clocked by [dict keys $clocks], not $expected_clock alone" }
  lappend lengths $length
}
set unchained 0
dict for {flop chain} $scan_flops { if {$chain eq ""} { incr unchained } }
if {$unchained} { miss chains "$unchained scan flops are on no chain" }
puts "scan chains: [llength $lengths], lengths $lengths, [llength $synchronizers] synchronizer flops unscanned"

if {$misses} {
  puts "FLOORPLAN CHECK FAILED: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
