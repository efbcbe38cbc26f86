#!/usr/bin/env python3
# ============================================================================
# metal_eco.py: metal-only patch of a routed DEF
# ============================================================================

import argparse
import fnmatch
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CHANGED_LAYERS = ("M1", "V1", "M2", "V2", "M3", "V3", "M4")
TAP_LAYERS = ("M2", "M3", "M4")
BLOCKED_PINS = ("CLK", "SE", "SI")


class Refused(Exception):
    pass


# ----------------------------------------------------------------------------
# Patch table
# ----------------------------------------------------------------------------

def read_patch(path):
    patch = {"nets": [], "spares": [], "moves": []}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] == "net" and len(words) == 2:
            patch["nets"].append((words[1], where))
        elif words[0] == "spare" and len(words) == 5:
            patch["spares"].append((*words[1:], where))
        elif words[0] == "move" and len(words) == 5:
            patch["moves"].append((*words[1:], where))
        else:
            raise Refused(f"{where}: cannot read '{line.strip()}'")
    return patch


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(paths):
    macros = {}
    vias = {}
    widths = {}
    for path in paths:
        macro = pin = via = layer = None
        macro_name = pin_name = layer_name = None
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and macro is None and via is None:
                layer_name = words[1]
            elif words[0] == "WIDTH" and layer_name and macro is None and via is None:
                widths.setdefault(layer_name, round(float(words[1]) * 1000))
            elif words[0] == "END" and words[1:] == [layer_name]:
                layer_name = None
            if words[0] == "MACRO":
                macro_name = words[1]
                macro = macros[macro_name] = {"size": (0, 0), "pins": {}}
            elif words[0] == "VIA" and macro is None:
                via = vias.setdefault(words[1], {"layers": [], "rects": {}})
            elif via is not None and words[0] == "LAYER":
                via["layers"].append(words[1])
            elif via is not None and words[0] == "RECT":
                via["rects"][via["layers"][-1]] = tuple(round(float(value) * 1000) for value in words[1:5])
            elif via is not None and words[0] == "END":
                via = None
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "PIN":
                pin_name = words[1]
                pin = macro["pins"][pin_name] = {"use": "SIGNAL", "direction": "", "rects": []}
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                box = [round(float(value) * 1000) for value in words[1:5]]
                pin["rects"].append((layer, *box))
            elif words[0] == "END" and words[1:] == [pin_name]:
                pin = pin_name = None
            elif words[0] == "END" and words[1:] == [macro_name]:
                macro = macro_name = None
    return macros, vias, widths


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

class Net:
    def __init__(self, text):
        self.text = text
        head, _, routing = text.partition("+ ROUTED")
        if not routing:
            head = head.rstrip().rstrip(";")
        self.name = head.split()[1]
        self.pins = re.findall(r"\( (\S+) (\S+) \)", head.split("+", 1)[0])
        self.attributes = " ".join("+ " + part.strip() for part in head.split("+")[1:] if part.strip())
        self.elements = [Element(part) for part in re.split(r"\bNEW\b", routing.rstrip().rstrip(";"))] if routing else []
        self.changed = False

    def write(self):
        if not self.changed:
            return self.text
        lines = ["    - " + self.name + "".join(f" ( {inst} {pin} )" for inst, pin in self.pins)]
        if self.attributes:
            lines[0] += " " + self.attributes
        for index, element in enumerate(self.elements):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element.text)
        return "\n".join(lines) + " ;\n"


class Element:
    def __init__(self, text):
        self.text = " ".join(text.split())
        words = self.text.split()
        self.layer = words[0]
        points = []
        for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", self.text.split(" RECT ")[0]):
            previous = points[-1] if points else (0, 0)
            points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y)))
        self.points = points
        self.via = None
        if not self.text.endswith(")") and " RECT " not in self.text:
            self.via = words[-1]


