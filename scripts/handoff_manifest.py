#!/usr/bin/env python3
"""List the hand-off views with their checksums, once each is seen to be whole and of the judged layout."""

import argparse
import hashlib
import json
import sys
from pathlib import Path

# What each kind of view must hold, near its start or anywhere
VIEWS = {
    "qrr_top.gds": None,
    "qrr_top.lef": "MACRO qrr_top",
    "qrr_pll.lef": "MACRO qrr_pll",
    "qrr_top_ss.lib": 'cell ("qrr_top")',
    "qrr_top_tt.lib": 'cell ("qrr_top")',
    "qrr_top_ff.lib": 'cell ("qrr_top")',
    "qrr_pll_ss.lib": "cell (qrr_pll)",
    "qrr_pll_tt.lib": "cell (qrr_pll)",
    "qrr_pll_ff.lib": "cell (qrr_pll)",
    "qrr_top.v": "module qrr_top",
    "qrr_lane.v": "module qrr_lane",
    "qrr_table.v": "module qrr_table",
    "qrr_top_func.sdc": "create_clock",
    "qrr_top_shift.sdc": "create_clock",
}
for level in ("qrr_top", "qrr_lane", "qrr_table"):
    for corner in ("ss", "tt", "ff"):
        VIEWS[f"{level}_{corner}.spef"] = f'*DESIGN "{level}"'


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def holds(path, marker):
    """A GDS must begin with its header record, and a text view hold its marker in its first 64 MB."""
    with open(path, "rb") as stream:
        if marker is None:
            return stream.read(4) == b"\x00\x06\x00\x02"
        return marker in stream.read(64 << 20).decode("latin-1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=REPORT of its last sign-off run")
    parser.add_argument("--judged", nargs=3, action="append", default=[], metavar=("LEVEL", "KEY", "PATH"),
                        help="a file that the level's sign-off run read as KEY, and that the hand-off reads at PATH")
    parser.add_argument("--database", nargs=2, metavar=("ODB", "DEF"),
                        help="the database that the views are written from, and the DEF that sign-off judged")
    args = parser.parse_args()
    problems = []

    # Provenance: every layout and view that the hand-off reads is the one that
    # its level's last sign-off run read, so its netlists and parasitics belong
    verdicts = {}
    inputs = {}
    for entry in args.signoff:
        level, path = entry.split("=", 1)
        try:
            report = json.loads(Path(path).read_text())
            verdicts[level] = report["verdict"]
            inputs[level] = report["inputs"]
        except (OSError, ValueError, KeyError) as error:
            problems.append(f"{path} gives no verdict and inputs ({error})")
    for level, key, path in args.judged:
        if level not in inputs:
            continue
        if key not in inputs[level]:
            problems.append(f"the {level} sign-off run did not read {key}")
        elif not Path(path).is_file():
            problems.append(f"{path} is missing")
        elif digest(path) != inputs[level][key]:
            problems.append(f"{path} is not the {key} that the last {level} sign-off run judged")
    if args.database:
        database, judged = (Path(name) for name in args.database)
        if database.stat().st_mtime > judged.stat().st_mtime:
            problems.append(f"{database} is newer than {judged}, the DEF that sign-off judged")

    # Views
    rows = []
    for name, marker in VIEWS.items():
        path = args.folder / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"view {name} is missing or empty")
            continue
        if not holds(path, marker):
            problems.append(f"view {name} does not hold {marker or 'a GDS header'}")
            continue
        rows.append((name, path.stat().st_size, digest(path)))
    unlisted = sorted(path.name for path in args.folder.iterdir() if path.is_file() and path.name not in VIEWS
                      and path.name != "MANIFEST.tsv")
    if unlisted:
        problems.append(f"files that are no view: {', '.join(unlisted)}")

    for level, verdict in sorted(verdicts.items()):
        print(f"{level:<10} last sign-off run: SIGNOFF {verdict}")
    for name, size, sha in rows:
        print(f"{name:<22} {size:>12,} bytes  {sha[:16]}")
    if problems:
        for problem in problems:
            print(f"fail {problem}")
        print(f"HANDOFF FAIL: {len(problems)} problems")
        return 1
    with open(args.folder / "MANIFEST.tsv", "w") as manifest:
        for level, verdict in sorted(verdicts.items()):
            manifest.write(f"signoff\t{level}\t{verdict}\n")
        for name, size, sha in rows:
            manifest.write(f"view\t{name}\t{size}\t{sha}\n")
    print(f"HANDOFF PASS: {len(rows)} views in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
