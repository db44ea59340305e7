#!/usr/bin/env python3
import argparse
import fnmatch
import math
import os
import re
import sys
import tomllib

import klayout.db as kdb

TOP = "weser_rx"
CORNERS = {"slow": (1.08, 125.0), "typical": (1.20, 25.0), "fast": (1.32, -40.0)}
MODES = {"func": 0, "shift": 1}
SIDES = {
    "west": ["s_axis_*"],
    "east": ["m_axis_*", "irq"],
    "south": ["clk", "rst_n", "pclk", "presetn", "p*", "scan_*", "test_mode"],
}
SIDE_LAYERS = {"west": "Metal3", "east": "Metal3", "south": "Metal2"}
BLOCKED_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CLOCK_CORNER_REACH = 20.0
# the chip's clock driver sees one buffer input and a short wire at each clock pin
CLOCK_PIN_MAX_PF = 0.05
# transition at every input and clock pin where a table is read
READ_TRANSITION = 0.1
ASYNCHRONOUS = ["rst_n", "presetn"]

passed = 0
failed = 0


def verdict(ok, text):
    global passed, failed
    print(("PASS: " if ok else "FAIL: ") + text)
    if ok:
        passed += 1
    else:
        failed += 1
    return ok


def present(path):
    return verdict(os.path.isfile(path) and os.path.getsize(path) > 0, f"{os.path.basename(path)} is there")


def expand(pattern, names):
    # an SDC pattern such as s_axis_tdata[*], where only * is a wildcard
    expression = re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")
    return [name for name in names if expression.match(name)]


# expectations
def read_expectations(root, config_path, die_def=None):
    if die_def:
        # an outline derived in the layout: the die of its final DEF
        with open(die_def) as file:
            text = file.read()
        scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        width, height = (float(value) / scale for value in re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())
    else:
        with open(os.path.join(root, "flow", "settings.tcl")) as file:
            width, height = map(float, re.search(r"set die_frozen \{(\S+) (\S+)\}", file.read()).groups())
    entries = {"clock": [], "port": []}
    unread = []
    with open(os.path.join(root, config_path), "rb") as file:
        top = tomllib.load(file)
    includes = top.get("include", [])
    includes = [includes] if isinstance(includes, str) else includes
    for name in includes + [config_path]:
        with open(os.path.join(root, name), "rb") as file:
            config = tomllib.load(file)
        for kind in entries:
            entries[kind] += config.get("timing", {}).get(kind, [])
        unread += [n for allow in config.get("allow", []) if allow["what"] == "unread_input" for n in allow["names"]]
    return {"die": (width, height), "clocks": entries["clock"], "ports": entries["port"], "unread": unread}


def entries_for(entries, name, mode, key):
    found = []
    for entry in entries:
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        if key in entry and mode in entry.get("modes", [mode]) and any(fnmatch.fnmatchcase(name, n) for n in names):
            found.append(entry[key])
    return found


# LEF
def read_lef(path):
    macro = {"pins": {}, "obstructions": {}}
    pin = None
    layer = None
    section = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "CLASS" and "class" not in macro:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "rects": []}
                macro["pins"][words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(word) for word in words[1:5])
                if section == "pin":
                    pin["rects"].append((layer, rect))
                elif section == "obs":
                    macro["obstructions"].setdefault(layer, []).append(rect)
            elif words[0] == "END" and len(words) > 1 and section == "pin" and words[1] == pin["name"]:
                section = None
    return macro


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def uncovered_area(die, cover, allowed):
    # the die's area that no obstruction covers and that lies outside every allowed rectangle
    xs = sorted({die[0], die[2]} | {min(max(r[i], die[0]), die[2]) for r in cover + allowed for i in (0, 2)})
    ys = sorted({die[1], die[3]} | {min(max(r[i], die[1]), die[3]) for r in cover + allowed for i in (1, 3)})
    area = 0.0
    for x0, x1 in zip(xs, xs[1:]):
        column = [r for r in cover + allowed if r[0] <= x0 and r[2] >= x1]
        for y0, y1 in zip(ys, ys[1:]):
            if not any(r[1] <= y0 and r[3] >= y1 for r in column):
                area += (x1 - x0) * (y1 - y0)
    return area


