"""Reference model of the Cactus-HCD sketch, one epoch at a time.

The model keeps the nine banks as lists of words and applies the same lane
arithmetic as the hardware: updates into the accumulate copy, the turnover into
the decode copy, a decode that peels until no pure bucket is left, and the
clear pass. It is not cycle accurate. Its peel order is fixed (rows in turn,
recheck bits before the scan pointer), which gives the hardware's report set
for any traffic without a change that is a nonzero multiple of 1024.
"""

import os
import sys
from dataclasses import dataclass, field

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_hash  # noqa: E402

ROWS = 3
COPIES = 3
BUCKETS = 256
KEY_BITS = 24
COUNT_MASK = 0xFFFF
SUM_MASK = 0x3FF
THRESHOLD_MASK = 0xFFFF

# A peel costs at least two port cycles, so no decode within its budget
# of 8,192 cycles can commit more keys than this.
PEEL_LIMIT = 4096


# Bucket words

def zero_word():
    return [0] * (1 + KEY_BITS)


def add_key(word, key, amount):
    """Add amount copies of key to a word in place (amount may be negative)."""
    word[0] = (word[0] + amount) & COUNT_MASK
    for bit in range(KEY_BITS):
        if key >> bit & 1:
            word[1 + bit] = (word[1 + bit] + amount) & SUM_MASK


def subtract_word(minuend, subtrahend):
    """Lane-wise difference, as the turnover writes it."""
    result = [(minuend[0] - subtrahend[0]) & COUNT_MASK]
    for bit in range(KEY_BITS):
        result.append((minuend[1 + bit] - subtrahend[1 + bit]) & SUM_MASK)
    return result


def pack_word(word):
    """256-bit word as the bank stores it."""
    value = word[0]
    for bit in range(KEY_BITS):
        value |= word[1 + bit] << (16 + 10 * bit)
    return value


def unpack_word(value):
    word = [value & COUNT_MASK]
    for bit in range(KEY_BITS):
        word.append(value >> (16 + 10 * bit) & SUM_MASK)
    return word


def is_alias(word):
    """Nonzero count whose low ten bits and every sum are zero."""
    return word[0] != 0 and word[0] & SUM_MASK == 0 and not any(word[1:])


def signed_change(count):
    return count - 0x10000 if count & 0x8000 else count


def magnitude(count):
    """Absolute value of the 16-bit change, with 0x8000 taken as 32768."""
    return abs(signed_change(count & COUNT_MASK))


def report_word(key, count, epoch):
    return (epoch & 0xFF) << 40 | (count & COUNT_MASK) << 24 | (key & 0xFFFFFF)


def split_report(word):
    return word & 0xFFFFFF, word >> 24 & COUNT_MASK, word >> 40 & 0xFF


# Hash

class RowHash:
    """Cached row hash; the default is the generated nonlinear hash."""

    def __init__(self, function=None):
        self.function = function or gen_hash.row_hash
        self.cache = {}

    def __call__(self, row, key):
        entry = (row, key)
        index = self.cache.get(entry)
        if index is None:
            index = self.function(row, key)
            self.cache[entry] = index
        return index


def decoded_key(word):
    """Key and count that a pure-looking word stands for, else None."""
    low = word[0] & SUM_MASK
    if low == 0:
        return None
    key = 0
    for bit in range(KEY_BITS):
        value = word[1 + bit]
        if value == low:
            key |= 1 << bit
        elif value != 0:
            return None
    return key, word[0]


def pure(hash_function, row, index, word):
    found = decoded_key(word)
    if found is None or hash_function(row, found[0]) != index:
        return None
    return found


# Descriptor slots

def counted_slots(valid, init_busy=None):
    """Apply the one-in-two rule to a slot sequence.

    A valid slot right after a counted one still crosses the block but is not
    counted, and it is a contract break. Returns the counted flags and the
    number of breaks.
    """
    flags = []
    breaks = 0
    previous = False
    for cycle, slot in enumerate(valid):
        busy = bool(init_busy and init_busy[cycle])
        count = bool(slot) and not busy and not previous
        if slot and not busy and previous:
            breaks += 1
        flags.append(count)
        previous = count
    return flags, breaks


# Sketch

@dataclass
class Decode:
    epoch: int
    reports_enabled: bool
    threshold: int
    reports: set = field(default_factory=set)
    peels: list = field(default_factory=list)
    alias: bool = False
    stopped: bool = False
    residue: int = 0

    @property
    def changes(self):
        """Reported changes as a dict of key to signed change."""
        result = {}
        for word in self.reports:
            key, count, _ = split_report(word)
            result[key] = signed_change(count)
        return result


