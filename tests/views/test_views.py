import os
import re
import shutil
import subprocess
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
LEVELS = ["hts_ink", "sultana_hts"]
PIN = "in_valid"


def moved_pin(lef):
    """The abstract with the pin's shape 0.42 um along its edge."""
    start = lef.index(f"  PIN {PIN}\n")
    end = lef.index(f"  END {PIN}\n", start)
    shifted = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;",
                     lambda m: f"RECT  {m[1]} {float(m[2]) + 0.42:g} {m[3]} {float(m[4]) + 0.42:g} ;",
                     lef[start:end])
    return lef[:start] + shifted + lef[end:]


def changed_arc(liberty):
    """The timing model with 0.1 ns added to every entry of the pin's setup table."""
    lines = liberty.splitlines(keepends=True)
    start = next(index for index, line in enumerate(lines) if line.strip() == f'pin("{PIN}") {{')
    first = next(index for index in range(start, len(lines)) if "timing_type : setup_rising;" in lines[index])
    index = first + 1
    while "timing()" not in lines[index] and not lines[index].strip().startswith("pin("):
        if lines[index].lstrip().startswith(("values(", '"')):
            lines[index] = re.sub(r"-?\d+\.\d+", lambda m: f"{float(m[0]) + 0.1:.5f}", lines[index])
        index += 1
    return "".join(lines)


class Views(unittest.TestCase):
    """The hand-off checks on copies of the built views, each with one fault."""

    def setUp(self):
        self.build = os.environ.get("VIEWS_TEST_BUILD")
        self.make = os.environ.get("VIEWS_TEST_MAKE", "make").split()
        if not self.build:
            self.fail("VIEWS_TEST_BUILD is not set: run this test through make check-views-test")
        self.folder = Path(tempfile.mkdtemp())

    def check(self, level, edit=None):
        views = self.folder / level / "views"
        shutil.copytree(Path(self.build) / level / "views", views)
        if edit:
            name, change = edit
            (views / name).write_text(change((views / name).read_text()))
        return subprocess.run([*self.make, "--no-print-directory", f"BUILD={self.build}", f"VIEWS_SOURCE_{level}={views}",
                               f"VIEWS_CHECK={self.folder / level / 'check'}", "VIEWS_CORNERS=slow",
                               f"check-views-{level}"], cwd=ROOT, capture_output=True, text=True, timeout=600)

    def test_copies_pass(self):
        for level in LEVELS:
            with self.subTest(level=level):
                result = self.check(level)
                self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_moved_pin_fails(self):
        for level in LEVELS:
            with self.subTest(level=level):
                result = self.check(level, (f"{level}.lef", moved_pin))
                self.assertNotEqual(result.returncode, 0, result.stdout)
                self.assertIn(f"pin {PIN}: abstract", result.stdout)
                self.assertIn("FAIL abstract", result.stdout)

    def test_changed_arc_fails(self):
        for level in LEVELS:
            with self.subTest(level=level):
                result = self.check(level, (f"{level}_slow.lib", changed_arc))
                self.assertNotEqual(result.returncode, 0, result.stdout)
                self.assertRegex(result.stdout, rf"{re.escape(PIN)} clk setup: view \S+ ns, layout \S+ ns, \+(9\d|10\d)\.\d ps")
                self.assertIn("FAIL timing", result.stdout)


if __name__ == "__main__":
    unittest.main()
