import math
import struct

QNAN = 0x7FC00000
INF = 0x7F800000
SIGN = 0x80000000
HIDDEN = 0x800000
FRAC = 0x7FFFFF


def f2b(value):
    """Bit pattern of a Python float rounded to binary32."""
    return struct.unpack("<I", struct.pack("<f", value))[0]


def b2f(bits):
    """Python float of a binary32 bit pattern."""
    return struct.unpack("<f", struct.pack("<I", bits & 0xFFFFFFFF))[0]


def is_nonfinite(x):
    return (x & INF) == INF


def is_nan(x):
    return (x & INF) == INF and (x & FRAC) != 0


def flush(x):
    """Subnormal input read as a zero of the same sign."""
    if (x & INF) == 0:
        return x & SIGN
    return x


def _round(sign, mag, exp, sticky=False):
    """Round (mag + s) * 2**exp to binary32, where 0 < s < 1 when sticky is set."""
    shift = mag.bit_length() - 24
    if shift > 0:
        keep = mag >> shift
        rest = mag & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and (sticky or keep & 1)):
            keep += 1
            if keep >> 24:
                keep >>= 1
                shift += 1
    else:
        # callers keep at least two bits below the result when sticky is set
        assert not sticky
        keep = mag << -shift
    biased = exp + shift + 150
    if biased >= 255:
        return (sign << 31) | INF
    if biased <= 0:
        return sign << 31
    return (sign << 31) | (biased << 23) | (keep & FRAC)


def fma(a, b, c, neg=False):
    """(neg ? -(a*b) : a*b) + c with one rounding."""
    a = flush(a)
    b = flush(b)
    c = flush(c)
    if is_nan(a) or is_nan(b) or is_nan(c):
        return QNAN

    sign_p = (a >> 31) ^ (b >> 31) ^ (1 if neg else 0)
    sign_c = c >> 31
    exp_a = (a >> 23) & 0xFF
    exp_b = (b >> 23) & 0xFF
    exp_c = (c >> 23) & 0xFF
    zero_p = exp_a == 0 or exp_b == 0
    inf_p = exp_a == 255 or exp_b == 255
    inf_c = exp_c == 255

    # special operands
    if inf_p:
        if zero_p:
            return QNAN
        if inf_c and sign_c != sign_p:
            return QNAN
        return (sign_p << 31) | INF
    if inf_c:
        return c
    if zero_p:
        if exp_c == 0:
            return (sign_p & sign_c) << 31
        return c

    # exact sum
    mag_p = (HIDDEN | (a & FRAC)) * (HIDDEN | (b & FRAC))
    exp_p = exp_a + exp_b - 300
    if exp_c == 0:
        return _round(sign_p, mag_p, exp_p)
    mag_c = HIDDEN | (c & FRAC)
    exp_c -= 150
    base = min(exp_p, exp_c)
    value_p = mag_p << (exp_p - base)
    value_c = mag_c << (exp_c - base)
    if sign_p == sign_c:
        return _round(sign_p, value_p + value_c, base)
    if value_p == value_c:
        return 0
    if value_p > value_c:
        return _round(sign_p, value_p - value_c, base)
    return _round(sign_c, value_c - value_p, base)


def recip(x):
    """1/x with one rounding."""
    x = flush(x)
    sign = x >> 31
    exp = (x >> 23) & 0xFF
    if is_nan(x):
        return QNAN
    if exp == 255:
        return sign << 31
    if exp == 0:
        return (sign << 31) | INF

    # 1/(m * 2**(e-150)) = (2**50 / m) * 2**(100-e)
    quotient, remainder = divmod(1 << 50, HIDDEN | (x & FRAC))
    return _round(sign, quotient, 100 - exp, remainder != 0)


def _sqrt_positive(x):
    exp = (x >> 23) & 0xFF
    if exp == 255:
        return INF
    mag = HIDDEN | (x & FRAC)
    power = exp - 150
    if power & 1:
        mag <<= 1
        power -= 1
    radicand = mag << 32
    root = math.isqrt(radicand)
    return _round(0, root, (power - 32) // 2, root * root != radicand)


def _below(x, floor):
    """x < floor as real numbers, for flushed non-NaN x and a positive floor."""
    if x >> 31:
        return True
    return x < floor


def sqrt_clamp(x, floor):
    """sqrt(max(x, floor)) and whether x was replaced by the floor."""
    x = flush(x)
    if is_nan(x):
        return QNAN, False
    if _below(x, floor):
        return _sqrt_positive(floor), True
    return _sqrt_positive(x), False
