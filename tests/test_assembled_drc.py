import os
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

import klayout.db as db
import klayout.rdb as rdb

ROOT = Path(__file__).resolve().parent.parent
CHECK = ROOT / "scripts" / "check_assembled_drc.py"
CLIP = ROOT / "scripts" / "clip_outlines.py"
TABLES = ["metalnfiller", "topmetal1filler"]
STRIPS = "# strips\n0 west -15 -15 15 115\n0 east 85 -15 115 115\n0 south -15 -15 115 15\n0 north -15 85 115 115\n"
KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "drc"


def write_report(path, markers):
    report = rdb.ReportDatabase("test")
    cell = report.create_cell("outline_strips")
    for rule, shape in markers:
        category = report.category_by_path(f"'{rule}'") or report.create_category(f"'{rule}'")
        item = report.create_item(cell.rdb_id(), category.rdb_id())
        if shape is None:
            item.add_value("no shape here")
        else:
            item.add_value(shape)
    report.save(str(path))


def write_inputs(folder, whole=(), strips=(), tables=TABLES, strips_done=True):
    (folder / "main").mkdir(parents=True, exist_ok=True)
    for table in tables:
        (folder / "main" / f"top_{table}.log").write_text(f"KLayout DRC run for tables '{table}' completed in 1.0 seconds\n")
    write_report(folder / "main" / "top_full.lyrdb", whole)
    write_report(folder / "strips.lyrdb", strips)
    (folder / "strips.log").write_text("KLayout DRC run for maximum ruleSet completed in 1.0 seconds\n" if strips_done else "Evaluate switches.\n")
    (folder / "strips.txt").write_text(STRIPS)


def verdict(folder, whole=None):
    return subprocess.run([sys.executable, str(CHECK), "--whole", str(whole or folder / "main" / "top_full.lyrdb"),
                           "--whole-logs", str(folder / "main"), "--tables", *TABLES,
                           "--strips", str(folder / "strips.lyrdb"), "--strips-log", str(folder / "strips.log"),
                           "--strip-list", str(folder / "strips.txt"), "--report", str(folder / "report.txt")],
                          capture_output=True, text=True)


def pair(x1, y1, x2, y2):
    return db.DEdgePair(db.DEdge(x1, y1, x1, y2), db.DEdge(x2, y2, x2, y1))


class Verdict(unittest.TestCase):
    def test_no_marker_passes(self):
        with tempfile.TemporaryDirectory() as name:
            write_inputs(Path(name))
            result = verdict(Path(name))
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertIn("assembled-drc: PASS", (Path(name) / "report.txt").read_text())

    def test_marker_on_whole_top_fails(self):
        with tempfile.TemporaryDirectory() as name:
            write_inputs(Path(name), whole=[("TM1Fil.c", pair(3543.68, 466.5, 3546.04, 477.2))])
            result = verdict(Path(name))
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("FAIL TM1Fil.c at (3543.680, 466.500)", result.stdout)

    def test_fill_marker_inside_strip_fails(self):
        with tempfile.TemporaryDirectory() as name:
            write_inputs(Path(name), strips=[("M2Fil.b", pair(-0.5, 40, 0.1, 41))])
            result = verdict(Path(name))
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("FAIL M2Fil.b", result.stdout)

    def test_fill_marker_at_cut_edge_and_other_rules_are_not_judged(self):
        with tempfile.TemporaryDirectory() as name:
            write_inputs(Path(name), strips=[("TM1Fil.a", pair(12.0, 40, 15.0, 45)),
                                             ("M1.b", pair(-0.5, 40, 0.1, 41))])
            result = verdict(Path(name))
            self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
            self.assertIn("not judged: 1 markers of fill rules at the cut edge (TM1Fil.a 1)", result.stdout)
            self.assertIn("not judged: 1 markers of other rules (M1.b 1)", result.stdout)

    def test_unfinished_table_fails(self):
        with tempfile.TemporaryDirectory() as name:
            write_inputs(Path(name), tables=TABLES[:1])
            result = verdict(Path(name))
            self.assertEqual(result.returncode, 1)
            self.assertIn("topmetal1filler did not finish", result.stderr)

    def test_unfinished_strip_run_fails(self):
        with tempfile.TemporaryDirectory() as name:
            write_inputs(Path(name), strips_done=False)
            result = verdict(Path(name))
            self.assertEqual(result.returncode, 1)
            self.assertIn("did not finish", result.stderr)

    def test_missing_report_fails(self):
        with tempfile.TemporaryDirectory() as name:
            write_inputs(Path(name))
            result = verdict(Path(name), whole=Path(name) / "main" / "missing.lyrdb")
            self.assertEqual(result.returncode, 1)
            self.assertIn("no report", result.stderr)

    def test_marker_without_shape_fails(self):
        with tempfile.TemporaryDirectory() as name:
            write_inputs(Path(name), whole=[("M1Fil.c", None)])
            result = verdict(Path(name))
            self.assertEqual(result.returncode, 1)
            self.assertIn("has no shape", result.stderr)


