import argparse
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SIMULATE = Path(os.environ.get("SIMULATE", ROOT / "tools" / "hooks" / "simulate.sh"))
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
KIT_MODELS = (
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
)
DESIGN = ROOT / "designs" / "sultana_hts_eco.json"
RTL_PATCH = ROOT / "eco" / "egress_held" / "rtl.patch"
TARGET = "rtl/hts_top_regs.sv"
SOURCE = ROOT / "build" / "eco" / "src" / TARGET
BUILD = ROOT / "build" / "eco" / "mutants"
RUNS = ("+test=egress_held",)

SET = "if (out_valid && !out_ready) begin"
CLEAR = "end else if (write_status && data[1]) begin"
RESET = "if (!rst_n) begin\n      egress_held_q <= 1'b0;"
READ = "read_data[1:0] = {egress_held_q, status_q};"
PRIORITY = """      if (out_valid && !out_ready) begin
        egress_held_q <= 1'b1;
      end else if (write_status && data[1]) begin
        egress_held_q <= 1'b0;
      end"""
PRIORITY_SWAPPED = """      if (write_status && data[1]) begin
        egress_held_q <= 1'b0;
      end else if (out_valid && !out_ready) begin
        egress_held_q <= 1'b1;
      end"""

MUTANTS = [
    {"name": "set inverted", "old": SET, "new": "if (!(out_valid && !out_ready)) begin"},
    {"name": "set stuck low", "old": SET, "new": "if (1'b0) begin"},
    {"name": "set stuck high", "old": SET, "new": "if (1'b1) begin"},
    {"name": "set without out_valid", "old": SET, "new": "if (!out_ready) begin"},
    {"name": "set without out_ready", "old": SET, "new": "if (out_valid) begin"},
    {"name": "set on delivery", "old": SET, "new": "if (out_valid && out_ready) begin"},
    {"name": "clear inverted", "old": CLEAR, "new": "end else if (!(write_status && data[1])) begin"},
    {"name": "clear stuck low", "old": CLEAR, "new": "end else if (1'b0) begin"},
    {"name": "clear stuck high", "old": CLEAR, "new": "end else if (1'b1) begin"},
    {"name": "clear by bit 0", "old": CLEAR, "new": "end else if (write_status && data[0]) begin"},
    {"name": "clear by any STATUS write", "old": CLEAR, "new": "end else if (write_status) begin"},
    {"name": "clear by any address", "old": CLEAR, "new": "end else if (write && data[1]) begin"},
    {"name": "clear wins over set", "old": PRIORITY, "new": PRIORITY_SWAPPED},
    {"name": "reset value flipped", "old": RESET, "new": "if (!rst_n) begin\n      egress_held_q <= 1'b1;"},
    {"name": "reset lost", "old": RESET, "new": "if (!rst_n) begin\n      egress_held_q <= egress_held_q;"},
    {"name": "read term dropped", "old": READ, "new": "read_data[1:0] = {1'b0, status_q};"},
    {"name": "read term on bit 2", "old": READ, "new": "read_data[2:0] = {egress_held_q, 1'b0, status_q};"},
    {"name": "read bits swapped", "old": READ, "new": "read_data[1:0] = {status_q, egress_held_q};"},
]


def added_lines(patch, path):
    lines = set()
    current = None
    for line in patch.read_text().splitlines():
        if line.startswith("+++ "):
            current = line[4:].split("\t")[0].removeprefix("b/")
        elif line.startswith("+") and current == path and line[1:].strip():
            lines.add(line[1:].strip())
    return lines


# A mutant must change exactly one place, and only lines that the change request added.
def mutate(text, mutant, fresh):
    old = mutant["old"]
    new = mutant["new"]
    if old == new:
        raise ValueError("its edit changes nothing")
    count = text.count(old)
    if count != 1:
        raise ValueError(f"its text is found {count} times")
    start = text.index(old)
    first = text.rfind("\n", 0, start) + 1
    last = text.find("\n", start + len(old))
    touched = text[first:last if last >= 0 else len(text)].splitlines()
    foreign = [line.strip() for line in touched if line.strip() and line.strip() not in fresh]
    if foreign:
        raise ValueError(f"it edits a line that the change did not add: {foreign[0]}")
    return text.replace(old, new)


