#!/usr/bin/env python3
# ============================================================================
# equiv_job.py: eqcheck job for a netlist against the RTL
# ============================================================================

import argparse
from pathlib import Path

# Registers are compared free rather than paired by name, since the RTL's
# held registers leave x arms that golden_x: dont_care accepts only there.
# Findings of the reference that leave a value free in the RTL.
FREE_VALUES = {"x", "undriven", "full_case", "parallel_case"}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description="Writes the job file on standard output.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--libs", required=True)
    parser.add_argument("--findings", type=Path, required=True)
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    args = parser.parse_args()

    kinds = {line.split()[0] for line in args.findings.read_text().splitlines() if line.strip()}
    clocks = args.clocks.split()

    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(args.libs.split())}",
        "coarse_cells: true",
        "mode: settled",
        f"golden_x: {'dont_care' if kinds & FREE_VALUES else 'free'}",
        f"clock: {quoted(clocks)}",
        "constants: {scan_en: 0, scan_mode: 0}",
        "ignored_cells: ['TAPCELL*', 'FILLER*', 'DECAP*']",
        "hints: ['in/stages']",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
        "report_json: report.json",
    ]
    # Crossings between clocks are left to the timing constraints and the
    # clock-domain check of sign-off.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
