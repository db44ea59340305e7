#!/usr/bin/env python3
"""Cycle-by-cycle stimulus and expected outputs for the slot_wr testbench.

The filter's result beats are built from sample streams with the filter's count and sync
rules, and only the beats near the writer's decisions are kept. The writer's outputs are predicted cycle by cycle from the rules of the specification
(sections Slot buffers and Framing and the drain trigger), and the framing result of every
drain is checked against the model's own stream flags before it is written out.
"""

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.weser_model import Slice, pack_word, secded_encode  # noqa: E402

OUT = ROOT / "tests" / "cases" / "unit_slot_wr" / "script.txt"
NOTE = "// made by tests/unit/slot_wr/gen_vectors.py from model/weser_model.py, do not edit"

LONG_TIMEOUT = 16383
SHORT_TIMEOUT = 4095


class Filter:
    """Sample counts and sync flags of the filter, giving the result beat of each sample."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.synced = [False] * 12
        self.count = [0] * 12

    def beat(self, stream, last, rng):
        y = (rng.randrange(-512, 512), rng.randrange(-512, 512))
        if not self.synced[stream]:
            if last:
                self.synced[stream] = True
                self.count[stream] = 0
            return dict(stream=stream, index=0, last=int(last), synced=0, has_y=0, y=y)
        n = self.count[stream]
        self.count[stream] = 0 if last else min(n + 1, 511)
        return dict(stream=stream, index=n, last=int(last), synced=1,
                    has_y=int(16 <= n <= 509), y=y)


class Writer:
    """The writer's registers, advanced one clock at a time."""

    def __init__(self):
        self.even = [(0, 0)] * 12
        self.reset()

    def reset(self):
        self.pend = None
        self.wr_soon = 0
        self.write = None
        self.delivered = [0] * 12
        self.good = [0] * 12
        self.late = [0] * 12
        self.window = [0] * 12
        self.long = 0
        self.short = 0
        self.drain_start = 0
        self.framing = 0
        self.pending = [0] * 6
        self.erase = [0] * 6
        self.event = None

    def outputs(self):
        window = sum((self.window[2 * c] & self.window[2 * c + 1]) << c for c in range(6))
        erase = sum(bit << c for c, bit in enumerate(self.erase))
        return dict(write=self.write, soon=self.wr_soon, start=self.drain_start,
                    framing=self.framing, window=window, erase=erase, event=self.event)

    def clock(self, beat, corr_idle, drain_active, burst_done):
        """Advance one clock; returns whether the drain starts at this edge."""
        write = beat is not None and beat["has_y"] and beat["index"] & 1
        trigger = (all(self.delivered) or self.long == LONG_TIMEOUT
                   or self.short == SHORT_TIMEOUT)
        start = (trigger and beat is None and self.pend is None and self.write is None
                 and corr_idle and not drain_active)

        # write path
        next_write = None
        if self.pend is not None:
            stream, address, data, window = self.pend
            next_write = (self.wr_soon, address, secded_encode(data))
        next_pend = None
        next_soon = 0
        if write:
            stream = beat["stream"]
            carrier = stream >> 1
            buffer = 2 * (carrier >> 1) + (stream & 1)
            symbol = (beat["index"] >> 1) - 4
            data = pack_word(self.even[stream], beat["y"])
            next_pend = (stream, 256 * (carrier & 1) + symbol, data, symbol == 137)
            next_soon = 1 << buffer
        if beat is not None and beat["has_y"] and not beat["index"] & 1:
            self.even[beat["stream"]] = beat["y"]

        # overrun
        kept = [self.erase[c] and not burst_done[c] for c in range(6)]
        next_erase = list(kept)
        next_event = None
        if write:
            stream = beat["stream"]
            carrier = stream >> 1
            if (self.pending[carrier] and not burst_done[carrier]) or self.delivered[stream]:
                next_erase[carrier] = True
                if not kept[carrier]:
                    next_event = carrier
        next_pending = [1] * 6 if start else [p and not d for p, d in zip(self.pending, burst_done)]

        # windows
        next_window = list(self.window)
        if self.pend is not None and self.pend[3]:
            next_window[self.pend[0]] = 1
        if beat is not None and beat["last"]:
            next_window[beat["stream"]] = 0

        # stream flags and the trigger counters
        count = sum(self.delivered)
        next_long = 0 if start or count == 0 else min(self.long + 1, LONG_TIMEOUT)
        next_short = 0 if start or count < 8 else min(self.short + 1, SHORT_TIMEOUT)
        framing = self.framing
        if start:
            framing = sum((not (self.delivered[2 * c] and self.good[2 * c]
                                and self.delivered[2 * c + 1] and self.good[2 * c + 1])) << c
                          for c in range(6))
            self.late = [late or not delivered for late, delivered in zip(self.late, self.delivered)]
            self.delivered = [0] * 12
        elif beat is not None and beat["last"]:
            stream = beat["stream"]
            if not beat["synced"] or self.late[stream]:
                self.late[stream] = 0
            else:
                self.delivered[stream] = 1
                self.good[stream] = int(beat["index"] == 509)

        self.write = next_write
        self.pend = next_pend
        self.wr_soon = next_soon
        self.erase = [int(bit) for bit in next_erase]
        self.event = next_event
        self.pending = next_pending
        self.window = next_window
        self.long = next_long
        self.short = next_short
        self.drain_start = int(start)
        self.framing = framing
        return start


