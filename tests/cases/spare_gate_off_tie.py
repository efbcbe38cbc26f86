#!/usr/bin/env python3
# ============================================================================
# spare_gate_off_tie.py: a spare gate input on the wrong tie net
# ============================================================================

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
nets = text.index("\nNETS ")

# first gate input on the tie net of g00, moved onto the tie net of g01
own = re.compile(r"^    - spare_g00_tie [^;]*", re.MULTILINE).search(text, nets)
other = re.compile(r"^    - spare_g01_tie ", re.MULTILINE).search(text, nets)
gate = own and re.compile(r"\( spare_g00_(?!TIELO|SDFH)\w+_\d+ \w+ \) ?").search(text, own.start(), own.end())
if not gate or not other:
    sys.exit("spare_gate_off_tie: no spare gate on spare_g00_tie, or no net spare_g01_tie")

connection = gate.group(0).strip() + " "
if other.end() < gate.start():
    text = text[:other.end()] + connection + text[other.end():gate.start()] + text[gate.end():]
else:
    text = text[:gate.start()] + text[gate.end():other.end()] + connection + text[other.end():]
Path(target).write_text(text)
print(f"spare_gate_off_tie: moved {connection.strip()} onto spare_g01_tie")
