#!/usr/bin/env python3
"""Kit update: a copy of the ASAP7 platform with the banned cells marked dont_use and wire capacitance raised."""
import argparse
import collections
import gzip
import itertools
import pathlib
import re
import sys

# wire capacitance by routing layer (Metal n in the extraction rules is Mn)
CAPACITANCE_SCALE = {1: 1.08, 2: 1.08, 3: 1.08, 4: 1.05, 5: 1.05, 6: 1.05, 7: 1.05}

# the estimate for signal and clock wires of any layer takes the larger rise
WIRE_ESTIMATE_SCALE = max(CAPACITANCE_SCALE.values())

VTS = ("LVT", "RVT", "SLVT", "SRAM")


def fail(message):
    print(f"kit_update: error: {message}", file=sys.stderr)
    sys.exit(1)


# Liberty reading

def open_text(path):
    return gzip.open(path, "rt") if path.suffix == ".gz" else open(path)


GROUP = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
KEPT = {"function", "direction", "next_state", "clocked_on", "dont_use", "area"}


class Cell:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.attributes = {}
        self.pins = {}
        self.sequential = []
        self.statetable = False


def read_liberty(path):
    """Cells of one Liberty file, with their pins, functions and register groups."""
    library = None
    cells = {}
    stack = []
    cell = None
    pin = None
    in_comment = False
    with open_text(path) as text:
        for number, line in enumerate(text):
            if in_comment or "/*" in line:
                kept = []
                position = 0
                while position < len(line):
                    if in_comment:
                        end = line.find("*/", position)
                        if end < 0:
                            position = len(line)
                        else:
                            in_comment = False
                            position = end + 2
                    else:
                        start = line.find("/*", position)
                        if start < 0:
                            kept.append(line[position:])
                            position = len(line)
                        else:
                            kept.append(line[position:start])
                            in_comment = True
                            position = start + 2
                line = "".join(kept)
            opening = line.count("{")
            closing = line.count("}")
            if opening:
                match = GROUP.match(line)
                if not match or opening > 1 or closing:
                    fail(f"{path}:{number + 1}: unread group line: {line.strip()}")
                kind, argument = match.group(1), match.group(2).strip('"')
                stack.append(kind)
                if kind == "library":
                    library = argument
                elif kind == "cell" and len(stack) == 2:
                    cell = Cell(argument, number)
                    if argument in cells:
                        fail(f"{path}: cell {argument} twice")
                    cells[argument] = cell
                elif kind == "pin" and cell is not None and len(stack) == 3:
                    pin = {}
                    cell.pins[argument] = pin
                elif kind in ("ff", "latch") and cell is not None and len(stack) == 3:
                    pin = None
                    cell.sequential.append({"kind": kind})
                elif kind == "statetable" and cell is not None:
                    cell.statetable = True
                continue
            if closing:
                # a statetable closes on the line of its last table row
                if closing > 1 or not line.rstrip().endswith("}"):
                    fail(f"{path}:{number + 1}: unread closing line: {line.strip()}")
                if not stack:
                    fail(f"{path}:{number + 1}: unbalanced braces")
                kind = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
                if kind == "pin" and len(stack) == 2:
                    pin = None
                continue
            if cell is None or len(stack) not in (2, 3):
                continue
            match = ATTRIBUTE.match(line)
            if not match or match.group(1) not in KEPT:
                continue
            key, value = match.group(1), match.group(2).strip('"')
            if len(stack) == 2:
                cell.attributes[key] = value
            elif stack[-1] == "pin" and pin is not None:
                pin[key] = value
            elif stack[-1] in ("ff", "latch"):
                cell.sequential[-1][key] = value
    if stack or in_comment:
        fail(f"{path}: ends inside a group or comment")
    if library is None or not cells:
        fail(f"{path}: no library or no cells")
    return library, cells


# Boolean functions

TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def parse_function(text):
    """A Liberty function as nested tuples: ('var', name), ('not', x), ('and', a, b), ('or', a, b), ('xor', a, b)."""
    tokens = []
    for name, symbol in TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif symbol.strip():
            tokens.append(("symbol", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = peek()
        if kind == "symbol" and value == "!":
            take()
            node = ("not", primary())
        elif kind == "symbol" and value == "(":
            take()
            node = disjunction()
            if take() != ("symbol", ")"):
                raise ValueError("missing )")
        elif kind == "name":
            take()
            node = ("const", value == "1") if value in ("0", "1") else ("var", value)
        else:
            raise ValueError(f"unexpected {value}")
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("symbol", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "symbol" and value in ("*", "&"):
                take()
                node = ("and", node, exclusive())
            elif kind == "name" or (kind == "symbol" and value in ("(", "!")):
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek()[0] == "symbol" and peek()[1] in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(f"trailing {tokens[position][1]}")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return not evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    return set().union(*(variables(child) for child in tree[1:] if isinstance(child, tuple)))


def truth_table(tree, inputs):
    """Bit k is the value with input i set where bit i of k is set."""
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: bool(row >> index & 1) for index, name in enumerate(inputs)}
        if evaluate(tree, values):
            table |= 1 << row
    return table


def minimal_true_sets(table, count):
    """Minimal sets of inputs at 1 that make a positive unate function 1, or None if it is not positive unate."""
    rows = [row for row in range(1 << count) if table >> row & 1]
    for row in rows:
        for index in range(count):
            if not table >> (row | 1 << index) & 1:
                return None
    minimal = [row for row in rows if not any(other != row and other & row == other for other in rows)]
    return minimal


def and_or_terms(table, count):
    """Term sizes when the function is an OR of ANDs with every input in exactly one term, else None."""
    minimal = minimal_true_sets(table, count)
    if not minimal:
        return None
    covered = 0
    for row in minimal:
        if covered & row:
            return None
        covered |= row
    if covered != (1 << count) - 1:
        return None
    return sorted((bin(row).count("1") for row in minimal), reverse=True)


def complement(table, count):
    return ~table & ((1 << (1 << count)) - 1)


def dual(table, count):
    """f(!x) for every row x."""
    full = (1 << count) - 1
    return sum(1 << row for row in range(1 << count) if table >> (full ^ row) & 1)


def depends_on(table, count, index):
    return any((table >> row & 1) != (table >> (row ^ 1 << index) & 1) for row in range(1 << count))


def cofactor(table, count, index, value):
    """Table over the other inputs with input index held at value."""
    result = 0
    for row in range(1 << (count - 1)):
        low = row & ((1 << index) - 1)
        high = row >> index
        full = low | value << index | high << (index + 1)
        if table >> full & 1:
            result |= 1 << row
    return result


def is_scan_mux(table, count):
    """A register's next state that selects between two inputs (data and scan data) by a third."""
    if count != 3:
        return False
    for select in range(count):
        low, high = cofactor(table, count, select, 0), cofactor(table, count, select, 1)
        low_uses = [index for index in range(2) if depends_on(low, 2, index)]
        high_uses = [index for index in range(2) if depends_on(high, 2, index)]
        if len(low_uses) == 1 and len(high_uses) == 1 and low_uses != high_uses:
            return True
    return False


# cells

DRIVE = re.compile(r"^(\d*)(?:p(\d+))?([A-Za-z]*)$")


def drive_of(name):
    """Drive strength from the cell's drive field (after the last x of its base name): x5p33 is 5.33."""
    base = name.split("_ASAP7_")[0]
    if "x" not in base:
        return None, None
    stem, field = base.rsplit("x", 1)
    match = DRIVE.match(field)
    if not match or not (match.group(1) or match.group(2)):
        return None, None
    whole = int(match.group(1) or 0)
    fraction = float("0." + match.group(2)) if match.group(2) else 0.0
    return stem, whole + fraction


class Kind:
    """What the ban rules need to know about a cell, from its Liberty view."""

    def __init__(self, cell, vt, path):
        self.name = cell.name
        self.vt = vt
        self.path = path
        self.stem, self.drive = drive_of(cell.name)
        self.dont_use = cell.attributes.get("dont_use", "false").lower() == "true"
        self.inputs = sorted(name for name, pin in cell.pins.items() if pin.get("direction") == "input")
        self.outputs = sorted(name for name, pin in cell.pins.items() if pin.get("direction") == "output")
        self.family = None
        self.table = None
        self.signature = None
        functions = {name: cell.pins[name].get("function") for name in self.outputs}
        try:
            if cell.sequential or cell.statetable:
                self.sequential(cell, functions)
            elif len(self.outputs) == 1 and functions[self.outputs[0]]:
                self.combinational(parse_function(functions[self.outputs[0]]))
        except (ValueError, KeyError) as error:
            fail(f"{path}: {cell.name}: function not read ({error})")

    def combinational(self, tree):
        unknown = variables(tree) - set(self.inputs)
        if unknown:
            raise ValueError(f"names {sorted(unknown)} are not input pins")
        count = len(self.inputs)
        self.table = truth_table(tree, self.inputs)
        self.signature = ("logic", tuple(self.inputs), tuple(self.outputs), self.table)
        if count == 1 and self.table == 0b10:
            self.family = "buffer"
        elif count == 1 and self.table == 0b01:
            self.family = "inverter"
        elif count == 4:
            inner = complement(self.table, count)
            terms = and_or_terms(inner, count)
            if terms and len(terms) > 1 and terms[0] > 1:
                self.family = "AOI" + "".join(map(str, terms))
                return
            # f is an OR-AND-invert exactly when f(!x) is an OR of ANDs
            terms = and_or_terms(dual(self.table, count), count)
            if terms and len(terms) > 1 and terms[0] > 1:
                self.family = "OAI" + "".join(map(str, terms))

    def sequential(self, cell, functions):
        registers = tuple(sorted((group["kind"], group.get("next_state", ""), group.get("clocked_on", ""))
                                 for group in cell.sequential))
        self.signature = ("register", tuple(self.inputs), tuple(sorted(functions.items())), registers)
        for group in cell.sequential:
            if group["kind"] != "ff" or "next_state" not in group:
                continue
            tree = parse_function(group["next_state"])
            used = sorted(variables(tree))
            if set(used) - set(self.inputs):
                raise ValueError(f"next_state names {sorted(set(used) - set(self.inputs))}")
            if is_scan_mux(truth_table(tree, used), len(used)):
                self.family = "scan flop"


def banned_family(kind):
    """The ban family of a cell, or None where the cell stays allowed."""
    if kind.family in ("buffer", "inverter"):
        if kind.drive is None:
            fail(f"{kind.name}: a {kind.family} without a drive field")
        if kind.drive != int(kind.drive):
            return f"{kind.family}, fractional drive"
    if kind.family and kind.family[:3] in ("AOI", "OAI"):
        return f"four-input {kind.family}"
    if kind.family == "scan flop" and kind.vt == "SLVT":
        return "SLVT scan flop"
    return None


def library_vt(library, path):
    found = [vt for vt in VTS if f"_{vt}_" in f"_{library}_"]
    if len(found) != 1:
        fail(f"{path}: no threshold voltage in the library name {library}")
    return found[0]


def pin_map(kind, other, table):
    """Input pins of kind mapped onto other's so that other computes table, or None."""
    if len(other.inputs) != len(kind.inputs) or len(other.outputs) != 1 or other.table is None:
        return None
    count = len(kind.inputs)
    # the same names first, so that a cell with kind's own pins keeps them
    orders = itertools.chain([tuple(kind.inputs)] if set(other.inputs) == set(kind.inputs) else [],
                             itertools.permutations(other.inputs))
    for order in orders:
        mapping = dict(zip(kind.inputs, order))
        position = {name: other.inputs.index(mapping[name]) for name in kind.inputs}
        remapped = 0
        for row in range(1 << count):
            moved = sum(1 << position[name] for index, name in enumerate(kind.inputs) if row >> index & 1)
            if other.table >> moved & 1:
                remapped |= 1 << row
        if remapped == table:
            mapping[kind.outputs[0]] = other.outputs[0]
            return mapping
    return None


def replacement(kind, allowed):
    """Nearest allowed cell of the same function with its pin map, and for a four-input AOI or OAI
    the inverter after it."""
    def nearest(candidates, floor):
        ranked = sorted(candidates, key=lambda other: (other.stem != kind.stem, other.drive < floor,
                                                         abs(other.drive - floor), other.name))
        return ranked[0] if ranked else None

    same_pins = {name: name for name in kind.inputs + kind.outputs}
    same_vt = [other for other in allowed if other.vt == kind.vt and other.drive is not None
               and other.drive == int(other.drive)]
    if kind.family in ("buffer", "inverter"):
        match = nearest([other for other in same_vt if other.signature == kind.signature], kind.drive)
        return (match, None, same_pins) if match else None
    if kind.family == "scan flop":
        lvt = [other for other in allowed if other.vt == "LVT" and other.signature == kind.signature]
        match = nearest(lvt, kind.drive)
        return (match, None, same_pins) if match else None
    inverse = complement(kind.table, len(kind.inputs))
    gate = nearest([other for other in same_vt if pin_map(kind, other, inverse)], 1)
    inverter = nearest([other for other in same_vt if other.family == "inverter"], max(kind.drive, 1))
    if not gate or not inverter:
        return None
    return gate, inverter, pin_map(kind, gate, inverse)


# wire capacitance

LAYER_RC = re.compile(r"^(set_layer_rc\s+-layer\s+M(\d+)\s+.*-capacitance\s+)(\S+)(.*)$")
WIRE_RC = re.compile(r"^(set_wire_rc\s+-(signal|clock)\s+.*-capacitance\s+)(\S+)(.*)$")


def update_set_rc(source, target):
    lines = []
    changes = []
    for line in source.read_text().splitlines():
        match = LAYER_RC.match(line)
        if match and int(match.group(2)) in CAPACITANCE_SCALE:
            scale = CAPACITANCE_SCALE[int(match.group(2))]
            value = float(match.group(3))
            line = f"{match.group(1)}{value * scale:.6E}{match.group(4)}"
            changes.append((f"M{match.group(2)}", value, value * scale))
        match = WIRE_RC.match(line)
        if match:
            value = float(match.group(3))
            line = f"{match.group(1)}{value * WIRE_ESTIMATE_SCALE:.6E}{match.group(4)}"
            changes.append((f"{match.group(2)} wires", value, value * WIRE_ESTIMATE_SCALE))
        lines.append(line)
    layers = {name for name, _, _ in changes}
    missing = [f"M{layer}" for layer in CAPACITANCE_SCALE if f"M{layer}" not in layers]
    if missing:
        fail(f"{source}: no set_layer_rc capacitance for {' '.join(missing)}")
    target.write_text("# The kit update's wire capacitance: +8% on M1 to M3, +5% on M4 to M7, +8% on the\n"
                      "# estimates for signal and clock wires of any layer.\n" + "\n".join(lines) + "\n")
    return changes


RULE_HEADER = re.compile(r"^Metal\s+(\d+)\s+(\w+)")


def update_rules(source, target):
    """Coupling and fringe columns of every capacitance table scaled by its metal's rise; resistance kept."""
    output = []
    metal = None
    table = None
    scaled = collections.Counter()
    first = {}
    for number, line in enumerate(source.read_text().splitlines()):
        header = RULE_HEADER.match(line)
        if header:
            metal, table = int(header.group(1)), header.group(2)
        fields = line.split()
        if (len(fields) == 4 and fields[0][0].isdigit() and table != "RESOVER" and metal in CAPACITANCE_SCALE):
            try:
                values = [float(field) for field in fields]
            except ValueError:
                fail(f"{source}:{number + 1}: unread row: {line}")
            scale = CAPACITANCE_SCALE[metal]
            if values[1] or values[2]:
                first.setdefault(metal, (table, line, f"{fields[0]} {values[1] * scale:g} {values[2] * scale:g} {fields[3]}"))
            line = f"{fields[0]} {values[1] * scale:g} {values[2] * scale:g} {fields[3]}"
            scaled[metal] += 1
        elif len(fields) == 4 and fields[0][0].isdigit() and table is None:
            fail(f"{source}:{number + 1}: a row before any Metal table")
        output.append(line)
    missing = [metal for metal in CAPACITANCE_SCALE if not scaled[metal]]
    if missing:
        fail(f"{source}: no capacitance rows for Metal {' '.join(map(str, missing))}")
    target.write_text("\n".join(output) + "\n")
    return scaled, first


# the copy

def write_liberty(source, target, banned_lines):
    opener = gzip.open if source.suffix == ".gz" else open
    with open_text(source) as text, opener(target, "wt", **({"compresslevel": 1} if source.suffix == ".gz" else {})) as out:
        for number, line in enumerate(text):
            out.write(line)
            if number in banned_lines:
                out.write("    dont_use : true;\n")


def link(source, target):
    if target.is_symlink() or target.exists():
        target.unlink()
    target.symlink_to(source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the installed platform folder")
    parser.add_argument("--out", required=True, help="folder for the updated copy")
    args = parser.parse_args()

    platform = pathlib.Path(args.platform).resolve()
    out = pathlib.Path(args.out).resolve()
    if not (platform / "config.mk").is_file():
        fail(f"{platform} is no platform folder (no config.mk)")
    if out == platform or platform in out.parents or out in platform.parents:
        fail(f"{out} overlaps the installed platform {platform}")
    libraries = sorted((platform / "lib/NLDM").glob("asap7sc7p5t_*.lib*"))
    if not libraries:
        fail(f"no standard cell Liberty in {platform}/lib/NLDM")

    # every cell of every corner and Vt
    kinds = []
    by_file = {}
    for path in libraries:
        library, cells = read_liberty(path)
        vt = library_vt(library, path)
        by_file[path] = (cells, [Kind(cell, vt, path) for cell in cells.values()])
        kinds.extend(by_file[path][1])
    print(f"read {len(libraries)} Liberty files, {len(kinds)} cell views")

    # the ban, by function and drive
    banned = {}
    for kind in kinds:
        family = banned_family(kind)
        if family:
            if banned.get(kind.name, family) != family:
                fail(f"{kind.name} is {banned[kind.name]} in one corner and {family} in another")
            banned[kind.name] = family
    allowed = {}
    for kind in kinds:
        if kind.name not in banned and not kind.dont_use:
            allowed.setdefault(kind.name, kind)
    print("banned cells by family (every Vt; each is marked dont_use in every corner's Liberty):")
    families = collections.defaultdict(list)
    for name, family in banned.items():
        families[family].append(name)
    for family in sorted(families):
        bases = sorted({name.split("_ASAP7_")[0] for name in families[family]})
        print(f"  {family:34s} {len(families[family]):3d}  {' '.join(bases)}")
    print(f"  {'total':34s} {len(banned):3d}")
    kept = sorted({kind.name.split("_ASAP7_")[0] for kind in kinds
                   if len(kind.inputs) == 4 and kind.table is not None and kind.name not in banned
                   and len(kind.outputs) == 1 and kind.table & 1 and not kind.family})
    print(f"four-input inverting cells outside the AOI and OAI families, kept: {' '.join(kept)}")

    # replacements for the ECO, from the view of each banned cell in the first corner that has it
    lines = []
    first_view = {}
    for kind in kinds:
        first_view.setdefault(kind.name, kind)
    for name in sorted(banned):
        kind = first_view[name]
        found = replacement(kind, allowed.values())
        if not found:
            fail(f"{name}: no allowed cell of the same function")
        gate, inverter, mapping = found
        pins = ",".join(f"{pin}:{mapping[pin]}" for pin in kind.inputs + kind.outputs)
        lines.append(f"{name} {gate.name} {inverter.name if inverter else '-'} {pins}")

    # the copy: changed files written, the rest linked to the installed kit
    out.mkdir(parents=True, exist_ok=True)
    for entry in sorted(platform.iterdir()):
        if entry.name in ("lib", "setRC.tcl", "rcx_patterns.rules"):
            continue
        link(entry, out / entry.name)
    for entry in sorted((platform / "lib").iterdir()):
        if entry.name != "NLDM":
            link(entry, out / "lib" / entry.name)
    (out / "lib/NLDM").mkdir(parents=True, exist_ok=True)
    written = 0
    for entry in sorted((platform / "lib/NLDM").iterdir()):
        target = out / "lib/NLDM" / entry.name
        if entry in by_file:
            cells, _ = by_file[entry]
            marked = {cell.line for name, cell in cells.items() if name in banned}
            if marked:
                if target.is_symlink():
                    target.unlink()
                write_liberty(entry, target, marked)
                written += 1
                continue
        link(entry, target)
    print(f"wrote {written} Liberty files with dont_use on the banned cells, linked the others")

    changes = update_set_rc(platform / "setRC.tcl", out / "setRC.tcl")
    print("setRC.tcl capacitance, fF/um (installed, updated):")
    for name, before, after in changes:
        print(f"  {name:12s} {before:.6E}  {after:.6E}  x{after / before:.2f}")
    scaled, first = update_rules(platform / "rcx_patterns.rules", out / "rcx_patterns.rules")
    print("rcx_patterns.rules: coupling and fringe capacitance scaled, resistance kept:")
    for metal in sorted(scaled):
        table, before, after = first[metal]
        print(f"  Metal {metal} x{CAPACITANCE_SCALE[metal]:.2f} on {scaled[metal]} rows, "
              f"first {table} row '{before}' to '{after}'")

    folder = pathlib.Path(args.out).parent
    (folder / "dont_use.txt").write_text("".join(f"{name}\n" for name in sorted(banned)))
    (folder / "ban_families.txt").write_text("".join(f"{name} {banned[name]}\n" for name in sorted(banned)))
    (folder / "replacements.txt").write_text("\n".join(lines) + "\n")
    print(f"wrote {folder / 'dont_use.txt'}, {folder / 'ban_families.txt'} and {folder / 'replacements.txt'}")


if __name__ == "__main__":
    main()
