#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run.sh                 Scan shift through the routed slice or top
# ------------------------------------------------------------------------------
#
# Usage: scripts/scan_shift/run.sh slice|top|--selftest

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/scripts/scan_shift
cd "$root"

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
time_limit=1800

fail() {
  echo "SCAN FAIL $*"
  echo "scan_shift: 0 passed, 1 failed"
  exit 1
}

for tool in make python3 timeout cmp; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# ------------------------------------------------------------------------------
# Arguments
# ------------------------------------------------------------------------------

level=${1:-}
case $level in
  slice|top) run=$level ;;
  --selftest) run=selftest; level=slice ;;
  *) echo "usage: $0 slice|top|--selftest" >&2; exit 2 ;;
esac
# Revision B gives its own netlists, layouts and chain reports, and a name of
# its own for the build folder.
build=$root/build/scan_shift/${SCAN_NAME:-}$run
rm -rf "$build"
mkdir -p "$build"

kit_models=("$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v)
macro_models=(tb/models/fakeram_256x64.v tb/models/fakeram7_64x256.v)
for file in "${kit_models[@]}" "${macro_models[@]}"; do
  [ -f "$file" ] || fail "missing model $file"
done

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------

# The sign-off writes each routed netlist from the layout's DEF and keeps a
# copy of that DEF beside it. A copy that differs means that the layout was
# built again after the sign-off, so the netlist is out of date.
slice_netlist=${SLICE_NETLIST:-build/signoff/tcal_slice/layout/final.v}
top_netlist=${TOP_NETLIST:-build/signoff/tcal_top/layout/final.v}

current() {
  local netlist=$1 def=$2
  [ -f "$netlist" ] || fail "netlist $netlist not found"
  if [[ $netlist == */layout/final.v ]]; then
    [ -f "$def" ] || fail "layout $def not found"
    cmp -s "$def" "$(dirname "$netlist")/final.def" \
      || fail "$netlist is older than $def: run the sign-off again"
  fi
}

slice_def=${SLICE_DEF:-build/slice/final.def}
top_def=${TOP_DEF:-build/top/final.def}
current "$slice_netlist" "$slice_def"
stitch=(--stitch-report "slice=${SLICE_CHAINS:-build/slice/reports/scan_chains.txt}")
if [ "$level" = top ]; then
  current "$top_netlist" "$top_def"
  stitch+=(--stitch-report "top=${TOP_CHAINS:-build/top/reports/scan_chains.txt}")
fi

# The broken slice is simulated with the good slice's lengths, so that the
# simulation has to find both faults without the trace's help.
if [ $run = selftest ]; then
  timeout 600 python3 "$here/trace_chains.py" --level slice --netlist "$slice_netlist" \
    --kit-models "${kit_models[@]}" --macro-models "${macro_models[@]}" --out "$build/good" \
    > "$build/good.log" 2>&1 || { tail -n 20 "$build/good.log"; fail "selftest: the good slice does not trace"; }
  timeout 600 python3 tests/cases/scan_shift/break_chains.py --netlist "$slice_netlist" \
    --kit-models "${kit_models[@]}" --macro-models "${macro_models[@]}" \
    --cut 3:100 --enable 5:200 --out "$build/tcal_slice_broken.v" > "$build/break.log" 2>&1 \
    || { cat "$build/break.log"; fail "selftest: the broken netlist could not be written"; }
  sed 's/^/selftest: /' "$build/break.log"
  slice_netlist=$build/tcal_slice_broken.v
  stitch=()
fi

# ------------------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------------------

trace=(--level "$level" --kit-models "${kit_models[@]}" --macro-models "${macro_models[@]}"
       "${stitch[@]}" --out "$build")
if [ "$level" = top ]; then
  trace+=(--netlist "$top_netlist" --block-netlist "$slice_netlist")
else
  trace+=(--netlist "$slice_netlist")
fi
timeout 600 python3 "$here/trace_chains.py" "${trace[@]}" > "$build/trace.log" 2>&1
trace_status=$?
grep "^TRACE" "$build/trace.log" || tail -n 20 "$build/trace.log"
[ -s "$build/plusargs.txt" ] && [ -s "$build/sources.txt" ] \
  || fail "the trace wrote no chain lengths (exit $trace_status)"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

plusargs=$build/plusargs.txt
[ $run = selftest ] && plusargs=$build/good/plusargs.txt
log=$build/sim.log
start=$(date +%s%N)
timeout "$time_limit" make --no-print-directory -s -f "$here/sim.mk" run \
  BENCH="scan_shift_${level}_tb" SOURCES="$build/sources.txt" \
  PLUSARGS="$(cat "$plusargs")" LOG="$log" > "$build/make.log" 2>&1
sim_status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))
seconds=$((tenths / 10)).$((tenths % 10))
echo "$seconds" > "$build/seconds"

grep "SCAN" "$log" 2> /dev/null | sed 's/^.*\(SCAN FAIL tcal_\)/\1/'
[ $sim_status -eq 124 ] && echo "SCAN FAIL time-out after $time_limit s"
[ -s "$log" ] || tail -n 20 "$build/make.log"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

failed_chains() {
  grep -o "$1 chain [0-9]*" "$2" 2> /dev/null | awk '{print $NF}' | sort -nu | paste -sd ' '
}

if [ $run = selftest ]; then
  traced=$(failed_chains "^TRACE FAIL tcal_slice" "$build/trace.log")
  simulated=$(failed_chains "SCAN FAIL" "$log")
  echo "selftest: trace failed on chains ${traced:-none}, simulation on chains ${simulated:-none} ($seconds s)"
  if [ $trace_status -ne 0 ] && [ "$traced" = "3 5" ] \
     && [ $sim_status -ne 0 ] && [ $sim_status -ne 124 ] && [ "$simulated" = "3 5" ]; then
    echo "selftest: the broken netlist fails as it must (log $log)"
    echo "scan_shift: 1 passed, 0 failed"
    exit 0
  fi
  echo "selftest: the broken netlist was not caught as expected" \
       "(trace exit $trace_status, simulation exit $sim_status)"
  echo "scan_shift: 0 passed, 1 failed"
  exit 1
fi

if [ $trace_status -eq 0 ] && [ $sim_status -eq 0 ] && grep -q "^SCAN PASS tcal_$level" "$log"; then
  echo "$run: pass ($seconds s, log $log)"
  echo "scan_shift: 1 passed, 0 failed"
  exit 0
fi
echo "$run: FAIL (trace exit $trace_status, simulation exit $sim_status, $seconds s, log $log)"
echo "scan_shift: 0 passed, 1 failed"
exit 1
