#!/usr/bin/env python3
# ============================================================================
# final_targets.py: outline and routing layers of a finished level
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from check_layout import TARGETS

# about twice as wide as high
OUTLINE_RATIO = 2.0
OUTLINE_TOLERANCE_PCT = 10.0


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.MULTILINE | re.DOTALL)
    if not found:
        raise SystemExit(f"final targets: the DEF has no {name} section")
    return found


def read_outline(text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.MULTILINE)
    if not units or not die:
        raise SystemExit("final targets: the DEF has no units or die area")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    return x1 - x0, y1 - y0


# highest routed layer of each signal net
def routed_layers(text):
    layers = {}
    for record in section(text, "NETS").group(1).split(";"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        used = [int(layer) for layer in re.findall(r"(?:ROUTED|NEW|FIXED|COVER) M(\d+)", record)]
        if used:
            layers[words[1]] = max(used)
    return layers


# The layout check reads connections from the NETS section and would take
# the routes' points for pins, so it is given a copy without them.
def strip_routes(text):
    found = section(text, "NETS")
    nets = re.sub(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b[^;]*", "", found.group(1))
    return text[:found.start(1)] + nets + text[found.end(1):]


class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, ok, detail):
        self.failed += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}")


def main():
    parser = argparse.ArgumentParser(description="Holds a finished level to the targets the layout check leaves.")
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--unrouted", type=Path, help="where to write the DEF without routes")
    args = parser.parse_args()

    if not args.def_file.is_file():
        raise SystemExit(f"final targets: {args.def_file} is missing")
    text = args.def_file.read_text()
    target = TARGETS[args.level]
    report = Report()

    if args.level == "rlp_top":
        width, height = read_outline(text)
        ratio = width / height
        report.check("outline/aspect", abs(ratio / OUTLINE_RATIO - 1.0) * 100.0 <= OUTLINE_TOLERANCE_PCT,
                     f"{width:.2f} x {height:.2f} um, {ratio:.2f} to 1, "
                     f"target {OUTLINE_RATIO:.0f} to 1 within {OUTLINE_TOLERANCE_PCT:.0f}%")

    layers = routed_layers(text)
    top = int(target["top_layer"][1:])
    high = sorted(name for name, layer in layers.items() if layer > top)
    highest = max(layers.values(), default=0)
    report.check("routing/layers", bool(layers) and not high,
                 f"{len(layers)} routed signal nets up to M{highest}, at most {target['top_layer']}"
                 + (f", {len(high)} above such as {high[0]}" if high else ""))

    if args.unrouted:
        args.unrouted.parent.mkdir(parents=True, exist_ok=True)
        args.unrouted.write_text(strip_routes(text))

    print(f"{args.level}: {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
