#!/usr/bin/env python3
# ============================================================================
# spare_report.py: spare cells of a finished level
# ============================================================================

import argparse
import json
import re
import sys
import tempfile
from pathlib import Path

from check_layout import Netlist, bbox, plain, read_def, read_lef, read_settings, tcl_split
from final_targets import strip_routes

PHYSICAL_ONLY = ("FILLER", "DECAP", "TAPCELL")

CLOCK_PATH = re.compile(r"(BUF|INV|CKINV)")
ENABLE_PATH = re.compile(r"(BUF|INV)")
SCAN_PATH = re.compile(r"(BUF|INV|HB)")


def fail(*messages):
    for message in messages:
        print(f"spare report: {message}", file=sys.stderr)
    sys.exit(2)


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def base_name(master):
    return re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)


class Report:
    def __init__(self):
        self.blocks = [[]]
        self.checks = 0
        self.failed = 0

    def section(self):
        self.blocks.append([])

    def line(self, *cells):
        self.blocks[-1].append([str(cell) for cell in cells])

    # Lines of failing instances sit under their rule's check and are not counted again.
    def check(self, name, ok, subject, detail, instance=False):
        if not instance:
            self.checks += 1
            self.failed += not ok
        self.line(f"{'ok  ' if ok else 'FAIL'} {name}", subject, detail)

    def text(self):
        return "\n\n".join("\n".join(columns(block)) for block in self.blocks if block)


def columns(rows):
    widths = [max(len(row[index]) for row in rows if index < len(row)) for index in range(max(map(len, rows)))]
    return ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def read_text(path, what):
    if not path.is_file():
        fail(f"{what} {path} is missing")
    return path.read_text()


