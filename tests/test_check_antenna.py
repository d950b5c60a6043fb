import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_antenna.py"

DECK = """# a deck
def get_drc_values(logger)
  script_dir = File.expand_path(File.dirname(__FILE__))
end
  antenna_ratios[ratio_name] = evaluate_nets(
    gate,
    { var => eval(layer.to_s) },
    "put('#{ratio_name}', area(#{var}) / area)"
  )
diode_presence = evaluate_nets(gate, { 'd' => diode }, "put('has_diode', area(d) > 0.16 ? 1 : 0)")
"""

STRICT = """# a deck
def get_drc_values(logger)
script_dir = '/kit/rule_decks'
end
  antenna_ratios[ratio_name] = evaluate_nets(
    gate,
    { "d" => diode, var => eval(layer.to_s) },
    "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"
  )
diode_presence = evaluate_nets(gate, { 'd' => diode }, "put('has_diode', 0)")
"""


def lyrdb(markers, rules=("Ant.a", "Ant.b_TopMetal2", "Ant.f_TopVia2", "Ant.i")):
    categories = "".join(f"<category><name>{name}</name><description>x</description><categories/></category>"
                         for name in rules)
    items = "".join(f"<item><category>'{name}'</category><cell>sultana_hts</cell><values><value>box: (0,0;1,1)</value>"
                    f"</values></item>" for name in markers)
    return (f"<?xml version='1.0' encoding='utf-8'?><report-database><categories>{categories}</categories>"
            f"<cells/><items>{items}</items></report-database>")


class Deck(unittest.TestCase):
    def run_deck(self, copy):
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            (folder / "antenna.drc").write_text(DECK)
            (folder / "strict.drc").write_text(copy)
            return subprocess.run([sys.executable, str(CHECK), "deck", str(folder / "antenna.drc"), str(folder / "strict.drc")],
                                  capture_output=True, text=True)

    def test_intended_copy_passes(self):
        result = self.run_deck(STRICT)
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_untouched_copy_fails(self):
        self.assertEqual(self.run_deck(DECK).returncode, 1)

    def test_diode_flag_left_fails(self):
        copy = STRICT.replace("\"put('has_diode', 0)\"", "\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"")
        self.assertEqual(self.run_deck(copy).returncode, 1)

    def test_extra_change_fails(self):
        self.assertEqual(self.run_deck(STRICT.replace("# a deck", "# another deck")).returncode, 1)


class Report(unittest.TestCase):
    def run_report(self, text, pending=None):
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            (folder / "antenna.lyrdb").write_text(text)
            command = [sys.executable, str(CHECK), "report", str(folder / "antenna.lyrdb")]
            if pending is not None:
                (folder / "pending").write_text(pending)
                command += ["--pending", str(folder / "pending")]
            return subprocess.run(command, capture_output=True, text=True)

    def test_no_marker_passes(self):
        result = self.run_report(lyrdb([]))
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_marker_fails(self):
        result = self.run_report(lyrdb(["Ant.b_Metal2", "Ant.b_Metal2"]))
        self.assertEqual(result.returncode, 1)
        self.assertIn("Ant.b_Metal2", result.stdout)

    def test_listed_marker_stands_open(self):
        result = self.run_report(lyrdb(["Ant.b_Metal2"]), "sultana_hts/antenna-strict a reason\n")
        self.assertEqual(result.returncode, 0)
        self.assertIn("PENDING", result.stdout)

    def test_stale_pending_row_fails(self):
        self.assertEqual(self.run_report(lyrdb([]), "sultana_hts/antenna-strict a reason\n").returncode, 1)

    def test_unfinished_report_fails(self):
        self.assertEqual(self.run_report(lyrdb([], rules=("Ant.a",))).returncode, 1)

    def test_unreadable_report_fails(self):
        self.assertEqual(self.run_report("<report-database><items>").returncode, 1)


def gate_under_plate(path, joined_on):
    """A 0.25 um2 gate under a 250 um2 Metal2 plate, a ratio of 1000, and a 4 um2 diode that Metal2 or
    only Metal3 joins to the plate."""
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("TOP")

    def box(layer, x1, y1, x2, y2):
        top.shapes(layout.layer(*layer)).insert(db.DBox(x1, y1, x2, y2))

    activ, poly, cont, metal1, via1, metal2, via2, metal3 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
    box(activ, 0, 0, 2.0, 0.5)
    box(poly, 0.75, -0.3, 1.25, 1.5)
    box(cont, 0.9, 1.0, 1.06, 1.16)
    box(metal1, 0.8, 0.9, 1.2, 1.3)
    box(via1, 0.9, 1.0, 1.09, 1.19)
    box(metal2, 0.0, 0.8, 250.0, 1.8)
    box(activ, 300, 0, 302, 2)
    box(cont, 300.9, 0.9, 301.06, 1.06)
    box(metal1, 300.6, 0.6, 301.4, 1.4)
    box(via1, 300.9, 0.9, 301.09, 1.09)
    if joined_on == "Metal2":
        box(metal2, 240.0, 0.6, 301.4, 1.8)
    else:
        box(metal2, 300.6, 0.6, 301.4, 1.4)
        box(via2, 300.9, 0.9, 301.09, 1.09)
        box(via2, 249.0, 1.0, 249.19, 1.19)
        box(metal3, 248.8, 0.8, 301.4, 1.4)
    layout.write(str(path))


class StrictDeck(unittest.TestCase):
    """The deck copy that make writes, run on two small layouts: it must mark a gate whose diode only a
    higher metal joins, and pass the same gate once its own metal joins the diode."""

    @classmethod
    def setUpClass(cls):
        if shutil.which("klayout") is None:
            raise AssertionError("klayout is not installed")
        cls.folder = tempfile.TemporaryDirectory()
        result = subprocess.run(["make", "-s", "-C", str(ROOT), "antenna-strict-deck", f"ANTENNA_DIR={cls.folder.name}"],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise AssertionError(result.stdout + result.stderr)

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def run_deck(self, joined_on):
        folder = Path(self.folder.name)
        gds = folder / f"{joined_on}.gds"
        gate_under_plate(gds, joined_on)
        report = folder / f"{joined_on}.lyrdb"
        run = subprocess.run(["klayout", "-b", "-r", str(folder / "strict.drc"), "-rd", f"input={gds}", "-rd", "topcell=TOP",
                              "-rd", f"report={report}", "-rd", f"log={folder / (joined_on + '.log')}"],
                             capture_output=True, text=True)
        self.assertEqual(run.returncode, 0, run.stdout[-2000:] + run.stderr[-2000:])
        return subprocess.run([sys.executable, str(CHECK), "report", str(report)], capture_output=True, text=True)

    def test_diode_joined_only_above_fails(self):
        result = self.run_deck("Metal3")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("Ant.b_Metal2", result.stdout)

    def test_diode_joined_on_the_plate_passes(self):
        result = self.run_deck("Metal2")
        self.assertEqual(result.returncode, 0, result.stdout)


if __name__ == "__main__":
    unittest.main()
