#!/usr/bin/env python3
"""Reference model of Firenze-MSU at its ports, and an untimed model of its merge tree."""

import argparse
import random
import sys
import time
from collections import deque
from dataclasses import dataclass, replace

WORDS = 8
WORD_MASK = 0xFFFFFFFF
RUNS = 16
SLOTS_PER_RUN = 16
MAX_OFFSET = 8


@dataclass(frozen=True)
class Record:
    run: int
    key: tuple
    payload: int
    offset: int
    value: int
    last: bool = False


# offset-value codes

def code(key, previous):
    """Code of key against previous; None stands for the base below every key."""
    if previous is None:
        return 0, key[0]
    for word in range(WORDS):
        if key[word] != previous[word]:
            return word, key[word]
    return MAX_OFFSET, 0


def code_run(keys):
    """Codes of a run's keys in order, the first one against the base."""
    codes = []
    previous = None
    for key in keys:
        codes.append(code(key, previous))
        previous = key
    return codes


def rank(offset, value):
    return ((MAX_OFFSET - offset) << 32) | value


def check_codes(records):
    """Code and order errors of one coded sequence, each as a readable line."""
    errors = []
    previous = None
    for index, record in enumerate(records):
        if previous is not None and record.key < previous:
            errors.append(f"record {index} (run {record.run}) is below its predecessor")
        expected = code(record.key, previous)
        if (record.offset, record.value) != expected:
            errors.append(f"record {index} (run {record.run}) has code "
                          f"({record.offset}, {record.value:#x}), expected ({expected[0]}, {expected[1]:#x})")
        previous = record.key
    return errors


# tdata packing

def key_to_int(key):
    value = 0
    for word in key:
        value = (value << 32) | (word & WORD_MASK)
    return value


def tdata(record):
    data = key_to_int(record.key)
    data |= (record.payload & ((1 << 64) - 1)) << 256
    data |= (record.value & WORD_MASK) << 320
    data |= (record.offset & 0xF) << 352
    return data


def stream_word(record):
    """{tid, 3'b000, tlast, tdata} as one 392-bit value."""
    return (record.run << 388) | (int(record.last) << 384) | tdata(record)


# untimed tree

SENTINEL = "sentinel"
ABSENT = "absent"


class Leaf:
    def __init__(self, run, absent):
        self.run = run
        self.absent = absent
        self.queue = deque()

    def pull(self):
        if self.absent:
            return ABSENT
        if self.queue:
            return self.queue.popleft()
        return None


class Node:
    def __init__(self, name, left, right):
        self.name = name
        self.children = (left, right)
        self.heads = [None, None]
        self.decisions = 0
        self.ties = 0
        self.full_match_ties = 0
        self.equal_key_ties = 0
        self.sentinels = 0

    def pull(self):
        """Next output entry, SENTINEL, ABSENT, or None while a head is missing."""
        for side in (0, 1):
            if self.heads[side] is None:
                self.heads[side] = self.children[side].pull()
                if self.heads[side] is None:
                    return None
        left, right = self.heads
        left_end = left is ABSENT or left is SENTINEL
        right_end = right is ABSENT or right is SENTINEL

        if left is ABSENT and right is ABSENT:
            return ABSENT

        # one sentinel leaves for every pair of ends; absent sides are never popped
        if left_end and right_end:
            for side in (0, 1):
                if self.heads[side] is SENTINEL:
                    self.heads[side] = None
            self.sentinels += 1
            return SENTINEL

        self.decisions += 1
        if left_end:
            winner = 1
        elif right_end:
            winner = 0
        else:
            left_rank = rank(left.offset, left.value)
            right_rank = rank(right.offset, right.value)
            if left_rank < right_rank:
                winner = 0
            elif right_rank < left_rank:
                winner = 1
            else:
                winner = self.settle_tie(left, right)

        entry = self.heads[winner]
        self.heads[winner] = None
        return entry

    def settle_tie(self, left, right):
        # keys agree up to the tied word, so the first differing word decides;
        # equal keys go to the left side, which holds the lower runs
        self.ties += 1
        if left.offset == MAX_OFFSET:
            self.full_match_ties += 1
        offset, value = code(right.key, left.key)
        if offset == MAX_OFFSET:
            self.equal_key_ties += 1
        if offset == MAX_OFFSET or left.key[offset] < right.key[offset]:
            self.heads[1] = replace(right, offset=offset, value=value)
            return 0
        offset, value = code(left.key, right.key)
        self.heads[0] = replace(left, offset=offset, value=value)
        return 1


