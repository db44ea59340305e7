#!/usr/bin/env python3
"""Map the cones that a patch changes onto spare cells whose flops already stand on the clock tree and the chains.

A released register whose new logic differs from the old in both directions can't keep its net and gain one term, as
in release 1.3's map (eco2_map.py). For such registers a released net in their cones is looked for that, driven at all
its loads with a value of the patched netlist, gives the patched logic: a restart net that a new condition widens, say.
A spare flop keeps its clock, reset and place in its chain, and only its D pin moves, so it must already have the clock
and core reset of the register that it takes.
"""

import argparse
import json
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco2_map  # noqa: E402
from eco2_map import (OUTPUT_PINS, SPARE_TYPES, Candidates, centre, changed_endpoints, distance, loads_of,  # noqa: E402
                      port_cut, read_components, reusable_nets, scan_chains, verilog_name)
from eco_cones import Signatures, cell_functions, endpoints, read_netlist  # noqa: E402

is_state = eco2_map.is_state
is_buffer = eco2_map.is_buffer
SPARE_FLOP = "sg13g2_sdfrbpq_1"


def fan_in(netlist, bit):
    """Gate outputs behind a net, back to registers, macros and ports."""
    found = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        if isinstance(current, str) or current in found:
            continue
        driver = netlist["drivers"].get(current)
        if driver is None or is_state(netlist["cells"][driver[0]]["type"]):
            continue
        found.add(current)
        for label, (bit_in, direction) in netlist["cells"][driver[0]]["pins"].items():
            if direction == "input":
                stack.append(bit_in)
    return found


def fan_out(netlist, loads, bit):
    """Gate outputs that a net reaches, and the register, macro and output port pins at their ends."""
    nets = set()
    ends = set()
    stack = [bit]
    while stack:
        current = stack.pop()
        port = netlist["ports"].get(current)
        if port and port[1] == "output":
            ends.add(("port", port[0]))
        for name, label in loads.get(current, []):
            cell = netlist["cells"][name]
            if is_state(cell["type"]):
                ends.add((name, label))
                continue
            for out_label, (out, direction) in cell["pins"].items():
                if direction == "output" and not isinstance(out, str) and out not in nets:
                    nets.add(out)
                    stack.append(out)
    return nets, ends


def source(netlist, bit):
    """The net behind buffers, delay cells and inverter pairs."""
    found = bit
    inverted = False
    while True:
        driver = netlist["drivers"].get(bit)
        cell_type = netlist["cells"][driver[0]]["type"] if driver else ""
        if not (is_buffer(cell_type) or cell_type.startswith("sg13g2_inv_")):
            return found
        inverted ^= cell_type.startswith("sg13g2_inv_")
        bit = netlist["cells"][driver[0]]["pins"]["A"][0]
        if not inverted:
            found = bit


class Substituted:
    """Values of the released nets with some of them driven anew, each at all of its loads."""

    def __init__(self, netlist, functions, signatures, loads, overrides=None):
        self.netlist = netlist
        self.functions = functions
        self.signatures = signatures
        self.loads = loads
        self.overrides = dict(overrides or {})
        self.affected = set()
        for bit in self.overrides:
            self.affected |= fan_out(netlist, loads, bit)[0]
        self.memo = {}

    def substituted(self, bit, value):
        overrides = dict(self.overrides)
        overrides[bit] = value
        return Substituted(self.netlist, self.functions, self.signatures, self.loads, overrides)

    def of_bit(self, bit):
        if isinstance(bit, str):
            return self.signatures.of_bit(bit)
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in self.overrides:
                self.memo[current] = self.overrides[current]
                stack.pop()
                continue
            if current not in self.affected:
                self.memo[current] = self.signatures.of_bit(current)
                stack.pop()
                continue
            name, pin = self.netlist["drivers"][current]
            cell = self.netlist["cells"][name]
            inputs = {label: b for label, (b, direction) in cell["pins"].items() if direction == "input"}
            waiting = [b for b in inputs.values() if not isinstance(b, str) and b not in self.memo]
            if waiting:
                stack.extend(waiting)
                continue
            values = {label: self.of_bit(b) for label, b in inputs.items()}
            self.memo[current] = np.asarray(eval(self.functions[(cell["type"], pin)], {}, values), dtype=np.uint64)
            stack.pop()
        return self.memo[bit]


def directions(before, after):
    return bool(np.any(~before & after)), bool(np.any(before & ~after))


