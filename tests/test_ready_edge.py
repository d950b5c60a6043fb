import json
import os
import subprocess
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SIMULATE = Path(os.environ.get("SIMULATE", ROOT / "tools" / "hooks" / "simulate.sh"))
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = (
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
)
BUILD = ROOT / "build" / "model" / "ready_edge"


# The bench's reset run, with the edge at which in_ready must first be high moved by a plusarg.
# Only the specified edge may pass, so the check is exact in both directions.
class ReadyEdgeTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        design = json.loads((ROOT / "designs" / "sultana_hts.json").read_text())
        lines = ["+define+FUNCTIONAL"]
        lines += [str(ROOT / name) for name in design["files"] + design["bench"]["files"]]
        lines += [f"-v {KIT / name}" for name in KIT_MODELS]
        BUILD.mkdir(parents=True, exist_ok=True)
        cls.files = BUILD / "files.f"
        cls.files.write_text("\n".join(lines) + "\n")

    def run_bench(self, *plusargs):
        self.assertTrue(os.access(SIMULATE, os.X_OK), f"no simulator hook at {SIMULATE}")
        for name in KIT_MODELS:
            self.assertTrue((KIT / name).is_file(), f"no kit model {KIT / name}")
        result = subprocess.run(
            [str(SIMULATE), str(self.files), "sultana_hts_tb", "1", "+test=reset_both", *plusargs],
            cwd=ROOT, capture_output=True, text=True, timeout=600)
        log = result.stdout + result.stderr
        (BUILD / ("run" + "".join(plusargs).replace("+", "_") + ".log")).write_text(log)
        self.assertIn("test reset_both:", log, "the bench did not run to its end")
        return log

    def test_specified_edge_passes(self):
        log = self.run_bench()
        self.assertIn("BENCH PASS", log)
        self.assertNotIn("ERROR", log)

    def test_one_edge_early_fails(self):
        log = self.run_bench("+ready_edge=10")
        self.assertIn("BENCH FAIL", log)
        self.assertIn("in_ready is low at edge 10 after the core reset was released", log)

    def test_one_edge_late_fails(self):
        log = self.run_bench("+ready_edge=12")
        self.assertIn("BENCH FAIL", log)
        self.assertIn("in_ready is high at edge 11 after the core reset was released", log)


if __name__ == "__main__":
    unittest.main()
