import argparse
import sys
from collections import deque
from dataclasses import dataclass, replace

# SIZES
INKS = 4
INK_NAMES = ("cyan", "magenta", "yellow", "black")
CURVES = 3
KNOTS = 33
KNOT_MASK = 0x7FF
BANKS = 4
WORDS = 512
POSITIONS = BANKS * WORDS
DROP_SIZES = 6
COUNT_BITS = 40
COUNT_MASK = (1 << COUNT_BITS) - 1

# RING OPERATIONS
OP_REG_WRITE = 1
OP_REG_READ = 2
OP_THR_WRITE = 3
OP_THR_READ = 4
RING_GAP = 8
HOP_SPENT = 7

STATUS_SERVED = 0x01
STATUS_REFUSED = 0x02
STATUS_LATE = 0x04
REG_READ_STATUS = 10
THR_READ_STATUS = 11

# TOP REGISTERS
TOP_CONTROL = 0x00
TOP_LINE_WIDTH = 0x01
TOP_PAGE_LENGTH = 0x02
TOP_STATUS = 0x03
TOP_COUNT = 0x40
COUNT_PARTS = 3

CONTROL_RUN = 0x1
CONTROL_RESTART = 0x2
CONTROL_SNAPSHOT = 0x4

LINE_WIDTH_RESET = 1024
PAGE_LENGTH_RESET = 1024

# PARTITION REGISTERS
INK_KNOT = (0x00, 0x40, 0x80)
INK_BRICK = 0xC0
INK_STATUS = 0xF0

BRICK_WIDTH = 0
BRICK_HEIGHT = 1
BRICK_SHIFT = 2
BRICK_BASE = 3
BRICK_FIELDS = (("width", 0xFFC), ("height", 0x7FF), ("shift", 0xFFC), ("base", 0x1FF))

STATUS_DROPPED_WRITE = 0x1
STATUS_REFUSED_READ = 0x2


class UnspecifiedResult(Exception):
    pass


# SCREENING ARITHMETIC

def identity_knots():
    return [32 * j for j in range(KNOTS)]


def curve_index(tag):
    return min(tag, 2)


def tone(knots, code):
    segment = code >> 5
    fraction = code & 0x1F
    low = knots[segment]
    high = knots[segment + 1]
    value = low + (((high - low) * fraction + 16) >> 5)
    return min(value, 1023)


def thresholds(word):
    return [(word >> (10 * k)) & 0x3FF for k in range(6)]


def drop_size(tone_value, word):
    return sum(1 for level in thresholds(word) if tone_value > level)


