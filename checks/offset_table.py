# =============================================================================
# offset_table.py : offset record by clock branch, both corners
# =============================================================================

import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import cannot_run, figure, need_file, read_rows, run_logged, signoff_inputs

CORNERS = ("slow", "fast")
SLICE_CLOCK_PIN = "core_clk"
SESSION_SECONDS = 3600
PATTERNS_SHOWN = 3

offset_file, slow_top, slow_slice, fast_top, fast_slice, slice_netlist, top_netlist, output = sys.argv[1:9]
folder = os.path.dirname(output) or "."


def read_sinks(top_table, slice_table):
    """Late arrival and branch of every sink by clock, slice sinks joined through their slice's clock pin."""
    tables = {}
    for path in (top_table, slice_table):
        tables[path] = [(clock, kind, pin, float(late), branch)
                        for clock, kind, pin, late, early, branch in read_rows(path, 6, "clock sink table")]

    sinks = collections.defaultdict(dict)
    for clock, kind, pin, late, branch in tables[top_table]:
        if kind != "block":
            sinks[clock][pin] = (late, branch)
            continue
        instance, port = pin.rsplit("/", 1)
        if port != SLICE_CLOCK_PIN:
            cannot_run(f"{top_table}: slice clock pin {pin} is not {SLICE_CLOCK_PIN}")
        for inner_clock, inner_kind, inner_pin, inner_late, inner_branch in tables[slice_table]:
            inner = ",".join(f"{instance}/{cell}" for cell in inner_branch.split(",") if cell != "-")
            sinks[clock][f"{instance}/{inner_pin}"] = (late + inner_late, f"{branch},{instance},{inner}")
    return sinks


def name_pattern(pins):
    """The commonest instance name patterns of a group, with their counts."""
    counts = collections.Counter()
    for pin in pins:
        instance = pin.rsplit("/", 1)[0]
        scope = re.match(r"[^./]+[./]", instance)
        if scope:
            counts[scope.group(0) + "*"] += 1
        else:
            counts[re.sub(r"\d+", "*", instance)] += 1
    shown = [f"{pattern} ({count})" for pattern, count in counts.most_common(PATTERNS_SHOWN)]
    if len(counts) > PATTERNS_SHOWN:
        shown.append(f"{len(counts) - PATTERNS_SHOWN} more")
    return ", ".join(shown)


# -----------------------------------------------------------------------------
# Sinks, offsets and the layout they were measured on
# -----------------------------------------------------------------------------

inputs = {corner: (signoff_inputs("cir_slice", slice_netlist, corner), signoff_inputs("bimini_cir", top_netlist, corner))
          for corner in CORNERS}
need_file(offset_file, "offset record of make check-offsets")
measured = os.path.getmtime(offset_file)
for slice_files, top_files in inputs.values():
    for path in slice_files + top_files:
        if os.path.getmtime(path) > measured:
            cannot_run(f"{path} is newer than {offset_file}, run make check-offsets again")

sinks = {"slow": read_sinks(slow_top, slow_slice), "fast": read_sinks(fast_top, fast_slice)}

offset_pins = collections.defaultdict(set)
for clock, kind, offset, pin, branch in read_rows(offset_file, 5, "offset record of make check-offsets"):
    offset_pins[clock].add(pin)

for clock, pins in offset_pins.items():
    for corner in CORNERS:
        missing = pins - set(sinks[corner].get(clock, {}))
        if missing:
            cannot_run(f"{len(missing)} offset sinks of {clock} are not in the {corner} sink tables, "
                       f"for example {sorted(missing)[0]}")

# -----------------------------------------------------------------------------
# Main group and offset groups of each clock
# -----------------------------------------------------------------------------

# An offset group is the set of offset sinks below one tap, the first cell of
# their branch that drives no sink of the main group.
main_rows = []
groups = []
for clock in sorted(sinks["slow"]):
    main = [pin for pin in sinks["slow"][clock] if pin not in offset_pins[clock]]
    if not main:
        cannot_run(f"every sink of {clock} is an offset")
    main_cells = set()
    for pin in main:
        main_cells.update(sinks["slow"][clock][pin][1].split(","))
    main_mean = {}
    for corner in CORNERS:
        arrivals = [sinks[corner][clock][pin][0] for pin in main if pin in sinks[corner][clock]]
        if len(arrivals) != len(main):
            cannot_run(f"{len(main) - len(arrivals)} main sinks of {clock} are not in the {corner} sink tables")
        main_mean[corner] = statistics.fmean(arrivals)
        main_rows.append((clock, corner, len(arrivals), min(arrivals), max(arrivals), main_mean[corner],
                          max(arrivals) - min(arrivals)))

    taps = collections.defaultdict(list)
    for pin in sorted(offset_pins[clock]):
        branch = [cell for cell in sinks["slow"][clock][pin][1].split(",") if cell != "-"]
        tap = next((cell for cell in branch if cell not in main_cells), branch[-1] if branch else "-")
        taps[tap].append(pin)
    for tap, pins in sorted(taps.items()):
        offsets = {corner: statistics.fmean(sinks[corner][clock][pin][0] for pin in pins) - main_mean[corner]
                   for corner in CORNERS}
        groups.append((clock, tap, pins, offsets))

groups.sort(key=lambda group: -abs(group[3]["slow"]))
figure("offset_groups", len(groups))

# -----------------------------------------------------------------------------
# Paths of each group, flat at each corner
# -----------------------------------------------------------------------------

