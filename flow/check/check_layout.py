#!/usr/bin/env python3
# ============================================================================
# check_layout.py: placed design against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
from pathlib import Path

# Targets of the specification and the floorplan plan, by level. Lengths in um.
TARGETS = {
    "rlp_slice": {
        "utilization": 54.0,
        "utilization_tolerance": 1.0,
        "top_layer": "M6",
        "supply_layer": "M6",
        "chains": {"clk_core": 8},
        "balance_pct": 5.0,
        "slvt_pct": 28.0,
        "pins": [
            ("piece_*", "bottom", "west half"),
            ("word_*", "bottom", "east half"),
            ("clk_core", "bottom", "middle"),
            ("rst_core_n", "bottom", None),
            ("scan_*", "bottom", None),
        ],
    },
    "rlp_top": {
        "top_layer": "M7",
        "supply_layer": "M9",
        "chains": {"clk_core": 3, "clk_reg": 1},
        "balance_pct": 5.0,
        "slvt_pct": 28.0,
        "plain_channel": 12.0,
        "page_reach": 60.0,
        "pins": [
            ("key_*", "left", None),
            ("pay_*", "left", None),
            ("page_*", "right", "near channel"),
            ("reg_*", "top", None),
            ("scan_*", "top", None),
            ("clk_reg", "top", None),
            ("rst_*", "top", None),
            ("clk_core", "top", "over plain channel"),
        ],
    },
}

ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270",
                "FW": "MX90", "FE": "MY90"}
SETTINGS = ["core_utilization", "utilization_margin", "core_margin", "macro_places", "slice_places",
            "lookup_places", "macro_halo", "pin_groups", "pin_layers", "grid_pin_layer", "signal_layers",
            "scan_chains", "chain_balance", "sync_first_stage", "slvt_share_limit", "plain_channel",
            "macro_lefs", "scan_enable", "spare_clock", "spare_clusters"]


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        if ok:
            self.passed += 1
            print(f"ok   {name}: {detail}")
        else:
            self.failed += 1
            print(f"FAIL {name}: {detail}")


# ----------------------------------------------------------------------------
# Settings, read by Tcl itself
# ----------------------------------------------------------------------------

def tcl_split(text):
    items, depth, word, index = [], 0, "", 0
    while index < len(text):
        char = text[index]
        if char == "\\" and index + 1 < len(text):
            word += text[index + 1]
            index += 2
            continue
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                items.append(word)
                word = ""
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
        index += 1
    if word:
        items.append(word)
    return items


def read_settings(files, tech_dir):
    script = [f"set platform {{{os.environ['PLATFORM_DIR']}}}",
              f"source {{{tech_dir / 'tech.tcl'}}}"]
    script += [f"source {{{path}}}" for path in files]
    script.append("puts \"lefs\\t$tech(lefs)\"")
    script.append(f"foreach name {{{' '.join(SETTINGS)}}} {{")
    script.append("  if {[info exists $name]} {puts \"$name\\t[string map {\\n { }} [set $name]]\"}")
    script.append("}")
    result = subprocess.run(["tclsh"], input="\n".join(script), capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"check_layout: settings unreadable: {result.stderr.strip()}")
    return dict(line.split("\t", 1) for line in result.stdout.splitlines() if "\t" in line)


