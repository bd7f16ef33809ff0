#!/usr/bin/env bash
# Four-state Icarus simulation of tuamotu_ct after reset
set -uo pipefail

cd "$(dirname "$0")/.." || exit 1
root=$PWD
work=$root/build/xstate
bad_case=tests/cases/xstate_bad_reset.patch
sim_limit=300

mode=clean
case "${1:-}" in
  "") ;;
  --bad) mode=bad ;;
  *)
    echo "usage: scripts/xstate.sh [--bad]" >&2
    echo "  --bad  run on a copy with $bad_case, exit 0 only if the check fails there" >&2
    exit 2
    ;;
esac

tools="iverilog vvp python3 timeout"
[ "$mode" = bad ] && tools="$tools patch tar"
for tool in $tools; do
  command -v "$tool" > /dev/null || { echo "xstate: $tool not found"; exit 1; }
done

# Compile and run the bench on the sources under $1, with scratch in $2.
# Returns 0 on a pass line, 1 on a fail line and 2 when the check could not run.
run_check() {
  local source_root=$1
  local out=$2
  local sources
  local status

  rm -rf "$out"
  mkdir -p "$out"

  # RTL in the order of design.json, then the macro and clock-gate models
  sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "$source_root/design.json") || { echo "xstate: cannot read the file list of design.json"; return 2; }
  [ -n "$sources" ] || { echo "xstate: design.json lists no RTL"; return 2; }
  mapfile -t sources <<< "$sources"
  sources+=(tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/ICGx1_ASAP7_75t_L.v tb/xstate_tb.sv)
  for file in "${sources[@]}"; do
    [ -f "$source_root/$file" ] || { echo "xstate: $file missing"; return 2; }
  done

  # The RTL has no delays, so its missing time unit is harmless and not reported.
  if ! (cd "$source_root" && iverilog -g2012 -Wall -Wno-timescale -s xstate_tb -o "$out/xstate.vvp" "${sources[@]}") \
      > "$out/compile.log" 2>&1; then
    echo "xstate: Icarus did not compile the design, see $out/compile.log"
    grep -iE "error|sorry" "$out/compile.log" | head -20
    return 2
  fi
  grep -iE "warning|sorry" "$out/compile.log" | sed 's/^/xstate: iverilog: /'

  (cd "$source_root" && timeout "$sim_limit" vvp -n "$out/xstate.vvp") > "$out/sim.log" 2>&1
  status=$?
  grep -E "^(xstate|XSTATE)" "$out/sim.log"

  if [ "$status" -eq 124 ]; then
    echo "xstate: simulation stopped after $sim_limit s"
    return 2
  fi
  if [ "$status" -eq 0 ] && grep -q "^XSTATE PASS" "$out/sim.log" && ! grep -q "^XSTATE FAIL" "$out/sim.log"; then
    return 0
  fi
  if [ "$status" -ne 0 ] && grep -q "^XSTATE FAIL" "$out/sim.log" && ! grep -q "^XSTATE PASS" "$out/sim.log"; then
    return 1
  fi
  echo "xstate: simulation ended (exit $status) without a pass or fail line, see $out/sim.log"
  tail -5 "$out/sim.log"
  return 2
}

start=$(date +%s)

if [ "$mode" = clean ]; then
  run_check "$root" "$work/clean"
  status=$?
  echo "xstate: run time $(( $(date +%s) - start )) s"
  exit "$status"
fi

# bad copy: the whole checkout without build/ and .git, then the patch
copy=$work/bad_copy
rm -rf "$copy"
mkdir -p "$copy"
tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$copy" -xf - || { echo "xstate: copy failed"; exit 1; }
patch -p1 --batch --forward -d "$copy" < "$bad_case" > "$work/bad_patch.log" 2>&1 || {
  echo "xstate: $bad_case does not apply"
  cat "$work/bad_patch.log"
  exit 1
}

run_check "$copy" "$work/bad"
status=$?
echo "xstate: run time $(( $(date +%s) - start )) s"
if [ "$status" -eq 1 ] && grep -q " is unknown" "$work/bad/sim.log"; then
  echo "xstate: the check failed on $bad_case as expected"
  exit 0
fi
echo "xstate: the check did not fail on an unknown output with $bad_case"
exit 1
