#!/bin/sh
# Builds the top-level bench on the RTL with the SRAM models in tb/models and the monitors in
# tests/bench_monitors.sv, and runs the named tests.
# usage: tests/bench.sh [-l LANES] [-s SEED] [-o FOLDER] [test ...]
set -e
cd "$(dirname "$0")/.."

lanes=""
seed=""
folder=""
while getopts "l:s:o:" option; do
  case "$option" in
    l) lanes="$OPTARG" ;;
    s) seed="$OPTARG" ;;
    o) folder="$OPTARG" ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
tests="${*:-workload frames stalls config,map_write reset_clk reset_ahb,reset_cut reset_min,reset_hold bist bist_fault,bist_status jtag vectors edges}"

work="${folder:-build/bench}/lanes${lanes:-default}"
mkdir -p "$work"

# the clock-gate cell for simulation: the enable latch is open while CLK is low
cat > "$work/sg13g2_slgcp_1.v" <<'MODEL'
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable;
  always @(*) if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
MODEL

define=""
if [ -n "$lanes" ]; then
  define="-DTEX_LANES=$lanes"
fi
start=$(date +%s)
if [ -z "$NO_BUILD" ]; then
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL $define \
  --top-module tex_top_tb -Mdir "$work/obj" -o tex_top_tb \
  rtl/tex_pkg.sv $(ls rtl/*.sv | grep -v tex_pkg.sv) \
  tb/models/*.sv "$work/sg13g2_slgcp_1.v" \
  tb/tex_top_tb.sv tests/bench_monitors.sv > "$work/build.log" 2>&1 || { grep -m 20 "%Error" "$work/build.log"; echo "build failed"; exit 1; }
echo "build: $(( $(date +%s) - start )) s"
fi

status=0
for test in $tests; do
  arguments="+test=$test"
  case ",$test," in
    *,bist_fault,*|*,bist_status,*) arguments="$arguments +sram_fault" ;;
  esac
  if [ -n "$seed" ]; then
    arguments="$arguments +seed=$seed"
  fi
  begin=$(date +%s.%N)
  "$work/obj/tex_top_tb" $arguments +period_ns=7.407 > "$work/$test.log" 2>&1 || true
  elapsed=$(echo "$(date +%s.%N) - $begin" | bc)
  # the monitors print their totals after the verdict
  last=$(grep -v "^- \|^$\|^monitors: " "$work/$test.log" | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$work/$test.log"; then
    verdict=PASS
  else
    verdict=FAIL
    status=1
  fi
  printf '%-10s %s %6.1f s\n' "$test" "$verdict" "$elapsed"
  grep "^FIGURE" "$work/$test.log" | sed 's/^/    /' || true
  if [ "$verdict" = FAIL ]; then
    grep -m 5 "BENCH FAIL\|%Error\|Assertion" "$work/$test.log" | sed 's/^/    /'
  fi
done
exit $status
