import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import fp32  # noqa: E402
from fp32 import QNAN, b2f, f2b  # noqa: E402

PLUS_INF = 0x7F800000
MINUS_INF = 0xFF800000
MINUS_ZERO = 0x80000000
SMALLEST = 0x00800000


def power(k):
    return (k + 127) << 23


# FUSED MULTIPLY-ADD

@pytest.mark.parametrize("a, b, c, neg, expected", [
    (1.5, 2.0, 0.25, False, 3.25),
    (2.0, 3.0, 4.0, False, 10.0),
    (2.0, 3.0, 4.0, True, -2.0),
    (-7.0, 3.0, 0.5, False, -20.5),
    (0.0, 5.0, 1.25, False, 1.25),
])
def test_fma_small_values(a, b, c, neg, expected):
    assert fp32.fma(f2b(a), f2b(b), f2b(c), neg) == f2b(expected)


def test_fma_small_integers_match_float():
    # every product and sum of these fits in 24 bits, so float64 is exact
    for a in range(-40, 41, 3):
        for b in range(-40, 41, 7):
            for c in range(-300, 301, 37):
                for neg in (False, True):
                    exact = (-(a * b) if neg else a * b) + c
                    if exact == 0:
                        continue
                    assert fp32.fma(f2b(a), f2b(b), f2b(c), neg) == f2b(float(exact))


def test_fma_single_rounding():
    # (1 + 2^-12)^2 - (1 + 2^-11) is 2^-24 exactly, which a rounded product loses
    a = f2b(1.0 + 2.0 ** -12)
    c = f2b(-(1.0 + 2.0 ** -11))
    assert fp32.fma(a, a, c) == power(-24)


def test_fma_ties_to_even():
    # 2^24 + 1 and 2^24 + 3 are ties between even neighbours
    assert fp32.fma(f2b(1.0), f2b(1.0), f2b(2.0 ** 24)) == f2b(2.0 ** 24)
    assert fp32.fma(f2b(3.0), f2b(1.0), f2b(2.0 ** 24)) == f2b(2.0 ** 24 + 4)


def test_fma_zero_signs():
    assert fp32.fma(MINUS_ZERO, f2b(1.0), MINUS_ZERO) == MINUS_ZERO
    assert fp32.fma(0, f2b(1.0), MINUS_ZERO) == 0
    assert fp32.fma(MINUS_ZERO, f2b(1.0), 0) == 0
    assert fp32.fma(0, f2b(1.0), 0, True) == 0
    assert fp32.fma(0, f2b(1.0), MINUS_ZERO, True) == MINUS_ZERO
    assert fp32.fma(f2b(3.0), f2b(5.0), f2b(-15.0)) == 0
    assert fp32.fma(f2b(-3.0), f2b(5.0), f2b(15.0)) == 0
    assert fp32.fma(f2b(2.0), f2b(3.0), f2b(6.0), True) == 0


def test_fma_subnormal_inputs_flush():
    subnormal = 0x00000001
    assert fp32.fma(subnormal, f2b(3.0e38), MINUS_ZERO) == 0
    assert fp32.fma(subnormal | MINUS_ZERO, f2b(1.0), MINUS_ZERO) == MINUS_ZERO
    assert fp32.fma(f2b(2.0), f2b(3.0), 0x807FFFFF) == f2b(6.0)
    assert fp32.fma(f2b(0.0), f2b(3.0), 0x00400000) == 0


def test_fma_special_operands():
    inf = PLUS_INF
    assert fp32.fma(inf, 0, f2b(1.0)) == QNAN
    assert fp32.fma(0x00000001, inf, f2b(1.0)) == QNAN
    assert fp32.fma(inf, f2b(1.0), MINUS_INF) == QNAN
    assert fp32.fma(inf, f2b(1.0), MINUS_INF, True) == MINUS_INF
    assert fp32.fma(inf, f2b(-2.0), f2b(5.0)) == MINUS_INF
    assert fp32.fma(f2b(2.0), f2b(3.0), inf) == inf
    assert fp32.fma(0xFFC12345, f2b(1.0), f2b(1.0)) == QNAN
    assert fp32.fma(f2b(1.0), f2b(1.0), 0x7F800001) == QNAN
    assert fp32.fma(0x7F800001, 0, inf) == QNAN


def test_fma_overflow():
    largest = 0x7F7FFFFF
    assert fp32.fma(largest, largest, 0) == PLUS_INF
    assert fp32.fma(largest, largest, 0, True) == MINUS_INF
    assert fp32.fma(largest, f2b(1.0), largest) == PLUS_INF
    assert fp32.fma(largest, f2b(1.0), f2b(-1.0)) == largest


def test_fma_flush_boundary():
    # 2^-126 - 2^-151 is a tie that rounds up to the smallest normal
    assert fp32.fma(power(-75), power(-76), SMALLEST, True) == SMALLEST
    # 2^-126 - 2^-150 is exact with 24 bits but below the smallest normal
    assert fp32.fma(power(-75), power(-75), SMALLEST, True) == 0
    assert fp32.fma(power(-64), power(-64), 0) == 0
    assert fp32.fma(power(-64) | MINUS_ZERO, power(-64), 0) == MINUS_ZERO
    assert fp32.fma(power(-63), power(-63), 0) == SMALLEST


