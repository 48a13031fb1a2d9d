#!/usr/bin/env python3
"""Partition output loads in the routed top against the loads of the partitions' constraints.

Reads the table that scripts/port_environment.tcl writes (one row for each partition pin of the top) and each
partition's sign-off configuration, whose [[timing.port]] rows give load_ff: the "*" row for every output, and named
rows that can only raise it, as the sign-off command reads them. Every output's load in the top must lie within the
largest load_ff of the rows that take it. The slews at the partitions' inputs are listed for each group beside the
driving cell of the configuration; they are not judged, since a driving cell gives no slew of its own.
"""
import argparse
import csv
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

COLUMNS = ("instance", "pin", "direction", "load_ff", "slew_rise_ps", "slew_fall_ps")


class Missing(Exception):
    pass


def load_rows(config):
    """[(patterns, load_ff, driver)] of every [[timing.port]] row; rows without a load or a driver name groups."""
    if not config.exists():
        raise Missing(f"configuration {config} is missing")
    rows = []
    for entry in tomllib.loads(config.read_text()).get("timing", {}).get("port", []):
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        rows.append((names, entry.get("load_ff"), entry.get("driver")))
    if not any("*" in names and load is not None for names, load, _ in rows):
        raise Missing(f"{config} has no load_ff on its \"*\" port row")
    return rows


def bare(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def matches(pin, name):
    return fnmatch.fnmatchcase(bare(pin), name) or fnmatch.fnmatchcase(pin, name)


def budget(rows, pin):
    """The load budget of an output: the largest load_ff of the rows that take it."""
    return max(load for names, load, _ in rows if load is not None for name in names if matches(pin, name))


def group_of(rows, pin):
    for names, *_ in rows:
        for name in names:
            if name != "*" and matches(pin, name):
                return name
    return bare(pin)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Missing(f"{where}: unread figure {text!r}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--budgets", action="append", default=[], help="LEVEL=CONFIG")
    parser.add_argument("--copy", action="append", default=[], help="INSTANCE=LEVEL")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if args.out.exists():
        args.out.unlink()
    try:
        configs = dict(item.split("=", 1) for item in args.budgets)
        copies = dict(item.split("=", 1) for item in args.copy)
        if not configs or not copies:
            raise Missing("no --budgets or no --copy given")
        rows = {level: load_rows(Path(path)) for level, path in configs.items()}
        for instance, level in copies.items():
            if level not in rows:
                raise Missing(f"copy {instance} is of {level}, which has no configuration")
        if not args.table.exists():
            raise Missing(f"pin table {args.table} is missing")
        outputs, inputs, seen = {}, {}, set()
        with open(args.table) as stream:
            reader = csv.DictReader(stream, delimiter="\t")
            if tuple(reader.fieldnames or ()) != COLUMNS:
                raise Missing(f"{args.table} has columns {reader.fieldnames}, expected {list(COLUMNS)}")
            for line, row in enumerate(reader, start=2):
                where = f"{args.table}:{line}"
                instance, pin, direction = row["instance"], row["pin"], row["direction"]
                if instance not in copies:
                    raise Missing(f"{where}: {instance} is no partition copy given")
                level = copies[instance]
                seen.add(instance)
                if direction == "output":
                    load = number(row["load_ff"], where)
                    limit = budget(rows[level], pin)
                    key = (level, group_of(rows[level], pin))
                    held = outputs.setdefault(key, {"count": 0, "out": 0, "worst": None, "limit": limit})
                    held["count"] += 1
                    held["limit"] = max(held["limit"], limit)
                    held["out"] += load > limit
                    if held["worst"] is None or load - limit > held["worst"][0] - held["worst"][3]:
                        held["worst"] = (load, instance, pin, limit)
                elif direction == "input":
                    slew = max(number(row["slew_rise_ps"], where), number(row["slew_fall_ps"], where))
                    key = (level, group_of(rows[level], pin))
                    held = inputs.setdefault(key, {"count": 0, "worst": None})
                    held["count"] += 1
                    if held["worst"] is None or slew > held["worst"][0]:
                        held["worst"] = (slew, instance, pin)
                else:
                    raise Missing(f"{where}: direction {direction!r}")
        absent = sorted(set(copies) - seen)
        if absent:
            raise Missing(f"no pins of {', '.join(absent)} in {args.table}")
    except Missing as problem:
        print(f"PORT LOADS FAIL: {problem}")
        return 1

    lines = [f"pins      {args.table}"]
    lines += [f"loads     {level}: {path}" for level, path in configs.items()]
    lines.append(f"copies    {', '.join(f'{instance}={level}' for instance, level in copies.items())}")
    lines.append("")
    lines.append(f"{'level':<10} {'output group':<14} {'pins':>5} {'worst fF':>9} {'budget':>7} {'out':>4}  worst copy, pin")
    failures = 0
    for (level, group), held in sorted(outputs.items()):
        load, instance, pin, limit = held["worst"]
        failures += held["out"]
        lines.append(f"{level:<10} {group:<14} {held['count']:>5} {load:>9.2f} {limit:>7.0f} {held['out']:>4}  {instance} {pin}")
    lines.append("")
    lines.append(f"{'level':<10} {'input group':<14} {'pins':>5} {'worst ps':>9}  worst copy, pin (not judged)")
    for (level, group), held in sorted(inputs.items()):
        slew, instance, pin = held["worst"]
        lines.append(f"{level:<10} {group:<14} {held['count']:>5} {slew:>9.1f}  {instance} {pin}")
    drivers = sorted({f"{level} {driver}" for level, level_rows in rows.items() for _, _, driver in level_rows if driver})
    lines.append(f"input drivers of the configurations: {', '.join(drivers)}")
    lines.append("")
    lines.append(f"PORT LOADS {'FAIL' if failures else 'PASS'}: {failures} partition outputs drive more than their load budget")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"written to {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
