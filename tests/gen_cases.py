#!/usr/bin/env python3
"""Directed tiles for the testbench."""

import collections
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")


def bf16(sign, exponent, fraction):
    return (sign << 15) | (exponent << 7) | fraction


class Tile:
    def __init__(self, generator):
        self.generator = generator
        self.mantissas = [[0] * 8 for _ in range(256)]
        self.exponents = [127] * 256
        self.errors = [[0] * 256 for _ in range(4)]

    def set_block(self, row, block, values):
        assert len(values) == 32
        self.errors[row][32 * block:32 * block + 32] = values

    def words(self):
        words = []
        for step in range(256):
            word = sum((m & 0xFF) << (8 * c) for c, m in enumerate(self.mantissas[step]))
            word |= self.exponents[step] << 64
            # Fill the ignored fields with noise; step 0 keeps slot 0 and overwrite 1
            if step == 0:
                word |= 1 << 77
            else:
                word |= self.generator.getrandbits(6) << 72
            word |= self.generator.getrandbits(50) << 78
            words.append(word)
        for beat in range(128):
            word = 0
            for half in range(2):
                for row in range(4):
                    word |= self.errors[row][2 * beat + half] << (64 * half + 16 * row)
            words.append(word)
        return words


def random_block(generator, top, spread=10):
    values = []
    for _ in range(32):
        values.append(bf16(generator.getrandbits(1), max(1, top - generator.randint(0, spread)), generator.getrandbits(7)))
    values[generator.randrange(32)] = bf16(generator.getrandbits(1), top, generator.getrandbits(7))
    return values


def quantizer_ties(generator):
    tile = Tile(generator)
    for step in range(256):
        tile.exponents[step] = 130
        tile.mantissas[step] = [generator.randint(-128, 127) for _ in range(8)]
    for row in range(4):
        for block in range(8):
            top = 110 + 3 * row + block
            values = [bf16(0, top, 127), bf16(1, top, 127), bf16(0, top, 125), bf16(1, top, 126)]
            # Exact halves at every shift, with odd and even quotients
            for shift in range(1, 9):
                exponent = top - shift + 1
                for q in range(128 >> shift, 256 >> shift):
                    significand = (q << shift) + (1 << (shift - 1))
                    if 128 <= significand <= 255 and len([v for v in values if (v >> 7) & 0xFF == exponent]) < 3:
                        values.append(bf16(generator.getrandbits(1), exponent, significand - 128))
            while len(values) < 30:
                values.append(bf16(generator.getrandbits(1), top - generator.randint(0, 11), generator.getrandbits(7)))
            values += [bf16(0, 0, generator.randint(1, 127)), bf16(1, 0, 0)]
            values = values[:32]
            generator.shuffle(values)
            tile.set_block(row, block, values)
    return tile


