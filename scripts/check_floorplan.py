#!/usr/bin/env python3
"""Slice floorplan and scan check"""

import argparse
import fnmatch
import json
import os
import subprocess
import sys
import tempfile

UTILIZATION_TARGET = 53.0
SLVT_LIMIT = 35.0
VERTICAL_PIN_LAYERS = {"M5", "M3"}
SUPPLY_LAYER = "M6"
ROUTING_LAYERS = ("M2", "M6")
PIN_GROUPS = [
    ("request", ["req_valid", "req_data", "req_credit"]),
    ("completion", ["cpl_valid", "cpl_data", "cpl_credit"]),
    ("clock", ["core_clk", "core_rst_n"]),
    ("dispatch", ["dsp_valid", "dsp_data", "dsp_credit"]),
    ("config", ["cfg_valid", "cfg_write", "cfg_addr", "cfg_wdata", "cfg_done", "cfg_rdata", "init_done"]),
    ("scan", ["scan_en", "scan_in", "scan_out"]),
]

# Read the facts from the database in OpenROAD's Python
DUMP = r'''
import json, os, odb
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["CHECK_ODB"])
block = db.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

def box(rect):
    return [rect.xMin() / micron, rect.yMin() / micron, rect.xMax() / micron, rect.yMax() / micron]

facts = {"die": box(block.getDieArea()), "core": box(block.getCoreArea()), "macros": [], "pins": [],
         "cells": {}, "flops": {}, "nets": {}, "supply_layers": []}
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight() / micron ** 2
    if master.isBlock():
        pins = [box(iterm.getBBox()) for iterm in inst.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
        facts["macros"].append({"name": inst.getName(), "master": master.getName(), "box": box(inst.getBBox()),
                                "orient": inst.getOrient(), "placed": inst.isFixed(), "pins": pins})
        continue
    facts["cells"][inst.getName()] = [master.getName(), master.getType(), area]
    if master.getName().startswith("SDF"):
        facts["flops"][inst.getName()] = {pin: (inst.findITerm(pin).getNet().getName() if inst.findITerm(pin).getNet() else None)
                                          for pin in ("SI", "QN")}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for swire in net.getSWires():
            facts["supply_layers"] += [wire.getTechLayer().getName() for wire in swire.getWires() if wire.getTechLayer()]
        continue
    facts["nets"][net.getName()] = [[term.getInst().getName(), term.getMTerm().getName(), term.isOutputSignal()]
                                    for term in net.getITerms()] + [["PORT", term.getName(), term.getIoType() == "INPUT"]
                                                                   for term in net.getBTerms()]
for bterm in block.getBTerms():
    shapes = [[box(mpin_box), mpin_box.getTechLayer().getName()] for bpin in bterm.getBPins() for mpin_box in bpin.getBoxes()]
    facts["pins"].append({"name": bterm.getName(), "kind": bterm.getSigType(), "shapes": shapes})
facts["supply_layers"] = sorted(set(facts["supply_layers"]))
with open(os.environ["CHECK_JSON"], "w") as handle:
    json.dump(facts, handle)
'''


def read_facts(odb_path, dump=DUMP, environment=None):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "dump.py")
        result = os.path.join(folder, "facts.json")
        with open(script, "w") as handle:
            handle.write(dump)
        run = subprocess.run(["openroad", "-python", "-no_init", "-threads", "1", "-exit", script], capture_output=True,
                             text=True, env={**os.environ, **(environment or {}), "CHECK_ODB": odb_path, "CHECK_JSON": result})
        if run.returncode or not os.path.exists(result):
            sys.exit(f"check_floorplan: could not read {odb_path}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(result) as handle:
            return json.load(handle)


def read_settings(config, names, overrides=()):
    command = ["make", "--no-print-directory", "-s", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               f"DESIGN_CONFIG={config}", *overrides] + [f"print-{name}" for name in names]
    run = subprocess.run(command, capture_output=True, text=True)
    settings = dict(line.split(":", 1) for line in run.stdout.splitlines() if ":" in line)
    missing = [name for name in names if name not in settings]
    if run.returncode or missing:
        sys.exit(f"check_floorplan: could not read the settings {missing}:\n{run.stderr}")
    return {name: value.strip() for name, value in settings.items()}


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, what, passed, detail=""):
        print(f"{'ok  ' if passed else 'FAIL'} {what}{': ' + detail if detail else ''}")
        self.failures += not passed


