#!/usr/bin/env python3
"""Derate margins of a timing model against the netlist"""

import argparse
import os
import re
import subprocess
import sys

CORNERS = ("slow", "fast")
RESULT = re.compile(r"^case: (\w+) (\w+) (setup|hold) slack (-?[\d.]+)$")


def fail(message):
    print(f"check_view_margins: FAIL: {message}")
    sys.exit(1)


def run(command, log, environment=None):
    """Run one step, keep its log and stop on an error."""
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                                env={**os.environ, **(environment or {})}, timeout=600).returncode
    if status != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-15:]))
        fail(f"{' '.join(command)} exited with {status}, see {log}")
    with open(log) as handle:
        return handle.read()


def session(folder, step, corner, model=None, underated=False):
    """Slack of the case's setup and hold paths in one sta session."""
    environment = {"CASE_STEP": step, "CASE_CORNER": corner, "CASE_DIR": folder,
                   "CASE_UNDERATED": "1" if underated else "0"}
    if model:
        environment["CASE_MODEL"] = model
    name = f"{step}{'_underated' if underated else ''}"
    log = os.path.join(folder, f"{name}_{corner}{'_' + os.path.basename(model) if model else ''}.log")
    text = run(["sta", "-no_init", "-no_splash", "-exit", "scripts/view_margins_case.tcl"], log, environment)
    slacks = {}
    for line in text.splitlines():
        match = RESULT.match(line.strip())
        if match and match.group(1) == name and match.group(2) == corner:
            slacks[match.group(3)] = float(match.group(4))
    if set(slacks) != {"setup", "hold"}:
        fail(f"{name} at {corner} reported {sorted(slacks)} of setup and hold, see {log}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", default="build/view_margins")
    parser.add_argument("--tolerance", type=float, default=2.0, help="ps")
    parser.add_argument("--raw", action="store_true", help="judge the model without its margins")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    folder = os.path.abspath(args.folder)

    worst = 0.0
    for corner in CORNERS:
        # Write the block's model and add its margins
        print(f"check_view_margins: {corner}: writing the block's model")
        run(["sta", "-no_init", "-no_splash", "-exit", "scripts/view_margins_case.tcl"],
            os.path.join(folder, f"model_{corner}.log"),
            {"CASE_STEP": "model", "CASE_CORNER": corner, "CASE_DIR": folder})
        raw = os.path.join(folder, f"margin_block_{corner}.raw.lib")
        adjusted = os.path.join(folder, f"margin_block_{corner}.lib")
        run([sys.executable, "scripts/liberty_margins.py", "--model", raw,
             "--margins", os.path.join(folder, f"margin_block_{corner}.margins.tsv"), "--output", adjusted],
            os.path.join(folder, f"liberty_margins_{corner}.log"))

        # Time the top on the netlist and on the model, with and without the derates. The model is written
        # for an ideal input slew, so it differs from the netlist without derates too. That difference is taken
        # out, and what stays is the part of the derates that the model misses.
        flat = session(folder, "flat", corner)
        flat_underated = session(folder, "flat", corner, underated=True)
        model_underated = session(folder, "model_top", corner, raw, underated=True)
        judged = session(folder, "model_top", corner, raw if args.raw else adjusted)
        for check in ("setup", "hold"):
            slew_error = model_underated[check] - flat_underated[check]
            difference = judged[check] - flat[check] - slew_error
            worst = max(worst, abs(difference))
            print(f"check_view_margins: {corner} {check}: derated netlist {flat[check]:+.2f} ps, "
                  f"{'model without margins' if args.raw else 'model with margins'} {judged[check]:+.2f} ps; "
                  f"underated netlist {flat_underated[check]:+.2f} ps, model {model_underated[check]:+.2f} ps; "
                  f"derate error {difference:+.2f} ps")

    # Hold the generator to its refusals: a margin for a pin that the model lacks, and a model without the
    # checks that its margins name
    margins = os.path.join(folder, "margin_block_slow.margins.tsv")
    with open(margins) as handle:
        rows = handle.read()
    stray = os.path.join(folder, "stray_pin.margins.tsv")
    with open(stray, "w") as handle:
        handle.write(rows + "missing_pin\tsetup\trise\t0.0\t1.0\t1.0\n")
    with open(os.path.join(folder, "margin_block_slow.raw.lib")) as handle:
        model = handle.read()
    unchecked = os.path.join(folder, "no_checks.lib")
    with open(unchecked, "w") as handle:
        handle.write(re.sub(r"timing_type : (setup|hold)_rising", "timing_type : rising_edge", model))
    for name, model_file, margins_file in (("a margin on a missing pin", os.path.join(folder, "margin_block_slow.raw.lib"), stray),
                                           ("a model without checks", unchecked, margins)):
        status = subprocess.run([sys.executable, "scripts/liberty_margins.py", "--model", model_file, "--margins",
                                 margins_file, "--output", os.path.join(folder, "refused.lib")],
                                capture_output=True, text=True, timeout=60)
        if status.returncode == 0 or "FAIL" not in status.stdout:
            fail(f"scripts/liberty_margins.py accepted {name}")
        print(f"check_view_margins: the generator refuses {name}: {status.stdout.strip().splitlines()[-1]}")

    if worst > args.tolerance:
        fail(f"the model misses {worst:.2f} ps of the derates, more than {args.tolerance} ps")
    print(f"check_view_margins: PASS, the model misses at most {worst:.2f} ps of the derates")


if __name__ == "__main__":
    main()
