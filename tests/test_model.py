import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import hts_model as model  # noqa: E402


def word_of(levels, spare=0):
    value = spare << 60
    for k, level in enumerate(levels):
        value |= level << (10 * k)
    return value


def size_word(size):
    # A fixed tone of 500 against this word gives the drop size asked for.
    return word_of([400] * size + [600] * (6 - size))


def word_size(threshold_position):
    return size_word(1 + (threshold_position // 4) % 6)


def fill_banks(ink, word_for_position):
    for threshold_position in range(model.POSITIONS):
        ink.write_threshold(threshold_position, word_for_position(threshold_position))


def configure(unit, hop, brick, width, height, shift, base):
    address = model.INK_BRICK + 4 * brick
    unit.write_register(hop, address + model.BRICK_WIDTH, width)
    unit.write_register(hop, address + model.BRICK_HEIGHT, height)
    unit.write_register(hop, address + model.BRICK_SHIFT, shift)
    unit.write_register(hop, address + model.BRICK_BASE, base)


# TONE CURVE

class ToneTest(unittest.TestCase):
    def test_identity_after_reset(self):
        unit = model.ScreeningUnit()
        unit.write_register(1, model.INK_KNOT[2] + 32, 1000)
        unit.write_register(4, model.INK_KNOT[0] + 7, 0)
        unit.reset()
        for ink in unit.inks:
            for tag in range(4):
                knots = ink.knots[model.curve_index(tag)]
                for code in range(1024):
                    self.assertEqual(model.tone(knots, code), code, (tag, code))

    def test_falling_segment_rounds_down(self):
        # (50 - 100) * 7 + 16 = -334, and -334 / 32 = -10.4 rounds to -11.
        knots = model.identity_knots()
        knots[3] = 100
        knots[4] = 50
        self.assertEqual(model.tone(knots, 3 * 32 + 7), 89)

    def test_rising_segment_rounds_half_up(self):
        # 33 * 16 + 16 = 544 gives 17, and 33 * 15 + 16 = 511 gives 15.
        knots = model.identity_knots()
        knots[1] = 33
        self.assertEqual(model.tone(knots, 16), 17)
        self.assertEqual(model.tone(knots, 15), 15)

    def test_clamp_above_1023(self):
        knots = model.identity_knots()
        knots[31] = 1000
        knots[32] = 2047
        self.assertEqual(model.tone(knots, 992), 1000)
        self.assertEqual(model.tone(knots, 1023), 1023)

    def test_knot_register_keeps_eleven_bits(self):
        ink = model.InkPartition()
        ink.write_register(model.INK_KNOT[1] + 32, 0xF800 | 1024)
        self.assertEqual(ink.read_register(model.INK_KNOT[1] + 32), 1024)

    def test_full_solid_after_reset(self):
        # Code 1023 against T5 = 1022 must reach size 6 on the reset curve.
        ink = model.InkPartition()
        fill_banks(ink, lambda _: word_of([1022] * 6))
        self.assertEqual(ink.screen([1023] * 4, [0, 1, 2, 3], 0, 0), [6] * 4)
        self.assertEqual(ink.screen([1022] * 4, [0, 1, 2, 3], 4, 0), [0] * 4)


# COMPARE

class CompareTest(unittest.TestCase):
    levels = [100, 200, 300, 400, 500, 600]

    def test_count_of_strictly_lower_thresholds(self):
        word = word_of(self.levels, spare=0xF)
        cases = {0: 0, 100: 0, 101: 1, 350: 3, 600: 5, 601: 6, 1023: 6}
        for tone_value, size in cases.items():
            self.assertEqual(model.drop_size(tone_value, word), size, tone_value)

    def test_unsorted_thresholds(self):
        word = word_of([900, 10, 500, 499, 1023, 0])
        self.assertEqual(model.drop_size(500, word), 3)

    def test_screen_through_curve(self):
        ink = model.InkPartition()
        ink.write_register(model.INK_KNOT[1] + 10, 250)
        fill_banks(ink, lambda _: word_of(self.levels))
        # Tag 1 code 330 sits at segment 10 fraction 10: 250 + (102 * 10 + 16) / 32 = 282.
        self.assertEqual(ink.screen([330, 330, 330, 330], [0, 1, 2, 3], 0, 0), [3, 2, 3, 3])


# BRICK ADDRESSING

class BrickTest(unittest.TestCase):
    def test_default_bricks(self):
        ink = model.InkPartition()
        self.assertEqual(ink.place(0, 0, 0), (0, 0))
        self.assertEqual(ink.place(1, 5, 0), (65, 1))
        self.assertEqual(ink.place(3, 21, 17), (128 + 4 + 1, 1))

    def test_width_8_at_x_3_with_three_lanes(self):
        # W 8, H 3, S 4, B 10. Line 0: columns 3, 4, 5 are words 10, 11, 11 in banks 3, 0, 1.
        # Line 4 (r 1, yy 1): columns 7, 0, 1 are words 13, 12, 12.
        ink = model.InkPartition(lanes=3)
        ink.write_register(model.INK_BRICK + model.BRICK_WIDTH, 8)
        ink.write_register(model.INK_BRICK + model.BRICK_HEIGHT, 3)
        ink.write_register(model.INK_BRICK + model.BRICK_SHIFT, 4)
        ink.write_register(model.INK_BRICK + model.BRICK_BASE, 10)
        fill_banks(ink, lambda where: size_word(where % 7))
        ink.screen([500] * 3, [0] * 3, 0, 0)

        ink.positions_read.clear()
        self.assertEqual(ink.screen([500] * 3, [0] * 3, 3, 0), [43 % 7, 44 % 7, 45 % 7])
        self.assertEqual(ink.positions_read, {43, 44, 45})

        ink.positions_read.clear()
        self.assertEqual(ink.screen([500] * 3, [0] * 3, 3, 4), [55 % 7, 48 % 7, 49 % 7])
        self.assertEqual(ink.positions_read, {55, 48, 49})

    def test_two_lanes_straddle_a_word(self):
        # W 12, S 4, H 1, B 0 at x 2 and x 4: lanes (2, 3) then (4, 5), line 1 shifted by 4.
        ink = model.InkPartition(lanes=2)
        ink.write_register(model.INK_BRICK + model.BRICK_WIDTH, 12)
        ink.write_register(model.INK_BRICK + model.BRICK_HEIGHT, 1)
        ink.write_register(model.INK_BRICK + model.BRICK_SHIFT, 4)
        ink.write_register(model.INK_BRICK + model.BRICK_BASE, 0)
        fill_banks(ink, lambda where: size_word(where % 7))
        ink.screen([500] * 2, [0] * 2, 0, 0)
        self.assertEqual([ink.place(0, x, 0) for x in (2, 3, 4, 5)], [(0, 2), (0, 3), (1, 0), (1, 1)])
        self.assertEqual([ink.place(0, x, 1) for x in (10, 11, 12, 13)], [(0, 2), (0, 3), (1, 0), (1, 1)])
        self.assertEqual(ink.screen([500] * 2, [0] * 2, 8, 1), [0, 1])

    def test_base_wraps_at_512_words(self):
        brick = model.Brick(width=12, height=2, shift=4, base=510)
        self.assertEqual(brick.place(11, 1), (3, 3))

    def test_brick_changed_in_mid_page(self):
        # Brick 0 is 64 x 8 at the page start. At (1004, 37) run is cleared and the
        # brick is rewritten to 16 x 3. The old brick gives yy 5 and xx 44, word 91.
        ink = model.InkPartition()
        ink.write_register(model.INK_BRICK + model.BRICK_WIDTH, 64)
        ink.write_register(model.INK_BRICK + model.BRICK_HEIGHT, 8)
        ink.write_register(model.INK_BRICK + model.BRICK_BASE, 0)
        fill_banks(ink, word_size)
        ink.screen([500] * 4, [0] * 4, 0, 0)

        ink.run = False
        ink.write_register(model.INK_BRICK + model.BRICK_WIDTH, 16)
        ink.write_register(model.INK_BRICK + model.BRICK_HEIGHT, 3)
        ink.write_register(model.INK_BRICK + model.BRICK_BASE, 200)
        self.assertEqual(ink.read_register(model.INK_BRICK + model.BRICK_WIDTH), 16)
        ink.run = True

        self.assertEqual(ink.place(0, 1004, 37), (91, 0))
        self.assertEqual(ink.screen([500] * 4, [0] * 4, 1004, 37), [1 + 91 % 6] * 4)
        self.assertEqual(ink.screen([500] * 4, [0] * 4, 0, 0), [1 + 200 % 6] * 4)
        self.assertEqual(ink.place(0, 8, 4), (206, 0))

    def test_restart_applies_a_new_brick_at_once(self):
        unit = model.ScreeningUnit()
        unit.write_register(0, model.TOP_LINE_WIDTH, 32)
        unit.write_register(0, model.TOP_PAGE_LENGTH, 8)
        for hop in range(1, 5):
            configure(unit, hop, 0, 64, 8, 0, 0)
            fill_banks(unit.inks[hop - 1], word_size)
        beat = model.pack_ingress([[500] * 4] * 4, [0] * 4)
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)
        for _ in range(8 * 2 + 3):
            unit.offer(beat)
        unit.drain()
        self.assertEqual((unit.x, unit.y), (12, 2))

        unit.write_register(0, model.TOP_CONTROL, 0)
        for hop in range(1, 5):
            configure(unit, hop, 0, 16, 3, 4, 301)
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)

        # Old brick at (12, 2): word 2 * 16 + 3 = 35.
        unit.offer(beat)
        self.assertEqual(model.unpack_egress(unit.deliver()), [[1 + 35 % 6] * 4] * 4)

        unit.write_register(0, model.TOP_CONTROL, 0)
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RESTART)
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)
        self.assertEqual(unit.status, 0)

        # New brick at (0, 0) and then (4, 0): words 301 and 302.
        unit.offer(beat)
        unit.offer(beat)
        self.assertEqual([model.unpack_egress(word)[0] for word in unit.drain()], [[1 + 301 % 6] * 4, [1 + 302 % 6] * 4])

    def test_out_of_range_brick_is_unspecified(self):
        ink = model.InkPartition()
        ink.write_register(model.INK_BRICK + model.BRICK_SHIFT, 16)
        fill_banks(ink, lambda _: 0)
        with self.assertRaises(model.UnspecifiedResult):
            ink.screen([0] * 4, [0] * 4, 0, 0)