def file_list(folder, rtl):
    design = json.loads(DESIGN.read_text())
    lines = ["+define+FUNCTIONAL"]
    for name in design["files"] + design["bench"]["files"]:
        path = ROOT / name
        lines.append(str(rtl if path == SOURCE else path))
    lines += [f"-v {KIT / name}" for name in KIT_MODELS]
    listing = folder / "files.f"
    listing.write_text("\n".join(lines) + "\n")
    return listing


# A run passes only when the bench's last line is BENCH PASS and it printed no BENCH FAIL.
def run_bench(folder, rtl, runs, seed, top):
    listing = file_list(folder, rtl)
    results = []
    for plusargs in runs:
        name = plusargs.replace("+", "").replace("=", "_").replace(" ", "_")
        log = folder / f"{name}.log"
        try:
            result = subprocess.run([str(SIMULATE), str(listing), top, str(seed), *plusargs.split(), f"+seed={seed}"],
                                    cwd=ROOT, capture_output=True, text=True, timeout=600)
        except subprocess.TimeoutExpired:
            log.write_text("timed out after 600 s\n")
            results.append((plusargs, False, "timed out"))
            continue
        log.write_text(result.stdout + result.stderr)
        lines = [line.strip() for line in result.stdout.splitlines() if line.strip()]
        passed = result.returncode == 0 and "BENCH FAIL" not in result.stdout and lines[-1:] == ["BENCH PASS"]
        first_error = next((line for line in lines if line.startswith("ERROR")), None)
        reason = first_error or (lines[-1] if lines else f"no output, exit {result.returncode}")
        results.append((plusargs, passed, reason))
    return results


def folder_name(name):
    return re.sub(r"[^a-z0-9]+", "_", name.lower()).strip("_")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Run hand-written mutants of the EGRESS_HELD logic against the bench.")
    parser.add_argument("--list", type=Path, help="JSON list of mutants ({name, old, new}) instead of the built-in one")
    parser.add_argument("--runs", nargs="+", default=list(RUNS), help="plusargs of each bench run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=1, help="simulations side by side")
    arguments = parser.parse_args(argv)

    if not os.access(SIMULATE, os.X_OK):
        print(f"FAIL: no simulator hook at {SIMULATE}")
        return 1
    missing = [str(KIT / name) for name in KIT_MODELS if not (KIT / name).is_file()]
    if missing:
        print(f"FAIL: no kit model {missing[0]}")
        return 1
    fresh = added_lines(RTL_PATCH, TARGET)
    if not SOURCE.is_file() or not fresh or not all(line in SOURCE.read_text() for line in fresh):
        print(f"FAIL: {SOURCE} is not the patched file, run make eco-sources first")
        return 1
    mutants = json.loads(arguments.list.read_text()) if arguments.list else MUTANTS
    top = json.loads(DESIGN.read_text())["bench"]["top"]
    original = SOURCE.read_text()

    # MUTANT SOURCES
    failures = []
    jobs = [("unmutated", SOURCE)]
    for mutant in mutants:
        folder = BUILD / folder_name(mutant["name"])
        folder.mkdir(parents=True, exist_ok=True)
        try:
            text = mutate(original, mutant, fresh)
        except ValueError as error:
            failures.append(f"mutant '{mutant['name']}' is not usable: {error}")
            continue
        rtl = folder / Path(TARGET).name
        rtl.write_text(text)
        jobs.append((mutant["name"], rtl))

    # SIMULATIONS
    def simulate(job):
        name, rtl = job
        folder = BUILD / folder_name(name)
        folder.mkdir(parents=True, exist_ok=True)
        return name, run_bench(folder, rtl, arguments.runs, arguments.seed, top)

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        outcomes = list(pool.map(simulate, jobs))

    # VERDICT
    caught = 0
    for name, results in outcomes:
        if name == "unmutated":
            for plusargs, passed, reason in results:
                print(f"{'pass' if passed else 'FAIL'}      unmutated, {plusargs}: {reason}")
                if not passed:
                    failures.append(f"the unmutated design fails {plusargs}")
            continue
        failed = [(plusargs, reason) for plusargs, passed, reason in results if not passed]
        if failed:
            caught += 1
            print(f"caught    {name}, {failed[0][0]}: {failed[0][1]}")
        else:
            print(f"SURVIVED  {name}")
            failures.append(f"mutant '{name}' survived")
    for line in failures:
        print(f"FAIL: {line}")
    print(f"{caught} of {len(mutants)} mutants caught, logs in {BUILD.relative_to(ROOT)}")
    if failures:
        print("MUTANTS FAIL")
        return 1
    print("MUTANTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
