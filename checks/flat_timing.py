# =============================================================================
# flat_timing.py : setup and hold across the hierarchy, both corners and modes
# =============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Verdict, cannot_run, figure, run_logged, signoff_inputs

# TOP_SDC gives the functional constraints of a top built from other sources
MODES = {"func": os.environ.get("TOP_SDC", "constraints/bimini_cir.sdc"), "shift": "constraints/bimini_cir_shift.sdc"}
CORNERS = ("slow", "fast")
SESSION_SECONDS = 3600

slice_netlist, top_netlist, output = sys.argv[1:4]


verdict = Verdict("flat_timing")
os.makedirs(output, exist_ok=True)
slacks = {}

# -----------------------------------------------------------------------------
# One OpenSTA session for each mode and corner
# -----------------------------------------------------------------------------

for mode, sdc in MODES.items():
    for corner in CORNERS:
        slice_files = signoff_inputs("cir_slice", slice_netlist, corner)
        top_files = signoff_inputs("bimini_cir", top_netlist, corner)
        print(f"{mode} {corner}: top {top_files[0]}, {top_files[1]}; slice {slice_files[0]}, {slice_files[1]}")
        environment = dict(os.environ,
                           CHECK_MODE=mode, CHECK_CORNER=corner, CHECK_SDC=sdc,
                           CHECK_SLICE_NETLIST=slice_files[0], CHECK_SLICE_SPEF=slice_files[1],
                           CHECK_TOP_NETLIST=top_files[0], CHECK_TOP_SPEF=top_files[1],
                           CHECK_REPORT=f"{output}/flat_timing_{mode}_{corner}.rpt")
        log = f"{output}/flat_timing_{mode}_{corner}.log"
        text = run_logged(["sta", "-no_init", "-no_splash", "-exit", "checks/flat_timing.tcl"],
                          log, SESSION_SECONDS, f"OpenSTA on {mode} {corner}", environment)
        found = re.findall(r"^SLACK (\S+) (\S+) (\S+) (setup|hold) (\S+)(?: (\S+))?$", text, re.M)
        if not found:
            cannot_run(f"no slack in {log}")
        for found_mode, found_corner, clock, check, slack, endpoint in found:
            if slack == "none":
                continue
            slacks[(mode, corner, clock, check)] = (float(slack), endpoint)

# -----------------------------------------------------------------------------
# Worst slack per clock
# -----------------------------------------------------------------------------

for (mode, corner, clock, check), (slack, endpoint) in sorted(slacks.items()):
    figure(f"flat_{check}_slack_{mode}_{corner}_{clock}_ns", slack)
    verdict.require(slack >= 0, f"{check} {mode} {corner} {clock}: {slack:.3f} ns at {endpoint}")
for mode in MODES:
    for corner in CORNERS:
        if not any(key[0] == mode and key[1] == corner for key in slacks):
            verdict.require(False, f"no timed path in {mode} {corner}")
verdict.finish()
