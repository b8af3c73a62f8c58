#!/usr/bin/env python3

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))
import fp32  # noqa: E402


def pack(sign, exp, frac):
    return ((sign & 1) << 31) | ((exp & 0xFF) << 23) | (frac & 0x7FFFFF)


def special_operand(rng):
    kind = rng.randrange(6)
    sign = rng.getrandbits(1)
    if kind == 0:
        return pack(sign, 0, 0)
    if kind == 1:
        return pack(sign, 0, rng.getrandbits(23) | 1)
    if kind == 2:
        return pack(sign, 255, 0)
    if kind == 3:
        return pack(sign, 255, rng.getrandbits(23) | rng.choice((1, 0x400000)))
    if kind == 4:
        return pack(sign, rng.choice((1, 254)), rng.choice((0, 0x7FFFFF, rng.getrandbits(23))))
    return pack(sign, 127, 0)


def normal(rng, exp_low=1, exp_high=254):
    return pack(rng.getrandbits(1), rng.randint(exp_low, exp_high), rng.getrandbits(23))


def short_mantissa(rng, exp):
    """A normal value with only a few mantissa bits, so exact products and sums are common."""
    frac = rng.getrandbits(rng.randint(0, 6)) << (23 - 6)
    return pack(rng.getrandbits(1), exp, frac & 0x7FFFFF)


def fma_case(rng):
    kind = rng.randrange(12)
    neg = rng.getrandbits(1)

    # uniform bit patterns
    if kind == 0:
        return rng.getrandbits(32), rng.getrandbits(32), rng.getrandbits(32), neg

    # specials mixed with normals
    if kind == 1:
        ops = [special_operand(rng) if rng.random() < 0.6 else normal(rng, 100, 154) for _ in range(3)]
        return ops[0], ops[1], ops[2], neg

    # cancellation: c close to the negated product
    if kind == 2:
        a = normal(rng, 90, 164)
        b = normal(rng, 90, 164)
        product = fp32.fma(a, b, 0)
        if product & 0x7F800000 in (0, 0x7F800000):
            return a, b, product, neg
        offset = rng.randint(-3, 3)
        c = (product + offset) & 0x7FFFFFFF
        c |= (product ^ ((neg ^ 1) << 31)) & 0x80000000
        return a, b, c, neg

    # exact cancellation and exact sums with short mantissas
    if kind == 3:
        exp_a = rng.randint(100, 150)
        exp_b = rng.randint(100, 150)
        a = short_mantissa(rng, exp_a)
        b = short_mantissa(rng, exp_b)
        product = fp32.fma(a, b, 0)
        c = product ^ 0x80000000 if rng.random() < 0.5 else short_mantissa(rng, rng.randint(exp_a + exp_b - 160, exp_a + exp_b - 100))
        return a, b, c, 0

    # ties: product of an odd integer and half an ulp of c
    if kind == 4:
        exp_c = rng.randint(40, 254)
        c = normal(rng, exp_c, exp_c)
        odd = 2 * rng.getrandbits(rng.randint(0, 12)) + 1
        a = fp32.f2b(float(odd)) | (rng.getrandbits(1) << 31)
        scale = exp_c - 24 - (odd.bit_length() - 1) + rng.randint(-1, 0)
        b = pack(rng.getrandbits(1), scale, 0) if 1 <= scale <= 254 else fp32.f2b(1.0)
        if rng.random() < 0.5:
            a, b = b, a
        return a, b, c, neg

    # near overflow
    if kind == 5:
        exp_a = rng.randint(127, 254)
        exp_b = 254 + 127 - exp_a + rng.randint(-2, 1)
        exp_b = min(max(exp_b, 1), 254)
        c = normal(rng, 250, 254) if rng.random() < 0.5 else 0
        return normal(rng, exp_a, exp_a), normal(rng, exp_b, exp_b), c, neg

    # near the flush boundary
    if kind == 6:
        exp_a = rng.randint(1, 127)
        exp_b = 127 + rng.randint(-2, 2) - exp_a + 1
        exp_b = min(max(exp_b, 1), 254)
        a = normal(rng, exp_a, exp_a)
        b = normal(rng, exp_b, exp_b)
        if rng.random() < 0.3:
            c = 0
        else:
            c = pack(rng.getrandbits(1), rng.randint(1, 3), rng.choice((0, 1, 0x7FFFFF, rng.getrandbits(23))))
        return a, b, c, neg

    # smallest normal reached by rounding up
    if kind == 7:
        c = pack(rng.getrandbits(1), 1, rng.choice((0, 1, 2)))
        exp_a = rng.randint(1, 30)
        exp_b = 127 - 25 - exp_a + 1 + rng.randint(-2, 1)
        exp_b = min(max(exp_b, 1), 254)
        return normal(rng, exp_a, exp_a), normal(rng, exp_b, exp_b), c, neg

    # addend shift boundaries
    if kind == 8:
        exp_a = rng.randint(60, 190)
        exp_b = rng.randint(60, 190)
        shift = rng.choice((-2, -1, 0, 1, 2, 24, 25, 26, 27, 48, 49, 50, 51, 52, 53, 54, 75, 76, 77, 78, 99, 100, 101))
        exp_c = exp_a + exp_b - 100 - shift
        if not 1 <= exp_c <= 254:
            exp_c = rng.randint(1, 254)
        return normal(rng, exp_a, exp_a), normal(rng, exp_b, exp_b), normal(rng, exp_c, exp_c), neg

    # zeros of both signs in every position
    if kind == 9:
        ops = [pack(rng.getrandbits(1), 0, rng.choice((0, rng.getrandbits(23)))) if rng.random() < 0.5 else normal(rng, 110, 144) for _ in range(3)]
        return ops[0], ops[1], ops[2], neg

    # all-ones mantissas, carries through rounding
    if kind == 10:
        ops = [pack(rng.getrandbits(1), rng.randint(110, 144), 0x7FFFFF - rng.getrandbits(2)) for _ in range(3)]
        return ops[0], ops[1], ops[2], neg

    # normal operands of nearby magnitude
    a = normal(rng, 96, 158)
    b = normal(rng, 96, 158)
    c = normal(rng, 64, 190)
    return a, b, c, neg


