#!/bin/sh
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/current_density
script=scripts/current_density.py
passed=0
failed=0

miss() {
  echo "current density FAIL: $*"
  failed=$((failed + 1))
}
. tests/refused.sh

command -v python3 > /dev/null || { echo "current density FAIL: missing tool python3"; exit 1; }
for file in "$script" "$cases/shapes.csv"; do
  [ -f "$file" ] || { echo "current density FAIL: missing file $file"; exit 1; }
done

# figures worked by hand at 1.25 times the currents in grid/ir/VDD.current.csv
output=$(python3 "$script" "$cases/grid" --shapes "$cases/shapes.csv" --nets VDD 2>&1)
code=$?
if [ $code -ne 0 ]; then
  miss "grid: exit $code: $output"
else
  for line in \
    "VDD wire cell      Metal1        0.26       2    0.200   0.769     0.36 mA  55.6%" \
    "VDD wire followpin Metal1        0.44       1    0.250   0.568   1.0 mA/um  56.8%" \
    "VDD wire stripe    TopMetal1     2.50       1    5.000   2.000  15.0 mA/um  13.3%" \
    "VDD wire ring      TopMetal2    12.00       2   10.000   0.833  16.0 mA/um   5.2%" \
    "VDD via  TopVia2         2   1.3333  10.0  13.3%    8.000    6   12.000   48" \
    "current_density: worst share of the limit 56.8% at 1.25 times the solved currents"; do
    if echo "$output" | grep -qF "$line"; then
      passed=$((passed + 1))
    else
      miss "grid: no line '$line'"
    fi
  done
fi

# inputs that must be refused, each with the reason the script must give
for pair in \
  "over_limit:a wire or cut is over its limit" \
  "off_grid:1 of the solver's resistors lie on no shape of the net" \
  "truncated:line 11 has 3 fields" \
  "missing:missing"; do
  name=${pair%%:*}
  refused "$name" "${pair#*:}" python3 "$script" "$cases/$name" --shapes "$cases/shapes.csv" --nets VDD
done

echo "current density: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
