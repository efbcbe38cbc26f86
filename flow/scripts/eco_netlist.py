#!/usr/bin/env python3
# ============================================================================
# eco_netlist.py: register cones of the new netlist as layout edits
# ============================================================================
"""Writes the cells and connections that take a routed top to a new netlist."""

import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL")
REGISTER = re.compile(r"^DFFHQN(x\d+)_(\S+)$")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | \\(?P<escaped>\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<symbol>[()\[\]{},;.:])
""", re.VERBOSE | re.DOTALL)


def fail(message):
    sys.exit(f"eco_netlist: {message}")


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_lef_pins(paths):
    """Pin directions and bus widths of every master in the LEF files."""
    masters = {}
    for path in paths:
        master = None
        pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = {"pins": {}, "block": False}
                masters[words[1]] = master
            elif master is not None and words[0] == "CLASS" and len(words) > 1:
                if pin is None and words[1] == "BLOCK":
                    master["block"] = True
            elif master is not None and words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = "INPUT"
            elif pin is not None and words[0] == "DIRECTION":
                master["pins"][pin] = words[1]
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            fail(f"cannot read the netlist at: {text[position:position + 40]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group(kind)
    if position != len(text):
        fail(f"cannot read the netlist at: {text[position:position + 40]!r}")


class Netlist:
    """A flat structural netlist with every bus taken apart into bits."""

    def __init__(self, path, masters):
        self.path = path
        self.masters = masters
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.read(list(tokens(Path(path).read_text())))
        self.index()

    def read(self, words):
        self.words = words
        self.position = 0
        while self.position < len(words):
            kind, value = self.take()
            if value == "module":
                self.take()
                self.skip_to(";")
            elif value in ("input", "output", "inout", "wire"):
                self.declaration(value)
            elif value == "endmodule":
                continue
            elif kind in ("name", "escaped"):
                self.instance(value)
            else:
                fail(f"unexpected '{value}' in {self.path}")

    def take(self):
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return self.words[self.position][1] if self.position < len(self.words) else None

    def expect(self, value):
        kind, found = self.take()
        if found != value:
            fail(f"expected '{value}', found '{found}' in {self.path}")

    def skip_to(self, value):
        while self.take()[1] != value:
            pass

    def declaration(self, kind):
        width = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take()[1])
            self.expect(":")
            lsb = int(self.take()[1])
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = self.take()[1]
            self.widths[name] = width
            if kind != "wire":
                self.ports[name] = kind
            if self.take()[1] == ";":
                break

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        """Bit nets of one connection, most significant first."""
        kind, value = self.take()
        if value == "{":
            found = []
            while True:
                found.extend(self.expression())
                if self.take()[1] == "}":
                    return found
        if kind == "number":
            fail(f"constant {value} in {self.path}: tie cells were expected")
        if self.peek() == "[":
            self.take()
            index = self.take()[1]
            self.expect("]")
            return [f"{value}[{index}]"]
        return self.bits(value)

    def instance(self, master):
        name = self.take()[1]
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            self.expect(".")
            pin = self.take()[1]
            self.expect("(")
            nets = self.expression() if self.peek() != ")" else []
            self.expect(")")
            pins[pin] = nets
            if self.peek() == ",":
                self.take()
        self.expect(")")
        self.expect(";")
        if master not in self.masters:
            fail(f"master {master} of {name} is in no LEF")
        self.cells[name] = {"master": master, "pins": self.pin_bits(master, name, pins)}

    def pin_bits(self, master, name, pins):
        """Scalar LEF pin names for each bit of each connection."""
        lef = self.masters[master]["pins"]
        scalar = {}
        for pin, nets in pins.items():
            if pin in lef:
                if len(nets) > 1:
                    fail(f"{name}: scalar pin {pin} takes {len(nets)} bits")
                if nets:
                    scalar[pin] = nets[0]
                continue
            indexes = sorted(int(key[len(pin) + 1:-1]) for key in lef if key.startswith(pin + "["))
            if len(indexes) != len(nets) or indexes != list(range(len(nets))):
                fail(f"{name}: bus {pin} of {len(nets)} bits against the LEF's {len(indexes)}")
            for offset, net in enumerate(nets):
                scalar[f"{pin}[{len(nets) - 1 - offset}]"] = net
        return scalar

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            for bit in self.bits(port):
                if direction == "input":
                    self.driver[bit] = ("port", bit)
                else:
                    self.loads[bit].append(("port", bit))
        for name, cell in self.cells.items():
            lef = self.masters[cell["master"]]["pins"]
            for pin, net in cell["pins"].items():
                if lef[pin] == "OUTPUT":
                    if net in self.driver:
                        fail(f"net {net} has two drivers in {self.path}")
                    self.driver[net] = ("cell", name, pin)
                else:
                    self.loads[net].append(("cell", name, pin))

    def is_boundary(self, name):
        master = self.cells[name]["master"]
        return master.startswith(SEQUENTIAL) or self.masters[master]["block"]

    def registers(self):
        return {name for name, cell in self.cells.items() if REGISTER.match(cell["master"])}


# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

def check_changed(new, added, changed):
    """Every base register, block pin or output that now reads a new
    register must be among the changed registers."""
    missed = set()
    seen = set()
    nets = [new.cells[name]["pins"]["QN"] for name in added if "QN" in new.cells[name]["pins"]]
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for load in new.loads[net]:
            if load[0] == "port":
                missed.add(f"output {load[1]}")
                continue
            _, name, pin = load
            if new.is_boundary(name):
                if name not in added and name not in changed:
                    missed.add(f"{name}/{pin}")
                continue
            lef = new.masters[new.cells[name]["master"]]["pins"]
            nets.extend(net for pin, net in new.cells[name]["pins"].items() if lef[pin] == "OUTPUT")
    if missed:
        fail(f"{len(missed)} ends of release 1.0 now read new registers and are not listed as "
             f"changed, such as {sorted(missed)[:5]}")


def copy_cones(new, targets, added):
    """Cells of the fan-in cones of the targets' D pins, and the boundary
    each cone stops at."""
    cells = set()
    boundary = {}
    nets = [new.cells[name]["pins"]["D"] for name in targets]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = new.driver.get(net)
        if driver is None:
            fail(f"net {net} in a cone has no driver")
        if driver[0] == "port":
            boundary[net] = ("port", driver[1])
            continue
        _, name, pin = driver
        if new.is_boundary(name):
            kind = "new" if name in added else "instance"
            boundary[net] = (kind, name, pin)
            continue
        cells.add(name)
        lef = new.masters[new.cells[name]["master"]]["pins"]
        nets.extend(net for pin, net in new.cells[name]["pins"].items() if lef[pin] != "OUTPUT")
    return cells, boundary


def check_copy(new, written, targets, prefix):
    """The written layout netlist holds each target's cone as copied: the
    same masters and pins under the prefix, down to the same boundary."""
    pairs = []
    for name in targets:
        if name not in written.cells:
            fail(f"register {name} is not in {written.path}")
        pairs.append((new.cells[name]["pins"]["D"], written.cells[name]["pins"].get("D"), name))
    mapping = {}
    compared = set()
    while pairs:
        new_net, net, where = pairs.pop()
        if new_net in mapping:
            if mapping[new_net] != net:
                fail(f"net {new_net} of the new netlist is split in {written.path} at {where}")
            continue
        mapping[new_net] = net
        found = written.driver.get(net)
        expected = new.driver[new_net]
        if expected[0] == "cell" and not new.is_boundary(expected[1]):
            expected = ("cell", fresh(prefix, expected[1]), expected[2])
        if found != expected:
            fail(f"{where}: net {net} is driven by {found}, the new netlist's copy by {expected}")
        if expected[0] == "port" or new.is_boundary(new.driver[new_net][1]):
            continue
        _, name, _ = new.driver[new_net]
        copy = written.cells[expected[1]]
        if copy["master"] != new.cells[name]["master"]:
            fail(f"{expected[1]} is a {copy['master']}, the new netlist's {name} a {new.cells[name]['master']}")
        compared.add(name)
        lef = new.masters[new.cells[name]["master"]]["pins"]
        for pin, pin_net in new.cells[name]["pins"].items():
            if lef[pin] != "OUTPUT":
                pairs.append((pin_net, copy["pins"].get(pin), f"{expected[1]}/{pin}"))
    return compared


def fresh(prefix, name):
    return prefix + re.sub(r"[^A-Za-z0-9]+", "_", name).strip("_")


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        fail(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def net_reference(net, boundary, prefix):
    if net in boundary:
        return " ".join(tcl_word(part) for part in boundary[net])
    return f"net {tcl_word(fresh(prefix + 'net_', net))}"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="netlist of the routed layout's RTL")
    parser.add_argument("--new", type=Path, required=True, help="netlist of the new RTL")
    parser.add_argument("--eco", type=Path, required=True, help="ECO description (TOML)")
    parser.add_argument("--lef-list", type=Path, required=True, help="file naming the cells' LEF files")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the blocks")
    parser.add_argument("--edit", type=Path, required=True, help="Tcl data file to write")
    parser.add_argument("--record", type=Path, required=True, help="text record to write")
    parser.add_argument("--check", type=Path, help="layout netlist written after the edit, to compare")
    args = parser.parse_args()

    eco = tomllib.loads(args.eco.read_text())
    prefix = eco["prefix"]
    masters = read_lef_pins(args.lef_list.read_text().split() + args.lef)
    base = Netlist(args.base, masters)
    new = Netlist(args.new, masters)

    # registers
    base_registers = base.registers()
    new_registers = new.registers()
    lost = base_registers - new_registers
    if lost:
        fail(f"{len(lost)} registers of the base are not in the new netlist, such as {sorted(lost)[:5]}")
    added = new_registers - base_registers
    changed = set()
    for entry in eco["changed"]:
        if not entry.get("reason"):
            fail(f"changed registers {entry['registers']} carry no reason")
        for pattern in entry["registers"]:
            found = {name for name in base_registers
                     if fnmatch.fnmatchcase(name.split("$")[0], pattern.replace("[", "[[]"))}
            if not found:
                fail(f"changed register pattern {pattern} matches no register")
            changed |= found
    check_changed(new, added, changed)

    for name in base.cells:
        if name.startswith(prefix):
            fail(f"the base already holds {name}, under the ECO's prefix")

    # cones
    targets = sorted(added) + sorted(changed)
    cells, boundary = copy_cones(new, targets, added)
    names = {fresh(prefix, name) for name in cells}
    if len(names) != len(cells):
        fail(f"the {len(cells)} copied cells take only {len(names)} distinct names under {prefix}")
    if args.check:
        written = Netlist(args.check, masters)
        compared = check_copy(new, written, targets, prefix)
        if compared != cells:
            fail(f"{len(cells - compared)} copied cells are not on the cones in {args.check}")
        print(f"eco_netlist: {args.check} holds the {len(cells)} cells of the {len(targets)} cones as copied")
        return

    lines = [f"set eco_prefix {prefix}",
             "# cells: name master {pin reference ...}",
             "# reference: net NAME | instance NAME PIN | new NAME PIN | port NAME",
             "set eco_cells {"]
    for name in sorted(added):
        cell = new.cells[name]
        pins = [f"D {net_reference(cell['pins']['D'], boundary, prefix)}"]
        lines.append(f"  {{{tcl_word(name)} {cell['master']} {{{' '.join(pins)}}}}}")
    for name in sorted(cells):
        cell = new.cells[name]
        lef = masters[cell["master"]]["pins"]
        pins = []
        for pin, net in sorted(cell["pins"].items()):
            if lef[pin] == "OUTPUT":
                pins.append(f"{pin} net {tcl_word(fresh(prefix + 'net_', net))}")
            else:
                pins.append(f"{pin} {net_reference(net, boundary, prefix)}")
        lines.append(f"  {{{tcl_word(fresh(prefix, name))} {cell['master']} {{{' '.join(pins)}}}}}")
    lines.append("}")
    lines.append("set eco_new_registers {")
    lines.extend(f"  {tcl_word(name)}" for name in sorted(added))
    lines.append("}")
    lines.append("set eco_changed_registers {")
    for name in sorted(changed):
        lines.append(f"  {{{tcl_word(name)} {net_reference(new.cells[name]['pins']['D'], boundary, prefix)}}}")
    lines.append("}")
    args.edit.write_text("\n".join(lines) + "\n")

    kinds = defaultdict(int)
    for reference in boundary.values():
        kinds[reference[0]] += 1
    masters_used = defaultdict(int)
    for name in cells:
        masters_used[new.cells[name]["master"]] += 1
    record = [
        f"base netlist          {args.base}",
        f"new netlist           {args.new}",
        f"new registers         {len(added)}",
        f"changed registers     {len(changed)}",
        f"cone cells copied     {len(cells)}",
        f"cone inputs           {len(boundary)} ({', '.join(f'{count} {kind}' for kind, count in sorted(kinds.items()))})",
        "",
        "new registers",
        *(f"  {name}" for name in sorted(added)),
        "",
        "changed registers",
        *(f"  {name}" for name in sorted(changed)),
        "",
        "cone inputs from the base",
        *sorted(f"  {' '.join(reference[1:])}" for reference in boundary.values() if reference[0] != "new"),
        "",
        "copied cells by master",
        *(f"  {master:32s} {count:5d}" for master, count in sorted(masters_used.items())),
    ]
    args.record.write_text("\n".join(record) + "\n")
    print(f"eco_netlist: {len(added)} new and {len(changed)} changed registers, "
          f"{len(cells)} cone cells, {len(boundary)} cone inputs")


if __name__ == "__main__":
    main()
