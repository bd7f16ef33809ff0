# Final revision's die, core, pins and power grid against the base's final layout

source [file join [file dirname [info script]] common.tcl]

set base_path [env_or_default FROZEN_BASE_DB build/flow/final.odb]
set final_path [env_or_default FROZEN_DB build/final/flow/final.odb]
foreach path [list $base_path $final_path] {
  if {![file exists $path]} {
    puts "MISS database: $path does not exist"
    exit 1
  }
}

# Final revision, with the bad case if one is given
if {[catch {read_db $final_path} error]} {
  puts "MISS database: $final_path could not be read ($error)"
  exit 1
}
set final_block [ord::get_db_block]
if {$final_block eq "NULL"} {
  puts "MISS database: $final_path holds no block"
  exit 1
}
if {[env_or_default FROZEN_CHANGE ""] ne ""} {
  puts "applying $::env(FROZEN_CHANGE)"
  source $::env(FROZEN_CHANGE)
}

# A session holds one database through read_db, so the base is read into a
# second database of its own through odb.
set base_db [odb::dbDatabase_create]
if {[catch {odb::read_db $base_db $base_path} error]} {
  puts "MISS database: $base_path could not be read ($error)"
  exit 1
}
set base_chip [$base_db getChip]
set base_block [expr {$base_chip eq "NULL" ? "NULL" : [$base_chip getBlock]}]
if {$base_block eq "NULL"} {
  puts "MISS database: $base_path holds no block"
  exit 1
}
puts "base $base_path: [$base_block getName]"
puts "final revision $final_path: [$final_block getName]"

set misses 0
proc miss {key text} {
  puts "MISS $key: $text"
  incr ::misses
}

proc rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc box_layer {box} {
  if {![$box isVia]} { return [[$box getTechLayer] getName] }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [$via getName]
}

# Elements of one sorted list that the other lacks, counted with repeats
proc missing_from {list other} {
  set count [dict create]
  foreach item $other { dict incr count $item }
  set missing {}
  foreach item $list {
    if {[dict exists $count $item] && [dict get $count $item] > 0} {
      dict incr count $item -1
    } else {
      lappend missing $item
    }
  }
  return $missing
}

proc examples {items} {
  if {![llength $items]} { return "" }
  set shown [join [lrange $items 0 2] "; "]
  if {[llength $items] > 3} { append shown "; ..." }
  return " ($shown)"
}

# Units, die and core
set base_dbu [$base_block getDbUnitsPerMicron]
set final_dbu [$final_block getDbUnitsPerMicron]
if {$base_dbu != $final_dbu} { miss units "$final_dbu database units per um, the base has $base_dbu" }

foreach {key getter} {die getDieArea core getCoreArea} {
  set base_area [rect [$base_block $getter]]
  set final_area [rect [$final_block $getter]]
  if {$base_area eq $final_area} {
    puts "$key ($base_area) equal"
  } else {
    miss $key "($final_area), the base has ($base_area)"
  }
}

# Rows
proc row_list {block} {
  lsort [lmap row [$block getRows] {
    list {*}[$row getOrigin] [[$row getSite] getName] [$row getOrient] [$row getSiteCount] [$row getSpacing] [$row getDirection]
  }]
}
set base_rows [row_list $base_block]
set final_rows [row_list $final_block]
if {![llength $base_rows]} {
  miss rows "the base has no rows"
} elseif {$base_rows eq $final_rows} {
  puts "rows [llength $base_rows] equal"
} else {
  set lost [missing_from $base_rows $final_rows]
  set added [missing_from $final_rows $base_rows]
  miss rows "[llength $final_rows] rows against [llength $base_rows] in the base, [llength $lost] of the base's rows gone or changed[examples $lost], [llength $added] new[examples $added]"
}

# Pins: direction, signal type and every box with its layer
proc pin_table {block} {
  set pins [dict create]
  foreach bterm [$block getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] { lappend boxes [list [box_layer $box] {*}[rect $box]] }
    }
    dict set pins [$bterm getName] [list [$bterm getIoType] [$bterm getSigType] [lsort $boxes]]
  }
  return $pins
}
set base_pins [pin_table $base_block]
set final_pins [pin_table $final_block]
set pin_misses [dict create pin_missing {} pin_extra {} pin_type {} pin_layer {} pin_move {}]
set equal_pins 0
dict for {name base} $base_pins {
  if {![dict exists $final_pins $name]} {
    dict lappend pin_misses pin_missing $name
    continue
  }
  lassign $base io signal boxes
  lassign [dict get $final_pins $name] final_io final_signal final_boxes
  set equal 1
  if {$io ne $final_io || $signal ne $final_signal} {
    dict lappend pin_misses pin_type "$name $final_io $final_signal, base $io $signal"
    set equal 0
  }
  if {![llength $final_boxes] && [llength $boxes]} {
    dict lappend pin_misses pin_missing "$name has no pin shape"
    set equal 0
  } elseif {[lmap box $boxes { lindex $box 0 }] ne [lmap box $final_boxes { lindex $box 0 }]} {
    dict lappend pin_misses pin_layer "$name [join $final_boxes { + }], base [join $boxes { + }]"
    set equal 0
  } elseif {$boxes ne $final_boxes} {
    dict lappend pin_misses pin_move "$name [join $final_boxes { + }], base [join $boxes { + }]"
    set equal 0
  }
  if {![llength $boxes]} {
    dict lappend pin_misses pin_missing "$name has no pin shape in the base"
    set equal 0
  }
  incr equal_pins $equal
}
foreach name [dict keys $final_pins] {
  if {![dict exists $base_pins $name]} { dict lappend pin_misses pin_extra $name }
}
if {![dict size $base_pins]} { miss pin_missing "the base has no pins" }
dict for {key found} $pin_misses {
  set total [dict size [expr {$key eq "pin_extra" ? $final_pins : $base_pins}]]
  if {[llength $found]} { miss $key "[llength $found] of $total pins[examples $found]" }
}
puts "pins $equal_pins of [dict size $base_pins] equal, [dict size $final_pins] in the final revision"

# Supply nets' special wires: layer or via, rectangle and shape type of every box
proc supply_shapes {block} {
  set shapes [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set boxes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] { lappend boxes [list [box_layer $box] {*}[rect $box] [$box getWireShapeType]] }
    }
    dict set shapes [$net getName] [lsort $boxes]
  }
  return $shapes
}
set base_supplies [supply_shapes $base_block]
set final_supplies [supply_shapes $final_block]
if {![dict size $base_supplies]} { miss supply "the base has no supply nets" }
dict for {net boxes} $base_supplies {
  if {![dict exists $final_supplies $net]} {
    miss supply "$net is not a supply net in the final revision"
    continue
  }
  set final_boxes [dict get $final_supplies $net]
  if {![llength $boxes]} {
    miss supply "$net has no special shapes in the base"
  } elseif {$boxes eq $final_boxes} {
    puts "$net special shapes [llength $boxes] equal"
  } else {
    set lost [missing_from $boxes $final_boxes]
    set added [missing_from $final_boxes $boxes]
    miss supply "$net has [llength $lost] of the base's [llength $boxes] special shapes gone or changed[examples $lost] and [llength $added] new[examples $added]"
  }
}
foreach net [dict keys $final_supplies] {
  if {![dict exists $base_supplies $net]} { miss supply "$net is a supply net only in the final revision" }
}

if {$misses} {
  puts "FAIL frozen: $misses misses"
  exit 1
}
puts "PASS frozen"
