#!/usr/bin/env python3
"""Static IR drop of the top and of each partition copy, added for each rail."""

import argparse
import csv
import json
import math
import statistics
import re
import sys
import tomllib
from pathlib import Path

CORE_RAILS = ("VDD", "VSS")
PLL_RAILS = ("VDD_PLL", "VSS_PLL")
ITEM = re.compile(r"^([-\d.e+]+) % \(at most ([\d.e+]+)\), ([-\d.e+]+) mV at (\S+) \(([-\d.e+]+), ([-\d.e+]+)\)")


class Unmeasured(Exception):
    pass


def file_stem(net):
    return re.sub(r"[^\w.!-]", "_", net)


def read_report(run):
    report_file = run / "report.json"
    if not report_file.exists():
        raise Unmeasured(f"{report_file} is missing")
    return report_file, json.loads(report_file.read_text())


def drops(run, rails):
    """{rail: (percent, limit, millivolts, instance)} from the ir items of a level's sign-off run, and the
    run's supply in volts from its worst figures, which keep their full precision."""
    report_file, report = read_report(run)
    check = report["checks"].get("ir")
    if not check or not check.get("items"):
        raise Unmeasured(f"{report_file} has no ir results")
    found = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = ITEM.match(item["text"])
        if not match:
            raise Unmeasured(f"{report_file}: unread ir item {item['name']}: {item['text']}")
        found[item["name"][len("drop/"):]] = (float(match[1]), float(match[2]), float(match[3]), match[4])
    missing = [rail for rail in rails if rail not in found]
    if missing:
        raise Unmeasured(f"{report_file}: no drop of {', '.join(missing)}")
    figures = report.get("figures", {})
    try:
        supply = figures["ir_drop_mv"] / figures["ir_drop_pct"] / 10
    except (KeyError, TypeError, ZeroDivisionError):
        raise Unmeasured(f"{report_file}: no ir_drop_mv and ir_drop_pct figures to give the supply")
    return found, supply


def same_layout(top_run, top_config, master, run):
    """Problems unless the partition's run judged the GDS that the top names for its master."""
    macros = tomllib.loads(top_config.read_text()).get("macro", [])
    gds = next((macro.get("gds") for macro in macros if macro.get("name") == master), None)
    if not gds:
        return [f"{top_config} names no gds for {master}"]
    _, top = read_report(top_run)
    _, own = read_report(run)
    digest = top.get("inputs", {}).get(gds)
    if digest is None:
        return [f"{top_run / 'report.json'} lists no input {gds}"]
    if digest not in own.get("inputs", {}).values():
        return [f"{run / 'report.json'} is not a run on the {master} GDS that the top run read ({gds})"]
    return []


def partition_power(top_run, partitions):
    """Problems unless each core rail's solve in the top run draws at least the partition copies' own power.
    A copy that the top's power check could not match to its own run is given no power there."""
    needed = 0.0
    for instance, (_, run) in sorted(partitions.items()):
        _, own = read_report(run)
        figure = own.get("figures", {}).get("power_mw")
        if not isinstance(figure, (int, float)) or figure <= 0:
            return [f"{run / 'report.json'} gives {instance} no power_mw"]
        needed += figure
    problems = []
    for rail in CORE_RAILS:
        log = top_run / "ir" / f"{file_stem(rail)}.log"
        match = re.search(r"^Total power\s*:\s*(\S+) W", log.read_text() if log.exists() else "", re.M)
        if not match:
            problems.append(f"{log} gives no total power")
            continue
        solved = float(match[1]) * 1e3
        print(f"     power      {rail}: the top's solve draws {solved:.1f} mW, the partition copies {needed:.1f} mW by their own runs")
        if solved < 0.99 * needed:
            problems.append(f"{rail}: the top's solve draws {solved:.1f} mW, less than the {needed:.1f} mW of the "
                            f"partition copies alone, so some copy drew less than its own run")
    return problems


