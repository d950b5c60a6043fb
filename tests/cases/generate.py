import argparse
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import hts_model as model  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"


# RECORD WRITER

class Writer:
    def __init__(self, target, thresholds):
        self.target = target
        self.alone = isinstance(target, model.InkPartition)
        self.thresholds = thresholds
        self.records = []
        self.pending = []

    def flush(self):
        if not self.alone:
            self.pending = self.target.drain()
        kind = model.KIND_INK_EGRESS if self.alone else model.KIND_EGRESS
        self.records += [model.record(kind, data=word) for word in self.pending]
        self.pending = []

    def write_register(self, hop, address, data):
        self.flush()
        self.records.append(model.record(model.KIND_REG_WRITE, hop, address=address, data=data))
        model.access(self.target, model.KIND_REG_WRITE, hop, address, data)

    def write_threshold(self, hop, threshold_position, data):
        self.flush()
        self.records.append(model.record(model.KIND_THR_WRITE, hop, address=threshold_position, data=data))
        model.access(self.target, model.KIND_THR_WRITE, hop, threshold_position, data)

    def read(self, kind, hop, address):
        self.flush()
        status, value = model.access(self.target, kind, hop, address, 0)
        self.records.append(model.record(kind, hop, status, address, value or 0))

    def loaded_position(self, hop, row):
        entries = self.thresholds[hop]
        return entries[row][0] if entries else 0

    def set_run(self, level):
        self.flush()
        self.records.append(model.record(model.KIND_INK_RUN, data=int(level)))
        self.target.run = level

    def load_thresholds(self):
        # Inks take turns, so packets to one node are spread out.
        hops = sorted(self.thresholds)
        rows = max((len(self.thresholds[hop]) for hop in hops), default=0)
        for row in range(rows):
            for hop in hops:
                entries = self.thresholds[hop]
                if row < len(entries):
                    self.write_threshold(hop, *entries[row])

    def beat(self, codes, tags):
        if self.alone:
            x, y = self.position
            self.records.append(model.ink_beat_record(codes, tags, x, y))
            self.pending.append(model.pack_fields(self.target.screen(codes, tags, x, y), 3))
            self.position = step(x, y, self.target.lanes, *self.page)
        else:
            word = model.pack_ingress(codes, tags)
            self.records.append(model.record(model.KIND_BEAT, data=word))
            if not self.target.offer(word):
                raise RuntimeError("beat offered while RUN is 0")

    def finish(self):
        self.flush()
        return self.records + [model.record(model.KIND_END)]


def step(x, y, lanes, width, length):
    if x + lanes >= width:
        return 0, (0 if y + 1 >= length else y + 1)
    return x + lanes, y


# RANDOM CONTENT

def random_code(rng):
    roll = rng.random()
    if roll < 0.05:
        return 0
    if roll < 0.10:
        return 1023
    return rng.randrange(1024)


def random_tags(rng, lanes):
    return [rng.randrange(4) for _ in range(lanes)]


def random_word(rng):
    return rng.getrandbits(64)


def random_curve(rng):
    kind = rng.choice(("rising", "steep", "bumpy"))
    if kind == "rising":
        steps = sorted(rng.randrange(1025) for _ in range(31))
        return [0] + steps + [1024]
    if kind == "steep":
        knots = sorted(rng.randrange(2048) for _ in range(33))
        knots[32] = 2047
        return knots
    return [rng.randrange(2048) for _ in range(33)]


def write_curve(writer, hop, curve, knots):
    for index, value in enumerate(knots):
        writer.write_register(hop, model.INK_KNOT[curve] + index, value)


def write_brick(writer, hop, number, width, height, shift, base):
    address = model.INK_BRICK + 4 * number
    for field, value in enumerate((width, height, shift, base)):
        writer.write_register(hop, address + field, value)


# UNIT CASES

def case_shapes(writer):
    rng = random.Random(11)
    shapes = {
        1: [(8, 16, 4, 0), (12, 3, 8, 40), (64, 1, 8, 500)],
        2: [(16, 3, 0, 100), (64, 3, 4, 200), (8, 1, 0, 510)],
        3: [(12, 16, 0, 300), (16, 1, 8, 7), (8, 3, 4, 90)],
        4: [(64, 1, 0, 0), (8, 16, 0, 64), (12, 1, 4, 160)],
    }
    writer.write_register(0, model.TOP_LINE_WIDTH, 72)
    writer.write_register(0, model.TOP_PAGE_LENGTH, 20)
    for hop, bricks in shapes.items():
        for number, brick in enumerate(bricks):
            write_brick(writer, hop, number, *brick)
    writer.load_thresholds()
    writer.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)
    for _ in range(18 * 22):
        writer.beat([[random_code(rng) for _ in range(4)] for _ in range(4)], random_tags(rng, 4))


