import argparse
import os
import random
import sys
from dataclasses import dataclass, field

ENGINES = 4
BANKS = 8
SLOTS = 32
WINDOW_UNITS = 1 << 20
PAGE_UNITS = 256
INIT_CYCLES = 1024

ADDRESS_CTRL = 0x00
ADDRESS_SKIP = 0x04
ADDRESS_PIC_SIZE = 0x08
ADDRESS_RECORD_BASE = 0x0C
ADDRESS_STALL_LIMIT = 0x10
ADDRESS_STATUS = 0x14
ADDRESS_DROP_RANGE = 0x18
ADDRESS_DROP_STALE = 0x1C

RESET_PIC_SIZE = 0x0000_4478
RESET_STALL_LIMIT = 0x00FF_FFFF


# RECORD MEMORY
# The bench fills the record window with a hash of each 16-byte word's own address.
def mix32(value):
    x = value & 0xFFFF_FFFF
    x ^= x >> 16
    x = (x * 0x7FEB_352D) & 0xFFFF_FFFF
    x ^= x >> 15
    x = (x * 0x846C_A68B) & 0xFFFF_FFFF
    x ^= x >> 16
    return x


def record_word(address):
    word = 0
    for k in range(4):
        word |= mix32(address ^ ((0x9E37_79B9 * (k + 1)) & 0xFFFF_FFFF)) << (32 * k)
    return word


def beat_address(base, offset, beat):
    return (base << 24) | (((offset + beat) % WINDOW_UNITS) << 4)


# DESCRIPTOR
@dataclass
class Descriptor:
    mb_addr: int
    picture: int
    slice: int
    filter_across: bool
    offset: int
    length: int

    def pack(self):
        return ((self.mb_addr & 0x1FFF)
                | (self.picture & 0xF) << 13
                | (self.slice & 0x1FFF) << 17
                | int(self.filter_across) << 30
                | (self.offset & 0xF_FFFF) << 32
                | (self.length & 0x3F) << 52)

    @staticmethod
    def unpack(value):
        return Descriptor(mb_addr=value & 0x1FFF,
                          picture=(value >> 13) & 0xF,
                          slice=(value >> 17) & 0x1FFF,
                          filter_across=bool((value >> 30) & 1),
                          offset=(value >> 32) & 0xF_FFFF,
                          length=(value >> 52) & 0x3F)


@dataclass
class Record:
    mb_addr: int
    avail: int
    filter_across: bool
    base: int
    offset: int
    beats: int

    def bursts(self):
        first = PAGE_UNITS - self.offset % PAGE_UNITS
        if first >= self.beats:
            return [(beat_address(self.base, self.offset, 0), self.beats)]
        return [(beat_address(self.base, self.offset, 0), first),
                (beat_address(self.base, self.offset, first), self.beats - first)]

    def beat_data(self, memory=record_word):
        return [memory(beat_address(self.base, self.offset, beat)) for beat in range(self.beats)]


@dataclass
class Entry:
    picture_bit: int
    slot: int
    length: int
    offset: int


