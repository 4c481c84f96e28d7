#!/usr/bin/env python3
# Exact FP32, FP8 E4M3, exp2 and log2 arithmetic of the attention datapath

import argparse
import random
import struct
import sys
from decimal import ROUND_FLOOR, Decimal, localcontext
from fractions import Fraction

import numpy as np

FP32_MAX = 0x7F7FFFFF
FP32_ONE = 0x3F800000
FP32_MAX_VALUE = float(struct.unpack("<f", struct.pack("<I", FP32_MAX))[0])
E_ONE = 1 << 24


# exp2 and log2 tables

def _table_exp2():
    # round(2^24 * 2^(-i/256)) with halves up, found exactly with integers:
    # t is correct when (2t - 1)^256 <= 2^(256 * 25 - i) < (2t + 1)^256
    table = []
    for i in range(257):
        target = 1 << (256 * 25 - i)
        t = round(2.0 ** (24 - i / 256))
        while (2 * t - 1) ** 256 > target:
            t -= 1
        while (2 * t + 1) ** 256 <= target:
            t += 1
        table.append(t)
    return table


def _table_log2():
    # Entries other than i = 0 and 256 are irrational. The margin check makes
    # sure that 60 digits settle which way each one rounds.
    table = []
    with localcontext() as context:
        context.prec = 60
        ln2 = Decimal(2).ln()
        for i in range(257):
            x = (Decimal(256 + i) / 256).ln() / ln2 * (1 << 24)
            if i not in (0, 256) and abs(x - int(x) - Decimal("0.5")) < Decimal("1e-30"):
                raise ArithmeticError(f"log2 table entry {i} too close to a half")
            table.append(int((x + Decimal("0.5")).to_integral_value(rounding=ROUND_FLOOR)))
    return table


EXP2_TABLE = _table_exp2()
LOG2_TABLE = _table_log2()


# FP32 decode and rounding

def decode(bits):
    """Return (negative, mantissa, exponent) with value mantissa * 2^exponent."""
    bits = int(bits) & 0xFFFFFFFF
    negative = bits >> 31
    field = (bits >> 23) & 0xFF
    if field == 0:
        return 0, 0, 0
    if field == 0xFF:
        return negative, 0xFFFFFF, 127 - 23
    return negative, (bits & 0x7FFFFF) | 0x800000, field - 127 - 23


def round_ratio(negative, numerator, denominator=1):
    """Round numerator / denominator (both >= 0) to FP32 with the tile rules."""
    negative, numerator, denominator = int(negative), int(numerator), int(denominator)
    if numerator == 0:
        return 0
    shift = 24 - (numerator.bit_length() - denominator.bit_length())
    while True:
        scaled_num = numerator << shift if shift >= 0 else numerator
        scaled_den = denominator if shift >= 0 else denominator << -shift
        quotient, remainder = divmod(scaled_num, scaled_den)
        if quotient < 1 << 23:
            shift += 1
        elif quotient >= 1 << 24:
            shift -= 1
        else:
            break

    twice = 2 * remainder
    if twice > scaled_den or (twice == scaled_den and quotient & 1):
        quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift -= 1

    exponent = 23 - shift
    if exponent > 127:
        return FP32_MAX | negative << 31
    if exponent < -126:
        return 0
    return negative << 31 | (exponent + 127) << 23 | (quotient & 0x7FFFFF)


def _dyadic(negative, mantissa, exponent):
    if exponent >= 0:
        return round_ratio(negative, mantissa << exponent)
    return round_ratio(negative, mantissa, 1 << -exponent)


def to_fraction(bits):
    negative, mantissa, exponent = decode(bits)
    value = Fraction(mantissa) * Fraction(2) ** exponent
    return -value if negative else value


# FP32 operations

def mul(a, b):
    sign_a, mant_a, exp_a = decode(a)
    sign_b, mant_b, exp_b = decode(b)
    return _dyadic(sign_a ^ sign_b, mant_a * mant_b, exp_a + exp_b)


def add(a, b):
    sign_a, mant_a, exp_a = decode(a)
    sign_b, mant_b, exp_b = decode(b)
    base = min(exp_a, exp_b)
    total = (-1) ** sign_a * (mant_a << (exp_a - base)) + (-1) ** sign_b * (mant_b << (exp_b - base))
    return _dyadic(int(total < 0), abs(total), base)