def case_curves(writer):
    rng = random.Random(23)
    writer.write_register(0, model.TOP_LINE_WIDTH, 32)
    writer.write_register(0, model.TOP_PAGE_LENGTH, 4)
    for hop in range(1, 5):
        for curve in range(3):
            write_curve(writer, hop, curve, random_curve(rng))
        for number in range(3):
            write_brick(writer, hop, number, 16, 2, 4 * number, 20 * number + 5 * hop)
    writer.read(model.KIND_REG_READ, 3, model.INK_KNOT[2] + 32)
    writer.read(model.KIND_REG_READ, 2, model.INK_BRICK + 4 + model.BRICK_SHIFT)
    writer.load_thresholds()
    writer.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)
    for _ in range(8 * 4 * 2):
        writer.beat([[rng.randrange(1024) for _ in range(4)] for _ in range(4)], random_tags(rng, 4))


def case_page_wrap(writer):
    rng = random.Random(37)
    writer.write_register(0, model.TOP_LINE_WIDTH, 21)
    writer.write_register(0, model.TOP_PAGE_LENGTH, 5)
    for hop in range(1, 5):
        write_curve(writer, hop, 1, random_curve(rng))
        write_brick(writer, hop, 0, 8, 3, 4, 0)
        write_brick(writer, hop, 1, 12, 1, 8, 30)
        write_brick(writer, hop, 2, 16, 2, 12, 506)
    writer.load_thresholds()
    writer.read(model.KIND_REG_READ, 0, model.TOP_LINE_WIDTH)
    writer.read(model.KIND_THR_READ, 4, writer.loaded_position(4, 0))
    writer.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)
    for _ in range(5 * 5 * 3 + 7):
        writer.beat([[random_code(rng) for _ in range(4)] for _ in range(4)], random_tags(rng, 4))
    writer.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN | model.CONTROL_SNAPSHOT)
    for address in range(model.TOP_COUNT, model.TOP_COUNT + 3 * 24):
        writer.read(model.KIND_REG_READ, 0, address)
    for _ in range(5):
        writer.beat([[random_code(rng) for _ in range(4)] for _ in range(4)], random_tags(rng, 4))


def case_mid_page(writer):
    rng = random.Random(41)
    writer.write_register(0, model.TOP_LINE_WIDTH, 24)
    writer.write_register(0, model.TOP_PAGE_LENGTH, 10)
    for hop in range(1, 5):
        write_brick(writer, hop, 0, 64, 8, 0, 0)
        write_brick(writer, hop, 1, 8, 1, 4, 400)
        write_brick(writer, hop, 2, 8, 1, 0, 410)
    writer.load_thresholds()
    writer.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)

    def beats(count):
        for _ in range(count):
            tags = [rng.choice((0, 0, 0, 1, 2, 3)) for _ in range(4)]
            writer.beat([[random_code(rng) for _ in range(4)] for _ in range(4)], tags)

    # Stop at (8, 5) and rewrite brick 0 in every ink.
    beats(6 * 5 + 2)
    writer.write_register(0, model.TOP_CONTROL, 0)
    for hop in range(1, 5):
        write_brick(writer, hop, 0, 16, 3, 4, 300)
        writer.read(model.KIND_REG_READ, hop, model.INK_BRICK + model.BRICK_WIDTH)
    writer.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)
    beats(6 * 5 - 2 + 6 * 3)

    # Writes and reads while running.
    writer.write_register(2, model.INK_KNOT[0] + 9, 5)
    writer.write_register(3, model.INK_BRICK + model.BRICK_BASE, 7)
    writer.read(model.KIND_THR_READ, 4, 1200)
    for hop in (2, 3, 4):
        writer.read(model.KIND_REG_READ, hop, model.INK_STATUS)
    writer.write_register(3, model.INK_STATUS, 1)
    writer.read(model.KIND_REG_READ, 3, model.INK_STATUS)
    writer.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN | model.CONTROL_RESTART)
    writer.read(model.KIND_REG_READ, 0, model.TOP_STATUS)
    writer.write_register(0, model.TOP_STATUS, 1)
    beats(6)

    # Stop again, rewrite brick 0 and restart, so it applies at once.
    writer.write_register(0, model.TOP_CONTROL, 0)
    for hop in range(1, 5):
        write_brick(writer, hop, 0, 12, 16, 8, 320)
        writer.write_register(hop, model.INK_STATUS, 3)
    writer.write_register(0, model.TOP_CONTROL, model.CONTROL_RESTART)
    writer.read(model.KIND_REG_READ, 0, model.TOP_STATUS)
    writer.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)
    beats(6 * 4)