def voltage_at(run, rail, instance, supply):
    """The top's drop in percent at the row of one instance in its voltage file, which is the node that ties
    the instance's current to its supply pins."""
    path = run / "ir" / f"{file_stem(rail)}.voltage.csv"
    if not path.exists():
        raise Unmeasured(f"{path} is missing")
    with open(path) as stream:
        for row in csv.DictReader(stream):
            if row["Instance"].replace("\\", "") == instance:
                volts = float(row["Voltage"])
                nominal = 0.0 if rail.startswith("VSS") else supply
                return 100 * abs(volts - nominal) / supply
    raise Unmeasured(f"{path} has no row for {instance}")


def bumps(points, pad, pitch):
    """Centres of the bumps and the problems with them. A bump's feed points lie on the straps that cross its
    pad, so every point within a pad's diagonal of a bump's first point is that bump's. Straps that end inside a
    pad leave its points off centre, so each centre is put on the rail's grid, whose origin is the median over
    the bumps, and every point must then lie within that bump's pad."""
    groups = []
    for point in points:
        for group in groups:
            if math.dist(group[0], point) <= pad * math.sqrt(2):
                group.append(point)
                break
        else:
            groups.append([point])
    rough = [((min(x for x, _ in group) + max(x for x, _ in group)) / 2,
              (min(y for _, y in group) + max(y for _, y in group)) / 2) for group in groups]
    origin = [statistics.median(centre[axis] % pitch for centre in rough) for axis in (0, 1)]
    centres = []
    problems = []
    for group, centre in zip(groups, rough):
        snapped = tuple(origin[axis] + round((centre[axis] - origin[axis]) / pitch) * pitch for axis in (0, 1))
        outside = [point for point in group if max(abs(point[0] - snapped[0]), abs(point[1] - snapped[1])) > pad / 2 + 0.01]
        if outside:
            problems.append(f"{len(outside)} feed points lie outside the pad of the bump at {snapped[0]:.2f} {snapped[1]:.2f}")
        centres.append(snapped)
    return centres, problems


