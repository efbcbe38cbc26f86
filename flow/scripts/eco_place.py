#!/usr/bin/env python3
# ============================================================================
# eco_place.py: target places of the ECO's new cells
# ============================================================================
"""Places each new cell at the mean of the pins it connects to."""

import argparse
import sys
from collections import defaultdict
from pathlib import Path


def fail(message):
    sys.exit(f"eco_place: {message}")


def read_input(path):
    rounds = None
    core = None
    sizes = {}
    fixed = defaultdict(list)
    linked = defaultdict(list)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "rounds":
            rounds = int(words[1])
        elif words[0] == "core":
            core = [int(word) for word in words[1:5]]
        elif words[0] == "cell":
            sizes[words[1]] = (int(words[2]), int(words[3]))
        elif words[0] == "link" and words[3] == "fixed":
            fixed[words[1]].append((float(words[2]), (int(words[4]), int(words[5]))))
        elif words[0] == "link" and words[3] == "new":
            linked[words[1]].append((float(words[2]), words[4]))
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    if rounds is None or core is None or not sizes:
        fail(f"{path} lacks its rounds, core or cells")
    for name in list(fixed) + list(linked):
        if name not in sizes:
            fail(f"{path}: link of unknown cell {name}")
    return rounds, core, sizes, fixed, linked


def mean(points):
    """Weighted mean of (weight, (x, y)) pairs"""
    total = sum(weight for weight, _ in points)
    return (sum(weight * x for weight, (x, _) in points) / total,
            sum(weight * y for weight, (_, y) in points) / total)


def relax(rounds, core, sizes, fixed, linked):
    """Moves every cell to the mean of its fixed points and of the cells
    it links to, round by round until no cell moves by a unit, so that a
    chain of new cells between two fixed ends spreads out evenly along its
    way. Returns the places and the rounds taken."""
    place = {}
    for name in sizes:
        if fixed[name]:
            place[name] = mean(fixed[name])
    names = sorted(sizes)
    for count in range(1, rounds + 1):
        moved = 0.0
        for name in names:
            points = fixed[name] + [(weight, place[other]) for weight, other in linked[name] if other in place]
            if points:
                x, y = mean(points)
                if name in place:
                    moved = max(moved, abs(x - place[name][0]) + abs(y - place[name][1]))
                else:
                    moved = float("inf")
                place[name] = (x, y)
        if moved < 1.0:
            break
    else:
        fail(f"places still move by {moved:.0f} units after {rounds} rounds")
    lost = sorted(set(sizes) - set(place))
    if lost:
        fail(f"{len(lost)} cells connect to nothing placed, such as {lost[:5]}")
    for name, (x, y) in place.items():
        place[name] = (min(max(x, core[0]), core[2]), min(max(y, core[1]), core[3]))
    return place, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--input", type=Path, required=True, help="written by the netlist step")
    parser.add_argument("--output", type=Path, required=True, help="cell, lower left x and y")
    args = parser.parse_args()

    rounds, core, sizes, fixed, linked = read_input(args.input)
    place, taken = relax(rounds, core, sizes, fixed, linked)

    lines = []
    for name in sorted(sizes):
        width, height = sizes[name]
        x, y = place[name]
        lines.append(f"{name} {round(x - width / 2)} {round(y - height / 2)}")
    args.output.write_text("\n".join(lines) + "\n")
    anchored = sum(1 for name in sizes if fixed[name])
    print(f"eco_place: {len(sizes)} cells, {anchored} with fixed pins, settled in {taken} rounds")


if __name__ == "__main__":
    main()
