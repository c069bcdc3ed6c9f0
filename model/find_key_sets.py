#!/usr/bin/env python3
"""Key sets that only one row can decode, for the hazard run of the testbench.

Two keys that share their buckets in all three rows are never pure, so they
stay in the sketch for the whole decode. Keys that share those buckets in two
rows can then be found only by the third row. We search the whole key space
with the row hash for such pairs, build the sets around them, check that every
decode of the planned epochs peels to exactly the expected keys in any order,
and write them to tests/cases/row_only_keys.txt. With --package the script
turns that file into the bench's package tb/hcd_tb_keys_pkg.sv.
"""

import argparse
import pathlib
import random
import sys

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_hash  # noqa: E402
import reference  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE_FILE = ROOT / "tests" / "cases" / "row_only_keys.txt"
PACKAGE_FILE = ROOT / "tb" / "hcd_tb_keys_pkg.sv"

SEED = 2024
ROWS = 3
KEYS = 1 << 24

# One sticky set per row fills every entry of a peel queue exactly once
STICKY_KEYS = 32
TWO_STEP_KEYS = 3
BLOCKERS = 2
COUNT_LOW = 20
COUNT_HIGH = 150
ORDERS = 200

ROLES = {"row": 0, "pair": 1, "blocker": 2}

# Sets and their phases, in the order the hazard run plays them. Each entry
# is one epoch: the set and the count column, or None for an empty epoch.
EPOCHS = [("sticky0", 0), None, ("sticky1", 0), None, ("sticky2", 0), None,
          ("two_step", 0), ("two_step", 1), ("two_step", 2), None]


# Row hash of every key

def all_hashes():
    keys = np.arange(KEYS, dtype=np.uint32)
    sbox = np.array([gen_hash.SBOX[v & 0xF] | gen_hash.SBOX[v >> 4] << 4 for v in range(256)],
                    dtype=np.uint32)

    def multiply(matrix, value):
        tables = [np.array(t, dtype=np.uint32) for t in gen_hash.byte_tables(matrix)]
        return tables[0][value & 0xFF] ^ tables[1][(value >> 8) & 0xFF] ^ tables[2][value >> 16]

    def substitute(value):
        return sbox[value & 0xFF] | sbox[(value >> 8) & 0xFF] << 8 | sbox[value >> 16] << 16

    table = gen_hash.CONSTANTS
    hashes = []
    for row in range(ROWS):
        a = multiply(table["M1"][row], keys) ^ np.uint32(table["C1"][row])
        c = multiply(table["M2"][row], substitute(a)) ^ np.uint32(table["C2"][row])
        hashes.append(multiply(table["Q"][row], substitute(c)).astype(np.uint8))

    # The vector form must agree with the model's hash
    generator = random.Random(1)
    for _ in range(2000):
        key = generator.getrandbits(24)
        for row in range(ROWS):
            if int(hashes[row][key]) != gen_hash.row_hash(row, key):
                raise RuntimeError(f"vector hash differs from gen_hash for key {key:06x}")
    return hashes


class Search:
    def __init__(self, hashes, generator):
        self.hashes = hashes
        self.generator = generator
        self.taken = [set() for _ in range(ROWS)]
        self.used = set()
        self.triple = (hashes[0].astype(np.uint32) << 16 | hashes[1].astype(np.uint32) << 8
                       | hashes[2].astype(np.uint32))

    def buckets(self, key):
        return [int(self.hashes[row][key]) for row in range(ROWS)]

    def take(self, key):
        self.used.add(key)
        for row, bucket in enumerate(self.buckets(key)):
            self.taken[row].add(bucket)

    def clear(self):
        self.taken = [set() for _ in range(ROWS)]

    def full_pair(self):
        """Two keys with the same bucket in every row, all buckets free."""
        while True:
            key = self.generator.randrange(KEYS)
            if key in self.used or any(b in self.taken[r] for r, b in enumerate(self.buckets(key))):
                continue
            matches = np.flatnonzero(self.triple == self.triple[key])
            matches = [int(m) for m in matches if m != key and int(m) not in self.used]
            if matches:
                partner = self.generator.choice(matches)
                self.take(key)
                self.take(partner)
                return key, partner

    def row_keys(self, row, pair_key):
        """Keys in the pair's buckets of the other two rows, each with a free bucket in 'row'."""
        first = (row + 1) % ROWS
        second = (row + 2) % ROWS
        mask = ((self.hashes[first] == self.hashes[first][pair_key])
                & (self.hashes[second] == self.hashes[second][pair_key]))
        keys = [int(k) for k in np.flatnonzero(mask)]
        self.generator.shuffle(keys)
        return [k for k in keys if k not in self.used]

    def free_in_row(self, row, key):
        return int(self.hashes[row][key]) not in self.taken[row]

    def blockers(self, row, bucket, count):
        """Keys in 'bucket' of 'row' whose other buckets are free, candidates only."""
        others = [r for r in range(ROWS) if r != row]
        candidates = np.flatnonzero(self.hashes[row] == bucket)
        picked = []
        for key in self.generator.sample(list(candidates), min(count, len(candidates))):
            key = int(key)
            if key in self.used:
                continue
            if all(int(self.hashes[r][key]) not in self.taken[r] for r in others):
                picked.append(key)
        return picked


