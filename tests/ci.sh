#!/usr/bin/env bash
# Continuous integration steps, run by `make ci`.
set -u
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0
failures=""

record() {
  local name=$1 status=$2
  if [[ $status -eq 0 ]]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL  $name (log: $out/$name.log)"
    tail -n 15 "$out/$name.log"
  fi
}

step() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  record "$name" $?
}

# MODEL
step model_unit python3 tests/test_model.py

# BUMP FEED POINTS OF THE TOP'S SIGN-OFF CONFIGURATION
step bumps_unit python3 tests/bumps/test_bumps.py

# FUNCTION, BOTH LEVELS, WHILE THE TILE IS PLACED
signoff run signoff/olr_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile_function \
  > "$out/tile_function.log" 2>&1 &
tile_function=$!
signoff run signoff/olr_top.toml --only lock,design,bench,coverage,mutants --out build/ci/top_function \
  > "$out/top_function.log" 2>&1 &
top_function=$!

step fourstate tests/fourstate/run.sh rtl build/ci/fourstate

# FORMAL CHECKS OF THE TOP'S SURVIVING MUTANTS
step formal tests/formal/run.sh build/ci/formal

# TILE THROUGH PLACEMENT
step tile_place make olr_tile-place
step tile_early signoff run signoff/olr_tile.toml --early build/olr_tile/4_place.odb --out build/ci/tile_early

# PLACED TILE AGAINST THE FLOORPLAN AND SCAN TARGETS
step tile_targets openroad -python -no_splash -exit tests/targets/check_targets.py olr_tile build/olr_tile/4_place.odb
step targets_bad_input openroad -python -no_splash -exit tests/targets/bad_input.py --level olr_tile --out build/ci/targets_bad

# SCAN FLUSH AND VT SHARE OF THE PLACED TILE
cat > "$out/write_netlist.tcl" <<'TCL'
read_db build/olr_tile/4_place.odb
write_verilog build/ci/olr_tile_place.v
TCL
step tile_netlist openroad -no_init -no_splash -exit "$out/write_netlist.tcl"
step tile_scan_flush python3 tests/scan/flush.py olr_tile build/ci/olr_tile_place.v --work build/ci/scan
step tile_vt_share python3 tests/vt/vt_share.py olr_tile build/ci/olr_tile_place.v

# TOP NETLIST AND ITS CONSTRAINTS
# CI builds the tile only through placement, so the top reads interim tile views written from that database.
step top_tile_views make olr_top-views TILE_VIEW_SOURCE=build/olr_tile/4_place.odb
step top_synth make olr_top-synth TILE_VIEWS=build/olr_top/tile_views
step top_early signoff run signoff/olr_top.toml --early build/olr_top/1_synth.v -D tile_views=build/olr_top/tile_views --out build/ci/top_early

# PLACED TOP AGAINST THE FLOORPLAN AND SCAN TARGETS
step top_place make olr_top-place TILE_VIEWS=build/olr_top/tile_views
step top_targets openroad -python -no_splash -exit tests/targets/check_targets.py olr_top build/olr_top/4_place.odb
step top_targets_bad_input openroad -python -no_splash -exit tests/targets/bad_input.py --level olr_top --out build/ci/targets_bad_top

# FUNCTION RESULTS
wait $tile_function
record tile_function $?
wait $top_function
record top_function $?

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
