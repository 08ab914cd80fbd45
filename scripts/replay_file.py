# ----------------------------------------------------------------------
# replay_file.py
# Partition replay files: pins per clk_fast cycle
# ----------------------------------------------------------------------

from dataclasses import dataclass, field

REPLAY_MAGIC = 0x4E465250
EXPECT_MAGIC = 0x4E465045

# Input pins held in an entry, with their bit position and width
PINS = (
    ("rst_fast_n",    64, 1),
    ("tap_write",     65, 1),
    ("tap_buffer",    66, 1),
    ("tap_word",      67, 3),
    ("rst_half_n",    71, 1),
    ("record_go",     72, 1),
    ("record_buffer", 73, 1),
    ("record_slot",   74, 2),
    ("record_set",    76, 1),
    ("record_first",  77, 1),
    ("record_last",   78, 1),
    ("record_power",  79, 1),
)
HALF_PINS = ("rst_half_n", "record_go", "record_buffer", "record_slot", "record_set", "record_first",
             "record_last", "record_power")
ZERO_FIELDS = ((70, 1), (80, 16))


class ReplayError(Exception):
    pass


@dataclass
class Replay:
    """Input pins of one partition, one value per clk_fast cycle."""
    length: int
    parity: int
    pins: dict = field(default_factory=dict)
    tap_data: list = field(default_factory=list)
    comments: list = field(default_factory=list)

    def half_end(self, cycle):
        """True where the clk_fast cycle ends on a rising edge of clk_half."""
        return cycle % 2 == self.parity


def empty_replay(length, parity):
    replay = Replay(length, parity)
    for name, _, _ in PINS:
        replay.pins[name] = [0] * length
    replay.tap_data = [0] * length
    return replay


def _bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def read_words(path):
    """Comment lines and 128-bit words of a $readmemh file."""
    comments = []
    words = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if text.startswith("//"):
            comments.append(text[2:].strip())
            continue
        if not text:
            continue
        if len(text) != 32:
            raise ReplayError(f"{path}:{number}: a word must hold 32 hex digits")
        try:
            words.append(int(text, 16))
        except ValueError:
            raise ReplayError(f"{path}:{number}: not a hex word")
    return comments, words


def read_replay(path):
    comments, words = read_words(path)
    if not words:
        raise ReplayError(f"{path}: no header word")
    header = words[0]
    if _bits(header, 96, 32) != REPLAY_MAGIC:
        raise ReplayError(f"{path}: header magic {_bits(header, 96, 32):08x}")
    length = _bits(header, 64, 32)
    count = _bits(header, 32, 32)
    parity = _bits(header, 0, 32)
    if parity not in (0, 1):
        raise ReplayError(f"{path}: clk_half parity {parity}")
    if count != len(words) - 1:
        raise ReplayError(f"{path}: header gives {count} entries, the file holds {len(words) - 1}")
    if count == 0 or length == 0:
        raise ReplayError(f"{path}: no entries")

    replay = empty_replay(length, parity)
    replay.comments = comments
    entries = words[1:]
    previous = -1
    for index, word in enumerate(entries):
        start = _bits(word, 96, 32)
        if index == 0 and start != 0:
            raise ReplayError(f"{path}: the first entry is at cycle {start}, not 0")
        if start <= previous:
            raise ReplayError(f"{path}: entry {index + 1} at cycle {start} is out of order")
        if start >= length:
            raise ReplayError(f"{path}: entry {index + 1} at cycle {start} is past the run's {length} cycles")
        for low, width in ZERO_FIELDS:
            if _bits(word, low, width):
                raise ReplayError(f"{path}: entry {index + 1} has bits set in [{low + width - 1}:{low}]")
        end = _bits(entries[index + 1], 96, 32) if index + 1 < len(entries) else length
        values = {name: _bits(word, low, width) for name, low, width in PINS}
        data = _bits(word, 0, 64)
        if not values["tap_write"] and data:
            raise ReplayError(f"{path}: entry {index + 1} carries tap_data without tap_write")
        if values["tap_write"] and end != start + 1:
            raise ReplayError(f"{path}: entry {index + 1} holds tap_write for more than one cycle")
        for cycle in range(start, end):
            for name in values:
                replay.pins[name][cycle] = values[name]
            replay.tap_data[cycle] = data
        previous = start
    return replay


def replay_checksum(path):
    """Two running sums over the 32-bit quarters of every entry word, as
    the testbench forms them, so that a changed, lost or moved entry shows."""
    _, words = read_words(path)
    low = 0
    high = 0
    for word in words[1:]:
        for quarter in range(4):
            low = (low + _bits(word, 32 * quarter, 32)) & 0xFFFFFFFF
            high = (high + low) & 0xFFFFFFFF
    return high << 32 | low


def entry_word(replay, cycle):
    word = cycle << 96
    for name, low, width in PINS:
        value = replay.pins[name][cycle]
        if value >> width:
            raise ReplayError(f"{name} = {value} in cycle {cycle} does not fit {width} bits")
        word |= value << low
    if replay.pins["tap_write"][cycle]:
        word |= replay.tap_data[cycle] & ((1 << 64) - 1)
    return word


def write_replay(path, replay, comments):
    """Writes an entry where a pin changes and at every tap write."""
    entries = []
    last = None
    for cycle in range(replay.length):
        values = tuple(replay.pins[name][cycle] for name, _, _ in PINS)
        if cycle == 0 or values != last or replay.pins["tap_write"][cycle]:
            entries.append(entry_word(replay, cycle))
        last = values
    header = (REPLAY_MAGIC << 96) | (replay.length << 64) | (len(entries) << 32) | replay.parity
    with open(path, "w") as out:
        for line in comments:
            out.write(f"// {line}\n")
        for word in [header] + entries:
            out.write(f"{word:032x}\n")
    return len(entries)
