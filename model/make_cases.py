#!/usr/bin/env python3
"""Writes the directed cases tests/cases/model_*.in.hex and model_*.out.hex from the reference model."""

import argparse
import os
import random
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from msu_model import (MAX_OFFSET, RUNS, SLOTS_PER_RUN, WORDS, Record, Unit,
                       check_codes, code_run, stream_word)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
HEX_DIGITS = 98


# keys and runs

def word_table(rng, size):
    """Sorted 32-bit values that stand for the symbols 0 to size-1 of one key word."""
    values = {0, 0xFFFFFFFF} if size > 2 else set()
    while len(values) < size:
        values.add(rng.getrandbits(32))
    return sorted(values)


def symbol_key(tables, symbols):
    return tuple(tables[word][symbol] for word, symbol in enumerate(symbols))


def make_run(rng, run, batch, keys):
    """One run's records for one batch, coded in order, tlast on the last."""
    keys = sorted(keys)
    records = []
    for index, (key, (offset, value)) in enumerate(zip(keys, code_run(keys))):
        payload = (run << 60) | (batch << 52) | (index << 40) | rng.getrandbits(40)
        records.append(Record(run, key, payload, offset, value, index == len(keys) - 1))
    return records


def pool_keys(rng, tables, count, alphabet):
    """Keys drawn from a small symbol alphabet, so that prefixes and whole keys repeat."""
    return [symbol_key(tables, [rng.randrange(alphabet[word]) for word in range(WORDS)])
            for _ in range(count)]


# cases

def case_ties(rng):
    runs = 16
    tables = [word_table(rng, 3) for _ in range(WORDS)]
    shared = pool_keys(rng, tables, 12, [2, 3, 2, 3, 2, 2, 3, 2])
    streams = [[] for _ in range(RUNS)]
    for batch in range(2):
        for run in range(runs):
            count = rng.randint(6, 10)
            keys = [rng.choice(shared) for _ in range(count)]
            streams[run].extend(make_run(rng, run, batch, keys))
    return runs, streams


def case_batches(rng):
    runs = 16
    tables = [word_table(rng, 64) for _ in range(WORDS)]
    alphabet = [3, 8, 64, 4, 64, 64, 64, 64]
    plans = [
        [1] * runs,
        [rng.randint(3, 8) for _ in range(runs)],
        [rng.choice([1, 1, 2, 12]) for _ in range(runs)],
        [20] + [1] * (runs - 1),
        [rng.randint(1, 4) for _ in range(runs)],
        [1] * (runs - 1) + [9],
    ]
    streams = [[] for _ in range(RUNS)]
    for batch, counts in enumerate(plans):
        for run in range(runs):
            keys = pool_keys(rng, tables, counts[run], alphabet)
            streams[run].extend(make_run(rng, run, batch, keys))
    return runs, streams


def case_equal(rng):
    runs = 16
    key = tuple(rng.getrandbits(32) for _ in range(WORDS))
    streams = [[] for _ in range(RUNS)]
    for batch in range(3):
        for run in range(runs):
            streams[run].extend(make_run(rng, run, batch, [key] * rng.randint(1, 5)))
    return runs, streams


def case_absent(rng):
    runs = 5
    tables = [word_table(rng, 16) for _ in range(WORDS)]
    alphabet = [4, 3, 16, 2, 16, 16, 16, 16]
    streams = [[] for _ in range(RUNS)]
    for batch in range(4):
        for run in range(runs):
            keys = pool_keys(rng, tables, rng.randint(2, 8), alphabet)
            streams[run].extend(make_run(rng, run, batch, keys))
    return runs, streams


def bad_record(rng, run, offset, last):
    key = tuple(rng.getrandbits(32) for _ in range(WORDS))
    return Record(run, key, rng.getrandbits(64), offset, rng.getrandbits(32), last)


def case_malformed(rng):
    runs = 12
    tables = [word_table(rng, 8) for _ in range(WORDS)]
    alphabet = [3, 4, 8, 2, 8, 8, 8, 8]
    streams = [[] for _ in range(RUNS)]
    for batch in range(3):
        for run in range(runs):
            keys = pool_keys(rng, tables, rng.randint(2, 6), alphabet)
            good = make_run(rng, run, batch, keys)

            # bad offsets go anywhere before the run's real tlast, some with a tlast of their own
            for _ in range(rng.randint(0, 2)):
                offset = rng.randint(MAX_OFFSET + 1, 15)
                good.insert(rng.randrange(len(good)), bad_record(rng, run, offset, rng.random() < 0.4))
            streams[run].extend(good)

    # runs at or above RUNS, with legal and illegal codes
    for run in range(runs, RUNS):
        for index in range(rng.randint(2, 5)):
            offset = rng.randint(0, 15)
            streams[run].append(bad_record(rng, run, offset, index % 2 == 1))
    return runs, streams


