#!/usr/bin/env python3
"""Verdicts of the flat timing sessions: slack and parasitics, or the partitions' port budgets, and the budgets report."""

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
PORT_COLUMNS = ("instance", "port", "direction", "mean_ps", "arrival_ps", "required_ps", "slack_ps")
VERDICTS = {"timing": "FLAT TIMING", "budgets": "PORT BUDGETS", "report": "BUDGETS REPORT"}


class Missing(Exception):
    pass


def read_summary(folder):
    path = folder / "summary.tsv"
    if not path.exists():
        raise Missing(f"{path} is missing")
    entries = {}
    for line in path.read_text().splitlines():
        key, *values = line.split("\t")
        entries.setdefault(key, []).append(values)
    if "done" not in entries:
        raise Missing(f"{path} ends before the session finished")
    return entries


def one(entries, key):
    if key not in entries:
        raise Missing(f"a session summary has no {key}")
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
    if not config.exists():
        raise Missing(f"budget configuration {config} is missing")
    rows = []
    for entry in tomllib.loads(config.read_text()).get("timing", {}).get("port", []):
        if "input_ns" not in entry and "output_ns" not in entry:
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        scale = lambda pair: None if pair is None else [1000 * value for value in pair]
        rows.append((names, entry.get("modes", []), scale(entry.get("input_ns")), scale(entry.get("output_ns"))))
    if not rows:
        raise Missing(f"{config} gives no port budget")
    return rows


def bare(port):
    return re.sub(r"\[\d+\]$", "", port)


def matches(port, name):
    return fnmatch.fnmatchcase(bare(port), name) or fnmatch.fnmatchcase(port, name)


def budget_of(rows, mode, port, direction):
    """The patterns that budget the port in the mode and the tightest [min, max] over them: as in the sign-off
    configuration, a named row beside "*" can only tighten it."""
    taken, tightest = [], None
    for names, modes, given_in, given_out in rows:
        budget = given_in if direction == "input" else given_out
        if mode not in modes or budget is None:
            continue
        for name in names:
            if matches(port, name):
                taken.append(name)
                tightest = list(budget) if tightest is None else [min(tightest[0], budget[0]), max(tightest[1], budget[1])]
                break
    return (taken, tightest) if taken else (None, None)


def group_of(rows, port):
    """The first named budget pattern that takes the port, whatever the mode, else the port's own name."""
    for names, *_ in rows:
        for name in names:
            if name != "*" and matches(port, name):
                return name
    return bare(port)


def default_level(instance):
    return "qrr_table" if instance == "u_table" else "qrr_lane"


def number(text, path, row):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"{path}: unread figure {text!r} for {row['instance']}/{row['port']}")


def measure(results, rows, sessions, level_of):
    """Each budgeted partition port's flat use in each session, as dicts, with the ports that have no budget row
    and the problems found. Input use is the arrival at the pin after the partition's mean clock arrival; output
    use is the time from the pin to the next mean edge that the outside takes. Max at SS against the budget's max,
    min at FF against its min."""
    if not results.is_dir():
        raise Missing(f"results folder {results} is missing")
    figures = []
    unbudgeted = set()
    problems = []
    for session in sessions:
        entries = read_summary(results / session)
        mode, corner = session.split("-")
        clock, period = entries.get("budget_clock", [[None, None]])[0]
        if clock is None:
            raise Missing(f"{results / session / 'summary.tsv'} names no budget clock")
        period = float(period)
        path = results / session / "ports.tsv"
        if not path.exists():
            raise Missing(f"{path} is missing")
        with open(path) as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if tuple(reader.fieldnames or ()) != PORT_COLUMNS:
                raise Missing(f"{path} has columns {reader.fieldnames}, expected {list(PORT_COLUMNS)}")
            for row in reader:
                level = level_of(row["instance"])
                if level not in rows:
                    raise Missing(f"{path}: {row['instance']} is a copy of {level}, which has no budget configuration")
                names, budget = budget_of(rows[level], mode, row["port"], row["direction"])
                if budget is None:
                    unbudgeted.add((level, mode, row["port"]))
                    continue
                mean = number(row["mean_ps"], path, row)
                arrival = number(row["arrival_ps"], path, row)
                if row["direction"] == "input":
                    used = arrival - mean
                elif not row["required_ps"]:
                    problems.append(f"{session}: output {row['instance']}/{row['port']} has a budget but no requirement")
                    continue
                elif corner == "SS":
                    used = period - SETUP_UNCERTAINTY_PS + mean - number(row["required_ps"], path, row)
                else:
                    used = mean + HOLD_UNCERTAINTY_PS - number(row["required_ps"], path, row)
                bound = budget[1] if corner == "SS" else budget[0]
                figures.append({"session": session, "instance": row["instance"], "level": level, "mode": mode,
                                "corner": corner, "direction": row["direction"], "names": " ".join(names),
                                "group": group_of(rows[level], row["port"]), "port": row["port"], "used": used,
                                "bound": bound, "margin": bound - used if corner == "SS" else used - bound})
    return figures, unbudgeted, problems


