"""Reference model of one Lynchet-HJ table copy: H3 hashes, insert policy, probes and counters."""

WAYS = 5
DEPTH = 256
STASH_ENTRIES = 8
DISPLACEMENT_LIMIT = 32
SEED_ROWS = 32

PHASE_IDLE = 0
PHASE_CLEAR = 1
PHASE_BUILD = 2
PHASE_PROBE = 3
PHASE_BIST = 4

MASK31 = (1 << 31) - 1
MASK32 = (1 << 32) - 1


def h3(seed_rows, key):
    """H3 hash of a 32-bit key with one way's 32 seed rows of 8 bits."""
    value = 0
    for bit in range(SEED_ROWS):
        if (key >> bit) & 1:
            value ^= seed_rows[bit]
    return value


def seed_words(seeds):
    """Seed register values in address order: word 8 w + m holds rows 4m to 4m+3 of way w."""
    words = []
    for way in range(WAYS):
        for m in range(SEED_ROWS // 4):
            word = 0
            for b in range(4):
                word |= (seeds[way][4 * m + b] & 0xFF) << (8 * b)
            words.append(word)
    return words


def seeds_from_words(words):
    seeds = [[0] * SEED_ROWS for _ in range(WAYS)]
    for way in range(WAYS):
        for m in range(SEED_ROWS // 4):
            word = words[8 * way + m]
            for b in range(4):
                seeds[way][4 * m + b] = (word >> (8 * b)) & 0xFF
    return seeds


class Table:
    """One slice's table. Entries are (key, payload) tuples, None when invalid."""

    def __init__(self, seeds=None):
        self.seeds = seeds if seeds is not None else [[0] * SEED_ROWS for _ in range(WAYS)]
        self.displacements = 0
        self.stashed = 0
        self.overflows = 0
        self.builds = 0
        self.clear()

    def clear(self):
        self.ways = [[None] * DEPTH for _ in range(WAYS)]
        self.stash = [None] * STASH_ENTRIES
        self.pointer = 0
        self.overflow_flag = False

    def load_seeds(self, seeds):
        self.seeds = [list(rows) for rows in seeds]

    def address(self, way, key):
        return h3(self.seeds[way], key)

    def insert(self, key, payload):
        """Insert one build row; returns its number of displacements."""
        key &= MASK32
        payload &= MASK31
        self.builds += 1
        addresses = [self.address(way, key) for way in range(WAYS)]

        # key already in a way
        for way in range(WAYS):
            entry = self.ways[way][addresses[way]]
            if entry is not None and entry[0] == key:
                self.ways[way][addresses[way]] = (key, payload)
                return 0

        # key already in the stash
        for index, entry in enumerate(self.stash):
            if entry is not None and entry[0] == key:
                self.stash[index] = (key, payload)
                return 0

        # lowest way with a free slot
        for way in range(WAYS):
            if self.ways[way][addresses[way]] is None:
                self.ways[way][addresses[way]] = (key, payload)
                return 0

        # round-robin victim, then the displacement chain
        way = self.pointer
        victim = self.ways[way][addresses[way]]
        self.ways[way][addresses[way]] = (key, payload)
        self.pointer = (way + 1) % WAYS
        count = 0
        while True:
            way = (way + 1) % WAYS
            address = self.address(way, victim[0])
            resident = self.ways[way][address]
            self.ways[way][address] = victim
            count += 1
            self.displacements += 1
            if resident is None:
                return count
            victim = resident
            if count == DISPLACEMENT_LIMIT:
                self._stash_victim(victim)
                return count

    def _stash_victim(self, victim):
        for index, entry in enumerate(self.stash):
            if entry is None:
                self.stash[index] = victim
                self.stashed += 1
                return
        self.overflows += 1
        self.overflow_flag = True

    def probe(self, key):
        """Returns (hit, payload) as the egress pins show them."""
        key &= MASK32
        for way in range(WAYS):
            entry = self.ways[way][self.address(way, key)]
            if entry is not None and entry[0] == key:
                return True, entry[1]
        for entry in self.stash:
            if entry is not None and entry[0] == key:
                return True, entry[1]
        return False, 0

    def keys(self):
        held = [entry[0] for rows in self.ways for entry in rows if entry is not None]
        held += [entry[0] for entry in self.stash if entry is not None]
        return held

    def occupancy(self):
        return len(self.keys())


def row_cycles(displacements):
    """Insert engine cycles for one build row."""
    return 2 + 3 * displacements
