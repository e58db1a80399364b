#!/usr/bin/env python3
# =============================================================================
# cycle_model.py : slice scheduling cycle model under sustained load
# =============================================================================

import argparse
import sys
import time
from collections import deque
from dataclasses import dataclass
from multiprocessing import Pool

import numpy as np

import khe_model
from khe_model import SET_CAPACITY, VisitedSet

# -----------------------------------------------------------------------------
# Design settings
# -----------------------------------------------------------------------------

LANE_COUNT = 4
WB_DEPTH = 4
MERGE_DEPTH = 4
FRONTIER_DEPTH = 256
EGRESS_LANES = 2
KICK_CYCLES = 2
FILL_TARGET = 0.7
NEW_FRACTION = 0.5
UNLIMITED = 1 << 30


@dataclass(frozen=True)
class Settings:
    num_slices: int = 8
    rate: float = 4.0
    depth: int = None
    single_queue: bool = False
    read_all_banks: bool = False
    policy: str = "rotate"
    # dispatch to the slice's first pop, and a pop to the next dispatch on its credit
    forward_latency: int = 4
    return_latency: int = 4
    output_latency: int = 3
    merge_credit_latency: int = 3


# -----------------------------------------------------------------------------
# Workload
# -----------------------------------------------------------------------------

def make_workload(seed, num_slices, rate):
    # Each lane offers an edge with probability rate / 4 a cycle, each edge
    # new with probability one half, until the set holds 70% of the engine's
    # IDs.  A duplicate repeats an ID of an earlier cycle.  The last cycle's
    # surplus new IDs become duplicates.
    generator = np.random.default_rng(seed)
    target = round(FILL_TARGET * SET_CAPACITY * num_slices)
    cycles = int(target / (rate * NEW_FRACTION) * 1.2) + 16

    present = generator.random((cycles, LANE_COUNT)) < rate / LANE_COUNT
    new = present & (generator.random((cycles, LANE_COUNT)) < NEW_FRACTION)
    new[0, :] = present[0, :]
    running = np.cumsum(new.ravel())
    last = int(np.searchsorted(running, target))
    last_cycle = last // LANE_COUNT
    flat = new.ravel()
    flat[last + 1:] = False
    new = flat.reshape(cycles, LANE_COUNT)[:last_cycle + 1]
    present = present[:last_cycle + 1]

    new_before = np.concatenate(([0], np.cumsum(new.sum(axis=1))))[:-1]
    present[new_before == 0] = new[new_before == 0]
    choice = np.floor(generator.random(new.shape) * new_before[:, None]).astype(np.int64)
    order = np.cumsum(new.ravel()).reshape(new.shape) - 1
    index = np.where(new, order, np.where(present, choice, -1))

    identifiers = generator.integers(0, np.iinfo(np.uint64).max, size=target, dtype=np.uint64, endpoint=True)
    slice_values = khe_model.xor_hash_array(identifiers, khe_model.SLICE_HASH_ROWS)
    slices = (slice_values * num_slices) >> khe_model.SLICE_HASH_BITS
    h1 = khe_model.xor_hash_array(identifiers, khe_model.H1_ROWS)
    h2 = khe_model.xor_hash_array(identifiers, khe_model.H2_ROWS)

    id_list = identifiers.tolist()
    hashes = dict(zip(id_list, zip(h1.tolist(), h2.tolist())))
    records = list(zip(id_list, h1.tolist(), h2.tolist(), slices.tolist()))
    lanes = [[records[value] if value >= 0 else None for value in index[:, lane].tolist()]
             for lane in range(LANE_COUNT)]
    return lanes, hashes, target


# -----------------------------------------------------------------------------
# Slice
# -----------------------------------------------------------------------------

