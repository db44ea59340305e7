#!/usr/bin/env python3
"""Vectors for the engine testbench (tests/unit/eq/eq_tb.sv), made with the reference model.

Two frames of six carriers go through the model's slice. The first drain starts from a random
state memory with no valid taps and covers timing offsets of +1, +5 and -7 half symbols, a
framing error, an uncorrectable word read by the engine and a carrier without timing. The
second drain starts from the taps written back by the first and covers an overrun before the
drain, an overrun during the passes and an uncorrectable correlator read.
"""

import math
import os
import sys
from pathlib import Path

os.environ.setdefault("OPENBLAS_NUM_THREADS", "4")
os.environ.setdefault("OMP_NUM_THREADS", "4")

import numpy as np  # noqa: E402

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.weser_model import (CODE_POINT, MIDAMBLE_CODE, Slice, engine_carrier,  # noqa: E402
                               load_state, secded_decode, unpack_timing)

CASES = ROOT / "tests" / "cases" / "unit_eq"
NOTE = "// made by tests/unit/eq/gen_vectors.py from model/weser_model.py, do not edit"

TRAINING_BITS = "1101000011101001110100"
PHASE_STEP = {0: 1, 1: 3, 2: -1, 3: -3}
FRAMING, NO_TIMING = 0x10, 0x12

# per frame: timing offset of each carrier in half symbols
TIMINGS = ((1, 5, -7, 0, 0, 0), (1, 5, -7, 3, -2, 4))


def rrc(t, beta=0.35):
    t = np.asarray(t, float)
    value = np.empty_like(t)
    centre = np.isclose(t, 0)
    edge = np.isclose(np.abs(t), 1 / (4 * beta))
    other = ~(centre | edge)
    s = t[other]
    value[other] = ((np.sin(np.pi * s * (1 - beta)) + 4 * beta * s * np.cos(np.pi * s * (1 + beta)))
                    / (np.pi * s * (1 - (4 * beta * s) ** 2)))
    value[centre] = 1 - beta + 4 * beta / math.pi
    value[edge] = beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                         + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    return np.where(np.abs(t) <= 8.5, value, 0) / (1 - beta + 4 * beta / math.pi)


def burst(rng):
    dibits = rng.integers(0, 4, 231)
    for m in range(11):
        dibits[110 + m] = 2 * int(TRAINING_BITS[2 * m]) + int(TRAINING_BITS[2 * m + 1])
    phase = np.cumsum([PHASE_STEP[int(d)] for d in dibits]) + rng.integers(0, 8)
    return np.exp(1j * math.pi / 4 * phase)


def stream(symbols, timing, paths, frequency, snr_db, rng):
    n = np.arange(510)
    x = np.zeros(510, complex)
    for delay, gain in paths:
        centres = 26 + 2 * np.arange(231) + timing + delay
        x += gain * (rrc((n[:, None] - centres[None, :]) / 2) @ symbols)
    x *= np.exp(1j * (2 * math.pi * frequency * n / 36000 + rng.uniform(0, 2 * math.pi)))
    sigma = math.sqrt(sum(abs(g) ** 2 for _, g in paths) / 2 / 10 ** (snr_db / 10))
    x += sigma * (rng.standard_normal(510) + 1j * rng.standard_normal(510))
    x *= 870
    i = np.clip(np.round(x.real), -2048, 2047).astype(int)
    q = np.clip(np.round(x.imag), -2048, 2047).astype(int)
    return [(int(a), int(b)) for a, b in zip(i, q)]


def push_frame(model, streams, lengths):
    for n in range(512):
        for s in range(12):
            if n < lengths.get(s, 510):
                i, q = streams[s][min(n, 509)]
                model.push(s, i & 0xFFF, q & 0xFFF, n == lengths.get(s, 510) - 1)


def frame_streams(timings, rng):
    streams = {}
    for carrier, timing in enumerate(timings):
        symbols = burst(rng)
        paths = ((0, 1.0), (2, 0.4 * np.exp(1j * rng.uniform(0, 6.3))))
        frequency = rng.uniform(-400, 400)
        for branch in range(2):
            streams[2 * carrier + branch] = stream(symbols, timing, paths, frequency, 18, rng)
    return streams


def decoded_buffers(model):
    rows = []
    for buffer in model.buffers:
        for word in buffer:
            data, status, _ = secded_decode(word)
            rows.append((int(status == "uncorrectable") << 40) | data)
    return rows


