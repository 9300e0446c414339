#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# beyond.sh              Top bench runs that a design description leaves out
# ------------------------------------------------------------------------------
#
# Usage: tests/bench/beyond.sh designs/NAME.json
#
# The sign-off's bench check takes twelve runs at most. This script runs, in
# the patched copy that the design description names (its bench's first
# "inc" folder, such as build/revc/src, made by 'make revc-src' or
# 'make hs-src'), every line of that copy's tests/bench/top/runs.txt that the
# description does not list. Plusargs that every listed run carries besides
# +test and +seed (the grade's +period_ns=0.8) are added to each run. It fails
# when the copy is missing, when no run is left out, or when a run fails.

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
design=${1:?usage: beyond.sh designs/NAME.json}
cd "$root" || exit 2

mapfile -t plan < <(python3 - "$design" <<'EOF'
import json, sys
bench = json.load(open(sys.argv[1]))["bench"]
copy = bench["inc"][0] if bench["inc"] else ""
listed = bench["plusargs"]
common = set(listed[0].split())
for run in listed[1:]:
    common &= set(run.split())
extra = [token for token in listed[0].split() if token in common
         and not token.startswith(("+test=", "+seed="))]
print(copy)
print(" ".join(extra))
try:
    lines = open(f"{copy}/tests/bench/top/runs.txt").readlines() if copy else []
except OSError:
    lines = []
for line in lines:
    run = line.strip()
    if not run or run.startswith("#"):
        continue
    full = " ".join([run] + extra)
    if full not in listed:
        print(full)
EOF
) || { echo "beyond.sh: cannot read $design or its copy's run list" >&2; exit 2; }

copy=${plan[0]}
name=$(basename "$design" .json)
runs=("${plan[@]:2}")
if [ -z "$copy" ] || [ ! -x "$copy/tests/bench/top/run.sh" ]; then
  echo "beyond.sh: no patched copy for $design" >&2
  exit 2
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "beyond.sh: $design lists every run of $copy/tests/bench/top/runs.txt" >&2
  exit 2
fi
echo "beyond.sh: ${#runs[@]} runs of $copy that $design leaves out${plan[1]:+, each with ${plan[1]}}"
cd "$copy" || exit 2
BENCH_BUILD=$root/build/beyond/$name tests/bench/top/run.sh -j 2 "${runs[@]}"
