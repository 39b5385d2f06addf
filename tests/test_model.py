import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import ssc_model as model  # noqa: E402


def test_farrow_midpoint():
    assert model.farrow(10, 20, 40, 30, 512) == 31


def test_farrow_rounds_toward_minus_infinity():
    assert model.farrow(0, 100, -100, 0, 256) == 64


def test_conditioner_gain_and_dc_tracker():
    conditioner = model.InputConditioner()
    assert conditioner.step(100, 0, 0, 48, 8) == 150
    assert conditioner.dc == 400
    assert conditioner.step(-7, 0, 0, 48, 8) == -11
    assert conditioner.dc == 370


def test_conditioner_saturates():
    conditioner = model.InputConditioner()
    assert conditioner.step(500, 1, -100, 255, 0) == 2047
    assert conditioner.dc == 0


def test_viterbi_first_step():
    detector = model.Detector()
    assert detector.step(256, 256) == 0
    assert detector.metrics == [256, 256, 0, (1 << 20) - 1]
    assert detector.survivors == [0, 0, 1, 1]


def test_ppm_decision():
    late = [[0, 23, 40, 63, 80], [250, 273, 290, 313, 330]]
    early = [[0, 17, 40, 57, 80], [250, 267, 290, 307, 330]]
    even = [[0, 20, 40, 60, 80], [250, 270, 290, 310, 330]]
    assert model.ppm_bit(late) == 1
    assert model.ppm_bit(early) == 0
    assert model.ppm_bit(even) == 0


def lpos_bits(word, count=36):
    return [(word >> (count - 1 - i)) & 1 for i in range(count)]


def test_lpos_word_assembly():
    assembler = model.LposAssembler()
    words = [assembler.shift(bit) for bit in [0, 1, 1] + lpos_bits(0xFE1234567)]
    assert words[:-1] == [None] * 38
    assert words[-1] == 0xFE1234567


def test_lpos_abort_clears_word():
    assembler = model.LposAssembler()
    bits = lpos_bits(0xFE1234567)
    for bit in bits[:20]:
        assembler.shift(bit)
    assembler.abort()
    assert [assembler.shift(bit) for bit in bits[20:]] == [None] * 16


def test_divider_saturation():
    assert model.divide((1 << 36) - 1, 1) == 0xFFFF
    assert model.divide(1006632960, 122880) == 8192
    assert model.position_value([0, 0, 1000, 1000, 1000, 1000]) == 0xFFFF
    assert model.refine_fraction(0, 10, 100) == 128
    assert model.refine_fraction(100, 10, 0) == -128
    assert model.refine_fraction(20, 100, 40) == 32