# one hex word {neg, a, b, c, d, nonfinite}, one-bit fields padded to four bits
def fma_line(a, b, c, neg):
    d = fp32.fma(a, b, c, bool(neg))
    word = (neg << 132) | (a << 100) | (b << 68) | (c << 36) | (d << 4) | int(fp32.is_nonfinite(d))
    return f"{word:034x}"


def positive_normal(rng, exp_low, exp_high):
    return pack(0, rng.randint(exp_low, exp_high), rng.getrandbits(23))


def divsqrt_case(rng):
    pivot = positive_normal(rng, 1, 254) if rng.random() < 0.2 else positive_normal(rng, 90, 130)
    op = rng.choice((0, 1))
    kind = rng.randrange(6)
    if kind == 0:
        x = rng.getrandbits(32)
    elif kind == 1:
        x = special_operand(rng)
    elif kind == 2:
        x = (pivot + rng.randint(-2, 2)) | (rng.random() < 0.1) << 31
    elif kind == 3:
        x = pack(rng.getrandbits(1), rng.choice((1, 2, 126, 127, 128, 252, 253, 254)), rng.choice((0, 1, 0x7FFFFF, rng.getrandbits(23))))
    elif kind == 4:
        # exact squares and exact reciprocals
        root = rng.getrandbits(12) | 0x800
        x = fp32.f2b(float(root * root)) if op == 1 else fp32.f2b(float(1 << rng.randint(0, 60)))
        x = (x + (rng.randint(-128, 128) << 23)) & 0x7FFFFFFF
    else:
        x = normal(rng)
    return op, x, pivot


# op 0 is the reciprocal, op 1 the square root with the pivot floor
def divsqrt_expect(op, x, pivot):
    if op == 0:
        return fp32.recip(x), False
    return fp32.sqrt_clamp(x, pivot)


# one hex word {op, x, pivot_floor, 32 zero bits, result, clamped, nonfinite}, one-bit fields
# padded to four bits; the zero field keeps the layout that the block bench reads
def divsqrt_line(op, x, pivot):
    result, clamped = divsqrt_expect(op, x, pivot)
    word = (op << 136) | (x << 104) | (pivot << 72) | (result << 8)
    word |= (int(clamped) << 4) | int(fp32.is_nonfinite(result))
    return f"{word:035x}"


def main():
    parser = argparse.ArgumentParser(description="Write FP32 unit test vectors from the reference model.")
    parser.add_argument("unit", choices=("fma", "divsqrt"))
    parser.add_argument("--count", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []
    if args.unit == "fma":
        for _ in range(args.count):
            lines.append(fma_line(*fma_case(rng)))
        width = 34
    else:
        for _ in range(args.count):
            lines.append(divsqrt_line(*divsqrt_case(rng)))
        width = 35

    # the first data line holds the number of vectors
    with open(args.out, "w") as out:
        out.write(f"// Generated by tests/unit/gen_vectors.py {args.unit} --count {args.count} --seed {args.seed}; do not edit.\n")
        out.write(f"{args.count:0{width}x}\n")
        for line in lines:
            out.write(line + "\n")


if __name__ == "__main__":
    main()
