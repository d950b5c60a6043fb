import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "flow" / "flat" / "flat_timing.tcl"
SUMMARY = ROOT / "flow" / "flat" / "summary.py"
INSTANCES = ["u_ink_c", "u_ink_m", "u_ink_y", "u_ink_k"]
FILES = {
    "FLAT_LEFS": "tech.lef cells.lef",
    "FLAT_LIBS": "cells.lib",
    "FLAT_TOP_NETLIST": "top.v",
    "FLAT_PARTITION_NETLIST": "partition.v",
    "FLAT_TOP_SPEF": "top.spef",
    "FLAT_PARTITION_SPEF": "partition.spef",
    "FLAT_SDC": "top.sdc",
}

ENDS = """max_delay/setup group clk

                                     Required   Actual
Endpoint                                Delay    Delay    Slack
---------------------------------------------------------------
{lines}
"""
FAILING = (-0.100, -0.050, 1.760)
MEETING = (0.100, 0.150, 1.760)
GROUPS = ("core_in", "core_out", "scan_in", "scan_out", "ring_in", "ring_out")
RESETS = {"rst_n": "u_core_reset", "ring_rst_n": "u_ring_reset"}
PATH = """Startpoint: u_beat.beat_data[3]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: {instance}/contone_q[3]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max

     Cap     Slew    Delay     Time   Description
---------------------------------------------------------------------------
                              7.000   data required time
                             -4.000   data arrival time
---------------------------------------------------------------------------
                              {slack:.3f}   slack ({verdict})

"""
RELEASE = """max_delay/setup group asynchronous

                                     Required   Actual
Endpoint                                Delay    Delay    Slack
---------------------------------------------------------------
{lines}
"""


def release_pins(instance, synchronizer):
    return [f"{instance}/{synchronizer}.stage1_q$_DFF_PN0_/RESET_B",
            f"{instance}/{synchronizer}.stage2_q$_DFF_PN0_/RESET_B"]


def write_release(folder, instance, port, pins, timed, slack=3.500):
    """A placement's release reports for one reset port: every pin reached, those in timed with a path."""
    (folder / f"{instance}.{port}.reached.txt").write_text("".join(pin + "\n" for pin in pins))
    lines = [f"{pin} (sg13g2_sdfrbpq_1)    7.618    {7.618 - slack:.3f}    {slack:.3f} "
             f"({'MET' if slack >= 0 else 'VIOLATED'})" for pin in timed]
    (folder / f"{instance}.{port}.release.rpt").write_text(
        RELEASE.format(lines="\n".join(lines)) if lines else "No paths found.\n")
    (folder / f"{instance}.{port}.release.paths.rpt").write_text(
        PATH.format(instance=instance, slack=slack, verdict="MET" if slack >= 0 else "VIOLATED")
        if lines else "No paths found.\n")