class Def:
    def __init__(self, path):
        self.text = Path(path).read_text()
        found = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", self.text, re.MULTILINE | re.DOTALL)
        self.nets_start, self.nets_end = found.start(), found.end()
        records = re.split(r"(?m)^(?=    - )", found.group(2))
        self.nets = {}
        self.order = []
        for record in records:
            if record.strip():
                net = Net(record)
                self.nets[net.name] = net
                self.order.append(net.name)
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", self.text, re.MULTILINE | re.DOTALL)
        for match in re.finditer(r"^    - (\S+) (\S+)(.*?);", section.group(1), re.MULTILINE | re.DOTALL):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            self.components[match.group(1)] = {
                "master": match.group(2),
                "at": (int(place.group(1)), int(place.group(2))) if place else None,
                "orient": place.group(3) if place else None,
            }
        self.via_layers = {}
        section = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", self.text, re.MULTILINE | re.DOTALL)
        for match in re.finditer(r"^    - (\S+)(.*?);", section.group(1) if section else "", re.MULTILINE | re.DOTALL):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            self.via_layers[match.group(1)] = list(layers.groups()) if layers else re.findall(r"\+ RECT (\S+)", match.group(2))

    def net_of(self, inst, pin):
        for net in self.nets.values():
            if (inst, pin) in net.pins:
                return net.name
        return None

    def write(self, path, extra_pins=""):
        body = "".join(self.nets[name].write() for name in self.order)
        text = self.text[:self.nets_start] + f"NETS {len(self.order)} ;\n" + body + "END NETS" + self.text[self.nets_end:]
        if extra_pins:
            found = re.search(r"^PINS (\d+) ;\n", text, re.MULTILINE)
            count = int(found.group(1)) + extra_pins.count("\n    - ")
            end = text.index("END PINS")
            text = text[:found.start()] + f"PINS {count} ;\n" + text[found.end():end] + extra_pins + text[end:]
        Path(path).write_text(text)


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def transform(component, size, box):
    (x0, y0), orient = component["at"], component["orient"]
    width, height = size
    x1, y1, x2, y2 = box
    if orient == "N":
        return x0 + x1, y0 + y1, x0 + x2, y0 + y2
    if orient == "FS":
        return x0 + x1, y0 + height - y2, x0 + x2, y0 + height - y1
    if orient == "FN":
        return x0 + width - x2, y0 + y1, x0 + width - x1, y0 + y2
    if orient == "S":
        return x0 + width - x2, y0 + height - y2, x0 + width - x1, y0 + height - y1
    raise Refused(f"orientation {orient} is not handled")


def pin_rects(design, macros, inst, pin):
    component = design.components[inst]
    master = macros[component["master"]]
    return [(layer, *transform(component, master["size"], box)) for layer, *box in master["pins"][pin]["rects"]]


def element_layers(element, design, vias):
    if element.via is None:
        return [element.layer]
    if element.via in design.via_layers:
        return design.via_layers[element.via]
    if element.via in vias:
        return vias[element.via]["layers"]
    raise Refused(f"via {element.via} is not defined")


def contacts(element, design, vias):
    found = {(element.layer, *point) for point in element.points}
    if element.via is not None:
        layers = [layer for layer in element_layers(element, design, vias) if layer.startswith("M")]
        found |= {(layer, *element.points[-1]) for layer in layers}
    return found


def touches_pin(point_set, rects):
    return any(layer == rect[0] and rect[1] <= x <= rect[3] and rect[2] <= y <= rect[4]
               for layer, x, y in point_set for rect in rects)