class SliceModel:

    def __init__(self, settings, hashes, statistics):
        self.settings = settings
        self.statistics = statistics
        self.visited = VisitedSet(hash_function=hashes.__getitem__, policy=settings.policy)
        queue_count = 1 if settings.single_queue else LANE_COUNT
        self.queues = [deque() for _ in range(queue_count)]
        self.arrivals = deque()
        self.round_robin = 0
        self.stage1 = None
        self.stage2 = None
        self.stage3 = None
        self.stage4 = None
        self.chain_end = -1
        self.chain_operations = {}
        self.write_buffer = []
        self.frontier = 0
        self.out_credits = MERGE_DEPTH
        self.out_credit_returns = deque()
        self.fill = 0

    def busy(self):
        return bool(self.arrivals or any(self.queues) or self.stage1 or self.stage2 or self.stage3
                    or self.stage4 or self.write_buffer or self.frontier)

    def lookup_banks(self, edge):
        if self.settings.read_all_banks:
            return (0, 1, 2, 3)
        _, h1, h2, _ = edge
        valid = self.visited.valid
        return tuple(bank for bank, address in ((0, h1), (1, h1), (2, h2), (3, h2)) if valid[bank][address])

    def queue_write(self, slot):
        if slot not in self.write_buffer:
            self.write_buffer.append(slot)

    def step(self, cycle):
        statistics = self.statistics

        # edges from the spine
        arrivals = self.arrivals
        while arrivals and arrivals[0][0] <= cycle:
            _, queue, edge = arrivals.popleft()
            self.queues[queue].append(edge)

        # frontier credits from the merge
        returns = self.out_credit_returns
        while returns and returns[0] <= cycle:
            returns.popleft()
            self.out_credits += 1

        chain_active = cycle <= self.chain_end
        kick_operation = self.chain_operations.pop(cycle, None) if chain_active else None

        # S3 read permission, decided from registered state
        stage4_busy = self.stage4 is not None
        reads = ()
        stage3_reads = False
        if self.stage3 is not None:
            if chain_active:
                statistics.kick_stall_cycles += 1
            elif stage4_busy and self.frontier >= FRONTIER_DEPTH:
                statistics.frontier_stall_cycles += 1
            elif len(self.write_buffer) + stage4_busy >= WB_DEPTH:
                statistics.write_buffer_stall_cycles += 1
            else:
                stage3_reads = True
                reads = self.lookup_banks(self.stage3)

        # S4 compare and insert
        kicked = False
        new_slot = None
        if stage4_busy and self.frontier < FRONTIER_DEPTH:
            identifier, h1, h2, _ = self.stage4
            self.stage4 = None
            visited = self.visited
            if visited.contains(identifier, h1, h2):
                statistics.duplicates += 1
            else:
                result = visited.insert(identifier, h1, h2)
                self.fill += 1
                self.frontier += 1
                new_slot = result.slot
                kicks = len(result.kick_slots)
                statistics.record_insert(kicks, self.fill)
                if result.stashed is not None:
                    statistics.stash_inserts += 1
                if result.dropped is not None:
                    statistics.overflows += 1
                    self.fill -= 1
                if kicks:
                    kicked = True
                    to_stash = result.stashed is not None or result.dropped is not None
                    for number, slot in enumerate(result.kick_slots):
                        bank = slot[0]
                        # the balanced choice reads both slots of the bucket
                        if self.settings.policy == "balanced":
                            read_banks = (bank & 2, (bank & 2) | 1)
                        else:
                            read_banks = (bank,)
                        if to_stash and number == kicks - 1:
                            write = ((), None)
                        elif self.settings.policy == "balanced" and number < kicks - 1:
                            # an eviction write holds both banks of its table
                            write = ((bank & 2, (bank & 2) | 1), slot)
                        else:
                            write = ((bank,), slot)
                        self.chain_operations[cycle + 1 + KICK_CYCLES * number] = (read_banks, None)
                        self.chain_operations[cycle + 2 + KICK_CYCLES * number] = write
                    self.chain_end = cycle + KICK_CYCLES * kicks

        # bank use: kick engine, then lookups, then queued writes
        used = set(reads)
        if kick_operation is not None:
            banks, written_slot = kick_operation
            used.update(banks)
            if written_slot in self.write_buffer:
                self.write_buffer.remove(written_slot)
        if self.write_buffer:
            written = set()
            remaining = []
            for slot in self.write_buffer:
                bank = slot[0]
                if bank in used or bank in written:
                    remaining.append(slot)
                else:
                    written.add(bank)
            self.write_buffer = remaining
        if new_slot is not None:
            self.queue_write(new_slot)
        if len(self.write_buffer) > WB_DEPTH:
            raise AssertionError("write buffer overrun")

        # frontier to the merge
        sent = False
        if self.frontier and self.out_credits:
            self.frontier -= 1
            self.out_credits -= 1
            sent = True

        # pipeline advance
        if stage3_reads and not kicked:
            self.stage4 = self.stage3
            self.stage3 = None
        if self.stage3 is None:
            self.stage3 = self.stage2
            self.stage2 = None
        if self.stage2 is None:
            self.stage2 = self.stage1
            self.stage1 = None

        # S0 round-robin pop
        popped = None
        if self.stage1 is None:
            queues = self.queues
            count = len(queues)
            for offset in range(count):
                queue = (self.round_robin + offset) % count
                if queues[queue]:
                    self.stage1 = queues[queue].popleft()
                    self.round_robin = (queue + 1) % count
                    popped = queue
                    break
        return popped, sent