def exact_value(bits):
    bits = fp32.flush(bits)
    exp = (bits >> 23) & 0xFF
    if exp == 0:
        return Fraction(0)
    value = Fraction((1 << 23) | (bits & 0x7FFFFF)) * Fraction(2) ** (exp - 150)
    return -value if bits >> 31 else value


def round_fraction(value):
    """Round a nonzero rational to binary32 with flush to zero, by search."""
    sign = 1 if value < 0 else 0
    value = abs(value)
    exp = value.numerator.bit_length() - value.denominator.bit_length()
    while Fraction(2) ** exp > value:
        exp -= 1
    while Fraction(2) ** (exp + 1) <= value:
        exp += 1
    scaled = value / Fraction(2) ** (exp - 23)
    whole = scaled.numerator // scaled.denominator
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 1 << 24:
        whole >>= 1
        exp += 1
    if exp > 127:
        return (sign << 31) | PLUS_INF
    if exp < -126:
        return sign << 31
    return (sign << 31) | ((exp + 127) << 23) | (whole & 0x7FFFFF)


def test_fma_against_fractions():
    rng = random.Random(5)
    for _ in range(3000):
        a = ((rng.getrandbits(1)) << 31) | (rng.randint(60, 190) << 23) | rng.getrandbits(23)
        b = ((rng.getrandbits(1)) << 31) | (rng.randint(60, 190) << 23) | rng.getrandbits(23)
        c = ((rng.getrandbits(1)) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        neg = bool(rng.getrandbits(1))
        product = exact_value(a) * exact_value(b)
        exact = (-product if neg else product) + exact_value(c)
        expected = 0 if exact == 0 else round_fraction(exact)
        assert fp32.fma(a, b, c, neg) == expected, (hex(a), hex(b), hex(c), neg)


# RECIPROCAL

@pytest.mark.parametrize("x, expected", [
    (f2b(2.0), f2b(0.5)),
    (f2b(-4.0), f2b(-0.25)),
    (f2b(3.0), 0x3EAAAAAB),
    (f2b(10.0), 0x3DCCCCCD),
    (0, PLUS_INF),
    (MINUS_ZERO, MINUS_INF),
    (0x00000123, PLUS_INF),
    (0x80700000, MINUS_INF),
    (PLUS_INF, 0),
    (MINUS_INF, MINUS_ZERO),
    (0x7FA00000, QNAN),
    (SMALLEST, power(126)),
    (power(126), SMALLEST),
    (power(127), 0),
    (power(127) | MINUS_ZERO, MINUS_ZERO),
    (0x7F7FFFFF, 0),
])
def test_recip(x, expected):
    assert fp32.recip(x) == expected


def test_recip_against_fractions():
    rng = random.Random(6)
    for _ in range(3000):
        x = (rng.getrandbits(1) << 31) | (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        assert fp32.recip(x) == round_fraction(1 / exact_value(x)), hex(x)


# CLAMPED SQUARE ROOT

def test_sqrt_values():
    floor = f2b(1.0e-6)
    assert fp32.sqrt_clamp(f2b(4.0), floor) == (f2b(2.0), False)
    assert fp32.sqrt_clamp(f2b(2.0), floor) == (0x3FB504F3, False)
    assert fp32.sqrt_clamp(f2b(0.25), floor) == (f2b(0.5), False)
    assert fp32.sqrt_clamp(PLUS_INF, floor) == (PLUS_INF, False)
    assert fp32.sqrt_clamp(0x7FC00001, floor) == (QNAN, False)
    assert fp32.sqrt_clamp(0xFFC00000, floor) == (QNAN, False)


def test_sqrt_perfect_squares():
    for root in range(1, 4096):
        assert fp32.sqrt_clamp(f2b(float(root * root)), f2b(1.0e-6)) == (f2b(float(root)), False)


@pytest.mark.parametrize("x", [f2b(-1.0), MINUS_ZERO, 0, 0x00000001, f2b(0.2499), MINUS_INF, 0x3E7FFFFF])
def test_sqrt_below_floor(x):
    assert fp32.sqrt_clamp(x, f2b(0.25)) == (f2b(0.5), True)


def test_sqrt_at_floor():
    assert fp32.sqrt_clamp(f2b(0.25), f2b(0.25)) == (f2b(0.5), False)


def test_sqrt_against_isqrt():
    rng = random.Random(7)
    for _ in range(3000):
        x = (rng.randint(1, 254) << 23) | rng.getrandbits(23)
        result, clamped = fp32.sqrt_clamp(x, SMALLEST)
        assert not clamped
        value = exact_value(result)
        ulp = Fraction(2) ** (((result >> 23) & 0xFF) - 150)
        # the root lies within half an ulp, and a tie is impossible for square roots
        assert (value - ulp / 2) ** 2 < exact_value(x) < (value + ulp / 2) ** 2, hex(x)


def test_nonfinite():
    assert fp32.is_nonfinite(PLUS_INF)
    assert fp32.is_nonfinite(MINUS_INF)
    assert fp32.is_nonfinite(QNAN)
    assert not fp32.is_nonfinite(0x7F7FFFFF)
    assert not fp32.is_nonfinite(0)


def test_conversions():
    assert f2b(1.0) == 0x3F800000
    assert b2f(0xC0000000) == -2.0
