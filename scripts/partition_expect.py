#!/usr/bin/env python3
# ----------------------------------------------------------------------
# partition_expect.py
# Expected partition outputs of replay files
# ----------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from model import bin_data_words, fft_bins, moments, tap_samples  # noqa: E402
from replay_file import EXPECT_MAGIC, HALF_PINS, ReplayError, read_replay, replay_checksum  # noqa: E402

# Latencies in clk_half cycles (interface specification, sections 6.5 and 14)
BIN_LATENCY = 47
BIN_CYCLES = 16
MOMENT_LATENCY = 23
RESET_SETTLE = 3
RESET_MINIMUM = 4
RECORD_INTERVAL = 16
READ_FIRST = 2
READ_LAST = 17

DC_BITS = 26
POWER_BITS = 39

KIND_BIN = 1
KIND_MOMENTS = 2
KIND_FREE = 3


@dataclass
class Record:
    cycle: int
    buffer: int
    tag: int
    first: bool
    last: bool
    power: bool
    samples: list


def half_cycles(count):
    """clk_half cycles as clk_fast cycles."""
    return 2 * count


def check_half_pins(replay, name):
    """clk_half pins change only where a clk_half cycle starts."""
    for cycle in range(1, replay.length):
        if replay.half_end(cycle):
            for pin in HALF_PINS:
                if replay.pins[pin][cycle] != replay.pins[pin][cycle - 1]:
                    raise ReplayError(f"{name}: {pin} changes inside the clk_half cycle that ends at {cycle}")


def reset_starts(replay, name):
    """First clk_half cycle of each rst_half_n pulse, and the length of
    each rst_fast_n pulse checked against the specification's minimum."""
    starts = []
    run = 0
    for cycle in range(replay.length):
        if not replay.half_end(cycle):
            continue
        if not replay.pins["rst_half_n"][cycle]:
            if run == 0:
                starts.append(cycle)
            run += 1
        else:
            if 0 < run < RESET_MINIMUM:
                raise ReplayError(f"{name}: rst_half_n is low for {run} clk_half cycles from {starts[-1]}")
            run = 0
    run = 0
    for cycle in range(replay.length):
        if not replay.pins["rst_fast_n"][cycle]:
            run += 1
        else:
            if 0 < run < RESET_MINIMUM:
                raise ReplayError(f"{name}: rst_fast_n is low for {run} clk_fast cycles up to {cycle - 1}")
            run = 0
    if not starts:
        raise ReplayError(f"{name}: rst_half_n is never low, so no output can be judged")
    return starts


def records_taken(replay, name, starts):
    """Records taken at record_go, each with the store's words as the
    effective writes before it left them."""
    pins = replay.pins
    writes = [[] for _ in range(2)]
    for cycle in range(replay.length):
        if pins["tap_write"][cycle] and pins["rst_fast_n"][cycle]:
            writes[pins["tap_buffer"][cycle]].append((cycle, pins["tap_word"][cycle], replay.tap_data[cycle]))

    records = []
    for cycle in range(replay.length):
        if not (replay.half_end(cycle) and pins["rst_half_n"][cycle] and pins["record_go"][cycle]):
            continue
        if records and cycle - records[-1].cycle < half_cycles(RECORD_INTERVAL):
            raise ReplayError(f"{name}: record_go at {cycle}, {cycle - records[-1].cycle} clk_fast cycles "
                              f"after the one before")
        buffer = pins["record_buffer"][cycle]
        words = [None] * 8
        for write_cycle, word, data in writes[buffer]:
            if write_cycle < cycle - 1:
                words[word] = data
            elif write_cycle < cycle - 1 + half_cycles(READ_LAST + 1):
                raise ReplayError(f"{name}: buffer {buffer} is written at {write_cycle}, in clk_half cycle "
                                  f"{(write_cycle - cycle + 1) // 2} of the record taken at {cycle}, which reads "
                                  f"it in cycles {READ_FIRST} to {READ_LAST}")
        if None in words:
            raise ReplayError(f"{name}: record_go at {cycle} for buffer {buffer}, whose word "
                              f"{words.index(None)} was never written")
        after_reset = any(records[-1].cycle < start < cycle for start in starts) if records else True
        if after_reset and not pins["record_first"][cycle]:
            raise ReplayError(f"{name}: the first record after a reset, at {cycle}, lacks record_first")
        tag = (pins["record_last"][cycle] << 4 | pins["record_first"][cycle] << 3
               | pins["record_set"][cycle] << 2 | pins["record_slot"][cycle])
        records.append(Record(cycle, buffer, tag, bool(pins["record_first"][cycle]),
                              bool(pins["record_last"][cycle]), bool(pins["record_power"][cycle]),
                              tap_samples(words)))
    return records


