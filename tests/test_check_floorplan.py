import subprocess
import sys
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"


class BadTopFloorplan(unittest.TestCase):
    # A rectangular die over the notch and off the frozen outline, a partition in the wrong mirror, a wide channel, a contone
    # pin on the south edge, a supply layer on a signal pin, TopMetal2 straps 4 um apart and a
    # chain that stops after one flop.
    def test_rejected(self):
        case = str(CASES / "floorplan_bad_top.def")
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "sultana_hts", case, case,
             "--lef", str(CASES / "floorplan_bad_top.lef")],
            capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        lines = result.stdout.splitlines()
        for check in ("outline", "area", "frozen outline", "partition orientation", "channel", "keep-outs", "pins west",
                      "topmetal2 spacing", "routing layers", "scan chain 0", "floorplan sultana_hts"):
            self.assertTrue(any(line.startswith(f"FAIL {check}:") for line in lines), check)
        self.assertTrue(any(line.startswith("PASS partition slots:") for line in lines))


if __name__ == "__main__":
    unittest.main()