def accumulator_overflow(generator):
    tile = Tile(generator)
    for step in range(256):
        tile.exponents[step] = 127
        tile.mantissas[step] = [127, -128, 127 if (step // 16) % 2 else -128,
                                generator.randint(100, 127), generator.randint(-128, -100),
                                0, 0, generator.randint(-128, 127)]
    # Sums that reach 2^23 exactly (overflow) and -2^23 exactly (no overflow) in row 3
    for step, (plus, minus) in enumerate([(127, -128), (127, -128), (127, -128), (127, -128), (4, -1)]):
        tile.mantissas[step][5] = plus
        tile.mantissas[step][6] = minus
    for block in range(8):
        tile.set_block(0, block, [bf16(0, 127, 127)] * 32)
        tile.set_block(1, block, [bf16(block % 2, 127, 127)] * 32)
        tile.set_block(2, block, random_block(generator, 127, 3))
        tile.set_block(3, block, [bf16(0, 127, 0)] * 32)
    return tile


def exponent_extremes(generator):
    """Exponents 0 and 255 on the activations and 1 and 254 on the errors, kept below FP32 saturation."""
    tile = Tile(generator)
    for step in range(256):
        if step < 32:
            tile.exponents[step] = 0
        elif step < 64:
            tile.exponents[step] = 255
        elif step < 128:
            tile.exponents[step] = [0, 255][step % 2]
        else:
            tile.exponents[step] = generator.choice([0, 1, 254, 255, generator.randint(90, 130)])
        tile.mantissas[step] = [generator.randint(-128, 127) for _ in range(8)]
    for row in range(4):
        for block in range(8):
            if block == 0:
                top = 254
            elif block < 4:
                top = 1
            else:
                top = generator.randint(100, 125) if row % 2 else generator.choice([1, 2])
            values = random_block(generator, top, 3)
            # Row 2 mixes exponents 1 and 254 in the first block, so the shift reaches 254
            if row == 2 and block == 0:
                for i in range(0, 32, 3):
                    values[i] = bf16(generator.getrandbits(1), 1, generator.getrandbits(7))
            if row == 3:
                values = [bf16(i % 2, top, 127) for i in range(32)]
            tile.set_block(row, block, values)
    return tile


def small_exponents(generator):
    """Products at exponents below 32 from step 0 on, cancelling before larger ones arrive."""
    tile = Tile(generator)
    for step in range(256):
        # One exponent from step 32 on, so a difference in the lowest bit is never shifted out
        tile.exponents[step] = 0 if step < 32 else 200
        tile.mantissas[step] = [generator.randint(-128, 127) or 1 for _ in range(8)]
    tile.mantissas[2] = list(tile.mantissas[1])
    for row in range(4):
        values = [bf16(0, 0, 0)] * 32
        magnitude = generator.randint(0, 127)
        values[1] = bf16(0, 2, magnitude)
        values[2] = bf16(1, 2, magnitude)
        # Rows 2 and 3 also carry a small product on step 0
        if row >= 2:
            values[0] = bf16(generator.getrandbits(1), 1 + row % 2, generator.getrandbits(7))
        tile.set_block(row, 0, values)
        for block in range(1, 8):
            tile.set_block(row, block, random_block(generator, 100, 4))
    return tile


def add_powers(generator, second, shifts):
    """Pairs whose sums are exact powers of two.

    The first tile holds 2^20 plus or minus a bit 6 + shift places lower. The second tile
    removes the low bit in rows 0 and 1, and the top bit in rows 2 and 3, so the sum
    leaves a single bit at many places of the adder.
    """
    tile = Tile(generator)
    for step in range(256):
        tile.exponents[step] = generator.randint(0, 255)
        tile.mantissas[step] = [0] * 8
    tile.exponents[0] = 130
    tile.mantissas[0] = [64] * 8
    for column, shift in enumerate(shifts):
        tile.exponents[column + 1] = 130 - shift
        tile.mantissas[column + 1][column] = -1 if second else 1
    for row in range(4):
        values = [0] * 32
        for step in range(9):
            if not second:
                values[step] = bf16(int(row >= 2 and step > 0), 127 + row, 0)
            elif (row >= 2) == (step == 0):
                values[step] = bf16(int(row >= 2), 127 + row, 0)
        tile.set_block(row, 0, values)
        for block in range(1, 8):
            tile.set_block(row, block, random_block(generator, generator.randint(100, 140), 5))
    return tile


def conversion_saturation(generator):
    tile = Tile(generator)
    for step in range(256):
        tile.exponents[step] = 255
        tile.mantissas[step] = [generator.randint(-128, 127) for _ in range(7)] + [0]
    for block in range(8):
        tile.set_block(0, block, [bf16(0, 254, generator.getrandbits(7)) for _ in range(32)])
        tile.set_block(1, block, [bf16(1, 254, generator.getrandbits(7)) for _ in range(32)])
        tile.set_block(2, block, random_block(generator, 254, 4))
        tile.set_block(3, block, random_block(generator, 200, 4))
    return tile


def conversion_edges(generator):
    """One product a cell, placed so that the FP32 exponents straddle 1 and 254."""
    tile = Tile(generator)
    for step in range(256):
        tile.exponents[step] = generator.randint(0, 255)
        tile.mantissas[step] = [0] * 8
    tile.exponents[0] = 3
    tile.exponents[1] = 255
    tile.mantissas[0] = [1, 2, 4, 8, 16, 32, 64, -128]
    tile.mantissas[1] = [1, 2, 4, 8, 16, 32, 64, -128]
    for row, (step, exponent) in enumerate([(0, 127), (0, 128), (1, 129), (1, 130)]):
        values = [bf16(generator.getrandbits(1), 0, generator.getrandbits(7)) for _ in range(32)]
        values[step] = bf16(0, exponent, 0)
        tile.set_block(row, 0, values)
        for block in range(1, 8):
            tile.set_block(row, block, random_block(generator, generator.randint(100, 140), 5))
    return tile


def add_cancel(generator, second):
    """Single products whose sums over two tiles cancel near the smallest normal."""
    tile = Tile(generator)
    for step in range(256):
        tile.exponents[step] = generator.randint(0, 255)
        tile.mantissas[step] = [0] * 8
    tile.exponents[0] = 6 if second else 7
    tile.mantissas[0] = [-5, -6, -4, -11, 13, -3, -13, 7] if second else [3, 3, 3, 5, -7, 2, 6, -3]
    for row in range(4):
        values = [0] * 32
        values[0] = bf16(0, 127 + row, 0)
        tile.set_block(row, 0, values)
        for block in range(1, 8):
            tile.set_block(row, block, random_block(generator, generator.randint(100, 140), 5))
    return tile


def add_stats(first, second, stats):
    for held, converted in zip(first, second):
        result = check_model.fp32_add(held, converted)
        total = check_model.fp32_value(held) + check_model.fp32_value(converted)
        if total == 0:
            stats["add_exact_zeros"] += 1
        elif result == 0:
            stats["add_flushes"] += 1
        elif (result & 0x7FFFFFFF) == check_model.FP32_MAX and abs(total) >= 2 ** 128:
            stats["add_saturations"] += 1
        elif (result >> 23) & 0xFF == 1:
            stats["add_smallest_normals"] += 1
        if result & 0x7FFFFF == 0 and result != 0 and (held & 0x7FFFFF) != 0:
            stats["add_powers_of_two"] += 1


# Each file holds 384 words of 128 bits, the activation beats and then the error beats.
# The case fails if the exact arithmetic no longer reaches the corners it was written for.
def write_case(name, tile, needs, limits=None):
    words = tile.words()
    stats = collections.Counter()
    converted, nonfinite = check_model.tile(words, 4, stats)
    path = os.path.join(CASES, name + ".hex")
    with open(path, "w") as handle:
        handle.write("// Generated by tests/gen_cases.py. Do not edit.\n")
        for word in words:
            handle.write(f"{word:032x}\n")
    report = ", ".join(f"{key} {stats[key]}" for key in sorted(stats))
    print(f"gen_cases: {name}: {report}", flush=True)
    missing = [key for key, count in needs.items() if stats[key] < count]
    missing += [key for key, count in (limits or {}).items() if stats[key] > count]
    if missing or nonfinite:
        sys.exit(f"gen_cases: FAIL, {name} misses {missing or 'finite errors'}")
    return converted


def main():
    os.makedirs(CASES, exist_ok=True)
    generator = random.Random(7)

    write_case("quantizer_ties", quantizer_ties(generator),
               {"quantizer_ties": 200, "quantizer_saturations": 32}, {"conversion_saturations": 0})
    write_case("accumulator_overflow", accumulator_overflow(generator),
               {"overflows": 100, "sums_at_range_edge": 2}, {"conversion_saturations": 0})
    write_case("exponent_extremes", exponent_extremes(generator),
               {"long_accumulator_shifts": 16, "product_shifted_to_minus_one": 10, "overflows": 10},
               {"conversion_saturations": 0, "conversion_flushes": 4})
    write_case("small_exponents", small_exponents(generator),
               {"overflows": 1}, {"conversion_saturations": 0, "conversion_flushes": 0})
    write_case("conversion_saturation", conversion_saturation(generator),
               {"conversion_saturations": 20})

    # The bench adds this tile to its own slot, so the sums also saturate
    edges = write_case("conversion_edges", conversion_edges(generator),
                       {"conversion_flushes": 6, "conversion_saturations": 6})
    stats = collections.Counter()
    add_stats(edges, edges, stats)
    print(f"gen_cases: conversion_edges added to itself: add_saturations {stats['add_saturations']}")
    if stats["add_saturations"] < 2:
        sys.exit("gen_cases: FAIL, conversion_edges gives no saturating sum")

    first = write_case("add_cancel_first", add_cancel(generator, False), {})
    second = write_case("add_cancel_second", add_cancel(generator, True), {})
    stats = collections.Counter()
    add_stats(first, second, stats)
    print(f"gen_cases: add_cancel pair: " + ", ".join(f"{key} {stats[key]}" for key in sorted(stats)))
    if stats["add_flushes"] < 4 or stats["add_exact_zeros"] < 4 or stats["add_smallest_normals"] < 1:
        sys.exit("gen_cases: FAIL, the add_cancel pair misses its corners")
    for name, shifts in (("add_powers_a", [0, 1, 3, 6, 8, 10, 13, 14]), ("add_powers_b", [2, 4, 5, 7, 9, 11, 12, 14])):
        first = write_case(name + "_first", add_powers(generator, False, shifts), {}, {"conversion_flushes": 0})
        second = write_case(name + "_second", add_powers(generator, True, shifts), {}, {"conversion_flushes": 0})
        stats = collections.Counter()
        add_stats(first, second, stats)
        print(f"gen_cases: {name} pair: add_powers_of_two {stats['add_powers_of_two']}")
        if stats["add_powers_of_two"] < 32:
            sys.exit(f"gen_cases: FAIL, the {name} pair gives fewer than 32 powers of two")
    print("gen_cases: done")


if __name__ == "__main__":
    main()
