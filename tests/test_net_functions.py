import json
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

LIBERTY = """
library (small) {
  cell (nand2) {
    pin (A) { direction : "input"; }
    pin (B) { direction : "input"; }
    pin (Y) { direction : "output"; function : "!(A*B)"; }
  }
  cell (inv) {
    pin (A) { direction : input; }
    pin (Y) { direction : output; function : "!A"; }
  }
  cell (buf) {
    pin (A) { direction : input; }
    pin (X) { direction : output; function : "A"; }
  }
  cell (dff) {
    ff (IQ, IQN) { next_state : "D"; clocked_on : "CLK"; }
    pin (D) { direction : input; }
    pin (CLK) { direction : input; }
    pin (Q) { direction : output; function : "IQ"; }
  }
}
"""

# Two registers, their NAND, its inverse and a buffered copy of the inverse.
NETLIST = """
module small (clk, enable, data);
  input clk;
  input enable;
  output data;
  wire \\u_regs.a_q ;
  wire b_q;
  wire n1, a1, a2;
  dff \\u_regs.a_q$_DFF_P_  (.D(enable), .CLK(clk), .Q(\\u_regs.a_q ));
  dff \\b_q$_DFF_P_  (.D(a1), .CLK(clk), .Q(b_q));
  nand2 g1 (.A(\\u_regs.a_q ), .B(b_q), .Y(n1));
  inv g2 (.A(n1), .Y(a1));
  buf g3 (.A(a1), .X(a2));
  buf g4 (.A(enable), .X(data));
endmodule
"""


def run(targets):
    with tempfile.TemporaryDirectory() as folder:
        folder = Path(folder)
        (folder / "cells.lib").write_text(LIBERTY)
        (folder / "small.v").write_text(NETLIST)
        (folder / "targets.json").write_text(json.dumps(targets))
        result = subprocess.run([sys.executable, str(ROOT / "scripts" / "net_functions.py"), str(folder / "small.v"),
                                 str(folder / "targets.json"), "--liberty", str(folder / "cells.lib"),
                                 "--output", str(folder / "nets.tcl")], capture_output=True, text=True)
        output = (folder / "nets.tcl").read_text() if (folder / "nets.tcl").exists() else ""
    return result, output


class NetFunctions(unittest.TestCase):
    # Both nets of the AND are found, the buffered one too, and a port by its own name.
    def test_found(self):
        result, output = run({"both": 'reg("u_regs.a_q/Q") & reg("b_q/Q")', "enable": 'port("enable")'})
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("set net_functions(both) {{a1} {a2}}", output)
        self.assertIn("set net_functions(enable) {{data} {enable}}", output)

    # A function that no net carries stops the ECO.
    def test_missing(self):
        result, _ = run({"either": 'reg("u_regs.a_q/Q") | reg("b_q/Q")'})
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no net carries either", result.stderr)

    # So does a register that the netlist does not hold.
    def test_unknown_register(self):
        result, _ = run({"other": 'reg("u_regs.c_q/Q")'})
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("nothing in the netlist carries", result.stderr)


if __name__ == "__main__":
    unittest.main()