def write_reports(folder, slacks=FAILING):
    """One run's reports as the timing script leaves them, with the given endpoint slacks."""
    spef = folder / "partition.spef"
    spef.write_text('*SPEF "ieee 1481-1999"\n*C_UNIT 0.88 PF\n// min RC, extracted from test.odb\n')
    (folder / "inputs.txt").write_text(
        f"top_netlist {folder}/top.v\npartition_netlist {folder}/partition.v\n"
        f"top_spef {spef}\npartition_spef {spef}\nsdc {folder}/top.sdc\n")
    worst = min(slacks)
    total = sum(min(0, slack) for slack in slacks)
    (folder / "overall.txt").write_text(f"setup_wns {worst}\nsetup_tns {total}\nhold_wns {worst}\nhold_tns {total}\n")
    (folder / "annotation.rpt").write_text(
        "Found 0 unannotated drivers.\nFound 0 partially unannotated drivers.\n")
    (folder / "reference.txt").write_text(
        "clk mean 1.555 registers 3501 reference u_egress.data_q[16]$_DFF_P_/CLK\n"
        "ring_clk mean 0.992 registers 54 reference u_ring_node.hold_op_q[0]$_DFFE_PP_/CLK\n")
    ports = []
    for instance in INSTANCES + ["top"]:
        lines = [f"{instance}/contone_q[{index}]$_DFF_P_/D (sg13g2_sdfrbpq_1)    10.020    10.120    "
                 f"{slack:.3f} ({'MET' if slack >= 0 else 'VIOLATED'})" for index, slack in enumerate(slacks)]
        report = ENDS.format(lines="\n".join(lines))
        for check in ("setup", "hold"):
            if instance == "top":
                (folder / f"top.own.{check}.rpt").write_text(report)
                continue
            for paths in ("in", "out", "inside"):
                (folder / f"{instance}.{paths}.{check}.rpt").write_text(report)
        if instance != "top":
            for group in GROUPS:
                for check in ("setup", "hold"):
                    (folder / f"{instance}.{group}.{check}.rpt").write_text(
                        "".join(PATH.format(instance=instance, slack=slack, verdict="MET" if slack >= 0 else "VIOLATED")
                                for slack in slacks))
            for port, synchronizer in RESETS.items():
                pins = release_pins(instance, synchronizer)
                write_release(folder, instance, port, pins, pins)
            ports += [f"{instance} clk mean 1.200", f"{instance} ring_clk mean 0.800"]
            ports += [f"{instance} {group} max 2.100 min 0.300"
                      for group in ("core_in", "core_out", "scan_in", "scan_out", "ring_in")]
            ports.append(f"{instance} ring_out max none min 0.700")
    (folder / "ports.txt").write_text("\n".join(ports) + "\n")


def tabulate(folder, mode="func", corner="fast"):
    resets = [word for port, synchronizer in RESETS.items() for word in ("--reset", f"{port}={synchronizer}")]
    return subprocess.run([sys.executable, str(SUMMARY), "run", str(folder), "--mode", mode,
                           "--corner", corner, "--instances", *INSTANCES, *resets],
                          capture_output=True, text=True, timeout=60)


class MissingInput(unittest.TestCase):
    """The script stops before it reads anything when one of its files is missing."""

    def setUp(self):
        self.runner = os.environ.get("FLAT_RUNNER", "").split()
        if not self.runner:
            self.fail("FLAT_RUNNER names no runner: run this test through make flat-timing-test")
        self.folder = Path(tempfile.mkdtemp(prefix="flat_inputs_"))
        for names in FILES.values():
            for name in names.split():
                (self.folder / name).write_text("")

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def run_script(self, **changes):
        env = dict(os.environ, THREADS="1", FLAT_TOP="sultana_hts", FLAT_INSTANCES=" ".join(INSTANCES),
                   FLAT_OUT=str(self.folder / "out"))
        for variable, names in FILES.items():
            env[variable] = " ".join(str(self.folder / name) for name in names.split())
        env.update(changes)
        return subprocess.run(self.runner + [str(SCRIPT)], env=env, cwd=self.folder,
                              capture_output=True, text=True, timeout=600)

    def test_missing_spef(self):
        missing = self.folder / "absent.spef"
        result = self.run_script(FLAT_PARTITION_SPEF=str(missing))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn(f"FLAT_PARTITION_SPEF names {missing}, which cannot be read", result.stdout + result.stderr)
        self.assertFalse((self.folder / "out" / "inputs.txt").exists())

    def test_spef_unset(self):
        result = self.run_script(FLAT_TOP_SPEF="")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("FLAT_TOP_SPEF names no file", result.stdout + result.stderr)

    def test_folder_for_spef(self):
        result = self.run_script(FLAT_TOP_SPEF=str(self.folder))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("which cannot be read", result.stdout + result.stderr)

    # With every file present the check passes and the inputs are recorded. The empty LEF then
    # stops the run.
    def test_all_present(self):
        result = self.run_script()
        self.assertNotEqual(result.returncode, 0)
        self.assertNotIn("cannot be read", result.stdout + result.stderr)
        self.assertTrue((self.folder / "out" / "inputs.txt").is_file())


