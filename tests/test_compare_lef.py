import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
COMPARE = ROOT / "scripts" / "compare_lef.py"

ABSTRACT = """\
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 50 ;
  SYMMETRY X Y ;
  PROPERTY release "1.1" ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.4508 LAYER Metal5 ;
    PORT
      LAYER Metal3 ;
        RECT  0 31.36 0.72 31.56 ;
    END
  END clk
  PIN in_data[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 2.397000 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal2 ;
    ANTENNAMAXAREACAR 17.112618 LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  0 44.68 0.72 44.88 ;
    END
  END in_data[3]
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.8272 LAYER Metal5 ;
    PORT
      LAYER Metal5 ;
        RECT  119.28 20.1 120 20.3 ;
        POLYGON  119 21 120 21 120 22 119 22 ;
    END
  END out_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 3.56 12.2 46.4 ;
        RECT  60 3.56 62.2 46.4 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
     RECT  1 1 119 49 ;
    LAYER Metal2 ;
     RECT  1 1 60 49 ;
     RECT  60 1 119 25 ;
  END
END block

END LIBRARY
"""


def run(*args):
    return subprocess.run([sys.executable, *map(str, args)], capture_output=True, text=True, timeout=60)


class Compare(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())

    def compare(self, new, old=ABSTRACT, *options):
        (self.folder / "old.lef").write_text(old)
        (self.folder / "new.lef").write_text(new)
        return run(COMPARE, self.folder / "old.lef", self.folder / "new.lef", *options)

    def lines(self, result):
        return result.stdout.splitlines()

    # MATCHING ABSTRACTS
    def test_identical_abstracts_pass(self):
        result = self.compare(ABSTRACT, ABSTRACT, "--must-match", "header,pins,pin_geometry,antenna,obs,other")
        self.assertEqual(result.returncode, 0, result.stdout)
        for category in ("header", "pins", "pin_geometry", "antenna", "obs", "other"):
            self.assertIn(f"{category}: same", self.lines(result))
        self.assertIn("SAME block: every category matches", result.stdout)

    def test_written_forms_of_one_shape_match(self):
        new = (ABSTRACT.replace("RECT  0 44.68 0.72 44.88 ;", "RECT  0.720 44.880 0.000 44.680 ;")
                       .replace("POLYGON  119 21 120 21 120 22 119 22 ;", "POLYGON  120 22 119 22\n 119 21 120 21 ;")
                       .replace("ANTENNAGATEAREA 0.213200", "ANTENNAGATEAREA 0.2132"))
        result = self.compare(new, ABSTRACT, "--must-match", "pins,antenna,obs")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("SAME block", result.stdout)

    # PINS
    def test_moved_pin_shape_fails_pins(self):
        result = self.compare(ABSTRACT.replace("RECT  0 44.68 0.72 44.88 ;", "RECT  0 45.1 0.72 45.3 ;"),
                              ABSTRACT, "--must-match", "pins")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("pin_geometry: 1 difference", self.lines(result))
        self.assertIn("  pin in_data[3] Metal2: RECT 0 44.68 0.72 44.88 -> RECT 0 45.1 0.72 45.3", self.lines(result))
        self.assertIn("FAIL block: required categories differ (pin_geometry)", result.stdout)

    def test_pin_on_another_layer_fails(self):
        new = ABSTRACT.replace("LAYER Metal3 ;\n        RECT  0 31.36", "LAYER Metal4 ;\n        RECT  0 31.36")
        result = self.compare(new, ABSTRACT, "--must-match", "pin_geometry")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("  pin clk Metal3: RECT 0 31.36 0.72 31.56 only in old", self.lines(result))

    def test_removed_pin_fails_pins_and_geometry(self):
        start = ABSTRACT.index("  PIN out_valid")
        end = ABSTRACT.index("  END out_valid") + len("  END out_valid\n")
        new = ABSTRACT[:start] + ABSTRACT[end:]
        for required in ("pins", "pin_geometry"):
            result = self.compare(new, ABSTRACT, "--must-match", required)
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("  pin out_valid: only in old", self.lines(result))
            self.assertIn("  pin out_valid: 2 shapes, only in old", self.lines(result))

    def test_changed_direction_fails_pins(self):
        result = self.compare(ABSTRACT.replace("DIRECTION OUTPUT", "DIRECTION INOUT"), ABSTRACT, "--must-match", "pins")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("  pin out_valid: DIRECTION OUTPUT -> INOUT", self.lines(result))

    # ANTENNA
    def test_antenna_change_is_reported_and_passes_on_geometry(self):
        new = ABSTRACT.replace("ANTENNAGATEAREA 0.213200", "ANTENNAGATEAREA 0.852800")
        result = self.compare(new, ABSTRACT, "--must-match", "pin_geometry,obs")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("antenna: 1 difference", self.lines(result))
        self.assertIn("  pin in_data[3]: ANTENNAGATEAREA 0.2132 -> 0.8528 (Metal2)", self.lines(result))
        self.assertIn("PASS block: required categories match (pin_geometry, obs), others differ (antenna)",
                      result.stdout)
        result = self.compare(new, ABSTRACT, "--must-match", "antenna")
        self.assertEqual(result.returncode, 1, result.stdout)

    def test_antenna_model_is_kept_apart(self):
        new = ABSTRACT.replace("ANTENNAMODEL OXIDE1 ;\n    ANTENNAGATEAREA 1.4508",
                               "ANTENNAMODEL OXIDE2 ;\n    ANTENNAGATEAREA 1.4508")
        result = self.compare(new, ABSTRACT)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("  pin clk: ANTENNAGATEAREA 1.4508 -> (none) (Metal5)", self.lines(result))
        self.assertIn("  pin clk: ANTENNAGATEAREA (none) -> 1.4508 (Metal5, OXIDE2)", self.lines(result))

    # OBSTRUCTIONS
    def test_changed_obs_rect_fails(self):
        result = self.compare(ABSTRACT.replace("RECT  60 1 119 25 ;", "RECT  60 1 119 26 ;"),
                              ABSTRACT, "--must-match", "obs")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("obs: 1 difference", self.lines(result))
        self.assertIn("  OBS Metal2: RECT 60 1 119 25 -> RECT 60 1 119 26", self.lines(result))

    def test_dropped_obs_rect_fails(self):
        result = self.compare(ABSTRACT.replace("     RECT  1 1 119 49 ;\n", ""), ABSTRACT, "--must-match", "obs")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("  OBS Metal1: RECT 1 1 119 49 only in old", self.lines(result))

    # HEADER AND OTHER LINES
    def test_header_and_property_changes(self):
        new = ABSTRACT.replace("SIZE 120 BY 50", "SIZE 120 BY 50.42").replace('"1.1"', '"1.2"')
        result = self.compare(new, ABSTRACT, "--must-match", "pins,antenna,obs")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("  SIZE 120 BY 50 -> 120 BY 50.42", self.lines(result))
        self.assertIn('  PROPERTY release "1.1" only in old', self.lines(result))
        result = self.compare(new, ABSTRACT, "--must-match", "header")
        self.assertEqual(result.returncode, 1, result.stdout)

    def test_report_file(self):
        report = self.folder / "report.txt"
        result = self.compare(ABSTRACT.replace("RECT  60 1 119 25 ;", ""), ABSTRACT, "--report", report)
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(report.read_text(), result.stdout)
        self.assertIn("DIFFER block: categories differ (obs)", report.read_text())

    # UNREADABLE INPUT
    def test_malformed_input_exits_2(self):
        cases = {
            "no macro": ABSTRACT.replace("MACRO block", ""),
            "unknown pin statement": ABSTRACT.replace("    USE CLOCK ;", "    USE CLOCK ;\n    DRIVE 4 ;"),
            "unknown port statement": ABSTRACT.replace("        RECT  0 31.36",
                                                       "        CIRCLE 0 31.36 ;\n        RECT  0 31.36"),
            "unknown obs statement": ABSTRACT.replace("     RECT  1 1 119 49 ;", "     DISC 1 1 4 ;"),
            "missing semicolon": ABSTRACT.replace("RECT  1 1 60 49 ;", "RECT  1 1 60 49"),
            "bad number": ABSTRACT.replace("RECT  1 1 60 49 ;", "RECT  1 1 6O 49 ;"),
            "truncated": ABSTRACT[:ABSTRACT.index("  OBS")],
            "pin end mismatch": ABSTRACT.replace("  END clk", "  END clock"),
        }
        for name, text in cases.items():
            with self.subTest(name):
                for old, new in ((ABSTRACT, text), (text, ABSTRACT)):
                    result = self.compare(new, old)
                    self.assertEqual(result.returncode, 2, result.stdout)
                    self.assertIn("ERROR:", result.stdout)
                    self.assertNotIn("same", result.stdout)

    def test_missing_file_exits_2(self):
        (self.folder / "old.lef").write_text(ABSTRACT)
        report = self.folder / "report.txt"
        result = run(COMPARE, self.folder / "old.lef", self.folder / "absent.lef", "--report", report)
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("absent.lef", report.read_text())

    def test_unknown_category_is_refused(self):
        result = self.compare(ABSTRACT, ABSTRACT, "--must-match", "pins,shapes")
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("shapes", result.stderr)


if __name__ == "__main__":
    unittest.main()
