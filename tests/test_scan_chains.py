import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "scan_spare.v"


def trace(netlist, *options):
    return subprocess.run([sys.executable, str(ROOT / "tests" / "scan" / "chains.py"), str(netlist), "--top", "scan_spare",
                           *options], capture_output=True, text=True)


class SpareFlipFlop(unittest.TestCase):
    # One chain of two flip-flops and a spare flip-flop whose scan enable a tie cell holds low.
    def test_spare_left_out(self):
        result = trace(CASE)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("chain 0: 2 flip-flops", result.stdout)
        self.assertIn("scan_spare: 1 spare flip-flops with the scan enable tied low, on no chain", result.stdout)

    # An ECO that adds a flip-flop to a chain states the chain's new length.
    def test_expected_length(self):
        self.assertEqual(trace(CASE, "--expect", "2").returncode, 0)
        result = trace(CASE, "--expect", "3")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("chains: lengths 2, expected 3", result.stderr)

    # The same flip-flop on scan_en is a register that the chains miss.
    def test_unstitched_rejected(self):
        with tempfile.TemporaryDirectory() as folder:
            netlist = Path(folder) / "unstitched.v"
            netlist.write_text(CASE.read_text().replace(".SCE(low)", ".SCE(scan_en)"))
            result = trace(netlist)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("1 scan flip-flops are on no chain, such as spare_q0", result.stderr)


if __name__ == "__main__":
    unittest.main()
