# ============================================================================
# records.py: run names and tables shared by the generated records
# ============================================================================

import hashlib


def run_name(stamp, check):
    if not stamp.is_file():
        raise SystemExit(f"{check}: {stamp} is missing")
    return hashlib.sha256(stamp.read_bytes()).hexdigest()[:10]


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return ["   " + line for line in lines]