def check_lef(path, expected):
    print(f"\n== LEF {path}")
    if not present(path):
        return None
    macro = read_lef(path)
    width, height = expected["die"]
    size = macro.get("size", (0, 0))
    verdict(macro.get("name") == TOP and macro.get("class") == "BLOCK", f"MACRO {macro.get('name')} CLASS {macro.get('class')}")
    verdict(abs(size[0] - width) < 0.005 and abs(size[1] - height) < 0.005,
            f"SIZE {size[0]} BY {size[1]}, die {width} x {height}")
    die = (0.0, 0.0, size[0], size[1])

    signals = {name: pin for name, pin in macro["pins"].items() if pin.get("use", "SIGNAL") == "SIGNAL"}
    supplies = {name: pin for name, pin in macro["pins"].items() if pin.get("use") in ("POWER", "GROUND")}
    misplaced = []
    counts = {side: 0 for side in SIDES}
    for name, pin in signals.items():
        side = next((s for s, patterns in SIDES.items() if any(fnmatch.fnmatchcase(name, p) for p in patterns)), None)
        edges = {"west": lambda r: r[0] == 0.0, "east": lambda r: r[2] == size[0], "south": lambda r: r[1] == 0.0}
        if side is None or len(pin["rects"]) != 1 or pin["rects"][0][0] != SIDE_LAYERS[side] or not edges[side](pin["rects"][0][1]):
            misplaced.append(name)
        if side:
            counts[side] += 1
    verdict(not misplaced, f"{len(signals) - len(misplaced)} of {len(signals)} signal pins on their edge and layer "
            f"(west {counts['west']} on Metal3, east {counts['east']} on Metal3, south {counts['south']} on Metal2)"
            + (f", not {misplaced[:8]}" if misplaced else ""))
    if "clk" in signals:
        rect = signals["clk"]["rects"][0][1]
        reach = math.hypot((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
        verdict(reach <= CLOCK_CORNER_REACH, f"clk {reach:.1f} um from the southwest corner ({CLOCK_CORNER_REACH:.0f} allowed)")

    for name in ("VDD", "VSS"):
        pin = supplies.get(name, {"rects": []})
        layers = {layer for layer, _ in pin["rects"]}
        upright = all(r[3] - r[1] > r[2] - r[0] for _, r in pin["rects"])
        verdict(layers == {"TopMetal1"} and upright and pin["rects"],
                f"{name}: {len(pin['rects'])} upright straps on {sorted(layers)}")

    top = [name for name, pin in macro["pins"].items() if any(layer == "TopMetal2" for layer, _ in pin["rects"])]
    verdict(not top and "TopMetal2" not in macro["obstructions"], "nothing of the block on TopMetal2")
    others = sorted(set(macro["obstructions"]) - set(BLOCKED_LAYERS) - {"TopMetal1"})
    verdict(not others, f"obstructions on {sorted(macro['obstructions'])}")

    # every layer up to Metal5 covered but within a micron of its pins, and no pin covered
    for layer in BLOCKED_LAYERS + ["TopMetal1"]:
        cover = macro["obstructions"].get(layer, [])
        pins = [r for pin in macro["pins"].values() for l, r in pin["rects"] if l == layer]
        margin = 2.0 if layer == "TopMetal1" else 1.0
        allowed = [(r[0] - margin, r[1] - margin, r[2] + margin, r[3] + margin) for r in pins]
        open_area = uncovered_area(die, cover, allowed)
        covered = [r for r in pins if any(overlap(r, o) for o in cover)]
        verdict(cover and open_area < 1e-6 and not covered,
                f"{layer}: {len(cover)} obstructions leave {open_area:.3f} um2 open away from its {len(pins)} pin shapes, "
                f"{len(covered)} pin shapes covered")
    return macro


# Liberty
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "complex": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                node["attrs"][name] = " ".join(value)
                position += 1
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                    position += 1
                else:
                    node["complex"][name] = values
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"Liberty: can't read near {name} {tokens[position]}")
        return node

    return group("file", [])


def numbers(values):
    return [float(v) for value in values for v in value.split(",") if v.strip()]


def lookup(table, templates, point):
    template = templates.get(table["args"][0] if table["args"] else "scalar", {"complex": {}, "attrs": {}})
    variables = [template["attrs"].get(f"variable_{i}") for i in (1, 2)]
    indexes = [numbers(table["complex"].get(f"index_{i}", template["complex"].get(f"index_{i}", []))) for i in (1, 2)]
    values = numbers(table["complex"]["values"])
    if not indexes[0]:
        return values[0]

    def position(index, x):
        if len(index) == 1:
            return 0, 0, 0.0
        low = max(0, min(len(index) - 2, next((i for i in range(len(index) - 1) if x <= index[i + 1]), len(index) - 2)))
        return low, low + 1, (x - index[low]) / (index[low + 1] - index[low])

    a0, a1, fa = position(indexes[0], point[variables[0]])
    if not indexes[1]:
        return values[a0] + fa * (values[a1] - values[a0])
    columns = len(indexes[1])
    b0, b1, fb = position(indexes[1], point[variables[1]])
    at = lambda i, j: values[i * columns + j]
    return ((1 - fa) * ((1 - fb) * at(a0, b0) + fb * at(a0, b1)) + fa * ((1 - fb) * at(a1, b0) + fb * at(a1, b1)))


def liberty_pins(cell):
    pins = {}
    for node in cell["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            for member in node["groups"]:
                if member["kind"] == "pin":
                    pins[member["args"][0]] = member
    return pins


def arc(pin, timing_type, templates, point, tables, pick):
    found = []
    for timing in pin["groups"]:
        if timing["kind"] == "timing" and timing["attrs"].get("timing_type") == timing_type:
            found += [lookup(table, templates, point) for table in timing["groups"] if table["kind"] in tables]
    return pick(found) if found else None


# SDC
def read_sdc(path, names):
    constraints = {"clocks": {}, "cases": {}, "delays": {}, "exceptions": [], "other": []}
    with open(path) as file:
        lines = file.read().replace("\\\n", " ").split("\n")
    for number, line in enumerate(lines):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        ports = [n for group in re.findall(r"get_ports \{([^}]*)\}", line) for p in group.split() for n in expand(p, names)]
        clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", line)
        if words[0] == "create_clock":
            constraints["clocks"][re.search(r"-name (\S+)", line).group(1)] = {"period": float(re.search(r"-period (\S+)", line).group(1))}
        elif words[0] == "set_clock_uncertainty":
            constraints["clocks"][words[3]][words[1].lstrip("-")] = float(words[2])
        elif words[0] == "set_case_analysis":
            for port in ports:
                constraints["cases"][port] = (int(words[1]), lines[number - 1].startswith("#"))
        elif words[0] in ("set_input_delay", "set_output_delay"):
            side = "max" if "-max" in words else "min"
            for port in ports:
                constraints["delays"].setdefault(port, {})[side] = (float(words[1]), clock.group(1))
        elif words[0] in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
            constraints["exceptions"].append((line, ports, lines[number - 1].startswith("#")))
        elif words[0] != "set_propagated_clock":
            constraints["other"].append(words[0])
    return constraints


def check_sdc(path, mode, expected, macro):
    print(f"\n== SDC {path}")
    if not present(path):
        return None
    names = [n for n, p in macro["pins"].items() if p.get("use", "SIGNAL") == "SIGNAL"] if macro else []
    sdc = read_sdc(path, names)
    for clock, values in sdc["clocks"].items():
        periods = entries_for(expected["clocks"], clock, mode, "period_ns")
        margins = entries_for(expected["clocks"], clock, mode, "uncertainty_ns")
        ok = periods and values["period"] <= min(periods) + 1e-6
        ok = ok and all(values.get("hold", 0) >= m[0] - 1e-6 and values.get("setup", 0) >= m[1] - 1e-6 for m in margins)
        verdict(ok, f"clock {clock}: period {values['period']} ns (limit {min(periods) if periods else 'none'}), "
                f"uncertainty setup {values.get('setup')} hold {values.get('hold')}")
    verdict(set(sdc["clocks"]) == {"clk", "pclk"}, f"clocks {sorted(sdc['clocks'])}")
    for port in ("scan_en", "test_mode"):
        value, reason = sdc["cases"].get(port, (None, False))
        verdict(value == MODES[mode] and reason, f"{port} held at {value} with a reason")

    # a max and a min on every port but clocks, resets and mode pins, each as tight as the limits
    unbudgeted = []
    loose = []
    for port in names:
        if port in sdc["clocks"] or port in ASYNCHRONOUS or port in sdc["cases"]:
            continue
        delays = sdc["delays"].get(port, {})
        if "max" not in delays or "min" not in delays:
            unbudgeted.append(port)
            continue
        direction = "input_ns" if macro["pins"][port]["direction"] == "INPUT" else "output_ns"
        for low, high in entries_for(expected["ports"], port, mode, direction):
            if delays["max"][0] < high - 1e-6 or delays["min"][0] > low + 1e-6:
                loose.append(f"{port} {delays['min'][0]}/{delays['max'][0]} against {low}/{high}")
    verdict(not unbudgeted, f"{len(names) - len(unbudgeted)} ports with a budget or a role"
            + (f", none on {unbudgeted[:8]}" if unbudgeted else ""))
    verdict(not loose, "every budget at least as tight as the limits" + (f", not {loose[:4]}" if loose else ""))
    rows = {}
    for port, delays in sdc["delays"].items():
        if "max" in delays:
            rows.setdefault((delays["max"][1], delays["max"][0]), []).append(port)
    for (clock, value), ports in sorted(rows.items()):
        print(f"    {clock} {value:6.3f} ns outside: {summary(ports)}")

    # exceptions only at the ports, each under its reason, and the asynchronous resets bounded without a hold check
    inside = [line for line, ports, _ in sdc["exceptions"] if re.search(r"get_(clocks|pins|cells|nets)", line)]
    unexplained = [line for line, _, reason in sdc["exceptions"] if not reason]
    verdict(not inside and not unexplained, f"{len(sdc['exceptions'])} exceptions, all at the ports and each under a comment")
    for port in ASYNCHRONOUS:
        bound = [line for line, ports, _ in sdc["exceptions"] if port in ports and line.startswith("set_max_delay")]
        hold = [line for line, ports, _ in sdc["exceptions"] if port in ports and line.startswith("set_false_path -hold")]
        verdict(len(bound) == 1 and len(hold) == 1, f"{port}: a max delay and no hold check")
    others = sorted(set(sdc["other"]))
    verdict(not others, "no drivers, loads or derates" + (f", but {others}" if others else ""))
    return sdc


def summary(ports):
    buses = {}
    for port in ports:
        bus, _, index = port.partition("[")
        buses.setdefault(bus, []).append(int(index[:-1]) if index else None)
    names = []
    for bus, indexes in sorted(buses.items()):
        if indexes == [None]:
            names.append(bus)
        elif len(indexes) == max(indexes) - min(indexes) + 1:
            names.append(f"{bus}[{max(indexes)}:{min(indexes)}]" if len(indexes) > 1 else f"{bus}[{indexes[0]}]")
        else:
            names.append(f"{bus}[{','.join(str(i) for i in sorted(indexes))}]")
    return " ".join(names)


def check_liberty(path, corner, expected, macro, sdc):
    print(f"\n== Liberty {path}")
    if not present(path):
        return None
    with open(path) as file:
        library = parse_liberty(file.read())["groups"][0]
    voltage, temperature = CORNERS[corner]
    templates = {node["args"][0]: node for node in library["groups"] if node["kind"].endswith("_template")}
    verdict(library["args"] == [f"{TOP}_{corner}"] and abs(float(library["attrs"]["nom_voltage"]) - voltage) < 1e-6
            and abs(float(library["attrs"]["nom_temperature"]) - temperature) < 1e-6,
            f"library {library['args'][0]} at {library['attrs']['nom_voltage']} V, {library['attrs']['nom_temperature']} C")
    cell = next((node for node in library["groups"] if node["kind"] == "cell" and node["args"] == [TOP]), None)
    if not verdict(cell is not None, f"cell {TOP}"):
        return None
    width, height = expected["die"]
    area = float(cell["attrs"].get("area", 0))
    verdict(abs(area - width * height) < 0.01 * width * height / 100, f"area {area:.0f} um2, die {width * height:.0f} um2")
    unit = library["attrs"].get("leakage_power_unit")
    leakage = float(cell["attrs"].get("cell_leakage_power", 0))
    verdict(unit == "1pW" and leakage > 0, f"leakage {leakage / 1e6:.2f} uW ({unit})")

    pins = liberty_pins(cell)
    lef = {n: p["direction"] for n, p in macro["pins"].items() if p.get("use", "SIGNAL") == "SIGNAL"} if macro else {}
    differ = sorted(n for n in set(lef) | set(pins) if lef.get(n, "").lower() != pins.get(n, {"attrs": {}})["attrs"].get("direction"))
    verdict(not differ, f"{len(pins)} pins, as the LEF" + (f", not {differ[:6]}" if differ else ""))

    point = {"related_pin_transition": READ_TRANSITION, "constrained_pin_transition": READ_TRANSITION,
             "input_net_transition": READ_TRANSITION}
    trees = {}
    for clock in ("clk", "pclk"):
        pin = pins[clock]
        early = arc(pin, "min_clock_tree_path", templates, point, ("cell_rise", "cell_fall"), min)
        late = arc(pin, "max_clock_tree_path", templates, point, ("cell_rise", "cell_fall"), max)
        capacitance = float(pin["attrs"]["capacitance"])
        trees[clock] = (early, late)
        verdict(early is not None and late is not None and capacitance <= CLOCK_PIN_MAX_PF,
                f"{clock}: {capacitance:.4f} pF, insertion {early:.3f} to {late:.3f} ns")

    # the figures count from the clock pin and the budgets from the registers' mean arrival, which lies
    # between the earliest and the latest insertion, so each figure is read on its unfavourable side
    rows = {}
    for port, delays in sdc["delays"].items():
        if "max" in delays and port in pins:
            rows.setdefault((lef[port], delays["max"][1], delays["max"][0]), []).append(port)
    readings = {}
    for (direction, clock, outside), ports in sorted(rows.items()):
        limits = sdc["clocks"][clock]
        inside = limits["period"] - limits["setup"] - outside
        early, late = trees[clock]
        worst_late = worst_early = None
        untimed = []
        for port in ports:
            if direction == "INPUT":
                setup = arc(pins[port], "setup_rising", templates, point, ("rise_constraint", "fall_constraint"), max)
                hold = arc(pins[port], "hold_rising", templates, point, ("rise_constraint", "fall_constraint"), max)
                if setup is None or hold is None:
                    untimed.append(port)
                    continue
                figures = (setup + late, early - hold)
            else:
                load = (entries_for(expected["ports"], port, "func", "load_ff") or [0.0])[0] / 1000
                out = dict(point, total_output_net_capacitance=load)
                slowest = arc(pins[port], "rising_edge", templates, out, ("cell_rise", "cell_fall"), max)
                fastest = arc(pins[port], "rising_edge", templates, out, ("cell_rise", "cell_fall"), min)
                if slowest is None:
                    untimed.append(port)
                    continue
                figures = (slowest - early, fastest - late)
                readings[port] = slowest
            if worst_late is None or figures[0] > worst_late[0]:
                worst_late = (figures[0], port)
            if worst_early is None or figures[1] < worst_early[0]:
                worst_early = (figures[1], port)
        name = summary(ports)
        unexpected = [p for p in untimed if p not in expected["unread"] and p.partition("[")[0] not in expected["unread"]]
        if untimed:
            verdict(not unexpected, f"{name}: {len(untimed)} without a check or arc, "
                    + (f"not listed as unread: {summary(unexpected)}" if unexpected else f"all unread ({summary(untimed)})"))
        if worst_late is None:
            verdict(False, f"{name}: no {'setup' if direction == 'INPUT' else 'clock-to-output'} arc on {clock}")
            continue
        kind = "setup + latest insertion" if direction == "INPUT" else "clock-to-output - earliest insertion"
        verdict(worst_late[0] <= inside, f"{name}: {kind} {worst_late[0]:.3f} ns ({worst_late[1]}), inside {inside:.3f} ns")
        margin = limits["hold"]
        kind = "earliest insertion - hold" if direction == "INPUT" else "fastest clock-to-output - latest insertion"
        verdict(worst_early[0] >= margin, f"{name}: {kind} {worst_early[0]:.3f} ns ({worst_early[1]}), at least {margin:.3f}")
    return {"trees": trees, "outputs": readings}


# SPEF
def check_corner_spefs(path, scales):
    """Each corner's parasitics: the common file with its capacitance unit scaled as the sign-off's corner scales it."""
    print(f"\n== SPEF of each corner beside {path}")
    try:
        with open(path) as file:
            common = file.read().splitlines()
    except OSError as error:
        verdict(False, f"{path} read ({error})")
        return
    for corner, scale in scales.items():
        corner_path = path[:-len(".spef")] + f"_{corner}.spef"
        if not present(corner_path):
            continue
        with open(corner_path) as file:
            lines = file.read().splitlines()
        differ = [number for number, (line, old) in enumerate(zip(lines, common), 1) if line != old]
        unit = next((line for line in lines[:20] if line.startswith("*C_UNIT")), None)
        verdict(len(lines) == len(common) and unit == f"*C_UNIT {scale} PF" and
                all(common[number - 1] == "*C_UNIT 1 PF" for number in differ),
                f"{os.path.basename(corner_path)}: {unit}, {len(differ)} line differs from the common file")


def check_spef(path, macro, netlist, corners=False):
    print(f"\n== SPEF {path}")
    if not present(path):
        return
    names = {}
    ports = {}
    nets = {}
    section = None
    header = {}
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                words = line.split()
                nets[names.get(words[1], words[1])] = float(words[2])
                section = "net"
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif section == "map" and line.startswith("*") and line[1].isdigit():
                key, name = line.split(maxsplit=1)
                names[key] = name.strip().replace("\\", "")
            elif section == "ports" and line.strip() and not line.startswith("*"):
                name, direction = line.split()[:2]
                ports[names.get(name, name).replace("\\", "")] = direction
            elif section is None and line.startswith("*") and " " in line:
                key, value = line.split(maxsplit=1)
                header[key] = value.strip()
    verdict(header.get("*DESIGN") == f'"{TOP}"' and header.get("*T_UNIT") == "1 NS" and header.get("*C_UNIT") == "1 PF"
            and header.get("*R_UNIT") == "1 OHM", f"design {header.get('*DESIGN')}, units {header.get('*T_UNIT')}, "
            f"{header.get('*C_UNIT')}, {header.get('*R_UNIT')}")
    signals = {n for n, p in macro["pins"].items() if p.get("use", "SIGNAL") == "SIGNAL"} if macro else set()
    verdict(set(ports) == signals, f"{len(ports)} ports, as the LEF's signal pins")
    total = sum(nets.values())
    largest = max(nets, key=nets.get) if nets else None
    print(f"    {len(nets)} nets, {total:.1f} pF in all, largest {largest} {nets.get(largest, 0):.3f} pF, clk {nets.get('clk', 0):.4f} pF")
    if netlist:
        missing = sorted(n for n, count in netlist["loads"].items() if count >= 2 and n not in nets)
        single = sum(1 for n, count in netlist["loads"].items() if count < 2 and n not in nets)
        verdict(not missing, f"{len(netlist['loads'])} nets in the netlist, {len(netlist['loads']) - len(missing) - single} "
                f"extracted, {single} with fewer than two pins left out" + (f", missing {missing[:6]}" if missing else ""))
    if not corners:
        others = [name for name in os.listdir(os.path.dirname(path)) if name.endswith(".spef") and name != os.path.basename(path)]
        verdict(not others, "one parasitics file serves every corner" + (f", but also {others}" if others else ""))


# netlists
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    head = re.search(r"module\s+(\S+)\s*\(([^;]*)\);", text)
    bits = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits += [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
            else:
                bits.append(name)
    loads = {bit: 1 for bit in bits}
    for name in re.findall(r"^\s*wire\s+(\\\S+|\S+)\s*;", text, re.M):
        loads.setdefault(name.lstrip("\\"), 0)
    for connection in re.findall(r"\.\\?[^\s(]+\s*\(([^()]*)\)", text):
        for token in re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", connection):
            token = token.lstrip("\\")
            if token in loads:
                loads[token] += 1
    instances = len(re.findall(r"^[ \t]*\S+[ \t]+(?:\\\S+|\S+)[ \t]*\(", text[head.end():], re.M))
    return {"module": head.group(1), "ports": bits, "loads": loads, "instances": instances,
            "power": text.count("(VDD)"), "ground": text.count("(VSS)")}


def check_netlists(views, macro):
    print("\n== netlists")
    plain = os.path.join(views, f"{TOP}.v")
    supplied = os.path.join(views, f"{TOP}_pg.v")
    if not (present(plain) & present(supplied)):
        return None
    integration = read_netlist(plain)
    lvs = read_netlist(supplied)
    signals = {n for n, p in macro["pins"].items() if p.get("use", "SIGNAL") == "SIGNAL"} if macro else set()
    verdict(integration["module"] == TOP and set(integration["ports"]) == signals,
            f"{TOP}.v: module {integration['module']}, {len(integration['ports'])} port bits as the LEF, no supply")
    verdict(lvs["module"] == TOP and set(lvs["ports"]) == signals | {"VDD", "VSS"},
            f"{TOP}_pg.v: the same ports and VDD, VSS")
    verdict(lvs["instances"] == integration["instances"] and min(lvs["power"], lvs["ground"]) >= lvs["instances"]
            and integration["power"] + integration["ground"] == 0,
            f"{integration['instances']} instances in both, {lvs['power']} pins on VDD and {lvs['ground']} on VSS "
            "in the LVS netlist, none in the other")
    return integration


# GDS
def check_gds(path, expected):
    print(f"\n== GDS {path}")
    if not present(path):
        return
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cells()
    verdict(len(top) == 1 and top[0].name == TOP, f"one top cell {[cell.name for cell in top]}")
    box = top[0].dbbox()
    width, height = expected["die"]
    verdict(abs(box.left) < 0.005 and abs(box.bottom) < 0.005 and abs(box.width() - width) < 0.005 and abs(box.height() - height) < 0.005,
            f"extent {box}")
    second = layout.find_layer(134, 0)
    shapes = 0 if second is None else sum(1 for _ in top[0].begin_shapes_rec(second))
    verdict(shapes == 0, f"{shapes} shapes on TopMetal2")
    children = [layout.cell(index) for index in top[0].each_child_cell()]
    empty = [cell.name for cell in children if cell.is_empty()]
    verdict(not empty, f"{len(children)} cell layouts placed in the top, {len(empty)} empty" + (f": {empty[:6]}" if empty else ""))
    masters = {}
    for instance in top[0].each_inst():
        name = instance.cell.name
        masters[name] = masters.get(name, 0) + instance.size()
    srams = {name: count for name, count in masters.items() if name.startswith("RM_IHPSG13")}
    verdict(sum(srams.values()) == 8 and all(not layout.cell(name).is_empty() for name in srams),
            f"SRAMs placed with their layouts: {', '.join(f'{count} {name}' for name, count in sorted(srams.items()))}")


def check_same_lef(path, reference):
    """The abstract equals an earlier release's, since an ECO keeps pins, outline and obstructions."""
    print(f"\n== abstract against {reference}")
    try:
        with open(path) as file:
            lines = file.read().splitlines()
        with open(reference) as file:
            earlier = file.read().splitlines()
    except OSError as error:
        verdict(False, f"abstracts read ({error})")
        return
    differing = [number for number, (line, old) in enumerate(zip(lines, earlier), 1) if line != old]
    if len(lines) != len(earlier):
        differing.append(min(len(lines), len(earlier)) + 1)
    for number in differing[:5]:
        print(f"    line {number}: {lines[number - 1] if number <= len(lines) else '(none)'!r}"
              f" against {earlier[number - 1] if number <= len(earlier) else '(none)'!r}")
    verdict(not differing, f"abstract equal to the earlier release's, {len(lines)} lines"
            + (f", {len(differing)} differ" if differing else ""))


def check_same_pins(path, reference):
    """Pins, outline and obstructions equal an earlier release's, whose place on the chip this layout takes."""
    print(f"\n== abstract's pins and obstructions against {reference}")
    try:
        macro = read_lef(path)
        earlier = read_lef(reference)
        with open(path) as file:
            lines = file.read().splitlines()
        with open(reference) as file:
            earlier_lines = file.read().splitlines()
    except OSError as error:
        verdict(False, f"abstracts read ({error})")
        return
    verdict(macro.get("size") == earlier.get("size"), f"size {macro.get('size')} against {earlier.get('size')}")
    names = sorted(set(macro["pins"]) | set(earlier["pins"]))
    moved = [name for name in names if macro["pins"].get(name) != earlier["pins"].get(name)]
    verdict(not moved, f"{len(names) - len(moved)} of {len(names)} pins equal in direction, use, layers and shapes"
            + (f", not {moved[:6]}" if moved else ""))
    layers = sorted(set(macro["obstructions"]) | set(earlier["obstructions"]))
    changed = [layer for layer in layers if sorted(macro["obstructions"].get(layer, [])) != sorted(earlier["obstructions"].get(layer, []))]
    verdict(not changed, f"obstructions equal on {len(layers) - len(changed)} of {len(layers)} layers"
            + (f", not on {changed}" if changed else ""))
    # what else differs, by its first keyword, for the views' reading in the documents
    kinds = {}
    for line in sorted(set(lines) ^ set(earlier_lines)):
        word = line.split()[0] if line.split() else "(blank)"
        kinds[word] = kinds.get(word, 0) + 1
    print("    other lines that differ, by keyword: " + (", ".join(f"{word} {count}" for word, count in sorted(kinds.items())) or "none"))


def edge_order(macro):
    """Each edge's signal pins from the southwest corner on, and the pins on no edge."""
    width, height = macro.get("size", (0.0, 0.0))
    edges = {"west": [], "east": [], "south": [], "north": []}
    stray = []
    for name, pin in macro["pins"].items():
        if pin.get("use", "SIGNAL") != "SIGNAL" or len(pin["rects"]) != 1:
            stray += [] if pin.get("use", "SIGNAL") != "SIGNAL" else [name]
            continue
        x0, y0, x1, y1 = pin["rects"][0][1]
        if x0 == 0.0:
            edges["west"].append(((y0 + y1) / 2, name))
        elif x1 == width:
            edges["east"].append(((y0 + y1) / 2, name))
        elif y0 == 0.0:
            edges["south"].append(((x0 + x1) / 2, name))
        elif y1 == height:
            edges["north"].append(((x0 + x1) / 2, name))
        else:
            stray.append(name)
    return {edge: [name for _, name in sorted(pins)] for edge, pins in edges.items()}, stray


def check_same_order(path, reference):
    """Every pin on the same edge as in an earlier release's abstract, and each edge's pins in the same order."""
    print(f"\n== abstract's pin edges and order against {reference}")
    try:
        macro = read_lef(path)
        earlier = read_lef(reference)
    except OSError as error:
        verdict(False, f"abstracts read ({error})")
        return
    order, stray = edge_order(macro)
    earlier_order, earlier_stray = edge_order(earlier)
    verdict(not stray and not earlier_stray, "every signal pin on an edge in both abstracts"
            + (f", not {(stray + earlier_stray)[:6]}" if stray or earlier_stray else ""))
    for edge in order:
        if not order[edge] and not earlier_order[edge]:
            continue
        moved = sorted(set(order[edge]) ^ set(earlier_order[edge]))
        first = next((index for index, (a, b) in enumerate(zip(order[edge], earlier_order[edge])) if a != b), None)
        verdict(not moved and first is None,
                f"{edge}: {len(order[edge])} pins against {len(earlier_order[edge])}"
                + (", the same pins in the same order" if not moved and first is None else "")
                + (f"; on one edge only: {moved[:6]}" if moved else "")
                + (f"; first out of order at {first}: {order[edge][first]} for {earlier_order[edge][first]}" if first is not None else ""))


def main():
    parser = argparse.ArgumentParser(description=f"Read the hand-off views of {TOP} as the chip does.")
    parser.add_argument("views", nargs="?", default="build/flow/views")
    parser.add_argument("--root", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    parser.add_argument("--config", default="signoff/weser_rx.toml", help="sign-off configuration whose limits the views meet")
    parser.add_argument("--same-lef", help="abstract of an earlier release that this one must equal, line for line")
    parser.add_argument("--same-pins", help="abstract of an earlier release whose size, pins and obstructions this one keeps")
    parser.add_argument("--same-order", help="abstract of an earlier release whose pins this one keeps on the same edges, in the same order")
    parser.add_argument("--corner-spef", nargs="+", metavar="CORNER=SCALE",
                        help="a parasitics file for each corner beside the common one, its capacitance unit so scaled")
    parser.add_argument("--die-def", help="final DEF whose die the views must have, for an outline not frozen in the settings")
    arguments = parser.parse_args()
    views = arguments.views
    expected = read_expectations(arguments.root, arguments.config, arguments.die_def)

    macro = check_lef(os.path.join(views, f"{TOP}.lef"), expected)
    sdcs = {mode: check_sdc(os.path.join(views, f"{TOP}_{mode}.sdc"), mode, expected, macro) for mode in MODES}
    libraries = {}
    for corner in CORNERS:
        if macro and sdcs["func"]:
            libraries[corner] = check_liberty(os.path.join(views, f"{TOP}_{corner}.lib"), corner, expected, macro, sdcs["func"])
        else:
            libraries[corner] = None
            verdict(False, f"{TOP}_{corner}.lib not read without the abstract and the functional constraints")

    # each output and each insertion faster at the fast corner than at the typical, and faster there than at the slow
    print("\n== corners")
    if all(libraries.values()):
        slow, typical, fast = (libraries[c] for c in CORNERS)
        ordered = [port for port in slow["outputs"] if not fast["outputs"][port] < typical["outputs"][port] < slow["outputs"][port]]
        verdict(not ordered, f"clock-to-output fast < typical < slow on {len(slow['outputs']) - len(ordered)} of {len(slow['outputs'])} outputs"
                + (f", not on {summary(ordered)}" if ordered else ""))
        for port in [p for p in ("m_axis_tvalid", "irq", "pready") if p in slow["outputs"]]:
            print(f"    {port}: " + ", ".join(f"{c} {libraries[c]['outputs'][port]:.3f}" for c in CORNERS) + " ns")
        for clock in ("clk", "pclk"):
            latest = [libraries[c]["trees"][clock][1] for c in CORNERS]
            verdict(latest[2] < latest[1] < latest[0], f"{clock} latest insertion " + ", ".join(f"{c} {t:.3f}" for c, t in zip(CORNERS, latest)) + " ns")
    else:
        verdict(False, "corners compared, with every Liberty read")

    netlist = check_netlists(views, macro)
    check_spef(os.path.join(views, f"{TOP}.spef"), macro, netlist, corners=bool(arguments.corner_spef))
    if arguments.corner_spef:
        check_corner_spefs(os.path.join(views, f"{TOP}.spef"),
                           dict(entry.split("=", 1) for entry in arguments.corner_spef))
    check_gds(os.path.join(views, f"{TOP}.gds"), expected)
    if arguments.same_lef:
        check_same_lef(os.path.join(views, f"{TOP}.lef"), arguments.same_lef)
    if arguments.same_pins:
        check_same_pins(os.path.join(views, f"{TOP}.lef"), arguments.same_pins)
    if arguments.same_order:
        check_same_order(os.path.join(views, f"{TOP}.lef"), arguments.same_order)

    print(f"\nviews: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
