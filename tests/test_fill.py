import importlib.util
import unittest
from pathlib import Path

import klayout.db as db

FILL = Path(__file__).resolve().parent.parent / "flow" / "stages" / "fill.py"


def load_fill():
    spec = importlib.util.spec_from_file_location("fill", FILL)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def strap_and_fill(gap_um):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    block = layout.create_cell("BLOCK")
    top.shapes(layout.layer(134, 0)).insert(db.Box(0, 0, 200000, 10000))
    block.shapes(layout.layer(134, 22)).insert(db.Box(0, 0, 100000, 7500))
    top.insert(db.CellInstArray(block.cell_index(), db.Trans(db.Vector(0, 10000 + int(gap_um * 1000)))))
    return layout, top


class TopMetal2Clearance(unittest.TestCase):
    def setUp(self):
        self.fill = load_fill()

    def test_fill_clear_of_strap_passes(self):
        layout, top = strap_and_fill(3.1)
        self.assertEqual(self.fill.topmetal2_clearance(layout, top), 0)

    def test_fill_near_strap_fails(self):
        layout, top = strap_and_fill(1.0)
        self.assertGreater(self.fill.topmetal2_clearance(layout, top), 0)

    def test_fill_over_strap_fails(self):
        layout, top = strap_and_fill(-2.0)
        self.assertGreater(self.fill.topmetal2_clearance(layout, top), 0)


class TopMetal2Bands(unittest.TestCase):
    def setUp(self):
        self.fill = load_fill()
        self.fill.layout = db.Layout()
        self.fill.layout.dbu = 0.001
        self.fill.top = self.fill.layout.create_cell("TOP")
        self.fill.die = db.Region(db.Box(0, 0, 400000, 200000))

    def test_bars_stay_in_their_band(self):
        bars = self.fill.topmetal2_bands(64.89, 26.29, 54.98)
        self.assertTrue(bars)
        for bar in bars:
            height = bar.height() / 1000
            low = (bar.bottom / 1000) % 64.89
            self.assertGreaterEqual(height, 5.0)
            self.assertLessEqual(height, 10.0)
            self.assertGreaterEqual(low, 26.29 - 1e-3)
            self.assertLessEqual(low + height, 54.98 + 1e-3)

    def test_band_too_narrow_fails(self):
        with self.assertRaises(SystemExit):
            self.fill.topmetal2_bands(64.89, 26.0, 30.0)


if __name__ == "__main__":
    unittest.main()
