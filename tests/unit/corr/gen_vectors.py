#!/usr/bin/env python3
"""Correlator cases: buffer words around the midamble and the expected state memory word."""

import cmath
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT))

from model.weser_model import (CORDIC_STEPS, cordic_angle, correlate,  # noqa: E402
                               pack_timing, pack_word, saturate, secded_decode, secded_encode)

OUT = ROOT / "tests" / "cases" / "unit_corr" / "cases.txt"
ANGLES = ROOT / "tests" / "cases" / "unit_corr" / "angles.txt"
NOTE = "// made by tests/unit/corr/gen_vectors.py from model/weser_model.py, do not edit"

TRAINING = "1101000011101001110100"
STEP = {"00": 1, "01": 3, "10": -1, "11": -3}
SAMPLE_RATE = 36000.0
WORDS = range(119, 138)


def pulse(x, beta=0.35):
    """Raised-cosine pulse at x symbols."""
    if abs(x) < 1e-9:
        return 1.0
    if abs(abs(2 * beta * x) - 1) < 1e-9:
        return math.pi / 4 * math.sin(math.pi * x) / (math.pi * x)
    return (math.sin(math.pi * x) / (math.pi * x) * math.cos(math.pi * beta * x)
            / (1 - (2 * beta * x) ** 2))


def burst(rng, timing, frequency, amplitude, noise):
    """Filtered samples y(0..511) of one branch pair carrying a burst at the given timing."""
    dibits = [format(rng.randrange(4), "02b") for _ in range(231)]
    dibits[110:121] = [TRAINING[2 * m:2 * m + 2] for m in range(11)]
    phase = rng.random() * 2 * math.pi
    symbols = []
    for dibit in dibits:
        phase += STEP[dibit] * math.pi / 4
        symbols.append(cmath.exp(1j * phase))
    branches = []
    for _ in range(2):
        rotation = cmath.exp(1j * rng.random() * 2 * math.pi) * amplitude * rng.uniform(0.6, 1.0)
        samples = []
        for n in range(512):
            position = (n - 26 - timing) / 2.0
            k0 = math.floor(position)
            value = sum(symbols[k] * pulse(position - k) for k in range(k0 - 4, k0 + 6)
                        if 0 <= k < 231)
            value *= rotation * cmath.exp(2j * math.pi * frequency * n / SAMPLE_RATE)
            value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            samples.append((saturate(round(value.real), 10), saturate(round(value.imag), 10)))
        branches.append(samples)
    return branches


def unscaled_angle(x, y):
    """The vectoring CORDIC without its input scaling, to find cases where the scaling shows."""
    z = 0
    if x < 0:
        x, y, z = -x, -y, 32768
    for i, step in enumerate(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - step
    return z % 65536


def angle_vectors(rng):
    values = [0, 1, -1, 2**17 - 1, -2**17, 2**18 - 1, -2**18, 2**18, 2**26, -2**26, 2**27 - 1,
              -2**27, 12345678, -7654321]
    pairs = [(x, y) for x in values for y in values]
    while len(pairs) < 1200:
        bits = rng.randrange(2, 28)
        pairs.append((rng.randrange(-2**(bits - 1), 2**(bits - 1)),
                      rng.randrange(-2**(bits - 1), 2**(bits - 1))))
    found = 0
    while found < 300:
        bits = rng.randrange(19, 28)
        x = rng.randrange(-2**(bits - 1), 2**(bits - 1))
        y = rng.randrange(-2**(bits - 1), 2**(bits - 1))
        if cordic_angle(x, y) != unscaled_angle(x, y):
            pairs.append((x, y))
            found += 1
    return pairs


def scaling_cases(rng, count):
    """Bursts whose frequency angle depends on the CORDIC input scaling."""
    cases = []
    while len(cases) < count:
        branches = burst(rng, rng.randrange(-8, 9), rng.uniform(-1000, 1000),
                         rng.uniform(150, 500), rng.uniform(2, 25))
        words = regions(branches)
        result = correlate(words[0], words[1])
        if cordic_angle(*result.P) != unscaled_angle(*result.P):
            cases.append(("scaled", branches))
    return cases


def noise_frame(rng, level):
    return [[(rng.randrange(-level, level), rng.randrange(-level, level)) for _ in range(512)]
            for _ in range(2)]


def constant_frame(value):
    return [[value] * 512 for _ in range(2)]


def regions(branches):
    return [[pack_word(samples[2 * s], samples[2 * s + 1]) for s in range(256)]
            for samples in branches]


def main():
    rng = random.Random(5)
    cases = []
    for timing in range(-8, 9):
        for frequency in (-1000.0, rng.uniform(-1000, 1000), 1000.0):
            cases.append(("burst", burst(rng, timing, frequency, rng.uniform(120, 420),
                                         rng.uniform(2, 25))))
    cases.append(("noise", noise_frame(rng, 512)))
    cases.append(("quiet", noise_frame(rng, 2)))
    cases.append(("zero", constant_frame((0, 0))))
    cases.append(("rail", constant_frame((-512, -512))))
    cases.append(("rail", constant_frame((511, -512))))
    cases.append(("strong", burst(rng, 3, 700.0, 900, 1)))
    cases += scaling_cases(rng, 6)
    while len(cases) % 6:
        cases.append(("noise", noise_frame(rng, 300)))

    lines = [NOTE]
    for index, (kind, branches) in enumerate(cases):
        words = regions(branches)
        flips = [{}, {}]
        if index % 7 == 3:
            flips[rng.randrange(2)][rng.choice(list(WORDS))] = 1 << rng.randrange(47)
        if index % 11 == 5:
            a, b = rng.sample(range(47), 2)
            flips[rng.randrange(2)][rng.choice(list(WORDS))] = (1 << a) | (1 << b)
        decoded = [[0] * 256, [0] * 256]
        uncorrectable = 0
        stored = [{}, {}]
        for branch in range(2):
            for word in WORDS:
                value = secded_encode(words[branch][word]) ^ flips[branch].get(word, 0)
                stored[branch][word] = value
                data, status, _ = secded_decode(value)
                decoded[branch][word] = data
                uncorrectable |= status == "uncorrectable"
        result = correlate(decoded[0], decoded[1])
        lines.append(f"case {index} {pack_timing(result):016x} {int(uncorrectable)} "
                     f"{result.t} {kind}")
        for branch in range(2):
            for word in WORDS:
                lines.append(f"{branch} {word:x} {stored[branch][word]:012x}")
    OUT.parent.mkdir(parents=True, exist_ok=True)
    OUT.write_text("\n".join(lines) + "\n")
    angle_lines = [NOTE]
    for x, y in angle_vectors(rng):
        angle_lines.append(f"{x & 0xFFFFFFF:07x} {y & 0xFFFFFFF:07x} {cordic_angle(x, y):04x}")
    ANGLES.write_text("\n".join(angle_lines) + "\n")
    print(f"{len(cases)} cases")


if __name__ == "__main__":
    main()
