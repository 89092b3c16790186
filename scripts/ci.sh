#!/usr/bin/env bash
# Continuous-integration steps

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

# Run one step, count it, keep going
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL in $((SECONDS - start)) s"
  fi
}

run_step "model self-test" python3 model/test_model.py
run_step "unit tests of the arithmetic and the control" make unit
run_step "unit tests of every ECO copy, with their bad inputs" make -f eco/Makefile eco-unit ECO_DIR=build/eco
run_step "port latencies of one-pair runs on every revision's RTL, and the RTL before the gather change" make throughput-cases
run_step "sign-off of RTL and testbench" signoff run signoff/wge.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci
run_step "flow through placement and its checks" make ci-flow
run_step "pin order table against the floorplan" make pin-check
run_step "sign-off power sources match the floorplan" python3 scripts/power_sources.py --bumps build/layout/floorplan/bumps.csv --check signoff/wge.power.toml
run_step "equivalence of the placed netlist" make equiv
run_step "four-state reset check" make xcheck
run_step "aimed resets of the register-access tests" make access-probe
run_step "counter carry into every upper bit" make counter-carry
run_step "proofs of the two equivalent mutants" make mutant-proof
run_step "ECO B rulebook mutants against the stream test and latency case G" make eco-mutant-answers
run_step "scan shift through every chain of the placed netlist" make scan-shift SCAN_ODB=build/layout/place/placed.odb SCAN_NETLIST=build/layout/place/placed.v SCAN_CHAINS=build/layout/place/scan_chains.tsv
run_step "early sign-off of the placed design" make early
run_step "copy of the grade's RTL and the ECO benches" make grade-copy eco-trees
run_step "sign-off of the grade's RTL and testbench" signoff run signoff/wge_1ghz.toml --only lock,design,bench --out build/signoff-ci-grade
run_step "aims of the grade's testbench in phase at 1.25, 1.1 and 1.0 ns" make grade-access-probe
run_step "flow of the grade through placement and its checks" make grade-place
run_step "early sign-off of the grade's placed design" make grade-early
run_step "flow of revision D through placement and its checks" make revd-place
run_step "early sign-off of revision D's placed design" make revd-early
run_step "revision D's sign-off power sources match its floorplan" python3 scripts/power_sources.py --bumps build/revd/layout/floorplan/bumps.csv --check signoff/wge_d.power.toml
run_step "revision D's array equal to revision C's from reset, and its bad copy different" make revd-equiv-array

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
