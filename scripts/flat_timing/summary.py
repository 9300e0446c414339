#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# summary.py             Inputs and results of the flat timing sessions
# ------------------------------------------------------------------------------

import argparse
import hashlib
import json
import re
import pathlib
import sys
import tomllib

# Fields after the key, at least
FIELDS = {
    "annotation":    2,
    "unconstrained": 1,
    "worst":         5,
    "inside":        5,
    "across":        7,
    "skew":          8,
    "latency":       2,
    "fault":         1,
    "window_miss":   1,
    "window":        2,
    "seconds":       1,
    "verdict":       1,
}


# Faults printed at the end
SHOWN = 12


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_inputs(signoff, configs):
    faults = []
    for config in configs:
        name = pathlib.Path(config).stem
        folder = pathlib.Path(signoff) / name
        layout = tomllib.loads(pathlib.Path(config).read_text())["files"]["def"]
        report = folder / "report.json"
        needed = [report, folder / "layout" / "final.v"]
        needed += [folder / "parasitics" / f"{corner}.spef" for corner in ("SS", "FF")]
        missing = [str(path) for path in needed if not path.is_file()]
        if missing:
            faults.append(f"{name}: missing {', '.join(missing)}")
            continue

        # The sign-off outputs must come from the layout that stands now.
        judged = json.loads(report.read_text()).get("inputs", {}).get(layout)
        if judged is None:
            faults.append(f"{name}: sign-off report names no {layout}")
        elif judged != sha256(layout):
            faults.append(f"{name}: {layout} has changed since its sign-off run")
        else:
            print(f"{name}: sign-off outputs of the current {layout}")
    for fault in faults:
        print(f"FAULT: {fault}")
    return 1 if faults else 0


# ------------------------------------------------------------------------------
# Session results
# ------------------------------------------------------------------------------

def read_session(path):
    if not path.is_file():
        raise Unreadable(f"{path.name}: no results, the session did not run")
    rows = {key: [] for key in FIELDS}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in FIELDS or len(fields) - 1 < FIELDS[fields[0]]:
            raise Unreadable(f"{path.name}:{number}: unread line '{line}'")
        rows[fields[0]].append(fields[1:])
    if len(rows["verdict"]) != 1 or rows["verdict"][0][0] not in ("PASS", "FAIL"):
        raise Unreadable(f"{path.name}: no verdict, the session stopped early")
    if len(rows["window"]) != 1 or rows["window"][0][0] not in ("PASS", "FAIL"):
        raise Unreadable(f"{path.name}: no clock window verdict")
    if len(rows["worst"]) != 2:
        raise Unreadable(f"{path.name}: {len(rows['worst'])} worst slack lines, 2 expected")
    return rows


# Least slack of one check, given the fields of its name and slack
CHECK_FIELDS = {"worst": (0, 1), "inside": (1, 2), "across": (2, 3)}


def worst(rows, key, check):
    check_field, slack_field = CHECK_FIELDS[key]
    values = [float(row[slack_field]) for row in rows[key] if row[check_field] == check]
    return min(values) if values else None


def text(value):
    return "-" if value is None else f"{value:+.1f}"


def print_table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(f"\n{title}\n")
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)


