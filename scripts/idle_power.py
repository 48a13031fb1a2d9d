#!/usr/bin/env python3
"""Standard-cell power with every stream idle against the sustained workload, over all levels."""

import argparse
import csv
import fnmatch
import json
import re
import sys
from pathlib import Path

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


class Unmeasured(Exception):
    pass


def read_instances(run):
    path = run / "power" / "instances.tsv"
    if not path.exists():
        raise Unmeasured(f"{path} is missing")
    with path.open() as table:
        rows = list(csv.DictReader(table, delimiter="\t"))
    if not rows or "total_w" not in rows[0]:
        raise Unmeasured(f"{path} has no instance rows")
    cells = {}
    for row in rows:
        if STANDARD_CELL.search(row["cell"]):
            try:
                cells[row["instance"]] = 1e3 * float(row["total_w"])
            except ValueError:
                raise Unmeasured(f"{path}: unreadable power on {row['instance']}")
    return cells


def bench_window(run):
    path = run / "activity" / "run.log"
    if not path.exists():
        raise Unmeasured(f"{path} is missing")
    figures = dict(re.findall(r"^FIGURE (idle_start_ns|idle_end_ns) ([\d.]+)$", path.read_text(), re.M))
    if len(figures) != 2:
        raise Unmeasured(f"{path} prints no quiet window")
    return float(figures["idle_start_ns"]), float(figures["idle_end_ns"])


def cell_power(run, layout, test):
    """Standard-cell power in mW of one sign-off power run, its instances, and the hash of the layout it read."""
    path = run / "report.json"
    if not path.exists():
        raise Unmeasured(f"{path} is missing")
    report = json.loads(path.read_text())
    check = report["checks"].get("power")
    if not check or not check.get("items"):
        raise Unmeasured(f"{path}: the power check did not run")
    # The pending list's own bookkeeping item says nothing of the measurement.
    failed = [item["name"] for item in check["items"] if item["status"] != "pass" and not item["name"].startswith("pending/")]
    if failed:
        raise Unmeasured(f"{path}: the power check failed on {', '.join(failed)}")
    total = [item["text"] for item in check["items"] if item["name"] == "total"]
    if not total or not re.search(rf"on the run test={test}[ ,]", total[0]):
        raise Unmeasured(f"{path}: not a run of test={test} ({total[0] if total else 'no total item'})")

    # The idle figure holds only over the quiet window that the bench prints
    windows = [re.search(r"counted from ([\d.]+) to ([\d.]+) ns", note) for note in check.get("notes", [])]
    windows = [(float(found.group(1)), float(found.group(2))) for found in windows if found]
    if test == "idle":
        quiet = bench_window(run)
        if len(windows) != 1 or any(abs(a - b) > 0.1 for a, b in zip(windows[0], quiet)):
            raise Unmeasured(f"{path}: counted over {windows or 'the whole run'}, the bench's quiet window is {quiet}")
    elif windows:
        raise Unmeasured(f"{path}: counted only from {windows[0][0]} to {windows[0][1]} ns of the workload")
    figures = {name: entry["value"] for name, entry in check["figures"].items()}
    missing = [name for name in ("power_mw", "macro_power_mw", "pad_power_mw") if name not in figures]
    if missing:
        raise Unmeasured(f"{path}: no {', '.join(missing)}")
    if layout not in report["inputs"]:
        raise Unmeasured(f"{path} did not read {layout}")
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]

    # The instance table must hold the same figure, or the groups below mean nothing
    instances = read_instances(run)
    listed = sum(instances.values())
    if abs(listed - cells) > max(0.001, 0.002 * cells):
        raise Unmeasured(f"{path}: standard cells add up to {listed:.3f} mW in power/instances.tsv against {cells:.3f} mW")
    return cells, instances, report["inputs"][layout]


def group_power(instances, patterns):
    names = [name for name in instances if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    return len(names), sum(instances[name] for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME:COPIES:IDLE_RUN:WORKLOAD_RUN, the runs' folders of the sign-off command")
    parser.add_argument("--group", action="append", default=[],
                        help="LEVEL:LABEL=PATTERN[,PATTERN], instances whose power is listed apart; each must match")
    parser.add_argument("--block", required=True, help="every level of the block, with commas between them")
    parser.add_argument("--limit", type=float, default=15.0, help="percent")
    args = parser.parse_args()

    groups = {}
    for entry in args.group:
        level, rest = entry.split(":", 1)
        label, patterns = rest.split("=", 1)
        groups.setdefault(level, []).append((label, patterns.split(",")))

    failures = []
    totals = {"idle": 0.0, "workload": 0.0}
    measured = []
    details = []
    print(f"{'level':<10} {'copies':>6} {'idle mW':>9} {'work mW':>9} {'ratio %':>8}")
    for entry in args.level:
        name, copies, idle_run, workload_run = entry.split(":")
        layout = f"build/{name}/final.def"
        try:
            idle, idle_cells, idle_layout = cell_power(Path(idle_run), layout, "idle")
            workload, workload_cells, workload_layout = cell_power(Path(workload_run), layout, "workload")
        except Unmeasured as error:
            failures.append(str(error))
            print(f"{name:<10} FAIL {error}")
            continue
        if idle_layout != workload_layout:
            failures.append(f"{name}: the idle and workload runs read different layouts")
            print(f"{name:<10} FAIL the idle and workload runs read different layouts")
            continue
        count = int(copies)
        totals["idle"] += count * idle
        totals["workload"] += count * workload
        measured.append(name)
        print(f"{name:<10} {count:>6} {idle:>9.3f} {workload:>9.3f} {100 * idle / workload:>8.2f}")

        listed = set()
        for label, patterns in groups.get(name, []):
            idle_count, idle_group = group_power(idle_cells, patterns)
            workload_count, workload_group = group_power(workload_cells, patterns)
            if idle_count == 0 or workload_count == 0:
                failures.append(f"{name}: no instance of {label} ({','.join(patterns)})")
            details.append((name, label, idle_count, idle_group, workload_group))
            listed.update(instance for instance in idle_cells
                          if any(fnmatch.fnmatchcase(instance, pattern) for pattern in patterns))
        if name in groups:
            rest = [instance for instance in idle_cells if instance not in listed]
            details.append((name, "other", len(rest), sum(idle_cells[i] for i in rest),
                            sum(workload_cells.get(i, 0.0) for i in rest)))

    if details:
        print()
        print(f"{'level':<10} {'group':<18} {'cells':>7} {'idle mW':>9} {'work mW':>9}")
        for name, label, count, idle_group, workload_group in details:
            print(f"{name:<10} {label:<18} {count:>7} {idle_group:>9.3f} {workload_group:>9.3f}")
        print()

    expected = len(args.block.split(","))
    absent = set(args.block.split(",")) - {entry.split(":")[0] for entry in args.level}
    if absent:
        failures.append(f"no runs given for {', '.join(sorted(absent))}")
    if totals["workload"] > 0:
        ratio = 100 * totals["idle"] / totals["workload"]
        scope = "sum" if len(measured) == expected else "partial"
        print(f"{scope:<10} {'':>6} {totals['idle']:>9.3f} {totals['workload']:>9.3f} {ratio:>8.2f}"
              f"  limit {args.limit:g}%, levels {', '.join(measured)}")
        if ratio > args.limit:
            failures.append(f"ratio {ratio:.2f}% above {args.limit:g}%")
        if scope == "partial":
            failures.append(f"only {len(measured)} of {expected} levels measured")
    else:
        failures.append("no level was measured")
    if failures:
        print(f"IDLE POWER FAIL: {'; '.join(failures)}")
        return 1
    print("IDLE POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