class Tables(unittest.TestCase):
    """The tables stop on a report that is missing or has a line they cannot read."""

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="flat_run_"))
        write_reports(self.folder)

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def tabulate(self):
        return tabulate(self.folder)

    def test_complete_run(self):
        result = self.tabulate()
        self.assertEqual(result.returncode, 0, result.stderr)
        row = next(line for line in result.stdout.splitlines() if line.startswith("u_ink_y   in "))
        self.assertEqual(row.split()[2:6], ["-0.100", "-0.150", "3", "2"])
        self.assertIn("extracted from test.odb", result.stdout)
        self.assertIn("Top ports on clk count from u_egress.data_q[16]$_DFF_P_/CLK", result.stdout)
        row = next(line for line in result.stdout.splitlines() if line.startswith("top       own "))
        self.assertEqual(row.split()[2:6], ["-0.100", "-0.150", "3", "2"])

    def test_unread_line(self):
        report = self.folder / "u_ink_m.out.hold.rpt"
        report.write_text(report.read_text().replace("(MET)", "(MET) checked twice"))
        result = self.tabulate()
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_ink_m.out.hold.rpt:8: cannot read", result.stderr)

    def test_missing_report(self):
        (self.folder / "u_ink_k.inside.setup.rpt").unlink()
        result = self.tabulate()
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_ink_k.inside.setup.rpt: missing", result.stderr)

    def test_empty_report(self):
        (self.folder / "u_ink_c.in.hold.rpt").write_text("\n")
        result = self.tabulate()
        self.assertEqual(result.returncode, 1)
        self.assertIn("neither a path group nor 'No paths found.'", result.stderr)

    def test_missing_port_group(self):
        ports = self.folder / "ports.txt"
        ports.write_text("".join(line + "\n" for line in ports.read_text().splitlines()
                                 if not line.startswith("u_ink_y core_out")))
        result = self.tabulate()
        self.assertEqual(result.returncode, 1)
        self.assertIn("no core_out of u_ink_y", result.stderr)

    def test_missing_top_report(self):
        (self.folder / "top.own.hold.rpt").unlink()
        result = self.tabulate()
        self.assertEqual(result.returncode, 1)
        self.assertIn("top.own.hold.rpt: missing", result.stderr)

    def test_missing_reference(self):
        reference = self.folder / "reference.txt"
        reference.write_text(reference.read_text().splitlines()[0] + "\n")
        result = self.tabulate()
        self.assertEqual(result.returncode, 1)
        self.assertIn("the top's ports on ring_clk name no reference", result.stderr)

    def test_missing_boundary_report(self):
        (self.folder / "u_ink_m.core_out.hold.rpt").unlink()
        result = self.tabulate()
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_ink_m.core_out.hold.rpt: missing", result.stderr)

    def test_boundary_report_without_slack(self):
        report = self.folder / "u_ink_y.ring_in.setup.rpt"
        report.write_text(report.read_text().replace("slack (MET)", "slack"))
        result = self.tabulate()
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_ink_y.ring_in.setup.rpt: 3 paths but 2 slacks", result.stderr)

    def test_release_table(self):
        result = self.tabulate()
        self.assertEqual(result.returncode, 0, result.stderr)
        row = next(line for line in result.stdout.splitlines() if line.startswith("u_ink_k   ring_rst_n"))
        self.assertEqual(row.split()[2:5], ["2", "2", "3.500"])

    def test_missing_reset_path(self):
        pins = release_pins("u_ink_c", "u_core_reset")
        write_release(self.folder, "u_ink_c", "rst_n", pins[1:], pins[1:])
        result = self.tabulate()
        self.assertEqual(result.returncode, 1)
        self.assertIn("no timed release from rst_n to u_ink_c/u_core_reset.stage1_q", result.stderr)

    def test_no_release_path_at_all(self):
        write_release(self.folder, "u_ink_y", "ring_rst_n", release_pins("u_ink_y", "u_ring_reset"), [])
        result = self.tabulate()
        self.assertEqual(result.returncode, 1)
        self.assertIn("no timed release from ring_rst_n to u_ink_y/u_ring_reset.stage1_q", result.stderr)

    def test_unconstrained_reset_endpoint(self):
        pins = release_pins("u_ink_k", "u_core_reset")
        extra = "u_ink_k/u_banks.men_q[0]$_DFF_PN0_/RESET_B"
        write_release(self.folder, "u_ink_k", "rst_n", pins + [extra], pins)
        result = self.tabulate()
        self.assertEqual(result.returncode, 1)
        self.assertIn(f"1 of 3 pins that rst_n reaches in u_ink_k have no timed release, the first {extra}",
                      result.stderr)

    def test_reset_reaches_nothing(self):
        write_release(self.folder, "u_ink_m", "rst_n", [], [])
        result = self.tabulate()
        self.assertEqual(result.returncode, 1)
        self.assertIn("rst_n reaches no pin of u_ink_m", result.stderr)

    def test_missing_run(self):
        result = subprocess.run([sys.executable, str(SUMMARY), "combine", str(self.folder / "summary.txt"),
                                 str(self.folder / "absent")], capture_output=True, text=True, timeout=60)
        self.assertEqual(result.returncode, 1)
        self.assertIn("summary.json: missing", result.stderr)


