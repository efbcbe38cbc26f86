#!/usr/bin/env python3
# ============================================================================
# tech_setup.py: technology set-up from the installed ASAP7 kit
# ============================================================================

import argparse
import csv
import fnmatch
import gzip
import hashlib
import os
import re
import sys
from pathlib import Path

CORNERS = {"SS": "WC", "FF": "BC", "TT": "TC"}
LOGIC_VT = ["L", "R"]
FLOP_VT = "L"
REPAIR_VT = "SL"
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5"]
CLOCK_LAYERS = ["M4", "M5"]
LIBERTY_ROLES = ["tie_high", "tie_low", "clock_buffer", "clock_inverter", "hold"]
LAYOUT_ROLES = ["filler", "tap"]
SPARE_ROLE = "spare"
PATTERN_ROLES = ["dont_use", "synth_dont_use"]
ALL_ROLES = PATTERN_ROLES + LIBERTY_ROLES + LAYOUT_ROLES + [SPARE_ROLE]


class SetupError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit inventory
# ----------------------------------------------------------------------------

def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.read()


def liberty_cells(path):
    text = read_text(path)
    return set(re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.MULTILINE))


def lef_macros(path):
    return set(re.findall(r"^MACRO\s+(\S+)", read_text(path), re.MULTILINE))


def platform_templates(platform):
    text = read_text(platform / "config.mk").replace("\\\n", " ")
    templates = {}
    for match in re.finditer(r"^export\s+(\w+_T)\s*=\s*(.*)$", text, re.MULTILINE):
        templates[match.group(1)] = match.group(2).split()
    return templates


def liberty_lists(platform):
    templates = platform_templates(platform)
    lib_dir = platform / "lib" / "NLDM"
    lists = {}
    for corner, prefix in CORNERS.items():
        logic = [name for name in templates[f"{prefix}_NLDM_LIB_FILES_T"] if "_SEQ_" not in name]
        flops = templates[f"{prefix}_NLDM_DFF_LIB_FILE_T"]

        def expand(names, vt):
            return [Path(name.replace("$(LIB_DIR)", str(lib_dir)).replace("PLACEHOLDER", vt)) for name in names]

        synthesis = [path for vt in LOGIC_VT for path in expand(logic, vt)] + expand(flops, FLOP_VT)
        repair = expand(logic, REPAIR_VT)
        for path in synthesis + repair:
            if not path.is_file():
                raise SetupError(f"the kit has no Liberty file {path}")
        lists[corner] = synthesis
        lists[f"slvt_{corner}"] = repair
    return lists


# ----------------------------------------------------------------------------
# Cell roles
# ----------------------------------------------------------------------------

def read_roles(path):
    roles = {role: [] for role in ALL_ROLES}
    counts = {}
    with open(path, newline="") as handle:
        for line, row in enumerate(csv.DictReader(handle), start=2):
            role = row["role"].strip()
            cells = row["cells"].strip()
            count = (row.get("count") or "").strip()
            if role not in roles:
                raise SetupError(f"{path}:{line}: unknown role '{role}'")
            if not cells or not (row["reason"] or "").strip():
                raise SetupError(f"{path}:{line}: every row needs a cell and a reason")
            if (role == SPARE_ROLE) != bool(count):
                raise SetupError(f"{path}:{line}: a count is given for spare cells, and only for them")
            if role == SPARE_ROLE:
                if not count.isdigit() or int(count) < 1:
                    raise SetupError(f"{path}:{line}: spare count '{count}' is not a positive number")
                if cells in counts:
                    raise SetupError(f"{path}:{line}: spare cell {cells} is listed twice")
                counts[cells] = int(count)
            roles[role].append(cells)
    return roles, counts


def pick(role, patterns, available):
    # Every entry must name cells of the kit, so that a list can only restrict it.
    picked = []
    for pattern in patterns:
        found = sorted(name for name in available if fnmatch.fnmatchcase(name, pattern))
        if not found:
            raise SetupError(f"{role}: the kit has no cell '{pattern}'")
        if not any(character in pattern for character in "*?[") and found != [pattern]:
            raise SetupError(f"{role}: '{pattern}' is not one cell of the kit")
        picked.extend(name for name in found if name not in picked)
    return picked


def check_vt(role, cells, suffix):
    for name in cells:
        if not name.endswith(suffix):
            raise SetupError(f"{role}: {name} breaks the Vt rule (only *{suffix})")


# ----------------------------------------------------------------------------
# Per-layer RC
# ----------------------------------------------------------------------------

