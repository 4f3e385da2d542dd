#!/bin/sh
# Builds the top-level bench on the RTL with the kit's SRAM models and runs the named tests.
# usage: tests/bench.sh [-l LANES] [-s SEED] [test ...]
set -e
cd "$(dirname "$0")/.."

lanes=""
seed=""
while getopts "l:s:" option; do
  case "$option" in
    l) lanes="$OPTARG" ;;
    s) seed="$OPTARG" ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
tests="${*:-workload frames stalls config reset_clk reset_ahb reset_min bist jtag vectors edges}"

work="build/bench/lanes${lanes:-default}"
mkdir -p "$work"
sram="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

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
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$work/sg13g2_slgcp_1.v" \
  tb/tex_top_tb.sv > "$work/build.log" 2>&1 || { grep -m 20 "%Error" "$work/build.log"; echo "build failed"; exit 1; }
echo "build: $(( $(date +%s) - start )) s"
fi

status=0
for test in $tests; do
  arguments="+test=$test"
  if [ -n "$seed" ]; then
    arguments="$arguments +seed=$seed"
  fi
  begin=$(date +%s.%N)
  "$work/obj/tex_top_tb" $arguments +period_ns=7.407 > "$work/$test.log" 2>&1 || true
  elapsed=$(echo "$(date +%s.%N) - $begin" | bc)
  last=$(grep -v "^- \|^$" "$work/$test.log" | tail -1)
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
