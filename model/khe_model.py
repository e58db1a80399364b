#!/usr/bin/env python3
# =============================================================================
# khe_model.py : transaction-level reference model of the engine
# =============================================================================

import argparse
import random
import sys
import time
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import gen_hash_pkg

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

BANK_COUNT = 4
BUCKET_COUNT = 256
SET_CAPACITY = BANK_COUNT * BUCKET_COUNT
STASH_DEPTH = 8
MAX_KICKS = 4
TYPE_COUNT = 256
SLICE_HASH_BITS = 12
COUNTER_WIDTH = 48
TIMESTAMP_MASK = (1 << 48) - 1

COUNTER_NAMES = (
    "accepted",
    "tag_dropped",
    "filtered",
    "duplicate",
    "new",
    "kicks",
    "stash_inserts",
    "overflows",
    "ingress_stall_cycles",
)

FAULTS = ("no-stash", "silent-drop", "no-clear")
SLOT_POLICIES = ("rotate", "balanced")

# -----------------------------------------------------------------------------
# Hashes
# -----------------------------------------------------------------------------

HASH_ROWS = tuple(gen_hash_pkg.draw_rows())
SLICE_HASH_ROWS = HASH_ROWS[0:12]
H1_ROWS = HASH_ROWS[12:20]
H2_ROWS = HASH_ROWS[20:28]


def xor_hash(value, rows):
    result = 0
    for bit, row in enumerate(rows):
        result |= ((value & row).bit_count() & 1) << bit
    return result


def xor_hash_array(values, rows):
    values = np.asarray(values, dtype=np.uint64)
    result = np.zeros(values.shape, dtype=np.int64)
    for bit, row in enumerate(rows):
        parity = np.bitwise_count(values & np.uint64(row)) & 1
        result |= parity.astype(np.int64) << bit
    return result


def slice_hash(identifier):
    return xor_hash(identifier, SLICE_HASH_ROWS)


def slice_of_hash(hash_value, num_slices):
    return (hash_value * num_slices) >> SLICE_HASH_BITS


def slice_index(identifier, num_slices):
    return slice_of_hash(slice_hash(identifier), num_slices)


def bucket_hashes(identifier):
    return xor_hash(identifier, H1_ROWS), xor_hash(identifier, H2_ROWS)


def gf2_rank(rows):
    return gen_hash_pkg.gf2_rank(rows)


def dual_basis(rows):
    # Vectors v[j] with parity(rows[i] & v[j]) = (i == j), used to build IDs
    # that land on a chosen slice and buckets.
    work = [[row, 1 << index] for index, row in enumerate(rows)]
    pivots = []
    for bit in range(63, -1, -1):
        rank = len(pivots)
        pivot = next((index for index in range(rank, len(work)) if (work[index][0] >> bit) & 1), None)
        if pivot is None:
            continue
        work[rank], work[pivot] = work[pivot], work[rank]
        for index in range(len(work)):
            if index != rank and (work[index][0] >> bit) & 1:
                work[index][0] ^= work[rank][0]
                work[index][1] ^= work[rank][1]
        pivots.append(bit)
    if len(pivots) != len(rows):
        raise ValueError("hash rows are not linearly independent")

    basis = []
    for column in range(len(rows)):
        vector = 0
        for rank, bit in enumerate(pivots):
            if (work[rank][1] >> column) & 1:
                vector |= 1 << bit
        basis.append(vector)
    return basis


HASH_BASIS = dual_basis(HASH_ROWS)


def make_id(generator, slice_hash_value=None, h1=None, h2=None):
    identifier = generator.getrandbits(64)
    current = xor_hash(identifier, HASH_ROWS)
    target = current
    if slice_hash_value is not None:
        target = (target & ~0xFFF) | slice_hash_value
    if h1 is not None:
        target = (target & ~(0xFF << 12)) | (h1 << 12)
    if h2 is not None:
        target = (target & ~(0xFF << 20)) | (h2 << 20)

    difference = current ^ target
    for column, vector in enumerate(HASH_BASIS):
        if (difference >> column) & 1:
            identifier ^= vector
    return identifier