CASES = {
    "model_ties": (11, case_ties),
    "model_batches": (12, case_batches),
    "model_equal": (13, case_equal),
    "model_absent": (14, case_absent),
    "model_malformed": (15, case_malformed),
}


# writer order and checks

def dropped(record, runs):
    return record.run >= runs or record.offset > MAX_OFFSET


def check_streams(name, runs, streams):
    """Every active run closes every batch with an accepted tlast and codes its keys correctly."""
    batch_counts = set()
    for run in range(runs):
        accepted = [record for record in streams[run] if not dropped(record, runs)]
        if not accepted or not accepted[-1].last:
            sys.exit(f"{name}: run {run} does not end with an accepted tlast")
        batch = []
        batches = 0
        for record in accepted:
            batch.append(record)
            if record.last:
                errors = check_codes(batch)
                if errors:
                    sys.exit(f"{name}: run {run}: {errors[0]}")
                batch = []
                batches += 1
        batch_counts.add(batches)
    if len(batch_counts) != 1:
        sys.exit(f"{name}: active runs hold different numbers of batches")


def writer_order(name, rng, runs, streams):
    """A send order that keeps each run's order and spends only credits the unit has returned.

    The untimed unit releases a slot as soon as its record wins at the root, which is
    the earliest the real unit can, so a writer that sends this file in order with
    sixteen credits a run never waits for a credit that cannot come.
    """
    unit = Unit(runs)
    credits = [SLOTS_PER_RUN] * RUNS
    positions = [0] * RUNS
    order = []
    while True:
        ready = [run for run in range(RUNS) if positions[run] < len(streams[run]) and credits[run] > 0]
        if not ready:
            break
        run = rng.choice(ready)
        record = streams[run][positions[run]]
        positions[run] += 1
        credits[run] -= 1
        if unit.send(run, record) == "overflow":
            sys.exit(f"{name}: record sent without a credit")
        for credit in unit.credits:
            credits[credit] += 1
        unit.credits.clear()
        order.append(record)
    if any(positions[run] < len(streams[run]) for run in range(RUNS)):
        sys.exit(f"{name}: the writer runs out of credits")
    return order, unit


def build(name):
    seed, make = CASES[name]
    rng = random.Random(seed)
    runs, streams = make(rng)
    check_streams(name, runs, streams)
    order, unit = writer_order(name, rng, runs, streams)

    errors = unit.check_tree()
    if errors:
        sys.exit(f"{name}: tree and sorted merge disagree: {errors[0]}")
    if len(order) >= 1 << 16:
        sys.exit(f"{name}: too many records for the header")
    return runs, order, unit


def hex_lines(runs, records):
    header = len(records) | (runs << 16)
    return "".join(f"{word:0{HEX_DIGITS}x}\n" for word in [header] + [stream_word(r) for r in records])


def summary(name, runs, order, unit):
    malformed = unit.counters["malformed"]
    levels = [sum(node.ties for node in level) for level in unit.tree.levels]
    decisions = unit.tree.decisions()
    equal_keys = sum(node.equal_key_ties for node in unit.tree.nodes())
    full_match = sum(node.full_match_ties for node in unit.tree.nodes())
    return (f"{name:16s} RUNS {runs:2d}  in {len(order):3d}  malformed {malformed:2d}  "
            f"out {len(unit.expected):3d}  batches {unit.counters['batches']}  "
            f"decisions {decisions:4d}  ties {unit.tree.ties():3d} (levels {'/'.join(map(str, levels))}, "
            f"equal keys {equal_keys}, both offset 8 {full_match})")


def main():
    parser = argparse.ArgumentParser(description="write the model_* cases")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"), help="output folder")
    parser.add_argument("--check", action="store_true",
                        help="compare with the files in the output folder instead of writing them")
    args = parser.parse_args()

    stale = []
    for name in CASES:
        runs, order, unit = build(name)
        files = {f"{name}.in.hex": hex_lines(runs, order),
                 f"{name}.out.hex": hex_lines(runs, unit.expected)}
        for file_name, text in files.items():
            path = os.path.join(args.out, file_name)
            if args.check:
                try:
                    with open(path) as handle:
                        current = handle.read()
                except OSError:
                    current = None
                if current != text:
                    stale.append(file_name)
            else:
                with open(path, "w") as handle:
                    handle.write(text)
        print(summary(name, runs, order, unit))

    if stale:
        print(f"CASES DIFFER: {' '.join(stale)}")
        return 1
    if args.check:
        print("CASES MATCH")
    return 0


if __name__ == "__main__":
    sys.exit(main())