# -----------------------------------------------------------------------------
# Statistics
# -----------------------------------------------------------------------------

@dataclass
class Statistics:
    late_fill: int = 0
    dispatch_cycles: int = 0
    edges: int = 0
    stall_cycles: int = 0
    inserts: int = 0
    kicks: int = 0
    kicking_inserts: int = 0
    late_inserts: int = 0
    late_kicks: int = 0
    late_kicking_inserts: int = 0
    duplicates: int = 0
    stash_inserts: int = 0
    overflows: int = 0
    kick_stall_cycles: int = 0
    write_buffer_stall_cycles: int = 0
    frontier_stall_cycles: int = 0
    max_outstanding: int = 0
    max_queue: int = 0
    max_stash: int = 0
    max_frontier: int = 0

    def record_insert(self, kicks, fill):
        self.inserts += 1
        self.kicks += kicks
        self.kicking_inserts += kicks > 0
        if fill >= self.late_fill:
            self.late_inserts += 1
            self.late_kicks += kicks
            self.late_kicking_inserts += kicks > 0


# -----------------------------------------------------------------------------
# Engine run
# -----------------------------------------------------------------------------

def simulate(seed, settings):
    num_slices = settings.num_slices
    lanes, hashes, target = make_workload(seed, num_slices, settings.rate)
    statistics = Statistics(late_fill=round(0.6 * SET_CAPACITY))
    slices = [SliceModel(settings, hashes, statistics) for _ in range(num_slices)]

    # dispatch credits: one per lane and slice, or one pool per slice
    depth = UNLIMITED if settings.depth is None else settings.depth
    if settings.single_queue:
        credits = [[depth] for _ in range(num_slices)]
    else:
        credits = [[depth] * LANE_COUNT for _ in range(num_slices)]
    credit_returns = deque()
    heads = [0] * LANE_COUNT
    lane_lengths = [len(lane) for lane in lanes]
    total_edges = sum(edge is not None for lane in lanes for edge in lane)
    start_lane = 0

    merge = [0] * num_slices
    merge_arrivals = deque()
    merge_pointer = 0
    forward = settings.forward_latency
    backward = settings.return_latency

    cycle = 0
    dispatched = 0
    while True:
        # credits back from the slices
        while credit_returns and credit_returns[0][0] <= cycle:
            _, slice_number, queue = credit_returns.popleft()
            credits[slice_number][queue] += 1

        # dispatch, each lane independent
        if dispatched < total_edges:
            stalled = 0
            for offset in range(LANE_COUNT):
                lane = (start_lane + offset) % LANE_COUNT
                if heads[lane] >= lane_lengths[lane]:
                    continue
                edge = lanes[lane][heads[lane]]
                if edge is None:
                    heads[lane] += 1
                    continue
                slice_number = edge[3]
                queue = 0 if settings.single_queue else lane
                pool = credits[slice_number]
                if pool[queue] > 0:
                    pool[queue] -= 1
                    outstanding = depth - pool[queue]
                    if outstanding > statistics.max_outstanding:
                        statistics.max_outstanding = outstanding
                    slices[slice_number].arrivals.append((cycle + forward, queue, edge))
                    heads[lane] += 1
                    dispatched += 1
                    statistics.dispatch_cycles = cycle + 1
                else:
                    stalled += 1
            if settings.single_queue:
                start_lane = (start_lane + 1) % LANE_COUNT
            if stalled:
                statistics.stall_cycles += 1

        # slices
        for slice_number, item in enumerate(slices):
            popped, sent = item.step(cycle)
            if popped is not None:
                credit_returns.append((cycle + backward, slice_number, popped))
            if sent:
                merge_arrivals.append((cycle + settings.output_latency, slice_number))
            queue_length = max(len(queue) for queue in item.queues)
            if queue_length > statistics.max_queue:
                statistics.max_queue = queue_length
            if item.frontier > statistics.max_frontier:
                statistics.max_frontier = item.frontier

        # egress merge, two lanes from different slices
        while merge_arrivals and merge_arrivals[0][0] <= cycle:
            _, slice_number = merge_arrivals.popleft()
            merge[slice_number] += 1
            if merge[slice_number] > MERGE_DEPTH:
                raise AssertionError("merge buffer overrun")
        granted = 0
        for offset in range(num_slices):
            slice_number = (merge_pointer + offset) % num_slices
            if merge[slice_number]:
                merge[slice_number] -= 1
                slices[slice_number].out_credit_returns.append(cycle + settings.merge_credit_latency)
                granted += 1
                last_granted = slice_number
                if granted == EGRESS_LANES:
                    break
        if granted:
            merge_pointer = (last_granted + 1) % num_slices

        cycle += 1
        if dispatched >= total_edges and not merge_arrivals and not any(merge) \
                and not any(item.busy() for item in slices) and cycle > max(item.chain_end for item in slices):
            break
        if cycle > 20 * total_edges:
            raise RuntimeError("simulation did not drain")

    # queue bound, kept by the credits
    if settings.depth is not None and statistics.max_queue > settings.depth:
        raise AssertionError(f"lane queue reached {statistics.max_queue} entries with depth {settings.depth}")

    statistics.edges = total_edges
    statistics.max_stash = max(len(item.visited.stash) for item in slices)

    # a dropped ID may come back as new, nothing else may
    if statistics.inserts < target or (statistics.overflows == 0 and statistics.inserts != target):
        raise AssertionError(f"{statistics.inserts} inserts for {target} new IDs")
    return statistics


