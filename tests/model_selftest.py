#!/usr/bin/env python3
"""Self-test of the reference model against hand-worked cases."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import hj_model as hj  # noqa: E402

results = []


def check(name, condition):
    results.append((name, bool(condition)))
    if not condition:
        print(f"FAIL {name}")


def zero_seeds():
    return [[0] * hj.SEED_ROWS for _ in range(hj.WAYS)]


# Hash example of the interface specification
counting_rows = list(range(32))
check("h3 example key 6 with seed rows i", hj.h3(counting_rows, 0x00000006) == 3)
check("h3 of key 0 is 0", hj.h3(counting_rows, 0) == 0)
check("h3 all key bits", hj.h3(counting_rows, 0xFFFFFFFF) == 0)

# Seed register packing
seeds = [[(17 * way + bit) & 0xFF for bit in range(32)] for way in range(hj.WAYS)]
words = hj.seed_words(seeds)
check("seed word 0 holds rows 0 to 3", words[0] == 0x03020100)
check("seed word of way 1 row 4", words[9] == ((17 + 4) | (17 + 5) << 8 | (17 + 6) << 16 | (17 + 7) << 24))
check("seed words round trip", hj.seeds_from_words(words) == seeds)

# Lowest free way, then overwrite in place
ways = hj.WAYS
table = hj.Table(zero_seeds())
for key in range(1, ways + 1):
    check(f"key {key} needs no displacement", table.insert(key, key + 100) == 0)
check("keys fill ways in order", [table.ways[way][0][0] for way in range(ways)] == list(range(1, ways + 1)))
check("overwrite in a way", table.insert(3, 333) == 0 and table.ways[2][0] == (3, 333))
check("no second copy", table.occupancy() == ways)

# With every key at address 0 the chain rotates WAYS + 1 keys, so the victim
# left after 32 displacements is key 32 mod (WAYS + 1) + 1.
new_key = ways + 1
left_over = 32 % (ways + 1) + 1
check("full chain", table.insert(new_key, 100 + new_key) == hj.DISPLACEMENT_LIMIT)
check(f"chain stashes key {left_over}", table.stash[0] is not None and table.stash[0][0] == left_over)
check("pointer advanced", table.pointer == 1)
check("displacement counter", table.displacements == 32)
check("stashed counter", table.stashed == 1 and table.overflows == 0)
check("every key still found", all(table.probe(key)[0] for key in range(1, new_key + 1)))
check("probe payload", table.probe(new_key) == (True, 100 + new_key))
check("miss gives zero payload", table.probe(99) == (False, 0))

# Stashed key written again: the stash entry is overwritten
check("stash overwrite", table.insert(left_over, 777) == 0 and table.stash[0] == (left_over, 777))
check("stash overwrite makes no copy", table.occupancy() == new_key and table.probe(left_over) == (True, 777))

# Fill the stash, then overflow
for key in range(new_key + 1, new_key + 8):
    table.insert(key, key)
check("stash full", all(entry is not None for entry in table.stash) and table.stashed == 8)
check("no overflow yet", not table.overflow_flag)
held_before = set(table.keys())
table.insert(new_key + 8, 0)
dropped = (held_before | {new_key + 8}) - set(table.keys())
check("overflow flag and counter", table.overflow_flag and table.overflows == 1)
check("one key dropped", len(dropped) == 1)
check("dropped key misses", not table.probe(dropped.pop())[0])
check("pointer wraps", table.pointer == (1 + 8) % ways)

# CLEAR empties the table and resets the pointer, not the counters
table.clear()
check("clear empties", table.occupancy() == 0 and table.pointer == 0 and not table.overflow_flag)
check("counters survive clear", table.displacements == 32 * 9)

# Key bit 2 moves way 1 to address 0x10, so key 4 finds way 1 free there and
# key 5 (bits 0 and 2) passes ways 0 to 2 and lands in way 3.
seeds = zero_seeds()
seeds[1][2] = 0x10
table = hj.Table(seeds)
for key in (1, 2, 3, 4, 5):
    table.insert(key, key)
check("key 4 lands in way 1 at 0x10", table.ways[1][0x10] == (4, 4))
check("key 5 finds a free way 3", table.ways[3][0] == (5, 5))
for key in range(6, 6 + ways):
    table.insert(key, key)
check("a full address set displaces", table.displacements >= 1)
check("row cycles", hj.row_cycles(0) == 2 and hj.row_cycles(3) == 11 and hj.row_cycles(32) == 98)

passed = sum(1 for _, ok in results if ok)
failed = len(results) - passed
print(f"{passed} passed, {failed} failed")
sys.exit(1 if failed else 0)
