#!/usr/bin/env python3

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.weser_model import (CE, UED, UEC, CORRECTED, UNCORR_CORR, UNCORR_ENGINE, FRAMING,
                               OVERRUN, NO_TIMING, READER_ENGINE, READER_CORRELATOR,
                               READER_WRITER, READER_SEQUENCER, QUEUE_DEPTH, RECORDS, Slice,
                               _empty_record)

OUTPUT = ROOT / "tests" / "cases" / "unit_err_bank" / "vectors.hex"
FF_TAPS = 3

FIELDS = (
    ("repeat", 16), ("ev_valid", 6), ("ev_class", 12), ("ev_addr", 54), ("ev_syndrome", 42),
    ("ev_reader", 6), ("wr_valid", 1), ("wr_carrier", 3), ("seq_valid", 1), ("seq_code", 8),
    ("seq_carrier", 3), ("drain_start", 1), ("tlast_seen", 1), ("frame_end", 1),
    ("burst_erased", 1), ("status_in", 14), ("access", 1), ("write", 1), ("addr", 12),
    ("wdata", 32), ("strb", 4), ("check_read", 1), ("expect_rdata", 32), ("check_irq", 1),
    ("expect_irq", 1),
)
WIDTH = sum(width for _, width in FIELDS)
DIGITS = (WIDTH + 3) // 4


