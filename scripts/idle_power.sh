#!/usr/bin/env bash
# Idle power of a routed tuamotu_ct layout at TT
set -uo pipefail

cd "$(dirname "$0")/.." || exit 1
root=$PWD
bench=tests/cases/idle_tb.sv
bad_case=tests/cases/idle_bad_power.tcl
bad_netlist_case=tests/cases/idle_bad_gate.sed
bad_faults="annotation liberty parasitics gated"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
platform=$FLOW_HOME/platforms/asap7
compile_limit=2400
sim_limit=900
power_limit=1800
export TMPDIR=/tmp

usage() {
  echo "usage: scripts/idle_power.sh [--final] [--bad] [--layout DIR] [--spef FILE] [--work DIR]"
  echo "  --final   the final revision, whose layout is build/final/flow"
  echo "  --bad     run the power script on each fault of $bad_case ($bad_faults),"
  echo "            and the bench on the netlist that $bad_netlist_case breaks;"
  echo "            exit 0 only if each fails for its own reason"
  echo "  --layout  the folder of final.v, final.odb and eco.spef (build/flow, or build/final/flow with --final)"
  echo "  --spef    parasitics at TT other than the layout's eco.spef"
  echo "  --work    work folder (IDLE_WORK, else build/idle)"
}

revision=base
mode=clean
layout=""
spef=""
work=${IDLE_WORK:-build/idle}
while [ $# -gt 0 ]; do
  case "$1" in
    --final) revision=final ;;
    --bad) mode=bad ;;
    --layout|--spef|--work)
      [ $# -ge 2 ] || { usage >&2; exit 2; }
      case "$1" in
        --layout) layout=$2 ;;
        --spef) spef=$2 ;;
        --work) work=$2 ;;
      esac
      shift
      ;;
    -h|--help) usage; exit 0 ;;
    *) usage >&2; exit 2 ;;
  esac
  shift
done
if [ -z "$layout" ]; then
  layout=build/flow
  [ "$revision" = final ] && layout=build/final/flow
