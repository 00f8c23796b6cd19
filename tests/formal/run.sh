#!/usr/bin/env bash
# Usage: tests/formal/run.sh [BUILD_DIR]
set -u
cd "$(dirname "$0")/../.."
build_dir=$(realpath -m "${1:-build/formal}")
rm -rf "$build_dir"
mkdir -p "$build_dir/src" "$build_dir/mutant"
failed=0

report() {
  local status=$1 text=$2
  echo "$status  $text"
  [[ $status == PASS ]] || failed=1
}

# SOURCES
# The sby files name their sources relative to the build folder, so the RTL, the kit's clock gate
# model and the checks are copied there first.
cp rtl/*.sv tests/fourstate/icg_model.sv tests/formal/*.sv "$build_dir/src/"
cp tests/formal/*.sby "$build_dir/"

# MUTATED COPIES
# A copy whose edit did not land in exactly the expected number of lines fails its check, because
# the run would then test the design itself.
mutate() {
  local source=$1 copy=$2 lines=$3
  shift 3
  sed "$@" "$source" > "$build_dir/mutant/$copy"
  [[ $(diff "$source" "$build_dir/mutant/$copy" | grep -c '^>') -eq $lines ]]
}

mutate rtl/olr_feeder.sv olr_feeder.sv 1 -e 's/localparam int DEPTH = 9;/localparam int DEPTH = 8;/'
feeder_copy=$?
mutate rtl/olr_side_channel.sv olr_side_channel_mutant.sv 2 \
  -e 's/^module olr_side_channel (/module olr_side_channel_mutant (/' \
  -e 's/if (!rst_n) begin/if (!rst_n \&\& k != 2) begin/'
side_channel_copy=$?

# RUNS
# expect is PASS for a proof or a cover, or the name of the assertion that a bad input must fail.
run() {
  local check=$1 task=$2 expect=$3
  local work="$build_dir/${check}_$task"
  local status=ERROR seconds=?
  (cd "$build_dir" && timeout 1200 sby -f -d "$work" "$check.sby" "$task") > "$work.log" 2>&1
  if [[ -f $work/status ]]; then
    read -r status _ seconds < "$work/status"
  fi

  if [[ $expect == PASS ]]; then
    if [[ $status == PASS ]]; then
      report PASS "$check $task ($seconds s)"
    else
      report FAIL "$check $task: $status ($seconds s, log: $work.log)"
    fi
  elif [[ $status == FAIL ]] && ls "$work"/engine_*/trace*.vcd > /dev/null 2>&1 \
       && grep -q "failed assertion .*$expect" "$work/logfile.txt"; then
    report PASS "$check $task: $expect fails with a trace, as it must ($seconds s)"
  else
    report FAIL "$check $task: $expect did not fail with a trace, status $status ($seconds s, log: $work.log)"
  fi
}

# FEEDER WRITE BUFFER
run feeder_buffer proof PASS
run feeder_buffer reach PASS
if [[ $feeder_copy -eq 0 ]]; then
  run feeder_buffer eight_entries full_push_pops
else
  report FAIL "feeder_buffer eight_entries: the mutated copy was not made"
fi

# SIDE CHANNEL RESET
if [[ $side_channel_copy -eq 0 ]]; then
  run side_channel_reset proof PASS
  run side_channel_reset reach PASS
  run side_channel_reset single_edge_reset same_valid
else
  report FAIL "side_channel_reset: the mutated copy was not made"
fi

exit $failed
