#!/usr/bin/env bash
# Runs the landing checks, the long ones side by side, and prints one line per step and a total.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci

step() {
  local name=$1
  shift
  if "$@" >"$log/$name.log" 2>&1; then
    echo "PASS $name" >"$log/$name.result"
  else
    echo "FAIL $name (see $log/$name.log)" >"$log/$name.result"
  fi
}

rm -f "$log"/*.result

# function checks of both levels, coverage and mutants included
step top_function signoff run signoff/tex_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_tex_top &
step stripe_function signoff run signoff/tex_stripe.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_tex_stripe &

# whole bench at 8 lanes, with its monitors
step bench tests/bench.sh -o build/ci/bench &

# no control output unknown after reset, four-state
step four_state tests/four_state.sh -o build/ci/four_state &

# edge bank arbitration, which the lockstep stripes never exercise
step edge_bank tests/edge_bank.sh -o build/ci/edge_bank &

# the current density figures on hand-worked cases
step current_density tests/current_density.sh &

# the wide-line spacing check on drawn cases
step wide_spacing tests/wide_spacing.sh &

# partition flow through placement, floorplan targets and early sign-off, then the top's
# synthesis, which reads the partition's views, and its early sign-off
(
  step stripe_place make place-stripe STRIPE_CORES=4
  step floorplan_check make floorplan-check STRIPE_CORES=4
  step stripe_early make early-stripe STRIPE_CORES=4
  step top_synth make top-synth STRIPE_CORES=4 TOP_CORES=4
  step top_early make top-early STRIPE_CORES=4 TOP_CORES=4
) &

wait

passed=0
failed=0
for result in "$log"/*.result; do
  cat "$result"
  if grep -q '^PASS' "$result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
for name in top_function stripe_function stripe_early top_early; do
  grep -h '^SIGNOFF' "$log/$name.log" 2>/dev/null
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 12 ]