paths = {}
if groups:
    group_file = f"{folder}/offset_groups.txt"
    with open(group_file, "w") as handle:
        handle.write("# Generated by checks/offset_table.py: group number and sink clock pin.\n")
        for number, (clock, tap, pins, offsets) in enumerate(groups, start=1):
            for pin in pins:
                handle.write(f"{number} {pin}\n")
    for corner in CORNERS:
        (slice_signoff, slice_spef), (top_signoff, top_spef) = inputs[corner]
        environment = dict(os.environ, CHECK_SESSION="flat", CHECK_CORNER=corner,
                           CHECK_SDC="constraints/bimini_cir.sdc", CHECK_GROUPS=group_file,
                           CHECK_SLICE_NETLIST=slice_signoff, CHECK_SLICE_SPEF=slice_spef,
                           CHECK_TOP_NETLIST=top_signoff, CHECK_TOP_SPEF=top_spef)
        log = f"{folder}/offset_paths_{corner}.log"
        text = run_logged(["sta", "-threads", os.environ.get("CHECK_THREADS", "3"), "-no_init", "-no_splash",
                           "-exit", "checks/offset_paths.tcl"], log, SESSION_SECONDS,
                          f"OpenSTA on the offset groups at {corner}", environment)
        found = re.findall(r"^PATH (\d+) (launch|capture) (setup|hold) (\S+) (\S+) (\S+)$", text, re.M)
        if len(found) != 4 * len(groups):
            cannot_run(f"{len(found)} of {4 * len(groups)} group paths in {log}")
        for number, direction, check, slack, start, end in found:
            paths[(int(number), corner, direction, check)] = (None if slack == "none" else float(slack),
                                                              start, end)

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

def slack_text(number, corner, direction, check):
    slack = paths[(number, corner, direction, check)][0]
    return "none" if slack is None else f"{slack:+.3f}"


with open(output, "w") as handle:
    handle.write(f"# Generated by checks/offset_table.py (make offset-table) from {offset_file} and the clock sink\n"
                 f"# tables of both levels at slow and fast, on sign-off's netlists and parasitics. Do not edit.\n\n")
    handle.write("Scheduled clock offsets of bimini_cir\n\n")
    handle.write("Each clock's main group is the 0.8 ns window of late arrival at the slow corner that holds most\n"
                 "of its sinks. The main groups are given below in ns, slice sinks included.\n\n")
    handle.write(f"{'clock':<9} {'corner':<6} {'sinks':>6} {'min':>7} {'max':>7} {'mean':>7} {'skew':>7}\n")
    for clock, corner, count, low, high, mean, skew in main_rows:
        handle.write(f"{clock:<9} {corner:<6} {count:>6} {low:7.3f} {high:7.3f} {mean:7.3f} {skew:7.3f}\n")
    handle.write("\n")

    if not groups:
        handle.write("No sink lies outside its clock's main group, so no clock offset is scheduled.\n")
    else:
        handle.write("Every other sink is a scheduled offset. The offset groups are listed below, each by the first\n"
                     "clock tree cell of its branch that drives no sink of the main group (its tap).\n\n")
        width = max(len(tap) for clock, tap, pins, offsets in groups)
        handle.write(f"{'group':>5}  {'clock':<9} {'tap':<{width}} {'sinks':>6}  names\n")
        for number, (clock, tap, pins, offsets) in enumerate(groups, start=1):
            handle.write(f"{number:>5}  {clock:<9} {tap:<{width}} {len(pins):>6}  {name_pattern(pins)}\n")
        handle.write("\nThe offset of a group is its mean late arrival less that of the main group, in ns. Launch\n"
                     "paths start in the group and end at a register outside it, capture paths start outside and\n"
                     "end in it. The worst slack of each is given in ns, functional mode, with recovery counted as\n"
                     "setup and removal as hold.\n\n")
        handle.write(f"{'group':>5}  {'corner':<6} {'offset':>7} {'launch_setup':>12} {'launch_hold':>11} "
                     f"{'capture_setup':>13} {'capture_hold':>12}\n")
        for number, (clock, tap, pins, offsets) in enumerate(groups, start=1):
            for corner in CORNERS:
                handle.write(f"{number:>5}  {corner:<6} {offsets[corner]:+7.3f} "
                             f"{slack_text(number, corner, 'launch', 'setup'):>12} "
                             f"{slack_text(number, corner, 'launch', 'hold'):>11} "
                             f"{slack_text(number, corner, 'capture', 'setup'):>13} "
                             f"{slack_text(number, corner, 'capture', 'hold'):>12}\n")
        handle.write("\nThe worst paths are these.\n\n")
        handle.write(f"{'group':>5}  {'corner':<6} {'path':<8} {'check':<5} {'slack':>7}  startpoint -> endpoint\n")
        for number in range(1, len(groups) + 1):
            for corner in CORNERS:
                for direction in ("launch", "capture"):
                    for check in ("setup", "hold"):
                        slack, start, end = paths[(number, corner, direction, check)]
                        if slack is None:
                            continue
                        handle.write(f"{number:>5}  {corner:<6} {direction:<8} {check:<5} {slack:+7.3f}  "
                                     f"{start} -> {end}\n")

for number, (clock, tap, pins, offsets) in enumerate(groups, start=1):
    print(f"group {number}: {clock} {tap}, {len(pins)} sinks, offset slow {offsets['slow']:+.3f} ns, "
          f"fast {offsets['fast']:+.3f} ns")
print(f"offset table: {output}")