def neg(a):
    return (int(a) ^ 0x80000000) & 0xFFFFFFFF


def sub(a, b):
    return add(a, neg(b))


def recip(a):
    # Only used for a >= 1. A zero operand returns the largest finite value.
    negative, mantissa, exponent = decode(a)
    if mantissa == 0:
        return FP32_MAX
    if exponent <= 0:
        return round_ratio(negative, 1 << -exponent, mantissa)
    return round_ratio(negative, 1, mantissa << exponent)


def fx(n, f):
    n = int(n)
    return _dyadic(int(n < 0), abs(n), -int(f))


def exp2(x):
    """exp2 of an FP32 x <= 0, as an integer in units of 2^-24."""
    negative, mantissa, exponent = decode(x)
    if mantissa == 0 or not negative:
        return E_ONE
    at_least_25 = mantissa << exponent >= 25 if exponent >= 0 else mantissa >= 25 << -exponent
    if at_least_25:
        return 0
    shift = exponent + 16
    y = mantissa << shift if shift >= 0 else mantissa >> -shift
    n = y >> 16
    i = (y >> 8) & 255
    r = y & 255
    delta = EXP2_TABLE[i] - EXP2_TABLE[i + 1]
    return (EXP2_TABLE[i] - ((delta * r + 128) >> 8)) >> n


def log2(l):
    negative, mantissa, exponent = decode(l)
    if negative or mantissa == 0 or exponent + 23 < 0:
        return 0
    e = exponent + 23
    f = mantissa & 0x7FFFFF
    i = f >> 15
    r = f & 0x7FFF
    g = LOG2_TABLE[i] + (((LOG2_TABLE[i + 1] - LOG2_TABLE[i]) * r + (1 << 14)) >> 15)
    return fx(e * (1 << 24) + g, 24)


def e4m3(byte):
    """Value of an FP8 E4M3 byte in units of 2^-9, NaN codes read as zero."""
    byte = int(byte) & 0xFF
    if byte & 0x7F == 0x7F:
        return 0
    field = (byte >> 3) & 15
    mantissa = byte & 7
    magnitude = (8 + mantissa) << (field - 1) if field else mantissa
    return -magnitude if byte & 0x80 else magnitude


E4M3_TABLE = np.array([e4m3(b) for b in range(256)], dtype=np.int64)


# conversions for float64 arrays holding FP32 values

def bits_to_float(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32).astype(np.float64)


def float_to_bits(values):
    values = np.asarray(values, dtype=np.float64) + 0.0
    return values.astype(np.float32).view(np.uint32)


def decode_array(bits):
    """Apply the input rules to FP32 bit patterns and return float64 values."""
    bits = np.asarray(bits, dtype=np.uint32)
    field = (bits >> 23) & 0xFF
    bits = np.where(field == 0, np.uint32(0), bits)
    bits = np.where(field == 0xFF, (bits & np.uint32(0x80000000)) | np.uint32(FP32_MAX), bits)
    return bits_to_float(bits.astype(np.uint32))


# vector operations on float64 arrays of FP32 values

_EXP2_NP = np.array(EXP2_TABLE, dtype=np.int64)
_LOG2_NP = np.array(LOG2_TABLE, dtype=np.int64)


def round_v(x):
    # Two roundings (exact to 53 bits, then to 24) give the exactly rounded
    # result for add, mul and divide of FP32 operands, because 53 >= 2 * 24 + 2.
    fraction, exponent = np.frexp(x)
    result = np.ldexp(np.rint(np.ldexp(fraction, 24)), exponent - 24)
    magnitude = np.abs(result)
    result = np.where(magnitude >= 2.0 ** 128, np.copysign(FP32_MAX_VALUE, result), result)
    result = np.where(magnitude < 2.0 ** -126, 0.0, result)
    return result + 0.0


def mul_v(a, b):
    return round_v(np.multiply(a, b))


def add_v(a, b):
    return round_v(np.add(a, b))


def sub_v(a, b):
    return round_v(np.subtract(a, b))


def recip_v(a):
    a = np.asarray(a, dtype=np.float64)
    safe = np.where(a == 0, 1.0, a)
    return np.where(a == 0, FP32_MAX_VALUE, round_v(1.0 / safe))


