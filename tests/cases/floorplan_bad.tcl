# Faults put into a good placed design, one per run, for the floorplan check to find

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(CHECK_FAULT)

proc first_macro {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { return $inst }
  }
  error "no macro matches $pattern"
}

switch -- $fault {
  outline {
    # Die 5% taller than the outline's ratio
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] * 21 / 20}]]
  }
  utilization {
    # A netlist 20% larger than the one the outline was sized for
    set area [odb::dbDoubleProperty_find $block netlist_cell_area]
    $area setValue [expr {[$area getValue] * 1.2}]
  }
  orientation {
    # A bank 0 macro left unmirrored, its pins facing away from the channel
    set macro [first_macro *way*0*bank*0*]
    $macro setPlacementStatus PLACED
    $macro setOrient R0
    $macro setPlacementStatus FIRM
  }
  halo {
    # A cell pulled up against a macro's edge
    set macro [first_macro *way*0*bank*1*]
    set box [$macro getBBox]
    foreach inst [$block getInsts] {
      if {[string match *BUF* [[$inst getMaster] getName]]} { set cell $inst; break }
    }
    $cell setLocation [expr {[$box xMin] - $dbu}] [expr {[$box yMin] + 20 * $dbu}]
  }
  blockage {
    foreach blockage [$block getBlockages] {
      if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
    }
  }
  pins {
    # A decision pin on the west side
    place_pin -pin_name dec_valid -layer M4 -location {0 150} -pin_size {0.2 0.024} -force_to_die_boundary
  }
  layers {
    # The flow's signal layers reaching M8
    set ::signal_layers {M2 M8}
  }
  tracks {
    # A supply strap on the first reserved M7 track
    set m7 [[[ord::get_db] getTech] findLayer M7]
    set x [lindex [[$block findTrackGrid $m7] getGridX] 30]
    set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
    odb::dbSBox_create $swire $m7 [expr {$x - 64}] 0 [expr {$x + 64}] [[$block getDieArea] yMax] STRIPE
  }
  wires {
    # A signal wire on the first reserved M7 track, read as a routed net
    set m7 [[[ord::get_db] getTech] findLayer M7]
    set x [lindex [[$block findTrackGrid $m7] getGridX] 30]
    set fragment [file join [file dirname $::env(CHECK_DB)] floorplan_bad_wire.def]
    set handle [open $fragment w]
    puts $handle "UNITS DISTANCE MICRONS $dbu ;"
    puts $handle "NETS 1 ;"
    puts $handle "- bad_wire"
    puts $handle "  + ROUTED M7 ( $x 10000 ) ( * 50000 ) ;"
    puts $handle "END NETS"
    close $handle
    set ::extra_def_files [list $fragment]
  }
  chains {
    # One flop taken off its chain
    foreach inst [$block getInsts] {
      set scan_input [$inst findITerm SI]
      if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        break
      }
    }
  }
  default {
    error "unknown fault $fault"
  }
}
