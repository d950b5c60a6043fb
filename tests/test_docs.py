import io
import os
import re
import subprocess
import unittest
from pathlib import Path

import docutils.core

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases"
BAD_CASES = {"tests/cases/docs_bad_table.rst", "tests/cases/docs_missing_figure.rst"}
SCHEME = re.compile(r"^[a-zA-Z][a-zA-Z0-9+.-]*:")


def tracked_rst():
    """Tracked .rst files, or every .rst file outside build/ when there is no git checkout."""
    try:
        result = subprocess.run(["git", "ls-files", "-z", "*.rst"], cwd=ROOT, capture_output=True, text=True, timeout=60)
    except FileNotFoundError:
        result = None
    if result is not None and result.returncode == 0:
        return [name for name in result.stdout.split("\0") if name], True
    names = []
    for folder, subfolders, files in os.walk(ROOT):
        relative = Path(folder).relative_to(ROOT)
        if relative == Path("."):
            subfolders[:] = [name for name in subfolders if name not in ("build", ".git")]
        names += [(relative / name).as_posix() for name in files if name.endswith(".rst")]
    return sorted(names), False


def tracked_files():
    result = subprocess.run(["git", "ls-files", "-z"], cwd=ROOT, capture_output=True, text=True, timeout=60)
    result.check_returncode()
    return {name for name in result.stdout.split("\0") if name}


def problems(path, tracked=None):
    """Every docutils message at warning level or above, and every figure, image or local link that is missing."""
    path = Path(path)
    shown = path.relative_to(ROOT).as_posix() if path.is_relative_to(ROOT) else str(path)
    stream = io.StringIO()
    tree = docutils.core.publish_doctree(
        path.read_text(encoding="utf-8"), source_path=shown,
        settings_overrides={"warning_stream": stream, "report_level": 2, "halt_level": 5})
    found = []

    # DOCUTILS MESSAGES
    # A message is its header line and its text up to the first blank line. The echo of the offending
    # table or block that follows is left out.
    header = re.compile(r"^(?P<source>.*?):(?P<line>\d*): \((?P<kind>[A-Z]+)/\d\) ", re.M)
    text = stream.getvalue()
    starts = list(header.finditer(text))
    if text.strip() and (not starts or text[:starts[0].start()].strip()):
        found.append(f"{shown}: unparsed docutils output: {text.strip().splitlines()[0]}")
    for number, start in enumerate(starts):
        end = starts[number + 1].start() if number + 1 < len(starts) else len(text)
        body = text[start.end():end].split("\n\n")[0]
        found.append(f"{start['source']}:{start['line'] or '?'}: {start['kind']}: {' '.join(body.split())}")

    # FIGURES, IMAGES AND LOCAL LINKS
    # The tree keeps no line for an image or a reference, so the line is the first one that names the target.
    folder = path.parent
    source = path.read_text(encoding="utf-8").splitlines()
    for node in tree.findall(lambda node: node.tagname in ("image", "reference")):
        target = node.get("uri") if node.tagname == "image" else node.get("refuri")
        if not target or target.startswith("#") or SCHEME.match(target):
            continue
        line = next((number for number, row in enumerate(source, 1) if target in row), "?")
        where = f"{shown}:{line}"
        target = target.split("#")[0]
        resolved = (folder / target).resolve()
        if not resolved.exists():
            found.append(f"{where}: {node.tagname} {target} not found")
        elif tracked is not None and resolved.is_relative_to(ROOT) \
                and resolved.relative_to(ROOT).as_posix() not in tracked and resolved.is_file():
            found.append(f"{where}: {node.tagname} {target} is not tracked by git")
    return found


class Repository(unittest.TestCase):
    def test_every_rst_file_parses(self):
        names, from_git = tracked_rst()
        names = [name for name in names if name not in BAD_CASES]
        self.assertGreater(len(names), 0, "no .rst files found")
        tracked = tracked_files() if from_git else None
        found = []
        for name in names:
            found += problems(ROOT / name, tracked)
        self.assertEqual(found, [], "\n" + "\n".join(found))


class BadCases(unittest.TestCase):
    def test_text_in_column_margin_fails(self):
        found = problems(CASES / "docs_bad_table.rst")
        self.assertEqual(len(found), 1, found)
        self.assertRegex(found[0], r"^tests/cases/docs_bad_table\.rst:8: ERROR: Malformed table\. "
                                   r"Text in column margin in table line 5\.$")

    def test_missing_figure_and_link_fail(self):
        found = problems(CASES / "docs_missing_figure.rst")
        self.assertEqual(found, [
            "tests/cases/docs_missing_figure.rst:4: image pictures/no_such_layout.png not found",
            "tests/cases/docs_missing_figure.rst:8: reference no_such_pins.txt not found",
        ])


if __name__ == "__main__":
    unittest.main()
