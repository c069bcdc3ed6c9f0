"""Directed and random cases for the reference model (run with pytest)."""

import random

import pytest

import gen_hash
import reference
from reference import Sketch, expected_changes, keys_in_bucket, split_report


def run_epochs(sketch, epochs, threshold=0x100):
    """Count each epoch's traffic (a dict of key to count) and end it."""
    results = []
    for traffic in epochs:
        for key, times in traffic.items():
            sketch.update(key, times)
        results.append(sketch.end_epoch(threshold))
    return results


def random_traffic(generator, keys, most):
    """Counts per key that never differ by a multiple of 1024 between epochs."""
    return {key: generator.randrange(1, most) for key in keys}


def linear_hash(row, key):
    return gen_hash.multiply(gen_hash.CONSTANTS["Q"][row], key)


# Bucket words

def test_word_layout():
    word = reference.zero_word()
    reference.add_key(word, 0x800001, 5)
    packed = reference.pack_word(word)
    assert packed & 0xFFFF == 5
    assert packed >> 16 & 0x3FF == 5
    assert packed >> (16 + 10 * 23) & 0x3FF == 5
    assert packed >> (16 + 10 * 1) & 0x3FF == 0
    assert packed < 1 << 256
    assert reference.unpack_word(packed) == word


def test_lanes_wrap():
    word = reference.zero_word()
    reference.add_key(word, 1, -1)
    assert word[0] == 0xFFFF
    assert word[1] == 0x3FF
    reference.add_key(word, 1, 1025)
    assert word[0] == 1024
    assert word[1] == 0
    assert reference.is_alias(word)


def test_report_word_format():
    word = reference.report_word(0xABCDEF, -3 & 0xFFFF, 0x1FF)
    assert word & 0xFFFFFF == 0xABCDEF
    assert word >> 24 & 0xFFFF == 0xFFFD
    assert word >> 40 == 0xFF
    assert split_report(word) == (0xABCDEF, 0xFFFD, 0xFF)


def test_magnitude_of_most_negative_change():
    assert reference.magnitude(0x8000) == 32768
    assert reference.magnitude(0xFFFF) == 1
    assert reference.magnitude(0x7FFF) == 32767


# Epoch roles

def test_role_rotation_and_clear():
    sketch = Sketch()
    key = 0x0A0B0C
    assert sketch.accumulate_index() == 0
    sketch.update(key, 7)
    sketch.end_epoch(0)
    assert sketch.accumulate_index() == 1

    # Bank 0 is now the forecast and keeps epoch 0's counts; bank 2 was decoded and cleared.
    for row in range(reference.ROWS):
        index = sketch.hash(row, key)
        assert sketch.banks[row][0][index][0] == 7
        assert not any(any(word) for word in sketch.banks[row][2])

    sketch.update(key, 9)
    sketch.end_epoch(0)
    assert sketch.accumulate_index() == 2
    for row in range(reference.ROWS):
        assert not any(any(word) for word in sketch.banks[row][0])
        assert sketch.banks[row][1][sketch.hash(row, key)][0] == 9


def test_first_decode_after_reset_is_suppressed():
    sketch = Sketch()
    first, second = run_epochs(sketch, [{0x123456: 600}, {0x123456: 600}], threshold=1)
    assert not first.reports_enabled
    assert first.reports == set()
    assert [peel[2] for peel in first.peels] == [0x123456]
    assert second.reports_enabled
    assert second.reports == set()


def test_steady_traffic_gives_no_report():
    generator = random.Random(5)
    keys = generator.sample(range(1 << 24), 40)
    steady = random_traffic(generator, keys, 3000)
    results = run_epochs(Sketch(), [steady] * 4, threshold=0)
    assert all(result.reports == set() for result in results)
    assert results[0].peels and not results[0].reports_enabled
    assert all(result.residue == 0 for result in results)


def test_single_key_report():
    sketch = Sketch()
    results = run_epochs(sketch, [{}, {0x0A0000: 600}, {0x0A0000: 100}], threshold=500)
    assert results[1].changes == {0x0A0000: 600}
    assert split_report(next(iter(results[1].reports)))[2] == 1
    assert results[2].changes == {0x0A0000: -500}
    assert split_report(next(iter(results[2].reports)))[2] == 2


