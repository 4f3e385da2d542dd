#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage() {
  cat <<'EOF'
usage: scripts/flat_timing.sh [options]

Times tex_top flat, with its four tex_stripe instances, in one sta session for each mode and
corner, and measures the clk tree across the hierarchy at each corner.

  --top DIR                 sign-off folder of the top (default build/signoff/tex_top)
  --stripe DIR              sign-off folder of the partition (default build/signoff/tex_stripe)
  --netlists TOP STRIPE     netlists in place of DIR/layout/final.v
  --spef CORNER TOP STRIPE  SPEF files of one corner in place of DIR/parasitics/CORNER*.spef
  --estimate TOP STRIPE     development: netlists and parasitics estimated from two placed databases
  --no-parasitics           development: no parasitics at all
  --modes LIST              default "func shift mbist"
  --corners LIST            default "slow fast"
  --unannotated N           most driven nets without parasitics (default 10)
  --out DIR                 default build/flat
EOF
  exit 2
}

top=build/signoff/tex_top
stripe=build/signoff/tex_stripe
top_netlist=
stripe_netlist=
declare -A top_spef stripe_spef
estimate=
parasitics=extracted
modes="func shift mbist"
corners="slow fast"
unannotated=10
out=build/flat
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --stripe) stripe=$2; shift 2 ;;
    --netlists) top_netlist=$2; stripe_netlist=$3; shift 3 ;;
    --spef) top_spef[$2]=$3; stripe_spef[$2]=$4; shift 4 ;;
    --estimate) estimate="$2 $3"; parasitics=estimated; shift 3 ;;
    --no-parasitics) parasitics=none; shift ;;
    --modes) modes=$2; shift 2 ;;
    --corners) corners=$2; shift 2 ;;
    --unannotated) unannotated=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) usage ;;
  esac
done
mkdir -p "$out"
started=$SECONDS

# A file named by its corner, as the sign-off tool writes parasitics/CORNER.spef.
corner_file() {
  local found
  found=$(compgen -G "$1/parasitics/$2*.spef")
  if [ "$(echo "$found" | grep -c .)" -ne 1 ]; then
    echo "flat_timing: want one $1/parasitics/$2*.spef, found: ${found:-none}" >&2
    return 1
  fi
  echo "$found"
}

# development parasitics: the flow's wire estimate on the placed databases, one set for both corners
if [ -n "$estimate" ]; then
  read -r top_odb stripe_odb <<<"$estimate"
  mkdir -p "$out/estimate"
  libraries=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
  for level in tex_top tex_stripe; do
    odb=$top_odb
    [ $level = tex_stripe ] && odb=$stripe_odb
    cat >"$out/estimate/$level.tcl" <<EOF
read_liberty $libraries/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/\${macro}_slow_1p08V_125C.lib
}
read_db $(realpath "$odb")
source $libraries/../setRC.tcl
estimate_parasitics -placement -spef_file $level.spef
write_verilog $level.v
EOF
    (cd "$out/estimate" && nice openroad -no_splash -no_init -threads 1 -exit $level.tcl >$level.log 2>&1) || {
      echo "flat_timing: estimating $level from $odb failed, see $out/estimate/$level.log" >&2
      exit 1
    }
  done
  top_netlist=$out/estimate/tex_top.v
  stripe_netlist=$out/estimate/tex_stripe.v
  for corner in $corners; do
    top_spef[$corner]=$out/estimate/tex_top.spef
    stripe_spef[$corner]=$out/estimate/tex_stripe.spef
  done
fi

top_netlist=${top_netlist:-$top/layout/final.v}
stripe_netlist=${stripe_netlist:-$stripe/layout/final.v}
if [ $parasitics = extracted ]; then
  for corner in $corners; do
    [ -n "${top_spef[$corner]:-}" ] || top_spef[$corner]=$(corner_file "$top" $corner) || exit 1
    [ -n "${stripe_spef[$corner]:-}" ] || stripe_spef[$corner]=$(corner_file "$stripe" $corner) || exit 1
  done
fi

# One session for each mode and corner, two at a time. The clk tree is measured in the
# functional sessions, which therefore go first.
session() {
  local mode=$1 corner=$2
  local folder=$out/$mode-$corner
  mkdir -p "$folder"
  rm -f "$folder"/summary.txt "$folder"/clock.txt
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_PARASITICS=$parasitics FLAT_REPORTS=$folder \
    FLAT_TOP_NETLIST=$top_netlist FLAT_STRIPE_NETLIST=$stripe_netlist \
    FLAT_TOP_SPEF=${top_spef[$corner]:-} FLAT_STRIPE_SPEF=${stripe_spef[$corner]:-} \
    FLAT_UNANNOTATED_LIMIT=$unannotated FLAT_CLOCKS=$([ $mode = func ] && echo 1 || echo 0) \
    nice sta -no_splash -threads 1 -exit scripts/flat_timing.tcl >"$folder/sta.log" 2>&1
  echo $? >"$folder/status"
}
running=0
for mode in $modes; do
  for corner in $corners; do
    if [ $running -ge 2 ]; then
      wait -n
      running=$((running - 1))
    fi
    session $mode $corner &
    running=$((running + 1))
  done
done
wait

# summary
failed=0
for mode in $modes; do
  for corner in $corners; do
    [ "$(cat "$out/$mode-$corner/status" 2>/dev/null)" = 0 ] || failed=1
  done
done
{
  printf '%-6s %-5s %-10s %9s %11s %6s %9s %11s %6s %4s  %s\n' mode corner parasitics \
    setup_wns setup_tns ends hold_wns hold_tns ends warn result
  for mode in $modes; do
    for corner in $corners; do
      folder=$out/$mode-$corner
      if [ -s "$folder/summary.txt" ]; then
        cat "$folder/summary.txt"
      else
        printf '%-6s %-5s %-10s %s\n' $mode $corner $parasitics "ERROR, see $folder/sta.log"
      fi
    done
  done
  if [[ " $modes " == *" func "* ]]; then
    echo
    printf '%-5s %-10s %6s %5s %8s %8s %8s %8s %8s %9s  %s\n' corner parasitics flops srams min max mean skew flop_skew insertion result
    for corner in $corners; do
      folder=$out/func-$corner
      if [ -s "$folder/clock.txt" ]; then
        cat "$folder/clock.txt"
      else
        printf '%-5s %-10s %s\n' $corner $parasitics "ERROR, see $folder/sta.log"
      fi
    done
  fi
  for mode in $modes; do
    for corner in $corners; do
      grep -h '^FLAT ERROR' "$out/$mode-$corner/sta.log" 2>/dev/null
    done
  done
  [ $parasitics = extracted ] || echo "DEVELOPMENT RUN: parasitics $parasitics, not the routed layout's extraction"
  echo "flat_timing: $((SECONDS - started)) s, details in $out/MODE-CORNER/"
  [ $failed -eq 0 ] && echo "FLAT PASS" || echo "FLAT FAIL"
} | tee "$out/summary.txt"
exit $failed