def simulate_job(job):
    seed, settings = job
    return simulate(seed, settings)


# -----------------------------------------------------------------------------
# Summary
# -----------------------------------------------------------------------------

@dataclass
class Summary:
    runs: int
    stalled_runs: int
    mean_rate: float
    worst_rate: float
    kicks: int
    stash_inserts: int
    kicks_per_insert: float
    late_kicks_per_insert: float
    late_kicking_share: float
    mean_max_stash: float
    worst_stash: int
    overflow_runs: int
    overflows: int
    max_outstanding: int
    max_queue: int
    max_frontier: int
    kick_stall_cycles: float
    write_buffer_stall_cycles: float
    frontier_stall_cycles: float
    seconds: float


def summarize(results, seconds):
    rates = [item.edges / item.dispatch_cycles for item in results]
    inserts = sum(item.inserts for item in results)
    late = sum(item.late_inserts for item in results)
    return Summary(
        runs=len(results),
        stalled_runs=sum(item.stall_cycles > 0 for item in results),
        mean_rate=sum(rates) / len(rates),
        worst_rate=min(rates),
        kicks=sum(item.kicks for item in results),
        stash_inserts=sum(item.stash_inserts for item in results),
        kicks_per_insert=sum(item.kicks for item in results) / inserts,
        late_kicks_per_insert=sum(item.late_kicks for item in results) / late,
        late_kicking_share=sum(item.late_kicking_inserts for item in results) / late,
        mean_max_stash=sum(item.max_stash for item in results) / len(results),
        worst_stash=max(item.max_stash for item in results),
        overflow_runs=sum(item.overflows > 0 for item in results),
        overflows=sum(item.overflows for item in results),
        max_outstanding=max(item.max_outstanding for item in results),
        max_queue=max(item.max_queue for item in results),
        max_frontier=max(item.max_frontier for item in results),
        kick_stall_cycles=sum(item.kick_stall_cycles for item in results) / len(results),
        write_buffer_stall_cycles=sum(item.write_buffer_stall_cycles for item in results) / len(results),
        frontier_stall_cycles=sum(item.frontier_stall_cycles for item in results) / len(results),
        seconds=seconds,
    )


def run_batch(pool, settings, seeds):
    started = time.monotonic()
    results = pool.map(simulate_job, [(seed, settings) for seed in seeds], chunksize=1)
    return results, time.monotonic() - started


HEADER = ("| queue | stalled runs | edges/cycle mean | worst | kicks | kicks/insert | kicks/insert, slice 60% full "
          "| inserts that kick, slice 60% full | stash inserts | stash peak (mean, worst) | runs with overflow "
          "| overflows | run time |")
RULE = "|---|---|---|---|---|---|---|---|---|---|---|---|---|"