def test_threshold_boundary():
    keys = [0x010101, 0x020202, 0x030303]
    before = {keys[0]: 100, keys[1]: 100, keys[2]: 600}
    after = {keys[0]: 600, keys[1]: 599, keys[2]: 100}
    results = run_epochs(Sketch(), [{}, before, after], threshold=500)
    assert results[2].changes == {keys[0]: 500, keys[2]: -500}


def test_threshold_zero_reports_every_changed_key():
    generator = random.Random(3)
    keys = generator.sample(range(1 << 24), 30)
    before = random_traffic(generator, keys, 900)
    after = dict(before)
    after.update({key: before[key] + 1 for key in keys[:10]})
    del after[keys[20]]
    results = run_epochs(Sketch(), [{}, before, after], threshold=0)
    expected = {key: 1 for key in keys[:10]}
    expected[keys[20]] = -before[keys[20]]
    assert results[2].changes == expected


def test_threshold_all_ones_reports_nothing():
    before = {0x222222: 0x7FFF}
    after = {0x111111: 0x7FFF, 0x333333: 1}
    results = run_epochs(Sketch(), [{}, before, after], threshold=0xFFFF)
    assert results[2].reports == set()
    assert len(results[2].peels) == 3
    results = run_epochs(Sketch(), [{}, before, after], threshold=0x7FFF)
    assert results[2].changes == {0x111111: 32767, 0x222222: -32767}


def test_change_of_0x8000_is_never_reported():
    # 0x8000 is a multiple of 1024, so the largest magnitude never looks pure.
    sketch = Sketch()
    results = run_epochs(sketch, [{}, {}, {0x111111: 0x8000}], threshold=0)
    assert results[2].reports == set()
    assert results[2].alias


# Peeling

@pytest.mark.parametrize("seed", range(6))
def test_random_traffic_matches_exact_counts(seed):
    generator = random.Random(seed)
    sketch = Sketch()
    keys = generator.sample(range(1 << 24), 300)
    epochs = [random_traffic(generator, generator.sample(keys, 120), 700) for _ in range(5)]
    results = run_epochs(sketch, epochs, threshold=200)
    for number in range(2, 5):
        previous, current = epochs[number - 1], epochs[number]
        assert not reference.aliasing_changes(previous, current)
        assert results[number].changes == expected_changes(previous, current, 200)
        assert results[number].residue == 0
        assert not results[number].alias
    assert not sketch.status_alias


def test_dense_decode_needs_rechecks():
    # Four hundred keys in 256 buckets per row: most keys only come free after
    # a peel in another row, so rechecks carry the decode.
    generator = random.Random(21)
    keys = generator.sample(range(1 << 24), 400)
    current = random_traffic(generator, keys, 1000)
    results = run_epochs(Sketch(), [{}, {}, current], threshold=0)
    assert results[2].changes == expected_changes({}, current, 0)
    assert results[2].residue == 0
    assert len(results[2].peels) == 400


def test_overloaded_decode_leaves_residue_without_false_keys():
    generator = random.Random(8)
    keys = generator.sample(range(1 << 24), 700)
    current = random_traffic(generator, keys, 1000)
    results = run_epochs(Sketch(), [{}, {}, current], threshold=0)
    assert results[2].residue > 0
    exact = expected_changes({}, current, 0)
    assert results[2].changes.items() <= exact.items()
    assert len(results[2].changes) < len(exact)


def test_last_key_freed_by_peel():
    # The middle key shares rows 1 and 2 with the first and row 0 with the
    # last, so it is pure nowhere until a peel of one of them writes its bucket.
    sketch = Sketch()
    hash_function = sketch.hash
    first = 0x00C0DE
    middle = next(key for key in range(1, 1 << 24)
                  if hash_function(1, key) == hash_function(1, first)
                  and hash_function(2, key) == hash_function(2, first)
                  and hash_function(0, key) != hash_function(0, first))
    last = next(key for key in range(1, 1 << 24)
                if hash_function(0, key) == hash_function(0, middle)
                and hash_function(1, key) != hash_function(1, first)
                and hash_function(2, key) != hash_function(2, first))

    results = run_epochs(sketch, [{}, {}, {first: 40, middle: 70, last: 9}], threshold=0)
    assert results[2].changes == {first: 40, middle: 70, last: 9}
    assert results[2].residue == 0

    peels = results[2].peels
    position = [peel[2] for peel in peels].index(middle)
    written = {(row, hash_function(row, peel[2])) for peel in peels[:position]
               for row in range(reference.ROWS)}
    assert position > 0
    assert peels[position][:2] in written


