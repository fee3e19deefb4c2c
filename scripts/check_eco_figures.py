#!/usr/bin/env python3
"""The ECO stage's figures before and after it, judged: a setup or hold slack that ends below zero and below
its figure before the stage is a miss. The stage (flow/common/eco.tcl) writes the figures, read on its
extraction of the routed database and of the repaired one, to 5_4_eco_figures.tsv. With --cases, each case
of a folder's cases.txt is judged and must give the verdict that the list names."""

import argparse
import os
import re
import sys

HEADER = "when\tcorner\tslew_pins\tsetup_ps\thold_ps"
ROW = re.compile(r"^(before|after)\t(\w+)\t(\d+)\t(-?\d+\.\d+)\t(-?\d+\.\d+)$")


class Unread(Exception):
    pass


def read(path):
    """The figures of each corner, as {corner: {when: (slew_pins, setup, hold)}}."""
    if not os.path.isfile(path):
        raise Unread(f"no figures file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0] != HEADER:
        raise Unread(f"{path}: the first line is not the header '{HEADER}'")
    figures = {}
    for number, line in enumerate(lines[1:], start=2):
        match = ROW.match(line)
        if not match:
            raise Unread(f"{path}:{number}: unparsed line '{line}'")
        when, corner = match.group(1), match.group(2)
        if when in figures.setdefault(corner, {}):
            raise Unread(f"{path}:{number}: a second '{when}' row for the {corner} corner")
        figures[corner][when] = (int(match.group(3)), float(match.group(4)), float(match.group(5)))
    if not figures:
        raise Unread(f"{path}: no figures")
    for corner, rows in figures.items():
        if set(rows) != {"before", "after"}:
            raise Unread(f"{path}: the {corner} corner has {sorted(rows)}, not before and after")
    return figures


def judge(figures):
    """Print each corner's figures and return the misses."""
    misses = []
    for corner in sorted(figures):
        before, after = figures[corner]["before"], figures[corner]["after"]
        print(f"  {corner}: slew pins {before[0]} -> {after[0]}, setup {before[1]:.2f} -> {after[1]:.2f} ps, "
              f"hold {before[2]:.2f} -> {after[2]:.2f} ps")
        for kind, index in (("setup", 1), ("hold", 2)):
            if after[index] < 0 and after[index] < before[index]:
                misses.append(f"{kind} at the {corner} corner worse after the stage: "
                              f"{after[index]:.2f} ps against {before[index]:.2f} ps")
    return misses


def check(path):
    """Return (verdict, first message): PASS, FAIL or UNREAD."""
    try:
        figures = read(path)
    except Unread as error:
        return "UNREAD", str(error)
    misses = judge(figures)
    for miss in misses:
        print(f"  miss: {miss}")
    return ("FAIL", misses[0]) if misses else ("PASS", "")


def cases(folder):
    listing = os.path.join(folder, "cases.txt")
    if not os.path.isfile(listing):
        print(f"check_eco_figures: FAIL: no case list {listing}")
        return 1
    count = 0
    wrong = 0
    with open(listing) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            parts = line.rstrip("\n").split("\t")
            if len(parts) != 3:
                print(f"check_eco_figures: FAIL: unparsed case line '{line.rstrip()}'")
                return 1
            name, expected, words = parts
            print(f"case {name}: expected {expected} on '{words}'")
            verdict, message = check(os.path.join(folder, name))
            count += 1
            if verdict != expected or words not in message:
                wrong += 1
                print(f"case {name}: WRONG, gave {verdict}: {message}")
    if count == 0:
        print("check_eco_figures: FAIL: the case list names no case")
        return 1
    if wrong:
        print(f"check_eco_figures: FAIL: {wrong} of {count} cases gave another verdict")
        return 1
    print(f"check_eco_figures: all {count} cases gave their verdicts")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--figures", help="a 5_4_eco_figures.tsv")
    group.add_argument("--cases", help="a folder with cases.txt and its figures files")
    args = parser.parse_args()
    if args.cases:
        return cases(args.cases)
    print(f"check_eco_figures: {args.figures}")
    verdict, message = check(args.figures)
    if verdict != "PASS":
        print(f"check_eco_figures: {verdict}: {message}")
        return 1
    print("check_eco_figures: PASS: no setup or hold slack worse after the stage")
    return 0


if __name__ == "__main__":
    sys.exit(main())