# UNIT
# A transaction model: each call runs the unit until nothing more can move, as if the ports had
# gone quiet. Timing is left out, so a result holds for inputs whose outcome does not depend on it:
# a repeated or abandoned descriptor is sent once the reader has passed it, and a skip is issued
# while the reader waits on an absent entry.
@dataclass
class MbrModel:
    enable: bool = False
    pic_size: int = RESET_PIC_SIZE
    record_base: int = 0
    stall_limit: int = RESET_STALL_LIMIT
    state: str = "idle"
    width: int = 0
    height: int = 0
    base: int = 0
    reader_picture: int = 0
    position: int = 0
    last_slice: int = 0
    sweeping: bool = False
    drop_range: int = 0
    drop_stale: int = 0
    queues: list = field(default_factory=lambda: [[] for _ in range(ENGINES)])
    map: dict = field(default_factory=dict)
    slice_table: list = field(default_factory=lambda: [(0, False)] * SLOTS)
    read_slices: dict = field(default_factory=dict)
    records: list = field(default_factory=list)

    # REGISTERS
    def configurable(self):
        return not self.enable and self.state == "idle"

    def apb_write(self, address, value):
        """Returns pslverr."""
        value &= 0xFFFF_FFFF
        if address == ADDRESS_CTRL:
            self.enable = bool(value & 1)
            self.run()
            return False
        if address == ADDRESS_SKIP:
            self.skip(value & 0xF)
            return False
        if address == ADDRESS_PIC_SIZE:
            width = value & 0x7F
            height = (value >> 8) & 0x7F
            if not self.configurable() or not 1 <= width <= 120 or not 1 <= height <= 68:
                return True
            self.pic_size = height << 8 | width
            return False
        if address == ADDRESS_RECORD_BASE:
            if not self.configurable():
                return True
            self.record_base = value & 0xFF00_0000
            return False
        if address == ADDRESS_STALL_LIMIT:
            if not self.configurable():
                return True
            self.stall_limit = value & 0x00FF_FFFF
            return False
        return True

    def apb_read(self, address):
        """Returns (data, pslverr)."""
        table = {
            ADDRESS_CTRL: int(self.enable),
            ADDRESS_SKIP: 0,
            ADDRESS_PIC_SIZE: self.pic_size,
            ADDRESS_RECORD_BASE: self.record_base,
            ADDRESS_STALL_LIMIT: self.stall_limit,
            ADDRESS_STATUS: self.status(),
            ADDRESS_DROP_RANGE: self.drop_range % 65536,
            ADDRESS_DROP_STALE: self.drop_stale % 65536,
        }
        if address not in table:
            return 0, True
        return table[address], False

    def status(self):
        idle = self.state == "idle"
        return int(idle) | (self.reader_picture & 0xF) << 4

    # RESETS
    def core_reset(self):
        self.state = "idle"
        self.queues = [[] for _ in range(ENGINES)]
        self.map = {}
        self.read_slices = {}
        self.reader_picture = 0
        self.position = 0
        self.last_slice = 0
        self.sweeping = False
        self.drop_range = 0
        self.drop_stale = 0
        self.run()

    def register_reset(self):
        self.enable = False
        self.pic_size = RESET_PIC_SIZE
        self.record_base = 0
        self.stall_limit = RESET_STALL_LIMIT
        self.run()

    # ENGINES
    def offer(self, engine, descriptor):
        if self.state == "idle":
            return False
        self.queues[engine].append(descriptor)
        self.run()
        return True

    def skip(self, picture):
        if self.state != "running" or picture != self.reader_picture or self.sweeping:
            return
        self.sweeping = True
        self.run()

    # CORE
    def count(self):
        return self.width * self.height

    def classify(self, head):
        """Returns 'range', 'stale', 'file' or 'wait' for a queue head."""
        if head.mb_addr >= self.count():
            return "range"
        d = (head.picture - self.reader_picture) % 16
        if d == 0 and self.sweeping:
            return "stale"
        if d == 0 and head.mb_addr < self.position:
            return "stale"
        if d == 0:
            return "file" if head.slice < self.last_slice + 16 else "wait"
        if d == 1 and head.mb_addr < self.position and head.slice < 16:
            return "file"
        if d >= 8:
            return "stale"
        return "wait"

    # The slot keeps the whole slice number here, because S is compared with whole slice numbers.
    # Availability compares them modulo 128, as the slice table does.
    def file(self, head):
        slot = (head.picture & 1) << 4 | (head.slice & 0xF)
        self.map[head.mb_addr] = Entry(head.picture & 1, slot, head.length, head.offset)
        self.slice_table[slot] = (head.slice, head.filter_across)

    def step_heads(self):
        moved = False
        for engine in range(ENGINES):
            queue = self.queues[engine]
            if not queue:
                continue
            outcome = self.classify(queue[0])
            if outcome == "range":
                self.drop_range += 1
            elif outcome == "stale":
                self.drop_stale += 1
            elif outcome == "file":
                self.file(queue[0])
            else:
                continue
            queue.pop(0)
            moved = True
        return moved

    def avail(self, mb):
        x = mb % self.width
        y = mb // self.width
        own = self.read_slices[mb]
        result = 0
        if x > 0 and self.read_slices.get(mb - 1) == own:
            result |= 1
        if y > 0 and self.read_slices.get(mb - self.width) == own:
            result |= 2
        if y > 0 and x < self.width - 1 and self.read_slices.get(mb - self.width + 1) == own:
            result |= 4
        if y > 0 and x > 0 and self.read_slices.get(mb - self.width - 1) == own:
            result |= 8
        return result

    # The reader stops at macroblock 0 of a picture, before taking it, once ENABLE is clear.
    def end_picture(self):
        self.reader_picture = (self.reader_picture + 1) % 16
        self.position = 0
        self.last_slice = 0
        self.sweeping = False
        self.read_slices = {}
        self.check_stop()

    def check_stop(self):
        if self.state == "running" and not self.enable and self.position == 0 and not self.sweeping:
            self.state = "stopping"

    def step_reader(self):
        if self.sweeping:
            entry = self.map.get(self.position)
            self.map[self.position] = Entry(self.reader_picture & 1, 0, 0, 0)
            if self.position == self.count() - 1:
                self.end_picture()
            else:
                self.position += 1
            return True
        entry = self.map.get(self.position)
        if entry is None or entry.picture_bit != self.reader_picture & 1:
            return False
        slice_number, filter_across = self.slice_table[entry.slot]
        self.read_slices[self.position] = slice_number % 128
        self.records.append(Record(self.position, self.avail(self.position), filter_across, self.base,
                                   entry.offset, entry.length + 1))
        self.last_slice = slice_number
        if self.position == self.count() - 1:
            self.end_picture()
        else:
            self.position += 1
        return True

    def run(self):
        if self.state == "idle" and self.enable:
            self.width = self.pic_size & 0x7F
            self.height = (self.pic_size >> 8) & 0x7F
            self.base = self.record_base >> 24
            # The initialization writes every entry as absent for picture 0.
            self.map = {mb: Entry(1, 0, 0, 0) for mb in range(self.count())}
            self.reader_picture = 0
            self.position = 0
            self.last_slice = 0
            self.read_slices = {}
            self.state = "running"
        self.check_stop()
        while self.state == "running":
            moved = self.step_heads()
            if self.state == "running":
                moved = self.step_reader() or moved
            if not moved:
                break
        if self.state == "stopping":
            # Every fetched record has left; the queues are emptied without counting.
            self.queues = [[] for _ in range(ENGINES)]
            self.state = "idle"