def random_count(generator):
    return generator.randint(COUNT_LOW, COUNT_HIGH)


def build_sets(search):
    generator = search.generator
    sets = {}

    # Sticky sets: one full pair and STICKY_KEYS keys only row r can find
    for row in range(ROWS):
        search.clear()
        entries = []
        pair = search.full_pair()
        for key in pair:
            entries.append(("pair", row, key, [random_count(generator)]))
        found = 0
        for key in search.row_keys(row, pair[0]):
            if found == STICKY_KEYS:
                break
            if search.free_in_row(row, key):
                search.take(key)
                entries.append(("row", row, key, [random_count(generator)]))
                found += 1
        if found < STICKY_KEYS:
            raise RuntimeError(f"only {found} sticky keys for row {row}")
        sets[f"sticky{row}"] = entries

    # Two-step set: in each row, keys that the row can find only after it has
    # subtracted the blockers in their bucket, which the other rows find at once.
    # The blockers of a row take each key bit at both values.
    search.clear()
    entries = []
    pairs = [search.full_pair() for _ in range(ROWS)]
    for row in range(ROWS):
        for key in pairs[row]:
            entries.append(("pair", row, key, three_counts(generator)))
        row_candidates = [k for k in search.row_keys(row, pairs[row][0]) if search.free_in_row(row, k)]
        seen = set()
        for key in row_candidates[:TWO_STEP_KEYS]:
            search.take(key)
            entries.append(("row", row, key, three_counts(generator)))
            bucket = int(search.hashes[row][key])
            for _ in range(BLOCKERS):
                candidates = search.blockers(row, bucket, 4000)
                best = max(candidates, key=lambda k: len(bit_values(k) - seen))
                seen |= bit_values(best)
                search.take(best)
                entries.append(("blocker", row, best, three_counts(generator)))
        if len(seen) != 48:
            raise RuntimeError(f"blockers of row {row} miss some bit values")
    sets["two_step"] = entries
    return sets


def bit_values(key):
    return {(bit, key >> bit & 1) for bit in range(24)}


def three_counts(generator):
    counts = [random_count(generator)]
    while len(counts) < 3:
        value = random_count(generator)
        if value != counts[-1]:
            counts.append(value)
    return counts


# Checks

def decode_changes(sets):
    """Change set of every decode in EPOCHS, with the keys that must stay unpeeled."""
    decodes = []
    previous = {}
    for epoch in EPOCHS:
        current = {}
        stuck = set()
        if epoch is not None:
            name, column = epoch
            for role, _, key, counts in sets[name]:
                current[key] = counts[column]
        changes = {}
        for key in set(previous) | set(current):
            change = current.get(key, 0) - previous.get(key, 0)
            if change:
                changes[key] = change
        for entries in sets.values():
            for role, _, key, _ in entries:
                if role == "pair" and key in changes:
                    stuck.add(key)
        decodes.append((changes, stuck))
        previous = current
    return decodes


def check_decode(changes, stuck, generator):
    """Peel in many random orders; every pure bucket must hold one key alone."""
    hash_function = reference.RowHash()
    for key, change in changes.items():
        if change % 1024 == 0 or abs(change) > 32767:
            return f"change {change} of key {key:06x} cannot be decoded"

    def judge(row, bucket):
        word = words[row][bucket]
        if reference.is_alias(word):
            return f"row {row} bucket {bucket} looks like an alias"
        found = reference.pure(hash_function, row, bucket, word)
        if found is None:
            pure.discard((row, bucket))
            return None
        key, count = found
        if members[row][bucket] != {key} or count != changes[key] & 0xFFFF:
            return f"row {row} bucket {bucket} looks pure for key {key:06x}"
        pure.add((row, bucket))
        return None

    for _ in range(ORDERS):
        words = [[reference.zero_word() for _ in range(256)] for _ in range(ROWS)]
        members = [[set() for _ in range(256)] for _ in range(ROWS)]
        pure = set()
        for key, change in changes.items():
            for row in range(ROWS):
                bucket = hash_function(row, key)
                reference.add_key(words[row][bucket], key, change)
                members[row][bucket].add(key)
        for row in range(ROWS):
            for bucket in range(256):
                problem = judge(row, bucket)
                if problem:
                    return problem
        left = set(changes)
        while pure:
            row, bucket = generator.choice(sorted(pure))
            key = next(iter(members[row][bucket]))
            for row in range(ROWS):
                bucket = hash_function(row, key)
                reference.add_key(words[row][bucket], key, -changes[key])
                members[row][bucket].discard(key)
                problem = judge(row, bucket)
                if problem:
                    return problem
            left.discard(key)
        if left != stuck:
            return f"{len(left)} keys left, expected the {len(stuck)} keys of the full pairs"
    return None


