#!/usr/bin/env python3
# ============================================================================
# wire_context.py: neighbour spacing and layer context of routed wires
# ============================================================================

import argparse
import collections
import math
import re
import sys
from pathlib import Path

import numpy as np

from tech_setup import SetupError, read_text, rule_tables

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
STEP_NM = 36
MIN_SHARE = 0.005


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def lef_layers(path):
    layers = {}
    for name, body in re.findall(r"^LAYER (M\d+)\s*$(.*?)^END \1", read_text(path), re.MULTILINE | re.DOTALL):
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.MULTILINE)
        width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.MULTILINE)
        if direction and width:
            layers[name] = (direction.group(1)[0], round(float(width.group(1)) * 1000))
    return layers


def read_def(path):
    die = None
    tracks = collections.defaultdict(list)
    wires = []
    nets = {}
    section = None
    net = None
    point = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
    layer_word = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER|SHIELD)\s+(M\d)\b(?:\s+(\d+))?")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                if int(text.split()[3]) != 1000:
                    raise SetupError(f"{path}: expected 1000 database units per um")
            elif text.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", text)]
            elif text.startswith("TRACKS"):
                fields = text.split()
                tracks[fields[-2]].append((fields[1], int(fields[2]), int(fields[6])))
            elif text.startswith("SPECIALNETS"):
                section = "supply"
            elif text.startswith("NETS"):
                section = "signal"
            elif text.startswith("END SPECIALNETS") or text.startswith("END NETS"):
                section = None
            if section is None:
                continue
            if text.startswith("- "):
                net = text.split()[1]
            found = layer_word.search(text)
            if not found or "RECT" in text:
                continue
            if section == "signal":
                owner = nets.setdefault(net, len(nets) + 1)
                width = 0
            else:
                owner = -1
                width = int(found.group(2) or 0)
            previous = None
            for x, y in point.findall(text[found.end():]):
                if previous is None:
                    previous = (int(x), int(y))
                    continue
                current = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
                wires.append((found.group(1), owner, previous, current, width))
                previous = current
    if not die or not wires:
        raise SetupError(f"{path}: no die area or no routed wires")
    return die[2], die[3], tracks, wires


# ----------------------------------------------------------------------------
# Rasters
# ----------------------------------------------------------------------------

def shape(start, end, width):
    (x1, y1), (x2, y2) = start, end
    half = width // 2
    if y1 == y2:
        return (min(x1, x2), max(x1, x2)), (y1 - half, y1 + half)
    return (x1 - half, x1 + half), (min(y1, y2), max(y1, y2))