def one_term(old_value, new_value, firsts, candidates, near):
    """new = old | term or new = old & ~term, with term a released net, a new flop's or net's value, or their AND.

    firsts holds each new value that may stand first with its literal; returns (form, literals), each literal a
    (source, inverted) pair."""
    ones = np.full(old_value.shape, 2**64 - 1, dtype=np.uint64)
    forms = []
    if not np.any(old_value & ~new_value):
        forms.append(("or", ~old_value, new_value))
    if not np.any(~old_value & new_value):
        forms.append(("and", old_value, ~new_value))
    for form, care, wanted in forms:
        options = [(None, ones)] + [((words, False), value) for words, value in firsts] \
            + [((words, True), ~value) for words, value in firsts]
        for first, first_value in options:
            if np.any(care & ~first_value & wanted):
                continue
            if first is not None and not np.any((first_value ^ wanted) & care):
                return form, [first]
            found = candidates.matches(wanted, care & first_value, near)
            if found:
                far, (name, pin), inverted = found[0]
                return form, ([first] if first is not None else []) + [(["pin", name, pin], inverted)]
    return None, None


def find_substitution(old, new, values, new_signatures, old_endpoints, new_endpoints, both, changed, loads, places):
    """The released net, the patched value and its polarity that mend the most of both, moving the fewest loads."""
    wanted = {key: new_signatures.of_bit(new_endpoints[key]) for key in both}
    differs = {key: values.of_bit(old_endpoints[key]) ^ wanted[key] for key in both}
    released = sorted(set().union(*(fan_in(old, old_endpoints[key]) for key in both)))
    patched = {}
    for bit in sorted(set().union(*(fan_in(new, new_endpoints[key]) for key in both))):
        patched.setdefault(new_signatures.of_bit(bit).tobytes(), bit)
    bits = list(patched.values())
    matrix = np.array([new_signatures.of_bit(bit) for bit in bits])
    best = None
    for bit in released:
        if old["drivers"][bit][0] not in places:
            continue
        nets, ends = fan_out(old, loads, bit)
        mended = sorted(key for key in both if key in ends)
        if not mended:
            continue
        need = np.bitwise_or.reduce(np.array([differs[key] for key in mended]), axis=0)
        current = values.of_bit(bit)
        for inverted in (False, True):
            candidates = ~matrix if inverted else matrix
            fits = ~np.any(need & ~(candidates ^ current), axis=1)
            for index in np.nonzero(fits)[0]:
                trial = values.substituted(bit, candidates[index])
                left = 0
                one_way = 0
                broken = False
                for key in sorted(ends):
                    before = values.of_bit(old_endpoints[key])
                    after = trial.of_bit(old_endpoints[key])
                    target = new_signatures.of_bit(new_endpoints[key]) if key in new_endpoints else before
                    rises, falls = directions(after, target)
                    if (rises or falls) and key not in changed:
                        broken = True
                        break
                    if rises and falls:
                        if key not in both:
                            broken = True
                            break
                        left += 1
                    elif rises or falls:
                        one_way += 1
                if broken or left >= len(mended):
                    continue
                rank = (len(both) - len(mended) + left, one_way, len(loads.get(bit, [])), bit, inverted, bits[index])
                if best is None or rank < best[0]:
                    best = (rank, bit, bits[index], inverted, trial)
    return best


