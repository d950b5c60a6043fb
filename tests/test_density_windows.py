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

    def test_missing_outline_fails(self):
        result = self.run_check(share=0.4, outline=False)
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
