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


class WholeDie(unittest.TestCase):
    def check(self, boxes):
        with tempfile.TemporaryDirectory() as folder:
            lef = Path(folder) / "old.lef"
            lef.write_text(LEF)
            gds = Path(folder) / "new.gds"
            write_gds(gds, boxes + [((10, 0), (1.0, 1.0, 1.2, 15.0))])
            return run("check", str(lef), "--gds", str(gds), "--layers", "Metal2", "Metal3", "--strip", "die")

    def test_inside_passes(self):
        code, output = self.check([((30, 0), (0.5, 4.5, 9.0, 4.7))])
        self.assertEqual(code, 0, output)
        self.assertIn("over the whole die keeps to", output)

    def test_far_from_the_pin_edge_fails(self):
        code, output = self.check([((30, 0), (15.0, 7.0, 16.0, 7.2))])
        self.assertEqual(code, 1, output)
        self.assertIn("Metal3: 1 shapes in the strip, 0.200 um2 in 1 pieces outside", output)


class Placement(unittest.TestCase):
    def test_cells_kept_from_under_the_blockages(self):
        with tempfile.TemporaryDirectory() as folder:
            lef = Path(folder) / "old.lef"
            lef.write_text(LEF)
            output = Path(folder) / "placement.txt"
            code, text = run("placement", str(lef), "--layers", "Metal3", "--strip", "die", "--core", "2", "2", "18", "18",
                             "--margin", "0.5", "--spacing", "0.2", "--pin-margin", "0.0", "-o", str(output))
            self.assertEqual(code, 0, text)
            region = db.Region()
            for line in output.read_text().splitlines():
                x1, y1, x2, y2 = (round(float(value) * 1000) for value in line.split())
                region.insert(db.Box(x1, y1, x2, y2))
            region.merge()
        # Metal3 is free everywhere in the core but the obstruction grown by 0.2 um (y 3.8 to 6.2 up to
        # x 10.2). The free pieces' boxes, grown by 0.5 um and clipped to the core, cover the core.
        self.assertTrue((region ^ db.Region(db.Box(2000, 2000, 18000, 18000))).is_empty())

    def test_a_gap_in_the_obstructions(self):
        lef_text = LEF.replace("RECT 0.3 0.3 19.7 19.7 ;", "RECT 0.3 0.3 19.7 9 ;\n      RECT 0.3 11 19.7 19.7 ;")
        with tempfile.TemporaryDirectory() as folder:
            lef = Path(folder) / "old.lef"
            lef.write_text(lef_text)
            output = Path(folder) / "placement.txt"
            code, text = run("placement", str(lef), "--layers", "Metal2", "--strip", "die", "--core", "2", "2", "18", "18",
                             "--margin", "0.5", "--spacing", "0.2", "--pin-margin", "0.0", "-o", str(output))
            self.assertEqual(code, 0, text)
            self.assertEqual(output.read_text().split(), ["2.000", "8.700", "18.000", "11.300"])

    def test_a_covered_core_has_none(self):
        with tempfile.TemporaryDirectory() as folder:
            lef = Path(folder) / "old.lef"
            lef.write_text(LEF)
            output = Path(folder) / "placement.txt"
            code, text = run("placement", str(lef), "--layers", "Metal2", "--strip", "die", "--core", "2", "2", "18", "18",
                             "--margin", "0.5", "--spacing", "0.2", "--pin-margin", "0.0", "-o", str(output))
            self.assertEqual(code, 0, text)
            self.assertEqual(output.read_text(), "")


class Obstructions(unittest.TestCase):
    def test_earlier_obstructions_replace_the_new(self):
        new_lef = LEF.replace("RECT 0.3 4 10 6 ;", "RECT 0.3 4 8 6 ;\n      RECT 12 12 13 13 ;")
        with tempfile.TemporaryDirectory() as folder:
            old = Path(folder) / "old.lef"
            old.write_text(LEF)
            new = Path(folder) / "new.lef"
            new.write_text(new_lef)
            output = Path(folder) / "out.lef"
            code, text = run("obstructions", str(old), str(new), "-o", str(output))
            self.assertEqual(code, 0, text)
            self.assertEqual(output.read_text(), LEF)

    def test_sizes_must_agree(self):
        with tempfile.TemporaryDirectory() as folder:
            old = Path(folder) / "old.lef"
            old.write_text(LEF)
            new = Path(folder) / "new.lef"
            new.write_text(LEF.replace("SIZE 20 BY 20", "SIZE 20 BY 21"))
            code, text = run("obstructions", str(old), str(new), "-o", str(Path(folder) / "out.lef"))
            self.assertEqual(code, 2, text)
            self.assertIn("differ in size", text)


DEF = """VERSION 5.8 ;
DESIGN part ;
UNITS DISTANCE MICRONS 2000 ;
NETS 2 ;
    - far ( u1 A ) ( u2 Y )
      + ROUTED Metal3 ( 20000 30000 ) ( 30000 * ) Via3_XY
      NEW Metal4 ( 30000 30000 ) ( * 36000 ) ;
    - near ( u3 A ) ( u4 Y )
      + ROUTED Metal3 ( 16000 20000 ) ( * 8000 ) Via3_XY ;
END NETS
END DESIGN
"""


class Steps(unittest.TestCase):
    def test_nets_with_a_via_at_a_step(self):
        # The Metal3 obstruction steps by 5 nm at y = 4 um, between x = 8 and 8.005 um.
        lef_text = LEF.replace("RECT 0.3 4 10 6 ;", "RECT 0.3 2 8 4 ;\n      RECT 0.3 4 8.005 6 ;")
        with tempfile.TemporaryDirectory() as folder:
            lef = Path(folder) / "old.lef"
            lef.write_text(lef_text)
            routed = Path(folder) / "routed.def"
            routed.write_text(DEF)
            cuts = Path(folder) / "cuts.txt"
            nets = Path(folder) / "nets.txt"
            code, text = run("steps", str(lef), "--layers", "Metal3", "--strip", "die", "--reach", "0.4",
                             "--routed", str(routed), "-o", str(cuts), "--nets", str(nets))
            self.assertEqual(code, 0, text)
            self.assertEqual(nets.read_text(), "near\n")
            layers = {line.split()[0] for line in cuts.read_text().splitlines()}
            self.assertEqual(layers, {"Via2", "Via3"})
            self.assertIn("2 of 2 vias".replace("2 of 2", "1 nets with a via inside them, of 2"), text)

    def test_a_def_without_vias_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            lef = Path(folder) / "old.lef"
            lef.write_text(LEF)
            routed = Path(folder) / "routed.def"
            routed.write_text(DEF.replace(" Via3_XY", ""))
            code, text = run("steps", str(lef), "--layers", "Metal3", "--strip", "die", "--reach", "0.4",
                             "--routed", str(routed), "-o", str(Path(folder) / "c.txt"), "--nets", str(Path(folder) / "n.txt"))
            self.assertEqual(code, 2, text)
            self.assertIn("no routed via", text)


if __name__ == "__main__":
    unittest.main()
