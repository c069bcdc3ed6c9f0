#!/usr/bin/env python3
"""Row hash constants of the sketch, with their checks.

Each row r maps a 24-bit key to a bucket index in two rounds:

    a = M1[r] * key XOR C1[r]     24x24 over GF(2), three or four ones in a matrix row
    b = S(a)                      S-box on every nibble
    c = M2[r] * b XOR C2[r]       24x24 over GF(2), three or four ones in a matrix row
    d = S(c)
    h = Q[r] * d                  8x24 over GF(2)

A matrix row j is a 24-bit mask, and output bit j is the parity of mask & input.
The mixing rows may not all have four ones, because a square matrix whose rows
all have even weight maps the all-ones vector to zero and is singular.
The constants are drawn from Python's random module with a fixed seed, so every
run gives the same package. The script exits with status 1 if a check fails.
"""

import argparse
import pathlib
import random
import sys

SEED = 7301
ROWS = 3
KEY_BITS = 24
INDEX_BITS = 8
MIX_WEIGHTS = (3, 4)
OUTPUT_WEIGHTS = (12,)
DRAW_LIMIT = 10000

# PRESENT S-box, input 0 gives 0xC
SBOX = (0xC, 0x5, 0x6, 0xB, 0x9, 0x0, 0xA, 0xD, 0x3, 0xE, 0xF, 0x8, 0x4, 0x7, 0x1, 0x2)

FLIP_KEYS = 2000
FLIP_SEED = 11

PACKAGE = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "hcd_hash_pkg.sv"


def parity(value):
    return bin(value).count("1") & 1


def multiply(matrix, vector):
    result = 0
    for j, mask in enumerate(matrix):
        result |= parity(mask & vector) << j
    return result


