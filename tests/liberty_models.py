#!/usr/bin/env python3
# ============================================================================
# liberty_models.py: combinational cell models from Liberty functions
# ============================================================================

import argparse
import gzip
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])|(.))")
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
PIN = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?\s*;")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"\s*;")
STATE = re.compile(r"^\s*(ff|latch|ff_bank|latch_bank|statetable)\s*\(")


class Expression:
    """Liberty function text to a parenthesized Verilog expression."""

    def __init__(self, text):
        self.tokens = []
        for name, constant, operator in TOKEN.findall(text):
            if name:
                self.tokens.append(("name", name))
            elif constant:
                self.tokens.append(("constant", constant))
            elif operator.strip():
                self.tokens.append(("operator", operator))
        self.position = 0

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse(self):
        result = self.disjunction()
        if self.peek()[0] is not None:
            raise ValueError(f"unexpected {self.peek()[1]!r}")
        return result

    # Liberty precedence, loosest first: OR, AND (also by juxtaposition),
    # XOR, then NOT and the postfix complement
    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in (("operator", "+"), ("operator", "|")):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        terms = [self.exclusive()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("operator", "*"), ("operator", "&")):
                self.take()
            elif not (kind in ("name", "constant") or value in ("(", "!")):
                break
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == ("operator", "^"):
            self.take()
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary(self):
        if self.peek() == ("operator", "!"):
            self.take()
            return f"(~{self.unary()})"
        result = self.primary()
        while self.peek() == ("operator", "'"):
            self.take()
            result = f"(~{result})"
        return result

    def primary(self):
        kind, value = self.take()
        if kind == "name":
            return value
        if kind == "constant":
            return f"1'b{value}"
        if value == "(":
            result = self.disjunction()
            if self.take() != ("operator", ")"):
                raise ValueError("missing )")
            return result
        raise ValueError(f"unexpected {value!r}")


def read_cells(path):
    opener = gzip.open if path.suffix == ".gz" else open
    cells = {}
    depth = 0
    cell = None
    cell_depth = 0
    pin = None
    pin_depth = 0
    with opener(path, "rt") as liberty:
        for line in liberty:
            match = CELL.match(line)
            if match and cell is None:
                cell = {"name": match.group(1), "pins": {}, "sequential": False}
                cell_depth = depth
            elif cell is not None:
                match = PIN.match(line)
                if match and pin is None:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                elif STATE.match(line):
                    cell["sequential"] = True
                elif pin is not None:
                    match = DIRECTION.match(line)
                    if match:
                        pin["direction"] = match.group(1)
                    match = FUNCTION.match(line)
                    if match:
                        pin["function"] = match.group(1)

            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cells[cell["name"]] = cell
                cell = None
    return cells


def write_model(cell, out):
    inputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "input"]
    outputs = [name for name, pin in cell["pins"].items() if pin["direction"] == "output"]
    out.write(f"module {cell['name']} (\n")
    ports = [f"  input  wire {name}" for name in inputs] + [f"  output wire {name}" for name in outputs]
    out.write(",\n".join(ports) + "\n);\n")
    for name in outputs:
        expression = Expression(cell["pins"][name]["function"]).parse()
        out.write(f"  assign {name} = {expression};\n")
    out.write("endmodule\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--skip", action="append", default=[], help="a cell modelled by hand")
    parser.add_argument("liberty", nargs="+", type=Path)
    arguments = parser.parse_args()

    skip = set(arguments.skip)
    cells = {}
    for path in arguments.liberty:
        cells.update(read_cells(path))

    # Only cells whose every output has a function are modelled. The rest
    # are left out, so that a netlist using one fails to elaborate.
    written = 0
    left_out = []
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    with open(arguments.out, "w") as out:
        out.write("// combinational cell models written from the Liberty functions\n\n")
        for name in sorted(cells):
            cell = cells[name]
            outputs = [pin for pin in cell["pins"].values() if pin["direction"] == "output"]
            if name in skip or cell["sequential"] or not outputs:
                continue
            if any(pin["function"] is None for pin in outputs):
                left_out.append(name)
                continue
            write_model(cell, out)
            written += 1

    if written == 0:
        sys.exit(f"liberty_models: no combinational cell in {len(arguments.liberty)} files")
    print(f"liberty_models: {written} cells written to {arguments.out}, {len(left_out)} without a function")


if __name__ == "__main__":
    main()
