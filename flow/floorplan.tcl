# Floorplan: outline from the netlist's area, macros, pins, taps, keep-outs

source [file join [file dirname [info script]] common.tcl]
source $flow_dir/scan.tcl

read_physical_views
read_timing_views
read_verilog [env_or_default NETLIST build/flow/synth/$design_top.v]
link_design $design_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Netlist area
set cell_area 0.0
set cell_count 0
set rams {}
set tails {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -- [$master getName] {
    fakeram_256x128 { lappend rams $inst }
    fakeram7_256x32 { lappend tails $inst }
    default {
      if {[$master isBlock]} { error "unexpected macro [$inst getName] ([$master getName])" }
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      incr cell_count
    }
  }
}
if {[llength $rams] != 10 || [llength $tails] != 1} {
  error "expected 10 fakeram_256x128 and 1 fakeram7_256x32, found [llength $rams] and [llength $tails]"
}

# Pending table and ring macros by hierarchy name
set pending [dict create]
set ring_rams {}
foreach inst $rams {
  set name [$inst getName]
  if {[string match -nocase *ring* $name]} {
    lappend ring_rams $inst
    continue
  }
  if {![regexp -nocase {way\D*?(\d+)} $name -> way] || ![regexp -nocase {bank\D*?(\d+)} $name -> bank]} {
    error "can't tell the way and bank of pending-table macro $name"
  }
  if {[dict exists $pending $way,$bank]} { error "two macros for way $way bank $bank" }
  dict set pending $way,$bank $inst
}
if {[dict size $pending] != 8 || [llength $ring_rams] != 2} {
  error "found [dict size $pending] pending-table and [llength $ring_rams] ring macros"
}
set ring_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ring_rams]
set tail [lindex $tails 0]

set ram_master [$db findMaster fakeram_256x128]
set tail_master [$db findMaster fakeram7_256x32]
set ram_width [expr {double([$ram_master getWidth]) / $dbu}]
set ram_height [expr {double([$ram_master getHeight]) / $dbu}]
set tail_width [expr {double([$tail_master getWidth]) / $dbu}]
set tail_height [expr {double([$tail_master getHeight]) / $dbu}]

# Macro arrangement
# Offsets are from the pending table's north-east corner and the ring's
# south-west corner. A small gap stays between macros that would abut, so
# that snapping them onto the tracks can't make them overlap.
set abut_gap 0.2
set pair_width [expr {2 * $ram_width + $channel_width}]
set pending_width [expr {2 * $pair_width + $abut_gap}]
set pending_height [expr {2 * $ram_height + $abut_gap}]
set ring_width $pair_width
set ring_height [expr {$ram_height + $abut_gap + $tail_height}]

# {instance orientation x y}, x and y of the lower-left corner
set pending_places {}
for {set tier 0} {$tier < 2} {incr tier} {
  for {set pair 0} {$pair < 2} {incr pair} {
    set way [expr {2 * $tier + $pair}]
    set x [expr {$pair * ($pair_width + $abut_gap) - $pending_width}]
    set y [expr {$tier * ($ram_height + $abut_gap) - $pending_height}]
    lappend pending_places [list [dict get $pending $way,0] MY $x $y]
    lappend pending_places [list [dict get $pending $way,1] R0 [expr {$x + $ram_width + $channel_width}] $y]
  }
}
set ring_places [list \
  [list [lindex $ring_rams 0] MY 0.0 0.0] \
  [list [lindex $ring_rams 1] R0 [expr {$ram_width + $channel_width}] 0.0] \
  [list $tail R0 [expr {$ram_width + $channel_width}] [expr {$ram_height + $abut_gap}]]]

proc keepout_rects {places} {
  set rects {}
  foreach place $places {
    lassign $place inst orientation x y
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $dbu}]
    set height [expr {double([$master getHeight]) / $dbu}]
    lappend rects [list [expr {$x - $::macro_halo}] [expr {$y - $::macro_halo}] \
      [expr {$x + $width + $::macro_halo}] [expr {$y + $height + $::macro_halo}]]
  }
  return $rects
}

# Outline
# The core outside the macros and their halos holds the cells at the target
# utilization. Both macro blocks sit in core corners, so halos end at the core edge.
set macro_area [expr {10 * $ram_width * $ram_height + $tail_width * $tail_height}]
set big 1000.0
set keepout_area [expr {
  [union_area [keepout_rects $pending_places] [list -$big -$big 0 0]] +
  [union_area [keepout_rects $ring_places] [list 0 0 $big $big]]}]
