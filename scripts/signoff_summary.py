#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# signoff_summary.py     Summary of the steps of make signoff
# ------------------------------------------------------------------------------
"""One line a step of `make signoff`: its verdict, its time and the line of its
log that carries the verdict.

A sign-off step's verdict is the last SIGNOFF line of its log, and FAIL when
there is none. An own check passes on exit status 0; a failed one is 'open'
only where the step is mapped to a row that stands in the pending file and
its verdict line says OPEN, and FAIL otherwise. A step listed in neither the
steps file nor its log is MISSING. The summary exits with 1 unless every step passed."""

import argparse
import os
import re
import sys


def pending_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.strip().partition(" ")
                rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--steps", required=True, help="step, exit status and seconds, tab-separated")
    parser.add_argument("--logs", required=True, help="folder of STEP.log")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--expected", nargs="*", default=[], help="steps that must have run")
    parser.add_argument("--map", nargs="*", default=[], help="STEP=ROW: an own check open under a pending row")
    args = parser.parse_args()

    rows = pending_rows(args.pending)
    mapped = dict(item.split("=", 1) for item in args.map)
    lines = []
    failed = 0
    with open(args.steps) as handle:
        steps = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    for step, code, seconds in steps:
        log = os.path.join(args.logs, f"{step}.log")
        text = open(log, errors="replace").read().splitlines() if os.path.isfile(log) else []
        if step.startswith("signoff-"):
            found = [line for line in text if re.match(r"SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)\b", line)]
            detail = found[-1] if found else "no SIGNOFF line in the log"
            verdict = detail.split()[1] if found else "FAIL"
            if code != "0" and verdict == "PASS":
                verdict = "FAIL"
                detail += f" (exit status {code})"
        else:
            # The last line that gives a verdict, make's own lines aside
            own = [line.strip() for line in text if line.strip() and not line.startswith("make")]
            words = re.compile(r"\b(PASS|FAIL|OPEN|pass|fail|passed|failed)\b")
            verdicts = [line for line in own if words.search(line)]
            if own and words.search(own[-1]):
                detail = own[-1]
            else:
                detail = verdicts[-1] if verdicts else (own[-1] if own else "empty log")
            if code == "0":
                verdict = "PASS"
            elif step in mapped and mapped[step] in rows and re.search(r"\bOPEN\b", detail):
                verdict = f"open ({mapped[step]})"
            else:
                verdict = "FAIL"
        if verdict != "PASS":
            failed += 1
        lines.append((step, verdict, f"{int(seconds) / 60:.1f}", detail[:110]))
    ran = {step for step, *_ in steps}
    for step in args.expected:
        if step not in ran:
            failed += 1
            lines.append((step, "MISSING", "0.0", "the step did not run"))

    width = max(len(step) for step, *_ in lines) if lines else 10
    print("make signoff: summary")
    print(f"{'step':<{width}}  {'verdict':<20}  {'min':>6}  log")
    for step, verdict, minutes, detail in lines:
        print(f"{step:<{width}}  {verdict:<20}  {minutes:>6}  {detail}")
    for row in sorted({mapped[line[0]] for line in lines if line[1].startswith("open")}):
        print(f"pending {row}: {rows[row][:200]}")
    print(f"{len(lines) - failed} of {len(lines)} steps passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
