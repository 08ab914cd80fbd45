# ----------------------------------------------------------------------
# packets.py
# Packet formats and configuration registers
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

TYPE_WRITE = 0x01
TYPE_READ = 0x02
TYPE_WINDOW_REPORT = 0x80
TYPE_READ_DATA = 0x82

REPORT_LENGTH = 12

ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_WINDOW = 0x02
ADDRESS_STATUS = 0x03
ADDRESS_WINDOWS = 0x04

ID_VALUE = 0x4E464531

CONTROL_RUN = 1 << 0
CONTROL_CALIBRATION = 1 << 1
CONTROL_CAPTURE_RESET = 1 << 2
CONTROL_TRANSFORM_RESET = 1 << 3
CONTROL_FIT_RESET = 1 << 4
CONTROL_MASK = 0x1F

WINDOW_RECORDS_MASK = 0xFFF
WINDOW_SHIFT_LSB = 16
WINDOW_THRESHOLD_LSB = 24
WINDOW_MASK = 0x0F0F0FFF
WINDOW_RESET = 3 | (0 << WINDOW_SHIFT_LSB) | (3 << WINDOW_THRESHOLD_LSB)
MINIMUM_RECORDS = 3

ABORT_STATUS = 1 << 6


# ----------------------------------------------------------------------
# Header and packet builders
# ----------------------------------------------------------------------

def header(packet_type, length, tag):
    """Header word: type [31:24], length [23:16], tag [15:0]."""
    if not 0 <= length <= 255:
        raise ValueError("packet length is 0 to 255 words")
    return ((packet_type & 0xFF) << 24) | (length << 16) | (tag & 0xFFFF)


def parse_header(word):
    """Split a header word into (type, length, tag)."""
    return (word >> 24) & 0xFF, (word >> 16) & 0xFF, word & 0xFFFF


def write_packet(address, values):
    """WRITE packet of values to address, address + 1, ..."""
    if not values:
        raise ValueError("a write carries at least one word")
    return [header(TYPE_WRITE, len(values), address)] + [v & 0xFFFFFFFF for v in values]


def read_packet(address, count):
    """READ packet asking for count words from address."""
    return [header(TYPE_READ, 1, address), count & 0xFFFFFFFF]


def read_data_packet(address, values):
    """READ_DATA answer carrying values read from address on."""
    return [header(TYPE_READ_DATA, len(values), address)] + [v & 0xFFFFFFFF for v in values]


def window_report_packet(tag, payload):
    """WINDOW_REPORT packet: header and the twelve payload words."""
    if len(payload) != REPORT_LENGTH:
        raise ValueError("a window report carries 12 words")
    return [header(TYPE_WINDOW_REPORT, REPORT_LENGTH, tag)] + [v & 0xFFFFFFFF for v in payload]


def aborted_report(packet, words_sent):
    """A window report cut by a fit reset after words_sent of its words left."""
    if not 1 <= words_sent <= len(packet):
        raise ValueError("a report in flight has sent its header at least")
    if words_sent == len(packet):
        return list(packet)
    tail = [0] * (len(packet) - words_sent - 1) + [ABORT_STATUS]
    return list(packet[:words_sent]) + tail


@dataclass
class Packet:
    """One decoded packet."""
    type: int
    tag: int
    payload: list = field(default_factory=list)


def decode_packets(words):
    """Split a word stream into packets; a cut final packet is an error."""
    packets = []
    position = 0
    while position < len(words):
        packet_type, length, tag = parse_header(words[position])
        payload = list(words[position + 1:position + 1 + length])
        if len(payload) != length:
            raise ValueError(f"packet at word {position} is cut short")
        packets.append(Packet(packet_type, tag, payload))
        position += 1 + length
    return packets


# ----------------------------------------------------------------------
# Register file and decoder
# ----------------------------------------------------------------------

class Registers:
    """Configuration registers with the decoder's packet handling."""

    def __init__(self):
        self.control = 0
        self.window = WINDOW_RESET
        self.dropped = 0
        self.bad_packets = 0
        self.fit_busy = False
        self.window_open = False
        self.windows_reported = 0

    def records(self):
        """Records per window in effect (values below 3 act as 3)."""
        return max(MINIMUM_RECORDS, self.window & WINDOW_RECORDS_MASK)

    def product_shift(self):
        """Product shift field of WINDOW."""
        return (self.window >> WINDOW_SHIFT_LSB) & 0xF

    def threshold_shift(self):
        """Threshold shift field of WINDOW."""
        return (self.window >> WINDOW_THRESHOLD_LSB) & 0xF

    def status(self):
        """STATUS word from the counters and flags."""
        return ((min(self.dropped, 0xFFFF))
                | (min(self.bad_packets, 0xFF) << 16)
                | (int(self.fit_busy) << 24)
                | (int(self.window_open) << 25))

    def read(self, address):
        """Register value at address, 0 where unmapped."""
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CONTROL:
            return self.control
        if address == ADDRESS_WINDOW:
            return self.window
        if address == ADDRESS_STATUS:
            return self.status()
        if address == ADDRESS_WINDOWS:
            return self.windows_reported & 0xFFFF
        return 0

    def write(self, address, value):
        """Register write; read-only and unmapped addresses ignore it."""
        if address == ADDRESS_CONTROL:
            self.control = value & CONTROL_MASK
        elif address == ADDRESS_WINDOW:
            self.window = value & WINDOW_MASK

    def answer_read(self, address, count):
        """READ_DATA packet for a READ of count words (0 reads as 1)."""
        count &= 0xFF
        count = count or 1
        values = [self.read((address + i) & 0xFFFF) for i in range(count)]
        return read_data_packet(address, values)

    def take(self, words):
        """Decode configuration packets in order; returns the READ_DATA answers."""
        answers = []
        for packet in decode_packets(words):
            if packet.type == TYPE_WRITE and packet.payload:
                for i, value in enumerate(packet.payload):
                    self.write((packet.tag + i) & 0xFFFF, value)
            elif packet.type == TYPE_READ and packet.payload:
                answers.append(self.answer_read(packet.tag, packet.payload[0]))
            else:
                self.bad_packets = min(self.bad_packets + 1, 0xFF)
        return answers