# A partition of 100 x 100 um with fill inside, placed in a top whose TopMetal1 wire runs 1.6 um
# inside the partition's edge, 2.4 um from the partition's TopMetal1 fill, and whose Metal2 fill
# comes 0.2 um from the partition's across its outline: the kit's decks must mark both.
@unittest.skipUnless((KIT_DRC / "run_drc.py").is_file(), "the kit's DRC decks are not installed")
class KitDecks(unittest.TestCase):
    def test_fill_faults_between_levels_are_found(self):
        with tempfile.TemporaryDirectory() as name:
            folder = Path(name)
            layout = db.Layout()
            layout.dbu = 0.001
            partition = layout.create_cell("hts_ink")
            top = layout.create_cell("sultana_hts")
            partition.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 100, 100))
            partition.shapes(layout.layer(126, 22)).insert(db.DBox(90, 40, 96, 46))
            partition.shapes(layout.layer(10, 22)).insert(db.DBox(1.0, 60, 3.0, 62))
            top.insert(db.DCellInstArray(partition.cell_index(), db.DTrans(db.DVector(200, 200))))
            top.shapes(layout.layer(126, 0)).insert(db.DBox(298.4, 220, 300.04, 280))
            top.shapes(layout.layer(10, 22)).insert(db.DBox(199.0, 260, 200.8, 262))
            top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 500, 500))
            gds = folder / "top.gds"
            layout.write(str(gds))

            (folder / "main").mkdir()
            subprocess.run([sys.executable, str(KIT_DRC / "run_drc.py"), f"--path={gds}", "--topcell=sultana_hts",
                            f"--run_dir={folder / 'main'}", "--mp=2", "--disable_extra_rules", "--no_density",
                            *[f"--table={table}" for table in TABLES]], capture_output=True, text=True)
            subprocess.run([sys.executable, str(CLIP), str(gds), str(folder / "strips.gds"), "--cell", "hts_ink",
                            "--reach", "15", "--strips", str(folder / "strips.txt"),
                            "--layers", "10/22", "126/22", "26/0"], check=True, capture_output=True)
            subprocess.run(["klayout", "-b", "-r", str(KIT_DRC / "rule_decks" / "sg13g2_maximal.drc"),
                            "-rd", f"input={folder / 'strips.gds'}", "-rd", f"report={folder / 'strips.lyrdb'}",
                            "-rd", "topcell=outline_strips", "-rd", "threads=1", "-rd", "run_mode=deep",
                            "-rd", f"log={folder / 'strips.log'}", "-rd", "no_recommended=false"],
                           capture_output=True, text=True)
            result = verdict(folder, whole=folder / "main" / "top_sultana_hts_full.lyrdb")
            self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
            self.assertIn("FAIL TM1Fil.c", result.stdout)
            self.assertIn("FAIL M2Fil.b", result.stdout)


if __name__ == "__main__":
    unittest.main()
