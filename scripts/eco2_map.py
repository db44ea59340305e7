#!/usr/bin/env python3
"""Map the cones that a patch changes onto the spare cells of a routed layout.

cones: compare the layout's netlist with the patched RTL's netlist on random words (as
eco_cones.py does), take the changed registers', clock gates' and ports' fan-in cones back to
released nets that carry the same values, and write them as a Verilog module whose inputs are
those nets, for synthesis with only the spare cells' types.

map: read that synthesis back, reuse released nets once more, and give each new gate and flop a
free spare cell of its type, nearest to its loads first. Writes the Tcl for the ECO and the
mapping table.
"""

import argparse
import json
import math
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
from eco_cones import Signatures, cell_functions, endpoints, read_netlist  # noqa: E402

# a routed netlist also holds delay cells, which repair adds as hold buffers
eco_cones.is_state = lambda cell_type: (cell_type.startswith(("sg13g2_dfr", "sg13g2_sdf", "sg13g2_dllrq", "sg13g2_lgcp",
                                                              "sg13g2_slgcp")) or cell_type in eco_cones.MACROS)
eco_cones.is_buffer = lambda cell_type: cell_type.startswith(("sg13g2_buf_", "sg13g2_dlygate"))
is_state = eco_cones.is_state
is_buffer = eco_cones.is_buffer

SPARE_TYPES = ["sg13g2_inv_1", "sg13g2_buf_2", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a21oi_1",
               "sg13g2_o21ai_1", "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_sdfrbpq_1"]
OUTPUT_PINS = {"X", "Y", "Q"}


