#!/usr/bin/env python3
"""Write release 1.6's ECO cones from nets of release 1.5's netlist that are found by their exact functions.

The writer's pending window and overrun flag end in the cycle in which the engine forms a carrier's last beat
(y_valid & beat_last & carrier_q == c) instead of the cycle after its handshake (burst_done[c]). Release 1.5's netlist
reads burst_done[c] in the writer through one net a carrier, which also serves the registers and the correlator. The
random words of compact_eco_map.py cones almost never reach a last beat, so here each net is identified by its truth
table over the registers that it reads, and only its loads whose cones end at the writer's flags move to the new
value. A write of word 137 by a beat with s_axis_tlast no longer sets the stream's mark, and ID's bit 0 returns to
release 1.4's net. The description and module have the form that compact_eco_map.py map reads.
"""

import argparse
import json
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_map import loads_of, verilog_name  # noqa: E402
from eco_cones import Signatures, cell_functions, is_state, read_netlist  # noqa: E402

SEQUENCER = "u_eq.u_sequencer."
WRITER_FLAGS = r"u_slot_wr\.(pending|overrun_erase)\[[0-5]\]\$.*|u_slot_wr\.wr_ev_valid\$.*"


class Exact(Signatures):
    """Values of nets over every assignment of a few register outputs."""

    def __init__(self, netlist, functions, order):
        self.order = {label: index for index, label in enumerate(order)}
        self.WORDS = max(1, (1 << len(order)) // 64)
        super().__init__(netlist, functions)

    def leaf(self, label):
        if label not in self.order:
            sys.exit(f"writer_flags_cones: {label} is outside the support")
        index = np.arange(64 * self.WORDS, dtype=np.uint64)
        bits = ((index >> np.uint64(self.order[label])) & np.uint64(1)).reshape(self.WORDS, 64)
        return (bits << np.arange(64, dtype=np.uint64)).sum(axis=1, dtype=np.uint64)

    def equal(self, value, reference):
        return np.array_equal(value, reference)


def support(netlist, bit, limit=16):
    """Register outputs and ports behind a net, or None beyond limit."""
    found = set()
    stack = [bit]
    seen = set()
    while stack:
        current = stack.pop()
        if isinstance(current, str) or current in seen:
            continue
        seen.add(current)
        driver = netlist["drivers"].get(current)
        if driver is None:
            found.add("port:" + netlist["ports"][current][0])
        elif is_state(netlist["cells"][driver[0]]["type"]):
            found.add(f"state:{driver[0]}:{driver[1]}")
        else:
            stack += [b for b, direction in netlist["cells"][driver[0]]["pins"].values() if direction == "input"]
        if len(found) > limit:
            return None
    return found


def register(netlist, pattern):
    """The one register whose name matches pattern."""
    found = [name for name in netlist["cells"] if re.fullmatch(pattern, name)]
    if len(found) != 1:
        sys.exit(f"writer_flags_cones: {pattern} names {len(found)} registers")
    return found[0]


def ends_of(netlist, loads, name):
    """Register and macro pins that the output of a cell reaches, or the pin itself for a register."""
    ends = set()
    stack = [bit for bit, direction in netlist["cells"][name]["pins"].values()
             if direction == "output" and not isinstance(bit, str)]
    seen = set()
    while stack:
        bit = stack.pop()
        if bit in seen:
            continue
        seen.add(bit)
        for load, label in loads.get(bit, []):
            if is_state(netlist["cells"][load]["type"]):
                ends.add((load, label))
            else:
                stack += [b for b, direction in netlist["cells"][load]["pins"].values()
                          if direction == "output" and not isinstance(b, str)]
    return ends


def find_net(netlist, functions, order, reference, inside=None):
    """Released nets equal to reference or its inverse over exactly the registers of order, as (bit, inverted)."""
    exact = Exact(netlist, functions, order)
    wanted = reference(exact)
    found = []
    for bit in sorted(inside if inside is not None else netlist["drivers"]):
        if support(netlist, bit, len(order)) != set(order):
            continue
        value = exact.of_bit(bit)
        if exact.equal(value, wanted):
            found.append((bit, False))
        elif exact.equal(~value, wanted):
            found.append((bit, True))
    return found


def cone_bits(netlist, roots):
    """Nets in the combinational fan-in of the given bits."""
    found = set()
    stack = list(roots)
    while stack:
        bit = stack.pop()
        if isinstance(bit, str) or bit in found:
            continue
        found.add(bit)
        driver = netlist["drivers"].get(bit)
        if driver and not is_state(netlist["cells"][driver[0]]["type"]):
            stack += [b for b, direction in netlist["cells"][driver[0]]["pins"].values() if direction == "input"]
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="release 1.5's routed netlist, in JSON")
    parser.add_argument("--top", default="weser_rx")
    parser.add_argument("--module", default="compact_eco_cones")
    parser.add_argument("--earlier-map", required=True, help="release 1.5's map.tcl, for ID's bit 0 in release 1.4")
    parser.add_argument("--repeaters", type=int, default=0, help="buffers in series on beat_last")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--description", required=True)
    args = parser.parse_args()

    old = read_netlist(args.old, args.top)
    functions = cell_functions()
    loads = loads_of(old)
    drivers = old["drivers"]

    def state(name, pin="Q"):
        return f"state:{name}:{pin}"

    def pin_words(bit):
        return ["pin", *drivers[bit]]

    inputs = {}

    def add_input(words):
        name = "in_" + verilog_name("_".join(str(word) for word in words))
        inputs[name] = words
        return name

    # the engine's beat_last: an erased carrier's single beat, or symbol 230 of the forward pass
    backward = state(register(old, re.escape(SEQUENCER) + r"backward_q\$.*"))
    states = [state(register(old, re.escape(SEQUENCER) + rf"state_q\[{index}\]\$.*")) for index in range(3)]
    positions = [state(register(old, re.escape(SEQUENCER) + rf"update_position_q\[{index}\]\$.*")) for index in range(7)]
    update_valid = state(register(old, re.escape(SEQUENCER) + r"update_valid_q\$.*"))

    def equals(exact, labels, value):
        result = np.full(exact.WORDS, 2**64 - 1, dtype=np.uint64)
        for index, label in enumerate(labels):
            result &= exact.leaf(label) if (value >> index) & 1 else ~exact.leaf(label)
        return result

    # state encoding of eq_sequencer: ERASED is 1
    order = [backward, *states, *positions, update_valid]
    beat_last = find_net(old, functions, order, lambda e: equals(e, states, 1) | (
        e.leaf(update_valid) & ~e.leaf(backward) & equals(e, positions, 120)))
    ready = state(register(old, r"u_demap\.ready_q\$.*"))
    write_stall = state(register(old, re.escape(SEQUENCER) + r"write_stall_q\$.*"))
    y_valid = find_net(old, functions, [ready, write_stall], lambda e: e.leaf(ready) & ~e.leaf(write_stall))
    for label, found in (("beat_last", beat_last), ("y_valid", y_valid)):
        print(f"writer_flags_cones: {label}: " + ", ".join(f"{'~' if inverted else ''}{' '.join(drivers[bit])} "
                                                           f"({len(loads.get(bit, []))} loads)" for bit, inverted in found))
        if not any(not inverted for bit, inverted in found):
            sys.exit(f"writer_flags_cones: no net of {label}")

    def least_loaded(found):
        return min((bit for bit, inverted in found if not inverted), key=lambda bit: (len(loads.get(bit, [])), bit))

    # the released beat_last gate already drives a long wire east, so a copy of it, placed beside it, starts the
    # way west; the copy reads the same inputs
    beat_last_bit = least_loaded(beat_last)
    beat_last_cell = old["cells"][drivers[beat_last_bit][0]]
    beat_last_pins = {label: add_input(pin_words(bit)) for label, (bit, direction) in sorted(beat_last_cell["pins"].items())
                      if direction == "input"}
    y_valid_in = add_input(pin_words(least_loaded(y_valid)))
    carrier_in = [add_input(["pin", register(old, re.escape(SEQUENCER) + rf"carrier_q\[{index}\]\$.*"), "Q"])
                  for index in range(3)]

    # burst_done[c] in the writer's cones, and its loads there
    accepted = state(register(old, r"u_demap\.last_accepted_q\$.*"))
    last_carrier = [state(register(old, rf"u_demap\.last_carrier_q\[{index}\]\$.*")) for index in range(3)]
    flags = sorted(name for name in old["cells"] if re.fullmatch(WRITER_FLAGS, name))
    if len(flags) != 13:
        sys.exit(f"writer_flags_cones: {len(flags)} writer flags, not 13")
    writer_cone = cone_bits(old, [old["cells"][name]["pins"]["D"][0] for name in flags])
    flag_pins = {(name, "D") for name in flags}
    outputs = []
    body = []
    done_order = [accepted, *last_carrier]
    for carrier in range(6):
        found = find_net(old, functions, done_order, lambda e, c=carrier: e.leaf(accepted) & equals(e, last_carrier, c),
                         writer_cone)
        moved = []
        for bit, inverted in found:
            entry_loads = []
            for name, label in loads.get(bit, []):
                load_output = [b for b, direction in old["cells"][name]["pins"].values() if direction == "output"]
                if load_output and support(old, load_output[0], 4) is not None and \
                        support(old, load_output[0], 4) <= set(done_order):
                    continue
                ends = {(name, label)} if is_state(old["cells"][name]["type"]) else ends_of(old, loads, name)
                inside = ends & flag_pins
                if inside and ends - flag_pins:
                    sys.exit(f"writer_flags_cones: {name} {label} reaches the writer's flags and "
                             f"{sorted(ends - flag_pins)[:3]}")
                if inside:
                    entry_loads.append([name, label])
            if entry_loads:
                moved.append((bit, inverted, entry_loads))
        if not moved:
            sys.exit(f"writer_flags_cones: no net of burst_done[{carrier}] reaches the writer's flags")
        for bit, inverted, entry_loads in moved:
            name = f"out_{len(outputs)}"
            outputs.append({"kind": "substitute", "driver": list(drivers[bit]), "loads": sorted(entry_loads),
                            "name": name, "inverted": inverted})
            body.append(f"  assign {name} = {'' if inverted else '~'}formed_n[{carrier}];")
            print(f"writer_flags_cones: {'~' if inverted else ''}burst_done[{carrier}] on {' '.join(drivers[bit])}, "
                  f"{len(entry_loads)} of its {len(loads[bit])} loads take {'~' if inverted else ''}formed[{carrier}]")

    # the word-137 mark: a beat with s_axis_tlast writes pend_window as 0
    window = register(old, r"u_slot_wr\.pend_window\$.*")
    pend_valid = register(old, r"u_slot_wr\.pend_valid\$.*")
    sample_last = register(old, r"u_mf\.sample_last\$.*")
    window_in = add_input(["endpoint", window, "D"])
    write_in = add_input(pin_words(old["cells"][pend_valid]["pins"]["D"][0]))
    last_in = add_input(["pin", sample_last, "Q"])
    name = f"out_{len(outputs)}"
    outputs.append({"kind": "pin", "cell": window, "pin": "D", "name": name, "form": "cone"})
    body.append(f"  assign {name} = {window_in} & ~({write_in} & {last_in});")

    # ID bit 0 as in release 1.4: the net that release 1.5's map moved off the register
    id_register = register(old, r"u_regs\.rdata_q\[0\]\$.*")
    found = re.search(r"^  \{(\S+)\} \S+ \{[^\n]*\{\{endpoint\} \{" + re.escape(id_register) + r"\} \{D\}\}",
                      open(args.earlier_map).read(), re.M)
    if found is None:
        sys.exit(f"writer_flags_cones: the earlier map moved no net off {id_register} D")
    spare = found.group(1)
    earlier = next(bit for label, (bit, direction) in old["cells"][spare]["pins"].items()
                   if direction == "input" and label != "A" and not isinstance(bit, str))
    name = f"out_{len(outputs)}"
    outputs.append({"kind": "pin", "cell": id_register, "pin": "D", "name": name, "form": "cone"})
    body.append(f"  assign {name} = {add_input(pin_words(earlier))};")
    print(f"writer_flags_cones: {id_register} D takes {' '.join(drivers[earlier])} back from {spare}")

    lines = ["// made by scripts/writer_flags_cones.py, do not edit", f"module {args.module} ("]
    ports = [f"  input  wire {name}" for name in sorted(inputs)] + [f"  output wire {entry['name']}" for entry in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines.append("  wire [2:0] carrier = {" + ", ".join(reversed(carrier_in)) + "};")
    # beat_last comes from the far side of the block, so it crosses in buffered steps
    lines.append("  wire beat_last_copy;")
    lines.append(f"  {beat_last_cell['type']} beat_last_gate (" + ", ".join(
        f".{label}({name})" for label, name in beat_last_pins.items()) + f", .{drivers[beat_last_bit][1]}(beat_last_copy));")
    beat_last_wire = "beat_last_copy"
    for index in range(args.repeaters):
        lines.append(f"  wire beat_last_{index};")
        lines.append(f"  sg13g2_buf_2 beat_last_repeater_{index} (.A({beat_last_wire}), .X(beat_last_{index}));")
        beat_last_wire = f"beat_last_{index}"
    # beat_last is the latest input, so it meets the early decode of y_valid and the carrier in the last gate,
    # which stands in its own cell so that synthesis does not fold it into the decode
    lines.append("  wire [5:0] early;")
    lines.append("  wire [5:0] formed_n;")
    for carrier in range(6):
        lines.append(f"  assign early[{carrier}] = {y_valid_in} & (carrier == 3'd{carrier});")
        lines.append(f"  sg13g2_nand2_1 formed_gate_{carrier} (.A({beat_last_wire}), .B(early[{carrier}]), "
                     f".Y(formed_n[{carrier}]));")
    lines += body
    lines.append("endmodule")
    with open(args.verilog, "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(args.description, "w") as file:
        json.dump({"inputs": inputs, "outputs": outputs, "flops": []}, file, indent=1)
    print(f"writer_flags_cones: {len(outputs)} outputs, {len(inputs)} cone inputs")


if __name__ == "__main__":
    main()