def cut_stub(net, inst, pin, design, macros, vias):
    """Takes the cut of each via onto a pin that leaves the net.

    The via's upper pad stays as a patch, so that the net's wires keep
    their shapes and no new line end appears among the neighbours. A wire
    that lands on a pin's M2 shape goes.
    """
    leaving = pin_rects(design, macros, inst, pin)
    cuts = 0
    for element in list(net.elements):
        layers = [layer for layer in element_layers(element, design, vias) if layer.startswith("M")]
        touching = [layer for layer, x, y in contacts(element, design, vias) if touches_pin({(layer, x, y)}, leaving)]
        if not touching:
            continue
        if element.via is None and element.layer in TAP_LAYERS:
            net.elements.remove(element)
            cuts += 1
            continue
        if element.via is None or len(element.points) != 1 or layers[0] not in touching:
            raise Refused(f"{net.name}: a wire on {touching[0]} reaches {inst}/{pin}, not a via")
        x, y = element.points[0]
        upper = layers[1]
        pad = via_pad(element.via, upper, vias)
        element.text = f"{upper} ( {x} {y} ) RECT ( {pad[0]} {pad[1]} {pad[2]} {pad[3]} )"
        element.layer, element.via = upper, None
        cuts += 1
    if not cuts:
        raise Refused(f"{net.name}: no via reaches {inst}/{pin}")
    net.changed = True
    return cuts


def via_pad(name, layer, vias):
    if name not in vias or layer not in vias[name]["rects"]:
        raise Refused(f"via {name} on a leaving pin has no {layer} pad in the LEF")
    return vias[name]["rects"][layer]


def segment_text(segment):
    (x1, y1), (x2, y2) = segment.points
    head = segment.text.split("(")[0].strip()
    if (x1, y1) == (x2, y2):
        return f"{head} ( {x1} {y1} ) ( {x2} {y2} )"
    second = f"( * {y2} )" if x1 == x2 else f"( {x2} * )"
    return f"{head} ( {x1} {y1} ) {second}"


