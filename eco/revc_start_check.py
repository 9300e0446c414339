#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# revc_start_check.py    Revision B databases against release 1.0
# ------------------------------------------------------------------------------
"""Compare the SHA-256 of rebuilt databases with the released ones that a
hand-off manifest gives. A view missing from the manifest, a missing file or
a different hash fails."""
import argparse
import csv
import hashlib
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--view", action="append", required=True, metavar="MANIFEST_PATH=FILE")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    with open(arguments.manifest) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    released = {row["path"]: row for row in csv.DictReader(rows, delimiter="\t")}

    lines, failed = [], 0
    for item in arguments.view:
        path, _, file = item.partition("=")
        row = released.get(path)
        if row is None:
            lines.append(f"FAIL  {path}: not in {arguments.manifest}")
            failed += 1
            continue
        try:
            found = sha256(file)
        except OSError as error:
            lines.append(f"FAIL  {path}: {error}")
            failed += 1
            continue
        if found == row["sha256"]:
            lines.append(f"PASS  {path}: {file} sha256 {found} (commit {row['commit']})")
        else:
            lines.append(f"FAIL  {path}: {file} sha256 {found}, released {row['sha256']} "
                         f"(commit {row['commit']})")
            failed += 1

    verdict = "START CHECK FAIL" if failed else "START CHECK PASS"
    lines.append(f"{verdict}: {len(arguments.view) - failed} of {len(arguments.view)} databases "
                 f"equal release {arguments.manifest}")
    with open(arguments.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