def slice_hash_for(slice_number, num_slices, generator):
    # smallest s with (s * N) >> 12 = slice, plus a random offset inside the range
    first = -(-(slice_number << SLICE_HASH_BITS) // num_slices)
    last = (((slice_number + 1) << SLICE_HASH_BITS) - 1) // num_slices
    return generator.randint(first, last)


# -----------------------------------------------------------------------------
# Records
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Edge:
    identifier: int
    edge_type: int
    timestamp: int
    tag: int


@dataclass
class InsertResult:
    slot: tuple
    # one slot per kick, the last one left unwritten by a chain that ends in the stash
    kick_slots: list
    stashed: int = None
    dropped: int = None


# -----------------------------------------------------------------------------
# Visited set of one slice
# -----------------------------------------------------------------------------

class VisitedSet:

    def __init__(self, stash_depth=STASH_DEPTH, hash_function=bucket_hashes, policy="rotate"):
        if policy not in SLOT_POLICIES:
            raise ValueError(f"unknown slot policy {policy}")
        self.stash_depth = stash_depth
        self.hash_function = hash_function
        self.policy = policy
        self.words = [[0] * BUCKET_COUNT for _ in range(BANK_COUNT)]
        self.valid = [bytearray(BUCKET_COUNT) for _ in range(BANK_COUNT)]
        self.stash = []
        self.bank_pointer = 0
        self.kick_pointer = 0

    def clear(self):
        # SRAM words keep their old contents, only the valid bits go
        self.valid = [bytearray(BUCKET_COUNT) for _ in range(BANK_COUNT)]
        self.stash = []
        self.bank_pointer = 0
        self.kick_pointer = 0

    @staticmethod
    def candidate_slots(h1, h2):
        return ((0, h1), (1, h1), (2, h2), (3, h2))

    def search_order(self, h1, h2, start):
        if self.policy == "rotate":
            return [(start + step) % BANK_COUNT for step in range(BANK_COUNT)]

        # bucket with more free slots first, table A on a tie
        free_a = 2 - self.valid[0][h1] - self.valid[1][h1]
        free_b = 2 - self.valid[2][h2] - self.valid[3][h2]
        first = 0 if free_a >= free_b else 2
        second = 2 - first
        low = start & 1
        return [first + low, first + 1 - low, second + low, second + 1 - low]

    def chain_victim(self, banks, address, other_table):
        choice = banks[self.kick_pointer]
        self.kick_pointer ^= 1
        if self.policy == "rotate":
            return choice

        # prefer the occupant whose other bucket has a free slot
        for bank in (choice, banks[0] + banks[1] - choice):
            other_h1, other_h2 = self.hash_function(self.words[bank][address])
            other_address = other_h1 if other_table == 0 else other_h2
            if not (self.valid[2 * other_table][other_address] and self.valid[2 * other_table + 1][other_address]):
                return bank
        return choice

    def occupancy(self):
        return sum(sum(bank) for bank in self.valid) + len(self.stash)

    def contains(self, identifier, h1, h2):
        for bank, address in self.candidate_slots(h1, h2):
            if self.valid[bank][address] and self.words[bank][address] == identifier:
                return True
        return identifier in self.stash

    def insert(self, identifier, h1, h2):
        slots = self.candidate_slots(h1, h2)
        start = self.bank_pointer
        self.bank_pointer = (self.bank_pointer + 1) % BANK_COUNT

        # free slot
        for index in self.search_order(h1, h2, start):
            bank, address = slots[index]
            if not self.valid[bank][address]:
                self.valid[bank][address] = 1
                self.words[bank][address] = identifier
                return InsertResult(slot=(bank, address), kick_slots=[])

        # all four valid: the new ID takes the slot of the rotating bank
        bank, address = slots[start]
        displaced = self.words[bank][address]
        self.words[bank][address] = identifier
        result = InsertResult(slot=(bank, address), kick_slots=[])
        table = bank // 2

        # kick chain
        for step in range(MAX_KICKS):
            table = 1 - table
            other_h1, other_h2 = self.hash_function(displaced)
            address = other_h1 if table == 0 else other_h2
            banks = (2 * table, 2 * table + 1)
            free = [candidate for candidate in banks if not self.valid[candidate][address]]
            if free:
                target = free[0]
                self.valid[target][address] = 1
                self.words[target][address] = displaced
                result.kick_slots.append((target, address))
                return result

            # The last step reads its bucket but evicts nothing, and the ID
            # it holds goes to the stash. With the new ID's own eviction a
            # chain evicts four IDs.
            if step == MAX_KICKS - 1:
                result.kick_slots.append((banks[self.kick_pointer], address))
                break
            target = self.chain_victim(banks, address, 1 - table)
            result.kick_slots.append((target, address))
            displaced, self.words[target][address] = self.words[target][address], displaced

        # stash, else drop the last victim
        if len(self.stash) < self.stash_depth:
            self.stash.append(displaced)
            result.stashed = displaced
        else:
            result.dropped = displaced
        return result

    def members(self):
        found = []
        for bank in range(BANK_COUNT):
            for address in range(BUCKET_COUNT):
                if self.valid[bank][address]:
                    found.append(self.words[bank][address])
        return found + list(self.stash)

    def structure_errors(self):
        errors = []
        for bank in range(BANK_COUNT):
            for address in range(BUCKET_COUNT):
                if not self.valid[bank][address]:
                    continue
                h1, h2 = self.hash_function(self.words[bank][address])
                expected = h1 if bank < 2 else h2
                if expected != address:
                    errors.append(f"bank {bank} address {address} holds an ID of bucket {expected}")
        members = self.members()
        if len(set(members)) != len(members):
            errors.append("an ID is held twice in the set")
        if len(self.stash) > self.stash_depth:
            errors.append("stash holds more than its depth")
        return errors


# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------

class Slice:

    def __init__(self, fault=None, policy="rotate"):
        self.fault = fault
        stash_depth = 0 if fault == "no-stash" else STASH_DEPTH
        self.visited = VisitedSet(stash_depth=stash_depth, policy=policy)
        self.predicates = [(0, 0, False)] * TYPE_COUNT
        self.overflow = False
        self.overflow_id = 0

    def clear(self):
        if self.fault != "no-clear":
            self.visited.clear()
        self.overflow = False
        self.overflow_id = 0

    def write_predicate(self, edge_type, low, high, enable):
        self.predicates[edge_type] = (low, high, enable)

    def passes(self, edge_type, timestamp):
        low, high, enable = self.predicates[edge_type]
        return enable and low <= timestamp <= high

    def process(self, edge, events):
        if not self.passes(edge.edge_type, edge.timestamp):
            events["filtered"] += 1
            return "filtered"

        h1, h2 = bucket_hashes(edge.identifier)
        if self.visited.contains(edge.identifier, h1, h2):
            events["duplicate"] += 1
            return "duplicate"

        result = self.visited.insert(edge.identifier, h1, h2)
        events["new"] += 1
        events["kicks"] += len(result.kick_slots)
        if result.stashed is not None:
            events["stash_inserts"] += 1
        if result.dropped is not None and self.fault != "silent-drop":
            events["overflows"] += 1
            self.overflow = True
            self.overflow_id = result.dropped
        return "new"


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

@dataclass
class Outcome:
    kind: str
    slice_number: int
    record: tuple = None


class Engine:

    def __init__(self, num_slices=8, fault=None, policy="rotate"):
        if not 6 <= num_slices <= 8:
            raise ValueError("NUM_SLICES must be 6 to 8")
        self.num_slices = num_slices
        self.slices = [Slice(fault, policy) for _ in range(num_slices)]
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.active_tag = 0
        self.running = False

    def start(self, tag):
        # The engine drains before this point, so the model clears at once.
        for item in self.slices:
            item.clear()
        self.active_tag = tag & 0xFF
        self.running = True

    def clear_counters(self):
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def counter(self, name):
        return self.counters[name] & ((1 << COUNTER_WIDTH) - 1)

    def write_predicate(self, edge_type, low, high, enable):
        for item in self.slices:
            item.write_predicate(edge_type, low & TIMESTAMP_MASK, high & TIMESTAMP_MASK, bool(enable))

    def route(self, identifier):
        return slice_index(identifier, self.num_slices)

    def overflow_bits(self):
        return sum(int(item.overflow) << index for index, item in enumerate(self.slices))

    def accept(self, edge):
        if not self.running:
            raise RuntimeError("edge offered while the engine is not running")
        self.counters["accepted"] += 1
        slice_number = self.route(edge.identifier)
        if edge.tag != self.active_tag:
            self.counters["tag_dropped"] += 1
            return Outcome("tag_dropped", slice_number)

        kind = self.slices[slice_number].process(edge, self.counters)
        if kind == "new":
            return Outcome(kind, slice_number, (edge.identifier, self.active_tag))
        return Outcome(kind, slice_number)


# -----------------------------------------------------------------------------
# Scoreboard rules
# -----------------------------------------------------------------------------

class Scoreboard:
    # Works only from what is seen at the ports and registers: offered edges,
    # emitted records, overflow bits and counters.  The emit order is free.

    def __init__(self, num_slices):
        self.num_slices = num_slices
        self.predicates = [(0, 0, False)] * TYPE_COUNT
        self.tag = None

    def write_predicate(self, edge_type, low, high, enable):
        self.predicates[edge_type] = (low & TIMESTAMP_MASK, high & TIMESTAMP_MASK, bool(enable))

    def start(self, tag, counters):
        self.tag = tag & 0xFF
        self.counters_at_start = dict(counters)
        self.accepted = 0
        self.tag_dropped = 0
        self.filtered = 0
        self.passing_edges = 0
        self.passing = {}
        self.emitted = {}
        self.emit_count = 0
        self.overflow_order = {}
        self.failures = []

    def offer(self, edge):
        self.accepted += 1
        if edge.tag != self.tag:
            self.tag_dropped += 1
            return
        low, high, enable = self.predicates[edge.edge_type]
        if not (enable and low <= edge.timestamp <= high):
            self.filtered += 1
            return
        self.passing_edges += 1
        self.passing.setdefault(edge.identifier, slice_index(edge.identifier, self.num_slices))

    def overflow_seen(self, slice_number):
        self.overflow_order.setdefault(slice_number, self.emit_count)

    def emit(self, identifier, tag):
        if tag != self.tag:
            self.failures.append(f"ID {identifier:#x} left with tag {tag:#x}, query tag is {self.tag:#x}")
        if identifier not in self.passing:
            self.failures.append(f"ID {identifier:#x} emitted but never offered with a passing edge")
        times = self.emitted.get(identifier, 0)
        if times >= 1:
            slice_number = slice_index(identifier, self.num_slices)
            if slice_number not in self.overflow_order:
                self.failures.append(f"ID {identifier:#x} emitted again before slice {slice_number} overflowed")
        self.emitted[identifier] = times + 1
        self.emit_count += 1

    def finish(self, counters, overflow_bits):
        failures = list(self.failures)
        delta = {name: (counters[name] - self.counters_at_start[name]) % (1 << COUNTER_WIDTH) for name in COUNTER_NAMES}
        overflowed = {index for index in range(self.num_slices) if (overflow_bits >> index) & 1}

        # emitted at least once, repeats only after overflow
        for identifier, slice_number in self.passing.items():
            times = self.emitted.get(identifier, 0)
            if times == 0:
                failures.append(f"ID {identifier:#x} of slice {slice_number} never emitted")
            elif times > 1 and slice_number not in overflowed:
                failures.append(f"ID {identifier:#x} emitted {times} times, slice {slice_number} never overflowed")
        for slice_number in self.overflow_order:
            if slice_number not in overflowed:
                failures.append(f"slice {slice_number} overflow bit seen set and later clear")

        # capacity forces overflow
        routed = [0] * self.num_slices
        for slice_number in self.passing.values():
            routed[slice_number] += 1
        for slice_number, count in enumerate(routed):
            if count > SET_CAPACITY + STASH_DEPTH and slice_number not in overflowed:
                failures.append(f"slice {slice_number} took {count} IDs without overflow")

        # counter identities
        def expect(condition, text):
            if not condition:
                failures.append(f"counters: {text} ({delta})")

        distinct = len(self.passing)
        expect(delta["accepted"] == self.accepted, f"accepted {delta['accepted']} != offered {self.accepted}")
        expect(delta["tag_dropped"] == self.tag_dropped, "tag_dropped differs from the offered edges")
        expect(delta["filtered"] == self.filtered, "filtered differs from the predicate table")
        expect(delta["accepted"] == delta["tag_dropped"] + delta["filtered"] + delta["duplicate"] + delta["new"],
               "accepted != tag_dropped + filtered + duplicate + new")
        expect(delta["new"] == self.emit_count, f"new {delta['new']} != emitted {self.emit_count}")
        expect(delta["duplicate"] == self.passing_edges - delta["new"], "duplicate != passing edges - new")
        expect(delta["new"] >= distinct, "fewer new than distinct passing IDs")
        expect((delta["overflows"] > 0) == bool(overflowed), "overflow count and overflow bits disagree")
        expect(delta["overflows"] >= len(overflowed), "fewer overflows than slices with the bit set")
        expect(delta["stash_inserts"] >= STASH_DEPTH * len(overflowed), "a slice overflowed before its stash was full")
        expect(delta["stash_inserts"] <= STASH_DEPTH * self.num_slices, "more stash inserts than stash entries")
        expect(delta["kicks"] >= MAX_KICKS * (delta["stash_inserts"] + delta["overflows"]),
               "a stash insert or overflow without four kicks")
        if not overflowed:
            expect(delta["new"] == distinct, "new != distinct passing IDs without overflow")
        return failures


# -----------------------------------------------------------------------------
# Self-test traffic
# -----------------------------------------------------------------------------

def random_predicates(generator):
    table = []
    for edge_type in range(16):
        low = generator.randrange(0, 1 << 46)
        high = low + generator.randrange(1 << 44, 1 << 47)
        enable = edge_type not in (3, 11)
        table.append((edge_type, low, min(high, TIMESTAMP_MASK), enable))
    return table


def random_traffic(generator, predicates, tag, target_new):
    # Half the edges carry a new ID, the rest repeat one already sent.
    # A tenth carry a stale tag and a tenth miss the predicate window.
    lanes = [[] for _ in range(4)]
    seen = []
    passed = set()
    while len(passed) < target_new:
        for lane in lanes:
            edge_type, low, high, enable = predicates[generator.randrange(len(predicates))]
            timestamp = generator.randint(low, high)
            roll = generator.random()
            if roll < 0.1:
                edge_tag = (tag + generator.randrange(1, 256)) & 0xFF
            else:
                edge_tag = tag
            if 0.1 <= roll < 0.2:
                timestamp = (high + 1 + generator.randrange(1 << 40)) & TIMESTAMP_MASK
            if seen and generator.random() < 0.5:
                identifier = generator.choice(seen)
            else:
                identifier = generator.getrandbits(64)
                seen.append(identifier)
            if edge_tag == tag and enable and low <= timestamp <= high:
                passed.add(identifier)
            lane.append(Edge(identifier, edge_type, timestamp, edge_tag))
    return lanes


def hot_traffic(generator, tag, edge_type, timestamp, num_slices, slice_number, count):
    # IDs that all fall on buckets 0 and 1 of both tables in one slice: 8 slots
    # and 8 stash entries, so the stash fills and the slice overflows.
    identifiers = []
    for _ in range(count):
        slice_value = slice_hash_for(slice_number, num_slices, generator)
        identifiers.append(make_id(generator, slice_value, generator.randrange(2), generator.randrange(2)))
    lanes = [[] for _ in range(4)]
    for repeat in range(3):
        for index, identifier in enumerate(identifiers):
            lanes[(index + repeat) % 4].append(Edge(identifier, edge_type, timestamp, tag))
    return lanes, identifiers


def interleave(lanes, generator, ordered):
    # Lane order is kept, the merge of lanes is free as at the slice queues.
    if ordered:
        merged = []
        for position in range(max(len(lane) for lane in lanes)):
            for lane in lanes:
                if position < len(lane):
                    merged.append(lane[position])
        return merged
    heads = [0] * len(lanes)
    merged = []
    remaining = sum(len(lane) for lane in lanes)
    while remaining:
        choices = [index for index, lane in enumerate(lanes) if heads[index] < len(lane)]
        index = generator.choice(choices)
        merged.append(lanes[index][heads[index]])
        heads[index] += 1
        remaining -= 1
    return merged


def run_query(engine, scoreboard, tag, edges, label, report):
    scoreboard.start(tag, engine.counters)
    before = dict(engine.counters)
    engine.start(tag)
    emitted = []
    for edge in edges:
        scoreboard.offer(edge)
        outcome = engine.accept(edge)
        bits = engine.overflow_bits()
        for slice_number in range(engine.num_slices):
            if (bits >> slice_number) & 1:
                scoreboard.overflow_seen(slice_number)
        if outcome.record is not None:
            scoreboard.emit(*outcome.record)
            emitted.append(outcome.record[0])
    delta = {name: engine.counters[name] - before[name] for name in COUNTER_NAMES}
    held = sum(item.visited.occupancy() for item in engine.slices)
    report.append(f"{label}: {delta['accepted']} edges, {delta['new']} new, {delta['duplicate']} duplicate, "
                  f"{delta['kicks']} kicks, {delta['stash_inserts']} stash inserts, {delta['overflows']} overflows, "
                  f"overflow bits {engine.overflow_bits():#04x}")
    failures = scoreboard.finish(engine.counters, engine.overflow_bits())
    if held != delta["new"] - delta["overflows"]:
        failures.append(f"set holds {held} IDs, new less overflows is {delta['new'] - delta['overflows']}")
    return failures, emitted


def check_hash_package(failures):
    package = Path(__file__).resolve().parent.parent / "rtl" / "khe_hash_pkg.sv"
    if not package.is_file():
        failures.append(f"hash package {package} is missing")
        return
    if package.read_text(encoding="ascii") != gen_hash_pkg.render(list(HASH_ROWS)):
        failures.append("rtl/khe_hash_pkg.sv differs from the rows of the generator")
    if gf2_rank(HASH_ROWS) != 28:
        failures.append("hash rows are not linearly independent")


def check_directed_ids(generator, failures):
    for column, vector in enumerate(HASH_BASIS):
        for row_index, row in enumerate(HASH_ROWS):
            if ((row & vector).bit_count() & 1) != int(row_index == column):
                failures.append(f"basis vector {column} fails against row {row_index}")
                return
    for _ in range(200):
        wanted = (generator.getrandbits(12), generator.getrandbits(8), generator.getrandbits(8))
        identifier = make_id(generator, *wanted)
        if (slice_hash(identifier), *bucket_hashes(identifier)) != wanted:
            failures.append(f"directed ID {identifier:#x} misses {wanted}")
            return
    values = [generator.getrandbits(64) for _ in range(500)]
    for rows in (SLICE_HASH_ROWS, H1_ROWS, H2_ROWS):
        vector = xor_hash_array(np.array(values, dtype=np.uint64), rows).tolist()
        if vector != [xor_hash(value, rows) for value in values]:
            failures.append("array hash differs from the scalar hash")


def self_test(seed, fault, policy, report):
    generator = random.Random(seed)
    failures = []
    check_hash_package(failures)
    check_directed_ids(generator, failures)

    for num_slices in (8, 6):
        predicates = random_predicates(generator)
        target_new = (SET_CAPACITY * num_slices * 7) // 10
        tag = generator.randrange(256)
        lanes = random_traffic(generator, predicates, tag, target_new)

        # same traffic in two lane interleavings
        results = []
        for ordered in (True, False):
            engine = Engine(num_slices, fault, policy)
            scoreboard = Scoreboard(num_slices)
            for edge_type, low, high, enable in predicates:
                engine.write_predicate(edge_type, low, high, enable)
                scoreboard.write_predicate(edge_type, low, high, enable)
            label = f"N={num_slices} random query, {'in lane order' if ordered else 'random lane merge'}"
            found, emitted = run_query(engine, scoreboard, tag, interleave(lanes, generator, ordered), label, report)
            failures += [f"N={num_slices} random query: {text}" for text in found]
            for item in engine.slices:
                failures += [f"N={num_slices} structure: {text}" for text in item.visited.structure_errors()]
            results.append((engine, scoreboard, emitted))

        engine, scoreboard, emitted = results[0]
        if engine.overflow_bits() == 0 and sorted(emitted) != sorted(results[1][2]):
            failures.append(f"N={num_slices}: interleavings emitted different ID sets")

        # stash and overflow in one slice
        hot_tag = (tag + 1) & 0xFF
        edge_type, low, high, _ = predicates[0]
        hot_slice = generator.randrange(num_slices)
        hot_lanes, hot_ids = hot_traffic(generator, hot_tag, edge_type, low, num_slices, hot_slice, 40)
        found, _ = run_query(engine, scoreboard, hot_tag, interleave(hot_lanes, generator, False),
                             f"N={num_slices} hot-bucket query", report)
        failures += [f"N={num_slices} hot-bucket query: {text}" for text in found]
        if fault is None and engine.overflow_bits() != 1 << hot_slice:
            failures.append(f"N={num_slices}: hot buckets did not overflow slice {hot_slice} alone")
        if fault is None and len(engine.slices[hot_slice].visited.stash) != STASH_DEPTH:
            failures.append(f"N={num_slices}: hot buckets left the stash short of full")
        if fault is None and engine.slices[hot_slice].overflow_id not in hot_ids:
            failures.append(f"N={num_slices}: overflow ID is not one of the offered IDs")

        # new query sees the first query's IDs afresh
        again_tag = (tag + 2) & 0xFF
        again = [[Edge(edge.identifier, edge.edge_type, edge.timestamp, (edge.tag + 2) & 0xFF) for edge in lane]
                 for lane in lanes]
        found, _ = run_query(engine, scoreboard, again_tag, interleave(again, generator, True),
                             f"N={num_slices} second query", report)
        failures += [f"N={num_slices} second query: {text}" for text in found]

        # counter clear
        engine.clear_counters()
        if any(engine.counter(name) for name in COUNTER_NAMES):
            failures.append("counters not cleared")

    return failures


def main():
    parser = argparse.ArgumentParser(description="Reference model of the k-hop expansion engine")
    parser.add_argument("--self-test", action="store_true", help="check the scoreboard rules on random traffic")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fault", choices=FAULTS, help="run a deliberately wrong model variant")
    parser.add_argument("--policy", choices=SLOT_POLICIES, default="rotate", help="slot and victim choice")
    arguments = parser.parse_args()
    if not arguments.self_test:
        parser.print_help()
        return 2

    started = time.monotonic()
    report = []
    failures = self_test(arguments.seed, arguments.fault, arguments.policy, report)
    elapsed = time.monotonic() - started
    for text in report:
        print(text)
    for text in failures[:20]:
        print(f"FAIL {text}")
    if len(failures) > 20:
        print(f"FAIL ... {len(failures) - 20} more")
    variant = f", fault {arguments.fault}" if arguments.fault else ""
    verdict = "FAILED" if failures else "PASSED"
    print(f"self-test {verdict}: seed {arguments.seed}, policy {arguments.policy}{variant}, "
          f"{len(failures)} failures, {elapsed:.1f} s")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
