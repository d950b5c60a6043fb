import contextlib
import io
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests" / "cases"))

import generate  # noqa: E402
import hts_model as model  # noqa: E402

CASES = ROOT / "tests" / "cases"


class CaseFileTest(unittest.TestCase):
    def test_committed_files_are_current(self):
        with tempfile.TemporaryDirectory() as folder, contextlib.redirect_stdout(io.StringIO()):
            generate.main(["--out", folder])
            for name in generate.UNIT_CASES:
                fresh = (Path(folder) / f"{name}.hex").read_text()
                self.assertEqual(fresh, (CASES / f"{name}.hex").read_text(), f"{name}.hex differs from its generator")

    def test_unit_cases_replay(self):
        for name in generate.UNIT_CASES:
            self.assertEqual(model.replay(CASES / f"{name}.hex"), [], name)

    def test_partition_cases_replay(self):
        with tempfile.TemporaryDirectory() as folder, contextlib.redirect_stdout(io.StringIO()):
            for lanes in (2, 3, 4):
                out = Path(folder) / f"lanes{lanes}"
                generate.main(["--lanes", str(lanes), "--out", str(out)])
                self.assertEqual(model.replay(out / "lanes.hex", lanes), [], lanes)


if __name__ == "__main__":
    unittest.main()
