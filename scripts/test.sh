#!/usr/bin/env bash
# The project's test: function checks, the flow through spare placement, early constraint checks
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

passed=0
failed=0

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    echo "--- $name: pass"
    passed=$((passed + 1))
  else
    echo "--- $name: FAIL"
    failed=$((failed + 1))
  fi
}

# Function: lock, design, bench, mutants and coverage of the sign-off command
step function signoff run signoff/wcc.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/function

# Stream testbench on the RTL, through its own runner
step stream-bench make stream-bench

# Flow through spare placement, with its own fatal checks
step flow make spares

# Placed design against the floorplan, scan and spare targets
step floorplan make check-place CHECK_DB=8_spares.odb

# Constraints and taps on the placed database
step early signoff run signoff/wcc.toml --early build/wcc/8_spares.odb -j 8 --out build/ci/early

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
