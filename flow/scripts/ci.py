#!/usr/bin/env python3
"""Runs the continuous-integration steps and closes with a count of passes and failures.

The flow lane (8 threads) and the function lane (4 threads) run side by side; within a lane
the steps run in order, because later ones read what earlier ones built."""
import pathlib
import subprocess
import sys
import threading
import time

LANES = {
    "flow": [
        ("slice placement", "make place-slice"),
        ("slice placed-design checks", "make check-place-slice"),
        ("slice floorplan and scan plan", "make check-plan-slice"),
        ("floorplan checker rejects a bad floorplan", "make check-plan-bad"),
        ("slice early sign-off", "make signoff-early-slice"),
        ("top early sign-off", "make signoff-early-top"),
    ],
    "function": [
        ("reference model tests", "make model-test"),
        ("slice view slew tables, and the refusal of a mismatched model", "make check-slew-tables"),
        ("top function sign-off", "make signoff-function-top"),
        ("slice function sign-off", "make signoff-function-slice"),
        ("bench stops an engine that writes after a reset", "make bench-bad-engine"),
    ],
}

results = []
lock = threading.Lock()


def run_lane(name, steps, log_folder):
    log = log_folder / f"{name}.log"
    with open(log, "w") as output:
        for step, command in steps:
            start = time.time()
            output.write(f"ci: {step}: {command}\n")
            output.flush()
            code = subprocess.run(command, shell=True, stdout=output, stderr=subprocess.STDOUT).returncode
            minutes = (time.time() - start) / 60
            verdict = "PASS" if code == 0 else "FAIL"
            line = f"ci: {verdict} {step} ({minutes:.1f} min{'' if code == 0 else f', exit {code}'})"
            output.write(line + "\n")
            with lock:
                results.append((step, code == 0))
                print(line, flush=True)


def main():
    log_folder = pathlib.Path("build/ci")
    log_folder.mkdir(parents=True, exist_ok=True)
    threads = [threading.Thread(target=run_lane, args=(name, steps, log_folder)) for name, steps in LANES.items()]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # the end of each lane's log, for the reader of CI's output
    for name in LANES:
        lines = (log_folder / f"{name}.log").read_text(errors="replace").splitlines()
        print(f"---- last lines of the {name} lane ----")
        print("\n".join(lines[-40:]))

    failed = [step for step, passed in results if not passed]
    for step in failed:
        print(f"ci: failed: {step}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
