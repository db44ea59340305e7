#!/usr/bin/env python3
"""Vectors for the demapper testbench (tests/unit/demap/demap_tb.sv), made with the reference model.

The engine side is a list of slicer values in the engine's processing order with the beat each
one produces, and the expected side is the list of soft-bit beats.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.weser_model import demap  # noqa: E402

CASES = ROOT / "tests" / "cases" / "unit_demap"
NOTE = "// made by tests/unit/demap/gen_vectors.py from model/weser_model.py, do not edit"


def value(rng, extreme):
    if extreme:
        return rng.choice((-2048, -2047, -1, 0, 2046, 2047)), rng.choice((-2048, 2047, -1000, 1000))
    return rng.randint(-700, 700), rng.randint(-700, 700)


def burst(rng, carrier, extreme, erased):
    """Inputs and beats of one carrier: backward 120 down to 0, forward 110 up to 230."""
    inputs = []
    beats = []
    ys = {}
    for k in range(120, -1, -1):
        ys[k] = value(rng, extreme)
        emit = k <= 109
        inputs.append((emit, 0, 0, 0, carrier, k + 1 if emit else 0, ys[k]))
        if emit:
            beats.append((0, 0, carrier, k + 1, demap(ys[k], ys[k + 1])))
    for k in range(110, 231):
        previous = ys[k - 1] if k > 110 else None
        ys[k] = value(rng, extreme)
        emit = k >= 121
        last = int(k == 230)
        flag = int(last and erased)
        inputs.append((emit, 0, last, flag, carrier, k if emit else 0, ys[k]))
        if emit:
            beats.append((last, flag, carrier, k, demap(previous, ys[k])))
    return inputs, beats


def pack_input(row):
    emit, zero, last, erased, carrier, symbol, (y_i, y_q) = row
    return ((emit << 38) | (zero << 37) | (last << 36) | (erased << 35) | (carrier << 32)
            | (symbol << 24) | ((y_q & 0xFFF) << 12) | (y_i & 0xFFF))


def pack_beat(row):
    last, erased, carrier, symbol, data = row
    return (last << 28) | (erased << 27) | (carrier << 24) | (symbol << 16) | data


def main():
    rng = random.Random(7)
    inputs = []
    beats = []
    for carrier, extreme, erased in ((0, False, False), (1, True, False), (3, False, True)):
        more_inputs, more_beats = burst(rng, carrier, extreme, erased)
        inputs += more_inputs
        beats += more_beats
        if carrier == 1:
            inputs.append((1, 1, 1, 1, 2, 0, (0, 0)))
            beats.append((1, 1, 2, 0, 0))
    CASES.mkdir(parents=True, exist_ok=True)
    with open(CASES / "inputs.hex", "w") as handle:
        handle.write(NOTE + "\n")
        handle.writelines("%010x\n" % pack_input(row) for row in inputs)
    with open(CASES / "beats.hex", "w") as handle:
        handle.write(NOTE + "\n")
        handle.writelines("%08x\n" % pack_beat(row) for row in beats)
    with open(CASES / "counts.hex", "w") as handle:
        handle.write(NOTE + "\n")
        handle.write("%04x\n%04x\n" % (len(inputs), len(beats)))


if __name__ == "__main__":
    main()
