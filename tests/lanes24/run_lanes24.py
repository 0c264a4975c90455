#!/usr/bin/env python3
# ============================================================================
# run_lanes24.py : the whole block at LANES 24 against the model
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "lanes24"
SRAM = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

sys.path.insert(0, str(ROOT / "tests"))
import gen_cases                                      # noqa: E402

LANES = 24
THREADS = "3"
RUN_SECONDS = 600

MACROS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# Taps from this lag on lie beyond the words reserved at LANES 16.
RESERVE_AT_16 = 64


# ----------------------------------------------------------------------------
# Package at LANES 24
# ----------------------------------------------------------------------------

# LANES lives in cir_pkg, which no parameter override reaches, so the package
# is copied with that one line changed and every other RTL file is read as is.
def package(folder):
    text = (ROOT / "rtl/cir_pkg.sv").read_text()
    pattern = re.compile(r"^(\s*parameter int LANES\s*=\s*)\d+;", re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit("FAIL: rtl/cir_pkg.sv holds no single 'parameter int LANES' line")
    folder.mkdir(parents=True, exist_ok=True)
    path = folder / "cir_pkg.sv"
    path.write_text(pattern.sub(rf"\g<1>{LANES};", text))
    return path


# ----------------------------------------------------------------------------
# Case files from the model at LANES 24
# ----------------------------------------------------------------------------

# The runs of tests/gen_cases.py read its LANES and WINDOW when they are
# called, so setting both here writes every case for 24 lanes.
def cases(folder, names):
    gen_cases.LANES = LANES
    gen_cases.WINDOW = 4 * LANES
    folder.mkdir(parents=True, exist_ok=True)
    for name in names:
        run = gen_cases.RUNS[name]()
        if run.block.lanes != LANES:
            sys.exit(f"FAIL: run {name} was written for LANES {run.block.lanes}")
        run.write(folder, watchdog_us=int(3 * run.time_ns / 1000) + 500)


def high_taps(path):
    """STS tap beats at lag 64 and above that the case compares, per case."""
    counts = {}
    case = None
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "n":
            case = fields[1]
            counts[case] = 0
        elif fields[0] in ("e", "m"):
            beat = int(fields[2], 16)
            mask = int(fields[3], 16) if fields[0] == "m" else (1 << 64) - 1
            kind = beat >> 60
            index = (beat >> 48) & 0x3FF
            if kind == 0x2 and index >= RESERVE_AT_16 and (mask & 0xFFFF_FFFF_FFFF) == 0xFFFF_FFFF_FFFF:
                counts[case] += 1
    return counts


# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

def build(package_path):
    for name in MACROS:
        if not (SRAM / name).is_file():
            sys.exit(f"FAIL: SRAM model {SRAM / name} not found (is PDK_ROOT set?)")
    design = json.loads((ROOT / "design.json").read_text())
    sources = [str(package_path) if name == "rtl/cir_pkg.sv" else str(ROOT / name) for name in design["files"]]
    command = [
        "verilator", "--binary", "--timing", "-j", THREADS,
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
        "-DFUNCTIONAL", "--top-module", "bimini_cir_tb",
        "--Mdir", str(BUILD / "obj"), "-o", "bench",
        str(ROOT / "tb/cell_models.sv"),
        *[str(SRAM / name) for name in MACROS],
        *sources,
        str(ROOT / "tb/bimini_cir_tb.sv"),
    ]
    log = BUILD / "build.log"
    with open(log, "w") as stream:
        result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode:
        sys.exit(f"FAIL: Verilator build at LANES {LANES} failed, see {log}")
    return BUILD / "obj" / "bench"


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The bench reads tests/cases/NAME.txt from its working folder, so it runs in
# BUILD, where the 24-lane cases stand.
def run(bench, name, taps):
    log = BUILD / f"{name}.log"
    start = time.monotonic()
    try:
        result = subprocess.run([str(bench), f"+test={name}"], cwd=BUILD, capture_output=True, text=True,
                                timeout=RUN_SECONDS)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        result = None
        text = f"run stopped after {RUN_SECONDS} s\n"
    log.write_text(text)
    seconds = time.monotonic() - start

    passed_cases = dict(re.findall(r"^case (\S+) passed: (.*)$", text, re.M))
    failure = re.search(r"^BENCH FAIL: case (\S+).*$", text, re.M)
    failed_case = failure.group(1) if failure else None
    passed = result is not None and result.returncode == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    reaching = [case for case in taps if taps[case]]
    print(f"{name}: {'PASS' if passed else 'FAIL'}, {len(passed_cases)} of {len(taps)} cases passed, "
          f"{len(reaching)} with taps above lag 63, {seconds:.1f} s")

    # Cases that reach the words above 63, and every case that did not pass
    for case in taps:
        if case in passed_cases and not taps[case]:
            continue
        verdict = "passed" if case in passed_cases else ("failed" if case == failed_case else "not run")
        print(f"  {case:34s} {verdict:8s} {taps[case]:4d} taps above lag 63   {passed_cases.get(case, '')}")
    for figure in re.findall(r"^FIGURE (input_rate_pct .*)$", text, re.M):
        print(f"  {figure}")
    if failure:
        print(f"  {failure.group(0)}")
    if not passed and not failure:
        print(f"  no BENCH PASS line, log {log}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Run the top-level testbench at LANES 24.")
    parser.add_argument("runs", nargs="*", default=list(gen_cases.RUNS))
    arguments = parser.parse_args()
    start = time.monotonic()

    BUILD.mkdir(parents=True, exist_ok=True)
    package_path = package(BUILD / "rtl")
    case_folder = BUILD / "tests" / "cases"
    cases(case_folder, arguments.runs)
    bench = build(package_path)
    print(f"LANES {LANES}: {4 * LANES} reserved STS words, {256 - 4 * LANES} ring words, "
          f"built in {time.monotonic() - start:.1f} s")

    results = {name: run(bench, name, high_taps(case_folder / f"{name}.txt")) for name in arguments.runs}
    failed = [name for name, passed in results.items() if not passed]
    print(f"LANES {LANES}: {len(results) - len(failed)} runs passed, {len(failed)} failed"
          f"{' (' + ', '.join(failed) + ')' if failed else ''}, {time.monotonic() - start:.1f} s in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
