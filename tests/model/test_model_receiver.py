import cmath
import functools
import math

import numpy as np

from model.weser_model import (CODE_POINT, MIDAMBLE_CODE, Slice, engine_carrier, secded_decode,
                               start_state, to_signed, unpack_timing)
from test_model_units import rrc_pulse

TRAINING_BITS = "1101000011101001110100"
PHASE_STEP = {0: 1, 1: 3, 2: -1, 3: -3}
DIBIT_OF_CHANGE = {1: 0, 3: 1, 7: 2, 5: 3}
POINT_CODE = {point: code for code, point in CODE_POINT.items()}


def make_burst(rng):
    dibits = rng.integers(0, 4, 231)
    for m in range(11):
        dibits[110 + m] = 2 * int(TRAINING_BITS[2 * m]) + int(TRAINING_BITS[2 * m + 1])
    phase = np.cumsum([PHASE_STEP[d] for d in dibits]) + rng.integers(0, 8)
    return dibits, np.exp(1j * math.pi / 4 * phase)


def rrc_array(t, beta=0.35):
    t = np.asarray(t, float)
    singular = np.isclose(np.abs(t), 1 / (4 * beta)) | np.isclose(t, 0)
    safe = np.where(singular, 0.1, t)
    value = ((np.sin(np.pi * safe * (1 - beta)) + 4 * beta * safe * np.cos(np.pi * safe * (1 + beta)))
             / (np.pi * safe * (1 - (4 * beta * safe) ** 2)))
    value = np.where(np.isclose(t, 0), rrc_pulse(0), value)
    value = np.where(np.isclose(np.abs(t), 1 / (4 * beta)), rrc_pulse(1 / (4 * beta)), value)
    return np.where(np.abs(t) <= 8.5, value, 0) / rrc_pulse(0)


@functools.lru_cache(maxsize=None)
def pulse_matrix(offset):
    centres = 26 + 2 * np.arange(231) + offset
    return rrc_array((np.arange(510)[:, None] - centres[None, :]) / 2)


# an amplitude of 870 puts the filtered symbol points near the decision amplitude of 256
def make_stream(symbols, timing, paths, frequency, snr_db, rng, amplitude=870):
    n = np.arange(510)
    x = np.zeros(510, complex)
    for delay, gain in paths:
        x += gain * (pulse_matrix(timing + delay) @ symbols)
    x *= np.exp(1j * (2 * math.pi * frequency * n / 36000 + rng.uniform(0, 2 * math.pi)))
    if snr_db is not None:
        power = sum(abs(gain) ** 2 for _, gain in paths)
        sigma = math.sqrt(power / 2 / 10 ** (snr_db / 10))
        x += sigma * (rng.standard_normal(510) + 1j * rng.standard_normal(510))
    x *= amplitude
    i = np.clip(np.round(x.real), -2048, 2047).astype(int).tolist()
    q = np.clip(np.round(x.imag), -2048, 2047).astype(int).tolist()
    return list(zip(i, q))


def push_frame(model, streams, lengths=None, missing=()):
    lengths = lengths or {}
    for n in range(512):
        for stream in range(12):
            length = lengths.get(stream, 510)
            if n < length:
                i, q = streams[stream][min(n, 509)]
                model.push(stream, i, q, n == length - 1 and stream not in missing)


def sync(model):
    for stream in range(12):
        model.push(stream, 0, 0, True)


def decision(y):
    return (1 if y[0] >= 0 else -1, 1 if y[1] >= 0 else -1)


def pass_dibits(ys, symbols):
    """Dibits implied by the decisions d of one pass, training decisions included."""
    decisions = {}
    for k, y in ys.items():
        decisions[k] = CODE_POINT[MIDAMBLE_CODE[k - 110]] if 110 <= k <= 120 else decision(y)
    return {k: DIBIT_OF_CHANGE[(POINT_CODE[decisions[k]] - POINT_CODE[decisions[k - 1]] + 1) % 8]
            for k in symbols}


def soft_dibit(data16):
    soft_a = to_signed(data16, 8)
    soft_b = to_signed(data16 >> 8, 8)
    return 2 * (soft_a < 0) + (soft_b < 0)


def run_frames(model, frames, channel, frequency, snr_db, timings, rng):
    errors = {"backward": 0, "forward": 0, "soft": 0}
    bits = {"backward": 0, "forward": 0, "soft": 0}
    timing_misses = 0
    for frame in range(frames):
        sent = {}
        streams = {}
        for carrier in range(6):
            timing = timings[(6 * frame + carrier) % len(timings)]
            dibits, symbols = make_burst(rng)
            sent[carrier] = (timing, dibits)
            for branch in range(2):
                streams[2 * carrier + branch] = make_stream(
                    symbols, timing, channel(branch), frequency, snr_db, rng)
        push_frame(model, streams)
        beats = model.drain()
        assert len(beats) == 6 * 220

        for carrier in range(6):
            timing, dibits = sent[carrier]
            timing_misses += model.correlator_results[carrier].t != timing
            result = model.engine_results[carrier]
            for name, ys, symbols in (("backward", result.ys_backward, range(1, 111)),
                                      ("forward", result.ys_forward, range(121, 231))):
                for k, dibit in pass_dibits(ys, symbols).items():
                    errors[name] += bin(dibit ^ dibits[k]).count("1")
                    bits[name] += 2
            for beat in beats[220 * carrier:220 * (carrier + 1)]:
                assert beat.carrier == carrier and beat.erased == 0
                errors["soft"] += bin(soft_dibit(beat.data16) ^ dibits[beat.symbol]).count("1")
                bits["soft"] += 2
    return errors, bits, timing_misses


