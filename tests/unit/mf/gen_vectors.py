#!/usr/bin/env python3
"""Input beats and expected filter results for the mf testbench."""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.weser_model import MF_TAPS, mf_output  # noqa: E402

OUT = ROOT / "tests" / "cases" / "unit_mf"
NOTE = "// made by tests/unit/mf/gen_vectors.py from model/weser_model.py, do not edit"


class Streams:
    def __init__(self):
        self.synced = [False] * 12
        self.count = [0] * 12
        self.frame = [[] for _ in range(12)]
        self.pending = [[] for _ in range(12)]
        self.inputs = []
        self.beats = []

    def push(self, carrier, branch, i, q, last, gap):
        tuser = (branch << 3) | carrier
        tdata = ((q & 0xFFF) << 16) | (i & 0xFFF)
        self.inputs.append((gap, tdata, tuser, int(last)))
        if carrier > 5:
            return
        stream = 2 * carrier + branch
        if not self.synced[stream]:
            self.beats.append([stream, 0, int(last), 0, 0, 0, 0])
            if last:
                self.synced[stream] = True
                self.count[stream] = 0
                self.frame[stream] = []
            return
        n = self.count[stream]
        self.count[stream] = min(n + 1, 511)
        if n <= 509:
            self.frame[stream].append((i, q))
        beat = [stream, n, int(last), 1, int(16 <= n <= 509), 0, 0]
        self.beats.append(beat)
        self.pending[stream].append((n, beat))
        if last:
            self.close(stream)

    def close(self, stream):
        ys = mf_output(self.frame[stream])
        for n, beat in self.pending[stream]:
            if beat[4]:
                beat[5], beat[6] = ys[n]
        self.pending[stream] = []
        self.frame[stream] = []
        self.count[stream] = 0

    def finish(self):
        for stream in range(12):
            if self.pending[stream]:
                self.close(stream)


def full_scale(rng, n):
    """Samples that drive the filter output towards both rails."""
    kind = rng.randrange(4)
    if kind == 0:
        return 2047, -2048
    if kind == 1:
        sign = 1 if MF_TAPS[n % 17] >= 0 else -1
        return (2047 if sign > 0 else -2048), (-2048 if sign > 0 else 2047)
    if kind == 2:
        return rng.choice((2047, -2048)), rng.choice((2047, -2048))
    return rng.randrange(-2048, 2048), rng.randrange(-2048, 2048)


def frame(streams, rng, lengths, sample, gap, stray):
    order = [(c, b) for c in range(6) for b in range(2)]
    longest = max(lengths.values())
    for n in range(longest):
        rng.shuffle(order)
        for carrier, branch in order:
            length = lengths[(carrier, branch)]
            if n < length:
                i, q = sample(rng, n)
                streams.push(carrier, branch, i, q, n == length - 1, gap(rng))
            if stray and rng.random() < 0.01:
                streams.push(rng.choice((6, 7)), rng.randrange(2), rng.randrange(-2048, 2048),
                             rng.randrange(-2048, 2048), rng.random() < 0.5, gap(rng))


def main():
    rng = random.Random(11)
    streams = Streams()
    uniform = lambda r, n: (r.randrange(-2048, 2048), r.randrange(-2048, 2048))  # noqa: E731
    no_gap = lambda r: 0  # noqa: E731
    random_gap = lambda r: r.choice((0, 0, 1, 3, 7, 20))  # noqa: E731
    base = {(c, b): 510 for c in range(6) for b in range(2)}

    # samples before each stream's first tlast are dropped
    frame(streams, rng, {key: rng.randrange(1, 40) for key in base}, uniform, no_gap, True)
    frame(streams, rng, base, uniform, no_gap, False)
    frame(streams, rng, base, full_scale, random_gap, True)
    odd_lengths = dict(base)
    odd_lengths[(1, 1)] = 508
    odd_lengths[(2, 1)] = 515
    odd_lengths[(4, 0)] = 20
    frame(streams, rng, odd_lengths, uniform, random_gap, True)
    frame(streams, rng, {key: 40 for key in base}, full_scale, no_gap, False)
    streams.finish()

    OUT.mkdir(parents=True, exist_ok=True)
    with open(OUT / "inputs.txt", "w") as file:
        file.write(NOTE + "\n")
        for gap, tdata, tuser, last in streams.inputs:
            file.write(f"{gap:x} {tdata:08x} {tuser:x} {last:x}\n")
    with open(OUT / "beats.txt", "w") as file:
        file.write(NOTE + "\n")
        for stream, n, last, synced, has_y, y_i, y_q in streams.beats:
            file.write(f"{stream:x} {n:x} {last:x} {synced:x} {has_y:x} "
                       f"{y_i & 0x3FF:03x} {y_q & 0x3FF:03x}\n")
        # the testbench resets the filter and sends one sample of stream 0
        file.write("0 0 0 0 0 000 000\n")


if __name__ == "__main__":
    main()
