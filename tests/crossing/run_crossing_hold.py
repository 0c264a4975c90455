#!/usr/bin/env python3
# ============================================================================
# run_crossing_hold.py : bench runs with the crossing hold checks
# ============================================================================

import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "crossing_hold"
SRAM = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
MACROS = [
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "RM_IHPSG13_1P_256x32_c2_bm_bist.v",
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v",
    "RM_IHPSG13_2P_256x32_c2_bm_bist.v",
]
THREADS = "3"
RUN_SECONDS = 300

with open(ROOT / "design.json") as handle:
    design = json.load(handle)
period = design["clocks"][0]["period_ns"]

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The flags follow sign-off's bench build, with the project's cell models.
BUILD.mkdir(parents=True, exist_ok=True)
sources = [str(SRAM / name) for name in MACROS] + ["tb/cell_models.sv"] + design["files"] + \
    design["bench"]["files"] + ["tests/crossing/crossing_hold_tb.sv"]
missing = [source for source in sources if not (ROOT / source).is_file()]
if missing:
    print("FAIL missing sources:", " ".join(missing))
    sys.exit(1)
build = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
         "--x-initial", "unique", "--x-assign", "unique", "-j", THREADS, "--top-module", "crossing_hold_tb",
         "--Mdir", str(BUILD / "obj"), "-o", "sim", *sources]
made = subprocess.run(build, cwd=ROOT, capture_output=True, text=True)
if made.returncode != 0:
    print(made.stdout[-2000:], made.stderr[-2000:])
    print("FAIL build")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failures = []
totals = [0, 0, 0]
print(f"{'run':<28} {'records':>8} {'marker':>8} {'armed_s':>8} {'reads':>8}")
for plusargs in design["bench"]["plusargs"]:
    name = ",".join(argument.lstrip("+") for argument in plusargs.split())
    log = BUILD / f"{name}.log"
    command = [str(BUILD / "obj" / "sim"), *plusargs.split(), f"+period_ns={period}"]
    try:
        ran = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=RUN_SECONDS)
        text = ran.stdout + ran.stderr
        status = ran.returncode
    except subprocess.TimeoutExpired:
        text = f"ran past {RUN_SECONDS} s\n"
        status = -1
    log.write_text(text)

    records = re.search(r"^HOLD records (\d+)$", text, re.M)
    marker = re.search(r"^HOLD marker_figures windows (\d+)$", text, re.M)
    terms = re.search(r"^HOLD frame_terms windows (\d+) reads (\d+)$", text, re.M)
    counts = [int(found.group(1)) for found in (records, marker, terms) if found]
    if terms:
        counts.append(int(terms.group(2)))
    if len(counts) == 4:
        print(f"{name:<28} {counts[0]:>8} {counts[1]:>8} {counts[2]:>8} {counts[3]:>8}")
        totals = [total + count for total, count in zip(totals, counts[1:])]
    else:
        print(f"{name:<28} no window counts")

    errors = [line for line in text.splitlines() if "%Error" in line or "BENCH FAIL" in line or "HOLD FAIL" in line]
    for line in errors[:5]:
        print(f"  {line}")
    if status != 0 or errors or "BENCH PASS" not in text or len(counts) != 4:
        failures.append(name)

# Every window kind must have been exercised somewhere.
print(f"{'total':<28} {'':>8} {totals[0]:>8} {totals[1]:>8} {totals[2]:>8}")
for failure in failures:
    print("FAIL", failure)
if 0 in totals:
    print("FAIL a window kind that no run checked")
print(f"crossing hold: {len(design['bench']['plusargs']) - len(failures)} runs passed, {len(failures)} failed")
sys.exit(1 if failures or 0 in totals else 0)