# DEVICE COUNTERS

class CounterTest(unittest.TestCase):
    def running_unit(self, lanes, width, length):
        unit = model.ScreeningUnit(lanes)
        unit.write_register(0, model.TOP_LINE_WIDTH, width)
        unit.write_register(0, model.TOP_PAGE_LENGTH, length)
        for ink in unit.inks:
            fill_banks(ink, lambda _: word_of([1023] * 6))
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)
        return unit

    def positions(self, unit, beats):
        seen = []
        for _ in range(beats):
            seen.append((unit.x, unit.y))
            unit.offer(0)
        return seen

    def test_four_lanes_wrap_line_and_page(self):
        unit = self.running_unit(4, 12, 2)
        self.assertEqual(self.positions(unit, 7), [(0, 0), (4, 0), (8, 0), (0, 1), (4, 1), (8, 1), (0, 0)])

    def test_three_lanes_step_by_three(self):
        unit = self.running_unit(3, 12, 3)
        self.assertEqual(self.positions(unit, 5), [(0, 0), (3, 0), (6, 0), (9, 0), (0, 1)])

    def test_line_width_rounds_down(self):
        unit = model.ScreeningUnit()
        unit.write_register(0, model.TOP_LINE_WIDTH, 27)
        self.assertEqual(unit.read_register(0, model.TOP_LINE_WIDTH), (model.STATUS_SERVED, 24))

    def test_no_beat_accepted_while_stopped(self):
        unit = model.ScreeningUnit()
        self.assertFalse(unit.offer(0))
        self.assertEqual((unit.x, unit.y), (0, 0))

    def test_line_width_waits_for_an_idle_cycle_at_home(self):
        unit = self.running_unit(4, 8, 1)
        unit.write_register(0, model.TOP_LINE_WIDTH, 16)
        self.assertEqual(self.positions(unit, 4), [(0, 0), (4, 0), (0, 0), (4, 0)])
        unit.idle()
        self.assertEqual(self.positions(unit, 5), [(0, 0), (4, 0), (8, 0), (12, 0), (0, 0)])


