#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh                 Builds and runs the top testbench in Verilator
# ------------------------------------------------------------------------------
#
# Usage: tests/bench/top/run.sh [RUN ...]
# With no argument every run of runs.txt is made. A RUN is one line of
# plusargs, for example "+test=link +seed=3". BENCH_RTL may name another
# folder of design files (a broken copy, for instance), searched before rtl/.

set -u
cd "$(dirname "$0")/../../.."
root=$PWD
here=tests/bench/top
build=build/bench_top
mkdir -p "$build"

# ------------------------------------------------------------------------------
# File list
# ------------------------------------------------------------------------------

"$here/files.sh" > "$build/files.f" || exit 1

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

obj=$build/verilator
if ! verilator --binary --timing -j 3 --build-jobs 3 -Wno-fatal -Wno-lint -Wno-style \
     -Itb --top-module tcal_top_tb -Mdir "$obj" -o tcal_top_tb \
     -f "$build/files.f" > "$build/verilator_build.log" 2>&1; then
  tail -30 "$build/verilator_build.log"
  echo "BUILD FAILED (see $build/verilator_build.log)"
  exit 1
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

if [ $# -eq 0 ]; then
  mapfile -t runs < <(grep -v '^#' "$here/runs.txt" | grep -v '^ *$')
else
  runs=("$@")
fi

failed=0
total_start=$(date +%s%N)
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' ',=')
  log=$build/run_${name//[^A-Za-z0-9=,_]/_}.log
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$obj/tcal_top_tb" $run +period_ns=0.8888 > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=PASS
  else
    verdict=FAIL
    failed=1
  fi
  printf '%-4s %4d.%03d s  %s\n' "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000)) "$run"
  grep '^FIGURE' "$log" | sed 's/^/       /'
  if [ $verdict = FAIL ]; then
    grep -E 'ERROR|BENCH FAIL|Error' "$log" | head -5 | sed 's/^/       /'
  fi
done
milliseconds=$(( ($(date +%s%N) - total_start) / 1000000 ))
printf 'total %d.%03d s\n' $((milliseconds / 1000)) $((milliseconds % 1000))
exit $failed
