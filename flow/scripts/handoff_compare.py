#!/usr/bin/env python3
# ============================================================================
# handoff_compare.py: hand-off SDC slack against the flow's own
# ============================================================================

import argparse
import math
import sys
from pathlib import Path

UNCONSTRAINED = 1e29


class TableError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise TableError(f"{path} is missing")
    worst = None
    slack = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            if len(fields) != 3:
                raise ValueError
            values = (float(fields[1]), float(fields[2]))
        except ValueError:
            raise TableError(f"{path}:{number}: unreadable line '{line}'") from None
        if fields[0] == "worst" and number == 1:
            worst = values
        else:
            slack[fields[0]] = values
    if worst is None or not slack:
        raise TableError(f"{path} has no worst slack or no endpoints")
    return worst, slack


def difference(first, second):
    if first > UNCONSTRAINED and second > UNCONSTRAINED:
        return 0.0
    return second - first


def shown(value):
    return "none" if value > UNCONSTRAINED else f"{value:+.1f}"


def compare(name, flow_path, handoff_path, tolerance):
    """One mode and corner: its table row, and what failed."""
    flow_worst, flow = read_table(flow_path)
    handoff_worst, handoff = read_table(handoff_path)
    failed = []
    if flow.keys() != handoff.keys():
        missing = sorted(flow.keys() ^ handoff.keys())
        failed.append(f"{len(missing)} endpoints in one table only, such as {missing[0]}")
    kinds = ("setup", "hold")
    for index, kind in enumerate(kinds):
        gap = difference(flow_worst[index], handoff_worst[index])
        if not math.isfinite(gap) or abs(gap) > tolerance:
            failed.append(f"worst {kind} {shown(flow_worst[index])} ps with the flow's constraints, "
                          f"{shown(handoff_worst[index])} ps with the hand-off SDC")
        gaps = [(abs(difference(flow[pin][index], handoff[pin][index])), pin)
                for pin in flow.keys() & handoff.keys()]
        off = [item for item in gaps if item[0] > tolerance]
        if off:
            largest, pin = max(off)
            failed.append(f"{kind} slack of {len(off)} endpoints moved, by up to {largest:.1f} ps at {pin}")
    row = [name, shown(flow_worst[0]), shown(handoff_worst[0]),
           f"{difference(flow_worst[0], handoff_worst[0]):.1f}",
           shown(flow_worst[1]), shown(handoff_worst[1]),
           f"{difference(flow_worst[1], handoff_worst[1]):.1f}", str(len(flow))]
    return row, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", type=Path, required=True, help="folder of LEVEL/MODE.CORNER.{flow,handoff}.tsv")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("--summary", type=Path)
    args = parser.parse_args()

    header = ["Level, mode, corner", "Setup, flow", "Setup, hand-off", "Difference",
              "Hold, flow", "Hold, hand-off", "Difference", "Endpoints"]
    rows = []
    status = 0
    for level in args.levels:
        for mode in args.modes:
            for corner in args.corners:
                name = f"{level} {mode}/{corner}"
                base = args.tables / level / f"{mode}.{corner}"
                try:
                    row, failed = compare(name, Path(f"{base}.flow.tsv"), Path(f"{base}.handoff.tsv"),
                                          args.tolerance)
                except TableError as error:
                    print(f"FAIL handoff timing {name}: {error}")
                    status = 1
                    continue
                rows.append(row)
                if failed:
                    print(f"FAIL handoff timing {name}: {'; '.join(failed)}")
                    status = 1
                else:
                    print(f"ok   handoff timing {name}: setup {row[1]} ps, hold {row[4]} ps, "
                          f"{row[7]} endpoints within {args.tolerance:g} ps")

    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    table = "\n".join(lines[:1] + ["  ".join("-" * width for width in widths)] + lines[1:]) + "\n"
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text("Worst slack in ps\n\n" + table)
    print(table, end="")
    return status


if __name__ == "__main__":
    sys.exit(main())
