#!/usr/bin/env python3
"""Top floorplan check"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

from check_floorplan import Report, read_facts, read_settings

KEEPOUT_SIZE = 40.0
KEEPOUT_OPEN_FROM = "M6"
SOUTH_LAYERS = ("M3", "M5", "M7")
TOLERANCE = 0.001
EXAMPLES = 5

# Read the layout around the keep-out in OpenROAD's Python. The outline comes from the flow's own outline.tcl,
# run on the size of the slice master that the database holds.
DUMP = r'''
import json, os, odb, subprocess
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_ODB"])
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    raise SystemExit("no block in the database")
block = chip.getBlock()
tech = db.getTech()
micron = block.getDbUnitsPerMicron()

def box(rect):
    return [rect.xMin() / micron, rect.yMin() / micron, rect.xMax() / micron, rect.yMax() / micron]

def inside(rect):
    return rect.xMin() < keepout[2] and rect.xMax() > keepout[0] and rect.yMin() < keepout[3] and rect.yMax() > keepout[1]

# Find the slice master and derive the outline from its size
slice_master = db.findMaster(os.environ["CHECK_SLICE_MASTER"])
if slice_master is None:
    raise SystemExit("no master " + os.environ["CHECK_SLICE_MASTER"] + " in the database")
size = [slice_master.getWidth() / micron, slice_master.getHeight() / micron]
plan_script = (f"source {{{os.environ['CHECK_OUTLINE']}}}\nset width {size[0]}\nset height {size[1]}\n"
               + os.environ["CHECK_PLAN"])
run = subprocess.run(["tclsh"], input=plan_script, capture_output=True, text=True)
if run.returncode:
    raise SystemExit("outline.tcl failed: " + run.stderr)
plan = {"channels": []}
for line in run.stdout.splitlines():
    key, *values = line.split()
    if key == "channel":
        plan["channels"].append([float(value) for value in values])
    else:
        plan[key] = [float(value) for value in values]
keepout = [round(value * micron) for value in plan["keepout"]]
split_level = tech.findLayer(os.environ["CHECK_OPEN_FROM"]).getRoutingLevel()

def low_layer(layer):
    return layer is not None and layer.getType() == "ROUTING" and layer.getRoutingLevel() < split_level

facts = {"design": block.getName(), "die": box(block.getDieArea()), "slice": size, "plan": plan,
         "layers": {layer.getName(): [layer.getRoutingLevel(), layer.getDirection()] for layer in tech.getLayers()
                    if layer.getType() == "ROUTING"},
         "blockages": [{"box": box(blockage.getBBox()), "soft": blockage.isSoft()} for blockage in block.getBlockages()],
         "obstructions": [{"layer": obstruction.getBBox().getTechLayer().getName(), "box": box(obstruction.getBBox())}
                          for obstruction in block.getObstructions() if obstruction.getBBox().getTechLayer()],
         "instances": 0, "instances_inside": [], "counts": {"segments": 0, "vias": 0, "special wires": 0,
         "special vias": 0, "fills": 0}, "routed_nets": 0, "wiring_inside": [], "pins": []}

# Place no instance in the keep-out
for inst in block.getInsts():
    facts["instances"] += 1
    if inst.getPlacementStatus() != "NONE" and inside(inst.getBBox()):
        facts["instances_inside"].append([inst.getName(), inst.getMaster().getName(), box(inst.getBBox())])

def note(net, kind, layer, rect):
    facts["wiring_inside"].append([net, kind, layer, [rect.xMin() / micron, rect.yMin() / micron,
                                                      rect.xMax() / micron, rect.yMax() / micron]])

# Walk the routed wires and vias of every net
for net in block.getNets():
    wire = net.getWire()
    if wire is not None:
        facts["routed_nets"] += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    layer = via.getBottomLayer()
                    kind = "vias"
                else:
                    layer = shape.getTechLayer()
                    kind = "segments"
                if not low_layer(layer):
                    continue
                facts["counts"][kind] += 1
                if inside(shape):
                    note(net.getName(), kind, layer.getName(), shape)

    # Walk the special wiring: grid straps, rails and their vias
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if sbox.isVia():
                via = sbox.getTechVia() or sbox.getBlockVia()
                layer = via.getBottomLayer()
                kind = "special vias"
            else:
                layer = sbox.getTechLayer()
                kind = "special wires"
            if not low_layer(layer):
                continue
            facts["counts"][kind] += 1
            if inside(sbox):
                note(net.getName(), kind, layer.getName(), sbox)

# Metal fill counts as metal in the keep-out
for fill in block.getFills():
    rect = odb.Rect()
    fill.getRect(rect)
    if not low_layer(fill.getTechLayer()):
        continue
    facts["counts"]["fills"] += 1
    if inside(rect):
        note("fill", "fills", fill.getTechLayer().getName(), rect)

# Collect every port's pin shapes
for bterm in block.getBTerms():
    shapes = [[box(shape), shape.getTechLayer().getName()] for bpin in bterm.getBPins() for shape in bpin.getBoxes()]
    facts["pins"].append({"name": bterm.getName(), "kind": bterm.getSigType(), "shapes": shapes})
with open(os.environ["CHECK_JSON"], "w") as handle:
    json.dump(facts, handle)
'''

PLAN = r'''
set plan [top_outline $width $height]
foreach key {die core keepout strip_west strip_east spine north_west north_east centre} {
  puts "$key [dict get $plan $key]"
}
foreach channel [dict get $plan channels] {
  puts "channel $channel"
}
'''

# Build a floorplan from the flow's settings alone: the slice as a bare abstract of its outline, the top's
# ports from its RTL, then the flow's own floorplan, pin and grid scripts in the order that ORFS runs them
SCRATCH = r'''
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SCRATCH_SLICE_LEF)
read_verilog $::env(SCRATCH_NETLIST)
link_design amm_top

initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
source $::env(FOOTPRINT_TCL)
source $::env(MACRO_PLACEMENT_TCL)
source $::env(TAPCELL_TCL)
source $::env(PDN_TCL)
pdngen
write_db $::env(SCRATCH_ODB)
'''

SLICE_LEF = '''VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO {name}
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE {width} BY {height} ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 {vdd_low} {width} {vdd_high} ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 {vss_low} {width} {vss_high} ;
    END
  END VSS
END {name}
END LIBRARY
'''

SETTINGS = ["DIE_AREA", "CORE_AREA", "FOOTPRINT_TCL", "MACRO_PLACEMENT_TCL", "TAPCELL_TCL", "PDN_TCL",
            "MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "TECH_LEF", "SC_LEF", "PLACE_SITE", "MAKE_TRACKS", "TAP_CELL_NAME",
            "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]


def scan_edge(name):
    chain = int(re.search(r"\[(\d+)\]", name).group(1))
    return "east" if chain < 32 and chain // 4 in (2, 3, 6, 7) else "west"


# Port groups: name, ports, edge, region of the plan along that edge
PIN_GROUPS = [
    ("ingress 0 and 1", lambda name: re.match(r"ingress[01]_", name), "south", "strip_west"),
    ("dispatch 0 and 1", lambda name: re.match(r"dispatch[01]_", name), "south", "strip_west"),
    ("ingress 2 and 3", lambda name: re.match(r"ingress[23]_", name), "south", "strip_east"),
    ("dispatch 2 and 3", lambda name: re.match(r"dispatch[23]_", name), "south", "strip_east"),
    ("completion", lambda name: re.match(r"completion[01]_", name), "north", "north_east"),
    ("core clock", lambda name: name == "core_clk", "north", "centre_channel"),
    ("register port", lambda name: name.startswith("reg_"), "west", "north_west"),
    ("reset and test", lambda name: name in ("core_rst_n", "test_mode", "scan_en"), "west", "spine"),
    ("scan, west chains", lambda name: name.startswith("scan_") and "[" in name and scan_edge(name) == "west",
     "west", "spine"),
    ("scan, east chains", lambda name: name.startswith("scan_") and "[" in name and scan_edge(name) == "east",
     "east", "spine"),
]


def fail(message):
    sys.exit(f"check_top_floorplan: {message}")


def same(first, second):
    return len(first) == len(second) and all(abs(a - b) <= TOLERANCE for a, b in zip(first, second))


def covers(outer, inner):
    return (outer[0] <= inner[0] + TOLERANCE and outer[1] <= inner[1] + TOLERANCE
            and outer[2] >= inner[2] - TOLERANCE and outer[3] >= inner[3] - TOLERANCE)


def overlaps(first, second):
    return (first[0] < second[2] - TOLERANCE and first[2] > second[0] + TOLERANCE
            and first[1] < second[3] - TOLERANCE and first[3] > second[1] + TOLERANCE)


def read_layout(path, options):
    if not os.path.isfile(path):
        fail(f"no database {path}")
    print(f"Reading {path}", flush=True)
    return read_facts(path, DUMP, {"CHECK_SLICE_MASTER": "amm_slice", "CHECK_OUTLINE": options.outline,
                                   "CHECK_PLAN": PLAN,
                                   "CHECK_OPEN_FROM": KEEPOUT_OPEN_FROM})


def slice_size(config):
    die = read_settings(config, ["DIE_AREA"])["DIE_AREA"].split()
    if len(die) != 4:
        fail(f"DIE_AREA of {config} is not four numbers: {die}")
    x0, y0, x1, y1 = (float(value) for value in die)
    return x1 - x0, y1 - y0


def write_slice_lef(folder, width, height):
    path = os.path.join(folder, "amm_slice.lef")
    with open(path, "w") as handle:
        handle.write(SLICE_LEF.format(name="amm_slice", width=width, height=height, vdd_low=height / 2 - 1.2,
                                      vdd_high=height / 2 - 0.6, vss_low=height / 2 + 0.6, vss_high=height / 2 + 1.2))
    return path


def top_settings(options, slice_folder):
    overrides = [f"SLICE_VIEWS={slice_folder}"] + options.set
    settings = read_settings(options.config, SETTINGS, overrides)
    for name in ("FOOTPRINT_TCL", "MACRO_PLACEMENT_TCL", "TAPCELL_TCL", "PDN_TCL", "TECH_LEF", "SC_LEF", "MAKE_TRACKS"):
        if not settings[name] or not os.path.isfile(settings[name]):
            fail(f"{name} names no file: '{settings[name]}'")
    return settings


def read_ports(rtl):
    with open(rtl) as handle:
        text = handle.read()
    header = re.search(r"module\s+amm_top\s*\((.*?)\);", text, re.S)
    if not header:
        fail(f"no amm_top port list in {rtl}")
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[\d+:\d+\])?\s*(\w+)", header.group(1), re.M)
    slices = re.findall(r"^\s*amm_slice\s+(\w+)", text, re.M)
    if not ports or len(slices) != 8:
        fail(f"{rtl}: {len(ports)} ports and {len(slices)} slices read")
    return ports, slices


def write_netlist(folder, rtl):
    ports, slices = read_ports(rtl)
    lines = ["module amm_top (" + ", ".join(name for _, _, name in ports) + ");"]
    lines += [f"  {direction} {width} {name};" for direction, width, name in ports]
    lines += [f"  amm_slice {name} ();" for name in slices]
    lines.append("endmodule")
    path = os.path.join(folder, "amm_top.v")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"     {len(ports)} port declarations and {len(slices)} slices from {rtl}")
    return path


def build_scratch(options, folder, settings, slice_lef):
    netlist = write_netlist(folder, options.rtl)
    script = os.path.join(folder, "scratch.tcl")
    with open(script, "w") as handle:
        handle.write(SCRATCH)
    database = os.path.join(folder, "scratch.odb")
    environment = {**os.environ, **settings, "AMM_FLOW_DIR": os.path.dirname(os.path.abspath(options.config)),
                   "SCRATCH_SLICE_LEF": slice_lef, "SCRATCH_NETLIST": netlist, "SCRATCH_ODB": database}
    print("Building a scratch floorplan from the settings", flush=True)
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                         capture_output=True, text=True, env=environment)
    with open(os.path.join(folder, "scratch.log"), "w") as handle:
        handle.write(run.stdout + run.stderr)
    if run.returncode or not os.path.isfile(database):
        fail(f"the floorplan scripts failed on the scratch design:\n{(run.stdout + run.stderr)[-3000:]}")
    return database


def check_keepout(report, facts):
    die = facts["die"]
    keepout = facts["plan"]["keepout"]
    print(f"     keep-out from the outline: {keepout[0]:.3f} {keepout[1]:.3f} {keepout[2]:.3f} {keepout[3]:.3f}")
    report.check("die matches the outline", same(die, facts["plan"]["die"]),
                 f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    width = keepout[2] - keepout[0]
    height = keepout[3] - keepout[1]
    centred = abs((keepout[0] + keepout[2]) / 2 - (die[0] + die[2]) / 2) <= TOLERANCE
    report.check(f"keep-out {KEEPOUT_SIZE:g} x {KEEPOUT_SIZE:g} um, centred on the south edge",
                 abs(width - KEEPOUT_SIZE) <= TOLERANCE and abs(height - KEEPOUT_SIZE) <= TOLERANCE and centred
                 and abs(keepout[1] - die[1]) <= TOLERANCE, f"{width:.3f} x {height:.3f} um, centre x "
                 f"{(keepout[0] + keepout[2]) / 2:.3f} of {(die[0] + die[2]) / 2:.3f}")

    hard = [blockage["box"] for blockage in facts["blockages"] if not blockage["soft"]]
    report.check("placement blockage on the keep-out", any(same(box, keepout) for box in hard),
                 f"{len(hard)} hard blockages" + ("" if any(same(box, keepout) for box in hard) else
                                                  f", at {[[round(v, 3) for v in box] for box in hard]}"))
    split = facts["layers"][KEEPOUT_OPEN_FROM][0]
    low = sorted((name for name, (level, _) in facts["layers"].items() if level < split),
                 key=lambda name: facts["layers"][name][0])
    blocked = {obstruction["layer"] for obstruction in facts["obstructions"] if covers(obstruction["box"], keepout)}
    open_layers = [name for name in low if name not in blocked]
    report.check(f"routing blocked on every layer below {KEEPOUT_OPEN_FROM}", not open_layers,
                 f"{', '.join(name for name in low if name in blocked) or 'none'} blocked"
                 + (f", open on {', '.join(open_layers)}" if open_layers else ""))

    inside = facts["instances_inside"]
    report.check("no instance in the keep-out", not inside, f"{len(inside)} of {facts['instances']} instances"
                 + "".join(f"\n       {name} ({master}) at {[round(v, 3) for v in box]}"
                           for name, master, box in inside[:EXAMPLES]))
    counts = facts["counts"]
    wiring = facts["wiring_inside"]
    checked = ", ".join(f"{count} {kind}" for kind, count in counts.items())
    report.check(f"no wire or via below {KEEPOUT_OPEN_FROM} in the keep-out", not wiring,
                 f"{len(wiring)} inside, of {checked} below {KEEPOUT_OPEN_FROM} on {facts['routed_nets']} routed nets"
                 + "".join(f"\n       {net} {kind} on {layer} at {[round(v, 3) for v in box]}"
                           for net, kind, layer, box in wiring[:EXAMPLES]))


def edge_layers(facts, edge, settings):
    lowest = facts["layers"][settings["MIN_ROUTING_LAYER"]][0]
    highest = facts["layers"][settings["MAX_ROUTING_LAYER"]][0]
    direction = "VERTICAL" if edge in ("south", "north") else "HORIZONTAL"
    layers = [name for name, (level, way) in sorted(facts["layers"].items(), key=lambda item: item[1][0])
              if lowest <= level <= highest and way == direction]
    if edge == "south":
        layers = [name for name in layers if name in SOUTH_LAYERS]
    return layers


def region_span(plan, region, edge):
    if region == "centre_channel":
        centre = plan["centre"][0]
        spans = [(box[0], box[2]) for box in plan["channels"] if box[1] >= plan["spine"][3] - TOLERANCE
                 and box[0] <= centre <= box[2]]
        return spans[0] if spans else (centre, centre)
    if region in ("strip_west", "strip_east"):
        return tuple(plan[region])
    box = plan[region]
    return (box[0], box[2]) if edge in ("south", "north") else (box[1], box[3])


def on_edge(shape, edge, die):
    side = {"west": (shape[0], die[0]), "south": (shape[1], die[1]), "east": (shape[2], die[2]),
            "north": (shape[3], die[3])}[edge]
    return abs(side[0] - side[1]) <= TOLERANCE


def check_pins(report, facts, settings):
    die = facts["die"]
    plan = facts["plan"]
    keepout = plan["keepout"]
    signals = [pin for pin in facts["pins"] if pin["kind"] not in ("POWER", "GROUND")]
    unplaced = [pin["name"] for pin in signals if not pin["shapes"]]
    report.check("every signal port has a pin shape", not unplaced and signals,
                 f"{len(signals) - len(unplaced)} of {len(signals)}" + (f", none on {unplaced[:EXAMPLES]}" if unplaced else ""))

    grouped = set()
    spans = {}
    rows = []
    for group, member, edge, region in PIN_GROUPS:
        pins = [pin for pin in signals if member(pin["name"])]
        layers = edge_layers(facts, edge, settings)
        low, high = region_span(plan, region, edge)
        wrong = []
        for pin in pins:
            grouped.add(pin["name"])
            for shape, layer in pin["shapes"]:
                along = (shape[0], shape[2]) if edge in ("south", "north") else (shape[1], shape[3])
                problems = []
                if not on_edge(shape, edge, die):
                    problems.append(f"not on the {edge} edge")
                if layer not in layers:
                    problems.append(f"on {layer}")
                if along[0] < low - TOLERANCE or along[1] > high + TOLERANCE:
                    problems.append(f"outside {low:.3f}-{high:.3f}")
                if overlaps(shape, keepout):
                    problems.append("in the keep-out")
                if problems:
                    wrong.append(f"{pin['name']} on {layer} at {[round(v, 3) for v in shape]}: {', '.join(problems)}")

                # Note each south channel's span of pin centres
                channel = re.match(r"(ingress\d|dispatch\d)_", pin["name"])
                if channel:
                    centre = (shape[0] + shape[2]) / 2
                    first, last = spans.get(channel.group(1), (centre, centre))
                    spans[channel.group(1)] = (min(first, centre), max(last, centre))
        rows.append((group, edge, layers, low, high, pins, wrong))

    # Print the groups, then judge each
    print(f"     {'group':<18} {'edge':<6} {'layers':<10} {'span (um)':<13} {'ports':>5} {'shapes':>6} {'wrong':>5}")
    for group, edge, layers, low, high, pins, wrong in rows:
        shapes = sum(len(pin["shapes"]) for pin in pins)
        print(f"     {group:<18} {edge:<6} {' '.join(layers):<10} {f'{low:.1f}-{high:.1f}':<13} {len(pins):>5} "
              f"{shapes:>6} {len(wrong):>5}")
    for group, edge, layers, low, high, pins, wrong in rows:
        report.check(f"{group} pins on the {edge} edge, {', '.join(layers)}", pins and not wrong,
                     (f"{len(pins)} ports" if pins else "no ports")
                     + "".join(f"\n       {line}" for line in wrong[:EXAMPLES])
                     + (f"\n       and {len(wrong) - EXAMPLES} more" if len(wrong) > EXAMPLES else ""))

    loose = [pin["name"] for pin in signals if pin["name"] not in grouped]
    report.check("every signal port in a group", not loose, ", ".join(loose[:EXAMPLES]))

    # Hold each dispatch channel beside the ingress port of its number, with no channel interleaved
    order = sorted(spans, key=lambda name: spans[name][0])
    apart = all(spans[a][1] < spans[b][0] for a, b in zip(order, order[1:]))
    beside = all(abs(order.index(f"ingress{port}") - order.index(f"dispatch{port}")) == 1
                 for port in range(4) if f"ingress{port}" in spans and f"dispatch{port}" in spans)
    report.check("each dispatch channel beside its ingress port", len(spans) == 8 and apart and beside,
                 ", ".join(f"{name} {spans[name][0]:.1f}-{spans[name][1]:.1f}" for name in order))


def check_database(report, facts, settings, routed):
    print("Keep-out")
    check_keepout(report, facts)
    if routed:
        report.check("database is routed", facts["routed_nets"] > 0, f"{facts['routed_nets']} nets with wires")
    print("Pins")
    check_pins(report, facts, settings)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("databases", nargs="*", help="placed or routed top databases; none checks the settings")
    parser.add_argument("--routed", action="store_true", help="the databases must hold routed wires")
    parser.add_argument("--config", default="flow/amm_top/config.mk")
    parser.add_argument("--slice-config", default="flow/amm_slice/config.mk")
    parser.add_argument("--outline", default="flow/amm_top/outline.tcl")
    parser.add_argument("--rtl", default="rtl/amm_top.sv")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE",
                        help="override a flow setting, such as FOOTPRINT_TCL=tests/cases/...")
    options = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    options.outline = os.path.abspath(options.outline)
    report = Report()

    with tempfile.TemporaryDirectory() as folder:
        if not options.databases:
            print(f"Reading the settings of {options.config}")
            width, height = slice_size(options.slice_config)
            print(f"     slice outline {width:.3f} x {height:.3f} um from {options.slice_config}")
            slice_lef = write_slice_lef(folder, width, height)
            settings = top_settings(options, folder)
            for name in ("FOOTPRINT_TCL", "MACRO_PLACEMENT_TCL", "PDN_TCL"):
                print(f"     {name} {os.path.relpath(settings[name])}")
            facts = read_layout(build_scratch(options, folder, settings, slice_lef), options)
            die = [float(value) for value in settings["DIE_AREA"].split()]
            core = [float(value) for value in settings["CORE_AREA"].split()]
            report.check("DIE_AREA and CORE_AREA from the outline",
                         same(die, facts["plan"]["die"]) and same(core, facts["plan"]["core"]),
                         f"die {settings['DIE_AREA']}, core {settings['CORE_AREA']}")
            check_database(report, facts, settings, routed=False)
        for database in options.databases:
            facts = read_layout(database, options)
            print(f"     slice master {facts['slice'][0]:.3f} x {facts['slice'][1]:.3f} um")
            write_slice_lef(folder, *facts["slice"])
            settings = top_settings(options, folder)
            check_database(report, facts, settings, options.routed)

    if report.failures:
        fail(f"{report.failures} checks failed")
    print("check_top_floorplan: all checks passed")


if __name__ == "__main__":
    main()
