import os
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MODEL = Path(os.environ.get("ECO_MODEL", ROOT / "build" / "eco" / "src" / "model"))

if not (MODEL / "hts_model.py").is_file():
    raise SystemExit(f"no patched model at {MODEL}, run make eco-sources first")
sys.path.insert(0, str(MODEL))

import hts_model as model  # noqa: E402

HELD = 0x2
IGNORED = 0x1


def status(unit):
    served, value = unit.read_register(0, model.TOP_STATUS)
    assert served == model.STATUS_SERVED
    return value


# Bit 1 of the top's STATUS, as the change request gives it.
class EgressHeldTest(unittest.TestCase):
    def running_unit(self, beats=1):
        unit = model.ScreeningUnit()
        for hop in range(1, model.INKS + 1):
            for threshold_position in range(16):
                unit.write_threshold(hop, threshold_position, 0)
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN)
        for _ in range(beats):
            self.assertTrue(unit.offer(0))
        return unit

    def test_reset_value(self):
        self.assertEqual(status(model.ScreeningUnit()), 0)

    def test_hold_sets_and_keeps_it(self):
        unit = self.running_unit(2)
        unit.hold()
        self.assertEqual(status(unit), HELD)
        unit.drain()
        self.assertEqual(status(unit), HELD)

    def test_no_beat_no_hold(self):
        unit = self.running_unit(0)
        unit.hold()
        self.assertEqual(status(unit), 0)

    def test_clearing_writes(self):
        unit = self.running_unit()
        unit.hold()
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN | model.CONTROL_RESTART)
        self.assertEqual(status(unit), HELD | IGNORED)
        unit.write_register(0, model.TOP_STATUS, IGNORED)
        self.assertEqual(status(unit), HELD)
        unit.write_register(0, model.TOP_STATUS, 0xFFFC)
        unit.write_register(0, model.TOP_LINE_WIDTH, 0x0402)
        self.assertEqual(status(unit), HELD)
        unit.write_register(0, model.TOP_CONTROL, model.CONTROL_RUN | model.CONTROL_RESTART)
        unit.write_register(0, model.TOP_STATUS, HELD)
        self.assertEqual(status(unit), IGNORED)
        unit.hold()
        unit.write_register(0, model.TOP_STATUS, HELD | IGNORED)
        self.assertEqual(status(unit), 0)

    def test_hold_after_clear_wins(self):
        unit = self.running_unit()
        unit.hold()
        unit.write_register(0, model.TOP_STATUS, HELD)
        unit.hold()
        self.assertEqual(status(unit), HELD)

    def test_core_reset_clears_it(self):
        unit = self.running_unit()
        unit.hold()
        unit.reset()
        self.assertEqual(status(unit), 0)


if __name__ == "__main__":
    unittest.main()