class Script:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.filter = Filter()
        self.writer = Writer()
        self.model = Slice()
        self.model.skip_correlation = set(range(6))
        self.cycle = 0
        self.lines = []
        self.corr_idle = 1
        self.drain_active = 0
        self.burst_done = [0] * 6
        self.done_plan = {}
        self.drains = []
        self.taken = 0
        self.last_outputs = None

    def step(self, beat=None):
        """One clock with an optional beat; the outputs of the next cycle are checked."""
        burst_done = [0] * 6
        for carrier in self.done_plan.pop(self.cycle, []):
            burst_done[carrier] = 1
        if any(burst_done):
            self.lines.append(f"{self.cycle} D {sum(b << c for c, b in enumerate(burst_done)):x}")
        if beat is not None:
            self.lines.append(f"{self.cycle} B {beat['stream']:x} {beat['index']:x} "
                              f"{beat['last']} {beat['synced']} {beat['has_y']} "
                              f"{beat['y'][0] & 0x3FF:x} {beat['y'][1] & 0x3FF:x}")
        if self.writer.clock(beat, self.corr_idle, self.drain_active, burst_done):
            self.drain()
        self.cycle += 1
        outputs = self.writer.outputs()
        self.expect(outputs)

    def expect(self, outputs):
        if outputs["write"] is not None:
            soon, address, word = outputs["write"]
            self.lines.append(f"{self.cycle} W {soon:x} {address:x} {word:012x}")
        if outputs["start"]:
            self.lines.append(f"{self.cycle} S {outputs['framing']:x}")
        if outputs["event"] is not None:
            self.lines.append(f"{self.cycle} O {outputs['event']:x}")
        levels = (outputs["window"], outputs["erase"])
        if self.last_outputs != levels:
            self.lines.append(f"{self.cycle} L {levels[0]:x} {levels[1]:x}")
            self.last_outputs = levels

    def drain(self):
        expected = [not all(self.model.streams[2 * c + b].delivered
                            and self.model.streams[2 * c + b].good for b in range(2))
                    for c in range(6)]
        got = [bool((self.writer.framing >> c) & 1) for c in range(6)]
        if expected != got:
            raise SystemExit(f"cycle {self.cycle}: framing {got}, model {expected}")
        self.model.timing_valid = [True] * 6
        self.model.drain()
        self.drains.append((self.cycle, self.writer.framing))

    def control(self, corr_idle=None, drain_active=None):
        if corr_idle is not None:
            self.corr_idle = corr_idle
        if drain_active is not None:
            self.drain_active = drain_active
        self.lines.append(f"{self.cycle} C {self.corr_idle} {self.drain_active}")

    def idle(self, cycles):
        for _ in range(cycles):
            self.step()

    def sample(self, stream, last=False, gap=3):
        """One input sample; the writer sees only the samples near its decisions."""
        beat = self.filter.beat(stream, last, self.rng)
        self.model.push(stream, 0, 0, last)
        if beat["index"] < 24 or 270 <= beat["index"] <= 290 or beat["index"] >= 500 or last:
            self.step(beat)
            self.idle(gap - 1)

    def reset(self):
        self.lines.append(f"{self.cycle} R")
        self.filter.reset()
        self.writer.reset()
        self.model.reset()
        self.model.skip_correlation = set(range(6))
        self.last_outputs = None
        self.idle(3)

    def send(self, plan):
        """Samples of several streams, one of each in turn; plan maps a stream to its tlast flags."""
        plan = {stream: list(flags) for stream, flags in plan.items()}
        while any(plan.values()):
            for stream in range(12):
                if plan.get(stream):
                    self.sample(stream, last=plan[stream].pop(0))

    def frame(self, lengths=None, streams=range(12)):
        lengths = lengths or [510] * 12
        self.send({stream: frame_flags(lengths[stream]) for stream in streams})

    def wait_drain(self, limit=40000):
        """Run until the next drain that no earlier call has taken."""
        for _ in range(limit):
            if len(self.drains) > self.taken:
                self.taken += 1
                return
            self.step()
        raise SystemExit(f"cycle {self.cycle}: no drain")

    def run_drain(self, done_after=30, spacing=20, late=()):
        """Play the engine: drain_active from the cycle after drain_start until carrier 5."""
        self.idle(1)
        self.control(drain_active=1)
        for carrier in range(6):
            if carrier not in late:
                self.done_plan.setdefault(self.cycle + done_after + spacing * carrier,
                                          []).append(carrier)
        if not late:
            self.idle(done_after + spacing * 6)
            self.control(drain_active=0)


