#!/usr/bin/env python3
"""Standard-cell power with every stream idle against the sustained workload, over all levels."""

import argparse
import json
import sys
from pathlib import Path


class Unmeasured(Exception):
    pass


def cell_power(run, layout):
    """Standard-cell power in mW of one sign-off power run, and the hash of the layout it read."""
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
    figures = {name: entry["value"] for name, entry in check["figures"].items()}
    missing = [name for name in ("power_mw", "macro_power_mw", "pad_power_mw") if name not in figures]
    if missing:
        raise Unmeasured(f"{path}: no {', '.join(missing)}")
    if layout not in report["inputs"]:
        raise Unmeasured(f"{path} did not read {layout}")
    cells = figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"]
    return cells, figures, report["inputs"][layout]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME:COPIES:IDLE_RUN:WORKLOAD_RUN, the runs' folders of the sign-off command")
    parser.add_argument("--limit", type=float, default=15.0, help="percent")
    args = parser.parse_args()

    failures = []
    totals = {"idle": 0.0, "workload": 0.0}
    measured = []
    print(f"{'level':<10} {'copies':>6} {'idle mW':>9} {'work mW':>9} {'ratio %':>8}")
    for entry in args.level:
        name, copies, idle_run, workload_run = entry.split(":")
        layout = f"build/{name}/final.def"
        try:
            idle, _, idle_layout = cell_power(Path(idle_run), layout)
            workload, _, workload_layout = cell_power(Path(workload_run), layout)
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

    if totals["workload"] > 0:
        ratio = 100 * totals["idle"] / totals["workload"]
        print(f"{'sum':<10} {'':>6} {totals['idle']:>9.3f} {totals['workload']:>9.3f} {ratio:>8.2f}"
              f"  limit {args.limit:g}%, levels {', '.join(measured)}")
        if ratio > args.limit:
            failures.append(f"ratio {ratio:.2f}% above {args.limit:g}%")
    else:
        failures.append("no level was measured")
    if failures:
        print(f"IDLE POWER FAIL: {'; '.join(failures)}")
        return 1
    print("IDLE POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