def expected_ys(model, state_before, taps_before, flags, ff_taps):
    """Slicer inputs and decisions of every processed carrier, in processing order."""
    rows = []
    for carrier in range(6):
        if flags["framing"][carrier] or flags["overrun"][carrier] or not flags["timing"][carrier]:
            continue
        words = []
        for branch in range(2):
            region = model.buffers[2 * (carrier >> 1) + branch][256 * (carrier & 1):][:256]
            words.append([secded_decode(w)[0] for w in region])
        state = load_state(state_before, carrier, ff_taps, taps_before[carrier])
        corr = unpack_timing(state_before[8 * carrier])
        result = engine_carrier(words[0], words[1], corr, state, ff_taps, carrier, trace=True)
        assert result.ys_backward == model.engine_results[carrier].ys_backward
        for row in result.trace:
            y_i, y_q = row["y"]
            d = (int(row["d"][1] < 0) << 1) | int(row["d"][0] < 0)
            rows.append((d << 24) | ((y_q & 0xFFF) << 12) | (y_i & 0xFFF))
    return rows


def events(flags):
    rows = []
    for carrier in range(6):
        if flags["framing"][carrier]:
            rows.append((FRAMING << 3) | carrier)
        elif not flags["timing"][carrier]:
            rows.append((NO_TIMING << 3) | carrier)
    return rows


def write(path, rows, digits):
    with open(path, "w") as handle:
        handle.write(NOTE + "\n")
        for row in rows:
            handle.write("%0*x\n" % (digits, row))


def flag_word(flags):
    word = 0
    for shift, name in enumerate(("framing", "overrun", "timing", "corr_ue", "overrun_during")):
        for carrier in range(6):
            word |= int(bool(flags[name][carrier])) << (6 * shift + carrier)
    return word


def build(ff_taps):
    rng = np.random.default_rng(100 + ff_taps)
    model = Slice(ff_taps)
    model.state_ram = [int(rng.integers(0, 1 << 63)) * 2 + int(rng.integers(0, 2)) for _ in range(64)]
    state_initial = list(model.state_ram)
    for s in range(12):
        model.push(s, 0, 0, True)

    out = {"buffers": [], "timing": [], "flags": [], "beats": [], "ys": [], "events": [],
           "taps_valid": [], "counts": []}
    for frame, timings in enumerate(TIMINGS):
        lengths = {}
        overrun = set()
        overrun_during = set()
        if frame == 0:
            lengths = {6: 508}
            model.skip_correlation.add(5)
        else:
            overrun = {4}
            overrun_during = {2, 5}
        push_frame(model, frame_streams(timings, rng), lengths)
        if frame == 0:
            # double flip in a forward-pass word of carrier 4, after the correlator ran
            model.inject(5, 200, 0b11)

        flags = {
            "framing": [not all(model.streams[2 * c + b].delivered and model.streams[2 * c + b].good
                                for b in range(2)) for c in range(6)],
            "overrun": [c in overrun for c in range(6)],
            "timing": list(model.timing_valid),
            "corr_ue": list(model.correlator_uncorrectable),
            "overrun_during": [c in overrun_during for c in range(6)],
        }
        if frame == 1:
            # carrier 5 is erased by its correlator read, carrier 2 by an overrun in the passes
            flags["corr_ue"][5] = True
            flags["overrun_during"] = [c == 2 for c in range(6)]

        state_before = list(model.state_ram)
        taps_before = list(model.taps_valid)
        out["buffers"].append(decoded_buffers(model))
        out["timing"] += [state_before[8 * c] for c in range(6)]
        out["flags"].append(flag_word(flags))
        beats = model.drain(overrun=overrun, overrun_during=overrun_during)
        out["beats"] += [(b.last << 28) | (b.erased << 27) | (b.carrier << 24) | (b.symbol << 16)
                         | b.data16 for b in beats]
        ys = expected_ys(model, state_before, taps_before, flags, ff_taps)
        out["ys"] += ys
        ev = events(flags)
        out["events"] += ev
        out["taps_valid"].append(sum(int(v) << c for c, v in enumerate(model.taps_valid)))
        out["counts"] += [len(beats), len(ys), len(ev)]

    folder = CASES / ("ff%d" % ff_taps)
    folder.mkdir(parents=True, exist_ok=True)
    write(folder / "state_initial.hex", state_initial, 16)
    write(folder / "state_final.hex", model.state_ram, 16)
    for frame in range(2):
        write(folder / ("buffers%d.hex" % frame), out["buffers"][frame], 11)
    write(folder / "timing.hex", out["timing"], 16)
    write(folder / "flags.hex", out["flags"], 8)
    write(folder / "beats.hex", out["beats"], 8)
    write(folder / "ys.hex", out["ys"], 7)
    write(folder / "events.hex", out["events"], 3)
    write(folder / "taps_valid.hex", out["taps_valid"], 2)
    write(folder / "counts.hex", out["counts"], 4)


if __name__ == "__main__":
    for taps in (2, 3, 4):
        build(taps)
