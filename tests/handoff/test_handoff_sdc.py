import os
import re
import shutil
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ["hts_ink", "sultana_hts"]
MODE = "func"
CORNER = "slow"


def changed_delay(sdc):
    """The file with 50 ps added to the first output's maximum delay."""
    match = re.search(r"^(set_output_delay -clock \S+ -max )(-?[0-9.]+)", sdc, re.M)
    return sdc[:match.start(2)] + f"{float(match[2]) + 0.050:.4f}" + sdc[match.end(2):]


def dropped_group(sdc):
    """The file without the delays of the partition's scan_out[4]."""
    return "".join(line for line in sdc.splitlines(keepends=True) if "[get_ports scan_out[4]]" not in line)


class HandoffConstraints(unittest.TestCase):
    """The check of the stand-alone constraints on copies of the delivered files, each with one fault."""

    def setUp(self):
        self.build = os.environ.get("HANDOFF_TEST_BUILD")
        self.make = os.environ.get("HANDOFF_TEST_MAKE", "make").split()
        if not self.build:
            self.fail("HANDOFF_TEST_BUILD is not set: run this test through make check-handoff-sdc-test")
        self.folder = Path(tempfile.mkdtemp())

    def check(self, level, change=None):
        name = f"{level}.{MODE}.{CORNER}.sdc"
        copies = self.folder / level / "sdc"
        copies.mkdir(parents=True)
        delivered = Path(self.build) / "handoff" / level / name
        text = delivered.read_text()
        (copies / name).write_text(change(text) if change else text)
        return subprocess.run([*self.make, "--no-print-directory", f"BUILD={self.build}",
                               f"HANDOFF_SDC_SOURCE_{level}={copies}", f"HANDOFF_SDC_CHECK={self.folder / level / 'check'}",
                               f"HANDOFF_SDC_MODES={MODE}", f"HANDOFF_SDC_CORNERS={CORNER}", f"check-handoff-sdc-{level}"],
                              cwd=ROOT, capture_output=True, text=True, timeout=900)

    def test_copies_pass(self):
        for level in LEVELS:
            with self.subTest(level=level):
                result = self.check(level)
                self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
                self.assertIn(f"PASS {level} {MODE} {CORNER}", result.stdout)

    def test_changed_delay_fails(self):
        for level in LEVELS:
            with self.subTest(level=level):
                result = self.check(level, changed_delay)
                self.assertNotEqual(result.returncode, 0, result.stdout)
                self.assertRegex(result.stdout, r"output \{[^}]+\} setup: hand-off \S+ ns, project \S+ ns, -50\.0 ps")
                self.assertIn(f"FAIL {level} {MODE} {CORNER}", result.stdout)

    def test_dropped_group_fails(self):
        result = self.check("hts_ink", dropped_group)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("output {scan_out[4]} is missing from the hand-off constraints", result.stdout)

    def test_project_file_fails(self):
        project = (ROOT / "constraints" / f"hts_ink.{MODE}.sdc").read_text()
        result = self.check("hts_ink", lambda text: project)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("does not stand alone", result.stdout)

    def tearDown(self):
        shutil.rmtree(self.folder, ignore_errors=True)


if __name__ == "__main__":
    unittest.main()
