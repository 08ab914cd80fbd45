#!/usr/bin/env python3
# ----------------------------------------------------------------------
# partition_own.py
# Stimulus of the partition's reset and first-cycle runs
# ----------------------------------------------------------------------

import argparse
import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from model import fft, split_factor, tap_words  # noqa: E402
from replay_file import empty_replay, write_replay  # noqa: E402


COMMAND_PINS = ("record_buffer", "record_slot", "record_set", "record_first", "record_last", "record_power")
COMMAND_WIDTHS = (1, 2, 1, 1, 1, 1)


def inverse(command):
    return tuple(value ^ ((1 << width) - 1) for value, width in zip(command, COMMAND_WIDTHS))


class Stimulus:
    """Pins of one partition, set by clk_fast cycle or by clk_half cycle.
    clk_half cycle h ends on the clk_fast edge that ends cycle 2h + parity."""

    def __init__(self, length, parity):
        self.replay = empty_replay(length, parity)
        self.fast("rst_fast_n", 0, length - 1, 1)
        self.fast("rst_half_n", 0, length - 1, 1)
        self.notes = []
        self.commands = {}

    def end(self, half):
        return 2 * half + self.replay.parity

    def fast(self, pin, first, last, value):
        for cycle in range(first, last + 1):
            self.replay.pins[pin][cycle] = value

    def half(self, pin, first, last, value):
        self.fast(pin, max(0, self.end(first) - 1), self.end(last), value)

    def half_reset(self, first, last):
        self.half("rst_half_n", first, last, 0)

    def fast_reset(self, first, last):
        self.fast("rst_fast_n", first, last, 0)

    def write(self, start, buffer, samples):
        for word, data in enumerate(tap_words(samples)):
            cycle = start + word
            self.replay.pins["tap_write"][cycle] = 1
            self.replay.pins["tap_buffer"][cycle] = buffer
            self.replay.pins["tap_word"][cycle] = word
            self.replay.tap_data[cycle] = data

    def go(self, half, buffer, slot=0, bank_set=0, first=0, last=0, power=0):
        """record_go with its command for one clk_half cycle."""
        command = (buffer, slot, bank_set, first, last, power)
        self.half("record_go", half, half, 1)
        for pin, value in zip(COMMAND_PINS, command):
            self.half(pin, half, half, value)
        self.commands[half] = command
        return self.end(half)

    def command_noise(self, rng):
        """The command pins are read only with record_go, so every other
        clk_half cycle carries other values: the inverse of the command next
        to a record_go, and random values elsewhere."""
        last_half = (self.replay.length - self.replay.parity) // 2 + 1
        for half in range(last_half + 1):
            if half in self.commands:
                continue
            if half - 1 in self.commands:
                command = inverse(self.commands[half - 1])
            elif half + 1 in self.commands:
                command = inverse(self.commands[half + 1])
            else:
                command = tuple(rng.getrandbits(width) for width in COMMAND_WIDTHS)
            first = max(0, self.end(half) - 1)
            last = min(self.end(half), self.replay.length - 1)
            for pin, value in zip(COMMAND_PINS, command):
                self.fast(pin, first, last, value)

    def note(self, text):
        self.notes.append(text)


def random_record(rng, amplitude=127):
    return [rng.randint(-amplitude - 1, amplitude) for _ in range(64)]


def full_scale_record(rng):
    return [rng.choice((-128, 127)) for _ in range(64)]