def read_components(path):
    """Master and lower-left corner (um) of each placed instance of a DEF."""
    places = {}
    inside = False
    pattern = re.compile(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                found = pattern.match(line)
                if found:
                    places[found.group(1).replace("\\", "")] = (found.group(2), int(found.group(3)) / 1000,
                                                                 int(found.group(4)) / 1000)
    return places


def verilog_name(text):
    return re.sub(r"\W", "_", text)


def changed_endpoints(old, new, old_signatures, new_signatures):
    old_endpoints = endpoints(old)
    new_endpoints = endpoints(new)
    new_state = sorted(name for name, cell in new["cells"].items()
                       if is_state(cell["type"]) and name not in old["cells"])
    removed = sorted(name for name, cell in old["cells"].items()
                     if is_state(cell["type"]) and name not in new["cells"] and not name.startswith("spare_"))
    if removed:
        sys.exit(f"eco2_map: registers removed by the patch: {removed}")
    changed = []
    for key, bit in sorted(new_endpoints.items()):
        if key[0] in new_state:
            continue
        if key not in old_endpoints:
            sys.exit(f"eco2_map: new pin {key} on a released cell")
        if not np.array_equal(new_signatures.of_bit(bit), old_signatures.of_bit(old_endpoints[key])):
            changed.append(key)
    return changed, new_state, new_endpoints


def reusable_nets(old, old_signatures, placed, loads, limit):
    """Released nets by value that can take another load under the fanout limit, each by its driver pin.

    Of several nets of one value, a gate's is taken before a buffer's, and then the one with the most room.
    Constants are never taken, since a rare condition could look constant on the random words."""
    found = {}
    zero = np.zeros(Signatures.WORDS, dtype=np.uint64)
    for bit, (name, pin) in sorted(old["drivers"].items()):
        room = limit - len(loads.get(bit, []))
        if name not in placed or room <= 0:
            continue
        value = old_signatures.of_bit(bit)
        if np.array_equal(value, zero) or np.array_equal(~value, zero):
            continue
        rank = (is_buffer(old["cells"][name]["type"]), -room, name)
        if value.tobytes() not in found or rank < found[value.tobytes()][0]:
            found[value.tobytes()] = (rank, (name, pin))
    return {key: entry for key, (rank, entry) in found.items()}


def port_cut(old, port_label):
    """Released pin that the new value of an output port drives: the input of the port's buffer chain."""
    bit = next(b for b, (label, direction) in old["ports"].items() if label == port_label)
    loads = {}
    for name, cell in old["cells"].items():
        for label, (b, direction) in cell["pins"].items():
            if direction == "input" and not isinstance(b, str):
                loads.setdefault(b, []).append((name, label))
    cut = None
    while True:
        driver = old["drivers"].get(bit)
        if driver is None or not is_buffer(old["cells"][driver[0]]["type"]):
            break
        name = driver[0]
        cut = (name, "A")
        bit = old["cells"][name]["pins"]["A"][0]
        if len(loads.get(bit, [])) > 1 or driver[0] is None:
            break
    if cut is None:
        sys.exit(f"eco2_map: port {port_label} has no buffer to take the new value")
    return cut


class Candidates:
    """Released nets that a new term may read, with their values, as one matrix."""

    def __init__(self, old, old_signatures, reusable, places):
        driver_bits = {pin: bit for bit, pin in old["drivers"].items()}
        self.entries = [(name, pin) for value, (name, pin) in reusable.items() if name in places]
        self.values = np.array([old_signatures.of_bit(driver_bits[entry]) for entry in self.entries])
        self.places = [centre(places, name) for name, pin in self.entries]

    def matches(self, wanted, inside, near):
        """Literals equal to wanted wherever inside is set, nearest to a place first."""
        found = []
        for inverted in (False, True):
            values = ~self.values if inverted else self.values
            hits = np.nonzero(~np.any((values ^ wanted) & inside, axis=1))[0]
            found += [(distance(self.places[index], near), self.entries[index], inverted) for index in hits]
        found.sort(key=lambda entry: (entry[0], entry[1], entry[2]))
        return found


def one_term(old_value, new_value, flops, candidates, near):
    """new = old | term or new = old & ~term, with term a released net, a new flop or their AND.

    Returns (form, literals), each literal (kind, name, pin, inverted)."""
    ones = np.full(old_value.shape, 2**64 - 1, dtype=np.uint64)
    forms = []
    if not np.any(old_value & ~new_value):
        forms.append(("or", ~old_value, new_value))
    if not np.any(~old_value & new_value):
        forms.append(("and", old_value, ~new_value))
    for form, care, wanted in forms:
        # the term must equal wanted wherever care is set
        firsts = [(None, ones)] + [(flop, value) for flop, value in flops] + [(flop, ~value) for flop, value in flops]
        for flop, first_value in firsts:
            if np.any(care & ~first_value & wanted):
                continue
            if flop is not None and not np.any((first_value ^ wanted) & care):
                return form, [first_literal(flops, (flop, first_value))]
            found = candidates.matches(wanted, care & first_value, near)
            if found:
                far, (name, pin), inverted = found[0]
                literals = [("pin", name, pin, inverted)]
                if flop is not None:
                    literals.insert(0, first_literal(flops, (flop, first_value)))
                return form, literals
    return None, None


def first_literal(flops, first):
    flop, value = first
    for name, flop_value in flops:
        if name == flop:
            return ("new", name, "Q", not np.array_equal(value, flop_value))
    raise ValueError(flop)


def cones(args):
    old = read_netlist(args.old, args.top)
    new = read_netlist(args.new, args.top)
    functions = cell_functions()
    old_signatures = Signatures(old, functions)
    new_signatures = Signatures(new, functions)
    changed, new_state, new_endpoints = changed_endpoints(old, new, old_signatures, new_signatures)
    changed = [key for key in changed if not (key[0] == "port" and re.fullmatch(args.ignore_ports, key[1]))]
    places = read_components(args.layout)
    reusable = reusable_nets(old, old_signatures, set(places), loads_of(old), args.fanout_limit)
    old_endpoints = endpoints(old)
    candidates = Candidates(old, old_signatures, reusable, places)

    inputs = {}
    lines = ["// made by scripts/eco2_map.py cones, do not edit", "module eco2_cones ("]
    body = []
    outputs = []

    def add_input(key, source):
        name = "in_" + verilog_name("_".join(str(word) for word in source))
        inputs[name] = source
        return name

    # new flops keep their clock and reset sources, and their data input is a cone output
    flops = []
    flop_values = []
    for name in new_state:
        cell = new["cells"][name]
        if not cell["type"].startswith("sg13g2_dfrbp"):
            sys.exit(f"eco2_map: new state {name} of type {cell['type']} has no spare")
        entry = {"name": name, "type": cell["type"]}
        for label, (bit, direction) in cell["pins"].items():
            if direction == "output":
                flop_values.append((name, new_signatures.of_bit(bit)))
            elif label != "D":
                driver = new["drivers"].get(bit)
                while driver and is_buffer(new["cells"][driver[0]]["type"]):
                    bit = new["cells"][driver[0]]["pins"]["A"][0]
                    driver = new["drivers"].get(bit)
                entry[label] = ["port", new["ports"][bit][0]] if driver is None else ["pin", driver[0], driver[1]]
        flops.append(entry)

    # a released endpoint keeps its net and gains one term
    for key in changed:
        cell, pin = key
        if cell == "port":
            cut = port_cut(old, pin)
            entry = {"kind": "port", "port": pin, "cut": cut}
            old_bit = old["cells"][cut[0]]["pins"][cut[1]][0]
            place = centre(places, cut[0])
        else:
            entry = {"kind": "pin", "cell": cell, "pin": pin}
            old_bit = old_endpoints[key]
            place = centre(places, cell)
        old_value = old_signatures.of_bit(old_bit)
        new_value = new_signatures.of_bit(new_endpoints[key])
        form, literals = one_term(old_value, new_value, flop_values, candidates, place)
        if form is None:
            sys.exit(f"eco2_map: the new logic of {cell} {pin} is not its released net with one more term")
        released = add_input(key, ["endpoint", entry.get("cut", (cell, pin))[0], entry.get("cut", (cell, pin))[1]])
        terms = []
        for kind, name, source_pin, inverted in literals:
            wire_name = add_input(None, [kind, name, source_pin])
            terms.append(("~" if inverted else "") + wire_name)
        term = " & ".join(terms)
        entry["name"] = f"out_{len(outputs)}"
        entry["form"] = form
        outputs.append(entry)
        if form == "or":
            body.append(f"  assign {entry['name']} = {released} | ({term});")
        else:
            body.append(f"  assign {entry['name']} = {released} & ~({term});")

    # the new flops' data cones, through gates, back to reusable nets, registers and ports
    new_outputs = {}
    for name in new_state:
        for label, (bit, direction) in new["cells"][name]["pins"].items():
            if direction == "output":
                new_outputs[bit] = (name, label)
    gates = {}
    bit_inputs = {}
    stack = []
    for name in new_state:
        bit = new["cells"][name]["pins"]["D"][0]
        entry = {"kind": "flop", "cell": name, "pin": "D", "name": f"out_{len(outputs)}", "bit": bit}
        outputs.append(entry)
        stack.append(bit)
    seen = set()
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        if bit in new_outputs:
            bit_inputs[bit] = add_input(None, ["new", new_outputs[bit][0], new_outputs[bit][1]])
            continue
        driver = new["drivers"].get(bit)
        if driver is None:
            bit_inputs[bit] = add_input(None, ["port", new["ports"][bit][0]])
            continue
        name, pin = driver
        cell = new["cells"][name]
        if is_state(cell["type"]):
            bit_inputs[bit] = add_input(None, ["pin", name, pin])
            continue
        value = new_signatures.of_bit(bit)
        match = reusable.get(value.tobytes())
        if match and not is_buffer(cell["type"]):
            bit_inputs[bit] = add_input(None, ["pin", match[0], match[1]])
            continue
        # where every net of the value is full, its complement serves through the synthesis's inversion
        match = reusable.get((~value).tobytes())
        if match and not is_buffer(cell["type"]):
            bit_inputs[bit] = "(~" + add_input(None, ["pin", match[0], match[1]]) + ")"
            continue
        gates[bit] = (name, pin)
        for label, (bit_in, direction) in cell["pins"].items():
            if direction == "input":
                stack.append(bit_in)

    def wire(bit):
        if isinstance(bit, str):
            return "1'b" + bit
        if bit in bit_inputs:
            return bit_inputs[bit]
        return f"n_{bit}"

    for bit, (name, pin) in sorted(gates.items()):
        cell = new["cells"][name]
        function = functions[(cell["type"], pin)]
        values = {label: wire(b) for label, (b, direction) in cell["pins"].items() if direction == "input"}
        expression = re.sub(r"[A-Za-z_]\w*", lambda m: values.get(m.group(0), m.group(0)), function)
        body.append(f"  wire n_{bit} = {expression};")
    for entry in outputs:
        if entry["kind"] == "flop":
            body.append(f"  assign {entry['name']} = {wire(entry.pop('bit'))};")

    ports = [f"  input  wire {name}" for name in sorted(inputs)]
    ports += [f"  output wire {entry['name']}" for entry in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines += body
    lines.append("endmodule")
    with open(args.verilog, "w") as file:
        file.write("\n".join(lines) + "\n")

    with open(args.description, "w") as file:
        json.dump({"inputs": inputs, "outputs": outputs, "flops": flops}, file, indent=1)
        file.write("\n")
    print(f"eco2_map: {len(changed)} changed pins of released cells, {len(new_state)} new flops, "
          f"{len(gates)} gate outputs in the new flops' cones, {len(inputs)} cone inputs")
    for entry in outputs:
        print("eco2_map: output", entry.get("cell", "port"), entry.get("pin", entry.get("port")), entry.get("form", ""))
    for name in sorted(inputs):
        print("eco2_map: input", " ".join(inputs[name]))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(places, name):
    master, x, y = places[name]
    return (x, y)


def loads_of(netlist):
    found = {}
    for name, cell in netlist["cells"].items():
        for label, (bit, direction) in cell["pins"].items():
            if direction == "input" and not isinstance(bit, str):
                found.setdefault(bit, []).append((name, label))
    return found


def through_buffers(netlist, bit):
    """The bit behind buffers, delay cells and an even number of inverters, or None behind an odd number."""
    inverted = False
    while True:
        driver = netlist["drivers"].get(bit)
        cell_type = netlist["cells"][driver[0]]["type"] if driver else ""
        if is_buffer(cell_type) or cell_type.startswith("sg13g2_inv_"):
            inverted ^= cell_type.startswith("sg13g2_inv_")
            bit = netlist["cells"][driver[0]]["pins"]["A"][0]
            continue
        return None if inverted else bit


def clock_leaves(old, loads, root):
    """Nets of a clock tree below root, through its buffers, that clock flops directly."""
    leaves = []
    stack = [root]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        sinks = 0
        for name, label in loads.get(bit, []):
            cell_type = old["cells"][name]["type"]
            if is_buffer(cell_type) and label == "A":
                stack.append(old["cells"][name]["pins"]["X"][0])
            elif label == "CLK" and cell_type.startswith("sg13g2_sdf"):
                sinks += 1
        if sinks:
            leaves.append(bit)
    return leaves


def scan_chains(old, loads):
    """Scan flops of each chain in order, from its scan_in port."""
    follower = {}
    for name, cell in old["cells"].items():
        if "SCD" in cell["pins"]:
            follower[through_buffers(old, cell["pins"]["SCD"][0])] = name
    chains = {}
    for bit, (label, direction) in old["ports"].items():
        found = re.fullmatch(r"scan_in\[(\d+)\]", label)
        if not found:
            continue
        chain = []
        while bit in follower:
            name = follower[bit]
            chain.append(name)
            bit = old["cells"][name]["pins"]["Q"][0]
        chains[int(found.group(1))] = chain
    return chains


def mapping(args):
    description = json.load(open(args.description))
    mapped = json.load(open(args.mapped))["modules"]["eco2_cones"]
    old = read_netlist(args.old, args.top)
    new = read_netlist(args.new, args.top)
    functions = cell_functions()
    old_signatures = Signatures(old, functions)
    places = read_components(args.layout)
    loads = loads_of(old)
    fanout_limit = args.fanout_limit

    # the mapped gates and the values of their nets
    port_of = {entry["bits"][0]: name for name, entry in mapped["ports"].items()}
    gates = {}
    for name, cell in mapped["cells"].items():
        if cell["type"] not in SPARE_TYPES:
            sys.exit(f"eco2_map: {name} is a {cell['type']}, which no spare provides")
        pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
        if any(isinstance(bit, str) for bit in pins.values()):
            sys.exit(f"eco2_map: {name} has a constant input, which the spares' ties do not give")
        gates[name] = {"type": cell["type"], "pins": pins,
                       "out": next(bits[0] for pin, bits in cell["connections"].items()
                                   if cell["port_directions"][pin] == "output")}

    def source_value(source):
        kind = source[0]
        if kind == "pin":
            bit = next(b for b, driver in old["drivers"].items() if driver == (source[1], source[2]))
            return old_signatures.of_bit(bit)
        if kind == "endpoint":
            return old_signatures.of_bit(old["cells"][source[1]]["pins"][source[2]][0])
        return Signatures(new, functions).leaf(f"state:{source[1]}:{source[2]}")

    values = {}
    sources = {}
    for bit, name in port_of.items():
        if name.startswith("in_"):
            sources[bit] = description["inputs"][name]
            values[bit] = source_value(sources[bit])
    pending = dict(gates)
    while pending:
        for name, gate in list(pending.items()):
            inputs = {pin: bit for pin, bit in gate["pins"].items() if pin not in OUTPUT_PINS}
            if all(bit in values for bit in inputs.values()):
                function = functions[(gate["type"], next(pin for pin in gate["pins"] if pin in OUTPUT_PINS))]
                values[gate["out"]] = np.asarray(eval(function, {}, {pin: values[bit] for pin, bit in inputs.items()}),
                                                 dtype=np.uint64)
                del pending[name]

    # a mapped gate whose value a released net carries is replaced by that net
    reusable = reusable_nets(old, old_signatures, set(places), loads, fanout_limit)
    reused = []
    for name, gate in sorted(gates.items()):
        match = reusable.get(values[gate["out"]].tobytes())
        if match and gate["out"] not in port_of:
            sources[gate["out"]] = ["pin", match[0], match[1]]
            reused.append((name, gate["type"], match))
    while True:
        read = {bit for gate in gates.values() for pin, bit in gate["pins"].items() if pin not in OUTPUT_PINS}
        read |= {bit for bit, name in port_of.items() if name.startswith("out_")}
        dead = [name for name, gate in gates.items() if gate["out"] in sources or gate["out"] not in read]
        if not dead:
            break
        for name in dead:
            del gates[name]

    # loads of each mapped net: gates and cone outputs
    gate_loads = {}
    for name, gate in gates.items():
        for pin, bit in gate["pins"].items():
            if pin not in OUTPUT_PINS:
                gate_loads.setdefault(bit, []).append(("gate", name))
    outputs = {entry["name"]: entry for entry in description["outputs"]}
    for bit, name in port_of.items():
        if name.startswith("out_"):
            gate_loads.setdefault(bit, []).append(("out", name))

    # free spares by type
    free = {}
    for name, (master, x, y) in places.items():
        if name.startswith("spare_") and "_tie" not in name:
            free.setdefault(master, []).append(name)

    def take(master, target):
        candidates = free.get(master, [])
        if not candidates:
            sys.exit(f"eco2_map: no free spare {master} left")
        best = min(candidates, key=lambda name: (distance(centre(places, name), target), name))
        candidates.remove(best)
        return best

    def place_of_source(source):
        if source[0] in ("pin", "endpoint"):
            return centre(places, source[1])
        return None

    def output_place(entry):
        if entry["kind"] == "port":
            return centre(places, entry["cut"][0])
        if entry["kind"] == "pin":
            return centre(places, entry["cell"])
        return None

    def mean(points):
        points = [point for point in points if point]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # flops first, near the released cells of the cones
    assigned = {}
    released_places = [place_of_source(source) for source in description["inputs"].values()]
    released_places += [output_place(entry) for entry in description["outputs"]]
    flop_target = mean(released_places)
    for flop in description["flops"]:
        assigned[flop["name"]] = take("sg13g2_sdfrbpq_1", flop_target)

    # gates from the outputs back, each at the nearest free spare to its loads
    order = []
    done = set()

    def visit(name):
        if name in done:
            return
        done.add(name)
        for kind, load in gate_loads.get(gates[name]["out"], []):
            if kind == "gate":
                visit(load)
        order.append(name)

    for name in sorted(gates):
        visit(name)
    far = {}
    for name in order:
        targets = []
        for kind, load in gate_loads.get(gates[name]["out"], []):
            if kind == "gate":
                targets.append(centre(places, assigned[load]))
            elif outputs[load]["kind"] == "flop":
                targets.append(centre(places, assigned[outputs[load]["cell"]]))
            else:
                targets.append(output_place(outputs[load]))
        target = mean(targets)
        assigned[name] = take(gates[name]["type"], target)
        far[name] = distance(centre(places, assigned[name]), target)

    # nets that the new pins join stay within the fanout limit
    room = {}

    def room_of(bit):
        return room.setdefault(bit, fanout_limit - len(loads.get(bit, [])))

    by_value = {}
    for bit, (name, pin) in old["drivers"].items():
        if name in places:
            by_value.setdefault(old_signatures.of_bit(bit).tobytes(), []).append(bit)

    def with_room(bit, here):
        """bit if it has room for one more load, else the nearest released net of its value that has."""
        if room_of(bit) <= 0:
            others = [other for other in by_value.get(old_signatures.of_bit(bit).tobytes(), []) if room_of(other) > 0]
            if not others:
                sys.exit(f"eco2_map: no net of the value of {old['drivers'][bit]} has room for another load")
            bit = min(others, key=lambda other: (distance(centre(places, old["drivers"][other][0]), here), other))
        room[bit] -= 1
        return bit

    # each flop's clock leaf, reset and place in a chain
    chains = scan_chains(old, loads)
    lengths = {chain: len(flops) for chain, flops in chains.items() if chain < args.clock_chains}
    hookups = {}
    for flop in description["flops"]:
        spare = assigned[flop["name"]]
        here = centre(places, spare)
        kind, *where = flop["CLK"]
        root = next(b for b, (label, d) in old["ports"].items() if label == where[0]) if kind == "port" \
            else old["cells"][where[0]]["pins"][where[1]][0]
        leaves = [bit for bit in clock_leaves(old, loads, root) if room_of(bit) > 0]
        leaf = min(leaves, key=lambda bit: distance(centre(places, old["drivers"][bit][0]), here))
        room[leaf] -= 1
        reset_value = Signatures(new, functions).of_bit(
            next(b for b, driver in new["drivers"].items() if driver == tuple(flop["RESET_B"][1:])))
        resets = [(name, cell) for name, cell in old["cells"].items()
                  if "RESET_B" in cell["pins"] and name in places
                  and room_of(cell["pins"]["RESET_B"][0]) > 0
                  and np.array_equal(old_signatures.of_bit(cell["pins"]["RESET_B"][0]), reset_value)]
        if not resets:
            sys.exit(f"eco2_map: no released reset net with room for {flop['name']}")
        reset = min(resets, key=lambda entry: distance(centre(places, entry[0]), here))[0]
        room[old["cells"][reset]["pins"]["RESET_B"][0]] -= 1
        shortest = min(lengths.values())
        choices = [(distance(centre(places, name), here), name, chain) for chain, flops in chains.items()
                   if lengths.get(chain) == shortest for name in flops]
        far_scan, after, chain = min(choices)
        lengths[chain] += 1
        enable = with_room(old["cells"][after]["pins"]["SCE"][0], here)
        enable_from = next(name for name, cell in old["cells"].items()
                           if cell["pins"].get("SCE", (None,))[0] == enable)
        hookups[flop["name"]] = {"leaf": old["drivers"][leaf], "reset": reset, "chain": chain, "before": after,
                                 "leaf_far": distance(centre(places, old["drivers"][leaf][0]), here),
                                 "reset_far": distance(centre(places, reset), here), "scan_far": far_scan,
                                 "enable_from": enable_from}

    # a released net that a new gate reads keeps within the fanout limit, or the gate reads another of its value
    driver_bits = {driver: bit for bit, driver in old["drivers"].items()}
    overrides = {}
    for name in order:
        for pin, bit in sorted(gates[name]["pins"].items()):
            if pin in OUTPUT_PINS or bit not in sources or sources[bit][0] != "pin":
                continue
            own = driver_bits[(sources[bit][1], sources[bit][2])]
            chosen = with_room(own, centre(places, assigned[name]))
            if chosen != own:
                overrides[(name, pin)] = ["pin", *old["drivers"][chosen]]

    def net_name(bit):
        if bit in sources:
            source = sources[bit]
            if source[0] == "new":
                return "{new {" + assigned[source[1]] + "} " + source[2] + "}"
            return "{" + " ".join("{" + word + "}" for word in source) + "}"
        return f"eco2_net_{bit}"

    # the Tcl for the ECO
    lines = ["# made by scripts/eco2_map.py map, do not edit"]
    lines.append("# spare cell, type, and each pin with its net: a new net, {pin CELL PIN} for the net on a released")
    lines.append("# driver pin, {endpoint CELL PIN} for the net now on a released load pin, {new SPARE Q} for a new flop")
    lines.append("set eco2_gates {")
    for name in order:
        gate = gates[name]
        pins = " ".join(f"{pin} " + ("{" + " ".join("{" + word + "}" for word in overrides[(name, pin)]) + "}"
                                     if (name, pin) in overrides else net_name(bit))
                        for pin, bit in sorted(gate["pins"].items()))
        lines.append(f"  {{{assigned[name]}}} {gate['type']} {{{pins}}}")
    lines.append("}")
    lines.append("# spare flop, register name, data net, clock leaf driver, reset from, scan place before, scan enable from")
    lines.append("set eco2_flops {")
    for flop in description["flops"]:
        spare = assigned[flop["name"]]
        output = next(entry for entry in description["outputs"] if entry["kind"] == "flop" and entry["cell"] == flop["name"])
        data = net_name(next(bit for bit, port in port_of.items() if port == output["name"]))
        hookup = hookups[flop["name"]]
        lines.append(f"  {{{spare}}} {{{flop['name']}}} {data} {{{hookup['leaf'][0]}}} {{{hookup['reset']}}} "
                     f"{{{hookup['before']}}} {{{hookup['enable_from']}}}")
    lines.append("}")
    lines.append("# released load pin and its new net")
    lines.append("set eco2_changed_pins {")
    for entry in description["outputs"]:
        if entry["kind"] == "flop":
            continue
        cell, pin = entry["cut"] if entry["kind"] == "port" else (entry["cell"], entry["pin"])
        lines.append(f"  {{{cell}}} {pin} {net_name(next(bit for bit, port in port_of.items() if port == entry['name']))}")
    lines.append("}")
    with open(args.tcl, "w") as file:
        file.write("\n".join(lines) + "\n")

    # the mapping table
    def group_of(name):
        return name.rsplit("_", 1)[0]

    label = {name: f"g{index + 1}" for index, name in enumerate(order)}

    def drives(name):
        found = []
        for kind, load in gate_loads.get(gates[name]["out"], []):
            if kind == "gate":
                found.append(label[load])
            else:
                entry = outputs[load]
                if entry["kind"] == "port":
                    found.append(f"{entry['port']} (at {entry['cut'][0]})")
                else:
                    found.append(f"{entry['cell'].split('$')[0]} {entry['pin']}")
        return ", ".join(sorted(found))

    table = [("new cell", "function", "spare", "group", "to its loads (um)", "drives")]
    for flop in description["flops"]:
        spare = assigned[flop["name"]]
        table.append((flop["name"].split("$")[0], "flop", spare, group_of(spare), "-", ""))
    for name in order:
        gate = gates[name]
        table.append((label[name], gate["type"].replace("sg13g2_", ""), assigned[name], group_of(assigned[name]),
                      f"{far[name]:.0f}", drives(name)))
    text = []
    widths = [max(len(str(row[column])) for row in table) for column in range(6)]
    rule = "  ".join("=" * width for width in widths)
    text += [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    for row in table[1:]:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    text.append("")
    for flop in description["flops"]:
        hookup = hookups[flop["name"]]
        text.append(f"{flop['name'].split('$')[0]}: clock from {hookup['leaf'][0]} ({hookup['leaf_far']:.0f} um), "
                    f"reset as {hookup['reset'].split('$')[0]} ({hookup['reset_far']:.0f} um), chain {hookup['chain']} "
                    f"ahead of {hookup['before'].split('$')[0]} ({hookup['scan_far']:.0f} um)")
    for (name, pin), source in sorted(overrides.items()):
        text.append(f"{label[name]} {pin} reads the net of {source[1]} {source[2]}, since the first net of its value "
                    f"has no room under the fanout limit")
    for name, cell_type, match in reused:
        text.append(f"a mapped {cell_type.replace('sg13g2_', '')} gave way to the released net of {match[0]} {match[1]}")
    # the chains after the ECO, for the scan shift run to agree with
    for chain, flops in sorted(chains.items()):
        length = lengths.get(chain, len(flops))
        text.append(f"chain {chain} on {'clk' if chain < args.clock_chains else 'pclk'}, {length} flops")
    used = {}
    for spare in assigned.values():
        used[places[spare][0]] = used.get(places[spare][0], 0) + 1
    with open(args.table, "w") as file:
        file.write("\n".join(text) + "\n")
    print("eco2_map: spares used " + ", ".join(f"{count} {master.replace('sg13g2_', '')}"
                                             for master, count in sorted(used.items())))
    print("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("cones")
    step.add_argument("old", help="netlist of the routed layout, in JSON")
    step.add_argument("new", help="netlist of the patched RTL, as synthesized, in JSON")
    step.add_argument("layout", help="DEF of the routed layout")
    step.add_argument("--top", default="weser_rx")
    step.add_argument("--ignore-ports", default="scan_out.*", help="ports that the layout adds and the RTL ties off")
    step.add_argument("--fanout-limit", type=int, default=8)
    step.add_argument("--verilog", required=True)
    step.add_argument("--description", required=True)
    step = commands.add_parser("map")
    step.add_argument("description")
    step.add_argument("mapped", help="the cones after synthesis with the spares' types, in JSON")
    step.add_argument("old", help="netlist of the routed layout, in JSON")
    step.add_argument("new", help="netlist of the patched RTL, as synthesized, in JSON")
    step.add_argument("layout")
    step.add_argument("--top", default="weser_rx")
    step.add_argument("--fanout-limit", type=int, default=8)
    step.add_argument("--clock-chains", type=int, default=7, help="chains 0 to N-1 are on the core clock")
    step.add_argument("--tcl", required=True)
    step.add_argument("--table", required=True)
    args = parser.parse_args()
    if args.command == "cones":
        cones(args)
    else:
        mapping(args)


if __name__ == "__main__":
    main()