class Bench:
    """The model's bank and queue stepped one clock at a time, with the general registers."""

    def __init__(self):
        self.slice = Slice(FF_TAPS)
        self.cycle = 0
        self.erased = 0
        self.drain_count = 0
        self.drain_max = 0
        self.status_in = 0
        self.stamps = [0] * RECORDS
        self.irq_before = 0
        self.lines = []

    # register view

    def read(self, addr):
        s = self.slice
        word = addr >> 2
        if word == 0x000:
            return 0x57520001
        if word == 0x001:
            return (RECORDS << 4) | FF_TAPS
        if word == 0x002:
            active = self.status_in & 3
            taps = (self.status_in >> 2) & 0x3F
            timing = (self.status_in >> 8) & 0x3F
            return active | (taps << 8) | (timing << 16)
        if word == 0x003:
            return s.frames & 0xFFFFFFFF
        if word == 0x004:
            return self.erased
        if word == 0x005:
            return self.drain_max
        if word == 0x006:
            return s.lost
        if word == 0x040:
            return 0x57520001
        if word in (0x041, 0x043, 0x045):
            return 0
        if word == 0x042:
            return 0x0104
        if word == 0x044:
            return sum(r["valid"] << i for i, r in enumerate(s.bank))
        index = (addr >> 6) - 5
        if not 0 <= index < RECORDS:
            return 0
        r = s.bank[index]
        offset = (addr >> 2) & 0xF
        if offset == 0x0:
            return s.control[index] & 0xF
        if offset == 0x2:
            return (r["valid"] | r["ce"] << 1 | r["ued"] << 2 | r["uec"] << 3 | r["mo"] << 4
                    | r["code"] << 8 | r["cec"] << 16)
        if offset == 0x4:
            return r["addr"] | r["buffer"] << 9
        if offset == 0x6:
            return r["carrier"] | r["reader"] << 4 | r["syndrome"] << 8 | r["frame"] << 16
        if offset == 0xA:
            return self.stamps[index] & 0xFFFFFFFF
        if offset == 0xB:
            return self.stamps[index] >> 32
        return 0

    def irq_now(self):
        s = self.slice
        level = 0
        for i, r in enumerate(s.bank):
            cls = 3 if r["uec"] else 2 if r["ued"] else 1 if r["ce"] else 0
            if r["valid"] and (s.control[i] >> cls) & 1:
                level = 1
        return level

    # one clock

    def step(self, buffers=(), writer=None, sequencer=None, access=None, drain_start=0,
             tlast_seen=0, frame_end=0, burst_erased=0, repeat=1, check_irq=True):
        """buffers: list of (buffer, class, addr, syndrome, reader); access: (write, addr, wdata, strb)."""
        fields = dict.fromkeys((name for name, _ in FIELDS), 0)
        fields["repeat"] = repeat
        for buffer, cls, addr, syndrome, reader in buffers:
            fields["ev_valid"] |= 1 << buffer
            fields["ev_class"] |= cls << (2 * buffer)
            fields["ev_addr"] |= addr << (9 * buffer)
            fields["ev_syndrome"] |= syndrome << (7 * buffer)
            fields["ev_reader"] |= reader << buffer
        if writer is not None:
            fields["wr_valid"] = 1
            fields["wr_carrier"] = writer
        if sequencer is not None:
            fields["seq_valid"] = 1
            fields["seq_code"], fields["seq_carrier"] = sequencer
        fields["drain_start"] = drain_start
        fields["tlast_seen"] = tlast_seen
        fields["frame_end"] = frame_end
        fields["burst_erased"] = burst_erased
        fields["status_in"] = self.status_in
        if access is not None:
            write, addr, wdata, strb = access
            fields.update(access=1, write=write, addr=addr, wdata=wdata, strb=strb)
            if not write:
                fields["check_read"] = 1
                fields["expect_rdata"] = self.read(addr)
        if check_irq and repeat == 1:
            fields["check_irq"] = 1
            fields["expect_irq"] = self.irq_before
        self.lines.append(fields)

        for _ in range(repeat):
            self._clock(fields, access, buffers, writer, sequencer)

    def _clock(self, fields, access, buffers, writer, sequencer):
        s = self.slice
        irq_next = self.irq_now()

        # the bank logs only in a cycle without a register access
        if access is None and s.queue:
            before = list(s.bank)
            s._log(s.queue.pop(0))
            for i in range(RECORDS):
                if s.bank[i] is not before[i]:
                    self.stamps[i] = self.cycle

        if access is not None:
            write, addr, wdata, strb = access
            word = addr >> 2
            if write:
                index = (addr >> 6) - 5
                offset = word & 0xF
                if 0 <= index < RECORDS and strb & 1:
                    if offset == 0x0:
                        s.control[index] = wdata & 0xF
                    if offset == 0x2 and wdata & 1:
                        s.bank[index] = _empty_record()
                        self.stamps[index] = 0
                if strb and word == 0x006:
                    s.lost = 0

        # events enter the queue in source order
        events = []
        for buffer, cls, addr, syndrome, reader in sorted(buffers):
            code = {CE: CORRECTED, UED: UNCORR_CORR, UEC: UNCORR_ENGINE}[cls]
            events.append({"cls": cls, "code": code, "buffer": buffer, "addr": addr,
                           "carrier": 0, "reader": reader, "syndrome": syndrome})
        if writer is not None:
            events.append({"cls": UED, "code": OVERRUN, "buffer": 0, "addr": 0,
                           "carrier": writer, "reader": READER_WRITER, "syndrome": 0})
        if sequencer is not None:
            events.append({"cls": UED, "code": sequencer[0], "buffer": 0, "addr": 0,
                           "carrier": sequencer[1], "reader": READER_SEQUENCER, "syndrome": 0})
        for event in events:
            if len(s.queue) < QUEUE_DEPTH:
                s.queue.append(event)
            else:
                s._lose()

        # general registers
        clear_max = (access is not None and access[0] and access[3] != 0
                     and access[1] >> 2 == 0x005)
        if fields["frame_end"] and (clear_max or self.drain_count > self.drain_max):
            self.drain_max = self.drain_count
        elif clear_max:
            self.drain_max = 0
        if fields["tlast_seen"]:
            self.drain_count = 0
        elif self.drain_count != 0xFFFFFFFF:
            self.drain_count += 1
        if fields["drain_start"]:
            s.frames = (s.frames + 1) & 0xFFFFFFFF
        if fields["burst_erased"]:
            self.erased = (self.erased + 1) & 0xFFFFFFFF

        self.irq_before = irq_next
        self.cycle += 1

    # common steps

    def idle(self, cycles=1):
        for _ in range(cycles):
            self.step()

    def read_reg(self, addr):
        self.step(access=(0, addr, 0, 0))

    def write_reg(self, addr, data, strb=0xF):
        self.step(access=(1, addr, data, strb))

    def dump_records(self):
        for addr in (0x100, 0x104, 0x108, 0x10C, 0x110, 0x114):
            self.read_reg(addr)
        for index in range(RECORDS):
            base = 0x140 + 64 * index
            for offset in range(0, 0x30, 4):
                self.read_reg(base + offset)
        for addr in (0x00C, 0x010, 0x014, 0x018):
            self.read_reg(addr)

    def save(self, path):
        path.parent.mkdir(parents=True, exist_ok=True)
        with open(path, "w") as handle:
            handle.write("// generated by tests/unit/err_bank/gen_vectors.py from the reference "
                         "model and committed with it\n")
            for fields in self.lines:
                value = 0
                for name, width in FIELDS:
                    value = (value << width) | (fields[name] & ((1 << width) - 1))
                handle.write(f"{value:0{DIGITS}x}\n")