class Sketch:
    def __init__(self, hash_function=None):
        self.hash = RowHash(hash_function)
        self.reset()

    def reset(self):
        """Core reset and the init pass that follows it."""
        self.banks = [[[zero_word() for _ in range(BUCKETS)] for _ in range(COPIES)]
                      for _ in range(ROWS)]
        self.epoch = 0
        self.forecast_valid = 0
        self.counted = 0
        self.last_counted = 0
        self.status_alias = False
        self.status_budget = False
        self.decodes = []

    def accumulate_index(self, epoch=None):
        return (self.epoch if epoch is None else epoch) % COPIES

    def update(self, key, times=1):
        """Count key times in the current epoch (its change adds, modulo the lanes)."""
        copy = self.accumulate_index()
        for row in range(ROWS):
            add_key(self.banks[row][copy][self.hash(row, key)], key, times)
        self.counted += times

    def end_epoch(self, threshold):
        """Marker into the next epoch, then turnover, decode and clear."""
        self.epoch += 1
        self.forecast_valid = min(self.forecast_valid + 1, 2)
        self.last_counted = self.counted & 0xFFFF
        self.counted = 0

        forecast = (self.epoch - 1) % COPIES
        decode = (self.epoch - 2) % COPIES
        for row in range(ROWS):
            old = self.banks[row][forecast]
            bank = self.banks[row][decode]
            for index in range(BUCKETS):
                bank[index] = subtract_word(old[index], bank[index])

        result = self.decode(decode, threshold & THRESHOLD_MASK, self.forecast_valid == 2)
        self.decodes.append(result)
        self.status_alias |= result.alias
        self.status_budget |= result.stopped

        for row in range(ROWS):
            self.banks[row][decode] = [zero_word() for _ in range(BUCKETS)]
        return result

    def decode(self, copy, threshold, enabled):
        result = Decode(epoch=(self.epoch - 1) & 0xFF, reports_enabled=enabled,
                        threshold=threshold)
        banks = [self.banks[row][copy] for row in range(ROWS)]
        pointers = [0] * ROWS
        recheck = [set() for _ in range(ROWS)]

        # Rows take turns; each turn reads the lowest recheck bucket, else the
        # next scanned one, and peels a pure key from every row at once.
        while True:
            active = False
            for row in range(ROWS):
                if recheck[row]:
                    index = min(recheck[row])
                    recheck[row].discard(index)
                elif pointers[row] < BUCKETS:
                    index = pointers[row]
                    pointers[row] += 1
                else:
                    continue
                active = True

                word = banks[row][index]
                if is_alias(word):
                    result.alias = True
                found = pure(self.hash, row, index, word)
                if found is None:
                    continue

                if len(result.peels) == PEEL_LIMIT:
                    result.stopped = True
                    break
                key, count = found
                result.peels.append((row, index, key, count))
                for other in range(ROWS):
                    target = self.hash(other, key)
                    add_key(banks[other][target], key, -count)
                    recheck[other].add(target)
                if enabled and magnitude(count) >= threshold:
                    result.reports.add(report_word(key, count, result.epoch))

            if result.stopped or not active:
                break

        result.residue = sum(1 for bank in banks for word in bank if any(word))
        return result


def expected_changes(previous, current, threshold):
    """Ideal report set from exact per-key counts of two epochs.

    This is what the sketch must give when every key peels and no change is
    a nonzero multiple of 1024.
    """
    result = {}
    for key in set(previous) | set(current):
        count = (current.get(key, 0) - previous.get(key, 0)) & COUNT_MASK
        if count and magnitude(count) >= threshold:
            result[key] = signed_change(count)
    return result


def aliasing_changes(previous, current):
    """Keys whose change is a nonzero multiple of 1024 (modulo 2**16)."""
    keys = set()
    for key in set(previous) | set(current):
        count = (current.get(key, 0) - previous.get(key, 0)) & COUNT_MASK
        if count and count & SUM_MASK == 0:
            keys.add(key)
    return keys


def keys_in_bucket(hash_function, row, index, number, start=1, apart=True):
    """First keys from start upward that fall into one bucket of one row.

    With apart set, the keys share no bucket in the other rows, so each can be
    peeled from there.
    """
    keys = []
    key = start
    while len(keys) < number:
        if hash_function(row, key) == index:
            if not apart or all(hash_function(other, key) != hash_function(other, chosen)
                                for chosen in keys for other in range(ROWS) if other != row):
                keys.append(key)
        key += 1
    return keys
