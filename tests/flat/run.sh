#!/usr/bin/env bash
# Usage: tests/flat/run.sh [--placed] [--no-derate]
set -u

: "${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}"
cd "$(dirname "$0")/../.."
work=${WORK:-build/own_checks/flat}
threads=${THREADS:-3}
placed=0
export NO_DERATE=0
for option in "$@"; do
  case $option in
    --placed) placed=1 ;;
    --no-derate) NO_DERATE=1 ;;
    *) echo "unknown option $option"; exit 2 ;;
  esac
done
mkdir -p "$work"

# DESIGN FILES
# A %c in a SPEF name stands for the corner in lower case (ss, ff).
top_netlist=${TOP_NETLIST:-build/olr_top/6_final.v}
top_spef=${TOP_SPEF:-build/olr_top/6_final_%c.spef}
tile_netlist=${TILE_NETLIST:-build/olr_tile/6_final.v}
tile_spef=${TILE_SPEF:-build/olr_tile/6_final_%c.spef}
tile_views=${TILE_VIEWS:-build/olr_tile/views}

# With --placed, both levels come from their placed databases with parasitics estimated from placement,
# the wire model of the tile views written before the tree.
if [[ $placed -eq 1 ]]; then
  for level in olr_tile olr_top; do
    extra=()
    [[ $level == olr_top ]] && extra=(TILE_LIB="$tile_views/olr_tile_ss.lib")
    if ! env DATABASE="build/$level/4_place.odb" OUT="$work/${level}_place" "${extra[@]}" \
         openroad -threads "$threads" -no_init -no_splash -exit tests/flat/estimate.tcl \
         > "$work/estimate_$level.log" 2>&1; then
      tail -n 20 "$work/estimate_$level.log"
      echo "FLAT FAIL (estimate $level)"
      exit 1
    fi
  done
  top_netlist=$work/olr_top_place.v
  top_spef=$work/olr_top_place.spef
  tile_netlist=$work/olr_tile_place.v
  tile_spef=$work/olr_tile_place.spef
fi

# SESSIONS
# One sta session for each mode, corner and view, at most $threads at a time.
session() {
  local mode=$1 corner=$2 view=$3
  local lower=${corner,,}
  local name=${view}_${mode}_${lower}
  MODE=$mode CORNER=$corner VIEW=$view OUT="$work/$name.txt" \
  TOP_NETLIST=$top_netlist TOP_SPEF=${top_spef//%c/$lower} \
  TILE_NETLIST=$tile_netlist TILE_SPEF=${tile_spef//%c/$lower} TILE_LIB=$tile_views/olr_tile_$lower.lib \
  timeout 1800 sta -no_init -no_splash -exit tests/flat/boundary_slack.tcl > "$work/$name.log" 2>&1
  if ! grep -q "^Boundary slack written" "$work/$name.log"; then
    rm -f "$work/$name.txt"
    grep -E "^Error|error" "$work/$name.log" | head -n 3
    echo "$name: session failed, see $work/$name.log"
  fi
}
export -f session
export work top_netlist top_spef tile_netlist tile_spef tile_views

for mode in func shift; do
  for corner in SS FF; do
    for view in flat model; do
      echo "$mode $corner $view"
    done
  done
done | xargs -P "$threads" -L 1 bash -c 'session "$@"' _

# COMPARISON
status=0
for mode in func shift; do
  for corner in ss ff; do
    echo "== $mode $corner"
    python3 tests/flat/compare.py "$work/flat_${mode}_$corner.txt" "$work/model_${mode}_$corner.txt" \
      --label "$mode $corner" || status=1
  done
done
if [[ $status -eq 0 ]]; then
  echo "FLAT PASS"
else
  echo "FLAT FAIL"
fi
exit $status
