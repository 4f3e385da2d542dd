#!/bin/sh
set -u
cd "$(dirname "$0")/.."

# -r FILE takes FILE in place of the RTL file of the same name, to check a modified copy of one module
folder=build/scan_sim/four_state
replacement=""
while getopts "o:r:" option; do
  case "$option" in
    o) folder="$OPTARG" ;;
    r) replacement="$OPTARG" ;;
    *) exit 2 ;;
  esac
done

fail() {
  echo "four-state FAIL: $*"
  exit 1
}

# tools and sources
for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || fail "missing tool $tool"
done
# Icarus 12 leaves the delayed nets of the kit's timing checks undriven, so the clock-gate cell gives X
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus Verilog ${version:-of unknown version} found, 13 or later needed"
kit="${PDK_ROOT:-/nonexistent}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
if [ -n "$replacement" ]; then
  [ -f "$replacement" ] || fail "missing file $replacement"
  name=$(basename "$replacement")
  echo "$files" | grep -q "rtl/$name" || fail "no RTL file $name to replace"
  files=$(echo "$files" | sed "s#rtl/$name#$replacement#")
  echo "rtl/$name replaced by $replacement"
fi
for file in $files tb/models/*.sv "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v"; do
  [ -f "$file" ] || fail "missing file $file"
done
mkdir -p "$folder"

status=0
for level in top stripe; do
  start=$(date +%s)

  # the kit's model of the clock-gate cell; every other cell model is unused
  iverilog -g2012 -o "$folder/$level.vvp" -s "four_state_${level}_tb" "tests/four_state_${level}_tb.sv" \
    $files tb/models/*.sv "$kit/sg13g2_stdcell.v" "$kit/sg13g2_udp.v" > "$folder/${level}_build.log" 2>&1
  if [ $? -ne 0 ]; then
    grep -i "error" "$folder/${level}_build.log" | head -5
    echo "$level: compile error"
    status=1
    continue
  fi

  (cd "$folder" && timeout 120 vvp -n "$level.vvp") > "$folder/$level.log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -qx "FOUR STATE PASS" "$folder/$level.log" \
    && ! grep -q "^FAIL\|^ERROR" "$folder/$level.log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  echo "$level: $verdict in $(( $(date +%s) - start )) s"
  grep "^FAIL\|^ERROR\|traces:\|results:" "$folder/$level.log" | head -8 | sed 's/^/  /'
  [ $code -eq 0 ] || echo "  simulator exit $code"
done

[ $status -eq 0 ] && echo "four-state PASS" || echo "four-state FAIL"
exit $status