# OpenRCX rule tables hold, for each pattern and neighbour distance in um, a
# row of coupling and fringe capacitance in pF/um for one side of a wire, and
# resistance in kohm/um. A pattern names the nearest layers below and above
# (OVER 3 UNDER 5, or OVER 0 with neither).
#
# Each layer's capacitance is the rules' mean over routed wires, from the
# shares in wire_context.csv that wire_context.py measures on routed levels:
# the share of length in each pattern, and the share of wire edges at each
# spacing to the nearest neighbour. Each edge counts coupling and fringe at
# its spacing, or the farthest fringe when open. Pattern and spacing are
# taken as independent, which moves no layer by more than 1%. The model
# before, one neighbour at minimum spacing under full planes, came out about
# 30% above this mean on M3 to M5, because most routed wires have their
# nearest neighbour a track or more away and sparse layers above and below.
#
# A layer that no routed level uses keeps that model. Resistance is the
# RESOVER entry, since signal wires have minimum width. Via resistances are
# not in the rules and come from the platform's setRC.tcl.

def rule_tables(path):
    lines = read_text(path).splitlines()
    tables = {}
    index = 0
    header = re.compile(r"^Metal (\d+) (RESOVER|OVER|UNDER|DIAGUNDER)(?: (\d+))?(?: UNDER (\d+))?\s*$")
    while index < len(lines):
        match = header.match(lines[index])
        if match and index + 1 < len(lines) and lines[index + 1].startswith("DIST"):
            rows = []
            index += 2
            while not lines[index].startswith("END DIST"):
                rows.append([float(value) for value in lines[index].split()])
                index += 1
            tables[match.groups()] = sorted(rows)
        index += 1
    return tables


def layer_geometry(path):
    geometry = {}
    for block in re.findall(r"^LAYER (M\d+)\s*$(.*?)^END \1", read_text(path), re.MULTILINE | re.DOTALL):
        name, body = block
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.MULTILINE)
        spacing = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.MULTILINE)
        pitch = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.MULTILINE)
        if not width:
            continue
        if spacing:
            gap = float(spacing.group(1))
        elif pitch:
            gap = float(pitch.group(1)) - float(width.group(1))
        else:
            raise SetupError(f"{path}: layer {name} has neither spacing nor pitch")
        geometry[name] = gap
    return geometry


def interpolate(rows, distance):
    if distance <= rows[0][0]:
        return rows[0]
    for low, high in zip(rows, rows[1:]):
        if low[0] <= distance <= high[0]:
            share = (distance - low[0]) / (high[0] - low[0])
            return [a + share * (b - a) for a, b in zip(low, high)]
    return rows[-1]


def read_context(path):
    context = {}
    with open(path, newline="") as handle:
        for line, row in enumerate(csv.DictReader(handle), start=2):
            layer = row["layer"].strip()
            kind = row["kind"].strip()
            value = row["value"].strip()
            share = float(row["share"])
            if kind not in ("pattern", "spacing") or share <= 0.0:
                raise SetupError(f"{path}:{line}: bad kind '{kind}' or share {share}")
            if kind == "spacing" and value != "open":
                value = float(value)
            context.setdefault(layer, {"pattern": [], "spacing": []})[kind].append((value, share))
    for layer, kinds in context.items():
        for kind, entries in kinds.items():
            total = sum(share for _, share in entries)
            if abs(total - 1.0) > 0.01:
                raise SetupError(f"{path}: {layer} {kind} shares add up to {total:.3f}")
    return context


def pattern_key(level, name):
    match = re.fullmatch(r"(OVER|UNDER) (\d+)(?: UNDER (\d+))?", name)
    if not match:
        raise SetupError(f"bad pattern '{name}'")
    return (level, match.group(1), match.group(2), match.group(3))


def side_capacitance(rows, spacing):
    if spacing == "open":
        return rows[-1][2]
    near = interpolate(rows, spacing)
    return near[1] + near[2]


def layer_rc(platform, context):
    tables = rule_tables(platform / "rcx_patterns.rules")
    spacing = layer_geometry(platform / "lef" / "asap7_tech_1x_201209.lef")
    unknown = sorted(set(context) - set(spacing))
    if unknown:
        raise SetupError(f"wire context names layers the kit lacks: {' '.join(unknown)}")
    result = {}
    for layer in sorted(spacing, key=lambda name: int(name[1:])):
        level = str(int(layer[1:]))
        below = str(int(level) - 1)
        above = str(int(level) + 1)
        resistance = tables.get((level, "RESOVER", "0", None))
        if not resistance:
            raise SetupError(f"rcx_patterns.rules has no resistance for {layer}")
        if layer in context:
            capacitance = 0.0
            for name, pattern_share in context[layer]["pattern"]:
                rows = tables.get(pattern_key(level, name))
                if not rows:
                    raise SetupError(f"rcx_patterns.rules has no pattern '{name}' for {layer}")
                edge = sum(share * side_capacitance(rows, gap) for gap, share in context[layer]["spacing"])
                capacitance += pattern_share * 2.0 * edge
        else:
            rows = tables.get((level, "OVER", below, above)) or tables.get((level, "UNDER", above, None))
            if not rows:
                raise SetupError(f"rcx_patterns.rules has no tables for {layer}")
            capacitance = side_capacitance(rows, spacing[layer]) + side_capacitance(rows, "open")
        result[layer] = (resistance[0][3], capacitance * 1000.0)
    return result