def check_sets(sets, generator):
    failures = []
    for number, (changes, stuck) in enumerate(decode_changes(sets)):
        problem = check_decode(changes, stuck, generator)
        if problem:
            failures.append(f"decode {number}: {problem}")
    return failures


# Case file and package

def write_case(sets, path):
    lines = [f"# Made by model/find_key_sets.py (python3 model/find_key_sets.py, seed {SEED}); "
             "regenerate tb/hcd_tb_keys_pkg.sv with --package after a change",
             "# set role row key counts"]
    for name, entries in sets.items():
        for role, row, key, counts in entries:
            lines.append(f"{name} {role} {row} {key:06x} " + " ".join(str(c) for c in counts))
    path.write_text("\n".join(lines) + "\n")


def read_case(path):
    sets = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        name, role, row, key = fields[0], fields[1], int(fields[2]), int(fields[3], 16)
        counts = [int(c) for c in fields[4:]]
        sets.setdefault(name, []).append((role, row, key, counts))
    return sets


def package_text(sets):
    names = list(sets)
    entries = [(names.index(name), ROLES[role], row, key, counts + [0] * (3 - len(counts)))
               for name in names for role, row, key, counts in sets[name]]

    def column(values):
        text = []
        for start in range(0, len(values), 8):
            text.append("    " + ", ".join(values[start:start + 8]))
        return ",\n".join(text)

    lines = [
        "// Generated by model/find_key_sets.py --package from tests/cases/row_only_keys.txt, do not edit",
        "",
        "package hcd_tb_keys_pkg;",
        "",
        f"  localparam int KEY_SET_ENTRIES = {len(entries)};",
        "",
    ]
    for number, name in enumerate(names):
        lines.append(f"  localparam int SET_{name.upper()} = {number};")
    lines.append("")
    for name, value in ROLES.items():
        lines.append(f"  localparam int ROLE_{name.upper()} = {value};")
    lines.append("")
    lines.append("  localparam int KEY_SET_NAME [KEY_SET_ENTRIES] = '{")
    lines.append(column([str(e[0]) for e in entries]))
    lines.append("  };")
    lines.append("")
    lines.append("  localparam int KEY_SET_ROLE [KEY_SET_ENTRIES] = '{")
    lines.append(column([str(e[1]) for e in entries]))
    lines.append("  };")
    lines.append("")
    lines.append("  localparam int KEY_SET_ROW [KEY_SET_ENTRIES] = '{")
    lines.append(column([str(e[2]) for e in entries]))
    lines.append("  };")
    lines.append("")
    lines.append("  localparam int KEY_SET_KEY [KEY_SET_ENTRIES] = '{")
    lines.append(column([f"'h{e[3]:06x}" for e in entries]))
    lines.append("  };")
    lines.append("")
    lines.append("  localparam int KEY_SET_COUNT [KEY_SET_ENTRIES][3] = '{")
    lines.append(column(["'{" + ", ".join(str(c) for c in e[4]) + "}" for e in entries]))
    lines.append("  };")
    lines.append("")
    lines.append("endpackage")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--package", action="store_true",
                        help="check the case file and write the bench package from it")
    parser.add_argument("--case", type=pathlib.Path, default=CASE_FILE,
                        help="case file read by --package")
    arguments = parser.parse_args()

    generator = random.Random(SEED)
    if arguments.package:
        sets = read_case(arguments.case)
    else:
        sets = build_sets(Search(all_hashes(), generator))

    failures = check_sets(sets, generator)
    for failure in failures:
        print(f"find_key_sets: {failure}", file=sys.stderr)
    if failures:
        return 1

    if arguments.package:
        PACKAGE_FILE.write_text(package_text(sets))
        print(f"wrote {PACKAGE_FILE.relative_to(ROOT)}")
    else:
        write_case(sets, CASE_FILE)
        print(f"wrote {CASE_FILE.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
