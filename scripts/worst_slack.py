#!/usr/bin/env python3
# Worst slack note

import argparse
import datetime
import os
import re
import shlex
import sys

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CORNER_NAMES = {"SS": "slow", "TT": "typical", "FF": "fast"}
LEVELS = ("amm_slice", "amm_top", "flat")
TITLES = {"amm_slice": "amm_slice", "amm_top": "amm_top", "flat": "Flat top"}

# Long-life derates on top of the 5% late OCV: aging on late cell delays at the slow corner, and the capture
# clock of hold at the fast corner
OCV_LATE = 1.05
AGING = {"SS": 0.06, "TT": 0.0, "FF": 0.0}
HOLD_CLOCK = {"SS": 0.0, "TT": 0.0, "FF": 0.03}

# Sign-off reports are in ns to four places, flat timing's in ps to two
SIGNOFF_TOLERANCE_NS = 0.00006
FLAT_TOLERANCE_PS = 0.011


class ReportError(Exception):
    pass


def say(text):
    print(f"worst slack: {text}", flush=True)


def read_lines(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def written(path):
    stamp = os.path.getmtime(path)
    return datetime.datetime.fromtimestamp(stamp, datetime.timezone.utc)


# Read a report_checks report (full_clock_expanded) into paths. Every line must be one of the forms below.
NUMBER = r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?"
ROW = re.compile(rf"^\s*((?:{NUMBER}\s+)+)(\S.*?)\s*$")
PIN = re.compile(r"^[\^v] (\S+) \((\S+)\)$")


def read_paths(path, path_type):
    lines = read_lines(path)
    paths = []
    current = None
    last_pin = None
    after = None

    # Close a path once its slack is read
    def finish(number):
        for key in ("startpoint", "endpoint", "group", "type", "arrival", "pin"):
            if current.get(key) is None:
                raise ReportError(f"{path}:{number}: a path ends without its {key}")
        if current["type"] != path_type:
            raise ReportError(f"{path}:{number}: path type {current['type']}, expected {path_type}")
        endpoint = current["endpoint"]
        if current["pin"] != endpoint and not current["pin"].startswith(endpoint + "/"):
            raise ReportError(f"{path}:{number}: the path ends at {current['pin']}, not at endpoint {endpoint}")
        paths.append(current)

    for number, line in enumerate(lines, 1):
        if line.startswith("Startpoint: "):
            if current is not None:
                raise ReportError(f"{path}:{number}: a new path starts before the last one's slack")
            name = line[len("Startpoint: "):].split(" (")[0]
            current = {"startpoint": name, "endpoint": None, "group": None, "type": None, "arrival": None,
                       "pin": None, "slack": None}
            last_pin = None
            after = "startpoint"
            continue
        if line.startswith("Endpoint: ") and current is not None:
            current["endpoint"] = line[len("Endpoint: "):].split(" (")[0]
            after = "endpoint"
            continue
        if re.match(r"^\s+\(.*\)$", line) and after in ("startpoint", "endpoint"):
            after = None
            continue
        after = None
        if line.startswith("Path Group: ") and current is not None:
            current["group"] = line[len("Path Group: "):]
            continue
        if line.startswith("Path Type: ") and current is not None:
            current["type"] = line[len("Path Type: "):]
            continue
        if line.strip() == "" or re.match(r"^-+$", line):
            continue
        if re.match(r"^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$", line):
            continue
        row = ROW.match(line)
        if row is None or current is None:
            raise ReportError(f"{path}:{number}: cannot read this line: {line.strip()}")
        description = row.group(2)
        pin = PIN.match(description)
        if pin:
            last_pin = pin.group(1)
        elif description == "data arrival time" and current["arrival"] is None:
            current["arrival"] = float(row.group(1).split()[-1])
            current["pin"] = last_pin
        elif re.match(r"^slack \((MET|VIOLATED)\)$", description):
            current["slack"] = float(row.group(1).split()[-1])
            finish(number)
            current = None
    if current is not None:
        raise ReportError(f"{path}: the report ends inside a path (from {current['startpoint']})")
    if not paths:
        raise ReportError(f"{path}: no path in the report")
    return paths


def worst_path(path, path_type):
    return min(read_paths(path, path_type), key=lambda entry: entry["slack"])


# Late derates that the long-life script gives a corner
def expected_derates(corner):
    return {("cell", "data"): OCV_LATE + AGING[corner],
            ("net", "data"): OCV_LATE,
            ("cell", "clock"): OCV_LATE + max(AGING[corner], HOLD_CLOCK[corner]),
            ("net", "clock"): OCV_LATE + HOLD_CLOCK[corner]}


# Read back the late derates from the constraints that sign-off wrote out
def check_derates(path, corner):
    late = {}
    for number, line in enumerate(read_lines(path), 1):
        if not line.startswith("set_timing_derate") or "get_lib_cells" in line:
            continue
        words = line.split()[1:]
        try:
            value = float(words[-1])
        except ValueError:
            raise ReportError(f"{path}:{number}: cannot read this derate: {line}")
        options = set(words[:-1])
        if not options <= {"-early", "-late", "-cell_delay", "-net_delay", "-clock", "-data"}:
            raise ReportError(f"{path}:{number}: cannot read this derate: {line}")
        if "-early" in options:
            continue
        kinds = [kind for kind in ("cell", "net") if f"-{kind}_delay" in options] or ["cell", "net"]
        paths = [side for side in ("clock", "data") if f"-{side}" in options] or ["clock", "data"]
        for kind in kinds:
            for side in paths:
                late[(kind, side)] = value
    for key, value in expected_derates(corner).items():
        if key not in late:
            raise ReportError(f"{path}: no late {key[0]} derate on {key[1]} paths")
        if abs(late[key] - value) > 1e-6:
            raise ReportError(f"{path}: late {key[0]} derate on {key[1]} paths is {late[key]:g}, the long-life "
                              f"script gives {value:g} at {corner}")


# Read the worst slack that sign-off wrote beside its reports
def signoff_worst(path):
    worst = {}
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    with open(path, errors="replace") as handle:
        for line in handle:
            if not line.startswith("worst\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                raise ReportError(f"{path}: cannot read this line: {line.strip()}")
            try:
                worst[fields[1]] = float(fields[2])
            except ValueError:
                raise ReportError(f"{path}: cannot read this line: {line.strip()}")
    for side in ("max", "min"):
        if side not in worst:
            raise ReportError(f"{path}: no worst {side} slack")
    return worst


def read_signoff(folder, corners):
    results = {}
    stamps = []
    for mode in MODES:
        for corner in CORNERS:
            timing = os.path.join(folder, "timing", mode, corner)
            if corner not in corners:
                if os.path.exists(timing):
                    raise ReportError(f"{timing} exists, but {corner} was declared not run")
                continue
            say(f"reading {timing}")
            setup = worst_path(os.path.join(timing, "setup.rpt"), "max")
            hold = worst_path(os.path.join(timing, "hold.rpt"), "min")
            check_derates(os.path.join(timing, "effective.sdc"), corner)
            worst = signoff_worst(os.path.join(timing, "sta.tsv"))
            for name, entry, side in (("setup", setup, "max"), ("hold", hold, "min")):
                if abs(entry["slack"] - worst[side]) > SIGNOFF_TOLERANCE_NS:
                    raise ReportError(f"{timing}: worst {name} slack {entry['slack']} ns in the report, "
                                      f"{worst[side]} ns in sta.tsv")
            results[(mode, corner)] = {"setup": (worst["max"] * 1000, setup["pin"]),
                                       "hold": (worst["min"] * 1000, hold["pin"])}
            stamps.append(written(os.path.join(timing, "setup.rpt")))
    return results, stamps, None


# Read flat timing's log: its constraints, its netlists, its slack table and its verdict
def read_flat_log(path, mode, corner):
    lines = read_lines(path)
    netlists = None
    table = {}
    verdict = None
    constraints = False
    in_table = False
    for line in lines:
        if line.startswith("flat timing: placed design") or "preview only" in line:
            raise ReportError(f"{path}: a placed preview, not a routed run")
        match = re.match(r"^flat timing: reading (\S+) and (\S+)$", line)
        if match:
            netlists = (match.group(1), match.group(2))
        # The port budgets come from the top's hand-off SDC of the mode and corner, with the long-life script
        # after it, or from the top's constraints
        if line == f"flat timing: reading constraints/amm_top.{mode}.sdc" or re.match(
                rf"^flat timing: reading \S+/amm_top\.{mode}\.{CORNER_NAMES[corner]}\.sdc, then "
                rf"flow/common/longlife\.tcl at the {CORNER_NAMES[corner]} role$", line):
            constraints = True
        if re.match(r"^\s+check\s+WNS \(ps\)\s+TNS \(ps\)$", line):
            in_table = True
            continue
        if in_table:
            match = re.match(rf"^\s+(setup|hold)\s+({NUMBER})\s+({NUMBER})$", line)
            if match:
                table[match.group(1)] = float(match.group(2))
                continue
            in_table = False
        match = re.match(r"^FLAT TIMING (PASS|FAIL|ERROR)\b(.*)$", line)
        if match:
            verdict = match.group(1)
            if match.group(2).strip() != f"({mode}, {CORNER_NAMES[corner]})":
                raise ReportError(f"{path}: the verdict names {match.group(2).strip()}, expected "
                                  f"({mode}, {CORNER_NAMES[corner]})")
    if verdict is None:
        raise ReportError(f"{path}: no verdict, the run did not finish")
    if verdict == "ERROR":
        raise ReportError(f"{path}: the run ended in an error")
    if not constraints:
        raise ReportError(f"{path}: no line reading the top's constraints or hand-off SDC of {mode}, {corner}")
    if netlists is None:
        raise ReportError(f"{path}: no line naming the netlists")
    for check in ("setup", "hold"):
        if check not in table:
            raise ReportError(f"{path}: no {check} row in the slack table")
    return table, netlists


def read_flat(folder, corners):
    results = {}
    stamps = []
    netlists = set()
    for mode in MODES:
        for corner in CORNERS:
            reports = os.path.join(folder, f"{mode}_{CORNER_NAMES[corner]}")
            log = reports + ".log"
            if corner not in corners:
                if os.path.exists(reports) or os.path.exists(log):
                    raise ReportError(f"{reports} exists, but {corner} was declared not run")
                continue
            say(f"reading {reports}")
            setup = worst_path(os.path.join(reports, "setup.rpt"), "max")
            hold = worst_path(os.path.join(reports, "hold.rpt"), "min")
            table, read = read_flat_log(log, mode, corner)
            netlists.add(read)
            for name, entry in (("setup", setup), ("hold", hold)):
                if abs(entry["slack"] - table[name]) > FLAT_TOLERANCE_PS:
                    raise ReportError(f"{reports}: worst {name} slack {entry['slack']} ps in the report, "
                                      f"{table[name]} ps in {log}")
            results[(mode, corner)] = {"setup": (setup["slack"], setup["pin"]),
                                       "hold": (hold["slack"], hold["pin"])}
            stamps.append(written(os.path.join(reports, "setup.rpt")))
    if len(netlists) != 1:
        raise ReportError(f"{folder}: the flat runs read different netlists: {sorted(netlists)}")
    return results, stamps, netlists.pop()


# Write a simple reStructuredText table
def table(header, rows):
    widths = [max(len(cell) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def when(stamps):
    first = min(stamps).strftime("%Y-%m-%d %H:%M")
    last = max(stamps).strftime("%Y-%m-%d %H:%M")
    return first if first == last else f"{first} to {last[11:] if last[:10] == first[:10] else last}"


def note(command, sources, runs, results, corners):
    lines = [".. Generated by scripts/worst_slack.py, do not edit. Made with this command:",
             "..",
             f"..    {command}",
             "",
             "========================",
             "Worst slack under derate",
             "========================",
             "",
             "This note gives the worst setup and hold slack of each level in the functional (func) and scan shift",
             "(shift) modes at the slow (SS), typical (TT) and fast (FF) corners, with the long-life derates in",
             "place. Each figure is the worst over every path group of its report, in ps, with the pin where that",
             "path ends. A negative slack is a miss.",
             "",
             "The slow corner adds 6% to late cell delays for aging, and the fast corner 3% to the late clock,",
             "which is the capture clock of a hold check, both on top of 5% OCV. The derates of every sign-off",
             "report were read back from the constraints that it was timed with. Flat timing reads the top's",
             "hand-off SDC of its mode and corner, whose port budgets are resolved to numbers on the routed top,",
             "and then the long-life script at its corner, which applies the same derates. The memories have",
             "only a typical view, derated 10%, so every figure is an estimate.",
             "",
             "Sign-off times the top with each slice by its Liberty view. Flat timing times the top with the",
             "slices' netlists and parasitics.",
             ""]
    rows = []
    for level in LEVELS:
        folder, stamps, extra = sources[level]
        rows.append([TITLES[level], runs[level], folder, when(stamps)])
    lines += table(["Level", "Run", "Reports", "Written (UTC)"], rows)
    netlists = sources["flat"][2]
    lines += ["", f"Flat timing read the netlists ``{netlists[0]}`` and ``{netlists[1]}``."]
    for level in LEVELS:
        title = f"{TITLES[level]} ({runs[level]})"
        lines += ["", title, "-" * len(title), ""]
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                if corner not in corners[level]:
                    rows.append([mode, corner, "not run", "", "not run", ""])
                    continue
                setup, setup_pin = results[level][(mode, corner)]["setup"]
                hold, hold_pin = results[level][(mode, corner)]["hold"]
                rows.append([mode, corner, f"{setup:+.1f}", f"``{setup_pin}``", f"{hold:+.1f}", f"``{hold_pin}``"])
        lines += table(["Mode", "Corner", "Setup", "Setup endpoint", "Hold", "Hold endpoint"], rows)
        skipped = [corner for corner in CORNERS if corner not in corners[level]]
        if skipped:
            lines += ["", f"{TITLES[level]} timing was not run at {' or '.join(skipped)}."]
    return "\n".join(lines) + "\n"


def corner_list(text):
    corners = [corner.strip() for corner in text.split(",") if corner.strip()]
    if not corners or any(corner not in CORNERS for corner in corners):
        raise argparse.ArgumentTypeError(f"corners are a list of {', '.join(CORNERS)}, not {text}")
    return set(corners)


def main():
    parser = argparse.ArgumentParser(description="Write the one-page note of the worst slack per level")
    parser.add_argument("--slice", default="build/signoff/amm_slice", help="sign-off output of amm_slice")
    parser.add_argument("--top", default="build/signoff/amm_top", help="sign-off output of amm_top")
    parser.add_argument("--flat", default="build/own_checks/flat", help="flat timing reports")
    parser.add_argument("--run", action="append", default=[], metavar="LEVEL=NAME",
                        help="run that made each level's reports (amm_slice, amm_top, flat)")
    parser.add_argument("--signoff-corners", type=corner_list, default=set(CORNERS),
                        help="corners that sign-off timed (default SS,TT,FF)")
    parser.add_argument("--flat-corners", type=corner_list, default={"SS", "FF"},
                        help="corners that flat timing ran (default SS,FF, the only two it takes)")
    parser.add_argument("--out", required=True, help="note to write")
    options = parser.parse_args()

    # Name every level's run
    runs = {}
    for entry in options.run:
        level, separator, name = entry.partition("=")
        if not separator or level not in LEVELS or not name.strip():
            parser.error(f"--run takes LEVEL=NAME with LEVEL one of {', '.join(LEVELS)}, not {entry}")
        runs[level] = name.strip()
    missing = [level for level in LEVELS if level not in runs]
    if missing:
        parser.error(f"no --run for {', '.join(missing)}")

    # Read every report
    corners = {"amm_slice": options.signoff_corners, "amm_top": options.signoff_corners,
               "flat": options.flat_corners}
    results = {}
    sources = {}
    try:
        for level, folder, reader in (("amm_slice", options.slice, read_signoff),
                                      ("amm_top", options.top, read_signoff),
                                      ("flat", options.flat, read_flat)):
            if not os.path.isdir(folder):
                raise ReportError(f"missing report folder {folder}")
            results[level], stamps, extra = reader(folder, corners[level])
            sources[level] = (folder, stamps, extra)
    except ReportError as error:
        say(f"FAIL: {error}")
        return 1

    # Print and write the note
    for level in LEVELS:
        for (mode, corner), figures in results[level].items():
            say(f"{level} {mode} {corner}: setup {figures['setup'][0]:+.1f} ps at {figures['setup'][1]}, "
                f"hold {figures['hold'][0]:+.1f} ps at {figures['hold'][1]}")
    command = shlex.join(["python3", "scripts/worst_slack.py"] + sys.argv[1:])
    with open(options.out, "w") as handle:
        handle.write(note(command, sources, runs, results, corners))
    say(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