def summarize(folder, sessions, slice_report):
    folder = pathlib.Path(folder)
    results = {}
    faults = []
    for session in sessions:
        try:
            results[session] = read_session(folder / f"{session}.tsv")
        except Unreadable as error:
            faults.append(str(error))

    # Slack and skew of each flat session
    rows = []
    for session, result in results.items():
        design, corner, mode = session.split("-")
        if design != "tcal_top":
            continue
        skews = result["skew"]
        low = min((float(row[3]) for row in skews), default=None)
        high = max((float(row[4]) for row in skews), default=None)
        rows.append([mode, corner,
                     text(worst(result, "worst", "setup")),
                     text(worst(result, "worst", "hold")),
                     text(worst(result, "across", "setup")),
                     text(worst(result, "across", "hold")),
                     f"{text(low)} to {text(high)}",
                     result["unconstrained"][0][0],
                     result["seconds"][0][0],
                     result["verdict"][0][0]])
    if rows:
        print_table("Flat top, slack and boundary skew in ps",
                    ["mode", "corner", "setup", "hold", "across setup", "across hold",
                     "boundary skew", "untimed", "s", "verdict"], rows)

    # Each slice's largest boundary skew and mean latency against the top
    rows = []
    flat = {session: result for session, result in results.items() if session.startswith("tcal_top-")}
    slices = sorted({row[0] for result in flat.values() for row in result["skew"]})
    for block in slices:
        row = [block]
        for corner in ("SS", "FF"):
            skews = [float(skew[5]) for session, result in flat.items() if f"-{corner}-" in session
                     for skew in result["skew"] if skew[0] == block]
            gaps = [float(line[2]) for session, result in flat.items() if f"-{corner}-" in session
                    for line in result["latency"] if line[0] == block]
            row.append(text(max(skews, key=abs)) if skews else "-")
            row.append(text(gaps[0]) if gaps else "-")
        rows.append(row)
    if rows:
        print_table("Largest boundary skew and mean latency against the top's registers, in ps",
                    ["slice", "skew SS", "mean SS", "skew FF", "mean FF"], rows)

    # Hold inside the slice at FF, flat and alone
    figures = json.loads(pathlib.Path(slice_report).read_text()).get("figures", {})
    rows = []
    for mode in ("func", "shift"):
        flat = results.get(f"tcal_top-FF-{mode}")
        alone = results.get(f"tcal_slice-FF-{mode}")
        if not flat or not alone:
            continue
        flat_hold = worst(flat, "inside", "hold")
        alone_hold = worst(alone, "inside", "hold")
        signed = figures.get(f"hold_slack_{mode}_FF_ns")
        rows.append([mode, text(flat_hold), text(alone_hold),
                     text(worst(alone, "worst", "hold")),
                     text(None if signed is None else signed * 1000),
                     text(flat_hold - alone_hold)])
    if rows:
        print_table("Hold inside the slice at FF in ps (register to register, and all paths alone)",
                    ["mode", "flat", "alone", "alone, all", "sign-off", "flat less alone"], rows)

    for session, result in results.items():
        faults += [f"{session}: {row[0]}" for row in result["fault"]]
    print()
    for fault in faults[:SHOWN]:
        print(f"FAULT: {fault}")
    if len(faults) > SHOWN:
        print(f"... and {len(faults) - SHOWN} more faults, listed in {folder}/*.tsv")
    failed = [session for session, result in results.items() if result["verdict"][0][0] != "PASS"]
    failed += [session for session in sessions if session not in results]
    print(f"flat timing: {'FAIL' if failed else 'PASS'}, {len(sessions) - len(failed)} of {len(sessions)} sessions pass")
    return 1 if failed else 0


# ------------------------------------------------------------------------------
# Clock window
# ------------------------------------------------------------------------------

FIGURE = r"([-+]?\d+\.\d)"


def listed_window(pending, row, label):
    """The window that row ROW of the pending file lists for LABEL, in the form
    'LABEL: LOW..HIGH at SS, LOW..HIGH at FF', as {corner: (low, high)}."""
    lines = [line for line in pathlib.Path(pending).read_text().splitlines()
             if line.split(" ", 1)[0] == row]
    if not label:
        raise Unreadable("no layout named for the pending row's window")
    if len(lines) != 1:
        raise Unreadable(f"{pending}: {len(lines)} rows named {row}, 1 expected")
    pattern = re.escape(label) + rf": {FIGURE}\.\.{FIGURE} at SS, {FIGURE}\.\.{FIGURE} at FF"
    found = re.findall(pattern, lines[0])
    if len(found) != 1:
        raise Unreadable(f"{pending}: row {row} gives {len(found)} windows for '{label}', 1 expected")
    values = [float(value) for value in found[0]]
    return {"SS": (values[0], values[1]), "FF": (values[2], values[3])}


