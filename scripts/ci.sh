#!/usr/bin/env bash
# The landing checks: function, own checks, and the flow through global placement.
set -uo pipefail
cd "$(dirname "$0")/.."

threads="${FLOW_THREADS:-4}"
passed=0
failed=0
mkdir -p build/ci

step() {
  local name="$1"
  shift
  echo "== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass"
    return 0
  fi
  failed=$((failed + 1))
  echo "   FAIL (last lines of build/ci/$name.log)"
  tail -15 "build/ci/$name.log" | sed 's/^/   /'
  return 1
}

# function checks of signoff, side by side with synthesis
function_checks() {
  signoff run signoff/tuamotu_ct.toml -j "$threads" \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci_function
}
step signoff-function function_checks &
function_job=$!
step synth make synth FLOW_THREADS="$threads"
if wait "$function_job"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# The final revision's sources and function checks run beside the base's
# placement, which leaves threads free for most of its length.
final_checks() {
  make final-sources &&
    signoff run signoff/tuamotu_ct_final.toml -j 2 \
      --only lock,design,bench --out build/signoff/ci_final
}
step signoff-final final_checks &
final_job=$!

step xstate scripts/xstate.sh
step xstate-bad scripts/xstate.sh --bad
step xstate-final scripts/xstate.sh --final
step xstate-final-bad scripts/xstate.sh --final --bad
step global-place make global_place FLOW_THREADS="$threads"
step check-floorplan make check-floorplan-global FLOW_THREADS="$threads"
step check-floorplan-bad make check-floorplan-bad FLOW_THREADS="$threads"
step check-flow-bad make check-flow-bad FLOW_THREADS="$threads"
step early make early-global FLOW_THREADS="$threads"
if wait "$final_job"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
