#!/usr/bin/env python3
# ============================================================================
# strip_outputs.py: drop output ports from a flat netlist's top
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Turns the named outputs of the top module into plain wires.")
    parser.add_argument("--top", required=True)
    parser.add_argument("ports", nargs="*")
    args = parser.parse_args()

    text = sys.stdin.read()
    header = re.search(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.DOTALL)
    if not header:
        sys.exit(f"strip_outputs: no module {args.top}")
    end = text.find("endmodule", header.end())
    body = text[header.end():end]

    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in args.ports if port not in names]
    if missing:
        sys.exit(f"strip_outputs: {args.top} has no port {' '.join(missing)}")
    kept = [name for name in names if name not in args.ports]

    # output [7:0] scan_out;  becomes  wire [7:0] scan_out;
    for port in args.ports:
        body, count = re.subn(r"\boutput\b(\s*(?:wire\s*)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                              r"wire\1" + port + ";", body)
        if count != 1:
            sys.exit(f"strip_outputs: no single output declaration of {port}")

    module = text[header.start():header.start(1)] + ",\n    ".join(kept) + text[header.end(1):header.end()]
    sys.stdout.write(text[:header.start()] + module + body + text[end:])


if __name__ == "__main__":
    main()