# Scan, taps and repair add area after synthesis. The growth factor comes
# from the trial placement (placed over synthesized cell area), so that the
# placed cells, not the netlist, land at the target.
set placed_growth [env_or_default PLACED_GROWTH 1.0]
set free_area [expr {$cell_area * $placed_growth / ($utilization_target / 100.0)}]
set core_area [expr {$free_area + $keepout_area}]

# (W - 2m) (a W - 2m) = core area, W rounded up to 0.27 um so that a W stays on the grid
set a $die_aspect
set m $core_margin
set width [expr {(2 * $m * (1 + $a) + sqrt(4 * $m * $m * (1 + $a) ** 2 - 4 * $a * (4 * $m * $m - $core_area))) / (2 * $a)}]
set width_step 0.27
if {[info exists ::env(DIE_WIDTH)] && $::env(DIE_WIDTH) ne ""} {
  set die_width $::env(DIE_WIDTH)
} else {
  set die_width [expr {ceil($width / $width_step - 1e-9) * $width_step}]
}
set die_width [format %.3f $die_width]
set die_height [format %.3f [expr {$die_width * $a}]]
set row_height 0.27
set core_top [expr {$m + floor(($die_height - 2 * $m) / $row_height + 1e-9) * $row_height}]
set core [list $m $m [expr {$die_width - $m}] $core_top]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_free [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $keepout_area}]

# The macro blocks must fit side by side or one above the other. Halos may
# overlap, so one halo between the blocks is enough.
set fits_across [expr {$pending_width + $ring_width + $macro_halo <= $core_x1 - $core_x0}]
set fits_above [expr {$pending_height + $ring_height + $macro_halo <= $core_y1 - $core_y0}]
set fits_inside [expr {$pending_height < $core_y1 - $core_y0 && $pending_width < $core_x1 - $core_x0}]

set report [open $report_dir/floorplan.rpt w]
foreach line [list \
  "netlist standard cells        [format %8d $cell_count]" \
  "netlist standard-cell area    [format %10.1f $cell_area] um2" \
  "target utilization            [format %10.1f $utilization_target] %" \
  "placed growth                 [format %10.3f $placed_growth]" \
  "free core area for cells      [format %10.1f $free_area] um2   (cell area x growth / utilization)" \
  "macro area                    [format %10.1f $macro_area] um2" \
  "macros with halos             [format %10.1f $keepout_area] um2   (halo $macro_halo um, clipped at the core edge)" \
  "core area                     [format %10.1f $core_area] um2" \
  "die width, exact              [format %10.3f $width] um   (core margin $m um, height $a x width)" \
  "die                           $die_width x $die_height um" \
  "core                          [format {%.3f %.3f %.3f %.3f} {*}$core]" \
  "utilization of the outline    [format %10.2f [expr {100 * $cell_area * $placed_growth / $core_free}]] %" \
  "pending-table block           [format {%.2f x %.2f} $pending_width $pending_height] um" \
  "ring block                    [format {%.2f x %.2f} $ring_width $ring_height] um" \
  "blocks side by side           [expr {$fits_across ? "yes" : "no"}], [format %.2f [expr {$core_x1 - $core_x0 - $pending_width - $ring_width}]] um apart" \
  "blocks one above the other    [expr {$fits_above ? "yes" : "no"}], [format %.2f [expr {$core_y1 - $core_y0 - $pending_height - $ring_height}]] um apart"] {
  puts $line
  puts $report $line
}
close $report
if {!$fits_inside || !($fits_across || $fits_above)} {
  error "the macro arrangement does not fit a $die_width x $die_height um die"
}

# The check reads the sizing back from the database
odb::dbDoubleProperty_create $block netlist_cell_area $cell_area
odb::dbDoubleProperty_create $block utilization_target $utilization_target
odb::dbDoubleProperty_create $block placed_growth $placed_growth

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Macros
# The pins sit on M4, so each macro's y is a multiple of the M4 pitch, rounded
# toward the inside of the core.
set pitch [expr {round([[[$db getTech] findLayer M4] getPitch])}]
proc snap {value pitch direction} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set steps [expr {$value * $dbu / $pitch}]
  set steps [expr {$direction eq "down" ? floor($steps + 1e-6) : ceil($steps - 1e-6)}]
  return [expr {$steps * $pitch / $dbu}]
}
foreach place $pending_places {
  lassign $place inst orientation x y
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [snap [expr {$core_x1 + $x}] 1 down] [snap [expr {$core_y1 + $y}] $pitch down]]
}
foreach place $ring_places {
  lassign $place inst orientation x y
  place_macro -macro_name [$inst getName] -orientation $orientation -exact \
    -location [list [snap [expr {$core_x0 + $x}] 1 up] [snap [expr {$core_y0 + $y}] $pitch up]]
}
foreach inst [concat $rams $tails] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro %-50s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# Pins
# Each side's free stretch, past the macro blocks, is shared by its interfaces
# in proportion to their pin counts.
# Ports by base name, bus bits in index order
proc ports_like {bases} {
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend names $name
      } elseif {[regexp {^(\w+)\\?\[(\d+)\\?\]$} $name -> stem bit] && $stem eq $base} {
        lappend bits [list $bit $name]
      }
    }
    foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
  }
  return $names
}

