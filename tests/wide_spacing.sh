#!/bin/sh
set -u
cd "$(dirname "$0")/.."
script=scripts/wide_spacing.py
passed=0
failed=0

miss() {
  echo "wide spacing FAIL: $*"
  failed=$((failed + 1))
}
. tests/refused.sh

for tool in python3 klayout "${PYTHON_EXE:-}"; do
  command -v "$tool" > /dev/null || { echo "wide spacing FAIL: missing tool '$tool' (PYTHON_EXE must name a Python with klayout)"; exit 1; }
done
folder=$(mktemp -d)
trap 'rm -rf "$folder"' EXIT
"$PYTHON_EXE" tests/cases/wide_spacing/layouts.py "$folder" || { echo "wide spacing FAIL: the cases were not written"; exit 1; }

# each pair under its rule's space must be found once, and nothing else
output=$(python3 "$script" "$folder/close.gds" wide_spacing 2>&1)
code=$?
if [ $code -ne 1 ]; then
  miss "close: exit $code: $output"
else
  for line in \
    "M1.e: 1 places (2 edge pairs)" \
    "M3.e: 1 places (2 edge pairs)" \
    "M5.f: 1 places (2 edge pairs)" \
    "TM2.bR: 1 places (2 edge pairs)" \
    "TM2.bR at (50.00, 63.00) in wide_spacing" \
    "wide_spacing: 4 places in wide_spacing"; do
    if echo "$output" | grep -qF "$line"; then
      passed=$((passed + 1))
    else
      miss "close: no line '$line'"
    fi
  done
fi

# the same pairs at each rule's space
output=$(python3 "$script" "$folder/apart.gds" wide_spacing 2>&1)
code=$?
if [ $code -ne 0 ] || ! echo "$output" | grep -qF "wide_spacing: 0 places in wide_spacing"; then
  miss "apart: exit $code: $output"
else
  passed=$((passed + 1))
fi

# inputs that must be refused, each with the reason the script must give
refused none.gds "no GDS" python3 "$script" "$folder/none.gds" wide_spacing
refused bare.gds "no Metal1" python3 "$script" "$folder/bare.gds" wide_spacing
refused "--rules M6.e" "unknown rule M6.e" python3 "$script" "$folder/close.gds" wide_spacing --rules M6.e

echo "wide spacing: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