class Verdict(unittest.TestCase):
    """Negative slack in any run fails unless the pending list gives flat-timing a reason, and a
    flat-timing row fails where nothing fails under it."""

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="flat_verdict_"))
        self.pending = self.folder / "pending"
        self.pending.write_text("hts_ink:record        no signed-off figures yet\n")

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def runs(self, failing):
        folders = []
        for name in ("func_slow", "func_fast"):
            folder = self.folder / name
            folder.mkdir()
            write_reports(folder, FAILING if name in failing else MEETING)
            result = tabulate(folder, "func", name.split("_")[1])
            self.assertEqual(result.returncode, 0, result.stderr)
            folders.append(str(folder))
        return folders

    def judge(self, folders):
        return subprocess.run([sys.executable, str(SUMMARY), "verdict", "--pending", str(self.pending), *folders],
                              capture_output=True, text=True, timeout=60)

    def test_meeting(self):
        result = self.judge(self.runs(failing=()))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS    flat-timing  2 runs, worst setup 0.100 ns, worst hold 0.100 ns, "
                      "worst reset release 3.500 ns", result.stdout)

    def test_late_release(self):
        folders = []
        for name in ("func_slow", "func_fast"):
            folder = self.folder / name
            folder.mkdir()
            write_reports(folder, MEETING)
            if name == "func_slow":
                pins = release_pins("u_ink_k", "u_core_reset")
                write_release(folder, "u_ink_k", "rst_n", pins, pins, slack=-0.040)
            result = tabulate(folder, "func", name.split("_")[1])
            self.assertEqual(result.returncode, 0, result.stderr)
            folders.append(str(folder))
        result = self.judge(folders)
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL    flat-timing  func_slow release of rst_n into u_ink_k -0.040 ns", result.stdout)

    def test_negative_slack(self):
        result = self.judge(self.runs(failing=("func_fast",)))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL    flat-timing  func_fast setup WNS -0.100 ns, TNS -0.150 ns", result.stdout)
        self.assertIn("func_fast hold WNS -0.100 ns", result.stdout)
        self.assertNotIn("func_slow", result.stdout)

    def test_listed_miss(self):
        with self.pending.open("a") as pending:
            pending.write("flat-timing           the top's ingress hold is 22 ps short at the fast corner\n")
        result = self.judge(self.runs(failing=("func_slow",)))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PENDING flat-timing  func_slow setup WNS -0.100 ns", result.stdout)
        self.assertIn("(the top's ingress hold is 22 ps short at the fast corner)", result.stdout)

    def test_row_of_another_key(self):
        with self.pending.open("a") as pending:
            pending.write("sultana_hts:flat-timing  not this list's key\n")
        result = self.judge(self.runs(failing=("func_fast",)))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL    flat-timing", result.stdout)

    def test_row_without_reason(self):
        with self.pending.open("a") as pending:
            pending.write("flat-timing\n")
        result = self.judge(self.runs(failing=("func_fast",)))
        self.assertEqual(result.returncode, 1)
        self.assertIn("pending:2: flat-timing gives no reason", result.stderr)

    def test_stale_row(self):
        with self.pending.open("a") as pending:
            pending.write("flat-timing           hold at the fast corner\n")
        result = self.judge(self.runs(failing=()))
        self.assertEqual(result.returncode, 1)
        self.assertIn(f"FAIL    flat-timing  listed in {self.pending} but nothing fails under it", result.stdout)

    def test_missing_pending_list(self):
        self.pending.unlink()
        result = self.judge(self.runs(failing=("func_fast",)))
        self.assertEqual(result.returncode, 1)
        self.assertIn("pending: missing", result.stderr)

    def test_missing_run(self):
        folders = self.runs(failing=())
        (Path(folders[1]) / "summary.json").unlink()
        result = self.judge(folders)
        self.assertEqual(result.returncode, 1)
        self.assertIn("func_fast/summary.json: missing", result.stderr)


