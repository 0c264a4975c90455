#!/usr/bin/env python3
# =============================================================================
# model_checks.py : put the measured input checks into the timing model
# =============================================================================
#
# Usage: model_checks.py CHECKS OUT_LIB
#
# CHECKS is the table that flow/model_checks.tcl measured, NAME_checks.txt.
# Beside it, views.tcl wrote the model's arcs at each clock slew of the table,
# NAME_arcs_SLEW.lib. The model written to OUT_LIB is the arcs at the lowest
# clock slew, with these changes:
#   - every setup_rising and hold_rising group of an input pin gets tables
#     over the input's slew and the clock's slew in place of its single
#     values, and an input that the table times but the arcs lack gets the
#     groups added;
#   - every delay and transition table of an output pin, over its load only,
#     becomes a table over the clock's slew and the load, from the arcs at
#     each clock slew;
#   - each output arc gets a second arc from the same clock whose delays are
#     earlier by the spread between the latest and the earliest arrival that
#     flow/model_checks.tcl measured at each clock slew (NAME_spreads.txt).
#     The parent takes the later of the two arcs for setup and the earlier
#     for hold.
# The delays stay without derate, since the parent's derates apply to them.
#
# The script stops, and writes nothing, on a check that the arcs have and the
# table does not time, on a row it cannot read, on a table that lacks a slew
# pair, on a missing arcs file, on output arcs that do not match between
# the clock slews, and on an output arc whose spread was not measured.

import os
import re
import sys

TEMPLATE = "model_check_template"
ARC_TEMPLATE = "clock_slew"


def fail(message):
    print(f"model_checks.py: {message}", file=sys.stderr)
    sys.exit(1)


def read_checks(path):
    """{(pin, clock, edge): {(data_slew, clock_slew): (setup, hold)}}"""
    checks = {}
    data_slews = set()
    clock_slews = set()
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 7 or fields[2] not in ("rise", "fall"):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            pin, clock, edge, data_slew, clock_slew, setup, hold = fields
            try:
                values = tuple(None if value == "none" else float(value) for value in (setup, hold))
                key = (float(data_slew), float(clock_slew))
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            data_slews.add(key[0])
            clock_slews.add(key[1])
            checks.setdefault((pin, clock, edge), {})[key] = values
    if not checks:
        fail(f"{path} has no rows")
    return checks, sorted(data_slews), sorted(clock_slews)


SPREAD_ROUNDING = 0.001


def read_spreads(path, clock_slews):
    """{(pin, clock, edge): {clock_slew: latest - earliest}}"""
    spreads = {}
    if not os.path.isfile(path):
        fail(f"no spread table {path}")
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 6 or fields[2] not in ("rise", "fall"):
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            pin, clock, edge, clock_slew, latest, earliest = fields
            if "none" in (latest, earliest):
                if latest != earliest:
                    fail(f"{path}:{number}: only one of the latest and earliest arrivals is timed")
                continue
            try:
                spread = float(latest) - float(earliest)
                clock_slew = float(clock_slew)
            except ValueError:
                fail(f"{path}:{number}: cannot read '{line.strip()}'")
            # The earliest arrival may pass the latest by the delay
            # calculator's rounding between its min and max slews: by up to
            # 0.00015 ns at scan_out[4] and [5] of the patched top (slow,
            # functional mode). More than 0.001 ns, a tenth of the models'
            # bound, is an error of the table.
            if spread < -SPREAD_ROUNDING:
                fail(f"{path}:{number}: the earliest arrival is later than the latest "
                     f"by more than {SPREAD_ROUNDING} ns")
            spreads.setdefault((pin, clock, edge), {})[clock_slew] = max(spread, 0.0)
    for key, by_slew in spreads.items():
        if sorted(by_slew) != clock_slews:
            fail(f"{path}: {' '.join(key)} is not timed at every clock slew")
    return spreads


def table(values_by_slews, data_slews, clock_slews, index, where):
    rows = []
    timed = 0
    for data_slew in data_slews:
        row = []
        for clock_slew in clock_slews:
            if (data_slew, clock_slew) not in values_by_slews:
                fail(f"{where}: no row at data slew {data_slew} and clock slew {clock_slew}")
            value = values_by_slews[(data_slew, clock_slew)][index]
            if value is not None:
                timed += 1
                row.append(f"{value:.5f}")
        rows.append('"' + ", ".join(row) + '"')
    if timed == 0:
        return None
    if timed != len(data_slews) * len(clock_slews):
        fail(f"{where}: timed at {timed} of {len(data_slews) * len(clock_slews)} slew pairs")
    return rows


def group_text(kind, clock, rise, fall, data_slews, clock_slews, indent):
    pad = " " * indent
    lines = [f"{pad}timing() {{", f'{pad}  related_pin : "{clock}";', f"{pad}  timing_type : {kind};"]
    for name, rows in (("rise_constraint", rise), ("fall_constraint", fall)):
        if rows is None:
            continue
        lines.append(f"{pad}  {name}({TEMPLATE}) {{")
        lines.append(f'{pad}    index_1("{", ".join(f"{s:.5f}" for s in data_slews)}");')
        lines.append(f'{pad}    index_2("{", ".join(f"{s:.5f}" for s in clock_slews)}");')
        lines.append(f"{pad}    values({', '.join(rows)});")
        lines.append(f"{pad}  }}")
    lines.append(f"{pad}}}")
    return "\n".join(lines) + "\n"