# DROP COUNTERS

class DropCounterTest(unittest.TestCase):
    def test_snapshot_holds_delivered_beats(self):
        unit = model.ScreeningUnit()
        for ink in unit.inks:
            fill_banks(ink, lambda _: word_of([100, 200, 300, 400, 500, 600]))
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)
        codes = [[0, 150, 250, 650], [101] * 4, [601] * 4, [0] * 4]
        beat = model.pack_ingress(codes, [0] * 4)
        unit.offer(beat)
        unit.offer(beat)
        unit.deliver()
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN | model.CONTROL_SNAPSHOT)
        unit.deliver()

        def count(ink, size, part):
            address = model.TOP_COUNT + 3 * (6 * ink + size - 1) + part
            return unit.read_register(0, address)[1]

        self.assertEqual([count(0, size, 0) for size in range(1, 7)], [1, 1, 0, 0, 0, 1])
        self.assertEqual(count(1, 1, 0), 4)
        self.assertEqual(count(2, 6, 0), 4)
        self.assertEqual([count(3, size, 0) for size in range(1, 7)], [0] * 6)
        self.assertEqual(unit.counters[1][0], 8)

        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_SNAPSHOT)
        self.assertEqual(count(1, 1, 0), 8)
        self.assertFalse(unit.run)

    def test_counter_parts_and_wrap(self):
        unit = model.ScreeningUnit()
        unit.counters[3][5] = 0xAB_CDEF_0123
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_SNAPSHOT)
        base = model.TOP_COUNT + 3 * (6 * 3 + 5)
        self.assertEqual(base + 2, 0x87)
        self.assertEqual([unit.read_register(0, base + part)[1] for part in range(3)], [0x0123, 0xCDEF, 0xAB])

        unit.counters[0][0] = model.COUNT_MASK
        for ink in unit.inks:
            fill_banks(ink, lambda _: word_of([1023] * 6))
        unit.inks[0].write_threshold(0, word_of([0] + [1023] * 5))
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)
        unit.offer(model.pack_ingress([[5, 0, 0, 0], [0] * 4, [0] * 4, [0] * 4], [0] * 4))
        unit.deliver()
        self.assertEqual(unit.counters[0][0], 0)

    def test_core_reset_clears_counters_and_keeps_thresholds(self):
        unit = model.ScreeningUnit()
        unit.inks[2].write_threshold(77, 0x1234)
        unit.counters[2][2] = 9
        unit.reset()
        self.assertEqual(unit.counters[2][2], 0)
        self.assertEqual(unit.read_threshold(3, 77), (model.STATUS_SERVED, 0x1234))


