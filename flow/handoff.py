#!/usr/bin/env python3
# ------------------------------------------------------------------
# handoff.py : gather one level's hand-off files
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def parse_files(pairs):
    files = []
    for pair in pairs:
        name, separator, source = pair.partition("=")
        if not separator or not name or not source:
            raise HandoffError(f"'{pair}' is not NAME=SOURCE")
        files.append((name, Path(source)))
    names = [name for name, _ in files]
    if len(set(names)) != len(names):
        raise HandoffError("a file name is given twice")
    return files


# The timing, parasitics and constraints come from a sign-off run, which
# must have read this very layout and these constraints, or they describe
# another revision.
def signoff_verdict(report_path, layout, constraints):
    try:
        report = json.loads(Path(report_path).read_text())
    except (OSError, ValueError) as error:
        raise HandoffError(f"cannot read {report_path}: {error}")
    inputs = report.get("inputs")
    verdict = report.get("verdict")
    if not isinstance(inputs, dict) or not verdict:
        raise HandoffError(f"{report_path} lists no inputs or verdict")
    for path in [layout] + constraints:
        if sha256(path) not in inputs.values():
            raise HandoffError(f"{report_path} was not run on {path}")
    return verdict


# The spare report writes the list with the hash of the layout it read,
# and the columns of the MBM Integration Notes, section 7.1. A used spare
# names the change that took it, and an unused one names none.
SPARE_LIST_COLUMNS = ["instance", "master", "cluster", "x", "y", "clock", "state", "change"]


def check_spare_list(path, layout):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != SPARE_LIST_COLUMNS:
        raise HandoffError(f"{path} does not start with the columns {' '.join(SPARE_LIST_COLUMNS)}")
    rows = [line.split("\t") for line in lines[1:]]
    if not rows or any(len(row) != len(SPARE_LIST_COLUMNS) for row in rows):
        raise HandoffError(f"{path} has no rows or a row of the wrong width")
    state = SPARE_LIST_COLUMNS.index("state")
    change = SPARE_LIST_COLUMNS.index("change")
    for row in rows:
        if (row[state], row[change] == "-") not in (("unused", True), ("used", False)):
            raise HandoffError(f"{path}: {row[0]} is '{row[state]}' with change '{row[change]}'")
    stamp = path.with_name("layout.sha256")
    if not stamp.is_file() or stamp.read_text().split()[:1] != [sha256(layout)]:
        raise HandoffError(f"{path} was not written from {layout}")
    return len(rows)


def gather(out, files, report, layout, constraints, spare_list):
    if spare_list:
        files = files + [spare_list]
    missing = [str(source) for _, source in files if not source.is_file() or source.stat().st_size == 0]
    for path in [report, layout] + constraints:
        if not Path(path).is_file():
            missing.append(str(path))
    if missing:
        raise HandoffError("missing inputs:\n  " + "\n  ".join(sorted(set(missing))))
    verdict = signoff_verdict(report, layout, constraints)
    if spare_list:
        check_spare_list(spare_list[1], layout)

    # A new set replaces the old one only once it is complete.
    staging = out.with_name(out.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    rows = []
    for name, source in files:
        target = staging / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, target)
        rows.append((name, sha256(target), str(source.resolve())))
    with open(staging / "MANIFEST.tsv", "w") as manifest:
        manifest.write(f"# sign-off verdict {verdict} in {Path(report).resolve()}\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    shutil.rmtree(out, ignore_errors=True)
    staging.rename(out)
    return verdict, len(rows)


def main():
    parser = argparse.ArgumentParser(description="Copy one level's hand-off files into a folder.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--report", required=True, help="report.json of the level's sign-off run")
    parser.add_argument("--layout", required=True, help="DEF that the sign-off run must have read")
    parser.add_argument("--constraints", required=True, action="append",
                        help="constraint file that the sign-off run must have read")
    parser.add_argument("--spare-list", help="NAME=SOURCE of the spare list written from the layout")
    parser.add_argument("files", nargs="+", help="NAME=SOURCE, NAME relative to the folder")
    args = parser.parse_args()
    try:
        files = parse_files(args.files + ([args.spare_list] if args.spare_list else []))
        spare_list = files.pop() if args.spare_list else None
        verdict, count = gather(args.out, files, args.report, args.layout, args.constraints, spare_list)
    except HandoffError as error:
        print(f"FAIL handoff {args.out}: {error}", file=sys.stderr)
        return 1
    print(f"handoff {args.out}: {count} files, sign-off verdict {verdict}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
