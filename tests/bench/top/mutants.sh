#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# mutants.sh             Top bench runs on RTL copies with one bank mutant
# ------------------------------------------------------------------------------
#
# Usage: tests/bench/top/mutants.sh [-4] [-j N] [RUN ...]
# Without a RUN every line of runs.txt is run. -4 and -j go to run.sh, and a
# mutant counts as caught when any run fails. MUTANT_BUILD names the build
# folder (build/bench_top_mutants by default), and MUTANTS a subset of the
# mutant names below.

set -u
cd "$(dirname "$0")/../../.."
here=tests/bench/top
out=${MUTANT_BUILD:-build/bench_top_mutants}
options=()
while getopts "4j:" option; do
  case $option in
    4) options+=(-4) ;;
    j) options+=(-j "$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# Survivors 2, 103 and 106 of the top's mutant check, as name, slice, bank,
# original text and mutated text of rtl/slice_bank.sv. The saturation value
# is changed in lane 1 alone (bits 31:16 of the word), as in the sign-off's
# mutated model.
mutant_table=(
  "saturation|7|5|lane_sum[lane][16] ? 16'hFFFF :|lane_sum[lane][16] ? ((MUTATED && lane == 1) ? 16'hFFF7 : 16'hFFFF) :"
  "clear_write|2|0|clear_busy && !clear_count[8] && slot_free|clear_busy && !(MUTATED ? 1'b0 : clear_count[8]) && slot_free"
  "youngest_open|1|4|fill > {2'd0, pop}|fill > {2'd0, (MUTATED ? 1'b1 : pop)}"
)

# Replaces exactly one occurrence, or fails
replace_once() {
  python3 - "$1" "$2" "$3" <<'EOF'
import sys
path, old, new = sys.argv[1:4]
text = open(path).read()
count = text.count(old)
if count != 1:
    sys.exit(f"{path}: {count} matches of: {old}")
open(path, "w").write(text.replace(old, new))
EOF
}

# The mutation sits behind a parameter that only the named bank of the named
# slice sets, so every other instance keeps the original logic.
make_copy() {
  local folder=$1 slice=$2 bank=$3 original=$4 mutated=$5
  rm -rf "$folder/rtl"
  mkdir -p "$folder"
  cp -r rtl "$folder/rtl"
  replace_once "$folder/rtl/slice_bank.sv" "module slice_bank (" \
    "module slice_bank #(parameter bit MUTATED = 1'b0) (" &&
  replace_once "$folder/rtl/slice_bank.sv" "$original" "$mutated" &&
  replace_once "$folder/rtl/tcal_slice.sv" "parameter int PIXELS = tcal_pkg::PIXELS" \
    "parameter int PIXELS = tcal_pkg::PIXELS, parameter int MUTATED_BANK = -1" &&
  replace_once "$folder/rtl/tcal_slice.sv" "slice_bank u_bank (" \
    "slice_bank #(.MUTATED(bank == MUTATED_BANK)) u_bank (" &&
  replace_once "$folder/rtl/tcal_top.sv" "tcal_slice u_slice_$slice (" \
    "tcal_slice #(.MUTATED_BANK($bank)) u_slice_$slice ("
}

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

if [ $# -eq 0 ]; then
  mapfile -t runs < <(grep -v '^#' "$here/runs.txt" | grep -v '^ *$')
else
  runs=("$@")
fi

summary=()
status=0
for entry in "${mutant_table[@]}"; do
  IFS='|' read -r name slice bank original mutated <<< "$entry"
  if [ -n "${MUTANTS:-}" ] && [[ " $MUTANTS " != *" $name "* ]]; then
    continue
  fi
  folder=$out/$name
  if ! make_copy "$folder" "$slice" "$bank" "$original" "$mutated"; then
    summary+=("$(printf '%-14s u_slice_%s.g_bank[%s]  NOT BUILT' "$name" "$slice" "$bank")")
    status=1
    continue
  fi
  echo "== $name: u_slice_$slice.g_bank[$bank].u_bank"
  BENCH_RTL=$folder/rtl BENCH_BUILD=$folder bash "$here/run.sh" "${options[@]}" "${runs[@]}" \
    | tee "$folder/summary.txt"
  caught=$(grep -m1 '^FAIL' "$folder/summary.txt" | sed 's/^FAIL *//')
  if grep -q 'BUILD FAILED' "$folder/summary.txt"; then
    summary+=("$(printf '%-14s u_slice_%s.g_bank[%s]  NOT BUILT' "$name" "$slice" "$bank")")
    status=1
  elif [ -n "$caught" ]; then
    summary+=("$(printf '%-14s u_slice_%s.g_bank[%s]  caught   %s' "$name" "$slice" "$bank" "$caught")")
  else
    summary+=("$(printf '%-14s u_slice_%s.g_bank[%s]  survived' "$name" "$slice" "$bank")")
    status=1
  fi
done

echo
printf '%s\n' "${summary[@]}"
exit $status
