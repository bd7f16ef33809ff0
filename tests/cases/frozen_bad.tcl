# Faults put into the final revision's database, one per run, for the frozen check to find

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set fault $::env(CHECK_FAULT)
set site [[lindex [$block getRows] 0] getSite]

proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  list $bterm $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc replace_pin {bterm pin layer x0 y0 x1 y1} {
  set status [$pin getPlacementStatus]
  odb::dbBPin_destroy $pin
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus $status
}

switch -- $fault {
  die {
    # One row taller
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + [$site getHeight]}]]
  }
  core {
    # One site narrower on the east
    set core [$block getCoreArea]
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [expr {[$core xMax] - [$site getWidth]}] [$core yMax]]
  }
  rows {
    odb::dbRow_destroy [lindex [$block getRows] end]
  }
  pin_move {
    # The decision valid one M4 track north
    lassign [pin_box dec_valid] bterm pin layer x0 y0 x1 y1
    set pitch [$layer getPitch]
    replace_pin $bterm $pin $layer $x0 [expr {$y0 + $pitch}] $x1 [expr {$y1 + $pitch}]
  }
  pin_layer {
    # The insert valid two layers up on the same rectangle
    lassign [pin_box ins_valid] bterm pin layer x0 y0 x1 y1
    set upper [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 2}]]
    replace_pin $bterm $pin $upper $x0 $y0 $x1 $y1
  }
  pin_type {
    [$block findBTerm drain_ready] setIoType INPUT
  }
  pin_missing {
    odb::dbBTerm_destroy [$block findBTerm miss_valid]
  }
  pin_extra {
    # A spare pin beside the decision valid
    lassign [pin_box dec_valid] - - layer x0 y0 x1 y1
    set net [odb::dbNet_create $block frozen_spare]
    set bterm [odb::dbBTerm_create $net frozen_spare]
    $bterm setIoType OUTPUT
    set pin [odb::dbBPin_create $bterm]
    set offset [expr {4 * [$layer getPitch]}]
    odb::dbBox_create $pin $layer $x0 [expr {$y0 + $offset}] $x1 [expr {$y1 + $offset}]
    $pin setPlacementStatus PLACED
  }
  supply {
    # The first VDD strap on M8 moved one pitch across its length
    set m8 [$tech findLayer M8]
    set strap NULL
    foreach swire [[$block findNet VDD] getSWires] {
      foreach box [$swire getWires] {
        if {$strap eq "NULL" && ![$box isVia] && [$box getTechLayer] eq $m8} {
          set strap $box
          set strap_wire $swire
        }
      }
    }
    set pitch [$m8 getPitch]
    lassign [list [$strap xMin] [$strap yMin] [$strap xMax] [$strap yMax] [$strap getWireShapeType]] x0 y0 x1 y1 shape
    lassign [expr {$x1 - $x0 > $y1 - $y0 ? [list 0 $pitch] : [list $pitch 0]}] dx dy
    odb::dbSBox_destroy $strap
    odb::dbSBox_create $strap_wire $m8 [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}] $shape
  }
  default {
    error "unknown fault $fault"
  }
}
