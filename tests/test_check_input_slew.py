import hashlib
import json
import os
import shlex
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "check_input_slew.py"
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift")
PLACEMENTS = ("u_ink_c", "u_ink_m", "u_ink_y", "u_ink_k")
SCALE = {"slow": 1.0, "typ": 0.8, "fast": 0.6}


# SYNTHETIC PIN LISTS
# Each placement has three inputs and two outputs. The worst slew is u_ink_k/in_data[3] at 0.0950 ns
# and the largest load u_ink_k/out_drop[0] at 0.018 pF, both at the slow corner.
def pin_list(corner, spef):
    scale = SCALE[corner]
    lines = ["level sultana_hts", f"corner {corner}", "stage 6_eco", f"parasitics {spef}"]
    for mode in MODES:
        lines.append(f"mode {mode}")
        for number, placement in enumerate(PLACEMENTS):
            worst = placement == "u_ink_k"
            slew = 0.0950 if worst else 0.0600 + 0.005 * number
            load = 0.018 if worst else 0.012
            lines += [
                f"input {placement} in_data[3] {slew * scale:.4f} {0.9 * slew * scale:.4f} sg13g2_buf_4 "
                f"drive_{placement}_in_data_3_0/X 18.40 switching",
                f"input {placement} in_valid {0.0500 * scale:.4f} {0.0450 * scale:.4f} sg13g2_buf_4 "
                f"drive_{placement}_in_valid_0/X 12.00 switching",
                f"input {placement} scan_en {0.0700 * scale:.4f} {0.0650 * scale:.4f} sg13g2_buf_8 "
                f"drive_{placement}_scan_en_0/X 20.20 case",
                f"output {placement} out_drop[0] {load * scale:.6f} {0.004 * scale:.6f} {(load - 0.004) * scale:.6f} 2",
                f"output {placement} out_valid {0.0:.6f} {0.0:.6f} {0.0:.6f} 0",
                f"placement {placement} inputs 3 outputs 2",
            ]
        lines.append(f"end {mode}")
    lines.append("complete")
    return "\n".join(lines) + "\n"