def word_event(buffer, cls, addr, syndrome=0x45, reader=None):
    if reader is None:
        reader = READER_ENGINE if cls == UEC else READER_CORRELATOR if cls == UED else 0
    return (buffer, cls, addr, syndrome, reader)


def main():
    rng = random.Random(7)
    b = Bench()
    b.status_in = 0b10_1100_0101_1011
    b.idle(3)

    # reset values, unmapped addresses
    for addr in (0x000, 0x004, 0x008, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x0FC, 0x118, 0x13C,
                 0x170, 0x174, 0x240, 0x7FC, 0xFFC):
        b.read_reg(addr)
    b.dump_records()
    b.write_reg(0x000, 0xFFFFFFFF)
    b.write_reg(0x170, 0xFFFFFFFF)
    b.read_reg(0x000)

    # frame counter and a first drain figure
    b.step(drain_start=1)
    b.step(tlast_seen=1)
    b.idle(37)
    b.step(frame_end=1, burst_erased=1)
    b.idle(2)

    # a corrected word, merged three more times
    b.step(buffers=[word_event(2, CE, 0x105, 0x1B, READER_CORRELATOR)])
    b.idle(2)
    for _ in range(3):
        b.step(buffers=[word_event(2, CE, 0x105, 0x1B, READER_ENGINE)])
    b.idle(3)

    # a deferred word raised to critical by the engine
    b.step(buffers=[word_event(3, UED, 0x044, 0x4A)])
    b.idle(2)
    b.step(buffers=[word_event(3, UEC, 0x044, 0x4A)])
    b.idle(2)
    b.step(buffers=[word_event(3, CE, 0x044, 0x03)])
    b.idle(2)

    # carrier events: overrun and framing of one carrier are kept apart, a repeat merges
    b.step(writer=4, drain_start=1)
    b.step(sequencer=(FRAMING, 4))
    b.step(sequencer=(FRAMING, 4))
    b.idle(4)
    b.dump_records()

    # bank full: a CE is lost, a UEC replaces the CE record, the next UEC the first UED
    b.step(buffers=[word_event(0, CE, 0x010)])
    b.step(buffers=[word_event(5, UEC, 0x1FF, 0x7F)])
    b.step(buffers=[word_event(4, UEC, 0x0AA, 0x55)])
    b.step(sequencer=(NO_TIMING, 1))
    b.idle(5)
    b.dump_records()

    # irq follows the control bits
    for index in range(RECORDS):
        b.write_reg(0x140 + 64 * index, 0x1)
    b.idle(3)
    b.write_reg(0x140, 0x9)
    b.idle(3)
    b.write_reg(0x140, 0x1)
    b.write_reg(0x180 + 64, 0x5)
    b.idle(3)

    # clear one record, keep another by a zero write, a cleared bit without strobe
    b.write_reg(0x148, 0x1)
    b.write_reg(0x188, 0xFFFFFFFE)
    b.write_reg(0x1C8, 0x1, strb=0x2)
    b.idle(2)
    b.dump_records()

    # a record whose logging is off takes no event and is not replaced
    for index in range(RECORDS):
        b.write_reg(0x148 + 64 * index, 0x1)
    for index in range(RECORDS):
        b.write_reg(0x140 + 64 * index, 0xF)
    b.write_reg(0x140 + 64, 0xE)
    b.idle(2)
    b.step(buffers=[word_event(1, CE, 0x020), word_event(3, UED, 0x021)])
    b.step(writer=2)
    b.idle(4)
    b.write_reg(0x140 + 64, 0xF)
    b.step(sequencer=(NO_TIMING, 1))
    b.idle(3)
    b.write_reg(0x140, 0xE)
    b.write_reg(0x140 + 64, 0xE)
    b.step(buffers=[word_event(1, CE, 0x020)])
    b.step(buffers=[word_event(1, UEC, 0x030)])
    b.step(buffers=[word_event(0, UEC, 0x031)])
    b.idle(4)
    b.dump_records()

    # eight events in one cycle: buffers in index order, then writer, then sequencer
    for index in range(RECORDS):
        b.write_reg(0x148 + 64 * index, 0x1)
        b.write_reg(0x140 + 64 * index, 0xD)
    b.write_reg(0x018, 0x0, strb=0x0)
    b.read_reg(0x018)
    b.write_reg(0x018, 0x0)
    b.idle(2)
    b.step(buffers=[word_event(n, UED, 0x100 + n, n) for n in range(6)], writer=3,
           sequencer=(NO_TIMING, 5), drain_start=1)
    b.step(buffers=[word_event(5, UEC, 0x0F0)])
    b.step(buffers=[word_event(4, UEC, 0x0F1), word_event(2, UEC, 0x0F2)])
    b.idle(6)
    b.dump_records()

    # a register access delays logging, so a read shows the bank before the event and a clear
    # comes before it
    for index in range(RECORDS):
        b.write_reg(0x148 + 64 * index, 0x1)
    b.idle(2)
    b.step(buffers=[word_event(0, CE, 0x001)])
    b.read_reg(0x148)
    b.read_reg(0x110)
    b.read_reg(0x148)
    b.idle(2)
    b.step(buffers=[word_event(0, CE, 0x001)])
    b.write_reg(0x148, 0x1)
    b.read_reg(0x148)
    b.idle(2)
    b.read_reg(0x148)

    # a clear of LOST in a cycle that loses an event counts that event
    for _ in range(2):
        b.step(buffers=[word_event(n, CE, 0x1E0 + n) for n in range(6)])
    b.step(buffers=[word_event(n, CE, 0x1E8 + n) for n in range(6)], access=(1, 0x018, 0, 0x1))
    b.read_reg(0x018)
    b.idle(6)

    # DRAIN_MAX: a larger drain, a smaller one, a clear as a drain ends, a plain clear
    b.step(tlast_seen=1)
    b.idle(120)
    b.step(frame_end=1)
    b.step(tlast_seen=1)
    b.idle(20)
    b.step(frame_end=1)
    b.read_reg(0x014)
    b.step(tlast_seen=1)
    b.idle(10)
    b.step(frame_end=1, access=(1, 0x014, 0, 0x8))
    b.read_reg(0x014)
    b.write_reg(0x014, 0x0)
    b.read_reg(0x014)

    # random traffic with register reads in between
    for _ in range(400):
        buffers = []
        for buffer in range(6):
            if rng.random() < 0.08:
                buffers.append(word_event(buffer, rng.choice((CE, CE, UED, UEC)),
                                          rng.randrange(4) * 0x41, rng.randrange(128)))
        writer = rng.randrange(6) if rng.random() < 0.03 else None
        sequencer = (rng.choice((FRAMING, NO_TIMING)), rng.randrange(6)) if rng.random() < 0.03 else None
        access = None
        choice = rng.random()
        if choice < 0.15:
            access = (0, rng.choice((0x110, 0x018, 0x148, 0x188, 0x1C8, 0x208, 0x158)), 0, 0)
        elif choice < 0.20:
            access = (1, 0x148 + 64 * rng.randrange(4), 1, 0xF)
        elif choice < 0.22:
            access = (1, 0x140 + 64 * rng.randrange(4), rng.choice((0xD, 0xF, 0x3, 0xC)), 0x1)
        b.step(buffers=buffers, writer=writer, sequencer=sequencer, access=access,
               drain_start=int(rng.random() < 0.02))
    b.idle(6)
    b.dump_records()

    # the corrected-error count saturates
    for index in range(RECORDS):
        b.write_reg(0x148 + 64 * index, 0x1)
    b.idle(2)
    b.step(buffers=[word_event(4, CE, 0x0C4)], repeat=40000, check_irq=False)
    b.step(buffers=[word_event(4, CE, 0x0C4)], repeat=26000, check_irq=False)
    b.idle(6)
    b.read_reg(0x148)

    # LOST saturates
    for index in range(RECORDS):
        b.write_reg(0x140 + 64 * index, 0xD)
    flood = [word_event(n, CE, 0x0C0 + n) for n in range(6)]
    b.step(buffers=flood, writer=0, sequencer=(FRAMING, 0), repeat=8200, check_irq=False)
    b.idle(6)
    b.read_reg(0x018)
    b.write_reg(0x018, 0x0, strb=0x4)
    b.read_reg(0x018)
    b.idle(2)

    b.save(OUTPUT)
    print(f"{len(b.lines)} vectors, {b.cycle} cycles, {DIGITS} hex digits each, written to {OUTPUT}")


if __name__ == "__main__":
    main()
