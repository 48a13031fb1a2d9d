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


def drops(run, rails):
    """{rail: (percent, millivolts, instance, supply volts)} from a level's last whole sign-off run."""
    report_file = run / "report.json"
    if not report_file.exists():
        raise Unmeasured(f"{report_file} is missing")
    check = json.loads(report_file.read_text())["checks"].get("ir")
    if not check or not check.get("items"):
        raise Unmeasured(f"{report_file} has no ir results")
    found = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = ITEM.match(item["text"])
        if not match:
            raise Unmeasured(f"{report_file}: unread ir item {item['name']}: {item['text']}")
        percent, _, millivolts, instance = float(match[1]), match[2], float(match[3]), match[4]
        supply = millivolts / percent / 10 if percent > 0 else math.nan
        found[item["name"][len("drop/"):]] = (percent, millivolts, instance, supply)
    missing = [rail for rail in rails if rail not in found]
    if missing:
        raise Unmeasured(f"{report_file}: no drop of {', '.join(missing)}")
    return found


def voltage_at(run, rail, instance, supply):
    """The top's drop in percent at the row of one instance in its voltage file."""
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
    parser.add_argument("--partition", action="append", default=[], help="INSTANCE=RUN of each partition copy")
    parser.add_argument("--limit", type=float, default=2.0, help="percent of the supply on each rail")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch of each rail in um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad size in um")
    args = parser.parse_args()

    failures = []

    # Bump sources
    for problem in bump_grids(args.top_config, args.pitch, args.pad):
        failures.append(problem)
        print(f"FAIL bumps      {problem}")

    # Drops of each level
    rows = []
    partitions = dict(entry.split("=", 1) for entry in args.partition)
    try:
        top = drops(args.top, CORE_RAILS + PLL_RAILS)
    except Unmeasured as error:
        top = None
        failures.append(str(error))
        print(f"FAIL top        {error}")
    for instance, run in sorted(partitions.items()):
        try:
            own = drops(Path(run), CORE_RAILS)
        except Unmeasured as error:
            failures.append(str(error))
            print(f"FAIL {instance:<10} {error}")
            continue
        for rail in CORE_RAILS:
            percent, millivolts, worst, _ = own[rail]
            at_top = None
            if top:
                try:
                    at_top = voltage_at(args.top, rail, instance, top[rail][3])
                except Unmeasured as error:
                    failures.append(str(error))
                    print(f"FAIL {instance:<10} {error}")
            rows.append((rail, instance, at_top, percent, f"{millivolts:.3g} mV at {worst}"))
    if top:
        for rail in CORE_RAILS + PLL_RAILS:
            percent, millivolts, worst, _ = top[rail]
            rows.append((rail, "top", percent, 0.0, f"{millivolts:.3g} mV at {worst}"))

    # Sum per rail
    print(f"{'rail':<8} {'where':<10} {'top %':>7} {'own %':>7} {'sum %':>7} {'limit':>6}  worst inside")
    for rail, where, at_top, own, text in rows:
        total = None if at_top is None else at_top + own
        ok = total is not None and total <= args.limit
        if not ok:
            failures.append(f"{rail} at {where}: {'unmeasured' if total is None else f'{total:.3f}%'}")
        shown = lambda value: "-" if value is None else f"{value:.3f}"
        print(f"{rail:<8} {where:<10} {shown(at_top):>7} {own:>7.3f} {shown(total):>7} {args.limit:>6.2f}  {text}  {'pass' if ok else 'FAIL'}")

    if failures:
        print(f"IR SUM FAIL: {len(failures)} problems")
        return 1
    print("IR SUM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