def check_utilization(report, facts):
    core = facts["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = sum(area for _, _, area in facts["cells"].values())
    macros = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"])
    percent = 100 * (cells + macros) / core_area
    print(f"     standard cells and taps {cells:.0f} um2, macros {macros:.0f} um2, core {core_area:.0f} um2")
    # Clock tree, hold repair and routing only add cells, so a placed slice above the target cannot meet it.
    report.check("utilization", percent <= UTILIZATION_TARGET,
                 f"{percent:.1f}% of the core against the routed target of {UTILIZATION_TARGET:.0f}%")


def check_threshold_mix(report, facts):
    flavours = {}
    for master, kind, _ in facts["cells"].values():
        if kind.startswith("CORE") and kind != "CORE_WELLTAP":
            flavour = master.rsplit("_", 1)[-1]
            flavours[flavour] = flavours.get(flavour, 0) + 1
    total = sum(flavours.values())
    share = 100 * flavours.get("SL", 0) / max(total, 1)
    print("     " + ", ".join(f"{name} {count}" for name, count in sorted(flavours.items())))
    report.check("SLVT share of cells", total > 0 and share <= SLVT_LIMIT, f"{share:.1f}% of {total} against {SLVT_LIMIT:.0f}%")


def check_macros(report, facts):
    core = facts["core"]
    tolerance = 0.1
    rams = [m for m in facts["macros"] if m["master"] == "fakeram_256x128"]
    regfiles = [m for m in facts["macros"] if m["master"] == "fakeregfile_128x64"]
    report.check("memories", len(rams) == 1 and len(regfiles) == 3 and len(facts["macros"]) == 4,
                 f"{len(rams)} fakeram_256x128, {len(regfiles)} fakeregfile_128x64, {len(facts['macros'])} macros")
    report.check("memories fixed", all(m["placed"] for m in facts["macros"]))
    for ram in rams:
        report.check(f"{ram['name']} against the west edge, mirrored",
                     abs(ram["box"][0] - core[0]) <= tolerance and ram["orient"] == "MY",
                     f"x {ram['box'][0]:.3f}, {ram['orient']}")
        report.check(f"{ram['name']} pins face east", pins_face(ram) == "east", pins_face(ram))
    for regfile in regfiles:
        report.check(f"{regfile['name']} against the east edge, R0",
                     abs(regfile["box"][2] - core[2]) <= tolerance and regfile["orient"] == "R0",
                     f"x {regfile['box'][2]:.3f}, {regfile['orient']}")
        report.check(f"{regfile['name']} pins face west", pins_face(regfile) == "west", pins_face(regfile))
    stack = sorted(regfiles, key=lambda m: -m["box"][3])
    apart = all(upper["box"][1] >= lower["box"][3] for upper, lower in zip(stack, stack[1:]))
    report.check("register files stacked without overlap", apart)
    report.check("window-state register file nearest the spine", bool(stack) and "window" in stack[0]["name"],
                 stack[0]["name"] if stack else "none")


def pins_face(macro):
    centre = (macro["box"][0] + macro["box"][2]) / 2
    sides = {"east" if (pin[0] + pin[2]) / 2 > centre else "west" for pin in macro["pins"]}
    return sides.pop() if len(sides) == 1 else "both sides"


def check_pins(report, facts):
    die = facts["die"]
    signals = [pin for pin in facts["pins"] if pin["kind"] not in ("POWER", "GROUND")]
    wrong_side = [pin["name"] for pin in signals if not pin["shapes"] or any(abs(s[0][3] - die[3]) > 1e-3 for s in pin["shapes"])]
    report.check("signal pins on the north edge", not wrong_side, f"{len(signals) - len(wrong_side)} of {len(signals)}"
                 + (f", not {wrong_side[:5]}" if wrong_side else ""))
    wrong_layer = [pin["name"] for pin in signals if any(s[1] not in VERTICAL_PIN_LAYERS for s in pin["shapes"])]
    report.check("signal pins on vertical layers", not wrong_layer, ", ".join(sorted(VERTICAL_PIN_LAYERS))
                 + (f", not {wrong_layer[:5]}" if wrong_layer else ""))
    spans = []
    for group, ports in PIN_GROUPS:
        xs = [(s[0][0] + s[0][2]) / 2 for pin in signals for s in pin["shapes"] if pin["name"].split("[")[0] in ports]
        spans.append((group, min(xs) if xs else None, max(xs) if xs else None))
    ordered = all(a[2] is not None and b[1] is not None and a[2] < b[1] for a, b in zip(spans, spans[1:]))
    report.check("pin groups in interface order, west to east", ordered,
                 ", ".join(f"{g} {lo:.1f}-{hi:.1f}" if lo is not None else f"{g} missing" for g, lo, hi in spans))
    grouped = {port for _, ports in PIN_GROUPS for port in ports}
    loose = [pin["name"] for pin in signals if pin["name"].split("[")[0] not in grouped]
    report.check("every signal pin in an interface group", not loose, ", ".join(loose[:5]))
    supplies = [pin for pin in facts["pins"] if pin["kind"] in ("POWER", "GROUND")]
    layers = {s[1] for pin in supplies for s in pin["shapes"]}
    report.check(f"supply pins on {SUPPLY_LAYER}", bool(supplies) and layers == {SUPPLY_LAYER},
                 f"{len(supplies)} supply ports on {', '.join(sorted(layers)) or 'nothing'}")


def check_layers(report, facts, settings):
    report.check("routing layer settings", (settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]) == ROUTING_LAYERS,
                 f"{settings['MIN_ROUTING_LAYER']} to {settings['MAX_ROUTING_LAYER']}")
    top = int(ROUTING_LAYERS[1][1:])
    above = sorted({layer for layer in facts["supply_layers"] if layer.startswith("M") and int(layer[1:]) > top}
                   | {s[1] for pin in facts["pins"] for s in pin["shapes"] if s[1].startswith("M") and int(s[1][1:]) > top})
    report.check(f"no grid or pin above {ROUTING_LAYERS[1]}", not above, ", ".join(above))