def abandoned(starts, taken, due):
    """A reset that starts after a record was taken and no later than an
    output of it cancels that output."""
    return any(taken < start <= due for start in starts)


def expectation(replay, name):
    check_half_pins(replay, name)
    starts = reset_starts(replay, name)
    records = records_taken(replay, name, starts)
    entries = []

    # Nothing is judged before the first reset has settled, nor in the
    # cycles in which a reset takes effect
    first_half = replay.parity
    for start in starts:
        begin = first_half if start == starts[0] else start
        count = (start - begin) // 2 + RESET_SETTLE
        entries.append((begin, KIND_FREE, count))
        cleared = start + half_cycles(RESET_SETTLE)
        if cleared < replay.length:
            entries.append((cleared, KIND_MOMENTS, 0))

    dc_sum = 0
    power_sum = 0
    for record in records:
        s1, _, ac = moments(record.samples)
        if record.first:
            dc_sum = s1
            power_sum = ac if record.power else 0
        else:
            dc_sum += s1
            power_sum += ac if record.power else 0
        if not (-(1 << (DC_BITS - 1)) <= dc_sum < (1 << (DC_BITS - 1)) and 0 <= power_sum < (1 << POWER_BITS)):
            raise ReplayError(f"{name}: window sums leave their widths at the record taken at {record.cycle}")

        copy = record.cycle + half_cycles(MOMENT_LATENCY)
        if record.last and copy < replay.length and not abandoned(starts, record.cycle, copy):
            value = (dc_sum & ((1 << DC_BITS) - 1)) << POWER_BITS | power_sum
            entries.append((copy, KIND_MOMENTS, value))

        for step, (index, data) in enumerate(bin_data_words(fft_bins(record.samples))):
            due = record.cycle + half_cycles(BIN_LATENCY + step)
            if due < replay.length and not abandoned(starts, record.cycle, due):
                entries.append((due, KIND_BIN, record.tag << 61 | index << 56 | data))

    entries.sort(key=lambda entry: (entry[0], entry[1]))
    return entries, records, starts


def write_expectation(path, replay, entries, source, checksum):
    header = (EXPECT_MAGIC << 96) | (replay.length << 64) | (len(entries) << 32) | replay.parity
    with open(path, "w") as out:
        out.write(f"// Generated by scripts/partition_expect.py from {source}\n")
        out.write("// Expected bins and moments from the reference model; do not edit\n")
        out.write(f"{header:032x}\n")
        out.write(f"{checksum:032x}\n")
        for cycle, kind, value in entries:
            out.write(f"{cycle << 96 | kind << 92 | value:032x}\n")


def main():
    parser = argparse.ArgumentParser(description="Writes the expected partition outputs of replay files")
    parser.add_argument("replays", nargs="+", help="replay files")
    parser.add_argument("--out", required=True, help="folder of the expected files")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    failed = False
    for path in arguments.replays:
        name = os.path.basename(path)
        try:
            replay = read_replay(path)
            entries, records, starts = expectation(replay, name)
        except ReplayError as error:
            print(f"partition_expect: FAIL {error}")
            failed = True
            continue
        write_expectation(os.path.join(arguments.out, name), replay, entries,
                          os.path.relpath(os.path.abspath(path), ROOT), replay_checksum(path))
        beats = sum(1 for entry in entries if entry[1] == KIND_BIN)
        loads = sum(1 for entry in entries if entry[1] == KIND_MOMENTS and entry[2])
        print(f"partition_expect: {name:28} {replay.length:7} cycles, {len(records):4} records, "
              f"{beats:5} bin cycles, {loads:3} moment copies, {len(starts)} resets")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