def test_clean_channel_all_timings():
    rng = np.random.default_rng(1)
    model = Slice(3)
    sync(model)
    errors, bits, misses = run_frames(model, 3, lambda branch: [(0, 1.0)], 150, None,
                                      list(range(-8, 9)), rng)
    assert misses == 0
    assert errors == {"backward": 0, "forward": 0, "soft": 0}
    assert model.frames == 3 and model.erased == 0 and all(model.taps_valid)
    assert not any(record["valid"] for record in model.records())


def test_two_path_channel_ber():
    def channel(branch):
        if branch == 0:
            return [(0, 1.0), (2, 0.5j)]
        return [(0, 0.8 * cmath.exp(1j)), (2, 0.5 * cmath.exp(-0.5j))]

    rng = np.random.default_rng(3)
    model = Slice(3)
    sync(model)
    errors, bits, misses = run_frames(model, 4, channel, 150, 15, [0, 3, -4, 5, -1, 2], rng)
    print("two-path channel at 15 dB, 150 Hz, %d frames:" % 4)
    for name in errors:
        print("  %-8s BER %.5f (%d of %d bits)" % (name, errors[name] / bits[name],
                                                    errors[name], bits[name]))
    print("  timing misses", misses)


def clean_frame(rng, timing=0):
    streams = {}
    for carrier in range(6):
        _, symbols = make_burst(rng)
        for branch in range(2):
            streams[2 * carrier + branch] = make_stream(symbols, timing, [(0, 1.0)], 100, None, rng)
    return streams


def test_update_delay_is_four_symbols():
    rng = np.random.default_rng(5)
    model = Slice(2)
    sync(model)
    push_frame(model, clean_frame(rng))
    model.drain()

    words = [[secded_decode(w)[0] for w in model.buffers[b][:256]] for b in range(2)]
    result = engine_carrier(words[0], words[1], unpack_timing(model.state_ram[0]), None, 2,
                            trace=True)
    rows = [row for row in result.trace if row["pass"] == "backward"]
    taps = list(start_state(2).ff)
    for position, row in enumerate(rows):
        if position >= 4:
            update = rows[position - 4]["ff_update"]
            taps = [(w[0] + u[0], w[1] + u[1]) for w, u in zip(taps, update)]
        assert row["ff"] == taps


def test_word_errors_and_records():
    rng = np.random.default_rng(6)
    model = Slice(3)
    sync(model)
    streams = clean_frame(rng)

    # single flip outside the correlator window, double flips inside and outside it
    for n in range(512):
        for stream in range(12):
            if n < 510:
                i, q = streams[stream][n]
                model.push(stream, i, q, n == 509)
        if n == 2 * 60 + 9:
            model.inject(0, 60, 1 << 5)
        if n == 2 * 70 + 9:
            model.inject(2, 256 + 70, (1 << 3) | (1 << 30))
        if n == 2 * 128 + 9:
            model.inject(5, 256 + 128, (1 << 1) | (1 << 2))
    assert model.correlator_uncorrectable == [False] * 5 + [True]

    beats = model.drain()
    assert len(beats) == 1320
    last = [beat for beat in beats if beat.last]
    assert [beat.erased for beat in last] == [0, 0, 0, 1, 0, 1]
    assert model.erased == 2 and model.taps_valid == [True, True, True, False, True, False]

    # the correlator's deferred record is raised when the engine reads the same word
    records = model.records()
    assert [(r["code"], r["buffer"], r["addr"], r["reader"], r["syndrome"]) for r in records] == [
        (0x03, 5, 384, 1, 0x03), (0x01, 0, 60, 0, 0x4A), (0x03, 2, 326, 0, 0x22), (0, 0, 0, 0, 0)]
    assert [(r["ce"], r["ued"], r["uec"], r["cec"], r["frame"]) for r in records[:3]] == [
        (0, 0, 1, 0, 0), (1, 0, 0, 1, 1), (0, 0, 1, 0, 1)]

    # backward reads run down from word 23, so words 22 to 20 find the bank full
    push_frame(model, clean_frame(rng))
    for word in (20, 21, 22, 23):
        model.inject(1, word, 1 << 39)
    model.drain()
    model.log_overrun(4)
    records = model.records()
    assert [(r["code"], r["addr"], r["mo"]) for r in records] == [
        (0x03, 384, 0), (0x11, 0, 1), (0x03, 326, 0), (0x01, 23, 0)]
    assert records[1]["carrier"] == 4 and records[1]["reader"] == 2
    assert model.lost == 3


def test_framing_and_missing_tlast():
    rng = np.random.default_rng(8)
    model = Slice(3)
    sync(model)
    push_frame(model, clean_frame(rng), lengths={4: 508}, missing={9})
    beats = model.drain()
    assert [beat.carrier for beat in beats if beat.erased] == [2, 4]
    assert [beat for beat in beats if beat.carrier == 2] == [beats[2 * 220]]
    records = model.records()
    assert [(r["code"], r["carrier"], r["reader"]) for r in records[:2]] == [
        (0x10, 2, 3), (0x10, 4, 3)]

    # the next tlast of stream 9 only closes the old frame
    push_frame(model, clean_frame(rng))
    beats = model.drain()
    assert [beat.carrier for beat in beats if beat.erased] == [4]
    push_frame(model, clean_frame(rng))
    beats = model.drain()
    assert len(beats) == 1320 and not any(beat.erased for beat in beats)
    assert model.erased == 3 and model.frames == 3