def group_end(text, start):
    """Index after the brace that closes the group whose body starts at start."""
    depth = 1
    index = start
    brace = re.compile(r"[{}]")
    while depth:
        found = brace.search(text, index)
        if found is None:
            fail("a group never closes")
        depth += 1 if found.group() == "{" else -1
        index = found.end()
    return index


def pin_groups(text):
    """{pin: body} of every pin group of a library."""
    groups = {}
    for match in re.finditer(r'^( *)pin\("([^"]+)"\) \{\n', text, re.M):
        groups[match.group(2)] = text[match.end():group_end(text, match.end())]
    return groups


LOAD_TABLE = re.compile(r'( *)(cell_rise|cell_fall|rise_transition|fall_transition)\((\w+)\) \{\n'
                        r'\s*index_1\("([^"]*)"\);\n\s*values\("([^"]*)"\);\n\s*\}\n')


def output_tables(pin, body, other_bodies, clock_slews, spreads):
    """An output pin's load tables as tables over the clock's slew and the
    load, and a second, earlier arc from each clock."""
    if any(other is None for other in other_bodies):
        fail(f"output {pin} is missing from the arcs at another clock slew")
    own = list(LOAD_TABLE.finditer(body))
    theirs = [list(LOAD_TABLE.finditer(other)) for other in other_bodies]
    for found in theirs:
        if [(m.group(2), m.group(4)) for m in found] != [(m.group(2), m.group(4)) for m in own]:
            fail(f"output {pin}: its tables differ in kind or load index between clock slews")
    if len(re.findall(r"cell_rise|cell_fall|rise_transition|fall_transition", body)) != len(own):
        fail(f"output {pin}: a delay or transition table is not a table over the load")
    result = []
    position = 0
    for number, table in enumerate(own):
        pad = table.group(1)
        rows = [table.group(5)] + [found[number].group(5) for found in theirs]
        result.append(body[position:table.start()])
        result.append(f"{pad}{table.group(2)}({ARC_TEMPLATE}_{table.group(3)}) {{\n"
                      f'{pad}  index_1("{", ".join(f"{s:.5f}" for s in clock_slews)}");\n'
                      f'{pad}  index_2("{table.group(4)}");\n'
                      f"{pad}  values({', '.join(chr(34) + row + chr(34) for row in rows)});\n"
                      f"{pad}}}\n")
        position = table.end()
    result.append(body[position:])
    body = "".join(result)

    # The earlier arc of each timing group: delays less the spread of the
    # clock slew's row and the output's edge.
    earlier = []
    for group in re.finditer(r'( *)timing\(\) \{\n\s*related_pin : "([^"]+)";\n(?:.*\n)*?\1\}\n', body):
        clock = group.group(2)
        text = group.group(0)
        for edge, name in (("rise", "cell_rise"), ("fall", "cell_fall")):
            if f"{name}(" not in text:
                continue
            if (pin, clock, edge) not in spreads:
                fail(f"output {pin}: no spread measured for its {edge} arc from {clock}")
            by_slew = spreads[(pin, clock, edge)]

            def lower(values):
                rows = re.findall(r'"([^"]*)"', values.group(1))
                if len(rows) != len(clock_slews):
                    fail(f"output {pin}: {name} has {len(rows)} rows for {len(clock_slews)} clock slews")
                shifted = []
                for row, clock_slew in zip(rows, clock_slews):
                    shifted.append('"' + ",".join(f"{float(value) - by_slew[clock_slew]:.5f}"
                                                  for value in row.split(",")) + '"')
                return f"values({', '.join(shifted)});"

            start = text.index(f"{name}(")
            end = text.index("}", start)
            text = text[:start] + re.sub(r"values\((.*)\);", lower, text[start:end], count=1) + text[end:]
        earlier.append(text)
    if not earlier:
        fail(f"output {pin} has no arc")
    closing = body.rstrip().rfind("\n") + 1
    return body[:closing] + "".join(earlier) + body[closing:]