proc box_um {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
}

set pending_box [box_um [lindex $pending_places 0 0]]
foreach place $pending_places {
  lassign [box_um [lindex $place 0]] x0 y0
  lset pending_box 0 [expr {min([lindex $pending_box 0], $x0)}]
  lset pending_box 1 [expr {min([lindex $pending_box 1], $y0)}]
}
set ring_top [lindex [box_um $tail] 3]
set ring_right [lindex [box_um [lindex $ring_rams 1]] 2]
set pin_margin [expr {$macro_halo + 3.0}]

set sides [list \
  west [list $pin_layer_horizontal [expr {$ring_top + $pin_margin}] [expr {$core_y1 - $pin_margin}] \
    [list {clk rst_n} {miss_valid miss_ready miss_data} {ret_valid ret_ready ret_data}]] \
  north [list $pin_layer_vertical [expr {$core_x0 + $pin_margin}] [expr {[lindex $pending_box 0] - $pin_margin}] \
    [list {drain_valid drain_ready drain_backend} {ins_valid ins_credit ins_data}]] \
  east [list $pin_layer_horizontal [expr {$core_y0 + $pin_margin}] [expr {[lindex $pending_box 1] - $pin_margin}] \
    [list {dec_valid dec_ready dec_data}]] \
  south [list $pin_layer_vertical [expr {$ring_right + $pin_margin}] [expr {$core_x1 - $pin_margin}] \
    [list {axi_clk axi_rst_n} \
      {axil_awvalid axil_awready axil_awaddr axil_wvalid axil_wready axil_wdata axil_wstrb} \
      {axil_bvalid axil_bready axil_bresp} \
      {axil_arvalid axil_arready axil_araddr axil_rvalid axil_rready axil_rdata axil_rresp} \
      {scan_en scan_in scan_out}]]]

set placed_pins 0
set group_gap 2.0
dict for {side setting} $sides {
  lassign $setting layer start end groups
  set total 0
  foreach group $groups { incr total [llength [ports_like $group]] }
  set pitch [expr {($end - $start - $group_gap * ([llength $groups] - 1)) / $total}]
  if {$pitch < 0.1} { error "$total pins don't fit the $side side's [expr {$end - $start}] um" }
  set position [expr {$start + $pitch / 2}]
  foreach group $groups {
    foreach name [ports_like $group] {
      switch -- $side {
        west  { set location [list 0 $position]; set size {0.2 0.024} }
        east  { set location [list $die_width $position]; set size {0.2 0.024} }
        north { set location [list $position $die_height]; set size {0.024 0.2} }
        south { set location [list $position 0]; set size {0.024 0.2} }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
      set position [expr {$position + $pitch}]
      incr placed_pins
    }
    set position [expr {$position + $group_gap}]
  }
}
if {$placed_pins != [llength [$block getBTerms]]} {
  error "placed $placed_pins of [llength [$block getBTerms]] pins"
}

# Rows and taps
set ::env(TAP_CELL_NAME) $tap_cell
set ::env(MACRO_ROWS_HALO_X) $macro_halo
set ::env(MACRO_ROWS_HALO_Y) $macro_halo
source $platform_dir/openRoad/tapcell.tcl

# Channel mouths
# The channels hold each way's bank select and compare, but their open ends
# are where the routes enter, so the placer is kept out of them softly.
proc soft_blockage {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
}
foreach place $pending_places {
  lassign $place inst orientation
  if {$orientation ne "MY"} continue
  lassign [box_um $inst] x0 y0 x1 y1
  if {$y0 > [lindex $pending_box 1] + 1.0} continue
  soft_blockage $x1 $y0 [expr {$x1 + $channel_width}] [expr {$y0 + $mouth_depth}]
}
lassign [box_um [lindex $ring_rams 0]] x0 y0 x1 y1
soft_blockage $x1 [expr {$y1 - $mouth_depth}] [expr {$x1 + $channel_width}] $y1

# Scan flops
scan_swap
global_connect

report_design_area
write_db $build_dir/floorplan.odb