# DIRECTED CASES
# Each command is an opcode word followed by a fixed number of argument words, as the bench reads
# them with $readmemh.
OPCODES = {
    "end": (0, 0),
    "config": (1, 4),
    "enable": (2, 0),
    "send": (3, 3),
    "quiet": (4, 0),
    "skip": (5, 1),
    "expect_record": (6, 5),
    "expect_counts": (7, 2),
    "disable": (8, 0),
    "expect_picture": (9, 1),
    "resets": (10, 0),
}


class CaseWriter:
    def __init__(self, title):
        self.model = MbrModel()
        self.words = []
        self.comments = [f"// {title}"]
        self.pending = []

    def command(self, name, *arguments):
        opcode, count = OPCODES[name]
        assert len(arguments) == count, name
        words = [opcode] + [value & 0xFFFF_FFFF for value in arguments]
        if name in ("config", "enable"):
            assert not self.pending, name
            self.words.append(words)
        else:
            self.pending.append(words)

    def config(self, width, height, base, stall_limit=RESET_STALL_LIMIT):
        assert not self.model.apb_write(ADDRESS_PIC_SIZE, height << 8 | width)
        assert not self.model.apb_write(ADDRESS_RECORD_BASE, base << 24)
        assert not self.model.apb_write(ADDRESS_STALL_LIMIT, stall_limit)
        self.command("config", width, height, base, stall_limit)

    def enable(self):
        self.model.apb_write(ADDRESS_CTRL, 1)
        self.command("enable")

    def send(self, engine, descriptor):
        self.model.offer(engine, descriptor)
        value = descriptor.pack()
        self.command("send", engine, value, value >> 32)

    def skip(self, picture):
        self.model.apb_write(ADDRESS_SKIP, picture)
        self.command("skip", picture)

    def disable(self):
        self.model.apb_write(ADDRESS_CTRL, 0)
        self.command("disable")

    def resets(self):
        assert not self.pending
        self.model.register_reset()
        self.model.core_reset()
        self.words.append([OPCODES["resets"][0]])

    # Expectations of a phase go ahead of its stimulus, so that the bench knows every record before
    # it arrives.
    def quiet(self):
        records = self.model.records
        self.model.records = []
        for record in records:
            self.words.append([OPCODES["expect_record"][0], record.mb_addr,
                               record.avail | int(record.filter_across) << 4, record.base, record.offset,
                               record.beats])
        self.words.extend(self.pending)
        self.pending = []
        self.words.append([OPCODES["quiet"][0]])
        self.words.append([OPCODES["expect_counts"][0], self.model.drop_range % 65536,
                           self.model.drop_stale % 65536])
        if self.model.state == "running":
            self.words.append([OPCODES["expect_picture"][0], self.model.reader_picture])

    def finish(self):
        assert not self.pending
        self.words.append([OPCODES["end"][0]])

    def text(self):
        lines = list(self.comments)
        for command in self.words:
            lines.append(" ".join(f"{value:08x}" for value in command))
        return "\n".join(lines) + "\n"


