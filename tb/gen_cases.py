#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Stimulus and expected reports of the testbench runs
# ----------------------------------------------------------------------

import argparse
import math
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model import (ABORT_STATUS, ADDRESS_CONTROL, ADDRESS_ID, ADDRESS_STATUS,  # noqa: E402
                   ADDRESS_WINDOW, ADDRESS_WINDOWS, CONTROL_CALIBRATION, CONTROL_CAPTURE_RESET,
                   CONTROL_FIT_RESET, CONTROL_RUN, CONTROL_TRANSFORM_RESET, EVERY_FOURTH_BIN,
                   FULL_BAND, ID_VALUE, SLOT_PAIRS, TYPE_READ, TYPE_WRITE, WINDOW_RESET,
                   calibration_records, header, imbalance_records, read_data_packet, read_packet, tap_words,
                   window_report, write_packet)

CASES = ROOT / "tests" / "cases"
BANNER = "// {path}, written by tb/gen_cases.py from the reference model\n"

# Script operations, as in nabeul_fem_tb_pkg.sv
OP = {name: code for code, name in enumerate(
    ("END", "CFG", "CFG_WAIT", "STREAM", "WAIT_SENT", "WAIT_START", "WAIT_REPORTS", "WAIT_CYCLES",
     "READ_EXPECT", "READY", "RESET", "GRAPH", "JUNK", "JUNK_AFTER", "HOLD_EXPECT", "WAIT_HOLD",
     "WAIT_VALID", "TAKE", "NOTE", "FIGURES"))}
READY_LOW, READY_HIGH, READY_RANDOM = 0, 1, 2

ENTRY_WORDS = 32
ENTRY_SUCCESSOR = 16
MAX_SUCCESSORS = 16
MAX_ENTRIES = 256
MAX_RECORDS = 1024
RESET_CYCLES = 20
ALL = 0xFFFFFFFF


def window_value(records, product_shift=0, threshold_shift=3):
    return records | (product_shift << 16) | (threshold_shift << 24)


# ----------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------

class Window:
    """Parameters that a window samples when it opens."""

    def __init__(self, records, product_shift=0, threshold_shift=3, calibration=False):
        self.records = records
        self.product_shift = product_shift
        self.threshold_shift = threshold_shift
        self.calibration = calibration

    def register(self):
        return window_value(self.records, self.product_shift, self.threshold_shift)