def occupancy(wires, layers, width, height):
    # one 36 nm raster a layer, used only to tell which layers lie above and below
    maps = {name: np.zeros((height // STEP_NM + 2, width // STEP_NM + 2), bool) for name in LAYERS}
    for layer, _, start, end, wire_width in wires:
        if layer not in maps:
            continue
        (xa, xb), (ya, yb) = shape(start, end, wire_width or layers[layer][1])
        maps[layer][max(ya, 0) // STEP_NM:yb // STEP_NM + 1, max(xa, 0) // STEP_NM:xb // STEP_NM + 1] = True
    return maps


def cross_step(tracks, layer, direction):
    # grid across the preferred direction on which every track of the layer falls
    axis = "Y" if direction == "H" else "X"
    values = [value for kind, start, step in tracks[layer] if kind == axis for value in (start, step)]
    return math.gcd(*values) if values else 1


def track_raster(wires, layer, direction, min_width, step, width, height):
    # Signal wires mark their centre line with their net. A wider supply wire
    # marks the centres that a minimum-width wire would have at its edges, so
    # that centre distance less one minimum width is the edge spacing.
    across, along = (height, width) if direction == "H" else (width, height)
    raster = np.zeros((across // step + 2, along // STEP_NM + 2), np.int32)
    for name, owner, start, end, wire_width in wires:
        if name != layer:
            continue
        (xa, xb), (ya, yb) = shape(start, end, wire_width or min_width)
        low, high, first, last = (ya, yb, xa, xb) if direction == "H" else (xa, xb, ya, yb)
        low += min_width // 2
        high -= min_width // 2
        if high < low:
            low = high = (low + high) // 2
        cells = raster[round(low / step):round(high / step) + 1, max(first, 0) // STEP_NM:last // STEP_NM + 1]
        if owner > 0:
            cells[cells == 0] = owner
        else:
            cells[:] = -1
    return raster


# ----------------------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------------------

def pattern_name(below, above):
    if below and above:
        return f"OVER {below} UNDER {above}"
    if below:
        return f"OVER {below}"
    if above:
        return f"UNDER {above}"
    return "OVER 0"


def measure(path, layers, rules, patterns, spacings):
    width, height, tracks, wires = read_def(path)
    maps = occupancy(wires, layers, width, height)
    for layer in LAYERS[1:]:
        if layer not in layers or not any(wire[0] == layer and wire[1] > 0 for wire in wires):
            continue
        level = layer[1:]
        direction, min_width = layers[layer]
        step = cross_step(tracks, layer, direction)
        raster = track_raster(wires, layer, direction, min_width, step, width, height)
        across, along = np.nonzero(raster > 0)
        owner = raster[across, along]

        # nearest routed layer below and above each sample
        if direction == "H":
            rows, columns = across * step // STEP_NM, along
        else:
            rows, columns = along, across * step // STEP_NM
        index = LAYERS.index(layer)
        below = np.zeros(len(owner), np.int32)
        for other in range(index - 1, -1, -1):
            below[(below == 0) & maps[LAYERS[other]][rows, columns]] = other + 1
        above = np.zeros(len(owner), np.int32)
        for other in range(index + 1, len(LAYERS)):
            above[(above == 0) & maps[LAYERS[other]][rows, columns]] = other + 1
        pairs, counts = np.unique(below * 100 + above, return_counts=True)
        for pair, count in zip(pairs, counts):
            patterns[layer][pattern_name(pair // 100, pair % 100)] += int(count)

        # Edge spacing to the nearest other wire on each side, out to the
        # rules' last distance. Anything farther is open.
        farthest = rules[(level, "OVER", "0", None)][-1][0] * 1000
        reach = int((farthest + min_width) // step)
        for side in (1, -1):
            spacing = np.full(len(owner), -1, np.int64)
            for offset in range(1, reach + 1):
                other = across + side * offset
                open_side = (spacing < 0) & (other >= 0) & (other < raster.shape[0])
                found = np.zeros(len(owner), np.int32)
                found[open_side] = raster[other[open_side], along[open_side]]
                hit = open_side & (found != 0) & (found != owner)
                spacing[hit] = offset * step - min_width
            values, counts = np.unique(spacing, return_counts=True)
            for value, count in zip(values, counts):
                spacings[layer]["open" if value < 0 else f"{value / 1000:.3f}"] += int(count)


def shares(counter):
    total = sum(counter.values())
    kept = {key: count for key, count in counter.items() if count / total >= MIN_SHARE}
    kept_total = sum(kept.values())
    return [(key, count / kept_total) for key, count in sorted(kept.items(), key=lambda item: -item[1])]


def main():
    parser = argparse.ArgumentParser(description="Measures the spacing and layer context of routed wires.")
    parser.add_argument("--platform", type=Path, required=True)
    parser.add_argument("--def", dest="defs", type=Path, action="append", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    layers = lef_layers(args.platform / "lef" / "asap7_tech_1x_201209.lef")
    rules = rule_tables(args.platform / "rcx_patterns.rules")
    patterns = collections.defaultdict(collections.Counter)
    spacings = collections.defaultdict(collections.Counter)
    for path in args.defs:
        measure(path, layers, rules, patterns, spacings)

    lines = ["layer,kind,value,share"]
    for layer in sorted(patterns, key=lambda name: int(name[1:])):
        lines += [f"{layer},pattern,{name},{share:.3f}" for name, share in shares(patterns[layer])]
        lines += [f"{layer},spacing,{value},{share:.3f}" for value, share in shares(spacings[layer])]
    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (SetupError, OSError, KeyError, ValueError) as error:
        print(f"wire_context: {error}", file=sys.stderr)
        sys.exit(1)
