#!/usr/bin/env bash
# Usage: tests/fourstate/run.sh [RTL_DIR] [BUILD_DIR]
set -u

: "${FLOW_HOME:?FLOW_HOME must point at the OpenROAD flow}"
cd "$(dirname "$0")/../.."
rtl_dir=${1:-rtl}
build_dir=${2:-build/fourstate}
mkdir -p "$build_dir"

# The kit's SRAM model has a specify block that Icarus cannot parse, so a copy without it is
# compiled from the build folder. Only timing placeholders are removed.
sed '/^ *specify/,/^ *endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram7_256x32.v" \
  > "$build_dir/fakeram7_256x32.v"

sources=("$rtl_dir/olr_pkg.sv")
for file in "$rtl_dir"/*.sv; do
  [[ $file == */olr_pkg.sv ]] || sources+=("$file")
done
sources+=("$build_dir/fakeram7_256x32.v" tests/fourstate/icg_model.sv tests/fourstate/olr_top_fourstate_tb.sv)

# COMPILE
if ! iverilog -g2012 -s olr_top_fourstate_tb -o "$build_dir/fourstate.vvp" "${sources[@]}" \
     > "$build_dir/compile.log" 2>&1; then
  cat "$build_dir/compile.log"
  echo "FOURSTATE FAIL (compile)"
  exit 1
fi

# SIMULATE
vvp -n "$build_dir/fourstate.vvp" > "$build_dir/sim.log" 2>&1
grep -E "^(UNKNOWN|ERROR|four-state)" "$build_dir/sim.log"
if [[ $(tail -n 5 "$build_dir/sim.log" | grep -c "^FOURSTATE PASS$") -eq 1 ]]; then
  echo "FOURSTATE PASS"
  exit 0
fi
echo "FOURSTATE FAIL"
exit 1
