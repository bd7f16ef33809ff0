#!/usr/bin/env bash
# Scan shift simulation of the tuamotu_ct netlist through every chain
set -uo pipefail

cd "$(dirname "$0")/.." || exit 1
root=$PWD
work=$root/build/scansim
bad_case=tests/cases/scan_broken_chain.tcl
broken_chain=3
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
trace_limit=600
compile_limit=1800
sim_limit=600
export TMPDIR=/tmp

usage() {
  echo "usage: scripts/scan_shift.sh [--place | --netlist FILE] [--bad]"
  echo "  without options the netlist is build/flow/final.v"
  echo "  --place    the placed netlist, build/flow/place.v or one written from build/flow/place.odb"
  echo "  --netlist  another tuamotu_ct scan netlist"
  echo "  --bad      break chain $broken_chain in a copy with $bad_case, exit 0 only if the check fails there"
}

mode=clean
source_kind=final
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --bad) mode=bad ;;
    --place) source_kind=place ;;
    --netlist)
      [ $# -ge 2 ] || { usage >&2; exit 2; }
      source_kind=given
      netlist=$2
      shift
      ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
  shift
done

for tool in openroad yosys verilator make timeout; do
  command -v "$tool" > /dev/null || { echo "scan: $tool not found"; exit 1; }
done
verilator --version > /dev/null 2>&1 || { echo "scan: verilator does not run"; exit 1; }

# Kit views
lefs=(
  "$platform/lef/asap7_tech_1x_201209.lef"
  "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
  "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef"
  "$platform/lef/fakeram_256x128.lef"
  "$platform/lef/fakeram7_256x32.lef"
)
shopt -s nullglob
libs=("$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_nldm_*.lib*)
models=(tb/models/*.v)
shopt -u nullglob
for file in "${lefs[@]}" tb/scan_shift_tb.sv "$bad_case"; do
  [ -f "$file" ] || { echo "scan: $file missing"; exit 1; }
done
[ "${#libs[@]}" -eq 10 ] || { echo "scan: expected 10 LVT and SLVT Liberty files at SS, found ${#libs[@]}"; exit 1; }
[ "${#models[@]}" -gt 0 ] || { echo "scan: no macro or clock-gate models in tb/models"; exit 1; }
export SCAN_LEFS="${lefs[*]}"
export SCAN_LIBS="${libs[*]}"

start=$(date +%s)
mkdir -p "$work"

# Netlist
case "$source_kind" in
  final)
    netlist=build/flow/final.v
    [ -f "$netlist" ] || { echo "scan: $netlist missing (--place simulates the placed netlist)"; exit 1; }
    ;;
  place)
    netlist=build/flow/place.v
    database=build/flow/place.odb
    if [ ! -f "$netlist" ] || [ "$database" -nt "$netlist" ]; then
      [ -f "$database" ] || { echo "scan: neither $netlist nor $database exists"; exit 1; }
      netlist=$work/place.v
      echo "read_db $database" > "$work/write_place.tcl"
      echo "write_verilog $netlist" >> "$work/write_place.tcl"
      rm -f "$netlist"
      timeout "$trace_limit" openroad -exit -no_init "$work/write_place.tcl" > "$work/write_place.log" 2>&1 && [ -s "$netlist" ] || {
        echo "scan: no netlist written from $database, see $work/write_place.log"
        exit 1
      }
    fi
    ;;
  given)
    [ -f "$netlist" ] || { echo "scan: $netlist missing"; exit 1; }
    ;;
esac
[[ "$netlist" = /* ]] || netlist=$root/$netlist
echo "scan: netlist ${netlist#"$root"/}"

# Cell models from the kit's Liberty
# Yosys leaves out the clock gate, whose behaviour Liberty gives as a state
# table, so its model comes from tb/models.
mkdir -p "$work/cells"
for lib in "${libs[@]}"; do echo "read_liberty -ignore_miss_func $lib"; done > "$work/cells/read_liberty.ys"
echo "write_verilog -noattr $work/cells/asap7_cells.v" >> "$work/cells/read_liberty.ys"
rm -f "$work/cells/asap7_cells.v"
if ! timeout "$trace_limit" yosys -q -l "$work/cells/read_liberty.log" -s "$work/cells/read_liberty.ys" > /dev/null 2>&1 \
    || ! grep -q "^module SDFHx1_ASAP7_75t_L" "$work/cells/asap7_cells.v"; then
  echo "scan: no cell models from Liberty, see $work/cells/read_liberty.log"
  exit 1
fi

# Chain tracer
# Writes the chain lengths and inversions for the bench, and models of the
# cells that Liberty leaves out. Exits 1 when a chain is open or a scan flop
# is on no chain, after writing its figures so that the bench still runs.
cat > "$work/trace_chains.tcl" << 'TRACE'
foreach lef $::env(SCAN_LEFS) { read_lef $lef }
foreach lib $::env(SCAN_LIBS) { read_liberty $lib }
read_verilog $::env(SCAN_NETLIST)
link_design tuamotu_ct
set block [ord::get_db_block]

# Sense of a one-input, one-output cell from its Liberty function: 0 for a
# buffer, 1 for an inverter, empty for any other cell
set senses {}
proc repeater_sense {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $::senses $name]} { return [dict get $::senses $name] }
  set inputs {}
  set outputs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} { lappend inputs [$mterm getName] }
    if {[$mterm getIoType] eq "OUTPUT"} { lappend outputs [$mterm getName] }
  }
  set sense ""
  if {![$master isBlock] && [llength $inputs] == 1 && [llength $outputs] == 1} {
    set pins [get_lib_pins -quiet "*/$name/[lindex $outputs 0]"]
    if {[llength $pins] == 1} {
      set function [string map {( "" ) "" " " ""} [[lindex $pins 0] function]]
      if {$function eq [lindex $inputs 0]} { set sense 0 }
      if {$function eq "![lindex $inputs 0]"} { set sense 1 }
    }
  }
  dict set ::senses $name $sense
  return $sense
}

proc signal_iterm {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {$direction eq "input" && [$iterm isInputSignal]} { return $iterm }
    if {$direction eq "output" && [$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc port_name {bterm} {
  return [string map {\\ ""} [$bterm getName]]
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { set bterm [$::block findBTerm [string map {[ \\[ ] \\]} $name]] }
  if {$bterm eq "NULL"} { return NULL }
  return [$bterm getNet]
}

# A scan flop passes its state on inverted from QN, or from Q
proc scan_output {flop} {
  foreach {pin sense} {QN 1 Q 0} {
    set iterm [$flop findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { return [list [$iterm getNet] $sense] }
  }
  return [list NULL 0]
}

# Scan inputs and scan outputs behind a net, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  set visited {}
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    if {$net eq "NULL" || [dict exists $visited $net]} continue
    dict set visited $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [port_name $bterm]]} { lappend found [list port [port_name $bterm] $inverted] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inverted]
      } elseif {[set sense [repeater_sense $inst]] ne ""} {
        lappend pending [list [[signal_iterm $inst output] getNet] [expr {$inverted ^ $sense}]]
      }
    }
  }
  return $found
}

