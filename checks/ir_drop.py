# =============================================================================
# ir_drop.py : static supply drop of each level against its share
# =============================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_report import Verdict, cannot_run, figure, need_file, run_logged

# The specification's 3% per rail, shared equally between the levels. The sum
# of both levels is held to the whole limit at the solved supply and at the
# slow corner's.
DROP_LIMIT_PCT = 1.5
SUM_LIMIT_PCT = 3.0
SLOW_SUPPLY = 1.08
# Power that the solver places on the grid, against all that timing counts.
# The solver prints its total to three digits, hence the margin.
ATTACHED_MIN_PCT = 99.0
# Pins that the simulated activity may leave out before it is taken as the
# activity of another netlist
UNANNOTATED_MAX_PCT = 1.0

SLICES = ("u_slice0", "u_slice1", "u_slice2", "u_slice3")
SCOPE = "activity_tb/bench/dut"
SESSION_SECONDS = 3600

# The routing reads the platform's technology LEF. IR_TECH_LEF names another
# copy, and is there only to show the check failing on a damaged file.
TECH_LEF = os.environ.get("IR_TECH_LEF",
                          f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")

slice_db, slice_spef, top_db, top_spef, views, activity, output = sys.argv[1:8]
os.makedirs(output, exist_ok=True)
verdict = Verdict("ir_drop")


def lef_resistances(path):
    """Sheet resistance of each routing layer and resistance of each cut, in ohm, by layer."""
    try:
        with open(path) as handle:
            text = re.sub(r"#.*", "", handle.read())
    except (OSError, UnicodeDecodeError) as error:
        cannot_run(f"technology LEF {path} cannot be read: {error}")
    resistances = {}
    layers = re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S)
    for name, body in layers:
        kind = re.findall(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if len(kind) != 1:
            cannot_run(f"{path}: unread TYPE of layer {name}")
        if kind[0] not in ("ROUTING", "CUT"):
            continue
        statement = r"RESISTANCE\s+RPERSQ\s+(\S+)" if kind[0] == "ROUTING" else r"RESISTANCE\s+(\S+)"
        values = re.findall(rf"^\s*{statement}\s*;", body, re.M)
        if len(values) > 1:
            cannot_run(f"{path}: layer {name} has {len(values)} resistances")
        if values:
            try:
                resistances[name] = (kind[0], float(values[0]))
            except ValueError:
                cannot_run(f"{path}: unread resistance '{values[0]}' of layer {name}")
    if not any(kind == "ROUTING" for kind, value in resistances.values()):
        cannot_run(f"{path}: no routing layer with a sheet resistance")
    return resistances


# -----------------------------------------------------------------------------
# Grid resistances from the technology LEF
# -----------------------------------------------------------------------------

resistances = lef_resistances(TECH_LEF)
print(f"grid resistances from {TECH_LEF}")
for name, (kind, value) in resistances.items():
    unit = "ohm/sq" if kind == "ROUTING" else "ohm per cut"
    print(f"  {name:<10} {value:>8g} {unit}")

# The workload's activity comes from the power check's netlist simulation. It
# must be newer than the databases and simulated from their stage.
need_file(activity, "workload activity (make check-idle-power writes it)")
record = need_file(f"{os.path.dirname(activity)}/activity_sources.txt", "record of the simulated netlists")
with open(record) as handle:
    simulated = dict(line.split() for line in handle if not line.startswith("#"))
for level, database in (("cir_slice", slice_db), ("bimini_cir", top_db)):
    need_file(database, "database")
    if os.path.getmtime(activity) < os.path.getmtime(database):
        cannot_run(f"{activity} is older than {database}: run make check-idle-power again")
    stage = os.path.splitext(database)[0]
    if os.path.splitext(simulated.get(level, ""))[0] != stage:
        cannot_run(f"{activity} was simulated from {simulated.get(level)}, not from the stage of {database}")


def session(level, database, spef, scope, sources, block_power, tag):
    log = f"{output}/ir_drop_{tag}.log"
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_DB=database, CHECK_SPEF=spef, CHECK_CORNER="typ",
                       CHECK_SDC=f"constraints/{level}.sdc", CHECK_VIEWS=views, CHECK_SCOPE=scope,
                       CHECK_SAIF=activity, CHECK_SOURCES=sources, CHECK_OUT=output, CHECK_TECH_LEF=TECH_LEF,
                       CHECK_LEF_RESISTANCE=" ".join(f"{name} {value!r}" for name, (kind, value) in resistances.items()),
                       CHECK_BLOCK_POWER=" ".join(f"{name} {power:.6e}" for name, power in block_power.items()))
    text = run_logged(["openroad", "-no_splash", "-no_init", "-exit", "-threads",
                       os.environ.get("CHECK_THREADS", "3"), "checks/ir_drop.tcl"],
                      log, SESSION_SECONDS, "OpenROAD", environment)
    power = re.search(r"^POWER \S+ \S+ (\S+)$", text, re.M)
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    drops = re.findall(r"^DROP \S+ (\S+) (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    used = re.findall(r"^RESISTANCE \S+ (\S+) (\S+) (\S+)$", text, re.M)
    if not power or not annotated or not unannotated or len(drops) != 2 or not used:
        cannot_run(f"unread report in {log}")
    layers = sorted({name for net, name, value in used}, key=list(resistances).index)
    print(f"{tag}: the solver used the LEF's figures on {', '.join(layers)}")
    missing = int(unannotated.group(1))
    share = 100.0 * missing / max(1, missing + int(annotated.group(1)))
    if share > UNANNOTATED_MAX_PCT:
        cannot_run(f"{tag}: {missing} pins ({share:.1f}%) have no simulated activity, so {activity} "
                   f"was not simulated from {database}")
    if missing:
        print(f"{tag}: {missing} pins without simulated activity")
    return float(power.group(1)), {net: [float(value) for value in values] for net, *values in drops}


def judge(tag, drops):
    for net, (drop, supply, drawn, expected) in drops.items():
        attached = 100.0 * drawn / expected
        print(f"{tag} {net}: worst drop {drop * 1e3:.2f} mV, {drawn * 1e3:.2f} mW on the grid "
              f"of {expected * 1e3:.2f} mW")
        verdict.require(attached >= ATTACHED_MIN_PCT, f"{tag} {net}: only {attached:.1f}% of the power "
                        "reaches the grid, so some supply pins are unconnected")
        yield net, drop, supply


def level_share(level, worst, supply):
    for net, drop in worst.items():
        percent = 100.0 * drop / supply
        slow_percent = 100.0 * drop / SLOW_SUPPLY
        print(f"{level} {net}: {drop * 1e3:.2f} mV, {percent:.3f}% of {supply:g} V, "
              f"{slow_percent:.3f}% of {SLOW_SUPPLY:g} V")
        figure(f"ir_drop_{level}_{net}_pct", percent, 3)
        figure(f"ir_drop_{level}_{net}_1p08v_pct", slow_percent, 3)
        verdict.require(percent <= DROP_LIMIT_PCT, f"{level} {net} drop {percent:.3f}%, limit {DROP_LIMIT_PCT}%")


# -----------------------------------------------------------------------------
# Each slice's own grid, fed at its TopMetal1 pins
# -----------------------------------------------------------------------------

slice_power = {}
worst = {"cir_slice": {}, "bimini_cir": {}}
for name in SLICES:
    power, drops = session("cir_slice", slice_db, slice_spef, f"{SCOPE}/{name}", "pins", {}, f"cir_slice_{name}")
    slice_power[name] = power
    for net, drop, supply in judge(f"cir_slice as {name}", drops):
        worst["cir_slice"][net] = max(worst["cir_slice"].get(net, 0.0), drop)
level_share("cir_slice", worst["cir_slice"], supply)

# -----------------------------------------------------------------------------
# The top's grid, fed from the block edge, with each slice's power at its pins
# -----------------------------------------------------------------------------

power, drops = session("bimini_cir", top_db, top_spef, SCOPE, "strap_ends", slice_power, "bimini_cir")
print(f"bimini_cir: {power * 1e3:.2f} mW of its own, slices {', '.join(f'{value * 1e3:.2f}' for value in slice_power.values())} mW")
for net, drop, supply in judge("bimini_cir", drops):
    worst["bimini_cir"][net] = drop
level_share("bimini_cir", worst["bimini_cir"], supply)

# -----------------------------------------------------------------------------
# Both levels against the whole limit
# -----------------------------------------------------------------------------

# Each level's worst point is taken, and the two need not lie over each other,
# so the sum bounds the drop from the strap ends to any slice cell.
for net in ("VDD", "VSS"):
    total = worst["cir_slice"][net] + worst["bimini_cir"][net]
    for rail in (supply, SLOW_SUPPLY):
        percent = 100.0 * total / rail
        print(f"both levels {net}: {total * 1e3:.2f} mV, {percent:.3f}% of {rail:g} V, "
              f"limit {SUM_LIMIT_PCT}% ({SUM_LIMIT_PCT * rail * 10:.1f} mV)")
        figure(f"ir_drop_both_levels_{net}{'' if rail == supply else '_1p08v'}_pct", percent, 3)
        verdict.require(percent <= SUM_LIMIT_PCT, f"both levels {net} drop {percent:.3f}% of {rail:g} V, "
                        f"limit {SUM_LIMIT_PCT}%")
verdict.finish()
