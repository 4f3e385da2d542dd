#!/bin/sh
# Runs the workload and vectors tests at 6 and 7 lanes, which the signoff bench does not cover.
cd "$(dirname "$0")/.."
status=0
for lanes in 6 7; do
  echo "LANES = $lanes"
  tests/bench.sh -l "$lanes" workload vectors || status=1
done
exit $status
