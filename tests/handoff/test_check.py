import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "check_handoff_sdc.py"
WRITER = ROOT / "flow" / "handoff" / "standalone_sdc.py"

GROUPS = [
    ("input", "0.158300", "0.514000", "81", "in_valid in_data[*] run"),
    ("output", "0.197000", "0.843000", "13", "out_valid out_drop[*]"),
    ("output", "7.862800", "0.855100", "1", "scan_out[4]"),
]
PROJECT_SDC = """# CLOCKS
create_clock -name clk -period 7.84 [get_ports clk]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# CORE PORTS
set_input_delay {*}$core -max 5.00 [get_ports {in_valid in_data[*] run}]
set_output_delay {*}$core -min -0.10 [get_ports {out_valid out_drop[*]}]
"""
FIGURES = """# level hts_ink
# spef build/handoff/hts_ink/hts_ink_slow.spef
set_input_delay\tmax\tclk\t5.00\tu_ref/CLK\t2.105957\t2.327636\t2.327636\t0.0\t7.327636
set_output_delay\tmin\tclk\t-0.10\tu_ref/CLK\t2.105957\t2.327636\t2.105957\t0.0\t-2.205957
"""


def run(*args):
    return subprocess.run([sys.executable, *map(str, args)], capture_output=True, text=True, timeout=60)


class Comparison(unittest.TestCase):
    """The comparison of port group slacks on reports written here."""

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        self.delivered = self.folder / "handoff"
        self.kit = self.folder / "kit"
        for folder in (self.delivered, self.kit):
            folder.mkdir()
        self.sdc = self.delivered / "hts_ink.func.slow.sdc"
        self.sdc.write_text("create_clock -name clk -period 7.84 [get_ports clk]\n"
                            "set_propagated_clock [all_clocks]\n")
        self.run_folder = self.folder / "func_slow"
        self.run_folder.mkdir()

    def report(self, side, groups=GROUPS, sdc=None, extra=()):
        lines = [f"# side {side}", "# level hts_ink", "# mode func", "# corner slow",
                 f"# read {self.kit / 'cells.lib'}", f"# read {self.delivered / 'hts_ink.v'}",
                 f"# read {self.delivered / 'hts_ink_slow.spef'}",
                 f"# read {sdc or (self.sdc if side == 'handoff' else ROOT / 'constraints' / 'hts_ink.func.sdc')}"]
        lines += ["\t".join(group) for group in groups] + list(extra)
        (self.run_folder / f"{side}.txt").write_text("\n".join(lines) + "\n")

    def check(self):
        return run(CHECK, "--allow", self.delivered, "--allow", self.kit, self.run_folder)

    def assertFails(self, result, words):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(words, result.stdout)

    def test_matching_reports_pass(self):
        self.report("project")
        self.report("handoff")
        result = self.check()
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS hts_ink func slow: 3 groups", result.stdout)

    def test_difference_within_tolerance_passes(self):
        self.report("project")
        self.report("handoff", [GROUPS[0], ("output", "0.206000", "0.834000", "13", GROUPS[1][4]), GROUPS[2]])
        self.assertEqual(self.check().returncode, 0)

    def test_difference_beyond_tolerance_fails(self):
        self.report("project")
        self.report("handoff", [GROUPS[0], ("output", "0.208000", "0.843000", "13", GROUPS[1][4]), GROUPS[2]])
        self.assertFails(self.check(), "output {out_valid out_drop[*]} setup: hand-off 0.2080 ns, project 0.1970 ns, +11.0 ps")

    def test_missing_group_fails(self):
        self.report("project")
        self.report("handoff", GROUPS[:2])
        self.assertFails(self.check(), "output {scan_out[4]} is missing from the hand-off constraints")

    def test_group_without_path_fails(self):
        self.report("project")
        self.report("handoff", [GROUPS[0], ("output", "none", "0.843000", "13", GROUPS[1][4]), GROUPS[2]])
        self.assertFails(self.check(), "no timed path on the hand-off side")

    def test_unparsed_line_fails(self):
        self.report("project")
        self.report("handoff", extra=["output 0.1 0.2 scan_out[4]"])
        self.assertFails(self.check(), "unreadable line")

    def test_missing_report_fails(self):
        self.report("project")
        self.assertFails(self.check(), "handoff report")

    def test_empty_report_fails(self):
        self.report("project")
        (self.run_folder / "handoff.txt").write_text("")
        self.assertFails(self.check(), "is missing or empty")

    def test_file_outside_the_handoff_fails(self):
        self.report("project")
        self.report("handoff", sdc=ROOT / "constraints" / "hts_ink.func.sdc")
        self.assertFails(self.check(), "neither delivered nor the kit's")

    def test_helper_left_in_fails(self):
        self.sdc.write_text("source /opt/signoff/sdc.tcl\nset core [at_mean_arrival clk]\n")
        self.report("project")
        self.report("handoff")
        self.assertFails(self.check(), "does not stand alone")


class Writer(unittest.TestCase):
    """The writing of a stand-alone file from the project's constraints and their timed figures."""

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        (self.folder / "project.sdc").write_text(PROJECT_SDC)

    def write(self, figures=FIGURES):
        (self.folder / "figures.txt").write_text(figures)
        return run(WRITER, self.folder / "project.sdc", self.folder / "figures.txt", self.folder / "out.sdc",
                   "--mode", "func", "--corner", "slow", "--layout", "6_eco")

    def test_delays_count_from_the_clock_edge(self):
        result = self.write()
        self.assertEqual(result.returncode, 0, result.stderr)
        text = (self.folder / "out.sdc").read_text()
        self.assertIn("set_input_delay -clock clk -max 7.3276 [get_ports {in_valid in_data[*] run}]", text)
        self.assertIn("set_output_delay -clock clk -min -2.2060 [get_ports {out_valid out_drop[*]}]", text)
        self.assertIn("set_propagated_clock [all_clocks]", text)
        body = [line for line in text.splitlines() if not line.startswith("#")]
        self.assertFalse([line for line in body if "$" in line or "source" in line or "at_mean_arrival" in line])

    def test_delay_that_was_not_timed_fails(self):
        result = self.write(FIGURES.replace("\t5.00\t", "\t5.50\t"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("does not match the timed delay", result.stderr)

    def test_missing_figure_fails(self):
        result = self.write(FIGURES.rsplit("set_output_delay", 1)[0])
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("more port delays in the file than were timed", result.stderr)

    def test_unreadable_figure_fails(self):
        result = self.write(FIGURES.replace("7.327636", "seven"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unreadable figures line", result.stderr)


if __name__ == "__main__":
    unittest.main()