def main():
    if len(sys.argv) != 3:
        fail("usage: model_checks.py CHECKS OUT_LIB")
    checks_path, out_path = sys.argv[1:]
    if not checks_path.endswith("_checks.txt"):
        fail(f"{checks_path} is not named NAME_checks.txt")
    checks, data_slews, clock_slews = read_checks(checks_path)
    arcs = []
    for clock_slew in clock_slews:
        path = f"{checks_path[:-len('_checks.txt')]}_arcs_{clock_slew:.2f}.lib"
        try:
            arcs.append(open(path).read())
        except OSError as error:
            fail(f"cannot read the arcs at clock slew {clock_slew}: {error}")
    text = arcs[0]
    others = [pin_groups(other) for other in arcs[1:]]
    spreads = read_spreads(f"{checks_path[:-len('_checks.txt')]}_spreads.txt", clock_slews)

    def measured(pin, clock, kind):
        index = 0 if kind == "setup_rising" else 1
        tables = []
        for edge in ("rise", "fall"):
            key = (pin, clock, edge)
            rows = table(checks[key], data_slews, clock_slews, index, f"{pin} {edge}") if key in checks else None
            tables.append(rows)
        return tables

    # Pin groups of the model: 'pin("NAME") {' up to its closing brace.
    out = []
    position = 0
    replaced = 0
    added = 0
    outputs = 0
    done = set()
    for match in re.finditer(r'^( *)pin\("([^"]+)"\) \{\n', text, re.M):
        indent, pin = len(match.group(1)), match.group(2)
        start = match.end()
        depth = 1
        index = start
        while depth:
            brace = re.compile(r"[{}]").search(text, index)
            if brace is None:
                fail(f"pin {pin}: group never closes")
            depth += 1 if brace.group() == "{" else -1
            index = brace.end()
        body = text[start:index]
        out.append(text[position:start])
        position = index
        if re.search(r"direction : output;", body):
            out.append(output_tables(pin, body, [groups.get(pin) for groups in others], clock_slews, spreads))
            outputs += 1
            continue
        if not re.search(r"direction : input;", body):
            out.append(body)
            continue
        clocks = sorted({clock for (name, clock, _) in checks if name == pin})
        new_body = body
        for kind in ("setup_rising", "hold_rising"):
            pattern = re.compile(r'( *)timing\(\) \{\n\s*related_pin : "([^"]+)";\n\s*timing_type : '
                                 + kind + r';\n(?:.*\n)*?\1\}\n')
            seen = set()

            def replace(group):
                nonlocal replaced
                clock = group.group(2)
                rise, fall = measured(pin, clock, kind)
                for name, rows in (("rise_constraint", rise), ("fall_constraint", fall)):
                    if name in group.group(0) and rows is None:
                        fail(f"{pin}: the model has a {kind} {name} against {clock} that the table does not time")
                seen.add(clock)
                replaced += 1
                return group_text(kind, clock, rise, fall, data_slews, clock_slews, len(group.group(1)))

            new_body = pattern.sub(replace, new_body)
            for clock in clocks:
                if clock in seen:
                    continue
                rise, fall = measured(pin, clock, kind)
                if rise is None and fall is None:
                    continue
                closing = new_body.rstrip().rfind("\n") + 1
                new_body = (new_body[:closing]
                            + group_text(kind, clock, rise, fall, data_slews, clock_slews, indent + 2)
                            + new_body[closing:])
                added += 1
        done.add(pin)
        out.append(new_body)
    out.append(text[position:])
    result = "".join(out)

    missing = sorted({pin for (pin, _, _) in checks} - done)
    if missing:
        fail(f"{len(missing)} measured inputs are not pins of the model, for example {missing[0]}")

    header = (f"  lu_table_template({TEMPLATE}) {{\n"
              f"    variable_1 : constrained_pin_transition;\n"
              f"    variable_2 : related_pin_transition;\n"
              f'    index_1("{", ".join(f"{s:.5f}" for s in data_slews)}");\n'
              f'    index_2("{", ".join(f"{s:.5f}" for s in clock_slews)}");\n'
              f"  }}\n")
    for name, loads in re.findall(r'lu_table_template\((\w+)\) \{\n\s*variable_1 : total_output_net_capacitance;\n'
                                  r'\s*index_1\("([^"]*)"\);', result):
        header += (f"  lu_table_template({ARC_TEMPLATE}_{name}) {{\n"
                   f"    variable_1 : input_net_transition;\n"
                   f"    variable_2 : total_output_net_capacitance;\n"
                   f'    index_1("{", ".join(f"{s:.5f}" for s in clock_slews)}");\n'
                   f'    index_2("{loads}");\n'
                   f"  }}\n")
    for name in set(re.findall(rf"\({ARC_TEMPLATE}_(\w+)\)", result)):
        if f"lu_table_template({ARC_TEMPLATE}_{name})" not in header:
            fail(f"the arcs use a table {name} that is not a template over the load")
    anchor = re.search(r"^  lu_table_template\(", result, re.M)
    if anchor is None:
        anchor = re.search(r"^  type \(", result, re.M)
    if anchor is None:
        fail("the model has no template or type group to put the check template before")
    result = result[:anchor.start()] + header + result[anchor.start():]
    result = result.replace('  comment                        : "";',
                            '  comment                        : "Generated by flow/model_checks.py from '
                            'write_timing_model arcs at each clock slew and the input checks that '
                            'flow/model_checks.tcl measured with the level\'s derates";', 1)
    with open(out_path, "w") as lib:
        lib.write(result)
    print(f"model_checks.py: {replaced} checks replaced, {added} added, {outputs} outputs' arcs over "
          f"{len(clock_slews)} clock slews, checks over {len(data_slews)} data slews x {len(clock_slews)} "
          f"clock slews, {out_path}")


if __name__ == "__main__":
    main()
