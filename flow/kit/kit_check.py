#!/usr/bin/env python3
"""Compares the updated kit with the installed one: banned cells dont_use, wire capacitance raised."""
import argparse
import gzip
import pathlib
import re
import sys

# the kit update's capacitance rise by metal, as the requirements state it
EXPECTED = {1: 1.08, 2: 1.08, 3: 1.08, 4: 1.05, 5: 1.05, 6: 1.05, 7: 1.05}
TOLERANCE = 2e-5

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL  {message}")


def finish():
    if failures:
        print(f"kit check: FAIL ({len(failures)} items)")
        sys.exit(1)
    print("kit check: PASS")


def dont_use_cells(path):
    """Cells of a Liberty file, and those of them marked dont_use."""
    cells = []
    marked = set()
    current = None
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("cell ("):
                current = stripped[6:stripped.index(")")].strip('" ')
                cells.append(current)
            elif current and re.match(r"dont_use\s*:\s*true\s*;", stripped):
                marked.add(current)
            elif stripped.startswith("pin (") or stripped.startswith("pg_pin ("):
                current = None
    return cells, marked


def check_liberty(kit, installed, banned, families):
    files = sorted((installed / "lib/NLDM").glob("asap7sc7p5t_*.lib*"))
    if not files:
        fail(f"no standard cell Liberty in {installed}/lib/NLDM")
        return
    found = set()
    shown = set()
    wrong = 0
    for source in files:
        target = kit / "lib/NLDM" / source.name
        if not target.is_file():
            fail(f"{target} is missing")
            continue
        cells, marked = dont_use_cells(target)
        _, marked_before = dont_use_cells(source)
        for cell in cells:
            if cell in banned and cell not in marked:
                wrong += 1
                if wrong <= 5:
                    fail(f"{cell} is banned but not dont_use in {target.name}")
            elif cell not in banned and cell in marked and cell not in marked_before:
                fail(f"{cell} is dont_use in {target.name} but not on the ban list")
            elif cell in banned:
                found.add(cell)
                family = families.get(cell, "?")
                if family not in shown and cell not in marked_before:
                    shown.add(family)
                    print(f"pass  {family}: {cell} dont_use in {target.name} (installed: usable)")
    if wrong > 5:
        fail(f"{wrong} banned cell views in all are not dont_use")
    absent = sorted(set(banned) - found)
    if absent:
        fail(f"{len(absent)} banned cells are dont_use in no Liberty file: {' '.join(absent[:5])}")
    elif not wrong:
        print(f"pass  {len(banned)} banned cells dont_use wherever they stand in the {len(files)} Liberty files")


LAYER = re.compile(r"set_layer_rc\s+-layer\s+M(\d+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)")


def layer_rc(path):
    values = {}
    for line in path.read_text().splitlines():
        match = LAYER.match(line.strip())
        if match:
            values[int(match.group(1))] = (float(match.group(2)), float(match.group(3)))
    return values


def check_set_rc(kit, installed):
    for path in (kit / "setRC.tcl", installed / "setRC.tcl"):
        if not path.is_file():
            fail(f"{path} is missing")
            return
    before, after = layer_rc(installed / "setRC.tcl"), layer_rc(kit / "setRC.tcl")
    for layer, scale in EXPECTED.items():
        if layer not in before or layer not in after:
            fail(f"setRC.tcl: no set_layer_rc for M{layer}")
            continue
        ratio = after[layer][1] / before[layer][1]
        text = (f"setRC.tcl M{layer} capacitance {before[layer][1]:.6g} -> {after[layer][1]:.6g} fF/um "
                f"(x{ratio:.4f}, expected x{scale:.2f})")
        if abs(ratio - scale) > TOLERANCE or after[layer][0] != before[layer][0]:
            fail(text + ("" if after[layer][0] == before[layer][0] else ", resistance changed"))
        else:
            print(f"pass  {text}")


def rule_tables(path):
    """Rows of the extraction rules by (metal, table header, row index)."""
    rows = {}
    metal = header = None
    index = 0
    for line in path.read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["Metal"]:
            metal, header, index = int(fields[1]), " ".join(fields[2:]), 0
        elif len(fields) == 4 and fields[0][0].isdigit():
            if metal is None:
                raise ValueError(f"{path}: a row before any table")
            rows[(metal, header, index)] = [float(field) for field in fields]
            index += 1
    return rows


def check_rules(kit, installed):
    for path in (kit / "rcx_patterns.rules", installed / "rcx_patterns.rules"):
        if not path.is_file():
            fail(f"{path} is missing")
            return
    try:
        before, after = rule_tables(installed / "rcx_patterns.rules"), rule_tables(kit / "rcx_patterns.rules")
    except ValueError as error:
        fail(str(error))
        return
    if set(before) != set(after):
        fail("rcx_patterns.rules: the tables differ in shape from the installed ones")
        return
    wrong = {}
    shown = set()
    for key in sorted(before):
        metal, header, _ = key
        old, new = before[key], after[key]
        scale = 1.0 if header.startswith("RESOVER") else EXPECTED.get(metal, 1.0)
        good = old[0] == new[0] and old[3] == new[3] and all(
            abs(new[column] - old[column] * scale) <= TOLERANCE * abs(old[column]) + 1e-15 for column in (1, 2))
        if not good:
            wrong[metal] = wrong.get(metal, 0) + 1
        elif metal == 2 and metal not in shown and old[1]:
            shown.add(metal)
            print(f"pass  rcx_patterns.rules Metal {metal} {header} at {old[0]} um: coupling {old[1]:.6g} -> "
                  f"{new[1]:.6g}, fringe {old[2]:.6g} -> {new[2]:.6g} (x{new[1] / old[1]:.4f}), resistance kept")
    for metal, count in sorted(wrong.items()):
        fail(f"rcx_patterns.rules Metal {metal}: {count} rows not scaled by x{EXPECTED.get(metal, 1.0):.2f}")
    if not wrong:
        print(f"pass  rcx_patterns.rules: {len(before)} rows, Metal 1 to 7 capacitance scaled as expected, "
              f"the rest and every resistance kept")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="the updated platform folder")
    parser.add_argument("--installed", required=True, help="the installed platform folder")
    parser.add_argument("--ban-list", required=True, help="ban_families.txt from kit_update.py")
    args = parser.parse_args()
    kit, installed = pathlib.Path(args.kit), pathlib.Path(args.installed)

    ban_list = pathlib.Path(args.ban_list)
    if not ban_list.is_file() or not kit.is_dir():
        fail(f"missing {ban_list if not ban_list.is_file() else kit}")
        finish()
    families = {}
    for line in ban_list.read_text().splitlines():
        fields = line.split(None, 1)
        if len(fields) != 2:
            fail(f"{ban_list}: unread line '{line}'")
            finish()
        families[fields[0]] = fields[1]
    if not families:
        fail(f"{ban_list} is empty")
    print(f"      {len(families)} banned cells in {ban_list}")

    check_liberty(kit, installed, set(families), families)
    check_set_rc(kit, installed)
    check_rules(kit, installed)
    finish()


if __name__ == "__main__":
    main()