@dataclass(frozen=True)
class Brick:
    width: int = 16
    height: int = 16
    shift: int = 0
    base: int = 0

    def in_range(self):
        return 4 <= self.width <= 4092 and 1 <= self.height <= 2047 and self.shift < self.width

    def place(self, x, y):
        if not self.in_range():
            raise UnspecifiedResult(f"brick {self} is outside its stated ranges")
        row = y // self.height
        line = y % self.height
        column = (x + row * self.shift) % self.width
        word = (self.base + line * self.width // 4 + column // 4) % WORDS
        bank = column % 4
        return word, bank


def default_bricks():
    return [Brick(base=64 * b) for b in range(CURVES)]


def position(word, bank):
    return 4 * word + bank


# PARTITION

class InkPartition:
    def __init__(self, lanes=4):
        if lanes not in (2, 3, 4):
            raise ValueError("lanes must be 2, 3 or 4")
        self.lanes = lanes
        self.banks = [[None] * WORDS for _ in range(BANKS)]
        self.positions_read = set()
        self.reset()

    def reset(self):
        self.knots = [identity_knots() for _ in range(CURVES)]
        self.shadow = default_bricks()
        self.active = list(self.shadow)
        self.status = 0
        self.run = False

    # Register access

    def _brick_field(self, address):
        offset = address - INK_BRICK
        return offset // 4, offset % 4

    def write_register(self, address, data):
        data &= 0xFFFF
        if address == INK_STATUS:
            self.status &= ~data & 0x3
            return True
        knot = self._knot_slot(address)
        brick = INK_BRICK <= address < INK_BRICK + 4 * CURVES
        if knot is None and not brick:
            return True
        if self.run:
            self.status |= STATUS_DROPPED_WRITE
            return False
        if knot is not None:
            curve, index = knot
            self.knots[curve][index] = data & KNOT_MASK
            return True
        number, field = self._brick_field(address)
        name, mask = BRICK_FIELDS[field]
        self.shadow[number] = replace(self.shadow[number], **{name: data & mask})
        return True

    def _knot_slot(self, address):
        for curve, start in enumerate(INK_KNOT):
            if start <= address < start + KNOTS:
                return curve, address - start
        return None

    def read_register(self, address):
        if address == INK_STATUS:
            return self.status
        knot = self._knot_slot(address)
        if knot is not None:
            curve, index = knot
            return self.knots[curve][index]
        if INK_BRICK <= address < INK_BRICK + 4 * CURVES:
            number, field = self._brick_field(address)
            return getattr(self.shadow[number], BRICK_FIELDS[field][0])
        return 0

    def write_threshold(self, threshold_position, data):
        if self.run:
            self.status |= STATUS_DROPPED_WRITE
            return False
        threshold_position &= POSITIONS - 1
        self.banks[threshold_position & 3][threshold_position >> 2] = data & ((1 << 64) - 1)
        return True

    def read_threshold(self, threshold_position):
        if self.run:
            self.status |= STATUS_REFUSED_READ
            return None
        threshold_position &= POSITIONS - 1
        return self.banks[threshold_position & 3][threshold_position >> 2]

    # Screening

    def place(self, tag, x, y):
        return self.active[curve_index(tag)].place(x, y)

    def screen(self, codes, tags, x, y):
        if len(codes) != self.lanes or len(tags) != self.lanes:
            raise ValueError("a beat carries one code and one tag per lane")
        if x == 0 and y == 0:
            self.active = list(self.shadow)
        drops = []
        for lane in range(self.lanes):
            curve = curve_index(tags[lane])
            word, bank = self.place(tags[lane], x + lane, y)
            self.positions_read.add(position(word, bank))
            stored = self.banks[bank][word]
            if stored is None:
                raise UnspecifiedResult(f"position {position(word, bank)} was never written")
            drops.append(drop_size(tone(self.knots[curve], codes[lane]), stored))
        return drops


# BEAT PACKING

def pack_fields(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def unpack_fields(word, width, count):
    return [(word >> (width * index)) & ((1 << width) - 1) for index in range(count)]


def pack_ingress(codes, tags, lanes=4):
    word = 0
    for ink in range(INKS):
        word |= pack_fields(codes[ink], 10) << (10 * lanes * ink)
    return word | pack_fields(tags, 2) << (40 * lanes)


def unpack_ingress(word, lanes=4):
    codes = [unpack_fields(word >> (10 * lanes * ink), 10, lanes) for ink in range(INKS)]
    tags = unpack_fields(word >> (40 * lanes), 2, lanes)
    return codes, tags


def pack_egress(drops, lanes=4):
    word = 0
    for ink in range(INKS):
        word |= pack_fields(drops[ink], 3) << (3 * lanes * ink)
    return word


def unpack_egress(word, lanes=4):
    return [unpack_fields(word >> (3 * lanes * ink), 3, lanes) for ink in range(INKS)]


# RING PACKETS

def header_byte(operation, hop):
    return (operation & 7) << 5 | (hop & 7)


def forward_header(header, busy=False):
    hop = header & 7
    if hop == HOP_SPENT:
        return header
    if hop != 0:
        return (header & ~7) | (hop - 1)
    if OP_REG_WRITE <= header >> 5 <= OP_THR_READ:
        header |= 0x08 if busy else 0x10
    return (header & ~7) | HOP_SPENT


def packet(operation, hop, address=0, data=0):
    head = [header_byte(operation, hop)]
    if operation == OP_REG_WRITE:
        return head + [address & 0xFF, data & 0xFF, (data >> 8) & 0xFF]
    if operation == OP_REG_READ:
        return head + [address & 0xFF] + [0] * (RING_GAP + 3)
    where = [address & 0xFF, (address >> 8) & 0x7]
    if operation == OP_THR_WRITE:
        return head + where + [(data >> (8 * k)) & 0xFF for k in range(8)]
    if operation == OP_THR_READ:
        return head + where + [0] * (RING_GAP + 9)
    return head


# The target of a read puts in its status byte, and its data bytes only when it served the read.
# A late, refused or discarded read passes on the data bytes that reached the node.
def answer_read(received, status, data=0):
    operation = received[0] >> 5
    if operation == OP_REG_READ:
        status_index, count = REG_READ_STATUS, 2
    elif operation == OP_THR_READ:
        status_index, count = THR_READ_STATUS, 8
    else:
        raise ValueError("not a read")
    if len(received) <= status_index + count:
        raise ValueError("a read cut short is dropped, not answered")
    answer = list(received)
    answer[0] = forward_header(received[0])
    answer[status_index] = status
    if status == STATUS_SERVED:
        for k in range(count):
            answer[status_index + 1 + k] = (data >> (8 * k)) & 0xFF
    return answer


# TOP

class ScreeningUnit:
    def __init__(self, lanes=4):
        self.lanes = lanes
        self.inks = [InkPartition(lanes) for _ in range(INKS)]
        self.reset()

    def reset(self):
        for ink in self.inks:
            ink.reset()
        self.run = False
        self.status = 0
        self.x = 0
        self.y = 0
        self.line_width = LINE_WIDTH_RESET
        self.page_length = PAGE_LENGTH_RESET
        self.line_width_shadow = LINE_WIDTH_RESET
        self.page_length_shadow = PAGE_LENGTH_RESET
        self.counters = [[0] * DROP_SIZES for _ in range(INKS)]
        self.snapshot = [[0] * DROP_SIZES for _ in range(INKS)]
        self.in_flight = deque()
        self._settle()

    # The active line width and page length follow their shadows in any cycle
    # at (0, 0) without an accepted beat. While RUN is low no beat can be
    # accepted, so every ring access at (0, 0) implies such a cycle.
    def _settle(self):
        if not self.run and self.x == 0 and self.y == 0:
            self.idle()

    def idle(self):
        if self.x == 0 and self.y == 0:
            self.line_width = self.line_width_shadow
            self.page_length = self.page_length_shadow

    # Ring access

    def node(self, hop):
        if not 0 <= hop <= INKS:
            return None
        return self if hop == 0 else self.inks[hop - 1]

    def write_register(self, hop, address, data):
        target = self.node(hop)
        if target is None:
            return False
        if target is self:
            served = self._write_top(address & 0xFF, data & 0xFFFF)
        else:
            served = target.write_register(address & 0xFF, data)
        self._settle()
        return served

    def read_register(self, hop, address):
        target = self.node(hop)
        if target is None:
            return None
        if target is self:
            return STATUS_SERVED, self._read_top(address & 0xFF)
        return STATUS_SERVED, target.read_register(address & 0xFF)

    def write_threshold(self, hop, threshold_position, data):
        target = self.node(hop)
        if target is None or target is self:
            return False
        return target.write_threshold(threshold_position, data)

    def read_threshold(self, hop, threshold_position):
        target = self.node(hop)
        if target is None or target is self:
            return None
        value = target.read_threshold(threshold_position)
        if value is None:
            return STATUS_REFUSED, None
        return STATUS_SERVED, value

    def _write_top(self, address, data):
        if address == TOP_CONTROL:
            if data & CONTROL_RESTART:
                if self.run or data & CONTROL_RUN:
                    self.status |= 1
                else:
                    self.x = 0
                    self.y = 0
            if data & CONTROL_SNAPSHOT:
                self.snapshot = [list(row) for row in self.counters]
            self.run = bool(data & CONTROL_RUN)
            for ink in self.inks:
                ink.run = self.run
        elif address == TOP_LINE_WIDTH:
            self.line_width_shadow = data & 0xFFFC
        elif address == TOP_PAGE_LENGTH:
            self.page_length_shadow = data
        elif address == TOP_STATUS:
            self.status &= ~data & 1
        return True

    def _read_top(self, address):
        if address == TOP_CONTROL:
            return int(self.run)
        if address == TOP_LINE_WIDTH:
            return self.line_width_shadow
        if address == TOP_PAGE_LENGTH:
            return self.page_length_shadow
        if address == TOP_STATUS:
            return self.status
        if TOP_COUNT <= address < TOP_COUNT + COUNT_PARTS * INKS * DROP_SIZES:
            counter, part = divmod(address - TOP_COUNT, COUNT_PARTS)
            ink, size = divmod(counter, DROP_SIZES)
            value = self.snapshot[ink][size]
            return (value >> (16 * part)) & (0xFF if part == 2 else 0xFFFF)
        return 0

    # Data path

    def offer(self, word):
        if not self.run:
            return False
        codes, tags = unpack_ingress(word, self.lanes)
        drops = [ink.screen(codes[number], tags, self.x, self.y) for number, ink in enumerate(self.inks)]
        self.in_flight.append(pack_egress(drops, self.lanes))
        self._step()
        return True

    def _step(self):
        if self.x + self.lanes >= self.line_width:
            self.x = 0
            self.y = 0 if self.y + 1 >= self.page_length else self.y + 1
        else:
            self.x += self.lanes

    def deliver(self):
        word = self.in_flight.popleft()
        for ink, drops in enumerate(unpack_egress(word, self.lanes)):
            for size in drops:
                if size:
                    self.counters[ink][size - 1] = (self.counters[ink][size - 1] + 1) & COUNT_MASK
        return word

    def drain(self):
        words = []
        while self.in_flight:
            words.append(self.deliver())
        return words


# VECTOR FILES

RECORD_DIGITS = 48

KIND_END = 0x0
KIND_REG_WRITE = OP_REG_WRITE
KIND_REG_READ = OP_REG_READ
KIND_THR_WRITE = OP_THR_WRITE
KIND_THR_READ = OP_THR_READ
KIND_BEAT = 0x8
KIND_EGRESS = 0x9
KIND_INK_BEAT = 0xA
KIND_INK_EGRESS = 0xB
KIND_INK_RUN = 0xC


def record(kind, hop=0, status=0, address=0, data=0):
    word = kind << 188 | (hop & 0xF) << 184 | (status & 0xFF) << 176
    if kind in (KIND_REG_WRITE, KIND_REG_READ, KIND_THR_WRITE, KIND_THR_READ):
        return word | (address & 0x7FF) << 64 | (data & ((1 << 64) - 1))
    return word | (data & ((1 << 168) - 1))


def ink_beat_record(codes, tags, x, y):
    data = pack_fields(codes, 10) | pack_fields(tags, 2) << 64 | (y & 0xFFFF) << 96 | (x & 0xFFFF) << 112
    return record(KIND_INK_BEAT, data=data)


def split_record(word):
    kind = word >> 188
    field = {"kind": kind, "hop": (word >> 184) & 0xF, "status": (word >> 176) & 0xFF, "address": 0}
    if kind in (KIND_REG_WRITE, KIND_REG_READ, KIND_THR_WRITE, KIND_THR_READ):
        field["address"] = (word >> 64) & 0x7FF
        field["data"] = word & ((1 << 64) - 1)
    else:
        field["data"] = word & ((1 << 168) - 1)
    return field


def format_record(word):
    return f"{word:0{RECORD_DIGITS}x}"


def read_records(path):
    lines = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            text = line.split("//")[0].strip()
            if text:
                lines.append((number, int(text, 16)))
    return lines


# REPLAY

def access(target, kind, hop, address, data):
    if isinstance(target, InkPartition):
        if kind == KIND_REG_WRITE:
            return target.write_register(address, data)
        if kind == KIND_THR_WRITE:
            return target.write_threshold(address, data)
        if kind == KIND_REG_READ:
            return STATUS_SERVED, target.read_register(address)
        value = target.read_threshold(address)
        return (STATUS_REFUSED, None) if value is None else (STATUS_SERVED, value)
    if kind == KIND_REG_WRITE:
        return target.write_register(hop, address, data)
    if kind == KIND_THR_WRITE:
        return target.write_threshold(hop, address, data)
    if kind == KIND_REG_READ:
        return target.read_register(hop, address)
    return target.read_threshold(hop, address)


def replay(path, lanes=4):
    lines = read_records(path)
    alone = any(split_record(word)["kind"] in (KIND_INK_BEAT, KIND_INK_EGRESS, KIND_INK_RUN) for _, word in lines)
    target = InkPartition(lanes) if alone else ScreeningUnit(lanes)
    produced = deque()
    expected = deque()
    errors = []

    # Every configuration record waits for the egress of all earlier beats.
    def compare_outputs():
        if not alone:
            produced.extend(target.drain())
        while produced and expected:
            got = produced.popleft()
            index, want = expected.popleft()
            if got != want:
                errors.append(f"line {index}: egress {got:x}, expected {want:x}")
        if produced or expected:
            errors.append(f"{len(produced)} beats without and {len(expected)} expected beats without a match")
            produced.clear()
            expected.clear()

    for index, word in lines:
        field = split_record(word)
        kind = field["kind"]
        data = field["data"]
        if kind == KIND_END:
            break
        if kind in (KIND_EGRESS, KIND_INK_EGRESS):
            expected.append((index, data))
        elif kind == KIND_BEAT and not alone:
            if not target.offer(data):
                errors.append(f"line {index}: beat offered while RUN is 0")
        elif kind == KIND_INK_BEAT and alone:
            codes = unpack_fields(data, 10, lanes)
            tags = unpack_fields(data >> 64, 2, lanes)
            drops = target.screen(codes, tags, (data >> 112) & 0xFFFF, (data >> 96) & 0xFFFF)
            produced.append(pack_fields(drops, 3))
        elif kind == KIND_INK_RUN and alone:
            compare_outputs()
            target.run = bool(data & 1)
        elif kind in (KIND_REG_WRITE, KIND_THR_WRITE):
            compare_outputs()
            access(target, kind, field["hop"], field["address"], data)
        elif kind in (KIND_REG_READ, KIND_THR_READ):
            compare_outputs()
            status, value = access(target, kind, field["hop"], field["address"], data)
            if status != field["status"]:
                errors.append(f"line {index}: read status {status:x}, expected {field['status']:x}")
            elif status == STATUS_SERVED and value != data:
                errors.append(f"line {index}: read data {value:x}, expected {data:x}")
        else:
            errors.append(f"line {index}: kind {kind:x} does not belong in this file")
    compare_outputs()
    return errors


def main(argv=None):
    parser = argparse.ArgumentParser(description="Replay vector files through the reference model.")
    parser.add_argument("--lanes", type=int, default=4, help="pixels per ink per beat")
    parser.add_argument("files", nargs="+")
    arguments = parser.parse_args(argv)

    failed = 0
    for path in arguments.files:
        errors = replay(path, arguments.lanes)
        for line in errors[:20]:
            print(f"{path}: {line}")
        print(f"{'FAIL' if errors else 'PASS'} {path}")
        failed += bool(errors)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