def fx_v(n, f):
    n = np.asarray(n, dtype=np.int64)
    if n.size and np.abs(n).max() >= 1 << 53:
        raise OverflowError("fx_v operand wider than 53 bits")
    return round_v(n.astype(np.float64) * 2.0 ** -f)


def exp2_v(x):
    x = np.asarray(x, dtype=np.float64)
    clamped = np.clip(-x, 0.0, 25.0)
    y = np.floor(clamped * 65536.0).astype(np.int64)
    n = np.minimum(y >> 16, 24)
    i = (y >> 8) & 255
    r = y & 255
    table = _EXP2_NP[i]
    delta = table - _EXP2_NP[i + 1]
    result = (table - ((delta * r + 128) >> 8)) >> n
    result = np.where(x >= 0, E_ONE, result)
    return np.where(x <= -25, 0, result).astype(np.int64)


def log2_v(l):
    l = np.asarray(l, dtype=np.float64)
    bits = l.astype(np.float32).view(np.uint32).astype(np.int64)
    e = ((bits >> 23) & 0xFF) - 127
    f = bits & 0x7FFFFF
    i = f >> 15
    r = f & 0x7FFF
    g = _LOG2_NP[i] + (((_LOG2_NP[i + 1] - _LOG2_NP[i]) * r + (1 << 14)) >> 15)
    return np.where(l >= 1.0, fx_v(e * (1 << 24) + g, 24), 0.0)


# test vectors

def _random_bits(rng):
    return rng.getrandbits(32)


def _random_normal(rng, low=-126, high=127):
    return rng.getrandbits(1) << 31 | (rng.randint(low, high) + 127) << 23 | rng.getrandbits(23)


SPECIAL = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000,
    0x3F800000, 0xBF800000, 0x3F800001, 0x3FFFFFFF, 0x7F7FFFFF, 0xFF7FFFFF,
    0x7F800000, 0xFF800000, 0x7FC00000, 0x7F000000, 0x00FFFFFF, 0x1F800000,
    0x20000000, 0x5F800000, 0x60000000,
]


def _pairs_mul(rng):
    for a in SPECIAL:
        for b in (0x3F800000, 0xBF800000, 0x7F7FFFFF, 0x00800000, 0x3F000000, 0x40000000, 0x00000000):
            yield a, b
    # ties: an odd mantissa below 2^25 / 3 times 1.5 drops exactly one odd bit
    for _ in range(16):
        mantissa = rng.randrange((1 << 23) + 1, (1 << 25) // 3, 2)
        yield _random_normal(rng, -20, 20) & 0xFF800000 | (mantissa & 0x7FFFFF), 0x3FC00000
    # overflow and underflow edges
    for _ in range(16):
        yield _random_normal(rng, 60, 64), _random_normal(rng, 60, 64)
        yield _random_normal(rng, -64, -62), _random_normal(rng, -64, -62)
    while True:
        choice = rng.random()
        if choice < 0.6:
            yield _random_normal(rng, -40, 40), _random_normal(rng, -40, 40)
        elif choice < 0.8:
            yield _random_normal(rng), _random_normal(rng)
        else:
            yield _random_bits(rng), _random_bits(rng)


def _pairs_add(rng):
    for a in SPECIAL:
        for b in (0x3F800000, 0xBF800000, 0x7F7FFFFF, 0x00800000, 0x80800000, 0x33800000, 0x00000000):
            yield a, b
    # ties against an operand 24 places below, and cancellation
    for _ in range(16):
        a = _random_normal(rng, -30, 30)
        exponent = (a >> 23) & 0xFF
        yield a, rng.getrandbits(1) << 31 | (exponent - 24) << 23
        yield a, a ^ 0x80000000 ^ rng.getrandbits(3)
    for _ in range(8):
        yield 0x7F7FFFFF, 0x7F7FFFFF - rng.getrandbits(4)
        yield 0x00800000 | rng.getrandbits(8), 0x80800000 | rng.getrandbits(8)
    while True:
        choice = rng.random()
        a = _random_normal(rng, -40, 40)
        if choice < 0.5:
            exponent = max(1, min(254, ((a >> 23) & 0xFF) + rng.randint(-26, 26)))
            yield a, rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)
        elif choice < 0.8:
            yield _random_normal(rng), _random_normal(rng)
        else:
            yield _random_bits(rng), _random_bits(rng)