def frame_flags(length, last=True):
    return [False] * (length - 1) + [last]


def main():
    script = Script(3)

    script.reset()
    script.send({stream: frame_flags(3) for stream in range(12)})

    # good frame, drain when all twelve have delivered
    script.frame()
    script.wait_drain()
    script.run_drain()

    # early tlast on stream 3, and the correlator holds the drain for a while
    lengths = [510] * 12
    lengths[3] = 508
    script.control(corr_idle=0)
    script.frame(lengths)
    script.idle(100)
    script.control(corr_idle=1)
    script.wait_drain()
    script.run_drain()

    # late tlast on stream 5 after the short time-out, which closes its old frame only
    plan = {stream: frame_flags(510) for stream in range(12)}
    plan[5] = frame_flags(510, last=False)
    script.send(plan)
    script.wait_drain()
    script.run_drain()
    script.send({5: [False, True]})
    script.frame()
    script.wait_drain()
    script.run_drain()

    # fewer than eight streams deliver: long time-out, then the late ones close their frame
    held = (0, 2, 4, 6, 8, 9, 10)
    script.send({stream: frame_flags(510, last=stream not in held) for stream in range(12)})
    script.wait_drain()
    script.run_drain()
    script.send({stream: [True] for stream in held})
    script.frame()
    script.wait_drain()
    script.run_drain()

    # stream 7 misses its tlast: the time-out drains, and its next tlast only clears late
    script.send({stream: frame_flags(510, last=stream != 7) for stream in range(12)})
    script.wait_drain()
    script.run_drain()
    script.frame()
    script.wait_drain()
    script.run_drain()

    # core reset in mid-frame, then every stream syncs on its first tlast
    script.send({stream: frame_flags(200, last=False) for stream in range(12)})
    script.reset()
    script.send({stream: frame_flags(5) for stream in range(12)})
    script.frame()
    script.wait_drain()

    # the drain of carriers 3 to 5 is still running when the next frame writes
    script.run_drain(late=(3, 4, 5))
    script.send({stream: frame_flags(40, last=False) for stream in range(12)})
    for carrier, delay in ((3, 10), (4, 200), (5, 400)):
        script.done_plan.setdefault(script.cycle + delay, []).append(carrier)
    script.idle(420)
    script.control(drain_active=0)
    script.send({stream: frame_flags(470) for stream in range(12)})
    script.wait_drain()
    script.run_drain()

    # carrier 0 runs 40 samples ahead and writes its next frame before the drain starts
    script.send({0: frame_flags(40, last=False), 1: frame_flags(40, last=False)})
    plan = {stream: frame_flags(510) for stream in range(2, 12)}
    plan[0] = frame_flags(470) + frame_flags(40, last=False)
    plan[1] = frame_flags(470) + frame_flags(40, last=False)
    script.send(plan)
    script.wait_drain()
    script.run_drain()
    plan = {stream: frame_flags(510) for stream in range(2, 12)}
    plan[0] = frame_flags(470)
    plan[1] = frame_flags(470)
    script.send(plan)
    script.wait_drain()
    script.run_drain()
    script.idle(50)

    lines = [NOTE] + script.lines + [f"{script.cycle} END"]
    OUT.parent.mkdir(parents=True, exist_ok=True)
    OUT.write_text("\n".join(lines) + "\n")
    print(f"{script.cycle} cycles, {len(script.drains)} drains: "
          + ", ".join(f"{cycle}:{framing:02x}" for cycle, framing in script.drains))


if __name__ == "__main__":
    main()
