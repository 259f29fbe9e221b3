#!/usr/bin/env python3
"""Trial of the kit-update ECO: the libraries of one corner, and the table of the timing sessions."""
import argparse
import pathlib
import re
import sys

CORNERS = {"slow": "SS", "fast": "FF"}
# the platform's files for each cell group (its config.mk names the same dates)
GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
          "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
MACROS = {"mxq_slice": ["fakeram_256x64.lib"], "mxq": ["fakeregfile_64x64.lib"]}
# the sessions in the order of the table: database and rules, as the make file names them
STATES = [("installed", "frozen database, installed kit"),
          ("kit", "frozen database, updated kit"),
          ("eco", "replacements, updated kit"),
          ("final", "after the ECO, updated kit")]


def libraries(args):
    folder = pathlib.Path(args.platform) / "lib/NLDM"
    corner = CORNERS[args.corner]
    files = [folder / f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_{suffix}"
             for vt in ("LVT", "RVT", "SLVT") for group, suffix in GROUPS.items()]
    files += [folder / name for name in MACROS[args.level]]
    if args.level == "mxq":
        files.append(pathlib.Path(args.slice_views) / f"mxq_slice_{args.corner}.lib")
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        print(f"trial: missing libraries: {' '.join(missing)}", file=sys.stderr)
        sys.exit(1)
    print(" ".join(str(path) for path in files))


LINE = {
    "setup": re.compile(r"^TRIAL setup worst (\S+) tns (\S+) count (\d+)"),
    "hold": re.compile(r"^TRIAL hold worst (\S+) tns (\S+) count (\d+)"),
    "slew": re.compile(r"^TRIAL slew worst (\S+) limit (\S+) count (\d+)"),
    "clock": re.compile(r"^TRIAL clock sinks (\d+) insertion (\S+) earliest (\S+) skew (\S+)"),
}


BLOCK = re.compile(r"^TRIAL block_clock (\S+) (\S+) (\S+)")
# written by the sessions since the ECO's slew target, so a row only where every session has it
TARGET = re.compile(r"^TRIAL slew_target (\S+) count (\d+)")


def read_session(log):
    if not log.is_file():
        return None, f"missing {log}"
    text = log.read_text(errors="replace")
    if "TRIAL done" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error") or "ERROR" in line]
        return None, f"{log}: no TRIAL done line ({errors[0] if errors else 'no error line'})"
    found = {"blocks": {}}
    for line in text.splitlines():
        target = TARGET.match(line)
        if target:
            found["target"] = [float(value) for value in target.groups()]
        block = BLOCK.match(line)
        if block:
            found["blocks"].setdefault(block.group(1), []).append(float(block.group(3)))
        for key, pattern in LINE.items():
            match = pattern.match(line)
            if match:
                found[key] = [float(value) for value in match.groups()]
    absent = [key for key in LINE if key not in found]
    if absent:
        return None, f"{log}: no line for {' '.join(absent)}"
    return found, None


def table(args):
    out = pathlib.Path(args.out)
    states = [(state, label) for state, label in STATES if state in args.states.split(",")]
    figures = {}
    problems = []
    for state, _ in states:
        for corner in CORNERS:
            found, problem = read_session(out / f"{state}_{corner}" / "session.log")
            if problem:
                problems.append(problem)
            else:
                figures[(state, corner)] = found
    if problems:
        for problem in problems:
            print(f"FAIL  {problem}")
        print("kit trial: FAIL")
        sys.exit(1)

    rows = []
    for corner in CORNERS:
        for label, key, index, unit in (("setup worst slack", "setup", 0, "ps"),
                                        ("setup failing endpoints", "setup", 2, ""),
                                        ("hold worst slack", "hold", 0, "ps"),
                                        ("hold failing endpoints", "hold", 2, ""),
                                        ("worst slew", "slew", 0, "ps"),
                                        ("pins over the slew limit", "slew", 2, ""),
                                        ("pins over the 296 ps slew target", "target", 1, ""),
                                        ("clock insertion, latest", "clock", 1, "ps"),
                                        ("clock insertion, earliest", "clock", 2, "ps"),
                                        ("clock skew", "clock", 3, "ps")):
            if any(key not in figures[(state, corner)] for state, _ in states):
                continue
            values = [figures[(state, corner)][key][index] for state, _ in states]
            text = [f"{value:.0f}" if not unit else f"{value:+.1f}" if "slack" in label else f"{value:.1f}"
                    for value in values]
            cost = values[-1] - values[0]
            rows.append([f"{label}, {CORNERS[corner]}"] + text
                        + [f"{cost:+.0f}" if not unit else f"{cost:+.1f}"])
        # the clock pins of the macros and hardened blocks, by cell
        masters = sorted(set.intersection(*(set(figures[(state, corner)]["blocks"]) for state, _ in states)))
        for master in masters:
            for label, pick in (("latest", max), ("earliest", min)):
                values = [pick(figures[(state, corner)]["blocks"][master]) for state, _ in states]
                rows.append([f"clock at {master} pins, {label}, {CORNERS[corner]}"]
                            + [f"{value:.1f}" for value in values] + [f"{values[-1] - values[0]:+.1f}"])
    header = ["figure (func)"] + [label for _, label in states] + ["change"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)))
    print(rule)
    for row in rows:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
    print(rule)
    print("kit trial: table written")


def slack(args):
    """Setup and hold slack at the outputs of the banned instances, by cell, from trial_slack.tcl."""
    out = pathlib.Path(args.out)
    for corner in CORNERS:
        log = out / f"slack_{corner}" / "session.log"
        lines = log.read_text().splitlines() if log.is_file() else []
        if "SLACK done" not in lines:
            print(f"FAIL  {log}: missing or without its SLACK done line")
            sys.exit(1)
        cells = {}
        for line in lines:
            fields = line.split()
            if len(fields) == 5 and fields[0] == "SLACK":
                values = [float(value) if value not in ("INF", "") else float("inf") for value in fields[3:]]
                cells.setdefault(fields[1].split("_ASAP7_")[0], []).append(values)
        print(f"{CORNERS[corner]}: cell, instances, worst setup, setup under 0 / 20 / 40 ps, worst hold, hold under 0 ps")
        for cell, values in sorted(cells.items()):
            setups = [value[0] for value in values]
            holds = [value[1] for value in values]
            print(f"  {cell:14s} {len(values):4d}  {min(setups):8.1f}  "
                  + " / ".join(str(sum(value < limit for value in setups)) for limit in (0, 20, 40))
                  + f"  {min(holds):8.1f}  {sum(value < 0 for value in holds)}")
    print("kit trial: slack written")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("libs")
    listing.add_argument("--platform", required=True)
    listing.add_argument("--corner", required=True, choices=sorted(CORNERS))
    listing.add_argument("--level", required=True, choices=sorted(MACROS))
    listing.add_argument("--slice-views", default="")
    report = commands.add_parser("table")
    report.add_argument("--out", required=True)
    report.add_argument("--states", default="installed,kit,eco", help="the sessions to show, in order")
    through = commands.add_parser("slack")
    through.add_argument("--out", required=True)
    args = parser.parse_args()
    {"libs": libraries, "table": table, "slack": slack}[args.command](args)


if __name__ == "__main__":
    main()