class Case:
    def __init__(self, name):
        self.name = name
        self.records = []
        self.script = []
        self.entries = [None]
        self.successors = [[]]

    # Records
    def add_records(self, records):
        first = len(self.records)
        self.records.extend(records)
        if len(self.records) > MAX_RECORDS:
            raise ValueError(f"{self.name}: more than {MAX_RECORDS} records")
        return first

    # Script
    def op(self, name, argument=0, words=()):
        if not 0 <= argument < 1 << 24:
            raise ValueError(f"{self.name}: argument {argument} of {name}")
        self.script.append((OP[name] << 24) | argument)
        self.script.extend(w & ALL for w in words)

    def send(self, words):
        self.op("CFG", len(words), words)

    def write(self, address, values):
        self.send(write_packet(address, values))

    def read(self, address, count, values, masks=None):
        """READ packet and the answer expected; masks select the bits checked."""
        self.send(read_packet(address, count))
        answer = read_data_packet(address, values)
        masks = [ALL] + list(masks if masks else [ALL] * len(values))
        pairs = []
        for value, mask in zip(answer, masks):
            pairs += [value, mask]
        self.op("READ_EXPECT", len(answer), pairs)

    def start(self, window, control=CONTROL_RUN, ready=READY_HIGH):
        """rst_n, then the window registers and CONTROL."""
        self.op("RESET", RESET_CYCLES)
        self.op("HOLD_EXPECT", 1)
        self.write(ADDRESS_WINDOW, [window.register()])
        self.op("CFG_WAIT")
        self.op("HOLD_EXPECT", 0)
        self.write(ADDRESS_CONTROL, [control])
        self.op("READY", ready)

    def configure(self, window, control, open_first, reports_before):
        """Changes the parameters of the next window while the one opened by record open_first is open.

        The DSP stops after that window's first record, and the write waits until the window
        before it has been reported, so the open window has surely taken its parameters."""
        self.op("STREAM", open_first + 1)
        self.op("WAIT_SENT", open_first + 1)
        self.op("WAIT_REPORTS", reports_before)
        self.op("WAIT_CYCLES", 300)
        self.write(ADDRESS_WINDOW, [window.register()])
        self.write(ADDRESS_CONTROL, [control])
        self.read(ADDRESS_CONTROL, 2, [control, window.register()])

    # Expected reports
    def entry(self, indices, window, aborted=False):
        indices = list(indices)
        if len(indices) != max(3, window.records):
            raise ValueError(f"{self.name}: window of {len(indices)} records, N = {window.records}")
        packet = window_report([self.records[i] for i in indices], window.records, window.product_shift,
                               window.threshold_shift, window.calibration, 1)
        self.entries.append((packet[1:], aborted, indices))
        self.successors.append([])
        if len(self.entries) > MAX_ENTRIES:
            raise ValueError(f"{self.name}: more than {MAX_ENTRIES} expected reports")
        return len(self.entries) - 1

    def pseudo(self):
        """An entry that is never received, whose successors the script selects with GRAPH."""
        self.entries.append(None)
        self.successors.append([])
        return len(self.entries) - 1

    def link(self, entry, successors):
        payloads = [tuple(self.entries[s][0]) + (self.entries[s][1],) for s in successors]
        if len(set(payloads)) != len(payloads):
            raise ValueError(f"{self.name}: candidates of entry {entry} cannot be told apart")
        if len(successors) > MAX_SUCCESSORS:
            raise ValueError(f"{self.name}: too many candidates")
        self.successors[entry] = list(successors)

    def chain(self, entries):
        for before, after in zip(entries, entries[1:]):
            self.link(before, [after])

    # Files
    def write_files(self):
        folder = CASES / self.name
        folder.mkdir(parents=True, exist_ok=True)

        lines = []
        for record in self.records:
            for xi, xq, yi, yq in zip(*(tap_words(samples) for samples in record)):
                lines.append(f"{(yq << 192) | (yi << 128) | (xq << 64) | xi:064x}")
        self._write(folder / "records.hex", lines)

        self._write(folder / "script.hex", [f"{w:08x}" for w in self.script])

        lines = []
        for entry, successors in zip(self.entries, self.successors):
            words = [0] * ENTRY_WORDS
            words[0] = len(successors)
            if entry is not None:
                payload, aborted, indices = entry
                words[0] |= (0x100 if aborted else 0)
                words[1:13] = payload
                words[13] = indices[0]
                words[14] = len(indices)
                gap = next((i for i in range(1, len(indices)) if indices[i] != indices[i - 1] + 1), 0)
                if gap:
                    words[15] = (indices[gap] << 16) | gap
            words[ENTRY_SUCCESSOR:ENTRY_SUCCESSOR + len(successors)] = successors
            lines += [f"{w:08x}" for w in words]
        self._write(folder / "expected.hex", lines)

    def _write(self, path, lines):
        relative = path.relative_to(ROOT)
        path.write_text(BANNER.format(path=relative) + "\n".join(lines) + "\n")


# ----------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------

def imbalance(count, seed, alpha=(1.12, 0.85), sin_theta=(0.0523, -0.0349), dc=(1.5, -2.25, 0.75, 3.0),
              bins=FULL_BAND, noise=0.7):
    return imbalance_records(count, alpha=alpha, sin_theta=sin_theta, dc=dc, bins=bins, noise=noise,
                             peak=110.0, seed=seed)[0]


def calibration(count, seed, delays=(0.0, 0.25, 0.5, 0.375), bins=FULL_BAND, noise=0.7, nyquist=0.0):
    return calibration_records(count, delays=delays, bins=bins, noise=noise, nyquist=nyquist,
                               peak=110.0, seed=seed)[0]


