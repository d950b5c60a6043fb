import hashlib
import json
import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_clock_slew.py"
CASES = ROOT / "tests" / "cases" / "clock_slew"
CORNERS = ("slow", "typ", "fast")


def run(pin_lists, parasitics, limit=0.150, pending=None):
    command = [sys.executable, str(SCRIPT), "hts_ink", "--limit", str(limit), "--corners", *CORNERS,
               "--modes", "func", "shift", "--clocks", "clk", "ring_clk", "--pins", *map(str, pin_lists),
               "--parasitics", *map(str, parasitics)]
    if pending:
        command += ["--pending", str(pending)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class ClockSlewCase(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.lists = {}
        self.spefs = {}
        for corner in CORNERS:
            spef = Path(self.folder.name) / "signoff" / f"{corner}.spef"
            spef.parent.mkdir(exist_ok=True)
            spef.write_text("*SPEF \"ieee 1481-1999\"\n")
            self.spefs[corner] = spef
            path = Path(self.folder.name) / f"{corner}.pins"
            text = (CASES / f"{corner}.pins").read_text()
            listed = text.split("\nparasitics ")[1].split("\n")[0]
            path.write_text(text.replace(f"parasitics {listed}", f"parasitics {spef}"))
            self.lists[corner] = path

    def edit(self, corner, old, new, count=1):
        path = self.lists[corner]
        text = path.read_text()
        self.assertIn(old, text)
        path.write_text(text.replace(old, new, count))

    def check(self, pending=None, limit=0.150):
        return run([self.lists[corner] for corner in CORNERS], [self.spefs[corner] for corner in CORNERS],
                   limit=limit, pending=pending)

    def pending(self, text):
        path = Path(self.folder.name) / "pending"
        path.write_text(text)
        return path


class GoodTree(ClockSlewCase):
    def test_passes(self):
        code, output = self.check()
        self.assertEqual(code, 0, output)
        self.assertIn("slow   func   clk          9     2    0    0.143  clkbuf_leaf_0_clk/A", output)
        self.assertIn("fast   shift  ring_clk     4     1    0    0.062", output)
        self.assertIn("PASS: clock slew hts_ink, 78 pins read, 0 over 0.150 ns, 0 faults", output)

    def test_tighter_limit_fails(self):
        code, output = self.check(limit=0.140)
        self.assertEqual(code, 1, output)
        self.assertIn("slow func clk clkbuf_leaf_0_clk/A input sg13g2_buf_4 rise 0.143 fall 0.131", output)


class BadTree(ClockSlewCase):
    def test_one_pin_over_fails(self):
        self.edit("slow", "clkbuf_leaf_0_clk/A sg13g2_buf_4 0.1430", "clkbuf_leaf_0_clk/A sg13g2_buf_4 0.1510")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("pins over 0.150 ns: 1", output)
        self.assertIn("slow func clk clkbuf_leaf_0_clk/A input sg13g2_buf_4 rise 0.151", output)
        self.assertIn("FAIL: clock slew hts_ink", output)

    def test_listed_miss_stands(self):
        self.edit("slow", "clkbuf_leaf_0_clk/A sg13g2_buf_4 0.1430", "clkbuf_leaf_0_clk/A sg13g2_buf_4 0.1510")
        code, output = self.check(self.pending("hts_ink/clock-slew 0.151 ns at the slow corner\n"))
        self.assertEqual(code, 0, output)
        self.assertIn("PENDING hts_ink/clock-slew (0.151 ns at the slow corner)", output)

    def test_listed_miss_keeps_faults(self):
        self.edit("slow", "clkbuf_leaf_0_clk/A sg13g2_buf_4 0.1430", "clkbuf_leaf_0_clk/A sg13g2_buf_4 0.1510")
        self.lists["fast"].unlink()
        code, output = self.check(self.pending("hts_ink/clock-slew 0.151 ns at the slow corner\n"))
        self.assertEqual(code, 1, output)

    def test_listed_without_miss_fails(self):
        code, output = self.check(self.pending("hts_ink/clock-slew 0.151 ns at the slow corner\n"))
        self.assertEqual(code, 1, output)
        self.assertIn("is listed in", output)

    def test_over_at_fast_corner_alone_fails(self):
        self.edit("fast", "u_banks.g_bank\\[0\\].u_bank.u_sram/A_CLK RM_IHPSG13_1P_512x64_c2_bm_bist 0.0582 0.0534",
                  "u_banks.g_bank\\[0\\].u_bank.u_sram/A_CLK RM_IHPSG13_1P_512x64_c2_bm_bist 0.0582 0.1600")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("fast func clk u_banks.g_bank\\[0\\].u_bank.u_sram/A_CLK sink", output)

    def test_missing_corner_fails(self):
        self.lists["typ"].unlink()
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("typ: no pin list", output)
        self.assertIn("typ    func   clk          0     0    0        -  not read", output)

    def test_unreadable_line_fails(self):
        self.edit("slow", "clock clk pins 9", "pin clk input clkbuf_0_clk/A sg13g2_buf_16 n/a\nclock clk pins 9")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("cannot read 'pin clk input clkbuf_0_clk/A sg13g2_buf_16 n/a'", output)

    def test_missing_mode_fails(self):
        path = self.lists["fast"]
        text = path.read_text()
        path.write_text(text[:text.index("mode shift")] + "complete\n")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("fast: mode shift was not read", output)

    def test_no_clock_pins_fails(self):
        path = self.lists["slow"]
        lines = [line for line in path.read_text().splitlines() if not line.startswith("pin ring_clk")]
        path.write_text("\n".join(lines).replace("clock ring_clk pins 4", "clock ring_clk pins 0") + "\n")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("slow func ring_clk: no clock pins found", output)

    def test_cut_short_fails(self):
        path = self.lists["slow"]
        path.write_text(path.read_text().replace("complete\n", ""))
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("slow: the list stops before its end", output)

    def test_count_mismatch_fails(self):
        self.edit("typ", "clock clk pins 9", "clock clk pins 10")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("typ func clk: 9 pins listed under a count of 10", output)

    def test_unannotated_net_fails(self):
        self.edit("slow", "clock clk pins 9", "unannotated clk clkbuf_0_clk/X\nclock clk pins 9")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("net of clkbuf_0_clk/X has no routed parasitics", output)

    def test_pin_without_slew_fails(self):
        self.edit("typ", "clkbuf_0_ring_clk/X sg13g2_buf_8 0.0765 0.0698", "clkbuf_0_ring_clk/X sg13g2_buf_8 0.0000 0.0000")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("clkbuf_0_ring_clk/X has no slew in func", output)

    def test_wrong_corner_fails(self):
        self.edit("fast", "corner fast", "corner typ")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("corner typ, expected fast", output)

    def test_other_parasitics_fails(self):
        self.edit("slow", f"parasitics {self.spefs['slow']}", "parasitics /build/hts_ink/6_eco_slow.spef")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn(f"read on /build/hts_ink/6_eco_slow.spef, expected {self.spefs['slow']}", output)

    def test_unnamed_parasitics_fails(self):
        self.edit("typ", f"parasitics {self.spefs['typ']}\n", "")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("typ: the list does not name its parasitics", output)

    def test_missing_parasitics_fails(self):
        self.spefs["fast"].unlink()
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn(f"fast: no parasitics at {self.spefs['fast']}", output)


# MAKE RULE
# The rule is run on a build folder of its own, with a layout that is only a DEF and a router that
# fails at once, so that no session can leave a pin list.
class SignoffParasitics(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.build = Path(self.folder.name)
        self.layout = self.build / "hts_ink" / "6_eco.def"
        self.layout.parent.mkdir()
        self.layout.write_text("VERSION 5.8 ;\nDESIGN hts_ink ;\nEND DESIGN\n")
        self.signoff = self.build / "signoff" / "hts_ink"
        (self.signoff / "parasitics").mkdir(parents=True)

    def report(self, digest):
        (self.signoff / "report.json").write_text(json.dumps({"inputs": {"build/hts_ink/6_eco.def": digest}}))

    def make(self):
        environment = {name: value for name, value in os.environ.items()
                       if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
        command = [os.environ.get("CLOCK_SLEW_TEST_MAKE", "make"), "-C", str(ROOT), "clock-slew-hts_ink",
                   f"BUILD={self.build}", "PNR=false"]
        result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=120)
        return result.returncode, result.stdout + result.stderr

    def test_stale_signoff_run_fails(self):
        self.report(hashlib.sha256(b"an older layout").hexdigest())
        code, output = self.make()
        self.assertNotEqual(code, 0, output)
        self.assertIn("the sign-off run read build/hts_ink/6_eco.def, not", output)
        self.assertFalse((self.build / "clock_slew" / "hts_ink" / "slow.log").exists(), output)

    def test_no_signoff_run_fails(self):
        code, output = self.make()
        self.assertNotEqual(code, 0, output)
        self.assertIn("report.json: missing", output)

    def test_missing_signoff_spef_fails(self):
        self.report(hashlib.sha256(self.layout.read_bytes()).hexdigest())
        code, output = self.make()
        self.assertNotEqual(code, 0, output)
        for corner, name in (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")):
            self.assertIn(f"{corner}: no parasitics at {self.signoff}/parasitics/{name}.spef", output)
        self.assertIn("FAIL: clock slew hts_ink", output)


if __name__ == "__main__":
    unittest.main()
