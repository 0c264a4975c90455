# =============================================================================
# model_boundary.py : slice timing model against the flat layout
# =============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Verdict, cannot_run, figure, need_file, run_logged, signoff_inputs

MODES = {"func": "constraints/bimini_cir.sdc", "shift": "constraints/bimini_cir_shift.sdc"}
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")
SESSION_SECONDS = 3600

# The model may read at most 10 ps more slack than the flat layout at any pin.
# Its checks are single values and its delays are interpolated between load
# points, so a correct model still differs by a few picoseconds. 10 ps is
# 0.14% of the core_clk period.
OPTIMISM_LIMIT = 0.010

slice_netlist, top_netlist, views, output = sys.argv[1:5]


def pin_slacks(session, mode, corner, environment):
    """Worst setup and hold slack through every slice pin, by pin name."""
    log = f"{output}/model_boundary_{session}_{mode}_{corner}.log"
    text = run_logged(["sta", "-threads", os.environ.get("CHECK_THREADS", "3"), "-no_init", "-no_splash",
                       "-exit", "checks/model_boundary.tcl"],
                      log, SESSION_SECONDS, f"OpenSTA {session} on {mode} {corner}",
                      dict(environment, CHECK_SESSION=session))
    found = re.findall(r"^PIN (\S+) (input|output) (\S+) (\S+)$", text, re.M)
    if not found:
        cannot_run(f"no slice pin in {log}")
    return {pin: (direction, None if setup == "none" else float(setup), None if hold == "none" else float(hold))
            for pin, direction, setup, hold in found}


verdict = Verdict("model_boundary")
os.makedirs(output, exist_ok=True)

# -----------------------------------------------------------------------------
# Model and flat sessions of each corner and mode
# -----------------------------------------------------------------------------

for corner in CORNERS:
    model = need_file(f"{views}/cir_slice_{corner}.lib", f"slice timing model at {corner}")
    slice_files = signoff_inputs("cir_slice", slice_netlist, corner)
    top_files = signoff_inputs("bimini_cir", top_netlist, corner)
    rows = []
    summary = []

    for mode, sdc in MODES.items():
        print(f"{mode} {corner}: model {model}; top {top_files[0]}, {top_files[1]}; "
              f"slice {slice_files[0]}, {slice_files[1]}")
        environment = dict(os.environ,
                           CHECK_CORNER=corner, CHECK_SDC=sdc, CHECK_SLICE_MODEL=model,
                           CHECK_SLICE_NETLIST=slice_files[0], CHECK_SLICE_SPEF=slice_files[1],
                           CHECK_TOP_NETLIST=top_files[0], CHECK_TOP_SPEF=top_files[1])
        hier = pin_slacks("hier", mode, corner, environment)
        flat = pin_slacks("flat", mode, corner, environment)
        if set(flat) - set(hier):
            cannot_run(f"{len(set(flat) - set(hier))} slice pins of the flat netlist are not in the model, "
                       f"for example {sorted(set(flat) - set(hier))[0]}")

        # A pin is compared where both sessions time it. A path that only the
        # flat netlist has is a check that the model lacks, so it fails.
        for index, check in enumerate(CHECKS, start=1):
            differences = []
            model_only = 0
            for pin in sorted(flat):
                direction = flat[pin][0]
                model_slack = hier[pin][index]
                flat_slack = flat[pin][index]
                if flat_slack is None:
                    model_only += model_slack is not None
                    continue
                if model_slack is None:
                    verdict.require(False, f"{check} {mode} {corner} {pin}: flat slack {flat_slack:.3f} ns "
                                    f"and no path in the model")
                    continue
                difference = model_slack - flat_slack
                differences.append((difference, pin))
                rows.append((mode, pin, direction, check, model_slack, flat_slack, difference))
                verdict.require(difference <= OPTIMISM_LIMIT,
                                f"{check} {mode} {corner} {pin}: model {model_slack:.3f} ns, "
                                f"flat {flat_slack:.3f} ns, optimistic by {difference:.3f} ns")

            tag = f"{check}_{mode}_{corner}"
            figure(f"model_pins_{tag}", len(differences))
            if not differences:
                verdict.require(False, f"no slice pin timed in both sessions, {check} {mode} {corner}")
                continue
            optimism, optimism_pin = max(differences)
            pessimism, pessimism_pin = min(differences)
            over = sum(1 for difference, pin in differences if difference > OPTIMISM_LIMIT)
            figure(f"model_optimism_{tag}_ns", optimism)
            figure(f"model_pessimism_{tag}_ns", -pessimism)
            figure(f"model_optimistic_pins_{tag}", over)
            line = (f"{check} {mode} {corner}: {len(differences)} pins, {over} over the limit, most optimistic "
                    f"{optimism:+.3f} ns at {optimism_pin}, most pessimistic {pessimism:+.3f} ns at "
                    f"{pessimism_pin}, {model_only} timed in the model only")
            print(line)
            summary.append(line)

    # -------------------------------------------------------------------------
    # Table of the corner
    # -------------------------------------------------------------------------

    table = f"{output}/model_boundary_{corner}.txt"
    with open(table, "w") as handle:
        handle.write(f"# Generated by checks/model_boundary.py from {model} against the flat netlists "
                     f"{top_files[0]} and {slice_files[0]}, {corner} corner.\n")
        handle.write("# Difference is model slack less flat slack, positive where the model is optimistic. "
                     f"The limit is {OPTIMISM_LIMIT:.3f} ns.\n")
        for line in summary:
            handle.write(f"# {line}\n")
        handle.write(f"{'mode':<6} {'pin':<28} {'direction':<9} {'check':<5} {'model_ns':>9} {'flat_ns':>9} "
                     f"{'difference_ns':>13}\n")
        for mode, pin, direction, check, model_slack, flat_slack, difference in rows:
            handle.write(f"{mode:<6} {pin:<28} {direction:<9} {check:<5} {model_slack:9.3f} {flat_slack:9.3f} "
                         f"{difference:+13.3f}\n")
    print(f"table: {table}")

verdict.finish()
