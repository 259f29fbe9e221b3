#!/usr/bin/env python3
"""Flat timing of mxq and its slices in OpenSTA: runs the sessions, then judges slack or the clock tree."""
import argparse
import math
import os
import pathlib
import re
import subprocess
import sys

PROJECT = pathlib.Path(__file__).resolve().parents[2]
SESSION = PROJECT / "signoff/scripts/flat_timing.tcl"
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
MODES = ["func", "shift"]
CORNERS = {"slow": "SS", "fast": "FF"}
# the platform's files for each cell group (its config.mk names the same dates)
GROUPS = {"AO": "211120.lib.gz", "INVBUF": "220122.lib.gz", "OA": "211120.lib.gz",
          "SIMPLE": "211120.lib.gz", "SEQ": "220123.lib"}
MACROS = ["fakeram_256x64.lib", "fakeregfile_64x64.lib"]
INSERTION_MAX_PS = 595.0
SKEW_MAX_PS = 100.0
# CTS leaves on this platform carry a few tens of sinks; a clock net with more has no tree below it.
LEAF_LOADS_MAX = 64


def fail(check, message):
    print(f"FAIL  {message}")
    print(f"{check}: FAIL")
    sys.exit(1)


def libraries(folder, corner):
    folder = pathlib.Path(folder)
    files = [folder / f"asap7sc7p5t_{group}_{vt}_{CORNERS[corner]}_nldm_{suffix}"
             for vt in ("LVT", "RVT", "SLVT") for group, suffix in GROUPS.items()]
    return files + [folder / name for name in MACROS]


def sessions(args):
    out = pathlib.Path(args.out)
    spefs = []
    if args.top_spef or args.slice_spef:
        spefs = [args.top_spef, "-"] + [item for instance in SLICES for item in (args.slice_spef, instance)]
    inputs = [args.top_netlist, args.slice_netlist, args.sdc_dir] + spefs[::2]
    missing = [str(path) for path in inputs if not pathlib.Path(path).exists()]
    if not spefs and not args.no_parasitics:
        missing.append("parasitics (--top-spef and --slice-spef)")
    if missing:
        fail("flat timing", f"cannot run, missing: {' '.join(missing)}")

    # The extraction log beside each SPEF names the rules it was extracted with.
    rules = []
    for spef in spefs[::2]:
        log = pathlib.Path(f"{spef}.log")
        text = log.read_text(errors="replace") if log.is_file() else ""
        found = re.search(r"RCX-0435\] Reading extraction model file (\S+)", text)
        if not found:
            fail("flat timing", f"no extraction rules named in {log}")
        rules.append(str(pathlib.Path(found.group(1)).resolve()))
    liberty = pathlib.Path(args.liberty).resolve()

    broken = 0
    for mode in args.modes:
        for corner in args.corners:
            folder = out / f"{mode}_{corner}"
            folder.mkdir(parents=True, exist_ok=True)
            libs = libraries(liberty, corner)
            absent = [str(path) for path in libs if not path.is_file()]
            if absent:
                fail("flat timing", f"missing libraries: {' '.join(absent)}")
            environment = dict(os.environ,
                               OWN_LIBS=" ".join(map(str, libs)),
                               OWN_NETLISTS=f"{args.slice_netlist} {args.top_netlist}",
                               OWN_SPEFS=" ".join(map(str, spefs)),
                               OWN_SDC=str(pathlib.Path(args.sdc_dir) / f"mxq.{mode}.sdc"),
                               OWN_CLOCK_TREE="0" if args.ideal_clocks else "1",
                               OWN_OUT=str(folder))
            log = folder / "session.log"
            with open(log, "w") as output:
                output.write(f"parasitics: {'none' if not spefs else ' '.join(map(str, spefs))}\n")
                output.write(f"rules: {' '.join(sorted(set(rules))) or 'none'}\n")
                output.write(f"liberty: {liberty}\n")
                output.flush()
                try:
                    code = subprocess.run(["sta", "-no_splash", "-exit", str(SESSION)], stdout=output,
                                          stderr=subprocess.STDOUT, env=environment, timeout=args.timeout,
                                          cwd=PROJECT).returncode
                except subprocess.TimeoutExpired:
                    code = "time-out"
            text = log.read_text(errors="replace")
            if code != 0 or "FLAT done" not in text:
                broken += 1
                errors = [line for line in text.splitlines() if line.startswith("Error")]
                print(f"FAIL  {mode} {corner}: sta ended with {code} ({errors[0] if errors else 'no FLAT done line'})")
            else:
                print(f"      {mode} {corner}: session done, {log}")
    sys.exit(1 if broken else 0)


def read_session(out, mode, corner, check):
    log = pathlib.Path(out) / f"{mode}_{corner}" / "session.log"
    if not log.is_file():
        fail(check, f"no session {log}; run the sessions first")
    text = log.read_text(errors="replace")
    if "FLAT done" not in text:
        fail(check, f"session {log} did not finish")
    figures = {}
    for name in ("parasitics", "rules", "liberty"):
        found = re.search(rf"^{name}: (.+)$", text, re.M)
        if not found:
            fail(check, f"no {name} line in {log}")
        figures[name] = found.group(1)
    for name in ("setup", "hold"):
        found = re.search(rf"^FLAT {name} wns (\S+) tns (\S+)$", text, re.M)
        worst = re.search(rf"^FLAT {name} worst_slack (\S+)$", text, re.M)
        if not found or not worst:
            fail(check, f"no {name} line in {log}")
        figures[name] = (float(found.group(1)), float(found.group(2)), float(worst.group(1)))
    clock = re.search(r"^FLAT clock sinks (\d+) insertion (\S+) skew (\S+) largest_leaf_net (\d+)$", text, re.M)
    where = re.search(r"^FLAT clock latest (\S+) earliest (\S+) net (\S*)$", text, re.M)
    macros = re.search(r"^FLAT clock macro pins added (\d+)$", text, re.M)
    if not clock or not where or not macros:
        fail(check, f"no clock line in {log}")
    figures["macro_pins"] = int(macros.group(1))
    figures["clock"] = (int(clock.group(1)), float(clock.group(2)), float(clock.group(3)), int(clock.group(4)),
                        where.group(1), where.group(2), where.group(3))
    return figures


