import pathlib
import subprocess
import sys
import tempfile
import unittest

ROOT = pathlib.Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_flow.py"

CLEAN = """cells 100
die_um 10.0 x 20.0
router_violations 0
antenna_violations 0
unconstrained_endpoints 0
unmatched_constraints 0
illegal_macros 0
unconnected_supply_pins 0
unrouted_nets 0
setup_wns_func_slow_ns 0.100
hold_wns_func_slow_ns 0.020
setup_wns_func_fast_ns 0.900
hold_wns_func_fast_ns 0.010
"""


def run(summary, pending=""):
    with tempfile.TemporaryDirectory() as folder:
        summary_path = pathlib.Path(folder) / "final.summary"
        pending_path = pathlib.Path(folder) / "pending"
        summary_path.write_text(summary)
        pending_path.write_text(pending)
        result = subprocess.run(
            [sys.executable, str(SCRIPT), "blk", str(summary_path), "--pending", str(pending_path)],
            capture_output=True, text=True)
        return result.returncode, result.stdout


class CheckFlowTest(unittest.TestCase):
    def test_clean_summary_passes(self):
        code, output = run(CLEAN)
        self.assertEqual(code, 0, output)

    def test_negative_slack_fails(self):
        code, output = run(CLEAN.replace("hold_wns_func_fast_ns 0.010", "hold_wns_func_fast_ns -0.010"))
        self.assertEqual(code, 1)
        self.assertIn("FAIL    blk/flow/hold_func_fast", output)

    def test_listed_slack_is_excused(self):
        bad = CLEAN.replace("setup_wns_func_slow_ns 0.100", "setup_wns_func_slow_ns -0.100")
        code, output = run(bad, "blk/flow/setup_func_slow  the bank read path is 100 ps short\n")
        self.assertEqual(code, 0, output)

    def test_stale_row_fails(self):
        code, output = run(CLEAN, "blk/flow/drc  three shorts at the notch\n")
        self.assertEqual(code, 1)
        self.assertIn("nothing fails under it", output)

    def test_router_violation_fails(self):
        code, _ = run(CLEAN.replace("router_violations 0", "router_violations 3"))
        self.assertEqual(code, 1)

    def test_missing_key_fails(self):
        code, output = run(CLEAN.replace("unrouted_nets 0\n", ""))
        self.assertEqual(code, 1)
        self.assertIn("no unrouted_nets", output)

    def test_unreadable_line_fails(self):
        code, _ = run(CLEAN + "setup_wns_func_slow_ns about zero\n")
        self.assertEqual(code, 1)


if __name__ == "__main__":
    unittest.main()
