#!/usr/bin/env python3
"""Find the registers whose logic a patch changed, and write their fan-in cones for the ECO.

Both netlists come from the same synthesis, so a register, clock gate or macro keeps its
name, while the gates between them may be built differently. Both are simulated on the same
32,768 random words at the outputs of registers, clock gates, macros and ports. An input pin
of those cells whose values differ, or that belongs to a new cell, has a changed cone, and the
new netlist's gates behind it are written out as a Tcl list for the ECO script, with each cone
input named by the register pin or port that drives it. A cone that differs only on inputs
that no random word reaches is not found here, and the equivalence checks of the result then
fail.
"""

import argparse
import hashlib
import json
import re
import os
import sys

import numpy as np

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist",
          "RM_IHPSG13_1P_64x64_c2_bm_bist"]


def is_state(cell_type):
    """Registers, latches, clock gates and macros end a cone."""
    return (cell_type.startswith(("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dl", "sg13g2_lgcp", "sg13g2_slgcp"))
            or cell_type in MACROS)


def is_buffer(cell_type):
    return cell_type.startswith("sg13g2_buf_")


def read_netlist(path, top):
    """Cells and bits of a netlist, from its JSON form with the library cells' pin directions."""
    with open(path) as file:
        module = json.load(file)["modules"][top]

    names = {}
    for name, entry in module["netnames"].items():
        hidden = entry.get("hide_name", 0)
        for index, bit in enumerate(entry["bits"]):
            if isinstance(bit, str):
                continue
            label = name if len(entry["bits"]) == 1 and "[" not in name else f"{name}[{index + entry.get('offset', 0)}]"
            if len(entry["bits"]) == 1:
                label = name
            if bit not in names or (names[bit][1] and not hidden):
                names[bit] = (label, hidden)

    ports = {}
    for name, entry in module["ports"].items():
        for index, bit in enumerate(entry["bits"]):
            label = name if len(entry["bits"]) == 1 else f"{name}[{index}]"
            ports[bit if not isinstance(bit, str) else (name, index)] = (label, entry["direction"])

    cells = {}
    drivers = {}
    for name, cell in module["cells"].items():
        pins = {}
        for pin, bits in cell["connections"].items():
            direction = cell["port_directions"][pin]
            for index, bit in enumerate(bits):
                label = pin if len(bits) == 1 else f"{pin}[{index}]"
                pins[label] = (bit, direction)
                if direction == "output" and not isinstance(bit, str):
                    drivers[bit] = (name, label)
        cells[name] = {"type": cell["type"], "pins": pins}
    return {"cells": cells, "drivers": drivers, "ports": ports, "names": names}