def kit_misses(args, figures, mode, corner):
    """The session's parasitics and Liberty against the kit that the check was asked for."""
    misses = []
    if figures["parasitics"] == "none":
        misses.append(f"{mode} {corner}: timed without parasitics, which is no sign-off figure")
    elif args.rcx_rules and figures["rules"] != str(pathlib.Path(args.rcx_rules).resolve()):
        misses.append(f"{mode} {corner}: parasitics extracted with {figures['rules']}, not {args.rcx_rules}")
    if args.liberty and figures["liberty"] != str(pathlib.Path(args.liberty).resolve()):
        misses.append(f"{mode} {corner}: Liberty from {figures['liberty']}, not {args.liberty}")
    return misses


def judge_timing(args):
    check = "check-flat-timing"
    failed = 0
    print(f"      {'mode':6} {'corner':6} {'setup worst':>11} {'setup TNS':>11} {'hold worst':>10} {'hold TNS':>10}  (ps)")
    for mode in args.modes:
        for corner in args.corners:
            figures = read_session(args.out, mode, corner, check)
            setup, hold = figures["setup"], figures["hold"]
            print(f"      {mode:6} {corner:6} {setup[2]:11.2f} {setup[1]:11.2f} {hold[2]:10.2f} {hold[1]:10.2f}")
            for miss in kit_misses(args, figures, mode, corner):
                failed += 1
                print(f"FAIL  {miss}")
            # setup and hold bind at both corners
            for name, (_, total, worst) in (("setup", setup), ("hold", hold)):
                # sta gives a slack near 1e30 when no path of that side is timed
                if not math.isfinite(worst) or abs(worst) > 1e6:
                    failed += 1
                    print(f"FAIL  {mode} {corner} {name}: no path timed (worst slack {worst})")
                elif worst < 0:
                    failed += 1
                    print(f"FAIL  {mode} {corner} {name}: worst slack {worst:.2f} ps, total {total:.2f} ps")
    if failed:
        print(f"{check}: FAIL")
        sys.exit(1)
    print(f"{check}: PASS")


def judge_clock(args):
    check = "check-clock-tree"
    failed = 0
    found = {corner: read_session(args.out, "func", corner, check) for corner in args.corners}
    print(f"      {'corner':6} {'sinks':>6} {'insertion':>9} {'skew':>7} {'largest leaf net':>16}  (ps, loads)")
    for corner, figures in found.items():
        sinks, insertion, skew, loads = figures["clock"][:4]
        print(f"      {corner:6} {sinks:6d} {insertion:9.1f} {skew:7.1f} {loads:16d}")
    for corner, figures in found.items():
        sinks, insertion, skew, loads, latest, earliest, net = figures["clock"]
        print(f"      {corner}: latest {latest}, earliest {earliest}, largest leaf net {net}")
        print(f"      {corner}: {figures['macro_pins']} macro clock pins with no timed output among the sinks")
        if sinks == 0:
            failed += 1
            print(f"FAIL  {corner}: clk reaches no register or macro clock pin")
        if loads > LEAF_LOADS_MAX:
            failed += 1
            print(f"FAIL  {corner}: the clock tree is not built ({net} drives {loads} pins)")
        for miss in kit_misses(args, figures, "func", corner):
            failed += 1
            print(f"FAIL  {miss}")
        # insertion and skew bind at both corners
        if not (math.isfinite(insertion) and math.isfinite(skew)):
            failed += 1
            print(f"FAIL  {corner}: no arrival at some sink (insertion {insertion}, skew {skew})")
            continue
        if insertion > INSERTION_MAX_PS:
            failed += 1
            print(f"FAIL  {corner}: insertion {insertion:.1f} ps, over {INSERTION_MAX_PS:.0f} ps")
        if skew > SKEW_MAX_PS:
            failed += 1
            print(f"FAIL  {corner}: skew {skew:.1f} ps, over {SKEW_MAX_PS:.0f} ps")
    if failed:
        print(f"{check}: FAIL")
        sys.exit(1)
    print(f"{check}: PASS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["sessions", "timing", "clock"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    parser.add_argument("--top-netlist")
    parser.add_argument("--slice-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--slice-spef")
    parser.add_argument("--sdc-dir", default=str(PROJECT / "constraints"))
    parser.add_argument("--liberty", help="folder of the kit's Liberty files (sessions: read; judges: expected)",
                        default=str(pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"))
    parser.add_argument("--rcx-rules", help="extraction rules that the judges expect the SPEF files to name")
    parser.add_argument("--no-parasitics", action="store_true", help="time placed netlists on wire-free estimates")
    parser.add_argument("--ideal-clocks", action="store_true", help="the SDC keeps ideal clocks (no tree yet)")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    args = parser.parse_args()
    {"sessions": sessions, "timing": judge_timing, "clock": judge_clock}[args.action](args)


if __name__ == "__main__":
    main()