# ----------------------------------------------------------------------------
# LEF and DEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and words[1:] == [pin]:
                pin = None
            elif name and words[0] == "END" and words[1:] == [name]:
                name = None
    return macros


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "blockages": [], "nets": {}, "special_layers": set()}
    text = Path(path).read_text()
    design["scale"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["scale"]
    box = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = box

    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.MULTILINE):
        site, x, y, count, _, step, _ = match.groups()
        x, y = float(x) / scale, float(y) / scale
        design["rows"].append((x, y, x + int(count) * float(step) / scale))

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
        return found.group(1).split(";") if found else []

    for record in section("COMPONENTS"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "at": None, "orient": None}
        for status in ("PLACED", "FIXED", "COVER"):
            if status in words:
                index = words.index(status)
                component["status"] = status
                component["at"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
                component["orient"] = ORIENTATIONS[words[index + 5]]
        design["components"][plain(words[1])] = component

    for record in section("PINS"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"layers": set(), "at": None, "use": "SIGNAL", "direction": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].add(words[index + 1])
            elif word in ("PLACED", "FIXED"):
                pin["at"] = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        design["pins"][words[1]] = pin

    for record in section("BLOCKAGES"):
        words = record.split()
        if "PLACEMENT" in words and "RECT" in words:
            index = words.index("RECT")
            values = [float(words[index + offset]) / scale for offset in (2, 3, 6, 7)]
            design["blockages"].append(values)

    for record in section("NETS"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = re.findall(r"\( (\S+) (\S+) \)", record)
        design["nets"][plain(words[1])] = [(plain(first), second) for first, second in connections]

    for record in section("SPECIALNETS"):
        design["special_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+)", record))
    return design


def bbox(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + width, y + height)


def layer_index(name):
    return int(name[1:])


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_settings(report, level, target, settings):
    top = tcl_split(settings["signal_layers"].replace("-", " "))[-1]
    report.check("settings/routing_layers", top == target["top_layer"],
                 f"signal layers {settings['signal_layers']}, top layer {target['top_layer']}")
    report.check("settings/supply_layer", settings["grid_pin_layer"] == target["supply_layer"],
                 f"supply pins on {settings['grid_pin_layer']}, target {target['supply_layer']}")
    clocks = {}
    for chain in tcl_split(settings["scan_chains"]):
        clock = tcl_split(chain)[0]
        clocks[clock] = clocks.get(clock, 0) + 1
    report.check("settings/chains", clocks == target["chains"], f"chains by clock {clocks}, target {target['chains']}")
    report.check("settings/balance", float(settings["chain_balance"]) <= target["balance_pct"],
                 f"chains balanced within {settings['chain_balance']}%, target {target['balance_pct']}%")
    report.check("settings/slvt", float(settings["slvt_share_limit"]) <= target["slvt_pct"],
                 f"SLVT limit {settings['slvt_share_limit']}%, target {target['slvt_pct']}%")
    for pattern, edge, _ in target["pins"]:
        edges = {tcl_split(group)[1] for group in tcl_split(settings["pin_groups"])
                 if any(fnmatch.fnmatchcase(name, pattern) for name in tcl_split(tcl_split(group)[0]))}
        report.check(f"settings/pins/{pattern}", edges == {edge}, f"pin groups on {sorted(edges)}, target {edge}")
    if "utilization" in target:
        utilization = float(settings["core_utilization"])
        report.check("settings/utilization",
                     utilization == target["utilization"]
                     and float(settings["utilization_margin"]) <= target["utilization_tolerance"],
                     f"starting utilization {utilization}% within {settings['utilization_margin']} points, "
                     f"target {target['utilization']}% within {target['utilization_tolerance']}")
    if "plain_channel" in target:
        report.check("settings/plain_channel", float(settings["plain_channel"]) <= target["plain_channel"],
                     f"plain channel {settings['plain_channel']} um, at most {target['plain_channel']} um")


def core_box(design, settings):
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = design["die"]
    return (x0 + margin, y0 + margin, x1 - margin, y1 - margin)


def check_utilization(report, target, settings, floorplan, macros):
    x0, y0, x1, y1 = core_box(floorplan, settings)
    area = 0.0
    for component in floorplan["components"].values():
        master = macros[component["master"]]
        if "WELLTAP" in master["class"] or "ENDCAP" in master["class"]:
            continue
        area += master["size"][0] * master["size"][1]
    utilization = 100.0 * area / ((x1 - x0) * (y1 - y0))
    report.check("floorplan/utilization", abs(utilization - target["utilization"]) <= target["utilization_tolerance"],
                 f"{utilization:.2f}% of a {x1 - x0:.2f} x {y1 - y0:.2f} um core, "
                 f"target {target['utilization']}% within {target['utilization_tolerance']}")


def check_macros(report, level, target, settings, design, macros):
    core = core_box(design, settings)
    halo = float(settings["macro_halo"])
    places = []
    for key in ("macro_places", "slice_places", "lookup_places"):
        places += [tcl_split(place) for place in tcl_split(settings.get(key, ""))]

    boxes = {}
    for place in places:
        pattern, orientation = place[0], place[-1]
        found = [name for name, component in design["components"].items()
                 if fnmatch.fnmatchcase(name, pattern) and "BLOCK" in macros[component["master"]]["class"]]
        if len(found) != 1:
            report.check(f"macros/{pattern}", False, f"matches {len(found)} macros")
            continue
        name = found[0]
        component = design["components"][name]
        box = bbox(component, macros)
        boxes[name] = box
        inside = box[0] >= core[0] - 0.001 and box[1] >= core[1] - 0.001 and \
            box[2] <= core[2] + 0.001 and box[3] <= core[3] + 0.001
        report.check(f"macros/{name}", component["status"] == "FIXED" and component["orient"] == orientation and inside,
                     f"{component['status']} {component['orient']} (setting {orientation}) at "
                     f"{box[0]:.3f} {box[1]:.3f}, {'inside' if inside else 'outside'} the core")

        # flush with the core edges the setting names, to within one track
        edges = {"north": abs(box[3] - core[3]), "south": abs(box[1] - core[1]),
                 "west": abs(box[0] - core[0]), "east": abs(box[2] - core[2])}
        named = [word for field in place[1:-1] for word in field.split("-") if word in edges]
        if level == "rlp_top":
            named = [word for word in named if word in ("north", "south")]
        flush = all(edges[word] < 0.1 for word in named)
        report.check(f"macros/{name}/flush", flush, f"flush with the {' and '.join(named) or 'no'} core edge")

        # keep-out: no row and no cell within the halo
        grown = (box[0] - halo + 0.01, box[1] - halo + 0.01, box[2] + halo - 0.01, box[3] + halo - 0.01)
        rows = [row for row in design["rows"]
                if row[0] < grown[2] and row[2] > grown[0] and row[1] + 0.27 > grown[1] and row[1] < grown[3]]
        report.check(f"keepouts/{name}", not rows, f"{len(rows)} rows within the {halo} um halo")

    if level == "rlp_top":
        check_plain_channel(report, target, settings, design, boxes)


def check_plain_channel(report, target, settings, design, boxes):
    slices = {}
    for place in tcl_split(settings["slice_places"]):
        pattern, column, row, _ = tcl_split(place)
        for name in boxes:
            if fnmatch.fnmatchcase(name, pattern):
                slices[(column, row)] = boxes[name]
    gaps = []
    for row in ("north", "south"):
        west, east = slices[("west", row)], slices[("east", row)]
        gap = (west[2], west[1], east[0], west[3])
        gaps.append(gap)
        covered = any(block[0] <= gap[0] + 0.01 and block[2] >= gap[2] - 0.01 and
                      block[1] <= gap[1] + 0.01 and block[3] >= gap[3] - 0.01 for block in design["blockages"])
        report.check(f"keepouts/plain_channel_{row}", covered and gap[2] - gap[0] <= target["plain_channel"],
                     f"{gap[2] - gap[0]:.2f} um wide, {'under' if covered else 'without'} a placement blockage")
    channel = (gaps[1][3], gaps[0][1])
    into_channel = [block for block in design["blockages"] if block[1] < channel[1] - 0.01 and block[3] > channel[0] + 0.01]
    report.check("keepouts/central_channel", not into_channel,
                 f"{len(into_channel)} placement blockages reach into the central channel")
    return channel


def pin_edge(pin, die):
    x, y = pin["at"]
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def check_pins(report, level, target, settings, design, macros):
    die = design["die"]
    layers = dict(zip(*[iter(tcl_split(settings["pin_layers"]))] * 2))
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["at"] is None]
    report.check("pins/placed", not unplaced, f"{len(signal) - len(unplaced)} of {len(signal)} signal pins placed")

    slices = {name: bbox(component, macros) for name, component in design["components"].items()
              if component["master"] == "rlp_slice"}
    for pattern, edge, rule in target["pins"]:
        ports = [name for name in signal if fnmatch.fnmatchcase(name, pattern) and signal[name]["at"]]
        wrong = [name for name in ports if pin_edge(signal[name], die) != edge
                 or signal[name]["layers"] != {layers[edge]}]
        detail = f"{len(ports)} pins on the {edge} edge on {layers[edge]}"
        ok = bool(ports) and not wrong
        positions = [signal[name]["at"] for name in ports]
        if ok and rule == "west half":
            ok = max(x for x, _ in positions) < (die[0] + die[2]) / 2
            detail += ", west half"
        elif ok and rule == "east half":
            ok = min(x for x, _ in positions) > (die[0] + die[2]) / 2
            detail += ", east half"
        elif ok and rule == "middle":
            ok = all(abs(x - (die[0] + die[2]) / 2) < 0.05 * (die[2] - die[0]) for x, _ in positions)
            detail += ", in the middle"
        elif ok and rule == "over plain channel":
            north = sorted((box for box in slices.values() if box[3] > (die[1] + die[3]) / 2), key=lambda box: box[0])
            ok = all(north[0][2] < x < north[1][0] for x, _ in positions)
            detail += ", over the plain channel"
        elif ok and rule == "near channel":
            rows = sorted(slices.values(), key=lambda box: box[1])
            centre = (max(box[3] for box in rows[:2]) + min(box[1] for box in rows[2:])) / 2
            reach = max(abs(y - centre) for _, y in positions)
            ok = reach <= target["page_reach"]
            detail += f", at most {reach:.1f} um from the central channel"
        if wrong:
            detail += f", {len(wrong)} elsewhere such as {wrong[0]}"
        report.check(f"pins/{pattern}", ok, detail)