# RING SEMANTICS

class RingTest(unittest.TestCase):
    def test_partition_writes_dropped_while_running(self):
        unit = model.ScreeningUnit()
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)
        self.assertFalse(unit.write_register(2, model.INK_KNOT[0] + 5, 7))
        self.assertFalse(unit.write_threshold(2, 9, 1))
        self.assertEqual(unit.read_register(2, model.INK_KNOT[0] + 5), (model.STATUS_SERVED, 160))
        self.assertEqual(unit.read_register(2, model.INK_STATUS), (model.STATUS_SERVED, 1))
        self.assertEqual(unit.read_threshold(2, 9), (model.STATUS_REFUSED, None))
        self.assertEqual(unit.read_register(2, model.INK_STATUS), (model.STATUS_SERVED, 3))
        self.assertEqual(unit.read_register(1, model.INK_STATUS), (model.STATUS_SERVED, 0))

        unit.write_register(2, model.INK_STATUS, 1)
        self.assertEqual(unit.read_register(2, model.INK_STATUS), (model.STATUS_SERVED, 2))
        unit.write_register(0, model.TOP_LINE_WIDTH, 64)
        self.assertEqual(unit.read_register(0, model.TOP_LINE_WIDTH), (model.STATUS_SERVED, 64))

    def test_restart_rule(self):
        unit = model.ScreeningUnit()
        for ink in unit.inks:
            fill_banks(ink, lambda _: 0)
        unit.write_register(0, model.TOP_LINE_WIDTH, 8)
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)
        unit.offer(0)
        self.assertEqual((unit.x, unit.y), (4, 0))

        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN | model.CONTROL_RESTART)
        self.assertEqual((unit.x, unit.status), (4, 1))
        unit.write_register(0, model.TOP_STATUS, 1)
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RESTART)
        self.assertEqual((unit.x, unit.status, unit.run), (4, 1, False))
        unit.write_register(0, model.TOP_STATUS, 1)

        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RESTART | model.CONTROL_RUN)
        self.assertEqual((unit.x, unit.status, unit.run), (4, 1, True))
        unit.write_register(0, model.TOP_CONTROL, 0)
        unit.write_register(0, model.TOP_STATUS, 1)

        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RESTART)
        self.assertEqual((unit.x, unit.y, unit.status), (0, 0, 0))
        self.assertEqual(unit.read_register(0, model.TOP_CONTROL), (model.STATUS_SERVED, 0))

    def test_header_forwarding(self):
        header = model.header_byte(model.OP_THR_WRITE, 2)
        seen = []
        for node in range(5):
            header = model.forward_header(header)
            seen.append(header)
        self.assertEqual(seen, [0x61, 0x60, 0x77, 0x77, 0x77])
        self.assertEqual(model.forward_header(0x20, busy=True), 0x2F)
        self.assertEqual(model.forward_header(0xA0), 0xA7)

        header = model.header_byte(model.OP_REG_WRITE, 6)
        for node in range(5):
            header = model.forward_header(header)
        self.assertEqual(header, 0x21)

    def test_packet_lengths(self):
        lengths = [len(model.packet(operation, 1)) for operation in range(1, 5)]
        self.assertEqual(lengths, [4, 13, 11, 20])
        self.assertEqual(model.packet(model.OP_THR_WRITE, 3, 0x5A7, 0x0102030405060708)[:5], [0x63, 0xA7, 0x05, 0x08, 0x07])

    def test_served_read_carries_its_data(self):
        received = model.packet(model.OP_THR_READ, 0, 0x123)
        answer = model.answer_read(received, model.STATUS_SERVED, 0x1122334455667788)
        self.assertEqual(answer[:12], [0x97, 0x23, 0x01] + [0] * 8 + [model.STATUS_SERVED])
        self.assertEqual(answer[12:], [0x88, 0x77, 0x66, 0x55, 0x44, 0x33, 0x22, 0x11])

    def test_late_read_passes_the_data_bytes_on(self):
        received = model.packet(model.OP_THR_READ, 0, 0x123)
        received[12:20] = [0xA0 + k for k in range(8)]
        answer = model.answer_read(received, model.STATUS_LATE, 0x1122334455667788)
        self.assertEqual(answer[model.THR_READ_STATUS], model.STATUS_LATE)
        self.assertEqual(answer[12:], [0xA0 + k for k in range(8)])

        received = model.packet(model.OP_REG_READ, 0, 0x40) + [0x5A, 0x5B]
        received[11:13] = [0x3C, 0xC3]
        answer = model.answer_read(received, model.STATUS_LATE, 0xBEEF)
        self.assertEqual(answer[0], 0x57)
        self.assertEqual(answer[10:], [model.STATUS_LATE, 0x3C, 0xC3, 0x5A, 0x5B])

    def test_refused_and_discarded_reads_pass_the_data_bytes_on(self):
        received = model.packet(model.OP_THR_READ, 0, 7)
        received[12:20] = [0x11] * 8
        for status in (model.STATUS_REFUSED, 0):
            answer = model.answer_read(received, status, 0xFFFF)
            self.assertEqual(answer[11:], [status] + [0x11] * 8)

    def test_only_whole_reads_are_answered(self):
        with self.assertRaises(ValueError):
            model.answer_read(model.packet(model.OP_REG_READ, 0, 1)[:12], model.STATUS_LATE)
        with self.assertRaises(ValueError):
            model.answer_read(model.packet(model.OP_REG_WRITE, 0, 1, 2), model.STATUS_SERVED)


if __name__ == "__main__":
    unittest.main()
