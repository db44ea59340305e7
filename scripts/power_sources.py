#!/usr/bin/env python3
"""Writes the sign-off feed points of VDD and VSS where the chip's TopMetal2 straps cross the
block's TopMetal1 straps of the same net, from a routed DEF."""
import re
import sys

# chip grid over the block: horizontal TopMetal2 straps, VSS at k * pitch and VDD half a pitch
# above, in the block's coordinates
CHIP_STRAP_PITCH_UM = 100.0
CHIP_STRAP_WIDTH_UM = 15.0
CHIP_STRAP_OFFSET_UM = {"VSS": 0.0, "VDD": CHIP_STRAP_PITCH_UM / 2}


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
            found[net].append((int(x) / 1000.0, min(int(y0), y1) / 1000.0, max(int(y0), y1) / 1000.0))
    return found


def main(def_file, out_file):
    lines = [f"# made by scripts/power_sources.py from {def_file}; do not edit",
             f"# feed points where the chip's TopMetal2 straps ({CHIP_STRAP_WIDTH_UM:.0f} um wide, "
             f"{CHIP_STRAP_PITCH_UM:.0f} um apart for each net, VDD and VSS alternating) "
             "cross the block's TopMetal1 straps of their own net",
             "[power]"]
    for net, segments in sorted(straps(def_file).items()):
        if net not in CHIP_STRAP_OFFSET_UM:
            sys.exit(f"no chip strap is modelled for {net}")
        points = []
        for x, low, high in sorted(segments):
            y = CHIP_STRAP_OFFSET_UM[net]
            while y <= high:
                if y >= low:
                    points.append(f'["TopMetal1", {x:.2f}, {y:.2f}]')
                y += CHIP_STRAP_PITCH_UM
        if not points:
            sys.exit(f"no chip strap of {net} crosses a TopMetal1 strap of {net}")
        lines.append(f"sources.{net} = [{', '.join(points)}]")
    open(out_file, "w").write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
