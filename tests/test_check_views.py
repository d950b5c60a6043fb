import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CHECK = ROOT / "scripts" / "check_views.py"
OUTLINE = ROOT / "flow" / "views" / "abstract_outline.py"
CASES = ROOT / "tests" / "cases"
NOTCH_GAP = "0.21"


def run(*args):
    return subprocess.run([sys.executable, *map(str, args)], capture_output=True, text=True, timeout=60)


class Abstract(unittest.TestCase):
    """An L-shaped block whose drop pin stops short of the notch edge, as the top's do."""

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.lef = (CASES / "views_l.lef").read_text()
        self.def_text = (CASES / "views_l.def").read_text()

    def check(self, lef=None, def_text=None, gap=NOTCH_GAP):
        (self.folder / "block.lef").write_text(self.lef if lef is None else lef)
        (self.folder / "block.def").write_text(self.def_text if def_text is None else def_text)
        return run(CHECK, "abstract", self.folder / "block.lef", self.folder / "block.def", "--edge-gap", gap)

    def assertFails(self, result, words):
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn(words, result.stdout)

    def test_matching_abstract_passes(self):
        result = self.check()
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("die of 6 corners", result.stdout)

    def test_moved_pin_fails(self):
        self.assertFails(self.check(self.lef.replace("RECT  0 69.9 0.72 70.1 ;", "RECT  0 70.38 0.72 70.58 ;")),
                         "pin in_a")

    def test_pin_on_another_layer_fails(self):
        lef = self.lef.replace("LAYER Metal3 ;\n        RECT  0 69.9", "LAYER Metal5 ;\n        RECT  0 69.9")
        self.assertFails(self.check(lef), "pin in_a")

    def test_missing_pin_fails(self):
        start = self.lef.index("  PIN clk")
        end = self.lef.index("  END clk") + len("  END clk\n")
        self.assertFails(self.check(self.lef[:start] + self.lef[end:]), "pin clk: in the DEF")

    def test_pin_off_its_edge_fails(self):
        self.assertFails(self.check(gap="0"), "pin out_b")

    def test_rectangle_outline_fails(self):
        lef = self.lef.replace("    LAYER OVERLAP ;\n     RECT  0 0 120 50 ;\n     RECT  0 50 40 100 ;\n", "")
        self.assertFails(self.check(lef), "outline")

    def test_outline_over_the_notch_fails(self):
        lef = self.lef.replace("RECT  0 50 40 100 ;", "RECT  0 50 120 100 ;")
        self.assertFails(self.check(lef), "outline: OVERLAP covers")

    def test_obstruction_in_the_notch_fails(self):
        self.assertFails(self.check(self.lef.replace("RECT  1 50 39 99 ;", "RECT  1 50 60 99 ;")),
                         "obstruction on Metal1")

    def test_supply_as_signal_fails(self):
        self.assertFails(self.check(self.lef.replace("USE GROUND ;", "USE SIGNAL ;")), "VSS")

    def test_missing_strap_fails(self):
        self.assertFails(self.check(self.lef.replace("        RECT  1 15 119 25 ;\n", "", 1)), "supply VDD")

    def test_unreadable_def_fails(self):
        result = self.check(def_text=self.def_text.replace("DIEAREA", "DIE"))
        self.assertFails(result, "no UNITS, DIEAREA or PINS")

    def test_router_abstract_fails_and_passes_once_outlined(self):
        raw = self.folder / "raw.lef"
        raw.write_text((CASES / "views_l_raw.lef").read_text())
        self.assertFails(self.check(raw.read_text()), "obstruction on LOCKED")
        outlined = self.folder / "outlined.lef"
        result = run(OUTLINE, raw, CASES / "views_l.outline", outlined)
        self.assertEqual(result.returncode, 0, result.stderr)
        result = self.check(outlined.read_text())
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_outline_refuses_a_pin_in_the_notch(self):
        raw = self.folder / "raw.lef"
        raw.write_text((CASES / "views_l_raw.lef").read_text().replace("RECT  59.9 49.07 60.1 49.79 ;",
                                                                       "RECT  59.9 50.07 60.1 50.79 ;"))
        result = run(OUTLINE, raw, CASES / "views_l.outline", self.folder / "outlined.lef")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("out_b", result.stderr)


class Timing(unittest.TestCase):
    """Figures of the layout and of the view, as the boundary timing script writes them."""

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.layout = (CASES / "views_layout.txt").read_text()
        self.model = (CASES / "views_model.txt").read_text()

    def check(self, model=None, layout=None):
        (self.folder / "layout.txt").write_text(self.layout if layout is None else layout)
        (self.folder / "model.txt").write_text(self.model if model is None else model)
        return run(CHECK, "timing", self.folder / "layout.txt", self.folder / "model.txt", "--tolerance", "0.020")

    def test_views_within_tolerance_pass(self):
        result = self.check()
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("worst +8.1 ps on in_b ring_clk setup", result.stdout)

    def test_changed_arc_fails(self):
        result = self.check(self.model.replace("out_b clk delay_max 2.9153", "out_b clk delay_max 2.9403"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("out_b clk delay_max", result.stdout)

    def test_missing_arc_fails(self):
        result = self.check(self.model.replace("in_a clk hold 0.8301\n", ""))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("in_a clk hold: in the layout", result.stdout)

    def test_arc_on_another_clock_fails(self):
        result = self.check(self.model.replace("in_b ring_clk setup", "in_b clk setup"))
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("in_b clk setup: in the view", result.stdout)

    def test_unreadable_line_fails(self):
        result = self.check(self.model + "out_b clk delay_max\n")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("unreadable line", result.stdout)

    def test_empty_table_fails(self):
        result = self.check(layout="# layout views_l slow\n")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("no boundary figures", result.stdout)


if __name__ == "__main__":
    unittest.main()