def byte_tables(matrix):
    """Products of the matrix with every value of each input byte, for fast hashing."""
    return [[multiply(matrix, value << (8 * byte)) for value in range(256)]
            for byte in range(KEY_BITS // 8)]


def fast_multiply(tables, vector):
    return tables[0][vector & 0xFF] ^ tables[1][vector >> 8 & 0xFF] ^ tables[2][vector >> 16]


def substitute(value):
    result = 0
    for j in range(KEY_BITS // 4):
        result |= SBOX[(value >> (4 * j)) & 0xF] << (4 * j)
    return result


def rank(matrix):
    """Rank over GF(2) of a list of row masks."""
    rows = list(matrix)
    count = 0
    for bit in range(KEY_BITS):
        pivot = next((i for i in range(count, len(rows)) if rows[i] >> bit & 1), None)
        if pivot is None:
            continue
        rows[count], rows[pivot] = rows[pivot], rows[count]
        for i in range(len(rows)):
            if i != count and rows[i] >> bit & 1:
                rows[i] ^= rows[count]
        count += 1
    return count


def random_mask(generator, weights):
    bits = generator.sample(range(KEY_BITS), generator.choice(weights))
    return sum(1 << bit for bit in bits)


def random_matrix(generator, height, weights):
    # Draw again until the matrix has full rank; the draw order stays fixed by the seed.
    for _ in range(DRAW_LIMIT):
        matrix = [random_mask(generator, weights) for _ in range(height)]
        if rank(matrix) == height:
            return matrix
    raise RuntimeError(f"no full-rank {height}x{KEY_BITS} matrix in {DRAW_LIMIT} draws")


def constants(seed=SEED):
    """Return the constants as a dict of lists indexed by row."""
    generator = random.Random(seed)
    table = {"M1": [], "C1": [], "M2": [], "C2": [], "Q": []}
    for _ in range(ROWS):
        table["M1"].append(random_matrix(generator, KEY_BITS, MIX_WEIGHTS))
        table["C1"].append(generator.getrandbits(KEY_BITS))
        table["M2"].append(random_matrix(generator, KEY_BITS, MIX_WEIGHTS))
        table["C2"].append(generator.getrandbits(KEY_BITS))
        table["Q"].append(random_matrix(generator, INDEX_BITS, OUTPUT_WEIGHTS))
    return table


CONSTANTS = constants()


def row_hasher(row, table=None):
    """Return a function that gives the bucket index of a key in one row."""
    table = table or CONSTANTS
    first = byte_tables(table["M1"][row])
    second = byte_tables(table["M2"][row])
    last = byte_tables(table["Q"][row])
    sbox_byte = [SBOX[value & 0xF] | SBOX[value >> 4] << 4 for value in range(256)]

    def substitute_fast(value):
        return (sbox_byte[value & 0xFF] | sbox_byte[value >> 8 & 0xFF] << 8
                | sbox_byte[value >> 16] << 16)

    def index(key):
        a = fast_multiply(first, key) ^ table["C1"][row]
        c = fast_multiply(second, substitute_fast(a)) ^ table["C2"][row]
        return fast_multiply(last, substitute_fast(c))

    return index


_HASHERS = [row_hasher(row) for row in range(ROWS)]


def row_hash(row, key, table=None):
    """Bucket index of a key in a row, computed the way the hardware does."""
    table = table or CONSTANTS
    a = multiply(table["M1"][row], key) ^ table["C1"][row]
    b = substitute(a)
    c = multiply(table["M2"][row], b) ^ table["C2"][row]
    d = substitute(c)
    return multiply(table["Q"][row], d)


def hash_index(row, key):
    """Fast form of row_hash for the package constants."""
    return _HASHERS[row](key)


def check(table):
    """Return a list of failed checks (empty when all pass)."""
    failures = []

    for row in range(ROWS):
        for name, height in (("M1", KEY_BITS), ("M2", KEY_BITS), ("Q", INDEX_BITS)):
            found = rank(table[name][row])
            if found != height:
                failures.append(f"{name}[{row}] has rank {found}, expected {height}")

    # Flip every key bit of many random keys; each output bit must change for some key.
    generator = random.Random(FLIP_SEED)
    keys = [generator.getrandbits(KEY_BITS) for _ in range(FLIP_KEYS)]
    full = (1 << INDEX_BITS) - 1
    for row in range(ROWS):
        index = row_hasher(row, table)
        for bit in range(KEY_BITS):
            changed = 0
            for key in keys:
                changed |= index(key) ^ index(key ^ (1 << bit))
            if changed != full:
                failures.append(
                    f"row {row}: key bit {bit} never changes index bits {full & ~changed:#04x}")

    return failures


def plant_defect(table, defect):
    if defect == "rank":
        table["M1"][0][1] = table["M1"][0][0]
    elif defect == "diffusion":
        table["M1"][0] = [mask & ~1 for mask in table["M1"][0]]


def package_text(table):
    lines = [
        "// Generated by model/gen_hash.py, do not edit",
        f"// Seed {SEED}; run the generator again to change the constants",
        "",
        "package hcd_hash_pkg;",
        "",
    ]

    def matrix_lines(name, height):
        lines.append(f"  localparam logic [23:0] {name} [3][{height}] = '{{")
        for row in range(ROWS):
            masks = ", ".join(f"24'h{mask:06x}" for mask in table[name][row])
            end = "," if row < ROWS - 1 else ""
            lines.append(f"    '{{{masks}}}{end}")
        lines.append("  };")
        lines.append("")

    def vector_lines(name):
        values = ", ".join(f"24'h{value:06x}" for value in table[name])
        lines.append(f"  localparam logic [23:0] {name} [3] = '{{{values}}};")
        lines.append("")

    matrix_lines("M1", KEY_BITS)
    vector_lines("C1")
    matrix_lines("M2", KEY_BITS)
    vector_lines("C2")
    matrix_lines("Q", INDEX_BITS)
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def rst_table(table):
    header = ("Constant", "Row 0", "Row 1", "Row 2")
    body = []
    for name, height in (("M1", KEY_BITS), ("C1", None), ("M2", KEY_BITS), ("C2", None),
                         ("Q", INDEX_BITS)):
        if height is None:
            body.append((name, *(f"{table[name][row]:06x}" for row in range(ROWS))))
            continue
        for j in range(height):
            body.append((f"{name} row {j}",
                         *(f"{table[name][row][j]:06x}" for row in range(ROWS))))
    widths = [max(len(line[i]) for line in [header] + body) for i in range(4)]
    rule = "  ".join("=" * width for width in widths)
    out = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(),
           rule]
    out += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip()
            for line in body]
    out.append(rule)
    return "\n".join(out) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Generate and check the row hash constants.")
    parser.add_argument("--table", action="store_true", help="print the constants as an RST table")
    parser.add_argument("--check", action="store_true", help="run the checks only")
    parser.add_argument("--output", type=pathlib.Path, default=PACKAGE,
                        help="package file to write")
    parser.add_argument("--defect", choices=("rank", "diffusion"),
                        help="plant a known fault to see the checks fail")
    options = parser.parse_args()

    table = constants()
    if options.defect:
        plant_defect(table, options.defect)

    failures = check(table)
    for failure in failures:
        print(f"gen_hash: FAIL {failure}", file=sys.stderr)
    if failures:
        return 1

    if options.table:
        sys.stdout.write(rst_table(table))
    elif not options.check:
        options.output.write_text(package_text(table))
        print(f"gen_hash: wrote {options.output}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
