#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh                 Four-state reset check of the slice or top
# ------------------------------------------------------------------------------
#
# Usage: scripts/xcheck/run.sh slice|top [NETLIST ...]
#        scripts/xcheck/run.sh --selftest
#
# Without a netlist the level's RTL is simulated. A top netlist that leaves the
# slice as a box is run with the slice's RTL, unless a slice netlist is given
# as well. --selftest runs the slice with the broken copy of
# tests/cases/xcheck and passes only if the check fails on it.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/xcheck
cd "$root"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
time_limit=1200

fail() {
  echo "XCHECK FAIL $*"
  echo "xcheck: 0 passed, 1 failed"
  exit 1
}

for tool in make python3 timeout patch sed; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

selftest=0
if [ "${1:-}" = "--selftest" ]; then
  selftest=1
  level=slice
  shift
else
  level=${1:-}
  shift || true
fi
case $level in
  slice|top) ;;
  *) echo "usage: $0 slice|top [NETLIST ...] | --selftest" >&2; exit 2 ;;
esac
netlists=("$@")

if [ $selftest -eq 1 ]; then
  run=selftest
elif [ ${#netlists[@]} -gt 0 ]; then
  run=${level}_netlist
else
  run=${level}_rtl
fi
build=$root/build/xcheck/$run
rm -rf "$build"
mkdir -p "$build"

# ------------------------------------------------------------------------------
# File list
# ------------------------------------------------------------------------------

design_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
    "designs/tcal_$1.json"
}

sources=()
if [ ${#netlists[@]} -eq 0 ]; then
  mapfile -t sources < <(design_files "$level")
  sources+=("$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v")
else
  for file in "${netlists[@]}"; do
    [ -f "$file" ] || fail "netlist $file not found"
    sources+=("$(realpath "$file")")
  done

  if [ "$level" = top ] && ! grep -q "^ *module  *tcal_slice\b" "${netlists[@]}"; then
    echo "XCHECK the netlist leaves tcal_slice as a box, so the slice's RTL is added"
    mapfile -t slice_files < <(design_files slice)
    sources+=("${slice_files[@]}")
  fi

  # The kit has models of its RVT cells alone. Each other flavour that the
  # netlist uses gets a renamed copy, which the cells' function allows because
  # the flavours differ only in timing.
  kit_models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$cells/empty.v")
  sources+=("${kit_models[@]}")
  for flavour in L SL; do
    if grep -q "_ASAP7_75t_${flavour}\b" "${netlists[@]}"; then
      mkdir -p "$build/cells"
      for model in "${kit_models[@]}"; do
        copy=$build/cells/$(basename "$model" .v)_$flavour.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$model" > "$copy"
        sources+=("$copy")
      done
    fi
  done
fi

if [ $selftest -eq 1 ]; then
  case_file=tests/cases/xcheck/slice_hit_in_no_reset.patch
  mkdir -p "$build/rtl"
  cp rtl/slice_hit_in.sv "$build/rtl/"
  patch -s -d "$build/rtl" -p1 < "$case_file" > "$build/patch.log" 2>&1 \
    || fail "selftest: $case_file does not apply to rtl/slice_hit_in.sv (see $build/patch.log)"
  sources=("${sources[@]/#rtl\/slice_hit_in.sv/$build/rtl/slice_hit_in.sv}")
fi

sources+=(tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v "$here/xcheck_${level}_tb.sv")
for file in "${sources[@]}"; do
  [ -f "$file" ] || fail "missing source $file"
done
printf '%s\n' "${sources[@]}" > "$build/files.txt"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

log=$build/sim.log
flags=
plusargs=
if [ ${#netlists[@]} -gt 0 ]; then
  flags='$(GATE_SIM_FLAGS)'
  plusargs=+unknown_start
fi

start=$(date +%s%N)
timeout "$time_limit" make --no-print-directory -s -f - run > "$build/make.log" 2>&1 <<EOF
TOOL_THREADS := 2
include tools/tools.mk
include tools/gate_sim.mk
run:
	\$(call simulate,xcheck_${level}_tb,$flags ${sources[*]},$plusargs,1,$log)
EOF
status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))
seconds=$((tenths / 10)).$((tenths % 10))

grep "^XCHECK" "$log" 2> /dev/null | grep -v "^XCHECK FAIL" || true
grep -h "XCHECK FAIL" "$log" 2> /dev/null | sed 's/^.*XCHECK FAIL/XCHECK FAIL/' | sort -u || true
[ $status -eq 124 ] && echo "XCHECK FAIL time-out after $time_limit s"

passed=0
if [ $status -eq 0 ] && grep -q "^XCHECK PASS tcal_$level" "$log"; then
  passed=1
fi

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if [ $selftest -eq 1 ]; then
  if [ $passed -eq 0 ] && [ $status -ne 124 ] && grep -q "XCHECK FAIL hit_ready unknown" "$log"; then
    echo "selftest: the broken copy fails as it must ($seconds s, log $log)"
    echo "xcheck: 1 passed, 0 failed"
    exit 0
  fi
  echo "selftest: the broken copy was not caught (exit $status, $seconds s, log $log)"
  echo "xcheck: 0 passed, 1 failed"
  exit 1
fi

if [ $passed -eq 1 ]; then
  echo "$run: pass ($seconds s, log $log)"
  echo "xcheck: 1 passed, 0 failed"
  exit 0
fi
[ -s "$log" ] || tail -n 20 "$build/make.log"
echo "$run: FAIL (exit $status, $seconds s, log $log)"
echo "xcheck: 0 passed, 1 failed"
exit 1
