import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


class BadTopFloorplan(unittest.TestCase):
    # A rectangular die over the notch and off the frozen outline, a partition in the wrong mirror, a wide channel, a contone
    # pin on the south edge, a supply layer on a signal pin, TopMetal2 straps 4 um apart, a
    # chain that stops after one flop and no spare cells.
    def test_rejected(self):
        case = str(CASES / "floorplan_bad_top.def")
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "sultana_hts", case, case,
             "--lef", str(CASES / "floorplan_bad_top.lef")],
            capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        for check in ("outline", "area", "frozen outline", "partition orientation", "channel", "keep-outs", "pins west",
                      "topmetal2 spacing", "routing layers", "scan chain 0", "spares spine", "spares strip",
                      "spare reach", "floorplan sultana_hts"):
            self.assertTrue(any(line.startswith(f"FAIL {check}:") for line in lines), check)
        self.assertTrue(any(line.startswith("PASS partition slots:") for line in lines))



class SparesOutOfReach(unittest.TestCase):
    # A partition band with registers at both ends and the middle, and one spare cluster at its
    # west end. Without that cluster the band has no spares at all.
    def check(self, case):
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "hts_ink", str(case), str(case),
             "--lef", str(CASES / "floorplan_spares_ink.lef")],
            capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        return result.stdout.splitlines()

    def test_far_register(self):
        lines = self.check(CASES / "floorplan_spares_ink.def")
        self.assertIn("PASS spares band: 2 cells in 1 clusters, 1 of them flip-flops", lines)
        self.assertTrue(any(line.startswith("FAIL spare reach:") and "east_q" in line for line in lines), lines)

    def test_no_spares(self):
        text = (CASES / "floorplan_spares_ink.def").read_text()
        with tempfile.TemporaryDirectory() as folder:
            case = Path(folder) / "no_spares.def"
            case.write_text("\n".join(line for line in text.splitlines() if "spare_" not in line) + "\n")
            lines = self.check(case)
        self.assertIn("FAIL spares band: no spare cells", lines)
        self.assertTrue(any(line.startswith("FAIL spare reach:") for line in lines), lines)


if __name__ == "__main__":
    unittest.main()
