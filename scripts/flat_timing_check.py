#!/usr/bin/env python3
"""Verdicts of the flat timing sessions: slack and parasitics, or the partitions' port budgets."""

import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

SESSIONS = ("func-SS", "func-FF", "shift-SS", "shift-FF")
SETUP_UNCERTAINTY_PS = 30.0
HOLD_UNCERTAINTY_PS = 8.0


def read_summary(folder):
    path = folder / "summary.tsv"
    if not path.exists():
        raise SystemExit(f"FLAT TIMING FAIL: {path} is missing")
    entries = {}
    for line in path.read_text().splitlines():
        key, *values = line.split("\t")
        entries.setdefault(key, []).append(values)
    if "done" not in entries:
        raise SystemExit(f"FLAT TIMING FAIL: {path} ends before the session finished")
    return entries


def one(entries, key):
    if key not in entries:
        raise SystemExit(f"FLAT TIMING FAIL: a session summary has no {key}")
    return entries[key][0][0]


def timing(results, sessions):
    failures = 0
    print(f"{'session':<10} {'check':<6} {'worst ps':>9} {'TNS ps':>10} {'unannotated':>11} {'partial':>8} {'unclocked':>9}")
    crossings = []
    for session in sessions:
        entries = read_summary(results / session)
        worst = float(one(entries, "worst_slack_ps"))
        unannotated = int(one(entries, "unannotated_drivers"))
        partial = int(one(entries, "partial_drivers"))
        unclocked = int(one(entries, "unclocked_pins"))
        ok = worst >= 0 and unannotated == 0 and partial == 0 and unclocked == 0
        failures += not ok
        print(f"{session:<10} {one(entries, 'check'):<6} {worst:>9.2f} {float(one(entries, 'total_negative_ps')):>10.1f} "
              f"{unannotated:>11} {partial:>8} {unclocked:>9}  {'pass' if ok else 'FAIL'}")
        for name, *_ in entries.get("unannotated", [])[:5]:
            print(f"    unannotated driver {name}")
        for instance, slack, pin in entries.get("cross_worst_ps", []):
            crossings.append((session, instance, float(slack), pin))
    print("\nWorst path across each partition's boundary")
    for session, instance, slack, pin in crossings:
        print(f"{session:<10} {instance:<8} {slack:>9.1f} ps through {pin}")
    print(f"FLAT TIMING {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


def budget_rows(config):
    """[(patterns, modes, input [min, max] ps, output [min, max] ps)] of a partition's sign-off configuration."""
    rows = []
    for entry in tomllib.loads(config.read_text()).get("timing", {}).get("port", []):
        if "input_ns" not in entry and "output_ns" not in entry:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        scale = lambda pair: None if pair is None else [1000 * value for value in pair]
        rows.append((names, entry.get("modes", []), scale(entry.get("input_ns")), scale(entry.get("output_ns"))))
    return rows


def bare(port):
    return re.sub(r"\[\d+\]$", "", port)


def budget_of(rows, mode, port, direction):
    for names, modes, given_in, given_out in rows:
        budget = given_in if direction == "input" else given_out
        if mode not in modes or budget is None:
            continue
        for name in names:
            if fnmatch.fnmatchcase(bare(port), name) or fnmatch.fnmatchcase(port, name):
                return [name], budget
    return None, None


def budgets(results, configs, sessions):
    """Input use is the arrival at the pin after the partition's mean clock arrival; output use is the time
    from the pin to the next mean edge that the outside takes. Max at SS against the budget's max, min at FF
    against its min."""
    rows = {level: budget_rows(Path(path)) for level, path in configs.items()}
    groups = {}
    unbudgeted = set()
    for session in sessions:
        entries = read_summary(results / session)
        mode, corner = session.split("-")
        clock, period = entries["budget_clock"][0]
        period = float(period)
        path = results / session / "ports.tsv"
        with open(path) as stream:
            for row in csv.DictReader(stream, delimiter="\t"):
                level = "qrr_table" if row["instance"] == "u_table" else "qrr_lane"
                names, budget = budget_of(rows[level], mode, row["port"], row["direction"])
                if budget is None:
                    unbudgeted.add((level, mode, row["port"]))
                    continue
                mean = float(row["mean_ps"])
                if corner == "SS":
                    if row["direction"] == "input":
                        used = float(row["arrival_ps"]) - mean
                    elif row["required_ps"]:
                        used = period - SETUP_UNCERTAINTY_PS + mean - float(row["required_ps"])
                    else:
                        continue
                else:
                    if row["direction"] == "input":
                        used = float(row["arrival_ps"]) - mean
                    elif row["required_ps"]:
                        used = mean + HOLD_UNCERTAINTY_PS - float(row["required_ps"])
                    else:
                        continue
                key = (row["instance"], mode, corner, row["direction"], " ".join(names))
                bound = budget[1] if corner == "SS" else budget[0]
                worst = groups.get(key, (None, None, bound))
                better = worst[0] is None or (used > worst[0] if corner == "SS" else used < worst[0])
                if better:
                    groups[key] = (used, row["port"], bound)
    failures = 0
    print(f"{'instance':<8} {'mode':<6} {'corner':<6} {'dir':<7} {'flat ps':>8} {'budget':>7}  ports (worst pin)")
    for key in sorted(groups):
        instance, mode, corner, direction, names = key
        used, port, bound = groups[key]
        ok = used <= bound if corner == "SS" else used >= bound
        failures += not ok
        relation = "max" if corner == "SS" else "min"
        print(f"{instance:<8} {mode:<6} {corner:<6} {direction:<7} {used:>8.1f} {relation} {bound:>4.0f}  {names} ({port})"
              f"  {'pass' if ok else 'FAIL'}")
    if unbudgeted:
        listed = sorted({f"{level}:{mode}:{bare(port)}" for level, mode, port in unbudgeted})
        print(f"\nNo budget row, not judged: {', '.join(listed)}")
    if not groups:
        print("no partition port was measured")
        failures += 1
    print(f"PORT BUDGETS {'FAIL' if failures else 'PASS'}: {failures} groups outside their budget")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--budgets", action="append", default=[], help="LEVEL=CONFIG")
    parser.add_argument("--sessions", nargs="+", default=SESSIONS)
    parser.add_argument("verdict", choices=("timing", "budgets"))
    args = parser.parse_args()
    if args.verdict == "timing":
        return timing(args.results, args.sessions)
    return budgets(args.results, dict(entry.split("=", 1) for entry in args.budgets), args.sessions)


if __name__ == "__main__":
    sys.exit(main())