# The flop, port or other cell that drives a net, through buffers and inverters
proc scan_driver {net} {
  set inverted 0
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [port_name $bterm] $inverted] }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { return [list none "" $inverted] }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL"} {
      return [list flop $inst [expr {$inverted ^ ([[$driver getMTerm] getName] eq "QN")}]]
    }
    set sense [repeater_sense $inst]
    if {$sense eq ""} { return [list cell $inst $inverted] }
    set inverted [expr {$inverted ^ $sense}]
    set net [[signal_iterm $inst input] getNet]
  }
  return [list none "" $inverted]
}

set chain_count 0
while {[port_net "scan_in\[$chain_count\]"] ne "NULL"} { incr chain_count }
if {$chain_count == 0} { error "the netlist has no connected scan_in port" }

set on_chain {}
set lengths {}
set inversions {}
set open_chains 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end "scan_out\[$chain\]"

  # Forward from the scan input
  set net [port_net "scan_in\[$chain\]"]
  set length 0
  set inverted 0
  set problem ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after flop $length"
      break
    }
    lassign [lindex $loads 0] kind object sense
    set inverted [expr {$inverted ^ $sense}]
    if {$kind eq "port"} {
      if {$object ne $end} { set problem "flop $length drives $object" }
      break
    }
    if {[dict exists $on_chain $object]} {
      set problem "[$object getName] is on chain [dict get $on_chain $object] already"
      break
    }
    dict set on_chain $object $chain
    incr length
    lassign [scan_output $object] net sense
    set inverted [expr {$inverted ^ $sense}]
  }

  # An open chain is also traced back from its scan output, so that the
  # bench shifts through both parts and shows the break.
  if {$problem ne ""} {
    incr open_chains
    set net [port_net $end]
    set tail 0
    set tail_inverted 0
    while {1} {
      lassign [scan_driver $net] kind object sense
      set tail_inverted [expr {$tail_inverted ^ $sense}]
      if {$kind ne "flop" || [dict exists $on_chain $object]} break
      dict set on_chain $object $chain
      incr tail
      set net [[$object findITerm SI] getNet]
    }
    if {$kind in {flop cell}} { set object [$object getName] }
    puts "scan: chain $chain is open, $problem, and $end goes back $tail flops to $kind $object"
    incr length $tail
    set inverted [expr {$inverted ^ $tail_inverted}]
  }

  lappend lengths $length
  lappend inversions $inverted
  puts "scan: chain $chain traced, $length flops, [expr {$inverted ? {inverting} : {not inverting}}]"
}

set off_chain 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![dict exists $on_chain $inst]} { incr off_chain }
}
if {$off_chain} { puts "scan: $off_chain scan flops are on no chain" }

# Chains for the bench
set include [open $::env(SCAN_RUN)/scan_chains.svh w]
puts $include "// Traced from $::env(SCAN_NETLIST)"
puts $include "localparam int chain_count = $chain_count;"
puts $include "localparam int chain_length \[chain_count\] = '{[join $lengths {, }]};"
set bits [lmap value $inversions { expr {$value ? "1'b1" : "1'b0"} }]
puts $include "localparam bit chain_inverted \[chain_count\] = '{[join $bits {, }]};"
close $include