def saturating(count, seed):
    """Full-scale bin 32 on XI and XQ: 33 records of slot 0 pass the 32-bit bank range."""
    square = [127 if n % 2 == 0 else -127 for n in range(64)]
    others = imbalance(count, seed=seed)
    return [(square, square, record[2], record[3]) for record in others]


def rounding_ties(windows, records):
    """Impulses of amplitude 26, whose 32-point twiddle products sit next to a rounding tie.

    26 x 16069 / 16384 is 25.5002, two units of 2^-14 above the tie. Each pattern holds one
    impulse for each odd n3, and the 16 patterns take every such position with both signs.
    They go first to the tributaries that the record's slot multiplies."""
    patterns = []
    for number in range(16):
        samples = [0] * 64
        for lane, n3 in enumerate((1, 3, 5, 7)):
            positions = [n for n in range(64) if (n // 2) % 8 == n3]
            samples[positions[(number + 2 * lane) % 8]] = 26 if (number // 8 + lane) % 2 == 0 else -26
        patterns.append(samples)

    result = []
    taken = 0
    for _ in range(windows):
        for index in range(records):
            pair = SLOT_PAIRS[index % 3]
            record = []
            for tributary in range(4):
                if tributary in pair:
                    record.append(patterns[taken % 16])
                    taken += 1
                else:
                    record.append(patterns[(taken + 8) % 16])
            result.append(tuple(record))
    return result


def range_limits(count, small=20, large=100):
    """Impulses at sample 0, whose bins are exact: XQ at four times XI takes alpha_x to its
    limit, and YQ = -YI takes sin_theta_y to -1."""
    def impulse(amplitude):
        return [amplitude] + [0] * 63

    return [(impulse(small), impulse(4 * small), impulse(large), impulse(-large))] * count


def control(calibration_window=False, extra=0):
    return CONTROL_RUN | (CONTROL_CALIBRATION if calibration_window else 0) | extra


def span(first, count):
    return list(range(first, first + count))


# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

def workload():
    """Sustained records at the FFT rate, every report checked; the last window is a calibration window."""
    case = Case("workload")
    window = Window(64, product_shift=1, threshold_shift=3)
    n = window.records
    case.add_records(imbalance(n, seed=11))
    case.add_records(imbalance(n, seed=12, alpha=(0.91, 1.06), sin_theta=(-0.03, 0.07), noise=2.0))
    case.add_records(imbalance(n, seed=13, alpha=(1.2, 0.8), sin_theta=(0.12, -0.09)))
    case.add_records(calibration(n, seed=14, delays=(0.0, -0.3, 0.7, 0.1), noise=1.5))

    case.start(window, control())
    case.op("STREAM", 4 * n)

    # Mid-window write: the calibration flag applies from the next window
    case.op("WAIT_START", 2 * n + n // 4)
    case.write(ADDRESS_CONTROL, [control(True)])
    case.op("WAIT_REPORTS", 4)
    case.op("FIGURES", 2)
    case.op("END", 4)

    calibration_window = Window(64, product_shift=1, threshold_shift=3, calibration=True)
    entries = [case.entry(span(k * n, n), window) for k in range(3)]
    entries.append(case.entry(span(3 * n, n), calibration_window))
    case.link(0, entries[:1])
    case.chain(entries)
    return case


def reset_port():
    """rst_n with a report in flight and a record in capture; accesses in the first cycle after."""
    case = Case("reset_port")
    before = Window(6)
    after = Window(4, product_shift=1, threshold_shift=2)
    case.add_records(imbalance(19, seed=21))
    case.add_records(imbalance(8, seed=22, alpha=(0.93, 1.07), sin_theta=(-0.02, 0.04)))

    first = case.entry(span(0, 6), before)
    case.link(0, [first])
    restart = case.pseudo()
    entries = [case.entry(span(19, 4), after), case.entry(span(23, 4), after)]
    case.link(restart, entries[:1])
    case.chain(entries)

    case.start(before, control())
    case.op("STREAM", 18)
    case.op("WAIT_REPORTS", 1)
    case.op("READY", READY_LOW)
    case.op("WAIT_VALID")
    case.op("TAKE", 3)
    case.op("WAIT_SENT", 18)
    case.op("STREAM", 19)
    case.op("WAIT_START", 18)
    case.op("WAIT_CYCLES", 3)
    case.op("NOTE", 1)

    # Record-start and configuration packet in the first cycle after rst_n
    case.op("RESET", RESET_CYCLES)
    case.op("GRAPH", restart)
    case.op("HOLD_EXPECT", 1)
    case.op("JUNK", 0)
    case.write(ADDRESS_WINDOW, [after.register()])
    case.op("READY", READY_HIGH)
    case.op("CFG_WAIT")
    case.read(ADDRESS_ID, 5, [ID_VALUE, 0, after.register(), 0, 0], [ALL, ALL, ALL, 0xFFFF0000, ALL])
    case.op("WAIT_CYCLES", 200)
    case.op("HOLD_EXPECT", 0)
    case.write(ADDRESS_CONTROL, [control()])
    case.op("STREAM", 27)
    case.op("WAIT_REPORTS", 3)
    case.read(ADDRESS_WINDOWS, 1, [2])
    case.op("END", 3)
    return case


def soft_reset(name, bit, seed):
    """A capture or transform reset in the middle of a window, with the DSP at full rate."""
    case = Case(name)
    window = Window(8, product_shift=1, threshold_shift=3, calibration=True)
    case.add_records(calibration(16, seed=seed))
    case.add_records(imbalance(24, seed=seed + 1))
    pause = 14

    case.start(window, control(True))
    case.op("STREAM", pause)
    case.op("WAIT_START", pause - 1)
    case.op("NOTE", 1)
    case.write(ADDRESS_CONTROL, [control(True, bit)])
    case.read(ADDRESS_CONTROL, 1, [control(True, bit)])
    case.op("WAIT_CYCLES", 16)
    case.op("HOLD_EXPECT", 1)
    case.op("JUNK", 1)
    case.op("WAIT_CYCLES", 40)

    # Decoder and clocks keep working in a path reset
    case.read(ADDRESS_ID, 1, [ID_VALUE])
    case.op("WAIT_CYCLES", 60)
    case.op("HOLD_EXPECT", 0)
    case.op("STREAM", pause + 24)
    case.send(write_packet(ADDRESS_CONTROL, [control(True)]) + read_packet(ADDRESS_STATUS, 1))
    case.op("READ_EXPECT", 2, [read_data_packet(ADDRESS_STATUS, [0])[0], ALL, 1, 0x00FFFFFF])
    case.op("NOTE", 2)

    first = case.entry(span(0, 8), window)
    case.link(0, [first])
    if bit == CONTROL_TRANSFORM_RESET:
        # Open window discarded, the next one made of later record-starts
        entries = [case.entry(span(pause, 8), window), case.entry(span(pause + 8, 8), window)]
        case.link(first, entries[:1])
        case.chain(entries)
        case.op("STREAM", pause + 16)
        reports = 3
    else:
        # Open window continues; records not yet transformed are lost
        candidates = []
        for lost in range(3):
            kept = list(range(8, pause - lost))
            resumed = list(range(pause, pause + 8 - len(kept)))
            chain = [case.entry(kept + resumed, window)]
            following = resumed[-1] + 1
            chain += [case.entry(span(following, 8), window), case.entry(span(following + 8, 8), window)]
            case.chain(chain)
            candidates.append(chain[0])
        case.link(first, candidates)
        reports = 4
    case.op("WAIT_REPORTS", reports)
    case.op("END", reports)
    return case


def reset_fit():
    """Fit reset while fitting (report cancelled) and while a report waits on rpt_ready (abort)."""
    case = Case("reset_fit")
    window = Window(6, product_shift=0, threshold_shift=3, calibration=True)
    case.add_records(calibration(12, seed=41))
    case.add_records(imbalance(18, seed=42))

    case.start(window, control(True))
    case.op("STREAM", 12)
    case.op("WAIT_SENT", 12)
    case.op("WAIT_REPORTS", 1)
    case.op("WAIT_CYCLES", 400)
    case.op("NOTE", 1)
    case.write(ADDRESS_CONTROL, [control(True, CONTROL_FIT_RESET)])
    case.read(ADDRESS_CONTROL, 1, [control(True, CONTROL_FIT_RESET)])
    case.op("WAIT_CYCLES", 40)
    case.send(write_packet(ADDRESS_CONTROL, [control(True)]) + read_packet(ADDRESS_CONTROL, 1))
    case.op("READ_EXPECT", 2, [read_data_packet(ADDRESS_CONTROL, [0])[0], ALL, control(True), ALL])

    # Report in flight under back-pressure
    case.op("STREAM", 18)
    case.op("READY", READY_LOW)
    case.op("WAIT_VALID")
    case.op("TAKE", 4)
    case.op("WAIT_CYCLES", 40)
    case.op("NOTE", 2)
    case.write(ADDRESS_CONTROL, [control(True, CONTROL_FIT_RESET)])
    case.op("CFG_WAIT")
    case.op("WAIT_CYCLES", 60)
    case.op("READY", READY_RANDOM)
    case.send(write_packet(ADDRESS_CONTROL, [control(True)]) + read_packet(ADDRESS_CONTROL, 1))
    case.op("READ_EXPECT", 2, [read_data_packet(ADDRESS_CONTROL, [0])[0], ALL, control(True), ALL])
    case.op("STREAM", 30)
    case.op("WAIT_REPORTS", 4)
    case.read(ADDRESS_WINDOWS, 1, [4])
    case.op("END", 4)

    entries = [case.entry(span(0, 6), window), case.entry(span(12, 6), window, aborted=True),
               case.entry(span(18, 6), window), case.entry(span(24, 6), window)]
    case.link(0, entries[:1])
    case.chain(entries)
    return case


def windows():
    """Shortest windows under report back-pressure, then windows of other lengths back to back."""
    case = Case("windows")
    shortest = Window(3)
    case.add_records(imbalance(12, seed=51))
    case.start(shortest, control(), ready=READY_LOW)
    case.op("STREAM", 12)
    case.op("WAIT_SENT", 5)
    case.op("WAIT_HOLD", 300)
    case.op("WAIT_CYCLES", 2500)
    case.op("NOTE", 1)
    case.op("READY", READY_HIGH)
    case.op("WAIT_REPORTS", 4)
    plan = [(shortest, False, span(0, 3)), (shortest, False, span(3, 3)), (shortest, False, span(6, 3)),
            (shortest, False, span(9, 3))]

    # Lengths 3, 5, 7, 4 and 6 back to back; C3 ends a window of 4 on slot 0
    sequence = [
        (Window(3), False, imbalance(3, seed=52, alpha=(0.8, 1.2), sin_theta=(0.1, -0.07))),
        (Window(5, product_shift=2), False, imbalance(5, seed=53, alpha=(1.3, 0.95), sin_theta=(-0.06, 0.03))),
        (Window(7, threshold_shift=2), True, calibration(7, seed=54, delays=(0.0, 0.4, -0.25, 0.6))),
        (Window(4, product_shift=1), False, imbalance(4, seed=55, alpha=(1.02, 0.88), sin_theta=(0.0, 0.09))),
        (Window(6, product_shift=3), False, imbalance(6, seed=56, alpha=(0.7, 1.4), sin_theta=(0.2, -0.15))),
    ]
    first = 12
    for number, (window, calibration_window, records) in enumerate(sequence):
        case.add_records(records)
        if number + 1 < len(sequence):
            following, following_calibration, _ = sequence[number + 1]
            case.configure(following, control(following_calibration), first, 4 + number)
        window.calibration = calibration_window
        plan.append((window, calibration_window, span(first, window.records)))
        first += window.records
    case.op("STREAM", first)
    case.op("WAIT_REPORTS", len(plan))
    case.op("END", len(plan))

    entries = [case.entry(indices, window) for window, _, indices in plan]
    case.link(0, entries[:1])
    case.chain(entries)
    return case


def arithmetic():
    """Product shifts, bank saturation, skew fits on calibration signals, rounding ties and range limits."""
    case = Case("arithmetic")
    three_degrees = math.sin(math.radians(3.0))
    ties = rounding_ties(2, 4)
    sequence = [
        (Window(6, product_shift=2), False,
         imbalance(6, seed=61, alpha=(1.05, 0.97), sin_theta=(three_degrees, -three_degrees))),
        (Window(6, product_shift=7), False, imbalance(6, seed=62, alpha=(0.9, 1.1), sin_theta=(-0.1, 0.12))),
        (Window(6, threshold_shift=3), True, calibration(6, seed=63)),
        (Window(6, product_shift=1, threshold_shift=3), True,
         calibration(6, seed=64, delays=(0.0, 0.5, -0.75, 0.25), bins=EVERY_FOURTH_BIN)),
        (Window(6, threshold_shift=4), True, calibration(6, seed=65, delays=(0.0, 0.25, 0.1, -0.2), nyquist=1.0)),
        (Window(99), False, saturating(99, seed=67)),
        (Window(6, product_shift=15, threshold_shift=0), True, calibration(6, seed=66, delays=(0.0, -0.5, 0.3, 0.9))),
        (Window(4), False, ties[:4]),
        (Window(4), True, ties[4:]),
        (Window(3), True, range_limits(3)),
    ]
    case.start(sequence[0][0], control(sequence[0][1]))
    plan = []
    first = 0
    for number, (window, calibration_window, records) in enumerate(sequence):
        case.add_records(records)
        if number + 1 < len(sequence):
            following, following_calibration, _ = sequence[number + 1]
            case.configure(following, control(following_calibration), first, number)
        window.calibration = calibration_window
        plan.append((window, span(first, window.records)))
        first += window.records
    case.op("STREAM", first)
    case.op("WAIT_REPORTS", len(plan))
    case.op("END", len(plan))

    entries = [case.entry(indices, window) for window, indices in plan]
    case.link(0, entries[:1])
    case.chain(entries)
    return case


def ports():
    """Registers, bad packets and ignored record-starts."""
    case = Case("ports")
    window = Window(5, product_shift=1, threshold_shift=2)
    case.add_records(imbalance(20, seed=71))

    case.op("RESET", RESET_CYCLES)
    case.op("HOLD_EXPECT", 1)
    case.op("READY", READY_HIGH)
    case.read(ADDRESS_ID, 5, [ID_VALUE, 0, WINDOW_RESET, 0, 0])
    case.read(0x20, 2, [0, 0])
    case.send([header(TYPE_READ, 1, ADDRESS_ID), 0])
    case.op("READ_EXPECT", 2, [read_data_packet(ADDRESS_ID, [0])[0], ALL, ID_VALUE, ALL])

    # Read-only, unmapped and unnamed bits
    case.write(ADDRESS_ID, [0x12345678])
    case.write(ADDRESS_STATUS, [ALL])
    case.write(ADDRESS_WINDOWS, [0xFFFF])
    case.write(0x40, [5])
    case.write(ADDRESS_CONTROL, [0xFFFFFFE0, ALL])
    case.read(ADDRESS_ID, 5, [ID_VALUE, 0, 0x0F0F0FFF, 0, 0])
    case.write(ADDRESS_CONTROL, [0, window.register()])
    case.read(ADDRESS_CONTROL, 2, [0, window.register()])

    # Bad packets, one with a payload that looks like a WRITE of run
    bad = [[0x00000000],
           [0x03020001, header(TYPE_WRITE, 1, ADDRESS_CONTROL), CONTROL_RUN],
           [0xFF010000, 0x02010000],
           [header(TYPE_WRITE, 0, ADDRESS_CONTROL)]]
    for count, packet in enumerate(bad, 1):
        case.send(packet)
        case.read(ADDRESS_STATUS, 1, [count << 16])

    # A READ with two payload words is answered from the first and is not bad
    case.send([header(TYPE_READ, 2, ADDRESS_ID), 1, 2])
    case.op("READ_EXPECT", 2, [read_data_packet(ADDRESS_ID, [0])[0], ALL, ID_VALUE, ALL])
    case.read(ADDRESS_STATUS, 1, [len(bad) << 16])
    case.read(ADDRESS_CONTROL, 2, [0, window.register()])

    # Record-start while run is 0
    case.op("WAIT_HOLD", 20)
    case.op("JUNK", 1)
    case.op("WAIT_CYCLES", 20)
    case.read(ADDRESS_STATUS, 1, [(len(bad) << 16) | 1])
    case.op("HOLD_EXPECT", 0)

    # Record-starts inside the answer and during the capture
    case.write(ADDRESS_CONTROL, [control()])
    case.op("STREAM", 20)
    for number, delay in enumerate((1, 2, 3, 6)):
        case.op("JUNK_AFTER", delay)
        case.op("WAIT_START", number)

    # Record-starts while the buffers are full behind a waiting report
    case.op("WAIT_REPORTS", 1)
    case.op("READY", READY_LOW)
    case.op("WAIT_HOLD", 400)
    case.op("NOTE", 1)
    for _ in range(3):
        case.op("JUNK", 1)
        case.op("WAIT_CYCLES", 12)
    case.op("READY", READY_HIGH)
    case.op("WAIT_REPORTS", 4)
    case.op("WAIT_CYCLES", 200)
    case.read(ADDRESS_STATUS, 2, [(len(bad) << 16) | 8, 4])
    case.op("END", 4)

    entries = [case.entry(span(k * 5, 5), window) for k in range(4)]
    case.link(0, entries[:1])
    case.chain(entries)
    return case


def gaps():
    """Record-starts spaced from the FFT rate to past the partitions' clock gate hold."""
    case = Case("gaps")
    window = Window(5, product_shift=1, threshold_shift=3)
    count = 60
    case.add_records(imbalance(count, seed=81, alpha=(1.08, 0.93), sin_theta=(0.04, -0.06)))
    case.start(window, control())
    for index in range(count):
        case.op("STREAM", index + 1)
        case.op("WAIT_START", index)
        case.op("WAIT_CYCLES", 24 + index)
    case.op("WAIT_REPORTS", count // window.records)
    case.op("END", count // window.records)

    entries = [case.entry(span(k * window.records, window.records), window)
               for k in range(count // window.records)]
    case.link(0, entries[:1])
    case.chain(entries)
    return case


def idle():
    """Running with no record-starts, for the clock gates' idle count."""
    case = Case("idle")
    window = Window(5, product_shift=1, threshold_shift=3)
    case.start(window, control())
    case.op("WAIT_CYCLES", 4000)
    case.read(ADDRESS_WINDOWS, 1, [0])
    case.op("END", 0)
    return case


BUILDERS = {
    "workload": workload,
    "reset_port": reset_port,
    "reset_capture": lambda: soft_reset("reset_capture", CONTROL_CAPTURE_RESET, 31),
    "reset_transform": lambda: soft_reset("reset_transform", CONTROL_TRANSFORM_RESET, 33),
    "reset_fit": reset_fit,
    "windows": windows,
    "arithmetic": arithmetic,
    "ports": ports,
    "gaps": gaps,
    "idle": idle,
}


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases into tests/cases.")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    arguments = parser.parse_args()
    for name in arguments.names or BUILDERS:
        case = BUILDERS[name]()
        case.write_files()
        print(f"{name}: {len(case.records)} records, {len(case.script)} script words, "
              f"{len(case.entries) - 1} expected reports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
