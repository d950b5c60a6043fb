import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "frozen_abstract.py"

LEF = """VERSION 5.8 ;
MACRO part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER Metal3 ;
        RECT 0 5 0.72 5.2 ;
    END
  END a
  OBS
    LAYER Metal3 ;
      RECT 0.3 4 10 6 ;
    LAYER Metal2 ;
      RECT 0.3 0.3 19.7 19.7 ;
  END
END part
END LIBRARY
"""


def write_gds(path, boxes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("part")
    for (layer, datatype), (x1, y1, x2, y2) in boxes:
        top.shapes(layout.layer(layer, datatype)).insert(db.DBox(x1, y1, x2, y2))
    layout.write(str(path))


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class PinEdge(unittest.TestCase):
    def check(self, boxes, *extra):
        boxes = boxes + [((10, 0), (1.0, 1.0, 1.2, 15.0))]
        with tempfile.TemporaryDirectory() as folder:
            lef = Path(folder) / "old.lef"
            lef.write_text(LEF)
            gds = Path(folder) / "new.gds"
            write_gds(gds, boxes)
            return run("check", str(lef), "--gds", str(gds), "--layers", "Metal2", "Metal3", "--strip", "2.0", *extra)

    def test_inside_passes(self):
        code, output = self.check([((30, 0), (0.5, 4.5, 3.0, 4.7))])
        self.assertEqual(code, 0, output)
        self.assertIn("PASS pin edge", output)

    def test_outside_fails(self):
        code, output = self.check([((30, 0), (0.5, 7.0, 3.0, 7.2))])
        self.assertEqual(code, 1, output)
        self.assertIn("Metal3: 1 shapes in the strip, 0.300 um2 in 1 pieces outside", output)

    def test_beyond_the_strip_is_not_judged(self):
        code, output = self.check([((30, 0), (5.0, 7.0, 6.0, 7.2))])
        self.assertEqual(code, 0, output)

    def test_pin_margin(self):
        boxes = [((30, 0), (0.0, 5.25, 0.5, 5.45))]
        self.assertEqual(self.check(boxes)[0], 1)
        self.assertEqual(self.check(boxes, "--pin-margin", "0.3")[0], 0)

    def test_missing_layer(self):
        with tempfile.TemporaryDirectory() as folder:
            lef = Path(folder) / "old.lef"
            lef.write_text(LEF)
            gds = Path(folder) / "new.gds"
            write_gds(gds, [((30, 0), (0.5, 4.5, 3.0, 4.7))])
            code, output = run("check", str(lef), "--gds", str(gds), "--layers", "Metal2", "Metal3", "--strip", "2.0")
        self.assertEqual(code, 1, output)
        self.assertIn("has no Metal2", output)

    def test_missing_gds(self):
        with tempfile.TemporaryDirectory() as folder:
            lef = Path(folder) / "old.lef"
            lef.write_text(LEF)
            code, output = run("check", str(lef), "--gds", str(Path(folder) / "none.gds"), "--layers", "Metal3",
                               "--strip", "2.0")
        self.assertEqual(code, 2, output)

    def test_lef_without_obstructions(self):
        with tempfile.TemporaryDirectory() as folder:
            lef = Path(folder) / "old.lef"
            lef.write_text(LEF.split("  OBS")[0] + "END part\n")
            gds = Path(folder) / "new.gds"
            write_gds(gds, [])
            code, output = run("check", str(lef), "--gds", str(gds), "--layers", "Metal3", "--strip", "2.0")
        self.assertEqual(code, 2, output)


class Blockages(unittest.TestCase):
    def test_strip_outside_obstructions(self):
        with tempfile.TemporaryDirectory() as folder:
            lef = Path(folder) / "old.lef"
            lef.write_text(LEF)
            output = Path(folder) / "blockages.txt"
            code, text = run("blockages", str(lef), "--layers", "Metal3", "--strip", "2.0", "--spacing", "0.2",
                             "--pin-margin", "0.0", "-o", str(output))
            self.assertEqual(code, 0, text)
            region = db.Region()
            for line in output.read_text().splitlines():
                layer, *values = line.split()
                self.assertEqual(layer, "Metal3")
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in values)
                region.insert(db.Box(x1, y1, x2, y2))
        region.merge()
        # The strip less the obstruction grown by 0.2 um and less the pin.
        expected = db.Region(db.Box(0, 0, 2000, 20000)) - db.Region(db.Box(100, 3800, 10200, 6200))
        expected -= db.Region(db.Box(0, 5000, 720, 5200))
        self.assertTrue((region ^ expected).is_empty())


if __name__ == "__main__":
    unittest.main()
