#!/usr/bin/env python3
"""Derate margins in a timing model"""

import argparse
import re
import sys

CHECKS = {"setup": ("setup_rising", "setup_falling"), "hold": ("hold_rising", "hold_falling")}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall"}
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


def fail(message):
    print(f"liberty_margins: FAIL: {message}")
    sys.exit(1)


def read_margins(path):
    """Margins by port, check and transition, from flow/common/view_margins.tcl."""
    margins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or fields[1] not in CHECKS or fields[2] not in ("rise", "fall"):
                fail(f"{path}:{number}: cannot read the row: {line.strip()}")
            try:
                margin = float(fields[5])
            except ValueError:
                fail(f"{path}:{number}: margin is not a number: {fields[5]}")
            key = (fields[0], fields[1], fields[2])
            if key in margins:
                fail(f"{path}:{number}: second row for {' '.join(key)}")
            margins[key] = margin
    if not margins:
        fail(f"{path}: no margins")
    return margins


def shift_values(line, margin):
    """Add the margin to every number inside the quotes of a values line."""
    parts = line.split('"')
    if len(parts) < 3 or len(parts) % 2 == 0:
        fail(f"cannot read the values line: {line.strip()}")
    for index in range(1, len(parts), 2):
        parts[index] = NUMBER.sub(lambda match: f"{float(match.group(0)) + margin:.5f}", parts[index])
    return '"'.join(parts)


def adjust(lines, margins):
    """Shift each constrained input's setup and hold tables, and return the lines and what was done."""
    output = []
    used = set()
    pin = None
    depth = 0
    pin_depth = None
    group = None
    done = []
    for line in lines:
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text)
        if match and group is None:
            pin = match.group(1)
            pin_depth = depth
        if pin is not None and group is None and re.match(r"timing\s*\(\s*\)\s*\{", text):
            group = {"lines": [], "depth": depth}
        if group is not None:
            group["lines"].append(line)
        else:
            output.append(line)
        depth += line.count("{") - line.count("}")
        if group is not None and depth == group["depth"]:
            output.extend(adjust_group(pin, group["lines"], margins, used, done))
            group = None
        if pin is not None and depth == pin_depth:
            pin = None
    if depth != 0:
        fail("unbalanced braces in the model")
    missing = sorted(set(margins) - used)
    if missing:
        fail(f"{len(missing)} margins match no constraint table of the model, first {' '.join(missing[0])}")
    return output, done


def adjust_group(pin, lines, margins, used, done):
    """Shift one timing group when it is a setup or hold check."""
    types = [re.search(r"timing_type\s*:\s*(\w+)", line) for line in lines]
    types = [match.group(1) for match in types if match]
    check = next((name for name, kinds in CHECKS.items() if types and types[0] in kinds), None)
    if check is None:
        return lines
    output = []
    transition = None
    in_values = False
    shifted = 0
    for line in lines:
        table = re.match(r"\s*(rise_constraint|fall_constraint)\s*\(", line)
        if table:
            transition = TABLES[table.group(1)]
        if transition and (in_values or re.match(r"\s*values\s*\(", line)):
            key = (pin, check, transition)
            if key not in margins:
                fail(f"no margin for the {check} {transition} table of {pin}")
            used.add(key)
            if not in_values:
                shifted += 1
            line = shift_values(line, margins[key])
            in_values = ");" not in line
        elif "}" in line:
            transition = None
        output.append(line)
    if shifted == 0:
        fail(f"the {check} group of {pin} has no constraint table")
    done.append((pin, check))
    return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty from write_timing_model")
    parser.add_argument("--margins", required=True, help="margins from flow/common/view_margins.tcl")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the model and the margins
    with open(args.model) as handle:
        lines = handle.readlines()
    print(f"liberty_margins: {args.model}, {len(lines)} lines")
    if not any(re.match(r'\s*time_unit\s*:\s*"1ps"', line) for line in lines):
        fail(f"{args.model} does not give its times in 1ps")
    margins = read_margins(args.margins)
    print(f"liberty_margins: {len(margins)} margins from {args.margins}")

    # Shift the tables
    output, done = adjust(lines, margins)
    pins = {pin for pin, _ in done}
    for check in CHECKS:
        values = [margin for (pin, kind, _), margin in margins.items() if kind == check]
        print(f"liberty_margins: {check}: {len({pin for pin, kind in done if kind == check})} pins, "
              f"margins {min(values):+.1f} to {max(values):+.1f} ps")

    # Say in the file how it was made
    for index, line in enumerate(output):
        if re.match(r"\s*comment\s*:", line):
            output[index] = (f'  comment : "Generated by scripts/liberty_margins.py from {args.model} and '
                             f'{args.margins}";\n')
            break
    else:
        fail(f"{args.model} has no comment attribute to mark")
    header = (f"/* Generated by scripts/liberty_margins.py: write_timing_model's model with the derate margins of "
              f"flow/common/view_margins.tcl added to its setup and hold tables */\n")
    with open(args.output, "w") as handle:
        handle.write(header)
        handle.writelines(output)
    print(f"liberty_margins: wrote {args.output}, {len(pins)} pins shifted")


if __name__ == "__main__":
    main()
