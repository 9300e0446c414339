#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# revb.sh                Revision B bench runs on a patched copy
# ------------------------------------------------------------------------------
#
# Usage: tests/bench/revb.sh [--extra]
#   --extra       only what the sign-off's bench checks of
#                 signoff/tcal_slice_b.toml and signoff/tcal_top_b.toml do not
#                 run: lines of runs.txt that the design's plusargs lack, and
#                 the slice's merged-word runs that read the bank probes,
#                 which only these builds bind in
#   REVB_BUILD    folder of the copy and its builds, build/revb_bench/copy by
#                 default
#   REVB_PATCHES  RTL patches of eco/ applied to the copy, both ECOs by
#                 default. An empty list runs the revision B bench on
#                 revision A's RTL, where every run that differs must fail.

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
copy=${REVB_BUILD:-$root/build/revb_bench/copy}
patches=${REVB_PATCHES-eco1_slice_increment eco2_top_converge}
extra=0
if [ "${1:-}" = "--extra" ]; then
  extra=1
  shift
fi

# ------------------------------------------------------------------------------
# Copy
# ------------------------------------------------------------------------------

mkdir -p "$copy/tests"
rm -rf "$copy/rtl" "$copy/tb" "$copy/tests/bench"
cp -r "$root/rtl" "$root/tb" "$copy/"
cp -r "$root/tests/bench" "$copy/tests/"
for name in $patches revb_bench; do
  if [ ! -f "$root/eco/$name.patch" ] || ! patch -s -p1 -d "$copy" < "$root/eco/$name.patch"; then
    echo "revb.sh: eco/$name.patch missing or not applied" >&2
    exit 2
  fi
done
echo "revb.sh: $copy holds rtl/ with ${patches:-no patch}, and the revision B bench"

# ------------------------------------------------------------------------------
# Run lists
# ------------------------------------------------------------------------------

# Prints the lines of a runs.txt that the design's plusargs lack, and those
# whose test is one of the names given
beyond_signoff() {
  python3 -c '
import json, sys
runs, design, kept = sys.argv[1], sys.argv[2], sys.argv[3:]
listed = set(json.load(open(design))["bench"]["plusargs"])
for line in open(runs):
    run = line.strip()
    if run and not run.startswith("#") and (run not in listed or run.split()[0] in kept):
        print(run)
' "$@"
}

# The slice's run.sh reads its runs.txt, so the copy's is rewritten
top_runs=()
if [ $extra -eq 1 ]; then
  beyond_signoff "$copy/tests/bench/slice/runs.txt" "$root/designs/tcal_slice_b.json" \
    +test=merge_forward +test=merge_lanes +test=merge_eight > "$copy/slice_runs.txt" || exit 2
  mv "$copy/slice_runs.txt" "$copy/tests/bench/slice/runs.txt"
  mapfile -t top_runs < <(beyond_signoff "$copy/tests/bench/top/runs.txt" "$root/designs/tcal_top_b.json")
  if [ ! -s "$copy/tests/bench/slice/runs.txt" ] || [ ${#top_runs[@]} -eq 0 ]; then
    echo "revb.sh: no run beyond the sign-off's bench checks" >&2
    exit 2
  fi
  echo "revb.sh: only the runs beyond the sign-off's bench checks"
fi

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

status=0
echo "== slice"
"$copy/tests/bench/slice/run.sh" || status=1
echo "== top"
"$copy/tests/bench/top/run.sh" -j 2 "${top_runs[@]}" || status=1
if [ $status -eq 0 ]; then
  echo "revb.sh: every run passed"
else
  echo "revb.sh: runs failed"
fi
exit $status
