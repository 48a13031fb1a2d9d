#!/usr/bin/env python3
"""Write the top's bump feed points into the sign-off configuration.

The bumps are modelled as the architecture plans them: each core rail on its
own 50 um grid, the VSS grid offset from the VDD grid by half a pitch in both
directions, and one bump for each of VDD_PLL and VSS_PLL over the north ends
of the straps that run from the PLL's supply fingers through its halo. A
bump's 16 um pad lands on the top's M8 and M9 straps of its net: the feed
points are the points every 4 um along each strap of the net that crosses the
pad (or along the nearest strap of a direction within 10.8 um of the pad's
centre, where none crosses it). A bump whose pad would fall on the PLL or its
halo, where no strap runs, is left out.

Feed points must lie on the net's wires, so they are taken from the routed
DEF, and the script fails if a rail gets no point. It rewrites the block
between the markers in signoff/qrr_top.toml:

    python3 scripts/bump_sources.py --def build/qrr_top/final.def --toml signoff/qrr_top.toml
"""

import argparse
import re
import sys

PITCH = 50.0
PAD = 16.0
STEP = 4.0
REACH = 10.8
BEGIN = "# BEGIN bump feed points (written by scripts/bump_sources.py)"
END = "# END bump feed points"


def special_wires(def_text):
    """{net: [(layer, x0, y0, x1, y1)]} of the stripes, in um."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    start = def_text.index("\nSPECIALNETS")
    end = def_text.index("END SPECIALNETS")
    section = def_text[start:end]
    wires = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);\s*(?=\n)", section, re.S):
        net, body = match.group(1), match.group(2)
        for seg in re.finditer(
            r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", body
        ):
            layer = seg.group(1)
            half = float(seg.group(2)) / units / 2
            x0, y0, x1, y1 = (float(v) / units for v in seg.group(3, 4, 5, 6))
            if x0 == x1:  # vertical
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            else:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            wires.setdefault(net, []).append((layer,) + box)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", def_text)
    die = tuple(float(v) / units for v in die.groups())
    return wires, die


def on_wire(wires, layer, x, y):
    return any(w[0] == layer and w[1] <= x <= w[3] and w[2] <= y <= w[4] for w in wires)


def points_for_bump(wires, bx, by):
    points = []
    # M9 runs north and south, M8 east and west; every strap of the net under
    # the pad takes the bump's current
    m9 = sorted({round((w[1] + w[3]) / 2, 3) for w in wires if w[0] == "M9"}, key=lambda x: abs(x - bx))
    m8 = sorted({round((w[2] + w[4]) / 2, 3) for w in wires if w[0] == "M8"}, key=lambda y: abs(y - by))
    steps = [i * STEP - PAD / 2 for i in range(int(PAD / STEP) + 1)]
    m9_under = [x for x in m9 if abs(x - bx) <= PAD / 2] or [x for x in m9[:1] if abs(x - bx) <= REACH]
    m8_under = [y for y in m8 if abs(y - by) <= PAD / 2] or [y for y in m8[:1] if abs(y - by) <= REACH]
    for x in m9_under:
        points += [("M9", x, by + d) for d in steps if on_wire(wires, "M9", x, by + d)]
    for y in m8_under:
        points += [("M8", bx + d, y) for d in steps if on_wire(wires, "M8", bx + d, y)]
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", required=True)
    args = parser.parse_args()

    wires, die = special_wires(open(args.def_file).read())
    lines = [BEGIN, "[power]"]
    # The two grids together are centred on the die, with as many bumps a row
    # as fit with their pads inside it. A VDD grid starting half a pitch from
    # the edge left the VSS grid a row short, its pads ending 37 um from the north and east
    # edges, where the drop was worst (run S9).
    width = die[2] - die[0]
    rows = int((width - PAD - PITCH / 2) // PITCH) + 1
    first = (width - (rows - 1) * PITCH - PITCH / 2) / 2
    for net, offset in (("VDD", first), ("VSS", first + PITCH / 2)):
        if net not in wires:
            sys.exit(f"bump_sources: {net} has no stripes in {args.def_file}")
        bumps = 0
        points = []
        y = die[1] + offset
        while y + PAD / 2 <= die[3]:
            x = die[0] + offset
            while x + PAD / 2 <= die[2]:
                found = points_for_bump(wires[net], x, y)
                if found:
                    bumps += 1
                    points += found
                x += PITCH
            y += PITCH
        if not points:
            sys.exit(f"bump_sources: no feed point on {net}")
        lines.append(f"# {net}: {bumps} bumps, {len(points)} feed points")
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{layer}", {x:.3f}, {y:.3f}],' for layer, x, y in points]
        lines.append("]")
    # The PLL's pair: one bump each over the north ends of its fingers' straps
    # through the halo, with a feed point on every finger
    for net in ("VDD_PLL", "VSS_PLL"):
        straps = [w for w in wires.get(net, []) if w[0] == "M7"]
        if not straps:
            sys.exit(f"bump_sources: {net} has no M7 strap in {args.def_file}")
        north = max(w[4] for w in straps)
        ends = sorted({round((w[1] + w[3]) / 2, 3) for w in straps if abs(w[4] - north) < 0.001})
        if max(ends) - min(ends) > PAD:
            sys.exit(f"bump_sources: the {net} straps span {max(ends) - min(ends):.2f} um, more than one pad")
        lines.append(f"# {net}: its own bump, a feed point at the north end of each of its {len(ends)} straps")
        lines.append(f"sources.{net} = [" + ", ".join(f'["M7", {x:.3f}, {north - 0.5:.3f}]' for x in ends) + "]")
    lines.append(END)

    text = open(args.toml).read()
    if BEGIN not in text or END not in text:
        sys.exit(f"bump_sources: {args.toml} has no block between the markers")
    head = text[: text.index(BEGIN)]
    tail = text[text.index(END) + len(END):]
    open(args.toml, "w").write(head + "\n".join(lines) + tail)
    print(f"bump_sources: wrote {args.toml}")


if __name__ == "__main__":
    main()
