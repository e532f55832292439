#!/usr/bin/env python3
"""Fingerprint and rank vectors for the reference model, from the interface
document's definitions in exact integer arithmetic.

Writes one line per vector, in hex: "H key seed fingerprint bytes weight rank"
for the whole path, and "R fingerprint bytes weight rank" for the rank alone.
"""

import random
import sys
from fractions import Fraction

MASK64 = (1 << 64) - 1
MASK128 = (1 << 128) - 1
GOLDEN = 0x9E3779B97F4A7C15


def rotate_left(value, amount, width):
    mask = (1 << width) - 1
    return ((value << amount) | (value >> (width - amount))) & mask


def fingerprint(key, seed):
    compressed = (key & MASK128) ^ rotate_left((key >> 128) & MASK128, 41, 128) \
        ^ rotate_left((key >> 256) & ((1 << 40) - 1), 83, 128)
    a = (compressed >> 64) ^ seed
    b = (compressed & MASK64) ^ (((seed & 0xFFFFFFFF) << 32) | (seed >> 32))
    for round_number in range(1, 7):
        mixed = (rotate_left(a, 1, 64) & rotate_left(a, 8, 64)) ^ rotate_left(a, 2, 64) \
            ^ ((round_number * GOLDEN) & MASK64)
        a, b = b ^ mixed, a
    return a ^ b


def rank(print_value, byte_count, weight):
    dividend = (print_value >> 29) & 0xFFFFFFFF
    if dividend == 0:
        return 0
    quotient = Fraction(dividend, byte_count * weight)
    exponent = 0
    while Fraction(2) ** exponent > quotient:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= quotient:
        exponent += 1
    mantissa = int((quotient / Fraction(2) ** exponent - 1) * 2 ** 30)
    code = ((exponent + 32) << 30) | mantissa
    return code - 1 if code == (1 << 36) - 1 else code


def main():
    generator = random.Random(20)
    cases = []
    for index in range(120):
        key = generator.getrandbits(296)
        seed = 0 if index % 4 == 0 else generator.getrandbits(64)
        cases.append((key, seed, generator.randint(1, 65535), generator.randint(1, 255)))

    # extremes of the divisor
    for byte_count, weight in ((1, 1), (65535, 255), (1, 255), (65535, 1), (1500, 1), (64, 128)):
        cases.append((generator.getrandbits(296), generator.getrandbits(64), byte_count, weight))

    out = sys.stdout
    for key, seed, byte_count, weight in cases:
        print_value = fingerprint(key, seed)
        out.write(f"H {key:074x} {seed:016x} {print_value:016x} {byte_count:04x} {weight:02x} "
                  f"{rank(print_value, byte_count, weight):09x}\n")

    # rank edges: u of 0, 1 and all ones, powers of two, the largest divisor
    for dividend, byte_count, weight in ((0, 3, 3), (1, 65535, 255), (0xFFFFFFFF, 1, 1), (0xFFFFFFFE, 1, 1),
                                         (0x80000000, 1, 1), (0x80000000, 2, 1), (1, 1, 1), (3, 2, 2),
                                         (0x10000, 256, 1), (0xFFFFFFFF, 65535, 255)):
        print_value = (generator.getrandbits(64) & ~(0xFFFFFFFF << 29)) | (dividend << 29)
        out.write(f"R {print_value:016x} {byte_count:04x} {weight:02x} {rank(print_value, byte_count, weight):09x}\n")


if __name__ == "__main__":
    main()