def nearest_tap(net, targets, widths):
    """The M2 to M4 segment of the net nearest to its new pins, as a rectangle."""
    best = None
    for element in net.elements:
        if element.layer not in TAP_LAYERS or len(element.points) != 2:
            continue
        (x1, y1), (x2, y2) = element.points
        for tx, ty in targets:
            x = min(max(tx, min(x1, x2)), max(x1, x2))
            y = min(max(ty, min(y1, y2)), max(y1, y2))
            distance = abs(x - tx) + abs(y - ty)
            if best is None or distance < best[0]:
                half = widths[element.layer] // 2
                box = (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                best = (distance, element.layer, box)
    return best


# ----------------------------------------------------------------------------
# Apply
# ----------------------------------------------------------------------------

def read_settings(path):
    script = f"source {{{path}}}\nputs $eco_base_digest\nputs $eco_synchronizers\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Refused(f"{path}: {result.stderr.strip()}")
    digest, synchronizers = result.stdout.splitlines()
    return digest, synchronizers.split()


def apply(args):
    base_digest, synchronizers = read_settings(args.settings)
    digest = hashlib.sha256(Path(args.def_file).read_bytes()).hexdigest()
    if digest != base_digest:
        raise Refused(f"{args.def_file} has digest {digest}, not the base's {base_digest}")

    patch = read_patch(args.patch)
    macros, vias, widths = read_lef(args.lefs)
    design = Def(args.def_file)
    spare_masters = {line.split()[0] for line in Path(args.spares).read_text().splitlines() if line.strip()}
    log = []

    declared = set()
    for name, where in patch["nets"]:
        if name in design.nets or name in declared:
            raise Refused(f"{where}: net {name} exists already")
        declared.add(name)

    def known(net, where):
        if net not in design.nets and net not in declared:
            raise Refused(f"{where}: net {net} is neither in the base nor declared")

    # spares
    used = {}
    for inst, master, pin, net, where in patch["spares"]:
        component = design.components.get(inst)
        if component is None or not inst.startswith("spare_") or component["master"] not in spare_masters:
            raise Refused(f"{where}: {inst} is not a spare cell")
        if component["master"] != master:
            raise Refused(f"{where}: {inst} is a {component['master']}, not a {master}")
        if pin not in macros[master]["pins"]:
            raise Refused(f"{where}: {master} has no pin {pin}")
        if (inst, pin) in used:
            raise Refused(f"{where}: {inst}/{pin} is patched twice")
        known(net, where)
        used[(inst, pin)] = net

    spares_used = {inst for inst, _ in used}
    for inst in sorted(spares_used):
        master = design.components[inst]["master"]
        cluster = re.match(r"spare_([a-z0-9]+)_", inst).group(1)
        tie = f"spare_{cluster}_tie"
        for pin, info in macros[master]["pins"].items():
            if info["use"] in ("POWER", "GROUND"):
                continue
            current = design.net_of(inst, pin)
            patched = (inst, pin) in used
            if info["direction"] == "OUTPUT" and current is not None and patched:
                raise Refused(f"{inst}/{pin} drives {current} already: the spare is in use")
            if info["direction"] == "INPUT" and pin in ("D", "A", "B", "C", "A1", "A2", "B1", "B2") \
               and current != tie and patched:
                raise Refused(f"{inst}/{pin} is on {current}, not its tie net: the spare is in use")

    # moves
    for inst, pin, old, new, where in patch["moves"]:
        component = design.components.get(inst)
        if component is None:
            raise Refused(f"{where}: no cell {inst}")
        if inst.startswith("spare_"):
            raise Refused(f"{where}: {inst} is a spare, so it takes spare rows")
        info = macros[component["master"]]["pins"].get(pin)
        if info is None:
            raise Refused(f"{where}: {component['master']} has no pin {pin}")
        if info["use"] == "CLOCK" or pin in BLOCKED_PINS:
            raise Refused(f"{where}: {inst}/{pin} is a clock or scan pin")
        if any(fnmatch.fnmatchcase(inst, pattern) for pattern in synchronizers):
            raise Refused(f"{where}: {inst} is a synchronizer stage")
        if design.net_of(inst, pin) != old:
            raise Refused(f"{where}: {inst}/{pin} is on {design.net_of(inst, pin)}, not {old}")
        known(new, where)
        if (inst, pin) in used:
            raise Refused(f"{where}: {inst}/{pin} is patched twice")
        used[(inst, pin)] = new

    # connections and stubs
    for name in sorted(declared):
        design.nets[name] = Net(f"    - {name} + USE SIGNAL\n")
        design.nets[name].changed = True
        design.order.append(name)

    new_pins = {}
    cut_nets = set()
    for (inst, pin), net in used.items():
        old = design.net_of(inst, pin)
        if old is not None:
            removed = cut_stub(design.nets[old], inst, pin, design, macros, vias)
            cut_nets.add(old)
            design.nets[old].pins.remove((inst, pin))
            log.append(f"cut     {old:<24} {inst}/{pin}: {removed} vias")
        design.nets[net].pins.append((inst, pin))
        design.nets[net].changed = True
        new_pins.setdefault(net, []).append((inst, pin))

    touched = sorted({name for name in design.nets if design.nets[name].changed})

    # routing plan
    # A net whose wires left no M2 to M4 segment after the cut is routed
    # whole between its pins, its remaining wires held.
    plan = {"routed": [], "whole": [], "taps": {}, "touched": touched, "cut": sorted(cut_nets)}
    tap_pins = ""
    for net_name in sorted(new_pins):
        net = design.nets[net_name]
        plan["routed"].append(net_name)
        if net_name in declared:
            plan["whole"].append(net_name)
            continue
        targets = []
        for inst, pin in new_pins[net_name]:
            rects = pin_rects(design, macros, inst, pin)
            targets.append(((rects[0][1] + rects[0][3]) // 2, (rects[0][2] + rects[0][4]) // 2))
        tap = nearest_tap(net, targets, widths)
        if tap is None:
            plan["whole"].append(net_name)
            log.append(f"whole   {net_name:<24} no wire on {', '.join(TAP_LAYERS)} is left to tap")
            continue
        distance, layer, (x1, y1, x2, y2) = tap
        plan["taps"][net_name] = {"layer": layer, "box": [x1, y1, x2, y2], "pins": new_pins[net_name]}
        tap_pins += (f"    - eco_tap_{len(plan['taps'])} + NET {escape(net_name)} + DIRECTION INPUT + USE SIGNAL\n"
                     f"      + PORT + LAYER {layer} ( 0 0 ) ( {x2 - x1} {y2 - y1} ) + FIXED ( {x1} {y1} ) N ;\n")
        log.append(f"tap     {net_name:<24} {layer} ( {x1} {y1} ) ( {x2} {y2} ), {distance / 1000:.3f} um from its new pins")

    design.write(args.out_def)

    # scratch: routed nets keep only their new pins and the tap
    # Their old pins leave them in the scratch layout, and so do the pin
    # vias on those pins, which would otherwise read as shorts to the router.
    for net_name in plan["taps"]:
        net = design.nets[net_name]
        index = list(plan["taps"]).index(net_name) + 1
        old_pins = [rect for pin in net.pins if pin not in new_pins[net_name] and pin[0] != "PIN"
                    for rect in pin_rects(design, macros, *pin)]
        net.elements = [element for element in net.elements
                        if not touches_pin({point for point in contacts(element, design, vias) if point[0] == "M1"}, old_pins)]
        net.pins = list(new_pins[net_name]) + [("PIN", f"eco_tap_{index}")]
        net.changed = True
    design.write(args.out_scratch, tap_pins)

    Path(args.out_plan).write_text(json.dumps(plan, indent=1) + "\n")
    Path(args.out_nets).write_text("\n".join(plan["routed"]) + "\n")
    Path(args.out_cut).write_text("\n".join(plan["cut"]) + "\n")
    print("\n".join(log))
    print(f"metal eco: {len(spares_used)} spares, {len(patch['moves'])} moved pins, "
          f"{len(declared)} new nets, {len(touched)} nets named")


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def covered(element, held):
    """Shortens a branch segment that runs along a held segment of its net."""
    if element.via is not None or len(element.points) != 2:
        return False
    (x1, y1), (x2, y2) = element.points
    axis = 1 if x1 == x2 else 0
    low, high = sorted((element.points[0][axis], element.points[1][axis]))
    for other in held:
        if other.via is not None or other.layer != element.layer or len(other.points) != 2:
            continue
        (u1, v1), (u2, v2) = other.points
        if (axis == 1 and not (u1 == u2 == x1)) or (axis == 0 and not (v1 == v2 == y1)):
            continue
        other_low, other_high = sorted((other.points[0][axis], other.points[1][axis]))
        if other_low <= low and high <= other_high:
            return True
        if low < other_low <= high <= other_high:
            high = other_low
        elif other_low <= low <= other_high < high:
            low = other_high
    if axis == 1:
        element.points = [(x1, low), (x1, high)]
    else:
        element.points = [(low, y1), (high, y1)]
    element.text = segment_text(element)
    return False


def splice(args):
    plan = json.loads(Path(args.plan).read_text())
    design = Def(args.patched)
    routed = Def(args.routed)
    for name in plan["routed"]:
        branch = routed.nets[name]
        if not branch.elements:
            raise Refused(f"{name} was not routed")
        for element in branch.elements:
            if element.layer not in CHANGED_LAYERS:
                raise Refused(f"{name}: the branch uses {element.layer}")
        net = design.nets[name]
        net.elements += [element for element in branch.elements if not covered(element, net.elements)]
        net.changed = True
    design.write(args.out)
    print(f"metal eco: {len(plan['routed'])} nets spliced into {args.out}")


def main():
    parser = argparse.ArgumentParser(description="Applies a metal-only patch to a routed DEF.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("apply")
    command.add_argument("--def", dest="def_file", required=True)
    command.add_argument("--settings", required=True)
    command.add_argument("--patch", required=True)
    command.add_argument("--spares", required=True)
    command.add_argument("--lefs", nargs="+", required=True)
    command.add_argument("--out-def", required=True)
    command.add_argument("--out-scratch", required=True)
    command.add_argument("--out-plan", required=True)
    command.add_argument("--out-nets", required=True)
    command.add_argument("--out-cut", required=True)

    command = commands.add_parser("splice")
    command.add_argument("--patched", required=True)
    command.add_argument("--routed", required=True)
    command.add_argument("--plan", required=True)
    command.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        apply(args) if args.command == "apply" else splice(args)
    except Refused as refusal:
        print(f"metal eco: refused: {refusal}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