def read_spares(path, macros):
    mix = {}
    for number, line in enumerate(read_text(path, "spare cell list").splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        if len(words) != 2 or not words[1].isdigit() or int(words[1]) < 1:
            fail(f"{path}:{number}: expected a master and a count, got '{line.strip()}'")
        master = words[0]
        if master not in macros:
            fail(f"{path}:{number}: {master} is in no LEF")
        if base_name(master) in mix:
            fail(f"{path}:{number}: {base_name(master)} is listed twice")
        mix[base_name(master)] = (master, int(words[1]))
    if not mix:
        fail(f"{path} lists no spare cells")
    return mix


def read_design(path, macros):
    text = read_text(path, "DEF")
    for pattern, what in ((r"^DESIGN \S+ ;", "design name"), (r"^UNITS DISTANCE MICRONS \d+", "units"),
                          (r"^DIEAREA ", "die area")):
        if not re.search(pattern, text, re.MULTILINE):
            fail(f"{path} has no {what}")
    counts = {}
    for name in ("COMPONENTS", "PINS", "NETS"):
        found = re.search(rf"^{name} (\d+) ;.*?^END {name}", text, re.MULTILINE | re.DOTALL)
        if not found:
            fail(f"{path} has no {name} section")
        counts[name] = int(found.group(1))

    # The DEF reader would take the routes' points for connections.
    with tempfile.TemporaryDirectory() as folder:
        unrouted = Path(folder) / path.name
        unrouted.write_text(strip_routes(text))
        design = read_def(unrouted)

    design["name"] = re.search(r"^DESIGN (\S+) ;", text, re.MULTILINE).group(1)
    for name, key in (("COMPONENTS", "components"), ("PINS", "pins"), ("NETS", "nets")):
        if len(design[key]) != counts[name]:
            fail(f"{path}: {counts[name]} {name.lower()} declared, {len(design[key])} read")
    for name, component in design["components"].items():
        if component["master"] not in macros:
            fail(f"{path}: {name} is of {component['master']}, which is in no LEF")
        if component["at"] is None:
            fail(f"{path}: {name} is not placed")
    for net, connections in design["nets"].items():
        for component, pin in connections:
            if pin not in design["pins"] if component == "PIN" else component not in design["components"]:
                fail(f"{path}: net {net} names {component} {pin}, which the DEF does not hold")
    return design


def read_chains(path):
    try:
        record = json.loads(read_text(path, "chain record"))
        chains = record["chains"]
        position = {}
        for chain in chains:
            for field in ("clock", "scan_in", "scan_out"):
                if not isinstance(chain[field], str):
                    raise KeyError(field)
            for index, cell in enumerate(chain["cells"]):
                position.setdefault(cell, []).append((chain, index))
    except (json.JSONDecodeError, KeyError, TypeError) as error:
        fail(f"{path} is not a chain record: {error}")
    return position


def read_patch(path, design, spares, mix, tie_base, macros):
    shapes = {"net": 2, "spare": 5, "move": 5}
    used, moves, refused, named = {}, [], [], set()
    for number, line in enumerate(read_text(path, "patch").splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        where = f"{path}:{number}"
        if words[0] not in shapes or len(words) != shapes[words[0]]:
            refused.append(f"{where}: '{line.strip()}' is not a net, spare or move row")
            continue
        if words[0] == "net":
            continue
        if words[0] == "spare":
            name, master, pin, net = words[1:]
        else:
            name, pin = words[1:3]
        component = design["components"].get(name)

        if words[0] == "spare" and name not in spares:
            refused.append(f"{where}: spare row names {name}, which is not a spare")
        elif words[0] == "spare" and spares[name]["base"] == tie_base:
            refused.append(f"{where}: spare row names {name}, the tie cell of its cluster")
        elif words[0] == "spare" and not same_kind(master, mix[spares[name]["base"]][0], spares[name]["base"]):
            refused.append(f"{where}: spare row gives {name} as {master}, not a {spares[name]['base']}")
        elif words[0] == "move" and (name in spares or name.startswith("spare_")):
            refused.append(f"{where}: move row names {name}, which is a spare")
        elif component is None:
            refused.append(f"{where}: {words[0]} row names {name}, which the DEF does not hold")
        elif pin not in macros[component["master"]]["pins"]:
            refused.append(f"{where}: {name} has no pin {pin}")
        elif (name, pin) in named:
            refused.append(f"{where}: {name} {pin} is named twice")
        elif words[0] == "spare":
            used.setdefault(name, {"master": master, "pins": {}})["pins"][pin] = net
            if used[name]["master"] != master:
                refused.append(f"{where}: {name} is given as {used[name]['master']} and {master}")
        else:
            moves.append((name, pin, words[3], words[4]))
        named.add((name, pin))
    if refused:
        fail(*refused, f"{len(refused)} rows of {path} refused")
    return used, moves


def read_dont_touch(path):
    header, marked = {}, {"instance": set(), "net": set()}
    for number, line in enumerate(read_text(path, "dont_touch list").splitlines(), 1):
        words = line.split()
        if len(words) != 2 or words[0] not in ("database", "design", "instances", "nets", "instance", "net"):
            fail(f"{path}:{number}: '{line.strip()}' is not a line of a dont_touch list")
        if words[0] in ("instances", "nets") and not words[1].isdigit():
            fail(f"{path}:{number}: '{line.strip()}' gives no count")
        if words[0] in marked:
            marked[words[0]].add(plain(words[1]))
        else:
            header[words[0]] = words[1]
    for key in ("database", "design", "instances", "nets"):
        if key not in header:
            fail(f"{path} gives no {key}")
    return header, marked


# ----------------------------------------------------------------------------
# Spares and clusters
# ----------------------------------------------------------------------------

def find_spares(design, bases):
    pattern = re.compile(rf"^spare_(.+)_({'|'.join(sorted(bases, key=len, reverse=True))})_(\d+)$")
    spares, strays = {}, []
    for name in design["components"]:
        if not name.startswith("spare_"):
            continue
        found = pattern.match(name)
        if found:
            spares[name] = {"cluster": found.group(1), "base": found.group(2), "index": int(found.group(3))}
        else:
            strays.append(name)
    return spares, strays


def check_mix(report, spares, strays, mix, tie_base):
    wanted = {base: count for base, (_, count) in mix.items()}
    wanted[tie_base] = 1
    clusters = {}
    for name, spare in spares.items():
        clusters.setdefault(spare["cluster"], {}).setdefault(spare["base"], set()).add(spare["index"])

    wrong = []
    for cluster in sorted(clusters):
        held = clusters[cluster]
        problems = []
        for base in sorted(set(wanted) | set(held)):
            indices = held.get(base, set())
            if indices != set(range(wanted.get(base, 0))):
                problems.append(f"{base} {len(indices)} of {wanted.get(base, 0)}"
                                + (", numbered out of order" if len(indices) == wanted.get(base, 0) else ""))
        if problems:
            wrong.append((cluster, ", ".join(problems)))
    report.check("mix", bool(clusters) and not wrong and not strays, f"{len(clusters)} clusters",
                 f"{len(clusters) - len(wrong)} hold exactly the set-up's mix and one {tie_base}")
    for cluster, problem in wrong:
        report.check("mix", False, cluster, problem, instance=True)
    for name in sorted(strays):
        report.check("mix", False, name, "named as a spare, of no kind in the spare cell list", instance=True)


def standard_cells(design, macros):
    cells = {}
    for name, component in design["components"].items():
        master = component["master"]
        kind = macros[master]["class"]
        if not kind.startswith("CORE") or kind in ("CORE SPACER", "CORE WELLTAP") or master.startswith(PHYSICAL_ONLY):
            continue
        cells[name] = master
    return cells


def size_of(master, wanted):
    return base_name(master).rstrip("0123456789") == base_name(wanted).rstrip("0123456789")


def same_kind(master, wanted, base):
    return size_of(master, wanted) if base.startswith("SDFH") else master == wanted


def check_dont_touch(report, header, marked, design, spares):
    held = (header["design"], int(header["instances"]), int(header["nets"]))
    wanted = (design["name"], len(design["components"]), len(design["nets"]))
    if held != wanted:
        report.check("dont_touch", False, "database", f"{header['database']} holds {held[0]} with {held[1]} "
                     f"instances and {held[2]} nets, the DEF {wanted[0]} with {wanted[1]} and {wanted[2]}")
        return

    tie_nets = sorted({f"spare_{spare['cluster']}_tie" for spare in spares.values()})
    cells = [name for name in sorted(spares) if name not in marked["instance"]]
    nets = [net for net in tie_nets if net not in marked["net"]]
    report.check("dont_touch", bool(spares) and not cells and not nets,
                 f"{counted(len(spares), 'cell')}, {counted(len(tie_nets), 'net')}",
                 f"{len(spares) - len(cells)} spare cells and {len(tie_nets) - len(nets)} tie nets are dont_touch")
    for name in cells:
        report.check("dont_touch", False, name, "spare cell without dont_touch", instance=True)
    for net in nets:
        report.check("dont_touch", False, net, "tie net without dont_touch", instance=True)


def area(master, macros):
    width, height = macros[master]["size"]
    return width * height


def centre(component, macros):
    x0, y0, x1, y1 = bbox(component, macros)
    return (x0 + x1) / 2, (y0 + y1) / 2


# ----------------------------------------------------------------------------
# Rules of each kind
# ----------------------------------------------------------------------------

# source of a net, followed back through the cells that PASSING matches
def trace_back(netlist, net, passing, limit=64):
    inversions = 0
    for _ in range(limit):
        source = netlist.driver(net) if net else None
        if source is None or source[0] == "PIN":
            return source, inversions, None
        master = netlist.master(source[0])
        if not passing.match(master):
            return source, inversions, master
        inversions += master.startswith(("INV", "CKINV"))
        net = netlist.input_net(source[0], "A")
    return None, inversions, None


def reached(source, stop):
    if source is None:
        return "a net without exactly one driver"
    if source[0] == "PIN":
        return f"port {source[1]}"
    return f"{stop} {source[0]}"


def open_output(netlist, name, pin):
    net = netlist.net_of.get((name, pin))
    return net is None or netlist.design["nets"][net] == [(name, pin)]


def spare_start(netlist, name, spare):
    return netlist.design["components"][name], f"spare_{spare['cluster']}_tie", []


def check_tie(netlist, name, spare, tie_cell):
    component, tie_net, problems = spare_start(netlist, name, spare)
    if component["master"] != tie_cell:
        problems.append(f"is {component['master']}, not {tie_cell}")
    outputs = [pin for pin, direction in netlist.macros[tie_cell]["pins"].items() if direction == "OUTPUT"]
    if not any(netlist.net_of.get((name, pin)) == tie_net for pin in outputs):
        problems.append(f"does not drive {tie_net}")
    if tie_net not in netlist.design["nets"]:
        problems.append(f"has no net {tie_net}")
    return problems


def check_gate(netlist, name, spare, master, named=None):
    component, tie_net, problems = spare_start(netlist, name, spare)
    named = named or {}
    if component["master"] != master:
        problems.append(f"is {component['master']}, not {master}")
    pins = netlist.macros[component["master"]]["pins"]
    inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
    outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
    if not inputs or not outputs:
        problems.append(f"{component['master']} has {len(inputs)} inputs and {len(outputs)} outputs in the LEF")
    for pin in inputs:
        net = netlist.net_of.get((name, pin))
        if net != named.get(pin, tie_net):
            problems.append(f"input {pin} on {net or 'no net'}, not {named.get(pin, tie_net)}")
    for pin in outputs:
        net = netlist.net_of.get((name, pin))
        if pin in named and net != named[pin]:
            problems.append(f"output {pin} on {net or 'no net'}, not {named[pin]}")
        elif pin not in named and not open_output(netlist, name, pin):
            problems.append(f"output {pin} drives {net}")
    return problems


def check_flop(netlist, name, spare, master, clock, enable, position, named=None):
    component, tie_net, problems = spare_start(netlist, name, spare)
    named = named or {}

    # Placement's repair may size a spare flop up before the tree is built,
    # which keeps its function and pins.
    if not size_of(component["master"], master):
        problems.append(f"is {component['master']}, not a size of {master}")
    for pin, wanted in sorted(named.items()):
        net = netlist.net_of.get((name, pin))
        if net != wanted:
            problems.append(f"{pin} on {net or 'no net'}, not {wanted}")
    if "D" not in named and netlist.net_of.get((name, "D")) != tie_net:
        problems.append(f"D on {netlist.net_of.get((name, 'D')) or 'no net'}, not {tie_net}")

    # clock tree, with no clock gate on the way
    if "CLK" not in named:
        source, _, stop = trace_back(netlist, netlist.net_of.get((name, "CLK")), CLOCK_PATH)
        if source != ("PIN", clock):
            problems.append(f"CLK reaches {reached(source, stop)}, not port {clock}")

    # Scan enable passes an even number of inverters, or the flop captures while shifting.
    if "SE" not in named:
        source, inversions, stop = trace_back(netlist, netlist.net_of.get((name, "SE")), ENABLE_PATH)
        if source != ("PIN", enable):
            problems.append(f"SE reaches {reached(source, stop)}, not port {enable}")
        elif inversions % 2:
            problems.append(f"SE passes {inversions} inverters from {enable}")

    if "SI" in named and "QN" in named:
        return problems
    places = position.get(name, [])
    if len(places) != 1:
        problems.append(f"on {len(places)} chains of the record")
        return problems
    chain, index = places[0]
    cells = chain["cells"]
    if chain["clock"] != clock:
        problems.append(f"on a {chain['clock']} chain, not {clock}")

    if "SI" not in named:
        source, _, _ = trace_back(netlist, netlist.net_of.get((name, "SI")), SCAN_PATH)
        expected = ("PIN", chain["scan_in"]) if index == 0 else (cells[index - 1], "QN")
        if source != expected:
            problems.append(f"SI from {' '.join(source) if source else 'no single driver'}, "
                            f"not {' '.join(expected)}")

    # Loads that a fix adds on QN are not scan stages, and are left out.
    if "QN" not in named:
        following = netlist.net_of.get((name, "QN"))
        stages = [stage[:2] for stage in netlist.next_stage(following, chain["scan_out"])] if following else []
        expected = ("PIN", chain["scan_out"]) if index == len(cells) - 1 else (cells[index + 1], "SI")
        if stages != [expected]:
            found = ", ".join(" ".join(stage) for stage in stages) or "nothing"
            problems.append(f"QN drives {found}, not {' '.join(expected)}")
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Counts and checks the spare cells of a finished level.")
    parser.add_argument("--level", required=True, choices=("rlp_slice", "rlp_top"))
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="final DEF, routed or not")
    parser.add_argument("--lef-list", type=Path, required=True, help="file naming the cells' LEF files")
    parser.add_argument("--lefs", type=Path, nargs="*", default=[], help="LEF files of the blocks")
    parser.add_argument("--spares", type=Path, required=True, help="spare cell list of the set-up")
    parser.add_argument("--tie-cell", required=True)
    parser.add_argument("--chains", type=Path, required=True, help="chain record of the DEF")
    parser.add_argument("--reach-um", type=float, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--settings", type=Path, action="append", required=True,
                        help="layout settings, for the clusters' clocks and the scan enable")
    parser.add_argument("--tech", type=Path, required=True, help="technology set-up folder")
    parser.add_argument("--patch", type=Path, help="metal patch whose spare rows use spares")
    parser.add_argument("--dont-touch", type=Path, help="dont_touch list of the level's database")
    args = parser.parse_args()

    if args.out.exists():
        args.out.unlink()
    lefs = [Path(line.strip()) for line in read_text(args.lef_list, "LEF list").splitlines() if line.strip()]
    for path in lefs + args.lefs:
        read_text(path, "LEF")
    macros = read_lef(lefs + args.lefs)
    mix = read_spares(args.spares, macros)
    if args.tie_cell not in macros:
        fail(f"the tie cell '{args.tie_cell}' is in no LEF")
    tie_base = base_name(args.tie_cell)
    if tie_base in mix:
        fail(f"{tie_base} is both the tie cell and a spare kind")
    design = read_design(args.def_file, macros)
    position = read_chains(args.chains)

    # clocks of the named clusters, and of the others
    settings = read_settings(args.settings, args.tech)
    for name in ("scan_enable", "spare_clock", "spare_clusters"):
        if name not in settings:
            fail(f"the layout settings give no {name}")
    clocks = {}
    for entry in tcl_split(settings["spare_clusters"]):
        fields = tcl_split(entry)
        if len(fields) != 3:
            fail(f"spare cluster setting '{entry}' is not a name, cells and a clock")
        clocks[fields[0]] = fields[2]

    report = Report()
    report.line("level", args.level)
    report.line("DEF", args.def_file)
    report.line("chain record", args.chains)
    report.line("spare cell list", args.spares)
    spares, strays = find_spares(design, set(mix) | {tie_base})
    used, moves = read_patch(args.patch, design, spares, mix, tie_base, macros) if args.patch else ({}, [])
    if args.patch:
        report.line("patch", args.patch)
    if args.dont_touch:
        header, marked = read_dont_touch(args.dont_touch)
        report.line("database", header["database"])

    # Spares by master
    placed = {}
    for name in spares:
        master = design["components"][name]["master"]
        placed[master] = placed.get(master, 0) + 1
    listed = {master: count for master, count in mix.values()}
    listed[args.tie_cell] = 1
    report.section()
    report.line("master", "per cluster", "placed")
    for master in sorted(set(listed) | set(placed)):
        report.line(master, listed.get(master, 0), placed.get(master, 0))
    report.line("total", sum(listed.values()), sum(placed.values()))

    # Used and remaining
    if args.patch:
        held, taken = {}, {}
        for name, spare in spares.items():
            if spare["base"] != tie_base:
                key = (spare["cluster"], spare["base"])
                held[key] = held.get(key, 0) + 1
                taken[key] = taken.get(key, 0) + (name in used)
        touched = {cluster for (cluster, _), count in taken.items() if count}
        report.section()
        report.line("cluster", "kind", "used", "remaining")
        for key in sorted(key for key in held if taken[key]):
            report.line(*key, taken[key], held[key] - taken[key])
        report.line("total", f"{len(touched)} of {len({cluster for cluster, _ in held})} clusters",
                    len(used), sum(held.values()) - len(used))

    report.section()
    check_mix(report, spares, strays, mix, tie_base)

    # Area share
    cells = standard_cells(design, macros)
    total_area = sum(area(master, macros) for master in cells.values())
    spare_area = sum(area(design["components"][name]["master"], macros) for name in spares)
    if not total_area or not spare_area:
        fail("no standard cell or spare area to compare")
    share = 100.0 * spare_area / total_area
    report.line("     share", f"{share:.2f}%", f"{spare_area:.2f} of {total_area:.2f} um2 in {len(cells)} standard cells")

    # Reach
    points = {}
    for name in spares:
        points.setdefault(spares[name]["cluster"], []).append(centre(design["components"][name], macros))
    centres = {cluster: (sum(x for x, _ in found) / len(found), sum(y for _, y in found) / len(found))
               for cluster, found in points.items()}
    reach, farthest, nearest = -1.0, None, None
    for name in cells:
        if name in spares:
            continue
        x, y = centre(design["components"][name], macros)
        distance, cluster = min(((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items()),
                                default=(None, None))
        if distance is not None and distance > reach:
            reach, farthest, nearest = distance, name, cluster
    if farthest is None:
        report.check("reach", False, "none", f"{len(centres)} clusters and {len(cells) - len(spares)} cells to reach")
    else:
        report.check("reach", reach <= args.reach_um, f"{reach:.2f} um",
                     f"{farthest} to cluster {nearest}, at most {args.reach_um:.1f} um")

    # Rules of each kind
    netlist = Netlist(design, macros)
    kinds = {"SP-01/tie": [], "SP-01/gate": [], "SP-01/flop": [], "patch/gate": [], "patch/flop": []}
    for name in sorted(spares):
        spare = spares[name]
        named = used[name]["pins"] if name in used else None
        if spare["base"] == tie_base:
            kinds["SP-01/tie"].append((name, check_tie(netlist, name, spare, args.tie_cell)))
        elif spare["base"].startswith("SDFH"):
            clock = clocks.get(spare["cluster"], settings["spare_clock"])
            problems = check_flop(netlist, name, spare, mix[spare["base"]][0], clock,
                                  settings["scan_enable"], position, named)
            master = design["components"][name]["master"]
            if name in used and master != used[name]["master"]:
                problems.insert(0, f"is {master}, not {used[name]['master']} of its rows")
            kinds["patch/flop" if name in used else "SP-01/flop"].append((name, problems))
        else:
            problems = check_gate(netlist, name, spare, mix[spare["base"]][0], named)
            kinds["patch/gate" if name in used else "SP-01/gate"].append((name, problems))
    rules = {"SP-01/tie": "drive their cluster's tie net",
             "SP-01/gate": "have every input tied and the output open",
             "SP-01/flop": "are tied, clocked, enabled and chained as recorded",
             "patch/gate": "have their rows' connections, the other inputs tied and outputs open",
             "patch/flop": "have their rows' connections and keep the flop rule on the other pins"}
    for kind, results in kinds.items():
        patched = kind.startswith("patch/")
        if patched and not args.patch:
            continue
        broken = [(name, problems) for name, problems in results if problems]
        report.check(kind, (bool(results) or patched) and not broken, counted(len(results), "cell"),
                     f"{len(results) - len(broken)} {rules[kind]}")
        for name, problems in broken:
            report.check(kind, False, name, ", ".join(problems), instance=True)

    # Moved pins of other cells
    if args.patch:
        wrong = [(name, pin, new) for name, pin, _, new in moves if netlist.net_of.get((name, pin)) != new]
        report.check("patch/move", not wrong, counted(len(moves), "pin"),
                     f"{len(moves) - len(wrong)} on their new nets")
        for name, pin, new in wrong:
            report.check("patch/move", False, f"{name} {pin}",
                         f"on {netlist.net_of.get((name, pin)) or 'no net'}, not {new}", instance=True)

    # dont_touch
    if args.dont_touch:
        check_dont_touch(report, header, marked, design, spares)
    else:
        report.line("     dont_touch", "not checked", "no database was given, and a DEF does not carry dont_touch")

    report.section()
    report.line(f"{args.level}: {report.failed} of {report.checks} checks failed" if report.failed
                else f"{args.level}: every check passed")
    text = report.text()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text + "\n")
    print(text)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