class Tree:
    """Fifteen nodes: n1_i takes runs 2i and 2i+1, then n2_*, n3_* and the root n4_0."""

    def __init__(self, runs=RUNS):
        self.leaves = [Leaf(run, run >= runs) for run in range(RUNS)]
        self.levels = []
        below = self.leaves
        for level in range(1, 5):
            nodes = [Node(f"n{level}_{index}", below[2 * index], below[2 * index + 1])
                     for index in range(len(below) // 2)]
            self.levels.append(nodes)
            below = nodes
        self.root = below[0]
        self.output = []

    def nodes(self):
        return [node for level in self.levels for node in level]

    def push(self, record):
        # the run's tlast becomes a sentinel, and only the root's sentinels mark the output
        self.leaves[record.run].queue.append(replace(record, last=False))
        if record.last:
            self.leaves[record.run].queue.append(SENTINEL)

    def drain(self):
        """Run the root until it stalls; returns the records that won there."""
        won = []
        while True:
            entry = self.root.pull()
            if entry is None or entry is ABSENT:
                return won
            if entry is SENTINEL:
                if self.output:
                    self.output[-1] = replace(self.output[-1], last=True)
                continue
            self.output.append(entry)
            won.append(entry)

    def ties(self):
        return sum(node.ties for node in self.nodes())

    def decisions(self):
        return sum(node.decisions for node in self.nodes())


# port model

def merge_batch(batch_runs):
    """Expected m_axis records of one batch, given each active run's records in order."""
    ordered = []
    for records in batch_runs:
        for arrival, record in enumerate(records):
            ordered.append((record.key, record.run, arrival, record))
    ordered.sort(key=lambda item: item[:3])
    output = []
    previous = None
    for index, (key, _, _, record) in enumerate(ordered):
        offset, value = code(key, previous)
        output.append(replace(record, offset=offset, value=value, last=index == len(ordered) - 1))
        previous = key
    return output


class Unit:
    """Port-level model: drop checks, slot pools, credits, counters and the merge."""

    def __init__(self, runs=RUNS):
        self.runs = runs
        self.tree = Tree(runs)
        self.in_use = [0] * RUNS
        self.credits = []
        self.pending = [[] for _ in range(RUNS)]
        self.batches = [deque() for _ in range(RUNS)]
        self.expected = []
        self.counters = dict(records_in=0, records_out=0, batches=0, overflows=0, malformed=0)
        self.flags = dict(overflow=False, malformed=False)

    def send(self, run, record):
        """One record on s_axis; returns written, overflow or malformed."""
        if self.in_use[run] == SLOTS_PER_RUN:
            self.counters["overflows"] += 1
            self.flags["overflow"] = True
            return "overflow"
        if run >= self.runs or record.offset > MAX_OFFSET:
            self.counters["malformed"] += 1
            self.flags["malformed"] = True
            self.credits.append(run)
            return "malformed"

        self.counters["records_in"] += 1
        self.in_use[run] += 1
        self.tree.push(record)
        self.pending[run].append(record)
        if record.last:
            self.batches[run].append(self.pending[run])
            self.pending[run] = []

        # slots free as records win at the root
        for winner in self.tree.drain():
            self.in_use[winner.run] -= 1
            self.credits.append(winner.run)

        while all(self.batches[active] for active in range(self.runs)):
            batch = [self.batches[active].popleft() for active in range(self.runs)]
            self.expected.extend(merge_batch(batch))
            self.counters["batches"] += 1
        self.counters["records_out"] = len(self.expected)
        return "written"

    def check_tree(self):
        """Differences between the tree's output and the sorted merge."""
        errors = []
        tree_output = self.tree.output
        if len(tree_output) != len(self.expected):
            errors.append(f"tree sent {len(tree_output)} records, sorted merge {len(self.expected)}")
        for index, (got, want) in enumerate(zip(tree_output, self.expected)):
            if got != want:
                errors.append(f"output {index}: tree run {got.run} payload {got.payload:#x} "
                              f"code ({got.offset}, {got.value:#x}) last {int(got.last)}, "
                              f"sorted merge run {want.run} payload {want.payload:#x} "
                              f"code ({want.offset}, {want.value:#x}) last {int(want.last)}")
                break
        return errors


def batch_output_errors(output):
    """Code and order check of an output stream, batch by batch."""
    errors = []
    start = 0
    for index, record in enumerate(output):
        if record.last:
            errors.extend(check_codes(output[start:index + 1]))
            start = index + 1
    return errors


# self-test

def random_run(rng, run, batch, count, alphabet):
    keys = sorted(tuple(rng.choice(alphabet) for _ in range(WORDS)) for _ in range(count))
    records = []
    for index, (key, (offset, value)) in enumerate(zip(keys, code_run(keys))):
        payload = (run << 56) | (batch << 40) | index
        records.append(Record(run, key, payload, offset, value, index == count - 1))
    return records


def random_input(rng, runs, batches):
    alphabet = rng.choice([(0, 1), (0, 1, 2), (5, 7, 0xFFFFFFFF), tuple(range(16))])
    streams = []
    for batch in range(batches):
        for run in range(runs):
            streams.append(random_run(rng, run, batch, rng.randint(1, 6), alphabet))
    queues = [deque(r for stream in streams if stream[0].run == run for r in stream) for run in range(runs)]

    # dropped records mixed in: a bad offset on an active run, or a run at or above RUNS
    for _ in range(rng.randint(0, 4)):
        run = rng.randrange(RUNS)
        offset = rng.randint(9, 15) if run < runs else rng.randint(0, 15)
        bad = Record(run, (0,) * WORDS, 0xBAD, offset, 0, rng.random() < 0.5)
        if run < runs:
            queues[run].insert(rng.randrange(len(queues[run])), bad)
        else:
            queues.append(deque([bad]))

    sequence = []
    while any(queues):
        queue = rng.choice([queue for queue in queues if queue])
        sequence.append(queue.popleft())
    return sequence


def miscode(sequence, runs):
    """Mark the first accepted record that differs from its run predecessor as a full-key match."""
    for index, record in enumerate(sequence):
        if record.run < runs and 0 < record.offset < MAX_OFFSET:
            bad = list(sequence)
            bad[index] = replace(record, offset=MAX_OFFSET, value=0)
            return bad
    raise ValueError("no record to miscode")


def run_trial(sequence, runs):
    unit = Unit(runs)
    for record in sequence:
        unit.send(record.run, record)
    return unit


def self_test(trials, seed, inject_fault):
    rng = random.Random(seed)
    failures = 0
    records = 0
    ties = 0
    decisions = 0
    for trial in range(trials):
        runs = rng.randint(1, RUNS)
        sequence = random_input(rng, runs, rng.randint(1, 3))
        if inject_fault and trial == 0:
            sequence = miscode(sequence, runs)
        unit = run_trial(sequence, runs)
        errors = unit.check_tree() + batch_output_errors(unit.tree.output)
        if errors:
            failures += 1
            if failures <= 5:
                print(f"FAIL trial {trial} (RUNS {runs}): {errors[0]}")
        records += len(unit.expected)
        ties += unit.tree.ties()
        decisions += unit.tree.decisions()
    print(f"{trials} random trials, {records} records, {decisions} decisions, {ties} ties, {failures} failed")

    # drops: a seventeenth record without a credit, a bad offset, an absent run
    unit = Unit(2)
    first = random_run(rng, 0, 0, 17, (0, 1, 2))
    outcomes = [unit.send(0, record) for record in first]
    outcomes.append(unit.send(1, replace(first[0], run=1, offset=9)))
    outcomes.append(unit.send(3, replace(first[0], run=3)))
    expected = ["written"] * 16 + ["overflow", "malformed", "malformed"]
    drops_ok = (outcomes == expected and unit.counters["overflows"] == 1
                and unit.counters["malformed"] == 2 and unit.credits == [1, 3])
    print(f"drops: {outcomes.count('overflow')} overflow, {outcomes.count('malformed')} malformed, "
          f"credits {unit.credits}, {'as expected' if drops_ok else 'NOT as expected'}")
    if not drops_ok:
        failures += 1

    # a miscoded record must be caught by the tree compare or the code check
    rng = random.Random(seed + 1)
    sequence = random_input(rng, 8, 2)
    bad = miscode(sequence, 8)
    unit = run_trial(bad, 8)
    tree_errors = unit.check_tree()
    code_errors = batch_output_errors(unit.tree.output)
    caught = bool(tree_errors or code_errors)
    print(f"miscoded record: tree against sorted merge {len(tree_errors)} errors, "
          f"code check {len(code_errors)} errors, {'caught' if caught else 'NOT caught'}")
    for line in (tree_errors + code_errors)[:2]:
        print(f"  {line}")
    if not caught:
        failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Firenze-MSU reference model")
    parser.add_argument("--self-test", action="store_true", help="tree against sorted merge on random data")
    parser.add_argument("--trials", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--inject-fault", action="store_true",
                        help="miscode one record of the first trial, which must then fail")
    args = parser.parse_args()
    if not args.self_test:
        parser.print_help()
        return 2
    start = time.monotonic()
    failures = self_test(args.trials, args.seed, args.inject_fault)
    print(f"{'SELF-TEST FAIL' if failures else 'SELF-TEST PASS'} ({time.monotonic() - start:.1f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