def run(pin_lists, parasitics, limit=0.10, load_limit=0.020, pending=None, report=None):
    command = [sys.executable, str(SCRIPT), "sultana_hts", "--limit", str(limit), "--load-limit", str(load_limit),
               "--corners", *CORNERS, "--modes", *MODES, "--placements", *PLACEMENTS,
               "--pins", *map(str, pin_lists), "--parasitics", *map(str, parasitics)]
    if pending:
        command += ["--pending", str(pending)]
    if report:
        command += ["--report", str(report)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


class InputSlewCase(unittest.TestCase):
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
            path.write_text(pin_list(corner, spef))
            self.lists[corner] = path

    def edit(self, corner, old, new, count=1):
        path = self.lists[corner]
        text = path.read_text()
        self.assertIn(old, text)
        path.write_text(text.replace(old, new, count))

    def check(self, pending=None, limit=0.10, report=None):
        return run([self.lists[corner] for corner in CORNERS], [self.spefs[corner] for corner in CORNERS],
                   limit=limit, pending=pending, report=report)

    def pending(self, text):
        path = Path(self.folder.name) / "pending"
        path.write_text(text)
        return path


class GoodSet(InputSlewCase):
    def test_passes(self):
        code, output = self.check()
        self.assertEqual(code, 0, output)
        self.assertIn("slow   func       12    0    0.095  u_ink_k/in_data[3] (sg13g2_buf_4, 18 um, rise)", output)
        self.assertIn("fast   shift      12    0    0.057", output)
        self.assertIn("PASS: partition input slew sultana_hts, 72 input and 48 output pins read, "
                      "0 inputs over 0.100 ns, 0 outputs over 0.020 pF, 0 faults", output)

    def test_tighter_limit_fails(self):
        code, output = self.check(limit=0.090)
        self.assertEqual(code, 1, output)
        self.assertIn("inputs over 0.090 ns: 1", output)

    def test_report_lists_every_pin_over(self):
        report = Path(self.folder.name) / "report.txt"
        code, output = self.check(limit=0.055, report=report)
        self.assertEqual(code, 1, output)
        self.assertIn("listed in full in the report", output)
        self.assertIn("u_ink_k/in_data[3]             slow func   0.095", report.read_text())
        self.assertIn("u_ink_k/scan_en                slow func   0.070", report.read_text())


class BadSet(InputSlewCase):
    def test_slew_over_fails(self):
        self.edit("slow", "input u_ink_k in_data[3] 0.0950", "input u_ink_k in_data[3] 0.1010")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("inputs over 0.100 ns: 1,", output)
        self.assertIn("u_ink_k/in_data[3]             slow func   0.101  0.086  sg13g2_buf_4", output)
        self.assertIn("FAIL: partition input slew sultana_hts", output)

    def test_falling_slew_over_fails(self):
        self.edit("typ", "input u_ink_m in_valid 0.0400 0.0360", "input u_ink_m in_valid 0.0400 0.1200")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("typ    func       12    1    0.120  u_ink_m/in_valid (sg13g2_buf_4, 12 um, fall)", output)

    def test_held_pin_over_fails(self):
        self.edit("fast", "input u_ink_c scan_en 0.0420 0.0390", "input u_ink_c scan_en 0.2500 0.0390")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("u_ink_c/scan_en                fast func   0.250  0.039  sg13g2_buf_8", output)

    def test_load_over_fails(self):
        self.edit("slow", "output u_ink_k out_drop[0] 0.018000", "output u_ink_k out_drop[0] 0.021000")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("outputs over 0.020 pF: 1", output)
        self.assertIn("slow   func       12    0    0.095", output)
        self.assertIn("u_ink_k/out_drop[0]            slow func    0.0210", output)

    def test_missing_corner_fails(self):
        self.lists["typ"].unlink()
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("typ: no pin list", output)
        self.assertIn("typ    func        0    0        -  not read", output)

    def test_missing_mode_fails(self):
        path = self.lists["fast"]
        text = path.read_text()
        path.write_text(text[:text.index("mode shift")] + "complete\n")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("fast: mode shift was not read", output)

    def test_truncated_list_fails(self):
        path = self.lists["slow"]
        text = path.read_text()
        path.write_text(text[:text.index("input u_ink_y in_valid")])
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("slow: the list stops before its end", output)
        self.assertIn("slow: mode shift was not read", output)

    def test_unparsed_line_fails(self):
        self.edit("slow", "placement u_ink_c inputs 3", "input u_ink_c in_x[0] n/a n/a sg13g2_buf_4 drive/X 1.0 switching\n"
                  "placement u_ink_c inputs 3")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("cannot read 'input u_ink_c in_x[0] n/a n/a", output)

    def test_no_pins_fails(self):
        for corner in CORNERS:
            lines = [line for line in self.lists[corner].read_text().splitlines()
                     if line.split()[0] not in ("input", "output")]
            self.lists[corner].write_text("\n".join(lines).replace("inputs 3 outputs 2", "inputs 0 outputs 0") + "\n")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("no partition pin was read", output)
        self.assertIn("slow func u_ink_c: 0 input and 0 output pins found", output)
        self.assertIn("0 input and 0 output pins read", output)

    def test_missing_placement_fails(self):
        path = self.lists["typ"]
        lines = [line for line in path.read_text().splitlines() if " u_ink_y " not in line]
        path.write_text("\n".join(lines) + "\n")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("typ func u_ink_y: 0 input and 0 output pins found", output)

    def test_other_placement_fails(self):
        self.edit("slow", "placement u_ink_k inputs 3 outputs 2",
                  "output u_ink_x out_drop[0] 0.001000 0.001000 0.000000 1\nplacement u_ink_k inputs 3 outputs 2")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("u_ink_x is not one of the placements", output)

    def test_pin_missing_in_one_mode_fails(self):
        self.edit("fast", "input u_ink_m in_valid", "input u_ink_m in_ready")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("fast func: 20 pins where slow func has 20 (missing u_ink_m/in_valid, added u_ink_m/in_ready)",
                      output)

    def test_count_mismatch_fails(self):
        self.edit("typ", "placement u_ink_c inputs 3 outputs 2", "placement u_ink_c inputs 4 outputs 2")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("typ func u_ink_c: 3 inputs and 2 outputs listed under a count of (4, 2)", output)

    def test_floating_input_fails(self):
        self.edit("slow", "placement u_ink_c inputs 3", "floating u_ink_c in_x[0]\nplacement u_ink_c inputs 4")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("slow func u_ink_c/in_x[0]: input has no driver", output)

    def test_unannotated_net_fails(self):
        self.edit("slow", "placement u_ink_c inputs 3",
                  "unannotated u_ink_c in_valid drive_u_ink_c_in_valid_0/X\nplacement u_ink_c inputs 3")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("net of drive_u_ink_c_in_valid_0/X has no routed parasitics", output)

    def test_input_without_slew_fails(self):
        self.edit("typ", "input u_ink_y in_valid 0.0400 0.0360", "input u_ink_y in_valid 0.0000 0.0000")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("u_ink_y/in_valid has no slew in func", output)

    def test_tied_input_without_slew_passes(self):
        self.edit("typ", "input u_ink_y scan_en 0.0560 0.0520 sg13g2_buf_8 drive_u_ink_y_scan_en_0/X 20.20 case",
                  "input u_ink_y scan_en 0.0000 0.0000 sg13g2_tielo u_tie/L_LO 20.20 tied")
        code, output = self.check()
        self.assertEqual(code, 0, output)

    def test_wrong_corner_fails(self):
        self.edit("fast", "corner fast", "corner typ")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn("corner typ, expected fast", output)

    def test_other_parasitics_fails(self):
        self.edit("slow", f"parasitics {self.spefs['slow']}", "parasitics /build/sultana_hts/6_eco_slow.spef")
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn(f"read on /build/sultana_hts/6_eco_slow.spef, expected {self.spefs['slow']}", output)

    def test_missing_parasitics_fails(self):
        self.spefs["fast"].unlink()
        code, output = self.check()
        self.assertEqual(code, 1, output)
        self.assertIn(f"fast: no parasitics at {self.spefs['fast']}", output)


class PendingList(InputSlewCase):
    def over(self):
        self.edit("slow", "input u_ink_k in_data[3] 0.0950", "input u_ink_k in_data[3] 0.1010")

    def test_listed_miss_stands(self):
        self.over()
        code, output = self.check(self.pending("sultana_hts/partition-input-slew 0.101 ns on u_ink_k\n"))
        self.assertEqual(code, 0, output)
        self.assertIn("PENDING sultana_hts/partition-input-slew (0.101 ns on u_ink_k)", output)

    def test_listed_miss_keeps_faults(self):
        self.over()
        self.lists["fast"].unlink()
        code, output = self.check(self.pending("sultana_hts/partition-input-slew 0.101 ns on u_ink_k\n"))
        self.assertEqual(code, 1, output)

    def test_listed_without_miss_fails(self):
        code, output = self.check(self.pending("sultana_hts/partition-input-slew 0.101 ns on u_ink_k\n"))
        self.assertEqual(code, 1, output)
        self.assertIn("is listed in", output)

    def test_row_without_reason_fails(self):
        self.over()
        code, output = self.check(self.pending("sultana_hts/partition-input-slew\n"))
        self.assertEqual(code, 1, output)
        self.assertIn("gives no reason", output)


# MAKE RULE
# The rule is run on a build folder of its own, with a layout that is only a DEF and a router that
# fails at once, so that no session can leave a pin list. INPUT_SLEW_TEST_MAKE may give the make
# command with its own makefile.
class SignoffParasitics(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.build = Path(self.folder.name)
        self.layout = self.build / "sultana_hts" / "6_eco.def"
        self.layout.parent.mkdir()
        self.layout.write_text("VERSION 5.8 ;\nDESIGN sultana_hts ;\nEND DESIGN\n")
        self.signoff = self.build / "signoff" / "sultana_hts"
        (self.signoff / "parasitics").mkdir(parents=True)
        self.no_pending = self.build / "pending"
        self.no_pending.write_text("")

    def report(self, digest):
        (self.signoff / "report.json").write_text(json.dumps({"inputs": {"build/sultana_hts/6_eco.def": digest}}))

    def make(self):
        environment = {name: value for name, value in os.environ.items()
                       if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL")}
        command = [*shlex.split(os.environ.get("INPUT_SLEW_TEST_MAKE", "make")), "-C", str(ROOT),
                   "partition-input-slew", f"BUILD={self.build}", "PNR=false", f"INPUT_SLEW_PENDING={self.no_pending}"]
        result = subprocess.run(command, capture_output=True, text=True, env=environment, timeout=120)
        return result.returncode, result.stdout + result.stderr

    def test_stale_signoff_run_fails(self):
        self.report(hashlib.sha256(b"an older layout").hexdigest())
        code, output = self.make()
        self.assertNotEqual(code, 0, output)
        self.assertIn("the sign-off run read build/sultana_hts/6_eco.def, not", output)
        self.assertIn("FAIL: partition input slew has no sign-off parasitics of this layout", output)
        self.assertFalse((self.build / "input_slew" / "slow.log").exists(), output)

    def test_no_signoff_run_fails(self):
        code, output = self.make()
        self.assertNotEqual(code, 0, output)
        self.assertIn("report.json: missing", output)
        self.assertFalse((self.build / "input_slew" / "slow.log").exists(), output)

    def test_missing_signoff_spef_fails(self):
        self.report(hashlib.sha256(self.layout.read_bytes()).hexdigest())
        code, output = self.make()
        self.assertNotEqual(code, 0, output)
        for corner, name in (("slow", "slow_1p08V_125C"), ("typ", "typ_1p20V_25C"), ("fast", "fast_1p32V_m40C")):
            self.assertIn(f"{corner}: no parasitics at {self.signoff}/parasitics/{name}.spef", output)
            self.assertIn(f"{corner}: no pin list", output)
        self.assertIn("FAIL: partition input slew sultana_hts", output)


if __name__ == "__main__":
    unittest.main()
