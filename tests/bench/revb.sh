#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# revb.sh                Revision B bench runs on a patched copy
# ------------------------------------------------------------------------------
#
# Usage: tests/bench/revb.sh
#   REVB_BUILD    folder of the copy and its builds, build/revb_bench/copy by
#                 default
#   REVB_PATCHES  RTL patches of eco/ applied to the copy, both ECOs by
#                 default. An empty list runs the revision B bench on
#                 revision A's RTL, where every run that differs must fail.

set -u -o pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
copy=${REVB_BUILD:-$root/build/revb_bench/copy}
patches=${REVB_PATCHES-eco1_slice_increment eco2_top_converge}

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
# Runs
# ------------------------------------------------------------------------------

status=0
echo "== slice"
"$copy/tests/bench/slice/run.sh" || status=1
echo "== top"
"$copy/tests/bench/top/run.sh" -j 2 || status=1
if [ $status -eq 0 ]; then
  echo "revb.sh: every run passed"
else
  echo "revb.sh: runs failed"
fi
exit $status