def check_layers(report, target, design):
    top = layer_index(target["top_layer"])
    high = [name for name, pin in design["pins"].items()
            if pin["use"] not in ("POWER", "GROUND") and any(layer_index(layer) > top for layer in pin["layers"])]
    report.check("layers/signal_pins", not high, f"{len(high)} signal pins above {target['top_layer']}")
    supply = {layer for pin in design["pins"].values() if pin["use"] in ("POWER", "GROUND") for layer in pin["layers"]}
    report.check("layers/supply_pins", supply == {target["supply_layer"]}, f"supply pins on {sorted(supply)}")
    highest = max((layer_index(layer) for layer in design["special_layers"]), default=0)
    report.check("layers/grid", highest == layer_index(target["supply_layer"]), f"grid up to M{highest}")


def check_vt(report, target, design, macros):
    cells = [component["master"] for component in design["components"].values()
             if macros[component["master"]]["class"] == "CORE"]
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = 100.0 * slvt / len(cells)
    report.check("vt/slvt", share <= target["slvt_pct"], f"{slvt} of {len(cells)} cells SLVT ({share:.1f}%), "
                 f"at most {target['slvt_pct']}%")


# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for net, connections in design["nets"].items():
            for connection in connections:
                self.net_of[connection] = net

    def direction(self, component, pin):
        if component == "PIN":
            return "OUTPUT" if self.design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return self.macros[self.design["components"][component]["master"]]["pins"].get(pin, "INPUT")

    def loads(self, net):
        return [connection for connection in self.design["nets"].get(net, [])
                if self.direction(*connection) == "INPUT"]

    def driver(self, net):
        drivers = [connection for connection in self.design["nets"].get(net, [])
                   if self.direction(*connection) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def master(self, component):
        return self.design["components"][component]["master"]

    def output_net(self, component):
        for pin, direction in self.macros[self.master(component)]["pins"].items():
            if direction == "OUTPUT" and (component, pin) in self.net_of:
                return self.net_of[(component, pin)]
        return None

    def input_net(self, component, pin):
        return self.net_of.get((component, pin))

    # next scan input or scan-out port behind a net, through buffers and inverters
    def next_stage(self, net, scan_out):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, inversions = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.loads(current):
                if component == "PIN":
                    if pin == scan_out:
                        found.append(("PIN", pin, inversions))
                    continue
                master = self.master(component)
                if master.startswith("SDFH") and pin == "SI":
                    found.append((component, pin, inversions))
                elif re.match(r"(BUF|INV|HB)", master):
                    following = self.output_net(component)
                    if following:
                        pending.append((following, inversions + (1 if master.startswith("INV") else 0)))
        return found

    # clock port behind a register's clock pin, through buffers and clock gates
    def clock_port(self, component):
        net = self.input_net(component, "CLK")
        for _ in range(64):
            source = self.driver(net) if net else None
            if source is None:
                return None
            if source[0] == "PIN":
                return source[1]
            master = self.master(source[0])
            if master.startswith("ICG"):
                net = self.input_net(source[0], "CLK")
            elif re.match(r"(BUF|INV)", master):
                net = self.input_net(source[0], "A")
            else:
                return None
        return None


def check_chains(report, target, settings, design, macros, record):
    netlist = Netlist(design, macros)
    chains = record["chains"]
    counts = {}
    for chain in chains:
        counts[chain["clock"]] = counts.get(chain["clock"], 0) + 1
    report.check("chains/count", counts == target["chains"], f"chains by clock {counts}, target {target['chains']}")

    for clock in counts:
        lengths = [chain["length"] for chain in chains if chain["clock"] == clock]
        spread = 100.0 * (max(lengths) - min(lengths)) / max(lengths)
        report.check(f"chains/balance/{clock}", spread <= target["balance_pct"],
                     f"{min(lengths)} to {max(lengths)} flops, {spread:.2f}% apart, at most {target['balance_pct']}%")

    sync = tcl_split(settings["sync_first_stage"])[0]
    flops = {name for name, component in design["components"].items() if component["master"].startswith("SDFH")}
    chained = set()
    for chain in chains:
        name = f"chains/{chain['scan_in']}"
        net = design["pins"].get(chain["scan_in"]) and netlist.net_of.get(("PIN", chain["scan_in"]))
        cells, inversions, problem = [], 0, None
        while net and not problem:
            stages = netlist.next_stage(net, chain["scan_out"])
            if len(stages) != 1:
                problem = f"{len(stages)} scan stages after {cells[-1] if cells else chain['scan_in']}"
                break
            component, pin, inverted = stages[0]
            inversions += inverted
            if component == "PIN":
                break
            cells.append(component)
            inversions += 1
            if len(cells) > len(flops):
                problem = "loops"
            net = netlist.output_net(component)
        if not net and not problem:
            problem = "has no scan-in net"
        if problem is None and cells != chain["cells"]:
            problem = "order differs from the record"
        if problem is None and (inversions % 2 == 1) != chain["inverting"]:
            problem = "inversion differs from the record"
        if problem is None:
            foreign = [cell for cell in cells if netlist.clock_port(cell) != chain["clock"]]
            if foreign:
                problem = f"{len(foreign)} flops off {chain['clock']}, such as {foreign[0]}"
        if problem is None and fnmatch.fnmatchcase(cells[-1], sync):
            problem = f"ends on the synchronizer stage {cells[-1]}"
        chained.update(cells)
        report.check(name, problem is None,
                     problem or f"{len(cells)} flops on {chain['clock']} to {chain['scan_out']}, "
                     f"{'inverting' if inversions % 2 else 'not inverting'}")

    missing = flops - chained
    report.check("chains/coverage", not missing,
                 f"{len(flops) - len(missing)} of {len(flops)} scan flops on a chain")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Holds a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--settings", type=Path, action="append", required=True,
                        help="layout settings; later files override earlier ones")
    parser.add_argument("--tech", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True)
    parser.add_argument("--placed", default="3_place", help="stage whose DEF is checked")
    parser.add_argument("--chains", type=Path, help="chain record, by default the stage's own")
    args = parser.parse_args()

    target = TARGETS[args.level]
    settings = read_settings(args.settings, args.tech)
    macro_lefs = tcl_split(settings["macro_lefs"])
    macros = read_lef(tcl_split(settings["lefs"]) + macro_lefs)
    floorplan = read_def(args.results / "2_floorplan.def")
    design = read_def(args.results / f"{args.placed}.def")
    record = json.loads((args.chains or args.results / "scan_chains.json").read_text())

    report = Report()
    check_settings(report, args.level, target, settings)
    if "utilization" in target:
        check_utilization(report, target, settings, floorplan, macros)
    unplaced = [name for name, component in design["components"].items() if component["status"] is None]
    report.check("placement/placed", not unplaced, f"{len(design['components']) - len(unplaced)} of "
                 f"{len(design['components'])} instances placed")
    check_macros(report, args.level, target, settings, design, macros)
    check_pins(report, args.level, target, settings, design, macros)
    check_layers(report, target, design)
    check_vt(report, target, design, macros)
    check_chains(report, target, settings, design, macros, record)

    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
