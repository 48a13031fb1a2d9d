#!/usr/bin/env python3
"""Inputs and verdict of the top's own static IR check (scripts/top_ir.tcl)."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS", "VDD_PLL", "VSS_PLL")
SUPPLY_PINS = ("VDD", "VSS")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_lef_macro(path, master):
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {master}\s*$(.*?)^END {master}\s*$", text, re.S | re.M)
    if not match:
        fail(f"{path} has no MACRO {master}")
    return text, match


def supply_straps(body, path):
    straps = {}
    for net in SUPPLY_PINS:
        pin = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", body, re.S | re.M)
        if not pin:
            fail(f"{path} has no PIN {net}")
        layer = None
        rects = []
        for line in pin.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *map(float, words[1:5])))
        if not rects:
            fail(f"{path} PIN {net} has no shapes")
        straps[net] = rects
    return straps


def piece_macro(name, net, length, width, layer, horizontal):
    size = (length, width) if horizontal else (width, length)
    use = "POWER" if net == "VDD" else "GROUND"
    return (f"MACRO {name}\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN {name} 0 0 ;\n"
            f"  SIZE {size[0]:.4f} BY {size[1]:.4f} ;\n"
            f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n"
            f"      LAYER {layer} ;\n        RECT 0 0 {size[0]:.4f} {size[1]:.4f} ;\n"
            f"    END\n  END {net}\nEND {name}\n")


def prepare(args):
    out = Path(args.out)
    (out / "lef").mkdir(parents=True, exist_ok=True)

    # Feed points
    config = tomllib.loads(Path(args.config).read_text())
    sources = config.get("power", {}).get("sources", {})
    with open(out / "sources.tsv", "w") as file:
        for net in RAILS:
            points = sources.get(net)
            if not points:
                fail(f"{args.config} gives no [power] sources for {net}")
            for layer, x, y in points:
                file.write(f"{net}\t{layer}\t{x}\t{y}\n")

    # Macro power that the configuration adds to each instance of a macro, as
    # the sign-off command does (the PLL's 3 mW is in no view)
    macro_mw = {}
    includes = config.get("include", [])
    for name in [includes] if isinstance(includes, str) else includes:
        included = tomllib.loads(Path(name).read_text())
        macro_mw.update(included.get("power", {}).get("macro_mw", {}))
    macro_mw.update(config.get("power", {}).get("macro_mw", {}))

    # Top cells
    partition_masters = {master for master, _, _ in args.partition}
    total = 0.0
    count = 0
    with open(args.instances) as source, open(out / "power.tsv", "w") as file:
        reader = csv.DictReader(source, delimiter="\t")
        for column in ("instance", "cell", "total_w"):
            if column not in reader.fieldnames:
                fail(f"{args.instances} has no column {column}")
        for row in reader:
            if row["cell"] in partition_masters:
                continue
            watts = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) * 1e-3
            if watts > 0:
                file.write(f"{row['instance']}\t{watts!r}\n")
                total += watts
                count += 1
    if count == 0:
        fail(f"{args.instances} gives no power to any top cell")
    print(f"top cells: {count} with power, {total * 1e3:.3f} mW")

    # Partitions: each copy at its own level's power, over its straps
    with open(out / "partitions.tsv", "w") as partitions, open(out / "straps.tsv", "w") as straps_file:
        for master, lef, report in args.partition:
            try:
                figure = json.loads(Path(report).read_text())["figures"]["power_mw"]
            except (OSError, ValueError, KeyError, TypeError) as error:
                fail(f"no power_mw for {master} in {report} ({error})")
            if not isinstance(figure, (int, float)) or figure <= 0:
                fail(f"power_mw for {master} in {report} is {figure!r}")
            partitions.write(f"{master}\t{figure * 1e-3!r}\t{report}\n")
            print(f"{master}: {figure:.3f} mW from {report}")

            text, match = read_lef_macro(lef, master)
            body = match.group(1)
            straps = supply_straps(body, lef)

            # Cut copy: every strap cut into pieces of the same instance
            def cut_pin(pin):
                lines = []
                for line in pin.group(0).splitlines(keepends=True):
                    words = line.replace(";", " ").split()
                    if words[:1] != ["RECT"]:
                        lines.append(line)
                        continue
                    x0, y0, x1, y1 = map(float, words[1:5])
                    horizontal = x1 - x0 >= y1 - y0
                    length = (x1 - x0) if horizontal else (y1 - y0)
                    pieces = math.ceil(length / args.pitch - 1e-9)
                    step = length / pieces
                    for index in range(pieces):
                        if horizontal:
                            box = (x0 + index * step, y0, x0 + (index + 1) * step, y1)
                        else:
                            box = (x0, y0 + index * step, x1, y0 + (index + 1) * step)
                        lines.append("        RECT {:.4f} {:.4f} {:.4f} {:.4f} ;\n".format(*box))
                return "".join(lines)
            cut_body = body
            for net in SUPPLY_PINS:
                cut_body = re.sub(rf"^\s*PIN {net}\s*$.*?^\s*END {net}\s*$", cut_pin, cut_body, flags=re.S | re.M)
            (out / "lef" / f"{master}.cut.lef").write_text(text[:match.start(1)] + cut_body + text[match.end(1):])

            # Spread copy: no supply pins on the block, a load cell for each piece
            bare = body
            for net in SUPPLY_PINS:
                bare = re.sub(rf"^\s*PIN {net}\s*$.*?^\s*END {net}\s*\n", "", bare, flags=re.S | re.M)
            loads = {}
            for net, rects in straps.items():
                strap_length = 0.0
                rows = []
                for layer, x0, y0, x1, y1 in rects:
                    horizontal = x1 - x0 >= y1 - y0
                    length = (x1 - x0) if horizontal else (y1 - y0)
                    width = (y1 - y0) if horizontal else (x1 - x0)
                    pieces = math.ceil(length / args.pitch - 1e-9)
                    step = length / pieces
                    name = f"{master}_load_{net}_{round(step * 1000)}x{round(width * 1000)}"
                    loads.setdefault(name, piece_macro(name, net, step, width, layer, horizontal))
                    rows.append((layer, x0, y0, x1, y1, pieces, step, name))
                    strap_length += length
                for layer, x0, y0, x1, y1, pieces, step, name in rows:
                    share = step / strap_length
                    straps_file.write(f"{master}\t{net}\t{layer}\t{x0}\t{y0}\t{x1}\t{y1}\t{pieces}\t{step!r}\t{name}\t{share!r}\n")
            end = text.index("\n", match.end(1)) + 1
            (out / "lef" / f"{master}.spread.lef").write_text(
                text[:match.start(1)] + bare + text[match.end(1):end] + "".join(loads.values()) + text[end:])
            print(f"{master}: {sum(len(r) for r in straps.values())} supply shapes cut at {args.pitch} um or finer")


def judge(args):
    volts = args.supply
    lines = []
    worst_pct = {}
    results = Path(args.results)
    for net in RAILS:
        path = results / f"{net}.voltage.csv"
        if not path.is_file():
            fail(f"{path} is missing")
        worst = None
        with open(path) as file:
            reader = csv.DictReader(file)
            for row in reader:
                voltage = float(row["Voltage"])
                drop = volts - voltage if not net.startswith("VSS") else voltage
                if worst is None or drop > worst[0]:
                    worst = (drop, row["Instance"], row["Layer"], row["X location"], row["Y location"])
        if worst is None:
            fail(f"{path} holds no node")
        drop, instance, layer, x, y = worst
        place = re.sub(r"\.load_(VDD|VSS)_\d+_\d+$", r" (load)", instance)
        pct = 100 * drop / volts
        worst_pct[net] = pct
        verdict = "pass" if pct <= args.limit else "fail"
        lines.append(f"{net:8s} {drop * 1e3:7.2f} mV {pct:6.3f} %  {verdict}  at {place} {layer} {float(x):.3f} {float(y):.3f}")
    header = f"top static IR, {args.mode} partition power, limit {args.limit} % of {volts} V"
    text = "\n".join([header] + lines) + "\n"
    verdict = "PASS" if all(pct <= args.limit for pct in worst_pct.values()) else "FAIL"
    text += f"TOP IR {verdict}\n"
    Path(args.summary).write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--config", required=True)
    step.add_argument("--instances", required=True)
    step.add_argument("--partition", nargs=3, action="append", default=[], metavar=("MASTER", "LEF", "REPORT"))
    step.add_argument("--pitch", type=float, default=10.8)
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--results", required=True)
    step.add_argument("--mode", required=True)
    step.add_argument("--limit", type=float, required=True)
    step.add_argument("--supply", type=float, default=0.7)
    step.add_argument("--summary", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