def budgets(results, configs, sessions):
    rows = {level: budget_rows(Path(path)) for level, path in configs.items()}
    figures, unbudgeted, problems = measure(results, rows, sessions, default_level)
    groups = {}
    for figure in figures:
        key = (figure["instance"], figure["mode"], figure["corner"], figure["direction"], figure["names"])
        worst = groups.get(key)
        if worst is None or figure["margin"] < worst["margin"]:
            groups[key] = figure
    failures = len(problems)
    for problem in problems:
        print(f"fail {problem}")
    print(f"{'instance':<8} {'mode':<6} {'corner':<6} {'dir':<7} {'flat ps':>8} {'budget':>7}  ports (worst pin)")
    for key in sorted(groups):
        instance, mode, corner, direction, names = key
        figure = groups[key]
        ok = figure["margin"] >= 0
        failures += not ok
        relation = "max" if corner == "SS" else "min"
        print(f"{instance:<8} {mode:<6} {corner:<6} {direction:<7} {figure['used']:>8.1f} {relation} {figure['bound']:>4.0f}"
              f"  {names} ({figure['port']})  {'pass' if ok else 'FAIL'}")
    if unbudgeted:
        listed = sorted({f"{level}:{mode}:{bare(port)}" for level, mode, port in unbudgeted})
        print(f"\nNo budget row, not judged: {', '.join(listed)}")
    if not groups:
        print("no partition port was measured")
        failures += 1
    print(f"PORT BUDGETS {'FAIL' if failures else 'PASS'}: {failures} groups outside their budget")
    return 1 if failures else 0


def completeness(rows, copies, figures, sessions):
    """Problems unless every copy gives a figure for each of its level's budgeted groups at both corners of a
    mode, and every named budget pattern takes some measured port in each of its modes."""
    problems = []
    seen = {}
    for figure in figures:
        key = (figure["level"], figure["mode"], figure["group"], figure["direction"])
        seen.setdefault(key, set()).add((figure["instance"], figure["corner"]))
    corners = {}
    for session in sessions:
        mode, corner = session.split("-")
        corners.setdefault(mode, set()).add(corner)
    for (level, mode, group, direction), found in sorted(seen.items()):
        for instance in sorted(instance for instance, copy_level in copies.items() if copy_level == level):
            for corner in sorted(corners[mode]):
                if (instance, corner) not in found:
                    problems.append(f"no figure for {instance} {group} {direction} in {mode}-{corner}")
    for level, level_rows in rows.items():
        for names, modes, *_ in level_rows:
            for mode in modes:
                if mode not in corners:
                    continue
                for name in names:
                    taken = any(figure["level"] == level and figure["mode"] == mode and
                                (name == "*" or figure["group"] == name) for figure in figures)
                    if not taken:
                        problems.append(f"{level} budget {name} in {mode} takes no measured port")
    return problems