def cell_functions():
    """Output functions of the kit's cells, from the Liberty, as Python expressions."""
    functions = {}
    cell = None
    pin = None
    with open(f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib") as library:
        for line in library:
            found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if found:
                pin = found.group(1)
                continue
            found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if found and cell:
                text = found.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions[(cell, pin)] = text
    return functions


class Signatures:
    """Values of every net under the same random words at registers, macros and ports."""

    WORDS = 512

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.memo = {}

    def leaf(self, label):
        seed = int.from_bytes(hashlib.sha1(label.encode()).digest()[:8], "little")
        return np.random.default_rng(seed).integers(0, 2**64, self.WORDS, dtype=np.uint64)

    def of_bit(self, bit):
        if isinstance(bit, str):
            value = np.full(self.WORDS, 2**64 - 1 if bit == "1" else 0, dtype=np.uint64)
            return value
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist["drivers"].get(current)
            if driver is None:
                port = self.netlist["ports"].get(current)
                if port is None:
                    raise SystemExit(f"eco_cones: net {current} has no driver")
                self.memo[current] = self.leaf("port:" + port[0])
                stack.pop()
                continue
            name, pin = driver
            cell = self.netlist["cells"][name]
            if is_state(cell["type"]):
                self.memo[current] = self.leaf(f"state:{name}:{pin}")
                stack.pop()
                continue
            inputs = {label: bit_in for label, (bit_in, direction) in cell["pins"].items() if direction == "input"}
            waiting = [b for b in inputs.values() if not isinstance(b, str) and b not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            function = self.functions.get((cell["type"], pin))
            if function is None:
                raise SystemExit(f"eco_cones: no function for {cell['type']} {pin}")
            values = {label: self.of_bit(b) for label, b in inputs.items()}
            if function in ("0", "1"):
                result = self.of_bit(function)
            else:
                result = eval(function, {}, values)
            self.memo[current] = np.asarray(result, dtype=np.uint64)
            stack.pop()
        return self.memo[bit]


def endpoints(netlist):
    """Input pins of registers, clock gates and macros, and output ports."""
    found = {}
    for name, cell in netlist["cells"].items():
        if not is_state(cell["type"]):
            continue
        for label, (bit, direction) in cell["pins"].items():
            if direction == "input":
                found[(name, label)] = bit
    for bit, (label, direction) in netlist["ports"].items():
        if direction == "output":
            found[("port", label)] = bit
    return found


def placed_instances(path):
    """Instance names of a DEF's components, as the router writes them."""
    names = set()
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                names.add(line.split()[1].replace("\\", ""))
    return names


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="netlist of the released design, as synthesized, in JSON")
    parser.add_argument("new", help="netlist of the patched design, as synthesized, in JSON")
    parser.add_argument("layout", help="DEF of the released layout, whose gates may be reused")
    parser.add_argument("--top", default="weser_rx")
    parser.add_argument("--output", required=True, help="Tcl file for the ECO script")
    args = parser.parse_args()

    old = read_netlist(args.old, args.top)
    new = read_netlist(args.new, args.top)
    functions = cell_functions()
    old_signatures = Signatures(old, functions)
    new_signatures = Signatures(new, functions)
    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)

    removed = sorted(name for name, cell in old["cells"].items()
                     if is_state(cell["type"]) and name not in new["cells"])
    changed = []
    for key, bit in sorted(new_endpoints.items()):
        if key not in old_endpoints:
            changed.append(key)
        elif not np.array_equal(new_signatures.of_bit(bit), old_signatures.of_bit(old_endpoints[key])):
            changed.append(key)
    new_state = sorted(name for name, cell in new["cells"].items()
                       if is_state(cell["type"]) and name not in old["cells"])
    if removed:
        sys.exit(f"eco_cones: registers removed by the patch, which this ECO does not handle: {removed}")
    if any(cell == "port" for cell, _ in changed):
        sys.exit("eco_cones: an output port's logic changed, which this ECO does not handle")

    # nets of the released layout that the new cones may use as they are
    # a net is taken by its driver pin, which sizing and buffering keep, and constants are never
    # taken, since a rare condition could look constant on the random words
    placed = placed_instances(args.layout)
    reusable = {}
    zero = np.zeros(Signatures.WORDS, dtype=np.uint64)
    for bit, (name, pin) in sorted(old["drivers"].items()):
        cell = old["cells"][name]
        if is_buffer(cell["type"]) or name not in placed:
            continue
        value = old_signatures.of_bit(bit)
        if np.array_equal(value, zero) or np.array_equal(~value, zero):
            continue
        reusable.setdefault(value.tobytes(), (name, pin))

    # the cones behind the changed pins, through gates only
    cone = set()
    sources = {}
    stack = [new_endpoints[key] for key in changed]
    for name in new_state:
        for label, (bit, direction) in new["cells"][name]["pins"].items():
            if direction == "input":
                stack.append(bit)
    seen = set()
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        driver = new["drivers"].get(bit)
        if driver is None:
            sources[bit] = ["port", new["ports"][bit][0]]
            continue
        name, pin = driver
        cell = new["cells"][name]
        if is_state(cell["type"]):
            if name not in new_state:
                sources[bit] = ["pin", name, pin]
            continue
        match = reusable.get(new_signatures.of_bit(bit).tobytes())
        if match and not is_buffer(cell["type"]):
            sources[bit] = ["pin", match[0], match[1]]
            continue
        if is_buffer(cell["type"]):
            # buffers are left to repair, so the net behind one stands for it
            cone.add(name)
            stack.append(cell["pins"]["A"][0])
            continue
        cone.add(name)
        for label, (bit_in, direction) in cell["pins"].items():
            if direction == "input":
                stack.append(bit_in)

    def net_of(bit):
        if isinstance(bit, str):
            return "const" + bit
        while True:
            driver = new["drivers"].get(bit)
            if driver and new["cells"][driver[0]]["type"].startswith("sg13g2_buf_") and driver[0] in cone:
                bit = new["cells"][driver[0]]["pins"]["A"][0]
                continue
            return f"eco_net_{bit}"

    lines = ["# made by scripts/eco_cones.py from the two synthesized netlists, do not edit"]
    lines.append("set eco_changed_pins {")
    for name, pin in changed:
        if name in new_state:
            continue
        lines.append("  " + tcl_word(name) + " " + pin + " " + net_of(new_endpoints[(name, pin)]))
    lines.append("}")
    lines.append("set eco_cells {")
    count = 0
    for name in sorted(set(new_state) | {c for c in cone if not is_buffer(new["cells"][c]["type"])}):
        cell = new["cells"][name]
        pins = " ".join(f"{label} {net_of(bit)}" for label, (bit, direction) in sorted(cell["pins"].items()))
        # gates take a prefix, since the synthesizer numbers them afresh and its names repeat
        placed_name = name if name in new_state else "eco1" + name
        lines.append(f"  {tcl_word(placed_name)} {cell['type']} {{{pins}}}")
        count += 1
    lines.append("}")
    lines.append("set eco_sources {")
    for bit, source in sorted(sources.items()):
        lines.append(f"  {net_of(bit)} {{{' '.join(tcl_word(word) for word in source)}}}")
    lines.append("}")
    with open(args.output, "w") as output:
        output.write("\n".join(lines) + "\n")

    print(f"eco_cones: {len(changed)} pins with changed logic on "
          f"{len({name for name, _ in changed})} cells, {len(new_state)} new registers and clock gates")
    for name, pin in changed:
        print(f"eco_cones: changed {name} {pin}")
    print(f"eco_cones: {count} cells to add, {len(sources)} cone inputs from the released design")


if __name__ == "__main__":
    main()
