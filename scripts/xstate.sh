#!/usr/bin/env bash
# Four-state Icarus simulation of tuamotu_ct after reset
#
# The base's RTL is compiled as written. Icarus does not compile the final
# revision's RTL (a loop index into a packed array on the left of a
# nonblocking assignment, in ct_groups and ct_regs), so with --final the
# patched RTL is first elaborated by Yosys's read_slang (the front end that the
# flow synthesises from), processes turned into multiplexers and registers by
# proc, with no optimisation, and written out as Verilog for Icarus.
set -uo pipefail

cd "$(dirname "$0")/.." || exit 1
root=$PWD
work=$root/build/xstate
bad_case=tests/cases/xstate_bad_reset.patch
sim_limit=300

mode=clean
revision=base
for arg in "$@"; do
  case "$arg" in
    --bad) mode=bad ;;
    --final) revision=final ;;
    *)
      echo "usage: scripts/xstate.sh [--final] [--bad]" >&2
      echo "  --final  the final revision: the RTL with eco/final/rtl.patch, elaborated by Yosys first" >&2
      echo "  --bad    run on a copy with $bad_case (with --final," >&2
      echo "           tests/cases/xstate_final_bad_limit.patch), exit 0 only if the check fails there" >&2
      exit 2
      ;;
  esac
done
final_patch=eco/final/rtl.patch
final_design=eco/final/design.json
final_prefix=build/final/src/
if [ "$revision" = final ]; then
  work=$root/build/xstate_final
  bad_case=tests/cases/xstate_final_bad_limit.patch
fi

tools="iverilog vvp python3 timeout"
[ "$mode" = bad ] && tools="$tools patch tar"
[ "$revision" = final ] && tools="$tools patch tar yosys"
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

  # RTL in the order of the revision's design.json, then the macro and
  # clock-gate models. The final revision's list names the patched copy under
  # build/final/src/, which here is the copy at $source_root.
  local design=design.json
  [ "$revision" = final ] && design=$final_design
  local models=(tb/models/fakeram_256x128.v tb/models/fakeram7_256x32.v tb/models/ICGx1_ASAP7_75t_L.v)
  sources=$(python3 -c '
import json, sys
files = json.load(open(sys.argv[1]))["files"]
prefix = sys.argv[2]
for name in files:
    if prefix and not name.startswith(prefix):
        sys.exit("file outside " + prefix + ": " + name)
    print(name[len(prefix):])
' "$source_root/$design" "$([ "$revision" = final ] && echo "$final_prefix")") \
    || { echo "xstate: cannot read the file list of $design"; return 2; }
  [ -n "$sources" ] || { echo "xstate: $design lists no RTL"; return 2; }
  mapfile -t sources <<< "$sources"
  for file in "${sources[@]}" "${models[@]}" tb/xstate_tb.sv; do
    [ -f "$source_root/$file" ] || { echo "xstate: $file missing"; return 2; }
  done

  if [ "$revision" = final ]; then
    # Yosys elaboration: the models are read as black boxes and not written out
    {
      echo "read_verilog -lib -sv ${models[*]}"
      echo "read_slang --top tuamotu_ct --keep-hierarchy --ignore-assertions -D SYNTHESIS ${sources[*]}"
      echo "hierarchy -check -top tuamotu_ct"
      echo "proc"
      echo "check -assert"
      echo "write_verilog -noattr $out/final_rtl.v"
    } > "$out/elaborate.ys"
    if ! (cd "$source_root" && yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys") > /dev/null 2>&1; then
      echo "xstate: Yosys did not elaborate the final revision, see $out/elaborate.log"
      grep -iE "error" "$out/elaborate.log" | head -20
      return 2
    fi
    [ -s "$out/final_rtl.v" ] || { echo "xstate: Yosys wrote no Verilog"; return 2; }
    sources=("$out/final_rtl.v")
  fi
  sources+=("${models[@]}" tb/xstate_tb.sv)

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

# The final revision's sources: a copy of the checkout with its RTL patch
make_final_copy() {
  local copy=$1
  rm -rf "$copy"
  mkdir -p "$copy"
  tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$copy" -xf - || { echo "xstate: copy failed"; return 1; }
  patch -p1 --batch --forward --fuzz=0 -d "$copy" < "$root/$final_patch" > "$work/final_patch.log" 2>&1 || {
    echo "xstate: $final_patch does not apply"
    cat "$work/final_patch.log"
    return 1
  }
}

mkdir -p "$work"
if [ "$mode" = clean ] && [ "$revision" = final ]; then
  make_final_copy "$work/final_copy" || exit 1
  run_check "$work/final_copy" "$work/clean"
  status=$?
  echo "xstate: run time $(( $(date +%s) - start )) s"
  exit "$status"
fi

if [ "$mode" = clean ]; then
  run_check "$root" "$work/clean"
  status=$?
  echo "xstate: run time $(( $(date +%s) - start )) s"
  exit "$status"
fi

# bad copy: the whole checkout without build/ and .git (with the final
# revision's patch for --final), then the bad case
copy=$work/bad_copy
if [ "$revision" = final ]; then
  make_final_copy "$copy" || exit 1
else
  rm -rf "$copy"
  mkdir -p "$copy"
  tar -C "$root" --exclude=./build --exclude=./.git -cf - . | tar -C "$copy" -xf - || { echo "xstate: copy failed"; exit 1; }
fi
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
