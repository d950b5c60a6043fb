import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "routing_map.py"
CASES = ROOT / "tests" / "cases"


def run(case, folder, *extra):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "partition", str(CASES / case), "--lef", str(CASES / "routing_map.lef"),
         "--gcell", "7.2", "--report", str(Path(folder) / "report.txt"), *extra],
        capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class GoodMap(unittest.TestCase):
    # One signal net with a Metal3 wire across a gcell of 17 tracks and a Metal2 wire over two, a clock
    # on a rule that takes two tracks, a VDD stripe that closes four Metal2 tracks, a Metal3 blockage
    # and a block in the corner.
    def test_usage(self):
        with tempfile.TemporaryDirectory() as folder:
            picture = Path(folder) / "map.png"
            code, output = run("routing_map_good.def", folder, "--picture", str(picture))
            self.assertEqual(code, 0, output)
            self.assertTrue(picture.stat().st_size > 0)
        self.assertIn("routed nets: 1 signal, 1 clock", output)
        self.assertRegex(output, r"1  \(7\.2, 0\.0\) \(14\.4, 7\.2\) +Metal3 +11\.8% +17\.0 +2\.0 +15\.0")
        self.assertRegex(output, r"2  \(0\.0, 0\.0\) \(7\.2, 7\.2\) +Metal3 +5\.9% +17\.0 +1\.0 +16\.0")
        self.assertRegex(output, r"\(14\.4, 7\.2\) \(21\.6, 14\.4\) +Metal2 +0\.0% +10\.0")
        self.assertRegex(output, r"Metal3 +H +0\.42 +0\.42 +14 +0\.0% +14 ")


class BadMaps(unittest.TestCase):
    def test_unrouted(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = run("routing_map_unrouted.def", folder)
        self.assertEqual(code, 1, output)
        self.assertIn("no routed signal or clock nets", output)

    def test_unparsed_line(self):
        # A point whose closing parenthesis is missing.
        with tempfile.TemporaryDirectory() as folder:
            code, output = run("routing_map_bad_line.def", folder)
        self.assertEqual(code, 1, output)
        self.assertIn("routing_map_bad_line.def:46: cannot parse", output)


if __name__ == "__main__":
    unittest.main()
