import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import klayout.db as db

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "check_density_windows.py"
LAYERS = [(1, 0), (8, 0), (10, 0), (30, 0), (50, 0), (67, 0)]


def write_layout(path, share, thin=None, outline=True):
    """A 1600 um square of stripes covering share of each layer, and thin of the layer named."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    if outline:
        top.shapes(layout.layer(189, 0)).insert(db.Box(0, 0, 1600000, 1600000))
    for pair in LAYERS:
        fraction = thin if pair == (8, 0) and thin is not None else share
        shapes = top.shapes(layout.layer(*pair))
        for y in range(0, 1600000, 10000):
            shapes.insert(db.Box(0, y, 1600000, y + int(10000 * fraction)))
    layout.write(str(path))


def write_l_layout(path, corner_share):
    """An L whose notch covers the northeast 1000 x 700 um of a 1600 um square. Every layer covers 40%
    of the L, but corner_share of the strip under the notch that the northeast window holds."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")
    outline = db.Region(db.Box(0, 0, 1600000, 1600000)) - db.Region(db.Box(600000, 900000, 1600000, 1600000))
    top.shapes(layout.layer(189, 0)).insert(outline)
    corner = db.Region(db.Box(800000, 800000, 1600000, 900000))
    for pair in LAYERS:
        stripes = db.Region()
        thin = db.Region()
        for y in range(0, 1600000, 10000):
            stripes.insert(db.Box(0, y, 1600000, y + 4000))
            thin.insert(db.Box(0, y, 1600000, y + int(10000 * corner_share)))
        top.shapes(layout.layer(*pair)).insert(((stripes & outline) - corner) + (thin & corner))
    layout.write(str(path))


class DensityWindows(unittest.TestCase):
    def run_check(self, **kwargs):
        with tempfile.TemporaryDirectory() as folder:
            gds = Path(folder) / "level.gds"
            write_layout(gds, **kwargs)
            return subprocess.run([sys.executable, str(CHECK), str(gds), "--report", str(Path(folder) / "report.txt")],
                                  capture_output=True, text=True)

    def test_dense_enough_passes(self):
        result = self.run_check(share=0.4)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_thin_metal_fails(self):
        result = self.run_check(share=0.4, thin=0.1)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL", result.stdout)

    def run_l_check(self, corner_share):
        with tempfile.TemporaryDirectory() as folder:
            gds = Path(folder) / "level.gds"
            write_l_layout(gds, corner_share)
            return subprocess.run([sys.executable, str(CHECK), str(gds), "--report", str(Path(folder) / "report.txt")],
                                  capture_output=True, text=True)

    def test_window_mostly_in_notch_is_judged_over_its_part_inside(self):
        self.assertEqual(self.run_l_check(0.4).returncode, 0)
        result = self.run_l_check(0.1)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FAIL", result.stdout)

    def test_missing_outline_fails(self):
        result = self.run_check(share=0.4, outline=False)
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
