import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "hold_cells.py"

PLACED = """DESIGN top ;
COMPONENTS 3 ;
    - hold12 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - _001_ sg13g2_nand2_1 + PLACED ( 10 0 ) N ;
    - hold_4_cts_7 sg13g2_buf_1 + PLACED ( 20 0 ) N ;
END COMPONENTS
END DESIGN
"""

ROUTED = """DESIGN top ;
COMPONENTS 3 ;
    - hold12 sg13g2_dlygate4sd3_1 + PLACED ( 0 0 ) N ;
    - hold_6_eco_9 sg13g2_dlygate4sd1_1 + PLACED ( 30 0 ) N ;
    - _001_ sg13g2_nand2_1 + PLACED ( 10 0 ) N ;
END COMPONENTS
END DESIGN
"""


def run(*stages):
    result = subprocess.run([sys.executable, str(SCRIPT), *stages], capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class Counts(unittest.TestCase):
    def test_added_and_removed(self):
        with tempfile.TemporaryDirectory() as folder:
            placed = Path(folder) / "placed.def"
            routed = Path(folder) / "routed.def"
            placed.write_text(PLACED)
            routed.write_text(ROUTED)
            code, output = run(f"4_cts={placed}", f"6_eco={routed}")
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"4_cts +2 +2 +0  sg13g2_buf_1 1, sg13g2_dlygate4sd3_1 1")
        self.assertRegex(output, r"6_eco +2 +1 +1  sg13g2_dlygate4sd1_1 1, sg13g2_dlygate4sd3_1 1")

    def test_cut_file(self):
        with tempfile.TemporaryDirectory() as folder:
            placed = Path(folder) / "placed.def"
            placed.write_text(PLACED.split("END COMPONENTS")[0])
            code, output = run(f"4_cts={placed}")
        self.assertEqual(code, 2, output)
        self.assertIn("no complete COMPONENTS section", output)

    def test_missing_file(self):
        code, output = run("4_cts=/nonexistent/placed.def")
        self.assertEqual(code, 2, output)


if __name__ == "__main__":
    unittest.main()