# ----------------------------------------------------------------------
# Resets alone
# ----------------------------------------------------------------------
def own_resets(rng):
    stimulus = Stimulus(1160, 1)
    stimulus.fast_reset(0, 11)
    stimulus.half_reset(0, 7)

    # Back-to-back records in both buffers, the next written as soon as
    # the buffer's read is over
    records = [random_record(rng) for _ in range(6)] + [full_scale_record(rng)]
    stimulus.write(20, 0, records[0])
    stimulus.write(40, 1, records[1])
    first_go = 30
    for index in range(len(records)):
        half = first_go + 16 * index
        cycle = stimulus.go(half, index % 2, slot=index % 3, bank_set=(index // 3) % 2,
                            first=int(index in (0, 3)), last=int(index in (2, 6)), power=int(index != 4))
        if index + 2 < len(records):
            stimulus.write(cycle + 2 * 16 + 4, index % 2, records[index + 2])
    stimulus.note("records 0 to 6 back to back at 16 clk_half cycles, windows of 3 and 4 records")
    last_go = first_go + 16 * (len(records) - 1)

    # rst_fast_n alone during a tap write: words 2 to 5 of the new record
    # are ignored, so buffer 0 keeps the words of the record before
    mixed = random_record(rng)
    start = stimulus.end(last_go) + 40
    stimulus.write(start, 0, mixed)
    stimulus.fast_reset(start + 2, start + 5)
    go_mixed = last_go + 32
    stimulus.go(go_mixed, 0, slot=2, bank_set=1, first=1, last=1, power=1)
    stimulus.note(f"rst_fast_n low in cycles {start + 2} to {start + 5}, during words 2 to 5 of a write "
                  f"into buffer 0, which record_go in clk_half cycle {go_mixed} then reads")

    # rst_fast_n alone across a record's read, with tap writes into the
    # buffer being read and into the other one, all ignored
    go_read = go_mixed + 20
    read_cycle = stimulus.end(go_read)
    stimulus.fast_reset(read_cycle - 5, read_cycle + 19)
    stimulus.write(read_cycle + 1, 1, random_record(rng))
    stimulus.write(read_cycle + 9, 0, random_record(rng))
    stimulus.go(go_read, 1, slot=1, bank_set=0, first=1, last=1, power=0)
    stimulus.note(f"rst_fast_n low in cycles {read_cycle - 5} to {read_cycle + 19} across record_go in "
                  f"clk_half cycle {go_read} of buffer 1, which holds record 5, with ignored writes "
                  f"into both buffers")

    # rst_half_n alone during a transform, before its moment copy; the
    # store takes a record during the reset, transformed after it
    during = random_record(rng)
    stimulus.write(stimulus.end(go_read) + 40, 0, random_record(rng))
    go_cut = go_read + 64
    stimulus.go(go_cut, 0, slot=0, bank_set=1, first=1, last=1, power=1)
    reset_first = go_cut + 10
    stimulus.half_reset(reset_first, reset_first + 5)
    stimulus.write(stimulus.end(reset_first) + 1, 1, during)
    go_after = reset_first + 20
    stimulus.go(go_after, 1, slot=1, bank_set=1, first=1, last=1, power=1)
    stimulus.note(f"rst_half_n low in clk_half cycles {reset_first} to {reset_first + 5}, 10 cycles after "
                  f"record_go in {go_cut}; buffer 1 written during it and taken in {go_after}")

    # rst_half_n alone during a record's bins, after its moment copy
    go_bins = go_after + 20
    stimulus.go(go_bins, 0, slot=2, bank_set=0, first=1, last=1, power=1)
    reset_bins = go_bins + 52
    stimulus.half_reset(reset_bins, reset_bins + 5)
    stimulus.note(f"rst_half_n low in clk_half cycles {reset_bins} to {reset_bins + 5}, in the bins of "
                  f"record_go {go_bins}")

    # A window after the resets, with a record left out of the power sum
    go_next = reset_bins + 10
    stimulus.write(stimulus.end(go_next) - 60, 1, random_record(rng))
    stimulus.write(stimulus.end(go_next) + 8, 0, random_record(rng, 40))
    stimulus.go(go_next, 1, slot=0, bank_set=0, first=1, power=1)
    stimulus.go(go_next + 16, 0, slot=1, bank_set=0, power=0)
    stimulus.go(go_next + 32, 1, slot=2, bank_set=0, last=1, power=1)
    stimulus.note(f"a window of three records from clk_half cycle {go_next}, the middle one without power")

    # A record after an idle gap that lets the FFT's enable close
    go_idle = go_next + 32 + 120
    stimulus.write(stimulus.end(go_next + 32) + 100, 0, random_record(rng))
    stimulus.go(go_idle, 0, slot=1, bank_set=1, first=1, last=1, power=1)
    stimulus.note(f"record_go in clk_half cycle {go_idle}, 120 cycles after the one before")
    end = stimulus.end(go_idle + 47 + 16 + 4)
    assert end < stimulus.replay.length
    return stimulus


# ----------------------------------------------------------------------
# First cycles after each reset
# ----------------------------------------------------------------------
def own_first(rng):
    stimulus = Stimulus(900, 0)
    stimulus.half_reset(0, 15)

    # A record written from the first clk_fast cycle with rst_fast_n high,
    # and taken in the first clk_half cycle with rst_half_n high
    stimulus.fast_reset(0, 9)
    stimulus.write(10, 0, random_record(rng))
    stimulus.write(20, 1, random_record(rng))
    stimulus.go(16, 0, slot=0, bank_set=0, first=1, last=1, power=1)
    stimulus.note("tap_write of word 0 in cycle 10, the first with rst_fast_n high, and record_go in "
                  "clk_half cycle 16, the first with rst_half_n high")

    # rst_fast_n alone, then a write from its first cycle high, while a
    # record is read
    stimulus.fast_reset(60, 67)
    stimulus.write(68, 0, random_record(rng))
    stimulus.go(32, 1, slot=1, bank_set=1, first=1, power=1)
    stimulus.go(48, 0, slot=2, bank_set=1, last=1, power=1)
    stimulus.note("rst_fast_n low in cycles 60 to 67 across record_go in clk_half cycle 32; "
                  "word 0 written in cycle 68")

    # rst_half_n alone while a record is in flight, and record_go in its
    # first cycle high
    stimulus.go(112, 1, slot=0, bank_set=0, first=1, power=1)
    stimulus.half_reset(120, 127)
    stimulus.go(128, 0, slot=1, bank_set=0, first=1, last=1, power=1)
    stimulus.note("rst_half_n low in clk_half cycles 120 to 127, 8 cycles after record_go in 112; "
                  "record_go in 128")

    # rst_fast_n alone, then a write from its first cycle high into the
    # buffer that the next record reads
    stimulus.fast_reset(260, 269)
    stimulus.write(270, 1, full_scale_record(rng))
    stimulus.go(150, 1, slot=2, bank_set=1, first=1, last=1, power=1)
    stimulus.note("rst_fast_n low in cycles 260 to 269, word 0 written in cycle 270, taken in 150")

    # Both resets together, then a write and a record_go in the first
    # cycles of each
    stimulus.half_reset(230, 237)
    stimulus.fast_reset(stimulus.end(230) - 1, stimulus.end(237))
    stimulus.write(stimulus.end(237) + 1, 0, random_record(rng))
    stimulus.go(238, 1, slot=0, bank_set=1, first=1, last=1, power=0)
    stimulus.go(254, 0, slot=1, bank_set=1, first=1, last=1, power=1)
    stimulus.note(f"both resets low from clk_half cycle 230 to 237; word 0 written in cycle "
                  f"{stimulus.end(237) + 1}, record_go in clk_half cycles 238 and 254")

    # A record after an idle gap that lets the FFT's enable close
    stimulus.write(stimulus.end(254) + 100, 1, random_record(rng))
    stimulus.go(374, 1, slot=2, bank_set=0, first=1, last=1, power=1)
    stimulus.note("record_go in clk_half cycle 374, 120 cycles after the one before")
    end = stimulus.end(374 + 47 + 16 + 4)
    assert end < stimulus.replay.length
    return stimulus


# ----------------------------------------------------------------------
# record_go next to and inside rst_half_n resets
# ----------------------------------------------------------------------
def own_go(rng):
    stimulus = Stimulus(880, 0)
    stimulus.half_reset(0, 7)
    stimulus.fast_reset(0, 3)
    stimulus.write(10, 0, random_record(rng))
    stimulus.write(20, 1, random_record(rng))
    cycle = stimulus.go(16, 0, slot=0, bank_set=0, first=1, last=1, power=1)
    stimulus.note("rst_fast_n low for 4 clk_fast cycles and rst_half_n for 8 clk_half cycles from cycle 0; "
                  "record_go in clk_half cycle 16")

    # Buffer 0 written again from the first clk_fast cycle that its read
    # leaves free, clk_half cycle 18 after its record_go
    stimulus.write(cycle + 35, 0, random_record(rng))
    stimulus.note(f"buffer 0 written from cycle {cycle + 35}, the first clk_fast cycle of clk_half cycle 18 "
                  f"after the record_go that reads it")

    # Taken in the cycle before a 4-cycle reset falls, so abandoned
    stimulus.go(100, 1, slot=1, bank_set=1, first=1, last=1, power=1)
    stimulus.half_reset(101, 104)
    stimulus.note("record_go in clk_half cycle 100, the cycle before rst_half_n is low in 101 to 104")

    # Ignored in the first low cycle, then taken 16 cycles later
    stimulus.half_reset(140, 143)
    stimulus.go(140, 0, slot=2, bank_set=0, first=0, last=1, power=0)
    stimulus.write(250, 1, random_record(rng))
    stimulus.go(156, 1, slot=0, bank_set=1, first=1, last=1, power=0)
    stimulus.note("record_go in clk_half cycle 140, the first of rst_half_n low in 140 to 143, and in 156")

    # Ignored in the last low cycle
    stimulus.half_reset(240, 243)
    stimulus.go(243, 1, slot=1, bank_set=0, first=0, last=1, power=1)
    stimulus.go(259, 0, slot=2, bank_set=1, first=1, last=1, power=1)
    stimulus.note("record_go in clk_half cycle 243, the last of rst_half_n low in 240 to 243, and in 259")

    # Ignored inside a longer reset
    stimulus.half_reset(340, 351)
    stimulus.go(345, 1, slot=0, bank_set=0, first=0, last=1, power=1)
    stimulus.write(stimulus.end(259) + 35, 0, full_scale_record(rng))
    stimulus.go(361, 0, slot=1, bank_set=0, first=1, last=1, power=1)
    stimulus.note("record_go in clk_half cycle 345, inside rst_half_n low in 340 to 351, and in 361")
    end = stimulus.end(361 + 47 + 16 + 4)
    assert end < stimulus.replay.length
    return stimulus


# ----------------------------------------------------------------------
# Shortest resets and the first free write
# ----------------------------------------------------------------------
def own_edges(rng):
    stimulus = Stimulus(760, 1)
    stimulus.half_reset(0, 3)
    stimulus.fast_reset(0, 3)
    stimulus.write(4, 0, random_record(rng))
    stimulus.write(20, 1, random_record(rng))
    stimulus.note("both resets low for 4 cycles of their clocks from cycle 0; tap_write in cycle 4")

    # Back to back, each buffer written again from the first clk_fast
    # cycle of clk_half cycle 18 after the record_go that reads it
    for index in range(4):
        half = 16 + 16 * index
        cycle = stimulus.go(half, index % 2, slot=index % 3, bank_set=1, first=int(index == 0),
                            last=int(index == 3), power=int(index != 1))
        if index < 2:
            stimulus.write(cycle + 35, index % 2, random_record(rng))
    stimulus.note("records in clk_half cycles 16 to 64, buffers written again from the first clk_fast cycle "
                  "of clk_half cycle 18 after each record_go")

    # rst_fast_n low for 4 cycles during words 3 to 6 of a write; word 7
    # comes in the first cycle with rst_fast_n high
    start = stimulus.end(64) + 40
    stimulus.write(start, 0, random_record(rng))
    stimulus.fast_reset(start + 3, start + 6)
    stimulus.go(100, 0, slot=2, bank_set=0, first=1, last=1, power=1)
    stimulus.note(f"rst_fast_n low in cycles {start + 3} to {start + 6}, words 3 to 6 of a write into buffer 0, "
                  f"read by record_go in clk_half cycle 100")

    # rst_half_n low for 4 cycles in a record's bins, and record_go in the
    # first cycle after it
    stimulus.go(120, 1, slot=0, bank_set=1, first=1, last=1, power=1)
    stimulus.half_reset(170, 173)
    stimulus.go(174, 0, slot=1, bank_set=1, first=1, last=1, power=0)
    stimulus.note("rst_half_n low in clk_half cycles 170 to 173, in the bins of record_go 120; "
                  "record_go in 174")

    # Both resets for 4 cycles, with record_go in the cycle before
    stimulus.go(235, 1, slot=2, bank_set=0, first=1, last=1, power=1)
    stimulus.half_reset(236, 239)
    stimulus.fast_reset(stimulus.end(236) - 1, stimulus.end(236) + 2)
    stimulus.go(251, 0, slot=0, bank_set=0, first=1, last=1, power=1)
    stimulus.note("record_go in clk_half cycle 235, the cycle before both resets are low for 4 cycles; "
                  "record_go in 251")
    end = stimulus.end(251 + 47 + 16 + 4)
    assert end < stimulus.replay.length
    return stimulus


# ----------------------------------------------------------------------
# Full scale, rounding ties and the longest window
# ----------------------------------------------------------------------
def sign_record(values):
    return [127 if value >= 0 else -128 for value in values]


def extreme_records():
    """Records that take each bin's real and imaginary part, and each output
    of the 32-point stage, to full scale with either sign."""
    records = []
    for k in range(1, 33):
        for wave in (math.cos, math.sin):
            values = [wave(2 * math.pi * k * n / 64) for n in range(64)]
            records += [sign_record(values), sign_record([-value for value in values])]
    for k in range(32):
        cosine = [math.cos(2 * math.pi * k * n / 32) for n in range(32)]
        sine = [math.sin(2 * math.pi * k * n / 32) for n in range(32)]
        for even, odd in ((cosine, sine), ([-value for value in sine], cosine)):
            values = [value for n in range(32) for value in (even[n], odd[n])]
            records += [sign_record(values), sign_record([-value for value in values])]
    return records


def rounding_ties(samples):
    """Rounding steps that meet an exact tie in a record, as (step, part)."""
    ties = set()

    def multiply(value, angle):
        cosine, sine = fft.twiddle(angle)
        if (value[0] * cosine + value[1] * sine + 8192) % 16384 == 0:
            ties.add(("twiddle", 0))
        if (value[1] * cosine - value[0] * sine + 8192) % 16384 == 0:
            ties.add(("twiddle", 1))
        return fft.rotate(value, fft.twiddle(angle))

    spectrum = fft.complex_fft32([(samples[2 * n], samples[2 * n + 1]) for n in range(32)], multiply)
    for k in range(1, 33):
        high, low = spectrum[k % 32], spectrum[(32 - k) % 32]
        even = (high[0] + low[0], high[1] - low[1])
        odd = (high[0] - low[0], high[1] + low[1])
        factor_re, factor_im = split_factor(k)
        product = (odd[0] * factor_re - odd[1] * factor_im, odd[0] * factor_im + odd[1] * factor_re)
        for part in range(2):
            if (16384 * even[part] + product[part] + 16384) % 32768 == 0:
                ties.add(("split", part))
    return ties


def tie_records(rng):
    """Two random records for each rounding step and part that meet a tie."""
    wanted = {(step, part): 2 for step in ("twiddle", "split") for part in range(2)}
    records = []
    while any(wanted.values()):
        samples = random_record(rng)
        hits = [key for key in rounding_ties(samples) if wanted[key]]
        if hits:
            records.append(samples)
            for key in hits:
                wanted[key] -= 1
    return records


def back_to_back(stimulus, records, window, first_go):
    """Records at 16 clk_half cycles, in windows of the given length, each
    buffer written again from cycle 18 of the record that read it."""
    stimulus.write(10, 0, records[0])
    stimulus.write(20, 1, records[1])
    for index, samples in enumerate(records):
        cycle = stimulus.go(first_go + 16 * index, index % 2, slot=index % 3, bank_set=(index // window) % 2,
                            first=int(index % window == 0),
                            last=int(index % window == window - 1 or index == len(records) - 1),
                            power=int(index % 5 != 4))
        if index + 2 < len(records):
            stimulus.write(cycle + 35, index % 2, records[index + 2])
    return stimulus.end(first_go + 16 * (len(records) - 1))


def own_range(rng):
    records = extreme_records() + tie_records(rng)
    stimulus = Stimulus(2 * 16 * (len(records) + 6) + 160, 1)
    stimulus.half_reset(0, 7)
    stimulus.fast_reset(0, 3)
    last = back_to_back(stimulus, records, 8, 16)
    stimulus.note(f"{len(records)} records at full scale or with exact rounding ties, in windows of 8")
    assert last + 2 * (47 + 16 + 4) < stimulus.replay.length
    return stimulus


def own_long(rng):
    # 48 samples at -128 and 16 at 127 give s1 = -4112 and ac = 49,939,200,
    # so 4,095 of them reach bit 25 of moment_dc and bit 37 of moment_power
    samples = [-128] * 48 + [127] * 16
    rng.shuffle(samples)
    records = [samples] * 4095
    stimulus = Stimulus(2 * 16 * (len(records) + 6) + 160, 0)
    stimulus.half_reset(0, 7)
    stimulus.fast_reset(0, 3)
    back_to_back(stimulus, records, len(records), 16)
    stimulus.note("one window of 4,095 records, the longest, with the moments near their full width")
    return stimulus


CASES = {"own_resets": (own_resets, 1), "own_first": (own_first, 2), "own_go": (own_go, 3),
         "own_edges": (own_edges, 4), "own_range": (own_range, 5), "own_long": (own_long, 6)}


def main():
    parser = argparse.ArgumentParser(description="Writes the replay files of the partition's own runs")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases", "partition", "own"))
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name, (build, seed) in CASES.items():
        rng = random.Random(seed)
        stimulus = build(rng)
        stimulus.command_noise(rng)
        path = os.path.join(arguments.out, f"{name}.hex")
        comments = [f"Generated by scripts/partition_own.py, case {name}, seed {seed}; do not edit",
                    "Replay of the partition's pins, one entry per change"]
        comments += stimulus.notes
        entries = write_replay(path, stimulus.replay, comments)
        print(f"partition_own: {name} {stimulus.replay.length} cycles, {entries} entries")


if __name__ == "__main__":
    main()
