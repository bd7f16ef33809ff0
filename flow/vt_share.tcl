#!/usr/bin/env tclsh
# SLVT share of the standard cells: tclsh flow/vt_share.tcl NETLIST.v|DESIGN.odb [LIMIT_PCT]
#
# Macros and physical-only cells (taps, fillers, decaps) are left out of the
# count. A cell that is neither a kit cell nor a macro stops the check.

set macro_pattern fakeram*
set physical_pattern {^(TAPCELL|FILLER|DECAP)}

proc flavour {master} {
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> suffix]} { return "" }
  return [dict get {L LVT R RVT SL SLVT SRAM SRAM} $suffix]
}

# Masters of every placed instance, when run inside openroad
proc database_masters {path} {
  read_db $path
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lappend masters [$master getName]
  }
  return $masters
}

# Cell types instantiated in a Verilog netlist; submodules are skipped
proc netlist_masters {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set modules [regexp -all -inline -line {^\s*module\s+(\S+?)\s*[(;#]} $text]
  set defined [lmap {match name} $modules { set name }]
  set masters {}
  set statement ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(module|endmodule|input|output|inout|wire|reg|assign|supply[01])\M} $line]} continue
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> type]} {
      if {$type ni $defined} { lappend masters $type }
    }
  }
  return $masters
}

proc count_share {masters limit_pct} {
  global macro_pattern physical_pattern
  set counts [dict create LVT 0 RVT 0 SLVT 0 SRAM 0]
  set unknown {}
  foreach master $masters {
    if {[string match $macro_pattern $master] || [regexp $physical_pattern $master]} continue
    set vt [flavour $master]
    if {$vt eq ""} {
      lappend unknown $master
      continue
    }
    dict incr counts $vt
  }
  if {[llength $unknown]} {
    puts "FAIL: cells of no known flavour: [lsort -unique $unknown]"
    return 1
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  if {$total == 0} {
    puts "FAIL: no standard cells found"
    return 1
  }
  dict for {vt count} $counts {
    puts [format "%-5s %8d %6.2f%%" $vt $count [expr {100.0 * $count / $total}]]
  }
  set share [expr {100.0 * [dict get $counts SLVT] / $total}]
  if {$share > $limit_pct} {
    puts [format "FAIL: SLVT is %.2f%% of %d cells, above %s%%" $share $total $limit_pct]
    return 1
  }
  puts [format "PASS: SLVT is %.2f%% of %d cells, limit %s%%" $share $total $limit_pct]
  return 0
}

# Inside openroad the design path and limit come from the environment,
# because openroad passes no arguments to its script.
if {[info commands ord::get_db] ne ""} {
  if {[catch {count_share [database_masters $::env(VT_SHARE_INPUT)] $::env(VT_SHARE_LIMIT)} status]} {
    puts "FAIL: $status"
    exit 1
  }
  exit $status
}

if {$argc < 1 || $argc > 2} {
  puts stderr "usage: vt_share.tcl NETLIST.v|DESIGN.odb \[LIMIT_PCT\]"
  exit 2
}
set input [lindex $argv 0]
set limit_pct [expr {$argc == 2 ? [lindex $argv 1] : 25}]
if {![file readable $input]} {
  puts "FAIL: cannot read $input"
  exit 1
}
if {[file extension $input] eq ".odb"} {
  set ::env(VT_SHARE_INPUT) $input
  set ::env(VT_SHARE_LIMIT) $limit_pct
  set status [catch {exec openroad -exit -no_splash -no_init [file normalize [info script]] >@ stdout 2>@ stderr}]
  exit $status
}
if {[catch {count_share [netlist_masters $input] $limit_pct} status]} {
  puts "FAIL: $status"
  exit 1
}
exit $status
