#!/usr/bin/env python3
"""Buffer words for the slot_port testbench: encoded words, bit flips and their decode."""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.weser_model import pack_word, secded_decode, secded_encode  # noqa: E402

OUT = ROOT / "tests" / "cases" / "unit_slot_port" / "words.txt"
NOTE = "// made by tests/unit/slot_port/gen_vectors.py from model/weser_model.py, do not edit"
STATUS = {"clean": 0, "corrected": 1, "uncorrectable": 2}


def random_sample(rng):
    return rng.randrange(-512, 512), rng.randrange(-512, 512)


def main():
    rng = random.Random(7)
    flips = [0] * 40
    flips += [1 << bit for bit in range(47) for _ in range(3)]
    pairs = set()
    while len(pairs) < 150:
        pair = tuple(sorted(rng.sample(range(47), 2)))
        pairs.add(pair)
    flips += [(1 << a) | (1 << b) for a, b in sorted(pairs)]
    flips += [1 << bit for bit in range(47, 64, 4)]
    flips += [(1 << 50) | (1 << rng.randrange(47)) for _ in range(6)]
    rng.shuffle(flips)

    slots = [(stream, symbol) for stream in (1, 3) for symbol in range(4, 251)]
    rng.shuffle(slots)
    lines = [NOTE]
    for flip, (stream, symbol) in zip(flips, slots):
        y_even = random_sample(rng)
        y_odd = random_sample(rng)
        if rng.random() < 0.05:
            y_even, y_odd = (-512, -512), (511, 511)
        data = pack_word(y_even, y_odd)
        word = secded_encode(data)
        decoded, status, syndrome = secded_decode(word ^ flip)
        fields = [stream, symbol, y_even[0] & 0x3FF, y_even[1] & 0x3FF, y_odd[0] & 0x3FF,
                  y_odd[1] & 0x3FF]
        lines.append(" ".join(f"{v:x}" for v in fields)
                     + f" {flip:016x} {word:012x} {decoded:010x} {STATUS[status]} {syndrome:02x}")
    OUT.parent.mkdir(parents=True, exist_ok=True)
    OUT.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