def report(results, configs, sessions, copies, out):
    """The partitions' port budgets as the routed top gives them, the worst copy of each level, into a file."""
    if out.exists():
        out.unlink()
    rows = {level: budget_rows(Path(path)) for level, path in configs.items()}
    for instance, level in copies.items():
        if level not in rows:
            raise Missing(f"copy {instance} is of {level}, which has no budget configuration")
    figures, unbudgeted, problems = measure(results, rows, sessions, lambda instance: copies.get(instance, "(no level)"))
    problems += completeness(rows, copies, figures, sessions)
    if problems:
        for problem in problems:
            print(f"fail {problem}")
        raise Missing(f"{len(problems)} figures missing, no report written")
    header = [f"results   {results}"]
    for session in sessions:
        entries = read_summary(results / session)
        clock, period = entries["budget_clock"][0]
        header.append(f"session   {session}: {one(entries, 'check')} at {one(entries, 'corner')}, {clock} {float(period):.1f} ps")
        for instance, spef in entries.get("spef", []):
            header.append(f"          parasitics {instance} {spef}")
        means = [f"top {entries['top_mean_ps'][0][0]}"] + [f"{instance} {mean}" for instance, mean, _ in entries.get("partition_mean_ps", [])]
        header.append(f"          mean clock arrival (ps): {', '.join(means)}")
    for level, path in configs.items():
        header.append(f"budgets   {level}: {path}")
    header.append(f"copies    {', '.join(f'{instance}={level}' for instance, level in copies.items())}")

    worst = {}
    for figure in figures:
        key = (figure["level"], figure["group"], figure["direction"], figure["mode"], figure["corner"])
        per_copy = worst.setdefault(key, {})
        held = per_copy.get(figure["instance"])
        if held is None or figure["margin"] < held["margin"]:
            per_copy[figure["instance"]] = figure
    lines = []
    outside = 0
    lines.append(f"{'level':<10} {'group':<14} {'dir':<7} {'mode':<6} {'corner':<6} {'top gives':>9} {'budget':>10} "
                 f"{'margin':>8}  {'out':>3}  worst copy, pin")
    order = lambda key: (key[0], key[1], key[2], key[3] != "func", key[3], key[4] != "SS", key[4])
    for key in sorted(worst, key=order):
        level, group, direction, mode, corner = key
        per_copy = worst[key]
        figure = min(per_copy.values(), key=lambda item: item["margin"])
        copies_out = sum(item["margin"] < 0 for item in per_copy.values())
        outside += figure["margin"] < 0
        relation = "max" if corner == "SS" else "min"
        lines.append(f"{level:<10} {group:<14} {direction:<7} {mode:<6} {corner:<6} {figure['used']:>9.1f} "
                     f"{relation:>4} {figure['bound']:>5.0f} {figure['margin']:>8.1f}  {copies_out:>3}  "
                     f"{figure['instance']} {figure['port']}")
    if unbudgeted:
        lines.append("")
        lines.append("no budget row, not judged: " + ", ".join(sorted({f"{level}:{mode}:{bare(port)}" for level, mode, port in unbudgeted})))
    verdict = f"{outside} of {len(worst)} groups outside their budget"
    lines.append("")
    lines.append(f"BUDGETS REPORT {'FAIL' if outside else 'PASS'}: {verdict}")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(header + [""] + lines) + "\n")
    print("\n".join(lines))
    print(f"written to {out}")
    return 1 if outside else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--budgets", action="append", default=[], help="LEVEL=CONFIG")
    parser.add_argument("--sessions", nargs="+", default=SESSIONS)
    parser.add_argument("--copy", action="append", default=[], help="INSTANCE=LEVEL, for the report")
    parser.add_argument("--out", type=Path, help="the report's file")
    parser.add_argument("verdict", choices=tuple(VERDICTS))
    args = parser.parse_args()
    configs = dict(entry.split("=", 1) for entry in args.budgets)
    try:
        if args.verdict == "timing":
            return timing(args.results, args.sessions)
        if args.verdict == "budgets":
            return budgets(args.results, configs, args.sessions)
        if not args.out or not args.copy or not configs:
            raise Missing("the report needs --out, --copy and --budgets")
        return report(args.results, configs, args.sessions, dict(entry.split("=", 1) for entry in args.copy), args.out)
    except Missing as problem:
        print(f"{VERDICTS[args.verdict]} FAIL: {problem}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