ENDS_HOLD = ENDS.replace("max_delay/setup", "min_delay/hold")


class Correlation(unittest.TestCase):
    """Each level timed alone fails where it is kinder than its sign-off run by more than the tolerance,
    at the worst slack or within 0.5 ns of it, and stops on a sign-off report it cannot read."""

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="flat_correlation_"))
        self.signoff = self.folder / "signoff"

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def level(self, flat, signoff, signoff_hold=None):
        """One level's run at func, slow: the flat slacks of three endpoints and the sign-off's."""
        run = self.folder / "levels" / "hts_ink" / "func_slow"
        run.mkdir(parents=True)
        spef = run / "level.spef"
        spef.write_text('*SPEF "ieee 1481-1999"\n*C_UNIT 1.12 PF\n')
        (run / "inputs.txt").write_text(f"netlist {run}/ink.v\nspef {spef}\nsdc {run}/ink.sdc\n")
        names = [f"u_tone.slope_q[{index}]$_DFF_P_/D" for index in range(len(flat))]
        lines = [f"{name} (sg13g2_dfrbpq_1)    7.000    6.000    {slack:.3f} (MET)" for name, slack in zip(names, flat)]
        (run / "setup.ends.rpt").write_text(ENDS.format(lines="\n".join(lines)))
        (run / "hold.ends.rpt").write_text(ENDS_HOLD.format(lines="\n".join(lines)))
        (run / "overall.txt").write_text(f"setup_wns {min(flat)}\nsetup_tns 0\nhold_wns {min(flat)}\nhold_tns 0\n")
        timing = self.signoff / "timing" / "func" / "slow_1p08V_125C"
        timing.mkdir(parents=True)
        hold = signoff_hold or signoff
        rows = [f"slack\tmax\tsetup\t0\t{slack:.6f}\t{name}\tu_knots.q/Q" for name, slack in zip(names, signoff)]
        rows += [f"slack\tmin\thold\t0\t{slack:.6f}\t{name}\tu_knots.q/Q" for name, slack in zip(names, hold)]
        rows += [f"worst\tmax\t{min(signoff):.6f}", f"worst\tmin\t{min(hold):.6f}", "end"]
        (timing / "sta.tsv").write_text("\n".join(rows) + "\n")
        return run

    def correlate(self, run):
        return subprocess.run([sys.executable, str(SUMMARY), "correlate", str(self.folder / "correlation.txt"),
                               "--tolerance", "0.010", "--signoff", f"hts_ink={self.signoff}",
                               "--corner", "slow=slow_1p08V_125C", str(run)],
                              capture_output=True, text=True, timeout=60)

    def test_matching(self):
        result = self.correlate(self.level((0.300, 0.350, 2.000), (0.305, 0.352, 1.950)))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS    flat-correlation  1 runs", result.stdout)

    def test_kinder_worst(self):
        result = self.correlate(self.level((0.330, 0.350, 2.000), (0.300, 0.352, 2.000)))
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL    flat-correlation  hts_ink func slow setup: flat WNS 0.330 ns against 0.300 ns",
                      result.stdout)

    # The worst slack agrees, but an endpoint just behind it is 30 ps kinder.
    def test_kinder_near_the_worst(self):
        result = self.correlate(self.level((0.300, 0.380, 2.000), (0.300, 0.350, 2.000)))
        self.assertEqual(result.returncode, 1)
        self.assertIn("u_tone.slope_q[1]$_DFF_P_/D is 0.030 ns kinder than sign-off", result.stdout)

    # Far from the worst a kinder endpoint is listed but does not fail.
    def test_kinder_far_from_the_worst(self):
        result = self.correlate(self.level((0.300, 0.350, 2.100), (0.300, 0.350, 2.000)))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("kindest endpoint u_tone.slope_q[2]$_DFF_P_/D (+0.100", result.stdout)

    def test_unread_signoff_line(self):
        run = self.level((0.300, 0.350, 2.000), (0.300, 0.350, 2.000))
        tsv = self.signoff / "timing" / "func" / "slow_1p08V_125C" / "sta.tsv"
        tsv.write_text(tsv.read_text().replace("\tu_knots.q/Q\n", "\n", 1))
        result = self.correlate(run)
        self.assertEqual(result.returncode, 1)
        self.assertIn("sta.tsv:1: cannot read", result.stderr)

    def test_missing_signoff_run(self):
        run = self.level((0.300, 0.350, 2.000), (0.300, 0.350, 2.000))
        shutil.rmtree(self.signoff)
        result = self.correlate(run)
        self.assertEqual(result.returncode, 1)
        self.assertIn("sta.tsv: missing", result.stderr)


