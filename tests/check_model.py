#!/usr/bin/env python3
"""Independent check of the model arithmetic."""

import argparse
import os
import random
import subprocess
import sys
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build", "verif", "model_check")
CASES = os.path.join(ROOT, "tests", "cases")

FP32_MAX = 0x7F7FFFFF
MIN_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW = Fraction(2 ** 128)

ties_away = False


def round_half_even(value):
    """Round a non-negative Fraction to an integer."""
    whole = value.numerator // value.denominator
    rest = value - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and (ties_away or whole % 2 == 1)):
        whole += 1
    return whole


def fp32_value(bits):
    """Value of an FP32 word, with zero and subnormal read as zero."""
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    if exponent == 255:
        raise ValueError("non-finite operand")
    value = Fraction((1 << 23) | (bits & 0x7FFFFF)) * Fraction(2) ** (exponent - 150)
    return -value if bits >> 31 else value


def fp32_encode(value):
    """Round to 24 significant bits, saturate and flush as the gradient banks do."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    ulp = Fraction(2) ** (exponent - 23)
    magnitude = round_half_even(magnitude / ulp) * ulp
    if magnitude >= OVERFLOW:
        return (sign << 31) | FP32_MAX
    if magnitude < MIN_NORMAL:
        return 0
    exponent = 0
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1
    fraction = int(magnitude / Fraction(2) ** (exponent - 23)) - (1 << 23)
    return (sign << 31) | ((exponent + 127) << 23) | fraction


def convert(acc, exponent):
    """FP32 conversion of a 24-bit accumulator and its exponent."""
    if acc & (1 << 23):
        acc -= 1 << 24
    return fp32_encode(Fraction(acc) * Fraction(2) ** (exponent - 274))


def fp32_add(held, converted):
    return fp32_encode(fp32_value(held) + fp32_value(converted))


def quantize(value, block_exponent):
    """Mantissa of a BF16 value in a block, by exact rational rounding."""
    sign = value >> 15
    exponent = (value >> 7) & 0xFF
    if exponent in (0, 255):
        return 0
    real = Fraction(128 + (value & 0x7F)) * Fraction(2) ** (exponent - 134)
    q = min(round_half_even(real / Fraction(2) ** (block_exponent - 133)), 127)
    return -q if sign else q


def quantize_block(values, stats=None):
    if any(((v >> 7) & 0xFF) == 255 for v in values):
        if stats is not None:
            stats["nonfinite_blocks"] += 1
        return [0] * len(values), 0, True
    normals = [(v >> 7) & 0xFF for v in values if ((v >> 7) & 0xFF) not in (0, 255)]
    block_exponent = max(normals) if normals else 0
    mantissas = [quantize(v, block_exponent) for v in values]
    if stats is not None:
        for v, m in zip(values, mantissas):
            exponent = (v >> 7) & 0xFF
            if exponent in (0, 255):
                continue
            real = Fraction(128 + (v & 0x7F)) * Fraction(2) ** (exponent - 134)
            scaled = real / Fraction(2) ** (block_exponent - 133)
            if scaled - int(scaled) == Fraction(1, 2):
                stats["quantizer_ties"] += 1
            if scaled >= 127.5:
                stats["quantizer_saturations"] += 1
    return mantissas, block_exponent, False


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def accumulate(acc, exponent, operand, operand_exponent, first, stats=None):
    if first:
        return operand, operand_exponent
    difference = operand_exponent - exponent
    if difference >= 0:
        acc >>= difference
        exponent = operand_exponent
        if stats is not None and difference >= 24:
            stats["long_accumulator_shifts"] += 1
    else:
        operand >>= -difference
        if stats is not None and -difference >= 24 and operand == -1:
            stats["product_shifted_to_minus_one"] += 1
    total = acc + operand
    if stats is not None and total in (1 << 23, -(1 << 23)):
        stats["sums_at_range_edge"] += 1
    if total > (1 << 23) - 1 or total < -(1 << 23):
        total >>= 1
        exponent += 1
        if stats is not None:
            stats["overflows"] += 1
    assert exponent <= 519
    return total, exponent


def tile(words, rows, stats=None):
    """Converted values and the non-finite flag of a tile of 256 + 128 words."""
    act, err = words[:256], words[256:]
    mantissas = [[0] * 256 for _ in range(rows)]
    exponents = [[0] * 8 for _ in range(rows)]
    nonfinite = False
    for row in range(rows):
        for block in range(8):
            values = []
            for step in range(32 * block, 32 * block + 32):
                values.append((err[step // 2] >> (64 * (step % 2) + 16 * row)) & 0xFFFF)
            block_mantissas, exponents[row][block], flag = quantize_block(values, stats)
            nonfinite |= flag
            mantissas[row][32 * block:32 * block + 32] = block_mantissas
    converted = []
    for row in range(rows):
        for column in range(8):
            acc, exponent = 0, 0
            for step in range(256):
                a = signed((act[step] >> (8 * column)) & 0xFF, 8)
                m = mantissas[row][step]
                operand_exponent = 0 if a == 0 or m == 0 else ((act[step] >> 64) & 0xFF) + exponents[row][step // 32]
                acc, exponent = accumulate(acc, exponent, 256 * a * m, operand_exponent, step == 0, stats)
            value = convert(acc & 0xFFFFFF, exponent)
            if stats is not None:
                magnitude = abs(acc)
                if acc != 0:
                    biased = magnitude.bit_length() - 1 + exponent - 147
                    if biased <= 0:
                        stats["conversion_flushes"] += 1
                    elif biased >= 255:
                        stats["conversion_saturations"] += 1
            converted.append(value)
    return converted, nonfinite


def read_case(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    if len(words) != 384:
        raise ValueError(f"{path}: {len(words)} words, expected 384")
    return words


def random_fp32(generator, low=1, high=254):
    return (generator.getrandbits(1) << 31) | (generator.randint(low, high) << 23) | generator.getrandbits(23)


def make_vectors(generator):
    """Edge and random operands: (kind, a, b)."""
    vectors = []

    # Conversion edges and random accumulators
    accs = [0, 1, 0xFFFFFF, 0x7FFFFF, 0x800000, 0x800001, 0x400000, 0xC00000, 0x000100, 0xFFFF00]
    exponents = [0, 1, 100, 123, 124, 125, 146, 147, 148, 170, 171, 377, 378, 379, 380, 400, 401, 402, 509, 519]
    for acc in accs:
        for exponent in exponents:
            vectors.append((0, (exponent << 24) | acc, 0))
    for _ in range(3000):
        acc = generator.getrandbits(24) >> generator.randint(0, 23)
        if generator.getrandbits(1):
            acc = (-acc) & 0xFFFFFF
        vectors.append((0, (generator.randint(0, 519) << 24) | acc, 0))

    # Random sums over a spread of exponent differences
    for _ in range(3000):
        held = random_fp32(generator)
        difference = generator.choice([0, 0, 1, 2, 3, 8, 23, 24, 25, 26, 30, 60, 200])
        exponent = ((held >> 23) & 0xFF) - difference * generator.choice([-1, 1])
        exponent = min(max(exponent, 1), 254)
        converted = (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
        vectors.append((1, held, converted))

    # Ties and near ties: an addend of half a unit in the last place
    for _ in range(1500):
        exponent = generator.randint(26, 254)
        held = (generator.getrandbits(1) << 31) | (exponent << 23) | generator.getrandbits(23)
        sign = (held >> 31) ^ generator.choice([0, 0, 1])
        low_fraction = generator.choice([0, 0, 0, 1, 0x7FFFFF])
        vectors.append((1, held, (sign << 31) | ((exponent - 24) << 23) | low_fraction))
        vectors.append((1, (sign << 31) | ((exponent - 24) << 23) | low_fraction, held))

    # Overflow, underflow, cancellation, zeros and subnormals
    for _ in range(800):
        held = (generator.getrandbits(1) << 31) | (generator.randint(252, 254) << 23) | generator.getrandbits(23)
        converted = (held & 0x80000000) | (generator.randint(250, 254) << 23) | generator.getrandbits(23)
        vectors.append((1, held, converted))
        small = (generator.getrandbits(1) << 31) | (generator.randint(1, 3) << 23) | generator.getrandbits(23)
        other = (small ^ 0x80000000) & 0xFF800000 | generator.getrandbits(23)
        other = (other & ~0x7F800000) | (generator.randint(1, 3) << 23)
        vectors.append((1, small, other))
        vectors.append((1, small, small ^ 0x80000000))
        subnormal = (generator.getrandbits(1) << 31) | generator.getrandbits(23)
        vectors.append((1, subnormal, random_fp32(generator)))
        vectors.append((1, subnormal, random_fp32(generator, 1, 2)))
    for held in (0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000):
        for converted in (0x00000000, 0x7F7FFFFF, 0xFF7FFFFF, 0x00800000, 0x80800000, 0x3F800000, 0x00800001):
            vectors.append((1, held, converted))

    # Quantizer: every exponent distance and fraction, both signs
    for block_exponent in (1, 2, 8, 9, 10, 127, 200, 254):
        for exponent in range(0, block_exponent + 1):
            if block_exponent - exponent > 12 and exponent not in (0, 1):
                continue
            for fraction in range(128):
                for sign in (0, 1):
                    vectors.append((2, (sign << 15) | (exponent << 7) | fraction, block_exponent))
    return vectors


def reference(kind, a, b):
    if kind == 0:
        return convert(a & 0xFFFFFF, (a >> 24) & 0x3FF)
    if kind == 1:
        return fp32_add(a & 0xFFFFFFFF, b & 0xFFFFFFFF)
    return quantize(a & 0xFFFF, b & 0xFF) & 0xFF


def build_program():
    os.makedirs(BUILD, exist_ok=True)
    command = ["verilator", "--binary", "-Wno-fatal", "-j", "4", "--Mdir", os.path.join(BUILD, "obj"),
               "--top-module", "wge_model_vectors", "-o", "model_vectors",
               os.path.join(ROOT, "model", "wge_model_pkg.sv"), os.path.join(ROOT, "tests", "model_vectors.sv")]
    print("check_model: building the model program", flush=True)
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-4000:], result.stderr[-4000:])
        sys.exit("check_model: FAIL, the model program did not build")
    return os.path.join(BUILD, "obj", "model_vectors")


def run_program(program, arguments):
    result = subprocess.run([program] + arguments, capture_output=True, text=True, cwd=ROOT)
    if result.returncode != 0:
        print(result.stdout[-2000:], result.stderr[-2000:])
        sys.exit("check_model: FAIL, the model program stopped with an error")
    return result.stdout.splitlines()


def main():
    global ties_away
    parser = argparse.ArgumentParser(description=__doc__)
    # With --self-test the reference rounds ties away from zero, and the comparison must fail
    parser.add_argument("--self-test", action="store_true", help="round ties away from zero in the reference")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    ties_away = arguments.self_test

    program = build_program()
    generator = random.Random(arguments.seed)
    vectors = make_vectors(generator)
    path = os.path.join(BUILD, "vectors.hex")
    with open(path, "w") as handle:
        for kind, a, b in vectors:
            handle.write(f"{kind:02x}{a & ((1 << 40) - 1):010x}{b & ((1 << 40) - 1):010x}\n")
    print(f"check_model: {len(vectors)} vectors written to {os.path.relpath(path, ROOT)}", flush=True)

    lines = run_program(program, [f"+vectors={path}", f"+count={len(vectors)}"])
    printed = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].isdigit():
            printed[int(fields[0])] = int(fields[1], 16)
    with open(os.path.join(BUILD, "vectors.out"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    names = ("conversion", "add", "quantizer")
    checked = [0, 0, 0]
    failures = [0, 0, 0]
    for index, (kind, a, b) in enumerate(vectors):
        expected = reference(kind, a, b)
        got = printed.get(index)
        if got is not None and kind == 2:
            got &= 0xFF
        checked[kind] += 1
        if got != expected:
            failures[kind] += 1
            if sum(failures) <= 10:
                print(f"  mismatch {names[kind]} a={a:010x} b={b:010x}: model {got if got is None else hex(got)}, "
                      f"reference {expected:#010x}")
    for kind in range(3):
        print(f"check_model: {names[kind]}: {checked[kind]} vectors, {failures[kind]} mismatches", flush=True)

    # Compare whole tiles of the generated cases
    tiles = 0
    if os.path.isdir(CASES):
        for name in sorted(os.listdir(CASES)):
            if not name.endswith(".hex"):
                continue
            words = read_case(os.path.join(CASES, name))
            for rows in (4, 3):
                expected, nonfinite = tile(words, rows)
                lines = run_program(program, [f"+tile={os.path.join(CASES, name)}", f"+rows={rows}"])
                got = [int(line.split()[2], 16) for line in lines if line.startswith("tile ")]
                got_nonfinite = [line for line in lines if line.startswith("nonfinite ")]
                tiles += 1
                if got != expected or got_nonfinite != [f"nonfinite {int(nonfinite)}"]:
                    failures[0] += 1
                    print(f"  mismatch in tile {name} with {rows} rows")
        print(f"check_model: {tiles} case tiles compared", flush=True)

    if sum(failures) or tiles == 0:
        print("check_model: FAIL")
        sys.exit(1)
    print("check_model: PASS")


if __name__ == "__main__":
    main()
