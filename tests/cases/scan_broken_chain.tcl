# Scan netlist with one chain broken: the scan input of the flop halfway along
# chain 3 is moved onto that flop's own D net

set chain 3

foreach lef $::env(SCAN_LEFS) { read_lef $lef }
read_verilog $::env(SCAN_NETLIST)
link_design tuamotu_ct
set block [ord::get_db_block]

proc one_in_one_out {inst} {
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $inputs] == 1 && [llength $outputs] == 1} { return [lindex $outputs 0] }
  return NULL
}

# Next flop on the chain, through any buffers on the way
proc next_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $inst }
      set output [one_in_one_out $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  return NULL
}

set bterm [$block findBTerm "scan_in\[$chain\]"]
if {$bterm eq "NULL"} { set bterm [$block findBTerm "scan_in\\\[$chain\\\]"] }
if {$bterm eq "NULL"} { error "no port scan_in\[$chain\]" }

# Walk the chain once to count it, then again to its middle flop
set flops {}
set net [$bterm getNet]
while {[set flop [next_flop $net]] ne "NULL" && $flop ni $flops} {
  lappend flops $flop
  set net [[$flop findITerm QN] getNet]
}
if {[llength $flops] < 3} { error "chain $chain has [llength $flops] flops" }
set position [expr {[llength $flops] / 2}]
set victim [lindex $flops $position]

set scan_input [$victim findITerm SI]
set old_net [$scan_input getNet]
set new_net [[$victim findITerm D] getNet]
$scan_input disconnect
$scan_input connect $new_net
puts "broken chain $chain: SI of [$victim getName], flop [expr {$position + 1}] of [llength $flops], moved from [$old_net getName] to [$new_net getName]"

write_verilog $::env(SCAN_BROKEN_NETLIST)
