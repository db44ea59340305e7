#!/usr/bin/env python3
"""Write release 1.7's ECO cones on release 1.6's netlist: the slot writer's flag for a carrier's next burst.

A write by a delivered stream while the carrier's burst is pending sets overrun_next[c], which passes to
overrun_erase[c] when the pending burst's last beat is formed. Release 1.6's netlist forms ~kept[c] =
~(overrun_erase[c] & ~burst_formed[c]) in one nand2 a carrier, whose two loads are the flag's next state and the
record's cone, so those loads take ~held[c] = burst_formed ? ~overrun_next : ~overrun_erase instead. The record gains
a term for a next burst newly erased. The write condition is taken from registers alone, because in the cycle of
burst_formed the flag for the next burst clears whatever the write does. ID's bit 0 returns to release 1.5's net and
bit 1 to release 1.4's. The description and module have the form that compact_eco_map.py map reads.
"""

import argparse
import json
import os
import re
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco2_map import loads_of, verilog_name  # noqa: E402
from eco_cones import cell_functions, is_buffer, read_netlist  # noqa: E402
from writer_flags_cones import SEQUENCER, Exact, find_net, register, support  # noqa: E402


# released nets that the cones read, each proved by its exact function below
NOT_STREAM = {1: "_047630_", 3: "_047632_"}
BEAT = "_052508_"
CARRIER_IS = {0: "_058110_", 4: "_058112_"}
NOT_UPPER = "_047934_"
NOT_ODD_LOW = "_058111_"
# gates that spare groups without a free nor2 or mux2 build otherwise: a21oi with both AND inputs joined is a nor2,
# and the flag's next state is next ? pending : both where a mux2 is free
BOTH_AOI = {2, 3, 4}
NEXT_AOI = {4}
NEXT_MUX = {2}
# a buf_2 beside the gate after ~burst_formed drives the long way to the writer, and one carries the delivered write
# to the carriers whose gates stand east of the writer
EVENT_BUFFER = {1, 3, 4, 5}
# and one beside a ~burst_formed gate takes the branch to a gate in another group, which would load that net
FORMED_BUFFER = {1, 3, 4}
EAST = {2, 3, 4, 5}
DELIVERED_HALF = ("_069292_", "_061698_")


def fail(text):
    sys.exit(f"overrun_next_cones: {text}")


def input_of(netlist, name, label):
    return netlist["cells"][name]["pins"][label][0]


def through_buffers(netlist, bit):
    driver = netlist["drivers"].get(bit)
    while driver and is_buffer(netlist["cells"][driver[0]]["type"]):
        bit = netlist["cells"][driver[0]]["pins"]["A"][0]
        driver = netlist["drivers"].get(bit)
    return bit, driver