def row(label, summary):
    return (f"| {label} | {summary.stalled_runs} of {summary.runs} | {summary.mean_rate:.4f} "
            f"| {summary.worst_rate:.4f} | {summary.kicks} | {summary.kicks_per_insert:.3f} "
            f"| {summary.late_kicks_per_insert:.3f} | {summary.late_kicking_share:.3f} | {summary.stash_inserts} "
            f"| {summary.mean_max_stash:.2f}, {summary.worst_stash} "
            f"| {summary.overflow_runs} | {summary.overflows} | {summary.seconds:.0f} s |")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def parse_case(text):
    slices, _, rate = text.partition(":")
    return int(slices), float(rate or 4.0)


def main():
    parser = argparse.ArgumentParser(description="Cycle model of the slice queues under sustained load")
    parser.add_argument("--cases", nargs="+", default=["8:4.0", "6:4.0", "6:3.5"],
                        help="NUM_SLICES:offered edges per cycle")
    parser.add_argument("--depths", type=int, nargs="*",
                        help="lane queue depths to simulate (default: around the found depth)")
    parser.add_argument("--runs", type=int, default=200)
    parser.add_argument("--first-seed", type=int, default=1)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--policy", choices=khe_model.SLOT_POLICIES, default="rotate")
    parser.add_argument("--round-trip", type=int, default=8, help="credit round trip in cycles, split evenly")
    parser.add_argument("--single-queue", action="store_true",
                        help="also run a single 16-entry queue per slice for comparison")
    arguments = parser.parse_args()
    if not 1 <= arguments.processes <= 4:
        parser.error("use 1 to 4 processes")

    forward = arguments.round_trip // 2
    seeds = range(arguments.first_seed, arguments.first_seed + arguments.runs)
    total_started = time.monotonic()
    with Pool(arguments.processes) as pool:
        for case in arguments.cases:
            num_slices, rate = parse_case(case)
            base = Settings(num_slices=num_slices, rate=rate, policy=arguments.policy,
                            forward_latency=forward, return_latency=arguments.round_trip - forward)
            print(f"\nNUM_SLICES {num_slices}, {rate} edges offered per cycle, policy {arguments.policy}, "
                  f"credit round trip {arguments.round_trip} cycles, {arguments.runs} runs from seed {arguments.first_seed}")

            # unlimited queues give each run's largest credit need
            results, seconds = run_batch(pool, base, seeds)
            unlimited = summarize(results, seconds)
            needs = sorted(item.max_outstanding for item in results)
            need = needs[-1]
            quantiles = ", ".join(f"{label} {needs[min(len(needs) - 1, int(share * len(needs)))]}"
                                  for label, share in (("median", 0.5), ("90%", 0.9), ("99%", 0.99)))
            print(f"unlimited queues: credit need per run {quantiles}, largest {need}; largest queue "
                  f"{unlimited.max_queue}, frontier peak {unlimited.max_frontier}; S3 stall cycles per run "
                  f"(all slices) for kicks {unlimited.kick_stall_cycles:.0f}, full write buffer "
                  f"{unlimited.write_buffer_stall_cycles:.0f}, full frontier {unlimited.frontier_stall_cycles:.0f}")
            prediction = {value: sum(item > value for item in needs) for value in range(1, need + 1)}

            depths = arguments.depths or sorted({12, need - 2, need - 1, need})
            print(HEADER)
            print(RULE)
            print(row("unlimited", unlimited))
            for value in depths:
                settings = Settings(**{**base.__dict__, "depth": value})
                results, seconds = run_batch(pool, settings, seeds)
                summary = summarize(results, seconds)
                print(row(f"4 x {value}", summary))
                expected = prediction.get(value, 0)
                if summary.stalled_runs != expected:
                    print(f"  mismatch: unlimited runs predict {expected} stalled runs at depth {value}")

            if arguments.single_queue:
                for read_all in (True, False):
                    settings = Settings(**{**base.__dict__, "depth": 16, "single_queue": True,
                                           "read_all_banks": read_all})
                    results, seconds = run_batch(pool, settings, seeds)
                    label = "1 x 16, all banks read" if read_all else "1 x 16, valid banks read"
                    print(row(label, summarize(results, seconds)))

            print(f"smallest lane depth without ingress stall: {need}")
    print(f"\ntotal run time {time.monotonic() - total_started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