# Multiple-of-1024 limit

def test_change_of_1024_beside_small_change():
    sketch = Sketch()
    small, large = keys_in_bucket(sketch.hash, 0, 0x40, 2)
    results = run_epochs(sketch, [{}, {small: 5}, {small: 8, large: 1024}], threshold=0)
    decode = results[2]
    assert decode.alias
    assert sketch.status_alias
    assert large not in decode.changes
    assert decode.changes[small] in (3, 1027)
    assert reference.aliasing_changes({small: 5}, {small: 8, large: 1024}) == {large}


def test_alias_status_stays_clear_without_such_changes():
    sketch = Sketch()
    small, large = keys_in_bucket(sketch.hash, 0, 0x40, 2)
    run_epochs(sketch, [{}, {small: 5}, {small: 8, large: 1023}], threshold=0)
    assert not sketch.status_alias


def three_keys_at_512(hash_function):
    """Three keys sharing row 0's bucket 0 and no bucket elsewhere.

    Under a linear hash the first three keys found XOR to zero, so later
    ones are taken to keep the combined key distinct from key 0.
    """
    start = 1
    while True:
        keys = keys_in_bucket(hash_function, 0, 0, 3, start)
        combined = keys[0] ^ keys[1] ^ keys[2]
        if combined:
            return keys, combined
        start = keys[2] + 1


def test_three_keys_at_512_report_no_false_key():
    sketch = Sketch()
    keys, combined = three_keys_at_512(sketch.hash)

    # Every sum of the shared bucket is 0 or 512, so it looks pure for the XOR
    # of the three keys; only the hash check turns that key away.
    assert sketch.hash(0, combined) != 0
    results = run_epochs(sketch, [{}, {}, {key: 512 for key in keys}], threshold=0)
    assert results[2].changes == {key: 512 for key in keys}
    assert results[2].residue == 0


def test_three_keys_at_512_fool_a_linear_hash():
    sketch = Sketch(linear_hash)
    keys, combined = three_keys_at_512(sketch.hash)
    assert sketch.hash(0, combined) == 0
    results = run_epochs(sketch, [{}, {}, {key: 512 for key in keys}], threshold=0)

    # The false key is reported, then found again with the opposite sign in
    # the rows its peel wrote, and the decode runs to its limit.
    assert reference.report_word(combined, 1536, 2) in results[2].reports
    assert results[2].stopped
    assert sketch.status_budget


# Descriptor slots

def test_slot_after_a_counted_one_is_not_counted():
    flags, breaks = reference.counted_slots([1, 1, 1, 0, 1, 0, 1, 1])
    assert flags == [True, False, True, False, True, False, True, False]
    assert breaks == 2


def test_init_pass_slots_are_not_counted():
    flags, breaks = reference.counted_slots([1, 0, 1, 1, 0, 1], init_busy=[1, 1, 1, 0, 0, 0])
    assert flags == [False, False, False, True, False, True]
    assert breaks == 0


# Searched key sets of the testbench

def test_key_sets_decode_and_match_the_package():
    import find_key_sets

    sets = find_key_sets.read_case(find_key_sets.CASE_FILE)
    assert find_key_sets.check_sets(sets, random.Random(find_key_sets.SEED)) == []
    assert find_key_sets.PACKAGE_FILE.read_text() == find_key_sets.package_text(sets)


def test_key_set_check_fails_without_a_full_pair():
    import find_key_sets

    sets = find_key_sets.read_case(find_key_sets.CASE_FILE)
    entries = sets["sticky1"]
    entries.remove(next(entry for entry in entries if entry[0] == "pair"))
    assert find_key_sets.check_sets(sets, random.Random(1)) != []
