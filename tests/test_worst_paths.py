import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "worst_paths.py"

OLD = "\n".join([
    "sdc\tcreate_clock\t-name\tclk",
    "slack\tmax\tclk\t0\t0.150\tcontone_q[30]$_DFF_P_/D\tin_data[31]",
    "slack\tmax\tclk\t0\t0.113\tcontone_q[30]$_DFF_P_/D\tin_data[30]",
    "slack\tmax\tclk\t0\t0.204\tresp_q[7]$_DFF_P_/D\taddr_q[5]$_DFF_P_/Q",
    "slack\tmax\tclk\t0\t0.405\tout_drop[2]\tout_drop[2]$_DFF_P_/Q",
    "slack\tmin\tclk\t0\t0.083\tcontone_q[30]$_DFF_P_/D\tin_data[30]",
]) + "\n"
NEW = "\n".join([
    "slack\tmax\tclk\t0\t1.105\tcontone_q[30]$_DFF_P_/D\tin_data[30]",
    "slack\tmax\tclk\t0\t0.612\tresp_q[7]$_DFF_P_/D\taddr_q[5]$_DFF_P_/Q",
    "slack\tmax\tclk\t0\t0.419\tout_drop[2]\tout_drop[2]$_DFF_P_/Q",
]) + "\n"


def run(old, new, *extra):
    with tempfile.TemporaryDirectory() as folder:
        paths = []
        for name, text in (("old.tsv", old), ("new.tsv", new)):
            path = Path(folder) / name
            path.write_text(text)
            paths.append(str(path))
        result = subprocess.run([sys.executable, str(SCRIPT), *paths, "--count", "3", *extra],
                                capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class Table(unittest.TestCase):
    def test_side_by_side(self):
        code, output = run(OLD, NEW, "--names", "1.1", "1.3")
        self.assertEqual(code, 0, output)
        lines = output.splitlines()
        self.assertRegex(lines[1], r"^ +1 contone_q\[30\]/D \(in_data\[30\]\) +\+0\.113 \| +1 out_drop\[2\] .* \+0\.419 +\+0\.405$")
        self.assertIn("contone_q[30]/D +1.105 (rank 3)", output)

    def test_too_few_endpoints(self):
        code, output = run(OLD, NEW, "--count", "4")
        self.assertEqual(code, 2, output)
        self.assertIn("fewer than 4 endpoints", output)

    def test_no_slack_lines(self):
        code, output = run(OLD, "sdc\tcreate_clock\n")
        self.assertEqual(code, 2, output)
        self.assertIn("no max slack lines", output)

    def test_short_line(self):
        code, output = run(OLD, "slack\tmax\tclk\t0\t0.419\n")
        self.assertEqual(code, 2, output)


if __name__ == "__main__":
    unittest.main()