class SignoffLayout(unittest.TestCase):
    """Parasitics are taken from a sign-off run only if that run read the DEF that is timed."""

    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="flat_layout_"))
        self.layout = self.folder / "6_final.def"
        self.layout.write_text("VERSION 5.8 ;\nDESIGN hts_ink ;\nEND DESIGN\n")
        self.report = self.folder / "report.json"

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)

    def check(self, digest):
        self.report.write_text(json.dumps({"inputs": {"build/hts_ink/6_final.def": digest}}))
        return subprocess.run([sys.executable, str(SUMMARY), "layout", str(self.report), str(self.layout)],
                              capture_output=True, text=True, timeout=60)

    def test_same_layout(self):
        result = self.check(hashlib.sha256(self.layout.read_bytes()).hexdigest())
        self.assertEqual(result.returncode, 0, result.stderr)

    def test_changed_layout(self):
        result = self.check(hashlib.sha256(b"an older layout").hexdigest())
        self.assertEqual(result.returncode, 1)
        self.assertIn("the sign-off run read build/hts_ink/6_final.def, not", result.stderr)

    def test_no_signoff_run(self):
        result = subprocess.run([sys.executable, str(SUMMARY), "layout", str(self.report), str(self.layout)],
                                capture_output=True, text=True, timeout=60)
        self.assertEqual(result.returncode, 1)
        self.assertIn("report.json: missing", result.stderr)


if __name__ == "__main__":
    unittest.main()