fi
[[ "$layout" = /* ]] || layout=$root/$layout
[[ "$work" = /* ]] || work=$root/$work
[ -z "$spef" ] || [[ "$spef" = /* ]] || spef=$root/$spef

for tool in openroad yosys verilator awk sed cmp sha256sum timeout; do
  command -v "$tool" > /dev/null || { echo "idle: $tool not found"; exit 1; }
done

netlist=$layout/final.v
shopt -s nullglob
libs=("$platform"/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_TT_nldm_*.lib*)
models=(tb/models/*.v)
shopt -u nullglob
for file in "$netlist" "$layout/final.odb" "$bench" "$bad_case" "$bad_netlist_case" flow/idle_power.tcl; do
  [ -f "$file" ] || { echo "idle: $file missing"; exit 1; }
done
[ -z "$spef" ] || [ -f "$spef" ] || { echo "idle: $spef missing"; exit 1; }
[ "${#libs[@]}" -eq 10 ] || { echo "idle: expected 10 LVT and SLVT Liberty files at TT, found ${#libs[@]}"; exit 1; }
[ "${#models[@]}" -gt 0 ] || { echo "idle: no macro or clock-gate models in tb/models"; exit 1; }

start=$(date +%s)
out=$work/$revision
mkdir -p "$work/cells" "$out"
echo "idle: $revision, layout $layout, work $out"

# Cell models from the kit's Liberty
# Yosys leaves out the clock gate, whose behaviour Liberty gives as a state
# table, so its model comes from tb/models.
cells=$work/cells/asap7_cells.v
for lib in "${libs[@]}"; do echo "read_liberty -ignore_miss_func $lib"; done > "$work/cells/read_liberty.ys"
echo "write_verilog -noattr $cells" >> "$work/cells/read_liberty.ys"
rm -f "$cells"
if ! timeout 600 yosys -q -l "$work/cells/read_liberty.log" -s "$work/cells/read_liberty.ys" > /dev/null 2>&1 \
    || ! grep -q "^module SDFHx1_ASAP7_75t_L" "$cells"; then
  echo "idle: no cell models from Liberty, see $work/cells/read_liberty.log"
  exit 1
fi

# Every cell of the netlist needs a model. Other sizes of the clock gate
# take the ICGx1 model; any other cell stops the run.
extra=$out/netlist_cells.v
: > "$extra"
missing=0
for master in $(grep -oE '^\s+[A-Za-z0-9_]+\s+\\?[^ ]+\s+\(' "$netlist" | awk '{print $1}' | sort -u); do
  grep -q "^module $master\b" "$cells" "${models[@]}" && continue
  if [[ "$master" == ICG* ]]; then
    printf 'module %s (GCLK, ENA, SE, CLK);\n  output GCLK;\n  input ENA;\n  input SE;\n  input CLK;\n\n  ICGx1_ASAP7_75t_L gate (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK));\nendmodule\n\n' "$master" >> "$extra"
  else
    echo "idle: no model of $master"
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 1

# Build the bench on netlist $1 in folder $2, unless that folder holds a
# build of the same inputs, and run it. Returns 0 on a pass, 1 on a failed
# check and 2 when the run could not happen.
simulate() {
  local source=$1
  local folder=$2
  local stamp
  local status
  local plusargs=(+vcd="$folder/idle_raw.vcd")
  [ "$revision" = final ] && plusargs+=(+final)

  mkdir -p "$folder"
  stamp=$( { sha256sum "$cells" "$extra" "${models[@]}" "$source" "$bench"; verilator --version; } | sha256sum | cut -d' ' -f1)
  if [ "$(cat "$folder/build.stamp" 2>/dev/null)" != "$stamp" ] || [ ! -x "$folder/obj/idle" ]; then
    rm -rf "$folder/obj" "$folder/build.stamp"
    local compile_start=$(date +%s)
    if ! timeout "$compile_limit" verilator --binary --timing --trace --trace-underscore -j 4 --top-module idle_tb \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --Mdir "$folder/obj" -o idle \
        "$cells" "$extra" "${models[@]}" "$source" "$bench" > "$folder/compile.log" 2>&1; then
      echo "idle: Verilator did not build the bench, see $folder/compile.log"
      grep -E "^%Error" "$folder/compile.log" | head -10
      return 2
    fi
    echo "$stamp" > "$folder/build.stamp"
    echo "idle: bench built in $(( $(date +%s) - compile_start )) s"
  fi

  local sim_start=$(date +%s)
  timeout "$sim_limit" "$folder/obj/idle" "${plusargs[@]}" > "$folder/sim.log" 2>&1
  status=$?
  grep -E "^(idle: |IDLE )" "$folder/sim.log"
  echo "idle: simulation ran $(( $(date +%s) - sim_start )) s"
  if [ "$status" -eq 0 ] && grep -q "^IDLE PASS" "$folder/sim.log" && ! grep -q "^IDLE FAIL" "$folder/sim.log"; then
    return 0
  fi
  if [ "$status" -ne 0 ] && [ "$status" -ne 124 ] && grep -q "^IDLE FAIL" "$folder/sim.log" && ! grep -q "^IDLE PASS" "$folder/sim.log"; then
    return 1
  fi
  echo "idle: simulation ended (exit $status) without a pass or fail line, see $folder/sim.log"
  tail -5 "$folder/sim.log"
  return 2
}

# Activity of the idle window, unless this netlist and bench gave it already
window=$out/idle_window.vcd
window_stamp=$( { sha256sum "$cells" "$extra" "${models[@]}" "$netlist" "$bench"; verilator --version; echo "$revision"; } | sha256sum | cut -d' ' -f1)
if [ -s "$window" ] && [ "$(cat "$out/window.stamp" 2>/dev/null)" = "$window_stamp" ]; then
  echo "idle: the activity of this netlist and bench is already in $window"
else
  rm -f "$window" "$out/window.stamp"
  simulate "$netlist" "$out"
  status=$?
  if [ "$status" -ne 0 ]; then
    echo "idle: the idle run did not pass, see $out/sim.log"
    exit 1
  fi

  # The checks after the window go on writing to the file, so it is cut at
  # the window's end, which falls on a clock edge
  read -r window_start window_end < <(sed -nE 's/^idle: window ([0-9]+) ps to ([0-9]+) ps.*/\1 \2/p' "$out/sim.log")
  if [ -z "${window_start:-}" ] || [ -z "${window_end:-}" ]; then
    echo "idle: the run gave no window, see $out/sim.log"
    exit 1
  fi
  awk -v end="$window_end" '/^#[0-9]+$/ { if (substr($0, 2) + 0 > end) exit } { print }' "$out/idle_raw.vcd" > "$window"
  first=$(grep -m 1 '^#[0-9]' "$window")
  last=$(grep '^#[0-9]' "$window" | tail -1)
  if [ "$first" != "#$window_start" ] || [ "$last" != "#$window_end" ]; then
    echo "idle: $window spans $first to $last, not the window #$window_start to #$window_end"
    rm -f "$window"
    exit 1
  fi
  rm -f "$out/idle_raw.vcd"
  echo "$window_stamp" > "$out/window.stamp"
  echo "idle: activity of $(( (window_end - window_start) / 1000 )) ns in $window"
fi

# Power at TT
# Runs flow/idle_power.tcl on the activity, with a bad case and fault when
# given; returns the script's exit status.
run_power() {
  local log=$1
  local change=$2
  local fault=$3
  local report=$4
  FLOW_BUILD=$out FLOW_THREADS=4 IDLE_LAYOUT=$layout IDLE_SPEF=$spef IDLE_VCD=$window IDLE_REVISION=$revision \
    IDLE_REPORT=$report IDLE_CHANGE=$change IDLE_FAULT=$fault \
    timeout "$power_limit" openroad -exit -no_init flow/idle_power.tcl > "$log" 2>&1
}

mkdir -p "$out/reports"
if [ "$mode" = clean ]; then
  power_start=$(date +%s)
  run_power "$out/power.log" "" "" "$out/reports/idle_power.rpt"
  status=$?
  grep -E "^(MISS |activity: |parasitics: |applying )" "$out/power.log"
  echo "idle: power script ran $(( $(date +%s) - power_start )) s, report $out/reports/idle_power.rpt"
  echo "idle: run time $(( $(date +%s) - start )) s"
  if [ "$status" -eq 0 ] && grep -q "^IDLE_POWER $revision " "$out/power.log"; then
    grep "^IDLE_POWER $revision " "$out/power.log"
    exit 0
  fi
  echo "idle: the power script failed (exit $status), see $out/power.log"
  grep -E "^(Error|\[ERROR)" "$out/power.log" | head -5
  exit 1
fi

# Each fault must fail the power script with a miss of its own name
for fault in $bad_faults; do
  log=$out/power_bad_$fault.log
  run_power "$log" "$root/$bad_case" "$fault" "$out/reports/idle_power_bad_$fault.rpt"
  status=$?
  if [ "$status" -eq 0 ]; then
    echo "idle: $fault: the power script passed"
    exit 1
  fi
  grep -m 1 "^MISS $fault:" "$log" || {
    echo "idle: $fault: the power script failed without a $fault miss (exit $status), see $log"
    tail -5 "$log"
    exit 1
  }
done
echo "idle: the power script failed on each fault of $bad_case"

# The bench on a netlist whose key gate never opens must fail on the key
mkdir -p "$out/bad_netlist"
broken=$out/bad_netlist/final.v
sed -f "$bad_netlist_case" "$netlist" > "$broken"
if cmp -s "$netlist" "$broken"; then
  echo "idle: $bad_netlist_case changed nothing in $netlist"
  exit 1
fi
simulate "$broken" "$out/bad_netlist"
status=$?
rm -f "$out/bad_netlist/idle_raw.vcd"
echo "idle: run time $(( $(date +%s) - start )) s"
# The key gate has copies in layout, and the copy that loses its enable
# holds the bits of whichever key word it clocks (KEY0 on the base, KEY1 and
# KEY2 on the final revision of run gating_4), so any key word may fail.
if [ "$status" -eq 1 ] && grep -q "FAILED KEY[0-4] (0x0[0-9a-f]*) reads " "$out/bad_netlist/sim.log"; then
  echo "idle: the bench failed on the hash key with $bad_netlist_case"
  echo "idle: the idle checks failed on each bad case as expected"
  exit 0
fi
echo "idle: the bench did not fail on the hash key with $bad_netlist_case"
exit 1
