#!/usr/bin/env python3
# ============================================================================
# check_tech_setup.py: the set-up refuses bad cell and context rows
# ============================================================================

import subprocess
import sys
import tempfile
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCRIPT = HERE / "tech_setup.py"

# Each bad row names a cell that no ASAP7 library holds, or breaks the Vt rule.
BAD_ROWS = {
    "unknown clock buffer": "clock_buffer,BUFx99_ASAP7_75t_L,no such drive strength",
    "unknown don't-use pattern": "dont_use,XYZ*_ASAP7*,matches nothing",
    "unknown filler": "filler,FILLERx3_ASAP7_75t_R,no such fill cell",
    "clock buffer in RVT": "clock_buffer,BUFx12_ASAP7_75t_R,clock cells must be LVT",
    "unknown spare cell": "spare,NAND2x9_ASAP7_75t_R,no such drive strength,2",
    "spare without a count": "spare,NOR3x1_ASAP7_75t_R,spare gate,",
    "spare cell listed twice": "spare,NAND2x1_ASAP7_75t_R,spare gate,1",
}

# Each bad context replaces one committed row, or drops it when the new row
# is empty: a pattern that the rules lack, and spacing shares short of one.
BAD_CONTEXT = {
    "unknown wire pattern": ("M4,pattern,OVER 3 UNDER 5,", "M4,pattern,OVER 3 UNDER 12,"),
    "spacing shares short": ("M4,spacing,open,", ""),
}


def run(cells, out, context=HERE / "wire_context.csv"):
    return subprocess.run([sys.executable, str(SCRIPT), "--cells", str(cells), "--context", str(context),
                           "--out", str(out)], capture_output=True, text=True)


def replace_row(text, start, new):
    lines = text.splitlines(keepends=True)
    found = [index for index, line in enumerate(lines) if line.startswith(start)]
    if len(found) != 1:
        raise SystemExit(f"check_tech_setup: no single row starts with '{start}'")
    line = lines[found[0]]
    lines[found[0]] = new + line[len(start):] if new else ""
    return "".join(lines)


def main():
    passed = 0
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        scratch = Path(scratch)

        # the committed roles are accepted
        result = run(HERE / "cells.csv", scratch / "good")
        if result.returncode == 0:
            passed += 1
        else:
            failed += 1
            print(f"FAIL committed cells.csv refused: {result.stderr.strip()}")

        # every bad row is refused with a message
        for name, row in BAD_ROWS.items():
            cells = scratch / "cells.csv"
            cells.write_text((HERE / "cells.csv").read_text() + row + "\n")
            result = run(cells, scratch / "bad")
            if result.returncode == 1 and "tech_setup:" in result.stderr:
                passed += 1
                print(f"ok   {name}: {result.stderr.strip()}")
            else:
                failed += 1
                print(f"FAIL {name}: exit {result.returncode}")

        # every bad context is refused with a message
        for name, (start, new) in BAD_CONTEXT.items():
            context = scratch / "wire_context.csv"
            context.write_text(replace_row((HERE / "wire_context.csv").read_text(), start, new))
            result = run(HERE / "cells.csv", scratch / "bad", context)
            if result.returncode == 1 and "tech_setup:" in result.stderr:
                passed += 1
                print(f"ok   {name}: {result.stderr.strip()}")
            else:
                failed += 1
                print(f"FAIL {name}: exit {result.returncode}")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
