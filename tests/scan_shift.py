#!/usr/bin/env python3
# ============================================================================
# scan_shift.py: scan shift testbench from the chain records
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
SCAN_FLOP = re.compile(r"^\s*(SDFH\w+)\s+(\\\S+|\w+)\s*\(", re.M)
BIT = re.compile(r"^(\w+)\[(\d+)\]$")

CLOCKS = ("clk_core", "clk_reg")
HELD_HIGH = ("scan_en", "scan_mode")

# cycles shifted after the longest chain is full, and the last of them in
# which every flop is compared
TAIL_CYCLES = 64
FLOP_SAMPLES = 32


def fail(message):
    sys.exit(f"scan_shift: {message}")


def module_text(netlist, name):
    text = Path(netlist).read_text()
    match = re.search(rf"^module\s+{name}\s*\(.*?^endmodule", text, re.M | re.S)
    if not match:
        fail(f"{netlist} has no module {name}")
    return match.group(0)


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def read_record(path, module, edit):
    record = json.loads(Path(path).read_text())
    if record.get("design") != module:
        fail(f"{path} describes {record.get('design')}, not {module}")
    chains = record["chains"]
    if edit and edit["level"] == module:
        apply_edit(chains, edit)
    return chains


def apply_edit(chains, edit):
    by_output = {chain["scan_out"]: chain for chain in chains}
    for name in (edit["scan_out"], edit.get("move_to", edit["scan_out"])):
        if name not in by_output:
            fail(f"the edit names {name}, which has no chain")
    chain = by_output[edit["scan_out"]]
    if "swap" in edit:
        first, second = edit["swap"]
        cells = chain["cells"]
        cells[first], cells[second] = cells[second], cells[first]
    if "remove" in edit:
        del chain["cells"][edit["remove"]]
        chain["length"] -= 1
        chain["inverting"] = not chain["inverting"]
    if "move_to" in edit:
        other = by_output[edit["move_to"]]
        other["cells"].insert(0, chain["cells"].pop())
        for changed, step in ((chain, -1), (other, 1)):
            changed["length"] += step
            changed["inverting"] = not changed["inverting"]


