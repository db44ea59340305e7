#!/usr/bin/env python3
"""Writes the sign-off feed points of VDD and VSS where the chip's TopMetal2 grid meets the
block's TopMetal1 straps, from a routed DEF."""
import re
import sys

CHIP_GRID_PITCH_UM = 100.0


def straps(def_file):
    found = {}
    net = None
    in_special = False
    for line in open(def_file):
        if line.startswith("SPECIALNETS"):
            in_special = True
            continue
        if line.startswith("END SPECIALNETS"):
            break
        if not in_special:
            continue
        match = re.match(r"\s*- (\S+)", line)
        if match:
            net = match.group(1)
            found.setdefault(net, [])
        for match in re.finditer(r"TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line):
            x, y0, x1, y1 = match.groups()
            y1 = int(y0) if y1 == "*" else int(y1)
            found[net].append((int(x) / 1000.0, int(y0) / 1000.0, y1 / 1000.0))
    return found


def main(def_file, out_file):
    lines = [f"# made by scripts/power_sources.py from {def_file}; do not edit",
             "# feed points where the chip's TopMetal2 straps, every "
             f"{CHIP_GRID_PITCH_UM:.0f} um, cross the block's TopMetal1 straps",
             "[power]"]
    for net, segments in sorted(straps(def_file).items()):
        points = []
        for x, low, high in segments:
            if high - low < CHIP_GRID_PITCH_UM:
                continue
            y = CHIP_GRID_PITCH_UM / 2
            while y < high:
                if y > low:
                    points.append(f'["TopMetal1", {x:.2f}, {y:.2f}]')
                y += CHIP_GRID_PITCH_UM
        if not points:
            sys.exit(f"no TopMetal1 strap of {net} is long enough to take a feed point")
        lines.append(f"sources.{net} = [{', '.join(points)}]")
    open(out_file, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
