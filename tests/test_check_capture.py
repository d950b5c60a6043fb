import importlib.util
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_capture.py"
CASES = ROOT / "tests" / "cases"
LEF = CASES / "capture.lef"


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments)], capture_output=True, text=True)
    return result.returncode, result.stdout


def load_script():
    spec = importlib.util.spec_from_file_location("check_capture", SCRIPT)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


class GoodCapture(unittest.TestCase):
    # Two banks, one in R0 and one in MX, each bit on the D pin of a register in two rows under
    # its pin, and an antenna diode on one read net.
    def test_passes(self):
        code, output = run(CASES / "capture_good.def", "--lef", LEF, "--banks", 2)
        self.assertEqual(code, 0, output)
        self.assertIn("bank u_ram_north R0: 4 of 4 bits on a flip-flop, worst 9.58 um", output)
        self.assertIn("bank u_ram_south MX: 4 of 4 bits on a flip-flop, worst 8.80 um", output)
        self.assertIn("PASS capture", output)

    def test_bank_count_is_held(self):
        code, output = run(CASES / "capture_good.def", "--lef", LEF)
        self.assertEqual(code, 1)
        self.assertIn("2 banks, expected 4", output)


class BadCapture(unittest.TestCase):
    # A register 40 um from its pin, a buffer ahead of a register, a pin with no net, a net to two
    # registers and a net to a scan input.
    def test_fails(self):
        code, output = run(CASES / "capture_bad.def", "--lef", LEF, "--banks", 2)
        self.assertEqual(code, 1, output)
        for miss in ("u_ram_north A_DOUT[1]: u_north_q\\[1\\] is 40.00 um away",
                     "u_ram_north A_DOUT[2]: net north_data\\[2\\] reaches u_north_buffer (sg13g2_buf_1)",
                     "u_ram_south A_DOUT[0]: no net on the pin",
                     "u_ram_south A_DOUT[1]: net south_data\\[1\\] reaches 2 pins",
                     "u_ram_south A_DOUT[3]: net south_data\\[3\\] reaches u_south_q\\[3\\]/SCD"):
            self.assertIn(f"MISS {miss}", output)
        self.assertIn("FAIL capture", output)
        self.assertIn("5 of 8 read bits missed", output)


class Problems(unittest.TestCase):
    def test_cut_def_fails(self):
        text = (CASES / "capture_good.def").read_text()
        with tempfile.TemporaryDirectory() as folder:
            cut = Path(folder) / "cut.def"
            cut.write_text(text[:text.index("END NETS")])
            code, output = run(cut, "--lef", LEF, "--banks", 2)
        self.assertEqual(code, 1)
        self.assertIn("no complete NETS section", output)

    def test_missing_lef_fails(self):
        code, output = run(CASES / "capture_good.def", "--lef", CASES / "no_such.lef", "--banks", 2)
        self.assertEqual(code, 1)
        self.assertIn("FAIL check_capture", output)

    def test_unknown_orientation_fails(self):
        text = (CASES / "capture_good.def").read_text().replace("( 10000 60000 ) N ;", "( 10000 60000 ) R0 ;")
        with tempfile.TemporaryDirectory() as folder:
            odd = Path(folder) / "odd.def"
            odd.write_text(text)
            code, output = run(odd, "--lef", LEF, "--banks", 2)
        self.assertEqual(code, 1)
        self.assertIn("orientation R0", output)


class Orientations(unittest.TestCase):
    # A_DOUT[0] of the 40 x 20 um test bank sits at (5, 0.13) in its own frame.
    def test_pin_positions(self):
        script = load_script()
        master = script.read_lefs([LEF])["test_ram"]
        expected = {"N": (5.0, 0.13), "S": (35.0, 19.87), "W": (19.87, 5.0), "E": (0.13, 35.0),
                    "FN": (35.0, 0.13), "FS": (5.0, 19.87), "FW": (0.13, 5.0), "FE": (19.87, 35.0)}
        for orient, (x, y) in expected.items():
            component = {"at": (100.0, 200.0), "orient": orient}
            placed = script.placed_point(component, master, *master["pins"]["A_DOUT[0]"])
            self.assertAlmostEqual(placed[0], 100.0 + x, places=6, msg=orient)
            self.assertAlmostEqual(placed[1], 200.0 + y, places=6, msg=orient)


if __name__ == "__main__":
    unittest.main()