def cones(args):
    old = read_netlist(args.old, args.top)
    new = read_netlist(args.new, args.top)
    functions = cell_functions()
    old_signatures = Signatures(old, functions)
    new_signatures = Signatures(new, functions)
    changed, new_state, new_endpoints = changed_endpoints(old, new, old_signatures, new_signatures)
    changed = [key for key in changed if not (key[0] == "port" and re.fullmatch(args.ignore_ports, key[1]))]
    places = read_components(args.layout)
    loads = loads_of(old)
    old_endpoints = endpoints(old)

    # released nets driven anew, while any changed pin differs both ways
    values = Substituted(old, functions, old_signatures, loads)
    substitutions = []
    while True:
        both = []
        for key in changed:
            rises, falls = directions(values.of_bit(old_endpoints[key]), new_signatures.of_bit(new_endpoints[key]))
            if rises and falls:
                both.append(key)
        if not both:
            break
        found = find_substitution(old, new, values, new_signatures, old_endpoints, new_endpoints, both, set(changed),
                                  loads, places)
        if found is None:
            sys.exit(f"compact_eco_map: no released net, driven anew, mends {len(both)} pins whose logic changes both "
                     f"ways: {both[:4]}")
        rank, bit, new_bit, inverted, values = found
        substitutions.append((bit, new_bit, inverted))
        print(f"compact_eco_map: net of {' '.join(old['drivers'][bit])} driven anew at its {len(loads[bit])} loads, "
              f"{len(both) - rank[0]} of {len(both)} pins mended")

    # nets whose values the substitutions change are not reused, and their loads move off them
    moved = {bit: sorted(loads[bit]) for bit, new_bit, inverted in substitutions}
    loads_after = {bit: [load for load in entries if bit not in moved] for bit, entries in loads.items()}
    driver_bits = {driver: bit for bit, driver in old["drivers"].items()}
    reusable = reusable_nets(old, old_signatures, set(places), loads_after, args.fanout_limit)
    reusable = {key: entry for key, entry in reusable.items() if driver_bits[entry] not in values.affected}
    candidates = Candidates(old, old_signatures, reusable, places)

    inputs = {}
    lines = ["// made by scripts/compact_eco_map.py cones, do not edit", f"module {args.module} ("]
    body = []
    outputs = []

    def add_input(source_words):
        name = "in_" + verilog_name("_".join(str(word) for word in source_words))
        inputs[name] = source_words
        return name

    # new flops keep their clock and reset sources for the choice of a spare
    flops = []
    flop_values = []
    for name in new_state:
        cell = new["cells"][name]
        if not cell["type"].startswith("sg13g2_dfrbp"):
            sys.exit(f"compact_eco_map: new state {name} of type {cell['type']} has no spare")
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

    traced = []
    terms = {}
    firsts = [(["new", name, "Q"], value) for name, value in flop_values]

    # every load of a substituted net takes the patched value
    for bit, new_bit, inverted in substitutions:
        value = new_signatures.of_bit(new_bit)
        firsts.append((["value", new_bit, inverted], ~value if inverted else value))
        entry = {"kind": "substitute", "driver": list(old["drivers"][bit]), "loads": [list(load) for load in moved[bit]],
                 "name": f"out_{len(outputs)}", "inverted": inverted, "bit": new_bit}
        outputs.append(entry)
        traced.append(new_bit)

    # a released endpoint keeps its net and gains one term where it can, or else takes the patched cone
    for key in changed:
        cell, pin = key
        after = values.of_bit(old_endpoints[key])
        target = new_signatures.of_bit(new_endpoints[key])
        if not any(directions(after, target)):
            continue
        if cell == "port":
            cut = port_cut(old, pin)
            entry = {"kind": "port", "port": pin, "cut": cut}
            place = centre(places, cut[0])
        else:
            entry = {"kind": "pin", "cell": cell, "pin": pin}
            place = centre(places, cell)
        entry["name"] = f"out_{len(outputs)}"
        form, literals = one_term(after, target, firsts, candidates, place)
        if form is None:
            entry["form"] = "cone"
            entry["bit"] = new_endpoints[key]
            traced.append(new_endpoints[key])
        else:
            entry["form"] = form
            terms[entry["name"]] = (add_input(["endpoint", *entry.get("cut", (cell, pin))]), literals)
        outputs.append(entry)

    for name in new_state:
        bit = new["cells"][name]["pins"]["D"][0]
        outputs.append({"kind": "flop", "cell": name, "pin": "D", "name": f"out_{len(outputs)}", "bit": bit})
        traced.append(bit)

    # the patched cones, through gates, back to reusable nets, registers, new flops and ports
    new_outputs = {}
    for name in new_state:
        for label, (bit, direction) in new["cells"][name]["pins"].items():
            if direction == "output":
                new_outputs[bit] = (name, label)
    gates = {}
    bit_inputs = {}
    stack = list(traced)
    seen = set()
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in seen:
            continue
        seen.add(bit)
        if bit in new_outputs:
            bit_inputs[bit] = add_input(["new", new_outputs[bit][0], new_outputs[bit][1]])
            continue
        driver = new["drivers"].get(bit)
        if driver is None:
            bit_inputs[bit] = add_input(["port", new["ports"][bit][0]])
            continue
        name, pin = driver
        cell = new["cells"][name]
        if is_state(cell["type"]):
            bit_inputs[bit] = add_input(["pin", name, pin])
            continue
        value = new_signatures.of_bit(bit)
        match = reusable.get(value.tobytes())
        if match and not is_buffer(cell["type"]):
            bit_inputs[bit] = add_input(["pin", match[0], match[1]])
            continue
        match = reusable.get((~value).tobytes())
        if match and not is_buffer(cell["type"]):
            bit_inputs[bit] = "(~" + add_input(["pin", match[0], match[1]]) + ")"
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
        operands = {label: wire(b) for label, (b, direction) in cell["pins"].items() if direction == "input"}
        expression = re.sub(r"[A-Za-z_]\w*", lambda m: operands.get(m.group(0), m.group(0)), function)
        body.append(f"  wire n_{bit} = {expression};")
    def literal(words, inverted):
        if words[0] == "value":
            text = ("~" if words[2] else "") + wire(words[1])
        else:
            text = add_input(words)
        return f"~({text})" if inverted else text

    for entry in outputs:
        if "bit" in entry:
            bit = entry.pop("bit")
            body.append(f"  assign {entry['name']} = {'~' if entry.get('inverted') else ''}{wire(bit)};")
        elif entry["name"] in terms:
            released, literals = terms[entry["name"]]
            term = " & ".join(literal(words, inverted) for words, inverted in literals)
            operator = "|" if entry["form"] == "or" else "& ~"
            body.append(f"  assign {entry['name']} = {released} {operator}({term});")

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
    print(f"compact_eco_map: {len(changed)} changed pins of released cells, {len(substitutions)} nets driven anew, "
          f"{len(new_state)} new flops, {len(gates)} gate outputs in the patched cones, {len(inputs)} cone inputs")
    for entry in outputs:
        if entry["kind"] == "substitute":
            print("compact_eco_map: output", "loads of", " ".join(entry["driver"]), len(entry["loads"]))
        else:
            print("compact_eco_map: output", entry.get("cell", "port"), entry.get("pin", entry.get("port")),
                  entry.get("form", ""))
    for name in sorted(inputs):
        print("compact_eco_map: input", " ".join(str(word) for word in inputs[name]))


