import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
SUMMARY = ROOT / "flow" / "fill_cost" / "summary.py"
DEF_FILL = ROOT / "flow" / "fill_cost" / "def_fill.py"

SPEF = """*SPEF "ieee 1481-1999"
*C_UNIT 1 PF
*R_UNIT 1 OHM
*NAME_MAP
*1 a
*2 b
*D_NET *1 {a}
*CONN
*RES
1 *1:1 *1:2 10.0
*END
*D_NET *2 {b}
*CONN
*RES
1 *2:1 *2:2 10.0
*END
"""


def write_runs(folder, fill_setup=0.2, fill_hold=0.05, skip=None, bad_line=False):
    for variant, setup, hold, caps in (("nofill", 0.3, 0.06, (0.010, 0.020)), ("fill", fill_setup, fill_hold, (0.011, 0.022))):
        (folder / "L").mkdir(parents=True, exist_ok=True)
        (folder / "L" / f"{variant}.spef.nominal").write_text(SPEF.replace("{a}", str(caps[0])).replace("{b}", str(caps[1])))
        for run in ("func_slow", "func_fast"):
            if (variant, run) == skip:
                continue
            out = folder / "L" / variant / run
            out.mkdir(parents=True)
            text = f"setup_wns {setup}\nsetup_tns 0.0\nhold_wns {hold}\nhold_tns 0.0\n"
            if bad_line and variant == "fill":
                text += "setup_wns about zero\n"
            (out / "overall.txt").write_text(text)
            (out / "annotation.rpt").write_text("Found 2 unannotated drivers.\nFound 0 partially unannotated drivers.\n")


def verdict(folder, *extra):
    return subprocess.run([sys.executable, str(SUMMARY), str(folder), "--levels", "L", "--modes", "func",
                           "--corners", "slow", "fast", "--report", str(folder / "report.txt"), *extra],
                          capture_output=True, text=True)


class FillCostVerdict(unittest.TestCase):
    def test_positive_slack_passes(self):
        with tempfile.TemporaryDirectory() as name:
            write_runs(Path(name))
            result = verdict(Path(name))
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertIn("+10.0%", result.stdout)

    def test_negative_setup_with_fill_fails(self):
        with tempfile.TemporaryDirectory() as name:
            write_runs(Path(name), fill_setup=-0.01)
            result = verdict(Path(name))
            self.assertEqual(result.returncode, 1)
            self.assertIn("setup slack with fill -0.010", result.stdout)

    def test_setup_under_least_fails(self):
        with tempfile.TemporaryDirectory() as name:
            write_runs(Path(name), fill_setup=0.19)
            result = verdict(Path(name), "--least-setup", "L=0.20")
            self.assertEqual(result.returncode, 1)
            self.assertIn("setup slack with fill +0.190 ns, under +0.200 ns", result.stdout)
            self.assertEqual(verdict(Path(name), "--least-setup", "other=0.20").returncode, 0)

    def test_negative_hold_with_fill_fails(self):
        with tempfile.TemporaryDirectory() as name:
            write_runs(Path(name), fill_hold=-0.001)
            self.assertEqual(verdict(Path(name)).returncode, 1)

    def test_missing_run_fails(self):
        with tempfile.TemporaryDirectory() as name:
            write_runs(Path(name), skip=("fill", "func_fast"))
            result = verdict(Path(name))
            self.assertEqual(result.returncode, 1)
            self.assertIn("missing", result.stdout)

    def test_unreadable_line_fails(self):
        with tempfile.TemporaryDirectory() as name:
            write_runs(Path(name), bad_line=True)
            self.assertEqual(verdict(Path(name)).returncode, 1)


DEF = """VERSION 5.8 ;
DESIGN T ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 0 ) ( 100000 0 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 100000 3780 ) ;
END SPECIALNETS
END DESIGN
"""


class DefFill(unittest.TestCase):
    def gds(self, folder, datatype):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("T")
        top.shapes(layout.layer(10, datatype)).insert(db.Box(1000, 1000, 6001, 4000))
        path = folder / "t.gds"
        layout.write(str(path))
        return path

    def test_fill_joins_vss(self):
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            (folder / "in.def").write_text(DEF)
            result = subprocess.run([sys.executable, str(DEF_FILL), str(self.gds(folder, 22)), str(folder / "in.def"),
                                     str(folder / "out.def")], capture_output=True, text=True)
            self.assertEqual(result.returncode, 0, result.stderr)
            text = (folder / "out.def").read_text()
            vss = text[text.index("- VSS"):text.index("END SPECIALNETS")]
            self.assertIn("+ RECT Metal2 ( 1000 1000 ) ( 6000 4000 )", vss)
            self.assertNotIn("RECT", text[:text.index("- VSS")])

    def test_no_fill_fails(self):
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            (folder / "in.def").write_text(DEF)
            result = subprocess.run([sys.executable, str(DEF_FILL), str(self.gds(folder, 0)), str(folder / "in.def"),
                                     str(folder / "out.def")], capture_output=True, text=True)
            self.assertNotEqual(result.returncode, 0)

    def test_no_vss_fails(self):
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            (folder / "in.def").write_text(DEF.replace("- VSS", "- GND"))
            result = subprocess.run([sys.executable, str(DEF_FILL), str(self.gds(folder, 22)), str(folder / "in.def"),
                                     str(folder / "out.def")], capture_output=True, text=True)
            self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
