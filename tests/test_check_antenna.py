import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

CHECK = Path(__file__).resolve().parent.parent / "scripts" / "check_antenna.py"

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


if __name__ == "__main__":
    unittest.main()
