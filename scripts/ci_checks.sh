#!/usr/bin/env bash
# Landing checks

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "ci: --- $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: $name FAILED after $((SECONDS - start)) s"
  fi
}

# Run the sign-off command; only exit 0 (PASS, OPEN or PARTIAL) counts
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  mkdir -p "$(dirname "$out")"
  signoff run "$config" "$@" --out "$out" > "$out.log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' "$out.log"
  return $status
}

step "tools installed" make check-tools
step "sign-off lock, design, bench, coverage and mutants" signoff_step signoff/tpoh.toml build/signoff/ci-function \
  --only lock,design,bench,coverage,mutants -j 8
step "design description of the fast grade" make build/fast/design.json
step "sign-off design of the fast grade" signoff_step signoff/tpoh_fast.toml build/signoff/ci-fast-design --only design
step "reset ports behind every asynchronous pin" make check-resets
step "reset check rejects shared link resets" make check-resets-bad
step "flow through placement" make flow
step "floorplan check rejects a bad layout" make check-floorplan-bad
step "equivalence of the placed netlist with the RTL" make equiv-placed
step "early sign-off on the placed layout" signoff_step signoff/tpoh.toml build/signoff/ci-early --early build/flow/placed.def

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