def mapping(args):
    if args.near_file:
        args.near = (args.near or []) + [line.strip() for line in open(args.near_file)
                                         if line.strip() and not line.startswith("#")]
    description = json.load(open(args.description))
    mapped = json.load(open(args.mapped))["modules"][args.module]
    old = read_netlist(args.old, args.top)
    new = read_netlist(args.new, args.top)
    functions = cell_functions()
    old_signatures = Signatures(old, functions)
    new_signatures = Signatures(new, functions)
    places = read_components(args.layout)
    loads = loads_of(old)
    limit = args.fanout_limit
    outputs = {entry["name"]: entry for entry in description["outputs"]}
    driver_bits = {driver: bit for bit, driver in old["drivers"].items()}

    # pins that leave their released nets
    leaving = set()
    affected = set()
    for entry in description["outputs"]:
        if entry["kind"] == "substitute":
            bit = driver_bits[tuple(entry["driver"])]
            leaving |= {tuple(load) for load in entry["loads"]}
            affected |= fan_out(old, loads, bit)[0]
        elif entry["kind"] == "pin":
            leaving.add((entry["cell"], entry["pin"]))
        elif entry["kind"] == "port":
            leaving.add(tuple(entry["cut"]))
    loads_after = {bit: [load for load in entries if load not in leaving] for bit, entries in loads.items()}

    # the mapped gates and the values of their nets
    port_of = {entry["bits"][0]: name for name, entry in mapped["ports"].items()}
    gates = {}
    for name, cell in mapped["cells"].items():
        if cell["type"] not in SPARE_TYPES:
            sys.exit(f"compact_eco_map: {name} is a {cell['type']}, which no spare provides")
        pins = {pin: bits[0] for pin, bits in cell["connections"].items()}
        if any(isinstance(bit, str) for bit in pins.values()):
            sys.exit(f"compact_eco_map: {name} has a constant input, which the spares' ties do not give")
        gates[name] = {"type": cell["type"], "pins": pins,
                       "out": next(bits[0] for pin, bits in cell["connections"].items()
                                   if cell["port_directions"][pin] == "output")}

    def source_value(words):
        if words[0] == "pin":
            return old_signatures.of_bit(driver_bits[(words[1], words[2])])
        if words[0] == "endpoint":
            return old_signatures.of_bit(old["cells"][words[1]]["pins"][words[2]][0])
        if words[0] == "port":
            return old_signatures.leaf("port:" + words[1])
        return new_signatures.leaf(f"state:{words[1]}:{words[2]}")

    values = {}
    sources = {}
    for bit, name in port_of.items():
        if name.startswith("in_"):
            sources[bit] = description["inputs"][name]
            values[bit] = source_value(sources[bit])
    pending = dict(gates)
    while pending:
        for name, gate in list(pending.items()):
            gate_inputs = {pin: bit for pin, bit in gate["pins"].items() if pin not in OUTPUT_PINS}
            if all(bit in values for bit in gate_inputs.values()):
                function = functions[(gate["type"], next(pin for pin in gate["pins"] if pin in OUTPUT_PINS))]
                values[gate["out"]] = np.asarray(eval(function, {}, {pin: values[bit] for pin, bit in gate_inputs.items()}),
                                                 dtype=np.uint64)
                del pending[name]

    # a mapped gate whose value a released net carries gives way to that net, apart from the buffers that --spread
    # keeps as repeaters and the gates that --near places
    reusable = reusable_nets(old, old_signatures, set(places), loads_after, limit)
    reusable = {key: entry for key, entry in reusable.items() if driver_bits[entry] not in affected}
    reused = []
    kept = {pair.split("=")[0] for pair in args.near or []}
    for name, gate in sorted(gates.items()):
        if args.spread and (eco2_map.is_buffer(gate["type"]) or name in kept):
            continue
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

    gate_loads = {}
    for name, gate in gates.items():
        for pin, bit in gate["pins"].items():
            if pin not in OUTPUT_PINS:
                gate_loads.setdefault(bit, []).append(("gate", name))
    for bit, name in port_of.items():
        if name.startswith("out_"):
            gate_loads.setdefault(bit, []).append(("out", name))

    def output_places(entry):
        if entry["kind"] == "port":
            return [centre(places, entry["cut"][0])]
        if entry["kind"] == "pin":
            return [centre(places, entry["cell"])]
        if entry["kind"] == "substitute":
            return [centre(places, load[0]) for load in entry["loads"]]
        return []

    def mean(points):
        points = [point for point in points if point]
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # free spares by type
    # spares that an earlier ECO took are not free
    taken = set(open(args.taken).read().split()) if args.taken else set()
    missing = sorted(taken - set(places))
    if missing:
        sys.exit(f"compact_eco_map: spares taken earlier are not in the layout: {missing[:4]}")
    free = {}
    for name, (master, x, y) in sorted(places.items()):
        if name.startswith("spare_") and "_tie" not in name and name not in taken:
            free.setdefault(master, []).append(name)

    def take(master, target, allowed=None):
        candidates = [name for name in free.get(master, []) if allowed is None or name in allowed]
        if not candidates:
            sys.exit(f"compact_eco_map: no free spare {master} left" + (" that fits" if allowed is not None else ""))
        best = min(candidates, key=lambda name: (distance(centre(places, name), target), name))
        free[master].remove(best)
        return best

    # each flop on a spare flop that has its clock and core reset already, nearest to what its value reaches
    chains = scan_chains(old, loads)
    chain_of = {flop: (chain, index, len(flops)) for chain, flops in chains.items() for index, flop in enumerate(flops)}
    required_reset = None
    if args.reset_as:
        roots = sorted({source(old, cell["pins"]["RESET_B"][0]) for name, cell in old["cells"].items()
                        if re.match(args.reset_as, name) and "RESET_B" in cell["pins"]})
        if len(roots) != 1:
            sys.exit(f"compact_eco_map: the registers {args.reset_as} have {len(roots)} reset sources, not one")
        required_reset = roots[0]
    assigned = {}
    hookups = {}
    for flop in description["flops"]:
        wanted = {}
        for label in ("CLK", "RESET_B"):
            kind, *where = flop[label]
            bit = next(b for b, (name, d) in new["ports"].items() if name == where[0]) if kind == "port" \
                else next(b for b, driver in new["drivers"].items() if driver == tuple(where))
            wanted[label] = new_signatures.of_bit(bit)
        fitting = []
        for name in free.get(SPARE_FLOP, []):
            pins = old["cells"][name]["pins"]
            clock = source(old, pins["CLK"][0])
            reset = source(old, pins["RESET_B"][0])
            if isinstance(clock, str) or isinstance(reset, str) or name not in chain_of:
                continue
            if not np.array_equal(old_signatures.of_bit(clock), wanted["CLK"]):
                continue
            if not np.array_equal(old_signatures.of_bit(reset), wanted["RESET_B"]):
                continue
            if required_reset is not None and reset != required_reset:
                continue
            fitting.append(name)
        if not fitting:
            sys.exit(f"compact_eco_map: no free spare flop has the clock and core reset of {flop['name']}"
                     + (f" from the reset source of {args.reset_as}" if args.reset_as else ""))
        reached = set()
        stack = [bit for bit, words in sources.items() if words[:2] == ["new", flop["name"]]]
        while stack:
            bit = stack.pop()
            for kind, load in gate_loads.get(bit, []):
                if kind == "gate":
                    stack.append(gates[load]["out"])
                elif outputs[load]["kind"] != "flop":
                    reached.add(load)
        points = [point for load in sorted(reached) for point in output_places(outputs[load])]
        if not points:
            points = [centre(places, words[1]) for words in description["inputs"].values() if words[0] in ("pin", "endpoint")]
        target = mean(points)
        for pair in args.near or []:
            name, cell = pair.split("=")
            if name == flop["name"]:
                if cell not in places:
                    sys.exit(f"compact_eco_map: --near {pair} names no placed cell")
                target = centre(places, cell)
        spare = take(SPARE_FLOP, target, set(fitting))
        assigned[flop["name"]] = spare
        pins = old["cells"][spare]["pins"]
        hookups[flop["name"]] = {"fitting": len(fitting), "target": target,
                                 "clock": old["names"].get(pins["CLK"][0], (str(pins["CLK"][0]),))[0],
                                 "reset": old["names"].get(pins["RESET_B"][0], (str(pins["RESET_B"][0]),))[0],
                                 "reset_source": " ".join(old["drivers"][source(old, pins["RESET_B"][0])]),
                                 "chain": chain_of[spare]}

    # gates from the outputs back, each at the free spare of its type nearest to its loads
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
    # gates on the latest paths take their spares before the others
    if args.first:
        order = [name for name in order if re.fullmatch(args.first, name)] + \
            [name for name in order if not re.fullmatch(args.first, name)]

    def load_points(bit):
        points = []
        for kind, load in gate_loads.get(bit, []):
            if kind == "gate":
                points.append(centre(places, assigned[load]))
            elif outputs[load]["kind"] == "flop":
                points.append(centre(places, assigned[outputs[load]["cell"]]))
            else:
                points += output_places(outputs[load])
        return points

    # with --spread, each gate aims at the mean of the pins that it joins, released drivers and loads counted four
    # times and the other new gates once, so that a chain across the block spreads along its way instead of gathering
    # at its loads, while the gates at its ends stay by their released pins
    aims = {}
    if args.spread:
        driven_by = {gate["out"]: name for name, gate in gates.items()}

        def fixed_and_free(name):
            points = []
            neighbours = []
            for pin, bit in gates[name]["pins"].items():
                if pin in OUTPUT_PINS:
                    continue
                if bit in driven_by:
                    neighbours.append(driven_by[bit])
                elif bit in sources and sources[bit][0] in ("pin", "endpoint"):
                    points.append(centre(places, sources[bit][1]))
                elif bit in sources and sources[bit][0] == "new":
                    points.append(centre(places, assigned[sources[bit][1]]))
            for kind, load in gate_loads.get(gates[name]["out"], []):
                if kind == "gate":
                    neighbours.append(load)
                elif outputs[load]["kind"] != "flop":
                    points += output_places(outputs[load])
            return [point for point in points if point], neighbours

        joined = {name: fixed_and_free(name) for name in gates}
        aims = {name: mean(points) if points else None for name, (points, neighbours) in joined.items()}
        start = mean([aim for aim in aims.values() if aim])
        aims = {name: aim or start for name, aim in aims.items()}
        held = {}
        for pair in args.near or []:
            name, cell = pair.split("=")
            if name in {flop["name"] for flop in description["flops"]}:
                continue
            if name not in gates or cell not in places:
                sys.exit(f"compact_eco_map: --near {pair} names no mapped gate or no placed cell")
            held[name] = centre(places, cell)
        aims.update(held)
        for sweep in range(500):
            aims = {name: held.get(name) or mean(4 * points + [aims[other] for other in neighbours])
                    for name, (points, neighbours) in joined.items()}

    far = {}
    for name in order:
        target = mean(load_points(gates[name]["out"]))
        assigned[name] = take(gates[name]["type"], aims.get(name, target))
        far[name] = distance(centre(places, assigned[name]), target)

    # released nets that new pins join stay within the fanout limit, or another net of the value serves
    room = {}

    def room_of(bit):
        return room.setdefault(bit, limit - len(loads_after.get(bit, [])))

    by_value = {}
    for bit, (name, pin) in old["drivers"].items():
        if name in places and bit not in affected:
            by_value.setdefault(old_signatures.of_bit(bit).tobytes(), []).append(bit)

    def with_room(bit, here):
        if room_of(bit) <= 0:
            others = sorted(other for other in by_value.get(old_signatures.of_bit(bit).tobytes(), []) if room_of(other) > 0)
            if not others:
                sys.exit(f"compact_eco_map: no net of the value of {old['drivers'][bit]} has room for another load")
            bit = min(others, key=lambda other: (distance(centre(places, old["drivers"][other][0]), here), other))
        room[bit] -= 1
        return bit

    overrides = {}
    joins = {}
    for name in order:
        for pin, bit in sorted(gates[name]["pins"].items()):
            if pin in OUTPUT_PINS or bit not in sources:
                continue
            if sources[bit][0] == "endpoint":
                own = old["cells"][sources[bit][1]]["pins"][sources[bit][2]][0]
                room_of(own)
                room[own] -= 1
            elif sources[bit][0] == "new":
                spare = assigned[sources[bit][1]]
                own = old["cells"][spare]["pins"][sources[bit][2]][0]
                if room_of(own) <= 0:
                    sys.exit(f"compact_eco_map: the net of {spare} {sources[bit][2]} has no room for {assigned[name]}")
                room[own] -= 1
            elif sources[bit][0] == "pin":
                own = driver_bits[(sources[bit][1], sources[bit][2])]
                chosen = with_room(own, centre(places, assigned[name]))
                if chosen != own:
                    overrides[(name, pin)] = ["pin", *old["drivers"][chosen]]
                own = chosen
            else:
                continue
            joins[own] = joins.get(own, 0) + 1
    for entry in description["outputs"]:
        bit = next(b for b, port in port_of.items() if port == entry["name"])
        if bit in sources and sources[bit][0] == "pin":
            count = len(entry["loads"]) if entry["kind"] == "substitute" else 1
            own = driver_bits[(sources[bit][1], sources[bit][2])]
            if room_of(own) < count:
                sys.exit(f"compact_eco_map: {entry['name']} would join the full net of {sources[bit][1]}")
            room[own] -= count
            joins[own] = joins.get(own, 0) + count

    # loads of each new net: gate inputs and released pins
    def fanout(bit):
        count = 0
        for kind, load in gate_loads.get(bit, []):
            if kind == "gate":
                count += 1
            elif outputs[load]["kind"] == "substitute":
                count += len(outputs[load]["loads"])
            else:
                count += 1
        return count

    for name in order:
        if fanout(gates[name]["out"]) > limit:
            sys.exit(f"compact_eco_map: {assigned[name]} would drive {fanout(gates[name]['out'])} loads, "
                     f"more than {limit}")

    def net_name(bit):
        if bit in sources:
            words = sources[bit]
            if words[0] == "new":
                return "{new {" + assigned[words[1]] + "} " + words[2] + "}"
            return "{" + " ".join("{" + word + "}" for word in words) + "}"
        return f"{args.net_prefix}_{bit}"

    # new nets must not meet a released net of the same name, which the edit would join
    released_names = {entry[0] for entry in old["names"].values()}
    clashes = sorted(net for net in (f"{args.net_prefix}_{gate['out']}" for gate in gates.values())
                     if net in released_names)
    if clashes:
        sys.exit(f"compact_eco_map: new nets would take released names: {clashes[:4]}")

    # nets whose pins change, which the router takes up again
    touched = set()
    for name in order:
        touched.add(("new", gates[name]["out"]))
        for pin, bit in gates[name]["pins"].items():
            if pin not in OUTPUT_PINS:
                touched.add(("old", old["cells"][assigned[name]]["pins"][pin][0]))
                if (name, pin) in overrides:
                    touched.add(("old", driver_bits[tuple(overrides[(name, pin)][1:])]))
                elif bit in sources and sources[bit][0] == "pin":
                    touched.add(("old", driver_bits[(sources[bit][1], sources[bit][2])]))
                elif bit in sources and sources[bit][0] == "endpoint":
                    touched.add(("old", old["cells"][sources[bit][1]]["pins"][sources[bit][2]][0]))
                elif bit in sources and sources[bit][0] == "new":
                    touched.add(("old", old["cells"][assigned[sources[bit][1]]]["pins"][sources[bit][2]][0]))
    for flop in description["flops"]:
        pins = old["cells"][assigned[flop["name"]]]["pins"]
        touched.add(("old", pins["D"][0]))
    for load in sorted(leaving):
        touched.add(("old", old["cells"][load[0]]["pins"][load[1]][0]))
    for entry in description["outputs"]:
        bit = next(b for b, port in port_of.items() if port == entry["name"])
        if bit in sources and sources[bit][0] == "pin":
            touched.add(("old", driver_bits[(sources[bit][1], sources[bit][2])]))
        elif bit in sources and sources[bit][0] == "new":
            touched.add(("old", old["cells"][assigned[sources[bit][1]]]["pins"][sources[bit][2]][0]))
    spare_inputs = {old["cells"][assigned[name]]["pins"][pin][0] for name in order
                    for pin in gates[name]["pins"] if pin not in OUTPUT_PINS}
    spare_inputs |= {old["cells"][assigned[flop["name"]]]["pins"]["D"][0] for flop in description["flops"]}
    ties = {bit for bit in spare_inputs if old["cells"][old["drivers"][bit][0]]["type"].startswith("sg13g2_tie")}

    # the Tcl for the ECO
    lines = ["# made by scripts/compact_eco_map.py map, do not edit"]
    lines.append("# spare cell, type, and each pin with its net: a new net, {pin CELL PIN} for the net on a released")
    lines.append("# driver pin, {endpoint CELL PIN} for the net now on a released load pin, {new SPARE Q} for a new flop")
    lines.append("set spare_gates {")
    for name in order:
        gate = gates[name]
        pins = " ".join(f"{pin} " + ("{" + " ".join("{" + word + "}" for word in overrides[(name, pin)]) + "}"
                                     if (name, pin) in overrides else net_name(bit))
                        for pin, bit in sorted(gate["pins"].items()))
        lines.append(f"  {{{assigned[name]}}} {gate['type']} {{{pins}}}")
    lines.append("}")
    lines.append("# spare flop, register name, data net")
    lines.append("set spare_flops {")
    for flop in description["flops"]:
        output = next(entry for entry in description["outputs"] if entry["kind"] == "flop" and entry["cell"] == flop["name"])
        data = net_name(next(bit for bit, port in port_of.items() if port == output["name"]))
        lines.append(f"  {{{assigned[flop['name']]}}} {{{flop['name']}}} {data}")
    lines.append("}")
    lines.append("# released load pin and its new net")
    lines.append("set changed_pins {")
    for entry in description["outputs"]:
        if entry["kind"] == "flop":
            continue
        net = net_name(next(bit for bit, port in port_of.items() if port == entry["name"]))
        if entry["kind"] == "substitute":
            for cell, pin in entry["loads"]:
                lines.append(f"  {{{cell}}} {pin} {net}")
            continue
        cell, pin = entry["cut"] if entry["kind"] == "port" else (entry["cell"], entry["pin"])
        lines.append(f"  {{{cell}}} {pin} {net}")
    lines.append("}")
    with open(args.tcl, "w") as file:
        file.write("\n".join(lines) + "\n")

    # the mapping table
    label = {name: f"g{index + 1}" for index, name in enumerate(order)}

    def short(name):
        return name.split("$")[0]

    def drives(bit):
        found = []
        for kind, load in gate_loads.get(bit, []):
            if kind == "gate":
                found.append(label[load])
            else:
                entry = outputs[load]
                if entry["kind"] == "port":
                    found.append(f"{entry['port']} (at {entry['cut'][0]})")
                elif entry["kind"] == "substitute":
                    found.append(f"{len(entry['loads'])} loads of {entry['driver'][0]}")
                else:
                    found.append(f"{short(entry['cell'])} {entry['pin']}")
        return ", ".join(sorted(found))

    table = [("new cell", "function", "spare", "to its loads (um)", "fanout", "drives")]
    for flop in description["flops"]:
        spare = assigned[flop["name"]]
        q_bit = next(bit for bit, words in sources.items() if words[:2] == ["new", flop["name"]])
        points = load_points(q_bit)
        far_flop = distance(centre(places, spare), mean(points)) if points else 0.0
        q_net = old["cells"][spare]["pins"]["Q"][0]
        table.append((short(flop["name"]), "flop", spare, f"{far_flop:.0f}",
                      str(len(loads_after.get(q_net, [])) + len(gate_loads.get(q_bit, []))), drives(q_bit) + " and its chain"))
    for name in order:
        gate = gates[name]
        table.append((label[name], gate["type"].replace("sg13g2_", ""), assigned[name], f"{far[name]:.0f}",
                      str(fanout(gate["out"])), drives(gate["out"])))
    widths = [max(len(str(row[column])) for row in table) for column in range(len(table[0]))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(table[0], widths)).rstrip(), rule]
    for row in table[1:]:
        text.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    text.append(rule)
    text.append("")
    for entry in description["outputs"]:
        if entry["kind"] == "substitute":
            text.append(f"the {len(entry['loads'])} loads of the net of {entry['driver'][0]} {entry['driver'][1]} "
                        f"take the patched value{' inverted' if entry['inverted'] else ''}")
    for flop in description["flops"]:
        hookup = hookups[flop["name"]]
        chain, index, length = hookup["chain"]
        text.append(f"{short(flop['name'])}: {assigned[flop['name']]} of {hookup['fitting']} free spare flops with its "
                    f"clock and core reset, clock net {hookup['clock']}, reset net {hookup['reset']} "
                    f"(from {hookup['reset_source']}), flop {index + 1} of {length} on chain {chain}")
    for (name, pin), words in sorted(overrides.items()):
        text.append(f"{label[name]} {pin} reads the net of {words[1]} {words[2]}, since the first net of its value "
                    f"has no room under the fanout limit")
    for name, cell_type, match in reused:
        text.append(f"a mapped {cell_type.replace('sg13g2_', '')} gave way to the released net of {match[0]} {match[1]}")
    text.append("")
    rows = [("released net", "driver", "loads before", "loads after")]
    for bit in sorted({bit for kind, bit in touched if kind == "old" and bit not in ties}):
        before = len(loads.get(bit, []))
        after = len(loads_after.get(bit, [])) + joins.get(bit, 0)
        if after > limit:
            sys.exit(f"compact_eco_map: the net of {' '.join(old['drivers'][bit])} would have {after} loads")
        rows.append((old["names"].get(bit, (str(bit),))[0], " ".join(old["drivers"][bit]).split("$")[0], str(before),
                     str(after)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    text += [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    text += [rule, ""]
    new_nets = sum(1 for kind, bit in touched if kind == "new")
    text.append(f"nets whose pins change: {len(touched)}, of which {new_nets} new, {len(ties)} ties of the used spares "
                f"and {len(touched) - new_nets - len(ties)} other released nets")
    with open(args.table, "w") as file:
        file.write("\n".join(text) + "\n")
    used = {}
    for spare in assigned.values():
        used[places[spare][0]] = used.get(places[spare][0], 0) + 1
    print("compact_eco_map: spares used " + ", ".join(f"{count} {master.replace('sg13g2_', '')}"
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
    step.add_argument("--module", default="compact_eco_cones")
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
    step.add_argument("--module", default="compact_eco_cones")
    step.add_argument("--fanout-limit", type=int, default=8)
    step.add_argument("--reset-as", help="registers whose reset source a new flop's spare must share, as a regex")
    step.add_argument("--taken", help="spare cells that an earlier ECO took, one name a line")
    step.add_argument("--net-prefix", default="compact_eco_net", help="names of the new nets")
    step.add_argument("--spread", action="store_true", help="place each gate at the mean of all the pins that it joins")
    step.add_argument("--near", action="append", metavar="GATE=CELL", help="with --spread, a mapped gate aimed at a placed cell")
    step.add_argument("--near-file", help="--near pairs, one a line")
    step.add_argument("--first", help="mapped gates, as a regex, that take their spares before the others")
    step.add_argument("--tcl", required=True)
    step.add_argument("--table", required=True)
    args = parser.parse_args()
    if args.command == "cones":
        cones(args)
    else:
        mapping(args)


if __name__ == "__main__":
    main()