def slices_picture(case, picture, slice_lengths, engine_of_slice, lengths, offsets, lost=()):
    """Sends one picture whose slices have the given lengths in raster order."""
    mb = 0
    per_engine = [[] for _ in range(ENGINES)]
    for slice_number, run in enumerate(slice_lengths):
        for _ in range(run):
            if slice_number not in lost:
                descriptor = Descriptor(mb, picture % 16, slice_number, slice_number % 3 == 1,
                                        offsets(mb), lengths(mb))
                per_engine[engine_of_slice(slice_number)].append(descriptor)
            mb += 1
    # Engines take turns, each keeping its own raster order.
    while any(per_engine):
        for engine in range(ENGINES):
            if per_engine[engine]:
                case.send(engine, per_engine[engine].pop(0))


def case_slices():
    case = CaseWriter("Generated by model/mbr_model.py from the interface specification; do not edit.")
    generator = random.Random(5)
    offset = [0x1000]

    def offsets(mb):
        offset[0] = (offset[0] + 37) % WINDOW_UNITS
        return offset[0]

    def lengths(mb):
        return mb % 4

    # A row-wide picture of one-macroblock slices, more than 128 slices in all.
    case.config(120, 3, 0x5C)
    case.enable()
    slices_picture(case, 0, [1] * 360, lambda s: s % ENGINES, lengths, offsets)
    case.quiet()

    # Slices that end inside a row, span rows, and take exactly one row.
    runs = [3, 117, 1, 119, 60, 60]
    slices_picture(case, 1, runs, lambda s: (s * 3) % ENGINES, lengths, offsets)
    case.quiet()

    # Random slices over two more pictures, the slot table used by both parities.
    for picture in (2, 3):
        runs = []
        total = 0
        while total < 360:
            run = min(generator.randint(1, 40), 360 - total)
            runs.append(run)
            total += run
        slices_picture(case, picture, runs, lambda s: generator.randint(0, ENGINES - 1), lengths, offsets)
        case.quiet()

    # Stop at the end of a picture whose last macroblock comes after the disable.
    runs = [100, 260]
    mb = 0
    descriptors = []
    for slice_number, run in enumerate(runs):
        for _ in range(run):
            descriptors.append(Descriptor(mb, 4, slice_number, True, offsets(mb), 0))
            mb += 1
    for descriptor in descriptors[:-1]:
        case.send(descriptor.slice % ENGINES, descriptor)
    case.quiet()
    case.disable()
    case.send(1, descriptors[-1])
    case.quiet()

    # Narrow pictures: one column, and a single macroblock.
    for width, height in ((1, 68), (1, 1), (2, 17)):
        case.config(width, height, 0x21)
        case.enable()
        count = width * height
        runs = []
        total = 0
        while total < count:
            run = min(generator.randint(1, 5), count - total)
            runs.append(run)
            total += run
        for picture in range(3):
            slices_picture(case, picture, runs, lambda s: s % ENGINES, lengths, offsets)
            case.quiet()
        if count == 1:
            # A reader waiting at macroblock 0 stands on a picture boundary, where a cleared
            # ENABLE may stop the core at once, so this session ends with both resets.
            case.resets()
            continue
        for mb in range(count - 1):
            case.send(mb % ENGINES, Descriptor(mb, 3, 0, False, offsets(mb), 1))
        case.quiet()
        case.disable()
        case.send(0, Descriptor(count - 1, 3, 0, False, offsets(count - 1), 1))
        case.quiet()
    case.finish()
    return case