def via_resistance(platform):
    text = read_text(platform / "setRC.tcl")
    return re.findall(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", text)


def mean_rc(values, layers):
    return (sum(values[name][0] for name in layers) / len(layers),
            sum(values[name][1] for name in layers) / len(layers))


# ----------------------------------------------------------------------------
# Stage margins
# ----------------------------------------------------------------------------

def read_margins(path):
    margins = []
    with open(path, newline="") as handle:
        for line, row in enumerate(csv.DictReader(handle), start=2):
            stage = row["stage"].strip()
            if not re.fullmatch(r"[a-z_]+", stage) or stage in [name for name, _ in margins]:
                raise SetupError(f"{path}:{line}: bad or repeated stage '{stage}'")
            if not row["reason"].strip():
                raise SetupError(f"{path}:{line}: stage {stage} has no reason")
            margin = int(row["setup_margin_ps"])
            if margin < 0 or (margins and margin > margins[-1][1]):
                raise SetupError(f"{path}:{line}: margins must be positive and shrink along the flow")
            margins.append((stage, margin))
    if not margins:
        raise SetupError(f"{path}: no stages")
    return margins


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def write(path, lines):
    text = "\n".join(lines) + "\n"
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def digest(paths):
    # One checksum over every kit file read, so that a changed kit changes
    # tech.tcl and everything stamped with it.
    total = hashlib.sha256()
    for path in paths:
        total.update(Path(path).read_bytes())
    return total.hexdigest()


def tcl_list(items):
    return "{" + " ".join(str(item) for item in items) + "}"


def main():
    here = Path(__file__).resolve().parent
    parser = argparse.ArgumentParser(description="Writes the technology set-up from the installed ASAP7 kit.")
    parser.add_argument("--platform", type=Path,
                        default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7")
    parser.add_argument("--cells", type=Path, default=here / "cells.csv")
    parser.add_argument("--margins", type=Path, default=here / "margins.csv")
    parser.add_argument("--context", type=Path, default=here / "wire_context.csv")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    libs = liberty_lists(args.platform)

    # inventory
    per_corner = {}
    for corner in CORNERS:
        per_corner[corner] = set().union(*(liberty_cells(path) for path in libs[corner]))
    in_liberty = set.intersection(*per_corner.values())
    repair_cells = sorted(set().union(*(liberty_cells(path) for path in libs["slvt_SS"])))
    lefs = [args.platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += [args.platform / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in LOGIC_VT + [REPAIR_VT]]
    in_lef = set().union(*(lef_macros(path) for path in lefs))
    every_cell = in_lef | set().union(*per_corner.values())

    # roles
    roles, spare_counts = read_roles(args.cells)
    picked = {}
    for role in PATTERN_ROLES:
        picked[role] = pick(role, roles[role], every_cell)
    for role in LIBERTY_ROLES:
        picked[role] = pick(role, roles[role], in_liberty)
    for role in LAYOUT_ROLES:
        picked[role] = pick(role, roles[role], in_lef)
    for role in ["clock_buffer", "clock_inverter"]:
        check_vt(role, picked[role], f"_{FLOP_VT}")
    for role in ["tie_high", "tie_low", "tap"]:
        if len(picked[role]) != 1:
            raise SetupError(f"{role}: name exactly one cell")
    # Spare cells are placed by name, so each row is one cell of both the
    # Liberty and the LEF inventory, and the mix holds scan flops.
    picked[SPARE_ROLE] = pick(SPARE_ROLE, roles[SPARE_ROLE], in_liberty & in_lef)
    if len(picked[SPARE_ROLE]) != len(roles[SPARE_ROLE]):
        raise SetupError(f"{SPARE_ROLE}: name exactly one cell a row")
    if not any(name.startswith("SDFH") for name in picked[SPARE_ROLE]):
        raise SetupError(f"{SPARE_ROLE}: the mix holds no scan flop")
    for name in picked[SPARE_ROLE]:
        if name in picked["filler"] + picked["tap"] + picked["tie_high"] + picked["tie_low"]:
            raise SetupError(f"{SPARE_ROLE}: {name} is a filler, tap or tie cell")
    spares = [(name, spare_counts[name]) for name in picked[SPARE_ROLE]]
    synth_dont_use = picked["dont_use"] + [name for name in picked["synth_dont_use"] if name not in picked["dont_use"]]

    # RC and margins
    rc = layer_rc(args.platform, read_context(args.context))
    vias = via_resistance(args.platform)
    signal = mean_rc(rc, SIGNAL_LAYERS)
    clock = mean_rc(rc, CLOCK_LAYERS)
    margins = read_margins(args.margins)

    # lists
    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    for name, paths in libs.items():
        write(out / f"libs_{name}.txt", [str(path) for path in paths])
    write(out / "lefs.txt", [str(path) for path in lefs])
    write(out / "dont_use.txt", picked["dont_use"])
    write(out / "dont_use_synth.txt", synth_dont_use)
    write(out / "tie_cells.txt", [f"{picked['tie_high'][0]} H", f"{picked['tie_low'][0]} L"])
    write(out / "clock_cells.txt", picked["clock_buffer"] + picked["clock_inverter"])
    write(out / "hold_cells.txt", picked["hold"])
    write(out / "filler_cells.txt", picked["filler"])
    write(out / "spare_cells.txt", [f"{name} {count}" for name, count in spares])
    write(out / "tap_cells.txt", picked["tap"])
    write(out / "slvt_cells.txt", repair_cells)

    # per-layer RC
    lines = ["# Per-layer RC from rcx_patterns.rules at the measured spacing and layer",
             "# context of routed wires. kohm/um and fF/um."]
    for layer, (resistance, capacitance) in rc.items():
        lines.append(f"set_layer_rc -layer {layer:<3} -resistance {resistance:.5e} -capacitance {capacitance:.5e}")
    for via, resistance in vias:
        lines.append(f"set_layer_rc -via {via:<3} -resistance {resistance}")
    lines.append(f"# signal wires: mean of {' '.join(SIGNAL_LAYERS)}")
    lines.append(f"set_wire_rc -signal -resistance {signal[0]:.5e} -capacitance {signal[1]:.5e}")
    lines.append(f"# clock wires: mean of {' '.join(CLOCK_LAYERS)}")
    lines.append(f"set_wire_rc -clock  -resistance {clock[0]:.5e} -capacitance {clock[1]:.5e}")
    write(out / "rc.tcl", lines)

    # one Tcl file for the flow
    kit_files = sorted({path for paths in libs.values() for path in paths} | set(lefs))
    kit_files += [args.platform / name for name in ["config.mk", "rcx_patterns.rules", "setRC.tcl"]]
    lines = ["# Technology set-up written from the installed kit"]
    lines.append(f"set tech(kit_sha256) {digest(kit_files + [args.cells, args.margins, args.context])}")
    for name, paths in libs.items():
        lines.append(f"set tech(libs_{name}) {tcl_list(paths)}")
    lines.append(f"set tech(lefs) {tcl_list(lefs)}")
    lines.append(f"set tech(dont_use) {tcl_list(picked['dont_use'])}")
    lines.append(f"set tech(dont_use_synth) {tcl_list(synth_dont_use)}")
    lines.append(f"set tech(slvt) {tcl_list(repair_cells)}")
    lines.append(f"set tech(tie_high) {{{picked['tie_high'][0]} H}}")
    lines.append(f"set tech(tie_low) {{{picked['tie_low'][0]} L}}")
    lines.append(f"set tech(clock_buffers) {tcl_list(picked['clock_buffer'])}")
    lines.append(f"set tech(clock_inverters) {tcl_list(picked['clock_inverter'])}")
    lines.append(f"set tech(hold) {tcl_list(picked['hold'])}")
    lines.append(f"set tech(filler) {tcl_list(picked['filler'])}")
    lines.append(f"set tech(tap) {picked['tap'][0]}")
    lines.append(f"set tech(spare) {tcl_list(f'{{{name} {count}}}' for name, count in spares)}")
    # Beside this file, wherever the build folder lies, so that tech.tcl and
    # the stamps that hold its checksum are the same in every build folder
    lines.append("set tech(rc) [file join [file dirname [file normalize [info script]]] rc.tcl]")
    lines.append(f"set tech(stages) {tcl_list(name for name, _ in margins)}")
    for stage, margin in margins:
        lines.append(f"set tech(margin,{stage}) {margin}")
    write(out / "tech.tcl", lines)
    write(out / "margins.txt", [f"{stage} {margin}" for stage, margin in margins])


if __name__ == "__main__":
    try:
        main()
    except (SetupError, OSError, KeyError, ValueError) as error:
        print(f"tech_setup: {error}", file=sys.stderr)
        sys.exit(1)
