#!/usr/bin/env python3
"""The kit-update ECO against its frozen database: banned cells, changed instances, grid and macros."""
import argparse
import collections
import os
import pathlib
import subprocess
import sys

PROJECT = pathlib.Path(__file__).resolve().parents[2]
DUMP = PROJECT / "signoff/scripts/eco_dump.tcl"
CHANGED_MAX_PCT = 5.0
FIELDS = {"inst": 8, "pin": 5, "supply": 3, "via": 8, "wire": 9}

failures = 0


def report(good, message):
    global failures
    print(f"{'pass' if good else 'FAIL'}  {message}")
    if not good:
        failures += 1


def stop(message):
    print(f"FAIL  {message}")
    print("check-eco: FAIL")
    sys.exit(1)


class Design:
    def __init__(self, path):
        self.instances = {}
        self.pins = collections.defaultdict(dict)
        self.supplies = {}
        self.shapes = collections.defaultdict(collections.Counter)
        lines = path.read_text().splitlines()
        if not lines or lines[-1] != "end":
            stop(f"{path} ends without its 'end' line")
        for number, line in enumerate(lines[:-1]):
            fields = line.split("\t")
            if FIELDS.get(fields[0]) != len(fields):
                stop(f"{path}:{number + 1}: unread line '{line[:80]}'")
            if fields[0] == "inst":
                _, name, kind, master, x, y, orient, status = fields
                self.instances[name] = (kind, master, int(x), int(y), orient, status)
            elif fields[0] == "pin":
                _, name, pin, direction, net = fields
                self.pins[name][pin] = (direction, net)
            elif fields[0] == "supply":
                self.supplies[fields[1]] = fields[2]
            else:
                self.shapes[fields[1]][tuple(fields[2:])] += 1

    def of_kind(self, kinds):
        return {name: value for name, value in self.instances.items() if value[0] in kinds}


def dump(database, target, timeout):
    if not pathlib.Path(database).is_file():
        stop(f"missing {database}")
    environment = dict(os.environ, OWN_DB=str(database), OWN_DUMP=str(target))
    if target.exists():
        target.unlink()
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "1", str(DUMP)], env=environment,
                                capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        stop("openroad is not on the path")
    except subprocess.TimeoutExpired:
        stop(f"the dump of {database} ran past {timeout} s")
    if result.returncode != 0 or not target.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "rror" in line]
        stop(f"the dump of {database} ended with {result.returncode} ({errors[0] if errors else 'no error line'})")
    return Design(target)


def output_net(design, name):
    for direction, net in design.pins.get(name, {}).values():
        if direction == "OUTPUT":
            return net
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="the frozen routed database")
    parser.add_argument("--eco", required=True, help="the database after the ECO")
    parser.add_argument("--ban-list", required=True, help="the kit update's dont_use.txt")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="folder for the dumps")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    ban_list = pathlib.Path(args.ban_list)
    if not ban_list.is_file():
        stop(f"missing {ban_list}")
    banned = set(ban_list.read_text().split())
    if not banned:
        stop(f"{ban_list} is empty")
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    frozen = dump(args.frozen, out / "frozen.dump", args.timeout)
    eco = dump(args.eco, out / "eco.dump", args.timeout)
    print(f"      {args.level}: frozen {args.frozen}, ECO {args.eco}")

    # no banned instance
    left = collections.Counter(value[1] for value in eco.instances.values() if value[1] in banned)
    report(not left, f"{args.level}: {sum(left.values())} banned instances after the ECO"
           + (f" ({', '.join(f'{master} {count}' for master, count in left.most_common(5))})" if left else
              f", {len(banned)} cells on the ban list"))

    # changes beyond the banned replacements, among logic cells and macros
    before, after = frozen.of_kind({"logic", "block"}), eco.of_kind({"logic", "block"})
    replaced = {name for name, value in before.items() if value[1] in banned}
    partners = set()
    for name in replaced:
        old_output, new_output = output_net(frozen, name), output_net(eco, name)
        if name not in after or old_output is None or new_output == old_output:
            continue
        # the inverter of an AO or OA pair reads the cell's new output and drives its old one
        for other in set(after) - set(before):
            nets = {(direction, net) for direction, net in eco.pins.get(other, {}).values()}
            if ("INPUT", new_output) in nets and ("OUTPUT", old_output) in nets:
                partners.add(other)
    kinds = collections.Counter()
    changed = set()
    for name in set(before) | set(after):
        if name in replaced or name in partners:
            continue
        if name not in after:
            found = ["removed"]
        elif name not in before:
            found = ["added"]
        else:
            found = []
            if before[name][1] != after[name][1]:
                found.append("resized")
            if before[name][2:5] != after[name][2:5]:
                found.append("moved")
        for kind in found:
            kinds[kind] += 1
        if found:
            changed.add(name)
    share = 100.0 * len(changed) / max(len(before), 1)
    counts = ", ".join(f"{kind} {kinds[kind]}" for kind in ("added", "removed", "resized", "moved"))
    print(f"      {args.level}: {len(replaced)} banned instances replaced, {len(partners)} inverters added with them")
    report(share <= CHANGED_MAX_PCT, f"{args.level}: {len(changed)} of {len(before)} instances changed beyond "
           f"the replacements ({share:.2f}%, at most {CHANGED_MAX_PCT:.0f}%): {counts}")
    physical_before, physical_after = frozen.of_kind({"physical"}), eco.of_kind({"physical"})
    print(f"      {args.level}: physical-only cells {len(physical_before)} before, {len(physical_after)} after "
          f"(fill is taken out and put back by the ECO, so it is not counted)")

    # supply nets' special wires and vias
    report(frozen.supplies == eco.supplies, f"{args.level}: supply nets {' '.join(sorted(frozen.supplies))} "
           + ("kept" if frozen.supplies == eco.supplies else f"became {' '.join(sorted(eco.supplies))}"))
    for net in sorted(frozen.supplies):
        lost = frozen.shapes[net] - eco.shapes[net]
        gained = eco.shapes[net] - frozen.shapes[net]
        total = sum(frozen.shapes[net].values())
        text = f"{args.level}: {net} special wires and vias, {total} in the frozen database"
        if lost or gained:
            example = next(iter(lost or gained))
            text += (f": {sum(lost.values())} missing, {sum(gained.values())} new "
                     f"(such as {' '.join(example)} {'missing' if lost else 'new'})")
        report(total > 0 and not lost and not gained, text if lost or gained or total == 0 else text + ", equal")

    # macros: place and orientation
    macros_before, macros_after = frozen.of_kind({"block"}), eco.of_kind({"block"})
    moved = sorted(name for name in macros_before if macros_after.get(name) != macros_before[name])
    extra = sorted(set(macros_after) - set(macros_before))
    text = f"{args.level}: {len(macros_before)} macros"
    if moved:
        text += f", changed or gone: {' '.join(moved[:5])}"
    if extra:
        text += f", new: {' '.join(extra[:5])}"
    report(not moved and not extra, text if moved or extra else text + ", each in its place and orientation")

    print(f"check-eco: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