def check_scan(report, facts, settings):
    chains = int(settings["SCAN_CHAINS"])
    no_end = settings.get("SCAN_NO_CHAIN_END", "").split()
    flops = facts["flops"]
    cells = facts["cells"]
    nets = facts["nets"]

    # Follow a net to its scan inputs and ports, through buffers and inverters added by repair
    outputs = {}
    for net, terms in nets.items():
        for inst, _, is_driver in terms:
            if is_driver and inst != "PORT":
                outputs.setdefault(inst, []).append(net)

    def sinks(net, seen=()):
        found = []
        for inst, pin, is_driver in nets.get(net, []):
            if is_driver:
                continue
            if inst == "PORT":
                found.append(("PORT", pin))
            elif inst in flops and pin == "SI":
                found.append((inst, pin))
            elif cells.get(inst, [""])[0].startswith(("BUF", "INV")) and inst not in seen:
                for out in outputs.get(inst, []):
                    found += sinks(out, seen + (inst,))
        return found

    onto = {name: sinks(pins["QN"]) if pins["QN"] else [] for name, pins in flops.items()}
    on_chain = {}
    problems = []
    for chain in range(chains):
        start = next((net for net, terms in nets.items() if ["PORT", f"scan_in[{chain}]", True] in terms), None)
        if start is None:
            problems.append(f"no net on scan_in[{chain}]")
            continue
        hits = sinks(start)
        order = []
        while True:
            scan_inputs = [hit for hit in hits if hit[0] != "PORT"]
            ports = [hit for hit in hits if hit[0] == "PORT" and hit[1].startswith("scan_out")]
            if len(scan_inputs) == 1 and not ports:
                flop = scan_inputs[0][0]
                if flop in on_chain:
                    problems.append(f"{flop} is on chains {on_chain[flop]} and {chain}")
                    break
                on_chain[flop] = chain
                order.append(flop)
                hits = onto[flop]
                continue
            if ports == [("PORT", f"scan_out[{chain}]")] and not scan_inputs:
                break
            problems.append(f"chain {chain} forks or ends wrongly after {order[-1] if order else f'scan_in[{chain}]'}: {hits[:4]}")
            break
        if order and any(fnmatch.fnmatch(order[-1], pattern) for pattern in no_end):
            problems.append(f"chain {chain} ends on synchronizer stage {order[-1]}")
        print(f"     chain {chain}: {len(order)} flops")
    missing = sorted(set(flops) - set(on_chain))
    report.check(f"{chains} scan chains complete", not problems and not missing,
                 "; ".join(problems[:4] + ([f"{len(missing)} flops on no chain, such as {missing[:3]}"] if missing else [])))
    plain = sorted(name for name, (master, _, _) in cells.items() if master.startswith("DFF"))
    report.check("every flop has scan", not plain, f"{len(flops)} scan flops" + (f", plain: {plain[:5]}" if plain else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="the placed slice database")
    parser.add_argument("--config", default="flow/amm_slice/config.mk")
    options = parser.parse_args()
    settings = read_settings(options.config, ["MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "SCAN_CHAINS", "SCAN_NO_CHAIN_END"])
    print(f"Reading {options.odb}")
    facts = read_facts(options.odb)
    report = Report()
    print("Utilization")
    check_utilization(report, facts)
    check_threshold_mix(report, facts)
    print("Macros")
    check_macros(report, facts)
    print("Pins")
    check_pins(report, facts)
    print("Layers")
    check_layers(report, facts, settings)
    print("Scan chains")
    check_scan(report, facts, settings)
    if report.failures:
        sys.exit(f"check_floorplan: {report.failures} checks failed")
    print("check_floorplan: all checks passed")


if __name__ == "__main__":
    main()