def check_record(chains, path, module, netlist):
    for chain in chains:
        if chain["length"] != len(chain["cells"]):
            fail(f"{path}: {chain['scan_out']} gives length {chain['length']} for {len(chain['cells'])} cells")

    # every scan flop of the netlist on exactly one chain
    listed = [cell for chain in chains for cell in chain["cells"]]
    placed = {name.lstrip("\\") for _, name in SCAN_FLOP.findall(module_text(netlist, module))}
    repeated = len(listed) - len(set(listed))
    missing = placed - set(listed)
    unknown = set(listed) - placed
    if repeated or missing or unknown:
        example = sorted(missing or unknown)[:3]
        fail(f"{path} against {netlist}: scan flops on no chain {len(missing)}, listed cells not in the netlist "
             f"{len(unknown)}, cells listed twice {repeated}, such as {example}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["rlp_slice", "rlp_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--slice-netlist")
    parser.add_argument("--slice-chains")
    parser.add_argument("--edit", help="a bad input from tests/cases")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    # chains with their ports and the hierarchical prefix of their flops
    chains = []
    edit = json.loads(Path(arguments.edit).read_text()) if arguments.edit else None
    if edit and edit["level"] not in (arguments.level, "rlp_slice"):
        fail(f"the edit is for {edit['level']}")
    level_chains = read_record(arguments.chains, arguments.level, edit)
    check_record(level_chains, arguments.chains, arguments.level, arguments.netlist)
    for chain in level_chains:
        chains.append(dict(chain, prefix="dut."))

    if arguments.level == "rlp_top":
        if not (arguments.slice_netlist and arguments.slice_chains):
            fail("the top needs the slice's netlist and chain record")
        slice_chains = read_record(arguments.slice_chains, "rlp_slice", edit)
        check_record(slice_chains, arguments.slice_chains, "rlp_slice", arguments.slice_netlist)
        for index in range(4):
            for chain in slice_chains:
                scan_in = re.sub(r"^scan_in", f"scan_s{index}_in", chain["scan_in"])
                scan_out = re.sub(r"^scan_out", f"scan_s{index}_out", chain["scan_out"])
                chains.append(dict(chain, scan_in=scan_in, scan_out=scan_out, prefix=f"dut.u_slice{index}."))

    # ports of the level
    ports = []
    for direction, high, low, name in PORT.findall(module_text(arguments.netlist, arguments.level)):
        width = int(high) - int(low) + 1 if high else 1
        ports.append((direction, name, width))
    port_names = {name for _, name, _ in ports}
    for chain in chains:
        for end in (chain["scan_in"], chain["scan_out"]):
            match = BIT.match(end)
            if not (match and match.group(1) in port_names):
                fail(f"chain end {end} is no port of {arguments.level}")
    chained_inputs = {BIT.match(chain["scan_in"]).group(1) for chain in chains}

    longest = max(chain["length"] for chain in chains)
    flops = sum(chain["length"] for chain in chains)
    lines = []
    emit = lines.append

    emit("// scan shift testbench written from the chain records")
    emit("")
    emit("`timescale 1ns/1ps")
    emit("")
    emit("module scan_shift_tb;")
    emit("")
    emit("  localparam real PERIOD_NS = 10.0;")
    emit(f"  localparam int  CHAINS    = {len(chains)};")
    emit(f"  localparam int  LONGEST   = {longest};")
    emit(f"  localparam int  CYCLES    = {longest + TAIL_CYCLES};")
    emit(f"  localparam int  SAMPLES   = {FLOP_SAMPLES};")
    emit(f"  localparam int  FLOPS     = {flops};")
    emit("  localparam int  REPORTED  = 3;")
    emit("")
    emit("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in chains) + "};")
    emit("  localparam bit INVERTING [CHAINS] = '{"
         + ", ".join("1'b1" if chain["inverting"] else "1'b0" for chain in chains) + "};")
    emit("  localparam string CHAIN_OUT [CHAINS] = '{"
         + ", ".join(f'"{chain["scan_out"]}"' for chain in chains) + "};")
    emit("")

    # ports
    emit("  logic clock = 1'b0;")
    for direction, name, width in ports:
        vector = f"[{width - 1}:0] " if width > 1 else ""
        if direction == "output" or name in chained_inputs:
            emit(f"  wire  {vector}{name};")
        elif name not in CLOCKS:
            value = "'1" if name in HELD_HIGH else "'0"
            emit(f"  logic {vector}{name} = {value};")
    emit("")
    connections = []
    for _, name, _ in ports:
        connections.append(f"    .{name} ({'clock' if name in CLOCKS else name})")
    emit(f"  {arguments.level} dut (")
    emit(",\n".join(connections))
    emit("  );")
    emit("")

    # chain ends
    emit("  logic [CHAINS-1:0] chain_in;")
    emit("  wire  [CHAINS-1:0] chain_out;")
    emit("")
    for index, chain in enumerate(chains):
        emit(f"  assign {chain['scan_in']} = chain_in[{index}];")
        emit(f"  assign chain_out[{index}] = {chain['scan_out']};")
    emit("")

    # flops in chain order
    emit("  wire [LONGEST-1:0] flop_state [CHAINS];")
    emit("  string             flop_name  [CHAINS][LONGEST];")
    emit("")
    for index, chain in enumerate(chains):
        for position, cell in enumerate(chain["cells"]):
            emit(f"  assign flop_state[{index}][{position}] = {chain['prefix']}{escaped(cell)}.QN;")
    emit("")
    emit("  initial begin")
    for index, chain in enumerate(chains):
        prefix = chain["prefix"][len("dut."):]
        for position, cell in enumerate(chain["cells"]):
            emit(f'    flop_name[{index}][{position}] = "{prefix}{cell}";')
    emit("  end")
    emit("")
    emit('  `include "scan_shift_check.sv"')
    emit("")
    emit("endmodule")

    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"scan_shift: {len(chains)} chains, {flops} flops, longest {longest}, bench {arguments.out}")


if __name__ == "__main__":
    main()
