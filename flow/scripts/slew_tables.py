#!/usr/bin/env python3
"""Write a block's timing view whose input constraints are tables of the arriving slew.

OpenSTA's write_timing_model gives each setup and hold check on an input pin one scalar, at the
slew that the session sets on that input and at no derate. abstract.tcl (with MXQ_VIEW_SLEWS)
writes that model as a frame, and each data input's setup and hold constraints at several slews
from the session's own checks (derates included) into a checks file. This script puts them into
the frame, each constraint a table indexed by constrained_pin_transition, so that the top prices
the slew that its wire delivers at each pin, and gives every input pin a max_transition at the
design's slew limit.

    slew_tables.py --out VIEW.lib --max-transition 320 --frame A_frame.lib --checks A_checks.txt

The checks file has one line an input and slew: NAME SLEW SETUP_RISE SETUP_FALL HOLD_RISE HOLD_FALL
in ps, '-' where no path reaches a register. Every constraint of the frame must have a value at
every slew, and every value must have its constraint in the frame.
"""
import argparse
import re
import sys

SCALAR = re.compile(r"^(\s*)(rise|fall)_constraint\(scalar\) \{\s*$")
VALUES = re.compile(r'^(\s*)values\("([-+0-9.eE]+)"\);\s*$')
TEMPLATE = "constraint_slew"


def fail(message):
    sys.exit(f"slew_tables: {message}")


def read_file(path):
    try:
        with open(path) as handle:
            return handle.read().split("\n")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


COLUMNS = {("setup", "rise"): 2, ("setup", "fall"): 3, ("hold", "rise"): 4, ("hold", "fall"): 5}


def read_checks(path):
    """name -> {(check, edge): [value at each slew]}, and the slews"""
    rows = {}
    slews = []
    for number, line in enumerate(read_file(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 6:
            fail(f"{path} line {number}: {len(fields)} fields, not 6")
        name = fields[0].strip("{}")
        try:
            slew = float(fields[1])
            values = [None if field == "-" else float(field) for field in fields[2:]]
        except ValueError:
            fail(f"{path} line {number}: not a number where one belongs: {line.strip()}")
        rows.setdefault(name, []).append((slew, values))
        if slew not in slews:
            slews.append(slew)
    if len(slews) < 2:
        fail(f"{path} gives fewer than two slews")
    if slews != sorted(slews):
        fail(f"{path}: the slews must rise")
    table = {}
    for name, entries in rows.items():
        if [slew for slew, _ in entries] != slews:
            fail(f"{path}: {name} is not given at each slew once, in order")
        for (check, edge), column in COLUMNS.items():
            values = [values[column - 2] for _, values in entries]
            if all(value is None for value in values):
                continue
            if any(value is None for value in values):
                fail(f"{path}: {name} has a {check} path at some slews only")
            table.setdefault(name, {})[(check, edge)] = values
    return table, slews


def merge(frame, table, slews, max_transition):
    index = ",".join(f"{slew:g}" for slew in slews)
    out = []
    used = set()
    pin = None
    check = None
    pending = None
    template_written = False
    for number, line in enumerate(frame, 1):
        if pending is not None:
            if not VALUES.match(line):
                fail(f"frame line {number}: a scalar constraint without one value")
            key = (check, pending[1])
            if pin not in table or key not in table[pin]:
                fail(f"frame line {number}: {pin} has a {check} constraint that no check gives")
            used.add((pin, key))
            values = ",".join(f"{value:.5f}" for value in table[pin][key])
            out.append(f'{pending[0]}  index_1("{index}");')
            out.append(f'{pending[0]}  values("{values}");')
            pending = None
            continue
        found = re.match(r'^\s*pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
            check = None
        if "timing_type" in line:
            kind = re.search(r"timing_type\s*:\s*(\w+)", line).group(1)
            if kind in ("setup_falling", "hold_falling"):
                fail(f"frame line {number}: {kind} is not taken, only checks on the rising clock")
            check = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind)
        scalar = SCALAR.match(line)
        if scalar and check:
            out.append(f"{scalar.group(1)}{scalar.group(2)}_constraint({TEMPLATE}) {{")
            pending = (scalar.group(1), scalar.group(2))
            continue
        out.append(line)
        if line.strip().startswith("lu_table_template(") and not template_written:
            # the new template goes after the model's own, once that one is closed
            template_written = "open"
        elif template_written == "open" and line.strip() == "}":
            out.append(f"  lu_table_template({TEMPLATE}) {{")
            out.append("    variable_1 : constrained_pin_transition;")
            out.append(f'    index_1("{index}");')
            out.append("  }")
            template_written = True
        if re.match(r'^\s*direction : input;\s*$', line):
            out.append(f"{line[:len(line) - len(line.lstrip())]}max_transition : {max_transition:g};")
    if pending is not None:
        fail("the frame ends inside a constraint")
    if template_written is not True:
        fail("the frame has no lu_table_template to follow")
    unused = sorted(f"{name} {check} {edge}" for name, checks in table.items() for check, edge in checks
                    if (name, (check, edge)) not in used)
    if unused:
        fail(f"{len(unused)} checks have no constraint in the frame, such as {', '.join(unused[:4])}")
    if not used:
        fail("no setup or hold constraint found")
    return out, len(used)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", required=True)
    parser.add_argument("--max-transition", type=float, required=True,
                        help="slew limit in ps for every input pin of the view")
    parser.add_argument("--frame", required=True, help="the model written without input slews")
    parser.add_argument("--checks", required=True, help="the inputs' constraints at each slew")
    args = parser.parse_args()
    table, slews = read_checks(args.checks)
    if args.max_transition > slews[-1]:
        fail("the limit lies beyond the largest slew of the tables")
    out, tables = merge(read_file(args.frame), table, slews, args.max_transition)
    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"slew_tables: {args.out}: {tables} constraints over {len(slews)} slews")


if __name__ == "__main__":
    main()