def earlier_net(old, map_text, cell, pin="B"):
    """The net on a pin of the spare that an earlier map gave to a register's old net."""
    found = re.search(r"^  \{(\S+)\} \S+ \{[^\n]*\{\{endpoint\} \{" + re.escape(cell) + r"\} \{D\}\}", map_text, re.M)
    if found is None:
        fail(f"the earlier map moved no net off {cell} D")
    spare = found.group(1)
    labels = [label for label, (bit, direction) in old["cells"][spare]["pins"].items()
              if direction == "input" and not isinstance(bit, str) and re.search(
                  r"\b" + label + r" \{\{endpoint\} \{" + re.escape(cell) + r"\}", found.group(0))]
    if len(labels) != 1:
        fail(f"{spare} reads {cell}'s old net on {len(labels)} pins")
    return input_of(old, spare, labels[0]), spare


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("old", help="release 1.6's routed netlist, in JSON")
    parser.add_argument("new", help="release 1.7's synthesized netlist, in JSON")
    parser.add_argument("--top", default="weser_rx")
    parser.add_argument("--module", default="compact_eco_cones")
    parser.add_argument("--map-15", required=True, help="release 1.5's map.tcl, for ID's bit 1 in release 1.4")
    parser.add_argument("--map-16", required=True, help="release 1.6's map.tcl, for ID's bit 0 in release 1.5")
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--description", required=True)
    args = parser.parse_args()

    old = read_netlist(args.old, args.top)
    new = read_netlist(args.new, args.top)
    functions = cell_functions()
    loads = loads_of(old)
    drivers = old["drivers"]
    cells = old["cells"]

    inputs = {}

    def add_input(words):
        name = "in_" + verilog_name("_".join(str(word) for word in words))
        inputs[name] = words
        return name

    def pin_words(bit):
        return ["pin", *drivers[bit]]

    def state(name, pin="Q"):
        return f"state:{name}:{pin}"

    # burst_formed's support, to prove each ~burst_formed net exactly
    backward = state(register(old, re.escape(SEQUENCER) + r"backward_q\$.*"))
    states = [state(register(old, re.escape(SEQUENCER) + rf"state_q\[{index}\]\$.*")) for index in range(3)]
    positions = [state(register(old, re.escape(SEQUENCER) + rf"update_position_q\[{index}\]\$.*")) for index in range(7)]
    update_valid = state(register(old, re.escape(SEQUENCER) + r"update_valid_q\$.*"))
    ready = state(register(old, r"u_demap\.ready_q\$.*"))
    write_stall = state(register(old, re.escape(SEQUENCER) + r"write_stall_q\$.*"))
    carrier_q = [state(register(old, re.escape(SEQUENCER) + rf"carrier_q\[{index}\]\$.*")) for index in range(3)]
    order = [backward, *states, *positions, update_valid, ready, write_stall, *carrier_q]

    def equals(exact, labels, value):
        result = exact.leaf(labels[0]) | ~exact.leaf(labels[0])
        for index, label in enumerate(labels):
            result &= exact.leaf(label) if (value >> index) & 1 else ~exact.leaf(label)
        return result

    def formed(exact, carrier):
        beat_last = equals(exact, states, 1) | (exact.leaf(update_valid) & ~exact.leaf(backward)
                                                 & equals(exact, positions, 120))
        return exact.leaf(ready) & ~exact.leaf(write_stall) & beat_last & equals(exact, carrier_q, carrier)

    stream = [add_input(["pin", register(old, rf"u_mf\.sample_stream\[{index}\]\$.*"), "Q"]) for index in range(4)]
    outputs = []
    body = []
    flops = []
    wires = set()

    def exact_net(bit, labels, reference, what):
        if find_net(old, functions, labels, reference, {bit}) != [(bit, False)]:
            fail(f"{' '.join(drivers[bit])} is not {what}")
        return add_input(pin_words(bit))

    def by_driver(name):
        bits = [bit for bit, driver in drivers.items() if driver[0] == name]
        if len(bits) != 1:
            fail(f"{name} drives {len(bits)} nets")
        return bits[0]

    # released nets of the stream bits, the beat, the carrier decode and delivered[sample_stream] on each half
    stream_q = [state(register(old, rf"u_mf\.sample_stream\[{index}\]\$.*")) for index in range(4)]
    delivered_q = [state(register(old, rf"u_slot_wr\.delivered\[{index}\]\$.*")) for index in range(12)]
    beat_q = [state(register(old, rf"u_mf\.{name}\$.*")) for name in ("sample_valid", "sample_has_y", r"sample_index\[0\]")]

    def literal(exact, index, value):
        return exact.leaf(stream_q[index]) if value else ~exact.leaf(stream_q[index])

    def carrier_is(exact, carrier):
        return literal(exact, 1, carrier & 1) & literal(exact, 2, carrier & 2) & literal(exact, 3, carrier & 4)

    def half(exact, high):
        value = exact.leaf(stream_q[0]) & 0
        for index in range(12):
            if (index >> 1) & 1 == high:
                value |= (literal(exact, 0, index & 1) & literal(exact, 2, index & 4) & literal(exact, 3, index & 8)
                          & exact.leaf(delivered_q[index]))
        return value

    inverse = {}
    for index in (1, 3):
        bit = by_driver(NOT_STREAM[index])
        inverse[index] = exact_net(bit, [stream_q[index]], lambda e, i=index: ~e.leaf(stream_q[i]), f"~stream[{index}]")
    write = exact_net(by_driver(BEAT), beat_q, lambda e: e.leaf(beat_q[0]) & e.leaf(beat_q[1]) & e.leaf(beat_q[2]),
                      "the beat write")
    decode = {carrier: exact_net(by_driver(name), stream_q[1:], lambda e, c=carrier: carrier_is(e, c),
                                 f"carrier {carrier}'s decode") for carrier, name in CARRIER_IS.items()}
    upper_n = exact_net(by_driver(NOT_UPPER), stream_q[2:], lambda e: ~(e.leaf(stream_q[2]) & ~e.leaf(stream_q[3])),
                        "~(stream[3:2] == 1)")
    odd_low_n = exact_net(by_driver(NOT_ODD_LOW), stream_q[1:3], lambda e: ~(e.leaf(stream_q[1]) & ~e.leaf(stream_q[2])),
                          "~(stream[2:1] == 1)")
    halves = []
    for high, name in enumerate(DELIVERED_HALF):
        bit = by_driver(name)
        labels = sorted(support(old, bit, 12))
        valid = lambda e: ~(e.leaf(stream_q[2]) & e.leaf(stream_q[3]))
        exact = Exact(old, functions, labels)
        if not np.array_equal(exact.of_bit(bit) & valid(exact), half(exact, high) & valid(exact)):
            fail(f"{name} is not delivered[sample_stream] with stream[1] = {high}")
        halves.append(add_input(pin_words(bit)))

    # the beat of a stream that has delivered, and the carrier decodes that the netlist lacks
    body.append(f"  sg13g2_mux2_1 delivered_gate (.A0({halves[0]}), .A1({halves[1]}), .S({stream[1]}), .X(delivered));")
    body.append(f"  sg13g2_nand2_1 delivered_write_gate (.A({write}), .B(delivered), .Y(delivered_write_n));")
    body.append("  sg13g2_buf_2 delivered_write_east_gate (.A(delivered_write_n), .X(delivered_write_east_n));")
    decode_gates = {1: (odd_low_n, stream[3]), 2: (upper_n, stream[1]), 3: (upper_n, inverse[1]), 5: (odd_low_n, inverse[3])}
    for carrier, (first, second) in decode_gates.items():
        body.append(f"  sg13g2_nor2_1 carrier_{carrier}_gate (.A({first}), .B({second}), .Y(carrier_{carrier}));")
        decode[carrier] = f"carrier_{carrier}"
    wires.update(["delivered", "delivered_write_n", "delivered_write_east_n"] + [f"carrier_{c}" for c in decode_gates])

    for carrier in range(6):
        erase = register(old, rf"u_slot_wr\.overrun_erase\[{carrier}\]\$.*")
        erase_q = input_of(old, erase, "Q")
        gate = drivers[input_of(old, erase, "D")][0]
        kept = [bit for label, (bit, direction) in cells[gate]["pins"].items() if direction == "input"
                and drivers.get(bit) and erase_q in [b for b, d in cells[drivers[bit][0]]["pins"].values() if d == "input"]]
        if len(kept) != 1:
            fail(f"overrun_erase[{carrier}]'s next state reads the flag through {len(kept)} gates")
        kept_cell = cells[drivers[kept[0]][0]]
        if kept_cell["type"] != "sg13g2_nand2_1":
            fail(f"~kept[{carrier}] is a {kept_cell['type']}")
        formed_n = [bit for bit, direction in kept_cell["pins"].values() if direction == "input" and bit != erase_q]
        found = find_net(old, functions, order, lambda e, c=carrier: ~formed(e, c), set(formed_n))
        if found != [(formed_n[0], False)]:
            fail(f"the other input of ~kept[{carrier}] is not ~burst_formed[{carrier}]")
        kept_loads = sorted(list(load) for load in loads[kept[0]])
        if len(kept_loads) != 2:
            fail(f"~kept[{carrier}] has {len(kept_loads)} loads, not 2")
        print(f"overrun_next_cones: carrier {carrier}: ~kept on {' '.join(drivers[kept[0]])} "
              f"({', '.join(' '.join(load) for load in kept_loads)}), ~burst_formed on {' '.join(drivers[formed_n[0]])}")

        # the new flop, with the clock and reset of its register in the patched netlist
        flop = register(new, rf"u_slot_wr\.overrun_next\[{carrier}\]\$.*")
        entry = {"name": flop, "type": new["cells"][flop]["type"]}
        for label in ("CLK", "RESET_B"):
            bit, driver = through_buffers(new, new["cells"][flop]["pins"][label][0])
            entry[label] = ["port", new["ports"][bit][0]] if driver is None else ["pin", *driver]
        flops.append(entry)

        formed_in = add_input(pin_words(formed_n[0]))
        if carrier in FORMED_BUFFER:
            body.append(f"  sg13g2_buf_2 c{carrier}_formed_buffer_gate (.A({formed_in}), .X(c{carrier}_formed_n));")
            wires.add(f"c{carrier}_formed_n")
            formed_in = f"c{carrier}_formed_n"
        erase_in = add_input(["pin", erase, "Q"])
        next_in = add_input(["new", flop, "Q"])
        pending_in = add_input(["pin", register(old, rf"u_slot_wr\.pending\[{carrier}\]\$.*"), "Q"])
        delivered_in = [add_input(["pin", register(old, rf"u_slot_wr\.delivered\[{2 * carrier + branch}\]\$.*"), "Q"])
                        for branch in range(2)]

        # a write by a delivered stream of the carrier while its burst is pending, from registers alone
        cell = f"c{carrier}_"
        body.append(f"  sg13g2_nand2_1 {cell}pick_n_gate (.A({pending_in}), .B({decode[carrier]}), .Y({cell}pick_n));")
        delivered_write = "delivered_write_east_n" if carrier in EAST else "delivered_write_n"
        if carrier in BOTH_AOI:
            body.append(f"  sg13g2_a21oi_1 {cell}both_gate (.A1({cell}pick_n), .A2({cell}pick_n), .B1({delivered_write}), "
                        f".Y({cell}both));")
        else:
            body.append(f"  sg13g2_nor2_1 {cell}both_gate (.A({delivered_write}), .B({cell}pick_n), .Y({cell}both));")

        # both loads of ~kept take ~keep, keep = (next | ~formed) & (both ? next : flag)
        event = f"out_{len(outputs)}"
        outputs.append({"kind": "substitute", "driver": list(drivers[kept[0]]), "loads": kept_loads, "name": event,
                        "inverted": False})
        body.append(f"  sg13g2_mux2_1 {cell}keep_gate (.A0({erase_in}), .A1({next_in}), .S({cell}both), .X({cell}keep));")
        if carrier in EVENT_BUFFER:
            body.append(f"  sg13g2_o21ai_1 {cell}event_gate (.A1({next_in}), .A2({formed_in}), .B1({cell}keep), "
                        f".Y({cell}event));")
            body.append(f"  sg13g2_buf_2 {cell}event_buffer_gate (.A({cell}event), .X({event}));")
            wires.add(f"{cell}event")
        else:
            body.append(f"  sg13g2_o21ai_1 {cell}event_gate (.A1({next_in}), .A2({formed_in}), .B1({cell}keep), .Y({event}));")

        # the flag for the next burst: set by such a write, held while the burst is pending
        next_d = f"out_{len(outputs)}"
        outputs.append({"kind": "flop", "cell": flop, "pin": "D", "name": next_d})
        wires.update(f"{cell}{label}" for label in ("pick_n", "both", "keep"))
        if carrier in NEXT_MUX:
            body.append(f"  sg13g2_mux2_1 {cell}next_gate (.A0({cell}both), .A1({pending_in}), .S({next_in}), .X({next_d}));")
            continue
        body.append(f"  sg13g2_nor2_1 {cell}hold_n_gate (.A({next_in}), .B({cell}both), .Y({cell}hold_n));")
        body.append(f"  sg13g2_inv_1 {cell}pending_n_gate (.A({pending_in}), .Y({cell}pending_n));")
        if carrier in NEXT_AOI:
            body.append(f"  sg13g2_a21oi_1 {cell}next_gate (.A1({cell}hold_n), .A2({cell}hold_n), .B1({cell}pending_n), "
                        f".Y({next_d}));")
        else:
            body.append(f"  sg13g2_nor2_1 {cell}next_gate (.A({cell}hold_n), .B({cell}pending_n), .Y({next_d}));")
        wires.update((f"{cell}hold_n", f"{cell}pending_n"))

    # ID 0x5752_0006: bit 0 as in release 1.5, bit 1 as in release 1.4
    for index, (map_path, earlier) in enumerate(((args.map_16, "1.5"), (args.map_15, "1.4"))):
        id_register = register(old, rf"u_regs\.rdata_q\[{index}\]\$.*")
        text = open(map_path).read()
        if index == 0:
            # release 1.6 moved bit 0 off release 1.5's net, which its driver still drives
            current = input_of(old, id_register, "D")
            spare = drivers[current][0]
            previous = re.search(r"^  \{" + re.escape(id_register) + r"\} D (\S+)$", open(args.map_15).read(), re.M)
            if previous is None:
                fail(f"release 1.5's map drives no net on {id_register} D")
            bits = [bit for bit, entry in old["names"].items() if entry[0] == previous.group(1)]
            if len(bits) != 1 or bits[0] not in drivers:
                fail(f"release 1.5's net {previous.group(1)} is not driven in release 1.6")
            source = bits[0]
            print(f"overrun_next_cones: {id_register} D takes {previous.group(1)} back from {spare}")
        else:
            source, spare = earlier_net(old, text, id_register)
            print(f"overrun_next_cones: {id_register} D takes release {earlier}'s net back from {spare}")
        name = f"out_{len(outputs)}"
        outputs.append({"kind": "pin", "cell": id_register, "pin": "D", "name": name, "form": "cone"})
        body.append(f"  sg13g2_buf_2 id_{index}_gate (.A({add_input(pin_words(source))}), .X({name}));")

    lines = ["// made by scripts/overrun_next_cones.py, do not edit", f"module {args.module} ("]
    ports = [f"  input  wire {name}" for name in sorted(inputs)] + [f"  output wire {entry['name']}" for entry in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")
    lines += [f"  wire {name};" for name in sorted(wires)]
    lines += body
    lines.append("endmodule")
    with open(args.verilog, "w") as file:
        file.write("\n".join(lines) + "\n")
    with open(args.description, "w") as file:
        json.dump({"inputs": inputs, "outputs": outputs, "flops": flops}, file, indent=1)
    print(f"overrun_next_cones: {len(outputs)} outputs, {len(flops)} new flops, {len(inputs)} cone inputs")


if __name__ == "__main__":
    main()
