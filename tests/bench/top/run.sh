#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh                 Builds and runs the top testbench
# ------------------------------------------------------------------------------
#
# Usage: tests/bench/top/run.sh [-4] [-j N] [RUN ...]
# Without a RUN every line of runs.txt is run. -4 runs in the four-state
# simulator of tools/tools.mk instead of Verilator, and -j runs N at once.
# BENCH_RTL may name a folder of design files that replace those of rtl/,
# and BENCH_BUILD another build folder.

set -u
cd "$(dirname "$0")/../../.."
here=tests/bench/top
build=${BENCH_BUILD:-build/bench_top}
period_ns=0.8888
four_state=0
jobs=1
while getopts "4j:" option; do
  case $option in
    4) four_state=1 ;;
    j) jobs=$OPTARG ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
mkdir -p "$build"
tag=
if [ $four_state -eq 1 ]; then
  tag=_4s
fi

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

"$here/files.sh" > "$build/files.f" || exit 1
obj=$build/verilator
if [ $four_state -eq 0 ]; then
  if ! verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style \
       -Wno-TIMESCALEMOD --top-module tcal_top_tb -Mdir "$obj" -o tcal_top_tb \
       -f "$build/files.f" > "$build/verilator_build.log" 2>&1; then
    tail -30 "$build/verilator_build.log"
    echo "BUILD FAILED (see $build/verilator_build.log)"
    exit 1
  fi
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

if [ $# -eq 0 ]; then
  mapfile -t runs < <(grep -v '^#' "$here/runs.txt" | grep -v '^ *$')
else
  runs=("$@")
fi

run_one() {
  local run=$1
  local name log start status milliseconds last verdict
  name=$(echo "$run" | tr -d '+' | tr ' =' '__')
  log=$build/run${tag}_${name//[^A-Za-z0-9=,_]/_}.log
  start=$(date +%s%N)
  if [ $four_state -eq 1 ]; then
    make --no-print-directory -s -f - run > /dev/null 2>&1 <<EOF
TOOL_THREADS := 1
include tools/tools.mk
run:
	\$(call simulate,tcal_top_tb,$(tr '\n' ' ' < "$build/files.f"),$run +period_ns=$period_ns,1,$log)
EOF
  else
    # shellcheck disable=SC2086
    "$obj/tcal_top_tb" $run +period_ns=$period_ns < /dev/null > "$log" 2>&1
  fi
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
  fi
  {
    printf '%-4s %4d.%03d s  %s\n' "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000)) "$run"
    grep '^FIGURE' "$log" | sed 's/^/       /'
    if [ $verdict = FAIL ]; then
      grep -E 'ERROR|BENCH FAIL|Error' "$log" | head -5 | sed 's/^/       /'
    fi
  } > "$log.summary"
  [ $verdict = PASS ]
}

failed=0
total_start=$(date +%s%N)
pids=()
for run in "${runs[@]}"; do
  run_one "$run" &
  pids+=($!)
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || failed=1
done
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '__')
  cat "$build/run${tag}_${name//[^A-Za-z0-9=,_]/_}.log.summary"
done
milliseconds=$(( ($(date +%s%N) - total_start) / 1000000 ))
printf 'total %d.%03d s\n' $((milliseconds / 1000)) $((milliseconds % 1000))
exit $failed