UNIT_CASES = {
    "shapes": case_shapes,
    "curves": case_curves,
    "page_wrap": case_page_wrap,
    "mid_page": case_mid_page,
}


# PARTITION CASE

LANES_LINE_WIDTH = 44
LANES_PAGE_LENGTH = 7


def case_lanes(writer):
    rng = random.Random(53 + writer.target.lanes)
    lanes = writer.target.lanes
    writer.position = (0, 0)
    writer.page = (LANES_LINE_WIDTH, LANES_PAGE_LENGTH)
    write_curve(writer, 0, 1, random_curve(rng))
    write_curve(writer, 0, 2, random_curve(rng))
    write_brick(writer, 0, 0, 8, 3, 4, 0)
    write_brick(writer, 0, 1, 12, 2, 4, 20)
    write_brick(writer, 0, 2, 12, 1, 4, 509)
    writer.load_thresholds()
    writer.read(model.KIND_REG_READ, 0, model.INK_BRICK + 4 + model.BRICK_WIDTH)
    writer.set_run(True)

    line = -(-LANES_LINE_WIDTH // lanes)
    for _ in range(line * (LANES_PAGE_LENGTH + 3) + 5):
        writer.beat([random_code(rng) for _ in range(lanes)], random_tags(rng, lanes))

    # Brick 1 rewritten in mid-page takes effect at the next page.
    writer.set_run(False)
    write_brick(writer, 0, 1, 8, 2, 4, 40)
    writer.set_run(True)
    for _ in range(line * (LANES_PAGE_LENGTH + 2) + 2):
        writer.beat([random_code(rng) for _ in range(lanes)], random_tags(rng, lanes))

    writer.set_run(False)
    writer.read(model.KIND_REG_READ, 0, model.INK_STATUS)
    writer.read(model.KIND_THR_READ, 0, writer.loaded_position(0, -1))


# BUILD

def build(scenario, make_target, hops):
    probe = make_target()
    for ink in probe.inks if hasattr(probe, "inks") else [probe]:
        ink.banks = [[0] * model.WORDS for _ in range(model.BANKS)]
    scenario(Writer(probe, {hop: [] for hop in hops}))

    rng = random.Random(scenario.__name__)
    used = probe.inks if hasattr(probe, "inks") else [probe]
    thresholds = {hop: [(where, random_word(rng)) for where in sorted(ink.positions_read)] for hop, ink in zip(hops, used)}
    writer = Writer(make_target(), thresholds)
    scenario(writer)
    return writer.finish()


def save(path, records, command):
    lines = [f"// Generated by {command}; do not edit."]
    lines += [model.format_record(word) for word in records]
    path.write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the vector files for RTL comparison.")
    parser.add_argument("--lanes", type=int, choices=(2, 3, 4), help="write the partition case at this many lanes")
    parser.add_argument("--out", type=Path, help="folder for the files")
    arguments = parser.parse_args(argv)

    if arguments.lanes:
        out = arguments.out or Path.cwd()
        out.mkdir(parents=True, exist_ok=True)
        records = build(case_lanes, lambda: model.InkPartition(arguments.lanes), [0])
        command = f"python3 tests/cases/generate.py --lanes {arguments.lanes} --out {out}"
        save(out / "lanes.hex", records, command)
        print(f"{out / 'lanes.hex'}: {len(records)} records")
        return 0

    out = arguments.out or CASES_DIR
    out.mkdir(parents=True, exist_ok=True)
    for name, scenario in UNIT_CASES.items():
        records = build(scenario, model.ScreeningUnit, [1, 2, 3, 4])
        save(out / f"{name}.hex", records, "python3 tests/cases/generate.py")
        print(f"{out / (name + '.hex')}: {len(records)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
