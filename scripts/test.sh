#!/usr/bin/env bash
# The project's test: function checks, the flow through spare placement, early constraint checks.
# Steps that share no files run side by side (the function checks at 8 jobs beside the flow at its
# 4 threads); each step's output is printed whole, in order, once it ends.
set -euo pipefail
cd "$(dirname "$0")/.."

export TMPDIR=/tmp
export HOME="${HOME:-/tmp}"
export PATH="/usr/local/bin:$PATH"

# Tools from the machine image; apt packages the checks need
missing=0
for tool in signoff openroad yosys verilator python3 make; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi

logs=build/ci/logs
rm -rf "$logs"
mkdir -p "$logs"

# A chain of steps in one background job, each started once the one before has ended
chain() {
  local name
  for name in "$@"; do
    "step_$name" > "$logs/$name.log" 2>&1
    echo "$? $SECONDS" > "$logs/$name.rc"
    SECONDS=0
  done
}

step_function() {
  # Function: lock, design, bench, mutants and coverage of the sign-off command
  signoff run signoff/wcc.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/function
}
step_stream-bench() {
  # Stream testbench on the RTL, through its own runner
  make stream-bench
}
step_idle-bench() {
  # Idle testbench on the RTL: no transfer and no macro clock edge at idle
  make idle-bench
}
step_reset-capture() {
  # Core reset assertion on pclk captured with either value by every pclk flop
  make reset-capture
}
step_flow() {
  # Flow through spare placement, with its own fatal checks
  make spares
}
step_floorplan() {
  # Placed design against the floorplan, scan and spare targets
  make check-place CHECK_DB=8_spares.odb
}
step_early() {
  # Constraints and taps on the placed database
  signoff run signoff/wcc.toml --early build/wcc/8_spares.odb -j 8 --out build/ci/early
}

# The function checks and the stream and idle testbenches beside the flow; the two placed checks side by side after it
( set +e; SECONDS=0; chain function stream-bench idle-bench reset-capture ) &
function_job=$!
( set +e; SECONDS=0; step_flow > "$logs/flow.log" 2>&1; echo "$? $SECONDS" > "$logs/flow.rc" ) &
flow_job=$!
wait "$flow_job" || true
flow_rc=$(cut -d' ' -f1 "$logs/flow.rc")
if [ "$flow_rc" -eq 0 ]; then
  ( set +e; SECONDS=0; chain floorplan ) &
  floorplan_job=$!
  ( set +e; SECONDS=0; chain early ) &
  early_job=$!
  wait "$floorplan_job" "$early_job" || true
fi
wait "$function_job" || true

passed=0
failed=0
for name in function stream-bench idle-bench reset-capture flow floorplan early; do
  echo "=== $name"
  if [ ! -f "$logs/$name.rc" ]; then
    echo "--- $name: FAIL (not run: the flow failed)"
    failed=$((failed + 1))
    continue
  fi
  cat "$logs/$name.log"
  read -r rc seconds < "$logs/$name.rc"
  if [ "$rc" -eq 0 ]; then
    echo "--- $name: pass (${seconds} s)"
    passed=$((passed + 1))
  else
    echo "--- $name: FAIL (exit $rc, ${seconds} s)"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