def _values_recip(rng):
    yield from (0x3F800000, 0x3F800001, 0x3FFFFFFF, 0x40000000, 0x7F7FFFFF, 0x7F000000,
                0x7E800000, 0x7E800001, 0x7EFFFFFF, 0x7F800000, 0x4B800000, 0x3FAAAAAB)
    while True:
        yield _random_normal(rng, 0, 127) & 0x7FFFFFFF


def _values_exp2(rng):
    yield from (0x00000000, 0x80000000, 0x80000001, 0x3F800000, 0xB7800000, 0xB7FFFFFF,
                0xBF800000, 0xC1C80000, 0xC1C7FFFF, 0xC1C00000, 0xFF800000, 0xFF7FFFFF,
                0xB8000000, 0xBB800000, 0xC1BFFFFF, 0xBF000000)
    while True:
        if rng.random() < 0.8:
            yield 0x80000000 | (rng.randint(-18, 4) + 127) << 23 | rng.getrandbits(23)
        else:
            yield 0x80000000 | rng.getrandbits(31)


def _values_log2(rng):
    yield from (0x3F800000, 0x3F800001, 0x3FFFFFFF, 0x40000000, 0x7F7FFFFF, 0x7F800000,
                0x3F7FFFFF, 0x00000000, 0xBF800000, 0x3F808000, 0x3F807FFF, 0x4B800000)
    while True:
        if rng.random() < 0.7:
            yield (rng.randint(0, 30) + 127) << 23 | rng.getrandbits(23)
        else:
            yield _random_bits(rng)


def _values_fx(rng, width):
    top = 1 << (width - 1)
    yield from (0, 1, -1, top - 1, -top, 1 << 24, (1 << 24) + 1, (1 << 25) - 1, (1 << 25) + 1,
                (1 << 25) + 3, -(1 << 25) - 1)
    while True:
        bits = rng.randint(1, width - 1)
        yield rng.randint(-(1 << bits), (1 << bits) - 1)


def vectors(op, count, seed, width=46, frac=33):
    rng = random.Random(seed)
    lines = []
    if op in ("mul", "add", "sub"):
        source = _pairs_mul(rng) if op == "mul" else _pairs_add(rng)
        function = {"mul": mul, "add": add, "sub": sub}[op]
        for a, b in source:
            lines.append(f"{a:08x} {b:08x} {function(a, b):08x}")
            if len(lines) == count:
                break
    elif op in ("recip", "log2"):
        source = _values_recip(rng) if op == "recip" else _values_log2(rng)
        function = recip if op == "recip" else log2
        for a in source:
            lines.append(f"{a:08x} {function(a):08x}")
            if len(lines) == count:
                break
    elif op == "exp2":
        for x in _values_exp2(rng):
            lines.append(f"{x:08x} {exp2(x):07x}")
            if len(lines) == count:
                break
    elif op == "fx":
        digits = (width + 3) // 4
        mask = (1 << (4 * digits)) - 1
        for n in _values_fx(rng, width):
            if -(1 << (width - 1)) <= n < 1 << (width - 1):
                lines.append(f"{n & mask:0{digits}x} {fx(n, frac):08x}")
            if len(lines) == count:
                break
    elif op == "e4m3":
        for byte in range(min(count, 256)):
            lines.append(f"{byte:02x} {e4m3(byte) & 0x7FFFF:05x}")
    else:
        raise ValueError(f"unknown operation {op}")
    return lines


def main(argv=None):
    parser = argparse.ArgumentParser(description="FP32 test vectors of the tile arithmetic")
    commands = parser.add_subparsers(dest="command", required=True)
    vec = commands.add_parser("vectors", help="print operands and results in hex")
    vec.add_argument("op", choices=["mul", "add", "sub", "fx", "exp2", "log2", "recip", "e4m3"])
    vec.add_argument("count", type=int)
    vec.add_argument("seed", type=int)
    vec.add_argument("width", type=int, nargs="?", default=46, help="fx: integer width")
    vec.add_argument("frac", type=int, nargs="?", default=33, help="fx: fraction bits")
    args = parser.parse_args(argv)
    print("\n".join(vectors(args.op, args.count, args.seed, args.width, args.frac)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
