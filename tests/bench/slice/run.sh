#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh                 Runs the slice testbench in Verilator or four-state
# ------------------------------------------------------------------------------
#
# Usage: tests/bench/slice/run.sh [--four-state] [PLUSARGS-FILTER]
#   SLICE_FILES  replaces the source list (one path a line, globs allowed)
#   BUILD_DIR    build folder, build/bench_slice/verilator by default
#   PERIOD_NS    clock period handed to every run, 0.8888 by default
#
# The four-state runs go through the simulator's make macro in tools/.

set -euo pipefail

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
HERE=$ROOT/tests/bench/slice
FOUR_STATE=0
if [[ "${1:-}" == "--four-state" ]]; then
  FOUR_STATE=1
  shift
fi
if [[ $FOUR_STATE -eq 1 ]]; then
  BUILD_DIR=${BUILD_DIR:-$ROOT/build/bench_slice/four_state}
else
  BUILD_DIR=${BUILD_DIR:-$ROOT/build/bench_slice/verilator}
fi
PERIOD_NS=${PERIOD_NS:-0.8888}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
FILTER=${1:-}
cd "$ROOT"

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

LIST=${SLICE_FILES:-$HERE/files.txt}
SOURCES=()
while read -r line; do
  [[ -z "$line" || "$line" == \#* ]] && continue
  line=$(eval echo "$line")
  for file in $line; do
    if [[ ! -f "$file" ]]; then
      echo "run.sh: missing source $file" >&2
      exit 2
    fi
    SOURCES+=("$file")
  done
done < "$LIST"

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

mkdir -p "$BUILD_DIR"
if [[ $FOUR_STATE -eq 0 ]] && ! verilator --binary --timing -j 3 -Wno-fatal --top-module tcal_slice_tb \
       -Mdir "$BUILD_DIR/obj" "${SOURCES[@]}" > "$BUILD_DIR/build.log" 2>&1; then
  tail -30 "$BUILD_DIR/build.log"
  echo "run.sh: build failed, see $BUILD_DIR/build.log" >&2
  exit 2
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  [[ -z "$plusargs" || "$plusargs" == \#* ]] && continue
  [[ -n "$FILTER" && "$plusargs" != *"$FILTER"* ]] && continue
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log=$BUILD_DIR/${name//,/_}.log
  start=$(date +%s.%N)
  set +e
  if [[ $FOUR_STATE -eq 1 ]]; then
    make --no-print-directory -s -f - run > /dev/null <<EOF
TOOL_THREADS := 3
include tools/tools.mk
run:
	\$(call simulate,tcal_slice_tb,${SOURCES[*]},$plusargs +period_ns=$PERIOD_NS,1,$log)
EOF
  else
    # shellcheck disable=SC2086
    "$BUILD_DIR/obj/Vtcal_slice_tb" $plusargs +period_ns=$PERIOD_NS < /dev/null > "$log" 2>&1
  fi
  status=$?
  set -e
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [[ $status -ne 0 || "$last" != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
    failed=1
    printf '%-48s %6.2f s  FAIL  %s\n' "$name" "$seconds" "${last:-no verdict (exit $status)}"
  else
    printf '%-48s %6.2f s  PASS\n' "$name" "$seconds"
  fi
  grep -E '^FIGURE' "$log" | sed 's/^/    /' || true
done < "$HERE/runs.txt"
printf 'total %.2f s\n' "$(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')"
exit $failed
