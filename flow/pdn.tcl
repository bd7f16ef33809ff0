# Power grid: rails on M1 and M2, straps on M5 to M9, block pins on M9

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value [[$block getCoreArea] ll] { expr {double($value) / $dbu} }] core_x0 core_y0

global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps
# Each strap is one minimum-width wire on an unreserved track, so that the
# stacks from M8 to M6 never touch a track kept for the chip's buses. VDD and
# VSS sit one reserved period apart, and the pitch is a whole number of periods.
set m7 [$tech findLayer $reserved_layer]
set m7_pitch [expr {double([$m7 getPitch]) / $dbu}]
set m7_width [expr {double([$m7 getWidth]) / $dbu}]
set m7_tracks [lmap x [[$block findTrackGrid $m7] getGridX] { expr {double($x) / $dbu} }]
set m7_start [lindex $m7_tracks 0]
set period [expr {$reserved_period * $m7_pitch}]
set first [expr {($reserved_phase + 1) % $reserved_period}]
set strap_x [expr {$m7_start + $first * $m7_pitch}]
while {$strap_x - $m7_width / 2 < $core_x0 + 0.5} { set strap_x [expr {$strap_x + $period}] }
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$period - $m7_width}] \
  -pitch [expr {28 * $period}] -offset [format %.3f [expr {$strap_x - $core_x0}]]

add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 10.8 -offset 2.0

# Cut pitches keep the via arrays above M6 within the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macros: their M4 rails meet the M5 straps
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0} \
  -orient {R0 R180 MX MY}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Reserved M7 tracks
# Routing obstructions over every third track keep the block's own wires off
# the tracks that the chip's buses use. pdngen reads them as obstructions to
# its own straps, so they go in once the grid stands.
set track_xs [[$block findTrackGrid $m7] getGridX]
set half_width [expr {[$m7 getWidth] / 2}]
set die_top [[$block getDieArea] yMax]
set die_right [[$block getDieArea] xMax]
set reserved_count 0
for {set i $reserved_phase} {$i < [llength $track_xs]} {incr i $reserved_period} {
  set x [lindex $track_xs $i]
  if {$x - $half_width < 0 || $x + $half_width > $die_right} continue
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] 0 [expr {$x + $half_width}] $die_top
  incr reserved_count
}
puts "reserved $reserved_count $reserved_layer tracks"


write_db $build_dir/pdn.odb