def case_rules():
    case = CaseWriter("Generated by model/mbr_model.py from the interface specification; do not edit.")
    offset = [0x8_0000]

    def next_offset(beats=1):
        offset[0] = (offset[0] + beats + 3) % WINDOW_UNITS
        return offset[0]

    case.config(16, 8, 0xA1)
    case.enable()

    # Out-of-range and abandoned pictures are dropped while the reader waits at macroblock 0.
    for k in range(6):
        case.send(k % ENGINES, Descriptor(128 + 977 * k, k, k, False, next_offset(), 0))
    for back in range(1, 8):
        case.send(back % ENGINES, Descriptor(back, (16 - back) % 16, 0, False, next_offset(), 0))
    case.quiet()

    # Picture 0 in two slices, the second held back: heads of picture 1 below the reader file,
    # the rest wait.
    for mb in range(64):
        case.send(mb % 2, Descriptor(mb, 0, 0, False, next_offset(), 2))
    case.quiet()
    for mb in range(100):
        case.send(2 + mb % 2, Descriptor(mb, 1, mb // 50, True, next_offset(), 1))
    case.quiet()
    for mb in range(64, 128):
        case.send(0, Descriptor(mb, 0, 1, True, next_offset(), 0))
    case.quiet()

    # A repeat of a macroblock already read, and the same macroblock sent twice ahead of the reader:
    # the entry keeps the one written last.
    case.send(1, Descriptor(5, 1, 0, True, next_offset(), 1))
    case.send(0, Descriptor(110, 1, 2, True, next_offset(), 5))
    case.quiet()
    case.send(1, Descriptor(110, 1, 2, True, next_offset(), 6))
    case.quiet()
    for mb in range(100, 128):
        if mb != 110:
            case.send(mb % ENGINES, Descriptor(mb, 1, 2, True, next_offset(), 0))
    case.quiet()

    # Slices 16 or more ahead of the reader wait, then file as it moves on.
    for mb in range(128):
        case.send(mb % ENGINES, Descriptor(mb, 2, mb // 4, (mb // 4) % 3 == 0, next_offset(), 0))
    case.quiet()

    # A lost slice: the skip drops the waiting heads and the late ones, and the next picture runs.
    for mb in range(128):
        slice_number = mb // 2
        if slice_number != 5:
            case.send(mb % ENGINES, Descriptor(mb, 3, slice_number, False, next_offset(), 0))
    for mb in range(128):
        case.send((mb + 1) % ENGINES, Descriptor(mb, 4, mb // 16, True, next_offset(), 1))
    case.quiet()
    case.skip(7)
    case.quiet()
    case.skip(3)
    case.quiet()
    for mb in (10, 11):
        case.send(2, Descriptor(mb, 3, 5, False, next_offset(), 0))
    case.quiet()
    case.skip(3)
    case.quiet()

    for mb in range(127):
        case.send(mb % ENGINES, Descriptor(mb, 5, 0, False, next_offset(), 0))
    case.quiet()
    case.disable()
    case.send(3, Descriptor(127, 5, 0, False, next_offset(), 0))
    case.quiet()
    case.finish()
    return case


CASES = {"slices": case_slices, "rules": case_rules}


def write_cases(directory):
    os.makedirs(directory, exist_ok=True)
    for name, make in CASES.items():
        path = os.path.join(directory, f"{name}.hex")
        with open(path, "w") as handle:
            handle.write(make().text())
        print(f"wrote {path}")


def main(arguments):
    parser = argparse.ArgumentParser(description="Reference model of the macroblock reorder unit.")
    parser.add_argument("--cases", metavar="DIRECTORY", help="write the directed test cases")
    options = parser.parse_args(arguments)
    if options.cases:
        write_cases(options.cases)
    else:
        parser.print_help()


if __name__ == "__main__":
    main(sys.argv[1:])