# Empty models of cells without signal pins (taps, fillers), and the clock
# gate under every other size that the netlist uses
set models [open $::env(SCAN_RUN)/netlist_cells.v w]
set masters {}
foreach inst [$block getInsts] { dict set masters [[$inst getMaster] getName] [$inst getMaster] }
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} { incr signals }
  }
  if {$signals == 0} {
    puts $models "module $name;\nendmodule\n"
  } elseif {[string match ICG* $name] && $name ne "ICGx1_ASAP7_75t_L"} {
    puts $models "module $name (GCLK, ENA, SE, CLK);"
    puts $models "  output GCLK;\n  input ENA;\n  input SE;\n  input CLK;\n"
    puts $models "  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));"
    puts $models "endmodule\n"
  }
}
close $models

if {$open_chains || $off_chain} { exit 1 }
TRACE

# Trace, build and run the bench on netlist $1 in folder $2.
# Returns 0 on a pass, 1 on a failed chain and 2 when the check could not run.
run_check() {
  local source=$1
  local out=$2
  local trace_status
  local status

  rm -rf "$out"
  mkdir -p "$out"

  SCAN_NETLIST=$source SCAN_RUN=$out timeout "$trace_limit" \
    openroad -exit -no_init "$work/trace_chains.tcl" > "$out/trace.log" 2>&1
  trace_status=$?
  grep "^scan: " "$out/trace.log"
  if [ "$trace_status" -gt 1 ] || [ ! -s "$out/scan_chains.svh" ]; then
    echo "scan: the chains were not traced (exit $trace_status), see $out/trace.log"
    grep -E "^\[ERROR|^Error" "$out/trace.log" | head -5
    return 2
  fi

  # Netlist, cells and bench
  if ! timeout "$compile_limit" verilator --binary --timing -j 4 --top-module scan_shift_tb \
      --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -I"$out" --Mdir "$out/obj" -o scan_shift \
      "$work/cells/asap7_cells.v" "$out/netlist_cells.v" "${models[@]}" "$source" tb/scan_shift_tb.sv \
      > "$out/compile.log" 2>&1; then
    echo "scan: Verilator did not build the bench, see $out/compile.log"
    grep -E "^%Error" "$out/compile.log" | head -10
    return 2
  fi
  grep -E "^%Warning" "$out/compile.log" | head -10 | sed 's/^/scan: verilator: /'

  timeout "$sim_limit" "$out/obj/scan_shift" > "$out/sim.log" 2>&1
  status=$?
  grep -E "^(scan: |SCAN SHIFT)" "$out/sim.log"
  if [ "$status" -eq 124 ]; then
    echo "scan: simulation stopped after $sim_limit s"
    return 2
  fi
  if [ "$status" -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$out/sim.log" && ! grep -q "^SCAN SHIFT FAIL" "$out/sim.log"; then
    [ "$trace_status" -eq 0 ] && return 0
    return 1
  fi
  if [ "$status" -ne 0 ] && grep -q "^SCAN SHIFT FAIL" "$out/sim.log" && ! grep -q "^SCAN SHIFT PASS" "$out/sim.log"; then
    return 1
  fi
  echo "scan: simulation ended (exit $status) without a pass or fail line, see $out/sim.log"
  tail -5 "$out/sim.log"
  return 2
}

if [ "$mode" = clean ]; then
  run_check "$netlist" "$work/clean"
  status=$?
  echo "scan: run time $(( $(date +%s) - start )) s"
  case "$status" in
    0) echo "scan: every chain shifted" ;;
    1) echo "scan: the scan shift check failed" ;;
    *) echo "scan: the scan shift check could not run" ;;
  esac
  exit "$status"
fi

# Broken copy of the netlist
mkdir -p "$work/bad"
broken=$work/bad/broken.v
rm -f "$broken"
if ! SCAN_NETLIST=$netlist SCAN_BROKEN_NETLIST=$broken timeout "$trace_limit" \
    openroad -exit -no_init "$bad_case" > "$work/bad/break.log" 2>&1 || [ ! -s "$broken" ]; then
  echo "scan: $bad_case did not write a broken netlist, see $work/bad/break.log"
  exit 1
fi
grep "^broken chain" "$work/bad/break.log" | sed 's/^/scan: /'

run_check "$broken" "$work/bad/run"
status=$?
echo "scan: run time $(( $(date +%s) - start )) s"

# The break must show in the trace and in the shift of that chain alone
log=$work/bad/run/sim.log
expected=yes
[ "$status" -eq 1 ] || expected=no
grep -q "^scan: chain $broken_chain is open" "$work/bad/run/trace.log" || expected=no
grep -q "^scan: chain $broken_chain FAILED" "$log" || expected=no
grep -q "^SCAN SHIFT FAIL: 1 of " "$log" || expected=no
if [ "$expected" = yes ]; then
  echo "scan: the check failed on chain $broken_chain of $bad_case as expected"
  exit 0
fi
echo "scan: the check did not fail on chain $broken_chain alone with $bad_case"
exit 1
