import math
import random

import numpy as np

from model.weser_model import (MF_TAPS, cordic_angle, derotate, mf_output, secded_decode,
                               secded_encode)


def test_secded_single_and_double_flips():
    rng = random.Random(7)
    words = [0, (1 << 40) - 1, 0x5A5A5A5A5A] + [rng.getrandbits(40) for _ in range(3)]
    for data in words:
        stored = secded_encode(data)
        assert stored >> 47 == 0
        assert secded_decode(stored) == (data, "clean", 0)
        assert secded_decode(stored | (0x1FFFF << 47)) == (data, "clean", 0)

        for bit in range(47):
            decoded, status, syndrome = secded_decode(stored ^ (1 << bit))
            assert (decoded, status) == (data, "corrected")
            assert syndrome >> 6 == 1

        for first in range(47):
            for second in range(first + 1, 47):
                _, status, syndrome = secded_decode(stored ^ (1 << first) ^ (1 << second))
                assert status == "uncorrectable"
                assert syndrome >> 6 == 0 and syndrome & 0x3F


def test_secded_syndrome_names_the_position():
    # bit 40 holds c1, so its syndrome is position 1
    assert secded_decode(secded_encode(0) ^ (1 << 40))[2] == 0x41
    assert secded_decode(secded_encode(0) ^ 1)[2] == 0x43
    assert secded_decode(secded_encode(0) ^ (1 << 46))[2] == 0x40


def test_cordic_against_atan2():
    rng = random.Random(3)
    worst = 0.0
    for _ in range(5000):
        radius = rng.uniform(2 ** 17, 2 ** 30)
        angle = rng.uniform(-math.pi, math.pi)
        x = round(radius * math.cos(angle))
        y = round(radius * math.sin(angle))
        reference = math.atan2(y, x) / (2 * math.pi) * 65536
        worst = max(worst, abs((cordic_angle(x, y) - reference + 32768) % 65536 - 32768))
    # table rounding and the last step leave up to 4 units
    assert worst <= 4


def test_derotation_table():
    assert derotate(256, 0, 0) == (256, 0)
    assert derotate(256, 0, 16384) == (0, 256)
    assert derotate(100, -50, 32768) == (-100, 50)


def rrc_pulse(t, beta=0.35):
    if abs(t) < 1e-12:
        return 1 - beta + 4 * beta / math.pi
    if abs(abs(t) - 1 / (4 * beta)) < 1e-12:
        return beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(math.pi / (4 * beta))
                                      + (1 - 2 / math.pi) * math.cos(math.pi / (4 * beta)))
    return ((math.sin(math.pi * t * (1 - beta)) + 4 * beta * t * math.cos(math.pi * t * (1 + beta)))
            / (math.pi * t * (1 - (4 * beta * t) ** 2)))


def test_filter_against_float_convolution():
    taps = np.array([rrc_pulse((k - 8) / 2) for k in range(17)])
    taps *= 1024 / taps[8]
    assert np.allclose(taps, MF_TAPS, atol=0.5)

    rng = np.random.default_rng(11)
    samples = rng.integers(-700, 701, size=(510, 2))
    output = mf_output([tuple(s) for s in samples.tolist()])
    assert sorted(output) == list(range(16, 510))
    for n, (y_i, y_q) in output.items():
        window = samples[n - 16:n + 1][::-1]
        expected = taps @ window / 4096
        assert abs(y_i - expected[0]) <= 1 and abs(y_q - expected[1]) <= 1