def window(folder, sessions, pending=None, row_name=None, label=None):
    """Exit 0 when every register pair across a slice boundary lies within the
    limit. Otherwise the verdict is OPEN where each session's window lies at or
    within the figures that the pending row lists for this layout, and FAIL
    where one lies beyond them, or where no such row or figure is found."""
    folder = pathlib.Path(folder)
    rows = []
    misses = []
    faults = []
    wider = []
    listed = None
    if pending:
        try:
            listed = listed_window(pending, row_name, label)
        except (Unreadable, OSError) as error:
            faults.append(str(error))
    for session in sessions:
        try:
            result = read_session(folder / f"{session}.tsv")
        except Unreadable as error:
            faults.append(str(error))
            continue
        design, corner, mode = session.split("-")
        if design != "tcal_top":
            continue
        skews = result["skew"]
        if not skews:
            faults.append(f"{session}: no register pair across a slice boundary")
            continue
        low = min(float(row[3]) for row in skews)
        high = max(float(row[4]) for row in skews)
        pairs = sum(int(row[2]) for row in skews)
        rows.append([mode, corner, str(pairs), f"{text(low)} to {text(high)}",
                     str(len(result["window_miss"])),
                     result["window"][0][0]])
        misses += [f"{session}: {row[0]}" for row in result["window_miss"]]
        if listed is not None and result["window_miss"]:
            if corner not in listed:
                faults.append(f"{session}: row {row_name} lists no window at {corner}")
                continue
            bound = listed[corner]
            # Figures are compared as printed, to 0.1 ps.
            if round(low, 1) < bound[0] or round(high, 1) > bound[1]:
                wider.append(f"{session}: {text(low)}..{text(high)} lies beyond "
                             f"{text(bound[0])}..{text(bound[1])} at {corner}")
    if rows:
        print_table("Clock window across the slice boundaries in ps",
                    ["mode", "corner", "pairs", "skew", "over", "verdict"], rows)
    print()
    if listed is not None:
        print(f"row {row_name} of the pending file, {label}: "
              + ", ".join(f"{text(low)}..{text(high)} at {corner}" for corner, (low, high) in listed.items()))
    for line in faults:
        print(f"FAULT: {line}")
    for line in misses[:SHOWN]:
        print(f"WINDOW: {line}")
    if len(misses) > SHOWN:
        print(f"... and {len(misses) - SHOWN} more, listed in {folder}/*.tsv")
    for line in wider:
        print(f"WIDER: {line}")
    counts = f"{len(misses)} blocks and directions over the limit in {len(rows)} sessions"
    if faults or not rows or wider:
        beyond = f", {len(wider)} sessions beyond row {row_name}'s figures" if wider else ""
        print(f"clock window: FAIL, {counts}{beyond}")
        return 1
    if misses:
        if listed is None:
            print(f"clock window: FAIL, {counts}")
        else:
            print(f"clock window: OPEN, {counts}, each at or within row {row_name}'s figures")
        return 1
    print(f"clock window: PASS, {counts}")
    return 0


# ------------------------------------------------------------------------------
# Command line
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    inputs = commands.add_parser("inputs")
    inputs.add_argument("signoff")
    inputs.add_argument("configs", nargs="+")
    table = commands.add_parser("table")
    table.add_argument("--slice-report", required=True)
    table.add_argument("folder")
    table.add_argument("sessions", nargs="+")
    windows = commands.add_parser("window")
    windows.add_argument("folder")
    windows.add_argument("--pending", help="pending file whose row lists the window that may stand")
    windows.add_argument("--row", default="flat_window")
    windows.add_argument("--label", help="the layout's name in the row, such as 'revision A'")
    windows.add_argument("sessions", nargs="+")
    arguments = parser.parse_args()

    try:
        if arguments.command == "inputs":
            return check_inputs(arguments.signoff, arguments.configs)
        if arguments.command == "window":
            return window(arguments.folder, arguments.sessions,
                          arguments.pending, arguments.row, arguments.label)
        return summarize(arguments.folder, arguments.sessions, arguments.slice_report)
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAULT: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