def bump_grids(config, pitch, pad):
    """Problems with the top's bump sources: every rail fed, the core rails each on its own grid of the pitch,
    VSS offset from VDD by half a pitch in both directions, and one bump for each PLL rail."""
    sources = tomllib.loads(config.read_text()).get("power", {}).get("sources", {})
    problems = []
    centres = {}
    for rail in CORE_RAILS + PLL_RAILS:
        if not sources.get(rail):
            problems.append(f"{config} gives no [power] sources for {rail}")
            continue
        centres[rail], misplaced = bumps([(float(x), float(y)) for _, x, y in sources[rail]], pad, pitch)
        problems += [f"{rail}: {problem}" for problem in misplaced]
        print(f"     bumps      {rail}: {len(centres[rail])} bumps from {len(sources[rail])} feed points")
    for rail in PLL_RAILS:
        if rail in centres and len(centres[rail]) != 1:
            problems.append(f"{rail} has {len(centres[rail])} bumps, not one of its own")
    for rail in CORE_RAILS:
        if rail not in centres or len(centres[rail]) < 2:
            continue
        spacing = [min(math.dist(centre, other) for other in centres[rail] if other != centre) for centre in centres[rail]]
        if max(spacing) > pitch * 1.02 or min(spacing) < pitch * 0.98:
            problems.append(f"{rail} bumps stand {min(spacing):.1f} to {max(spacing):.1f} um from the next, pitch {pitch:g} um")
    if all(len(centres.get(rail, [])) > 1 for rail in CORE_RAILS):
        offset = [min(math.dist(centre, other) for other in centres["VSS"]) for centre in centres["VDD"]]
        half = pitch / math.sqrt(2)
        if max(abs(value - half) for value in offset) > 0.02 * pitch:
            problems.append(f"VSS bumps stand {min(offset):.1f} to {max(offset):.1f} um from the nearest VDD bump, "
                            f"expected {half:.1f} um (half a pitch in both directions)")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", type=Path, required=True, help="the top's sign-off run")
    parser.add_argument("--top-config", type=Path, required=True)
    parser.add_argument("--partition", action="append", default=[], help="INSTANCE=MASTER=RUN of each partition copy")
    parser.add_argument("--limit", type=float, required=True, help="percent of the supply on each rail, both levels")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail in um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
    args = parser.parse_args()

    failures = []

    def problem(where, text):
        failures.append(text)
        print(f"FAIL {where:<10} {text}")

    # Bump sources
    for text in bump_grids(args.top_config, args.pitch, args.pad):
        problem("bumps", text)

    # Runs: one layout and the partitions' own power at the top
    partitions = {}
    for entry in args.partition:
        fields = entry.split("=")
        if len(fields) != 3:
            parser.error(f"--partition {entry}: expected INSTANCE=MASTER=RUN")
        partitions[fields[0]] = (fields[1], Path(fields[2]))
    try:
        top, supply = drops(args.top, CORE_RAILS + PLL_RAILS)
    except Unmeasured as error:
        top = None
        problem("top", str(error))
    own = {}
    for instance, (master, run) in sorted(partitions.items()):
        try:
            own[instance] = drops(run, CORE_RAILS)[0]
            for text in same_layout(args.top, args.top_config, master, run):
                problem(instance, text)
        except Unmeasured as error:
            problem(instance, str(error))
    if top and partitions:
        try:
            for text in partition_power(args.top, partitions):
                problem("power", text)
        except Unmeasured as error:
            problem("power", str(error))

    # Drop of each level at each partition copy, and the top's own worst
    rows = []
    for instance in sorted(own):
        for rail in CORE_RAILS:
            percent, share, millivolts, worst = own[instance][rail]
            at_top = None
            if top:
                try:
                    at_top = voltage_at(args.top, rail, instance, supply)
                except Unmeasured as error:
                    problem(instance, str(error))
                if at_top is not None and top[rail][1] + share > args.limit:
                    problem(instance, f"{rail}: the levels' shares {top[rail][1]:g}% and {share:g}% exceed {args.limit:g}%")
            rows.append((rail, instance, at_top, percent, f"{millivolts:.3g} mV at {worst}"))
    if top:
        for rail in CORE_RAILS + PLL_RAILS:
            percent, _, millivolts, worst = top[rail]
            rows.append((rail, "top", percent, None if rail in PLL_RAILS else 0.0, f"{millivolts:.3g} mV at {worst}"))

    # Sum per rail
    shown = lambda value: "-" if value is None else f"{value:.3f}"
    print(f"{'rail':<8} {'where':<10} {'top %':>7} {'own %':>7} {'sum %':>7} {'limit':>6}  worst")
    worst_sum = {}
    for rail, where, at_top, inside, text in rows:
        total = None if at_top is None else at_top + (inside or 0.0)
        ok = total is not None and total <= args.limit
        if not ok:
            failures.append(f"{rail} at {where}: {'unmeasured' if total is None else f'{total:.3f}%'}")
        if total is not None:
            worst_sum[rail] = max(worst_sum.get(rail, 0.0), total)
        print(f"{rail:<8} {where:<10} {shown(at_top):>7} {shown(inside):>7} {shown(total):>7} {args.limit:>6.2f}  {text}  {'pass' if ok else 'FAIL'}")
    print("note: the PLL's own drop is in no run (its views are a black box), so its rails carry the top's drop alone")
    for rail in CORE_RAILS + PLL_RAILS:
        if rail in worst_sum:
            print(f"worst    {rail:<10} {worst_sum[rail]:.3f}%")

    if failures:
        print(f"IR SUM FAIL: {len(failures)} problems")
        return 1
    print("IR SUM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
