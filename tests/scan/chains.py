#!/usr/bin/env python3
"""Scan chains of a netlist as plusargs for the scan shift and reset testbenches."""

import argparse
import re
import sys
from collections import defaultdict

CHAIN_CLOCKS = ["clk"] * 7 + ["pclk"]
SCAN_FLOP = re.compile(r"sg13g2_sdfr")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
STITCH_LINE = re.compile(r"chain (\d+) on (\w+), (\d+) flops")


def net_name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(");") + 2:]
    cells = {}
    loads = defaultdict(list)
    drivers = {}
    for master, name, pins in INSTANCE.findall(body):
        if master in ("input", "output", "inout", "wire", "assign"):
            continue
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins) if net.strip()}
        name = net_name(name)
        cells[name] = (master, connections)
        for pin, net in connections.items():
            if pin in ("X", "Y", "Q", "GCLK", "L_LO", "L_HI"):
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return cells, loads, drivers


def passes_through(master):
    # buffers, delay cells and inverters that repair may put on a chain
    if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
        return "X", 0
    if master.startswith("sg13g2_inv_"):
        return "Y", 1
    return None, 0


def next_stops(net, cells, loads, scan_out):
    """Scan inputs and the scan output reached from net through buffers, with inverter parity."""
    stops = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, parity = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == scan_out:
            stops.append(("port", parity))
        for name, pin in loads.get(current, []):
            master, connections = cells[name]
            if pin == "SCD" and SCAN_FLOP.match(master):
                stops.append((name, parity))
                continue
            output, inverts = passes_through(master)
            if output and pin == "A" and output in connections:
                pending.append((connections[output], parity ^ inverts))
    return stops


def clock_root(net, cells, drivers):
    while net in drivers:
        name, pin = drivers[net]
        master, connections = cells[name]
        if pin == "GCLK":
            net = connections["CLK"]
        elif pin in ("X", "Y") and "A" in connections:
            net = connections["A"]
        else:
            return net
    return net


def trace(path):
    cells, loads, drivers = read_netlist(path)
    chains = []
    faults = []
    on_chain = set()
    for chain, clock in enumerate(CHAIN_CLOCKS):
        net = f"scan_in[{chain}]"
        scan_out = f"scan_out[{chain}]"
        flops = []
        parity = 0
        while True:
            stops = next_stops(net, cells, loads, scan_out)
            if len(stops) != 1:
                reached = ", ".join(stop for stop, _ in stops) or "nothing"
                faults.append(f"chain {chain}: after {len(flops)} flops the chain reaches {reached}")
                break
            stop, inverts = stops[0]
            parity ^= inverts
            if stop == "port":
                break
            if stop in on_chain:
                faults.append(f"chain {chain}: {stop} is on a chain twice")
                break
            on_chain.add(stop)
            flops.append(stop)
            net = cells[stop][1].get("Q", "")
        roots = {clock_root(cells[flop][1].get("CLK", ""), cells, drivers) for flop in flops}
        if roots != {clock}:
            faults.append(f"chain {chain}: clocked by {', '.join(sorted(roots))}, not {clock}")
        if parity:
            faults.append(f"chain {chain}: inverted between scan_in and scan_out")
        chains.append(len(flops))
    scan_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    # spare flops have their clock tied off and belong to no chain until a fix uses them
    spares = {name for name in scan_flops if walk_back(cells[name][1].get("CLK", ""), cells, drivers)[1] in ("L_LO", "L_HI")}
    if spares:
        print(f"{len(spares)} spare scan flops with a tied clock, on no chain")
    scan_flops -= spares
    if scan_flops - on_chain:
        faults.append(f"{len(scan_flops - on_chain)} of {len(scan_flops)} scan flops are on no chain")
    return chains, faults


def walk_back(net, cells, drivers):
    """The cell and pin that drive net from behind buffers and inverters."""
    while net in drivers:
        name, pin = drivers[net]
        master, connections = cells[name]
        output, _ = passes_through(master)
        if output != pin or "A" not in connections:
            return name, pin
        net = connections["A"]
    return None, net


def ends_without_reset(path):
    """Chains whose scan output comes from a flop with its reset pin tied off."""
    cells, _, drivers = read_netlist(path)
    mask = 0
    for chain in range(len(CHAIN_CLOCKS)):
        flop, pin = walk_back(f"scan_out[{chain}]", cells, drivers)
        if flop is None or pin != "Q" or not SCAN_FLOP.match(cells[flop][0]):
            print(f"chain {chain}: scan_out[{chain}] is not driven by a scan flop", file=sys.stderr)
            continue
        tie, tie_pin = walk_back(cells[flop][1].get("RESET_B", ""), cells, drivers)
        if tie_pin == "L_HI":
            print(f"chain {chain}: ends on {flop}, which has no reset", file=sys.stderr)
            mask |= 1 << chain
    return mask


def stitched_lengths(path):
    stitched = {}
    with open(path) as handle:
        for line in handle:
            match = STITCH_LINE.search(line)
            if match:
                stitched[int(match[1])] = (match[2], int(match[3]))
    return stitched


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("kind", choices=["lengths", "ends"],
                        help="lengths: each chain's flop count; ends: chains that end on a flop without reset")
    parser.add_argument("netlist")
    parser.add_argument("--log", help="stitching log whose chain lines must agree with the lengths")
    parser.add_argument("--output", required=True, help="plusarg file for the simulator")
    arguments = parser.parse_args()

    if arguments.kind == "ends":
        mask = ends_without_reset(arguments.netlist)
        with open(arguments.output, "w") as handle:
            handle.write(f"+no_reset_ends={mask:02x}\n")
        return 0

    chains, faults = trace(arguments.netlist)
    if arguments.log:
        stitched = stitched_lengths(arguments.log)
        for chain, length in enumerate(chains):
            if chain not in stitched:
                faults.append(f"chain {chain}: no line in {arguments.log}")
            elif stitched[chain] != (CHAIN_CLOCKS[chain], length):
                faults.append(f"chain {chain}: {length} flops traced, the log says {stitched[chain]}")
    for fault in faults:
        print(f"FAIL: {fault}", file=sys.stderr)
    if faults:
        return 1
    with open(arguments.output, "w") as handle:
        for chain, length in enumerate(chains):
            handle.write(f"+length{chain}={length}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
