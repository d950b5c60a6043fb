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
            ports += [f"{instance} clk mean 1.200", f"{instance} ring_clk mean 0.800"]
            ports += [f"{instance} {group} max 2.100 min 0.300"
                      for group in ("core_in", "core_out", "scan_in", "scan_out", "ring_in")]
            ports.append(f"{instance} ring_out max none min 0.700")
    (folder / "ports.txt").write_text("\n".join(ports) + "\n")


def tabulate(folder, mode="func", corner="fast"):
    return subprocess.run([sys.executable, str(SUMMARY), "run", str(folder), "--mode", mode,
                           "--corner", corner, "--instances", *INSTANCES],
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
        self.assertIn("PASS    flat-timing  2 runs, worst setup 0.100 ns, worst hold 0.100 ns", result.stdout)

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


if __name__ == "__main__":
    unittest.main()
