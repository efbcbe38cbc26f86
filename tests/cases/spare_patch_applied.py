#!/usr/bin/env python3
# ============================================================================
# spare_patch_applied.py: a metal patch's connections on a DEF copy
# ============================================================================

import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "flow" / "check"))
from final_targets import strip_routes

source, patch, target = sys.argv[1:4]
text = strip_routes(Path(source).read_text())
found = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.MULTILINE | re.DOTALL)
if not found:
    sys.exit(f"spare_patch_applied: {source} has no NETS section")

# nets in order, with their connections and properties
nets, order = {}, []
for record in found.group(2).split(";")[:-1]:
    header = re.match(r"\s*- (\S+)", record)
    properties = re.search(r"\s\+\s.*", record, re.DOTALL)
    body = record[header.end():properties.start() if properties else len(record)]
    nets[header.group(1)] = [list(pair) for pair in re.findall(r"\( (\S+) (\S+) \)", body)]
    order.append((header.group(1), properties.group(0).split() if properties else []))
net_of = {(component, pin): net for net, pairs in nets.items() for component, pin in pairs}
changed = set()


def connect(component, pin, net, old=None):
    held = net_of.get((component, pin))
    if old is not None and held != old:
        sys.exit(f"spare_patch_applied: {component} {pin} is on {held}, not {old}")
    if net not in nets:
        sys.exit(f"spare_patch_applied: no net {net}")
    if held is not None:
        nets[held].remove([component, pin])
        changed.add(held)
    nets[net].append([component, pin])
    net_of[(component, pin)] = net
    changed.add(net)


# Rows in order
for line in Path(patch).read_text().splitlines():
    words = line.split("#")[0].split()
    if not words:
        continue
    if words[0] == "net":
        nets[words[1]] = []
        order.append((words[1], ["+", "USE", "SIGNAL"]))
        changed.add(words[1])
    elif words[0] == "spare":
        connect(words[1], words[3], words[4])
    elif words[0] == "move":
        connect(words[1], words[2], words[4], old=words[3])

# Untouched nets keep their records, and changed ones are written anew on one line.
records = found.group(2).split(";")[:-1]
lines = []
for index, (net, properties) in enumerate(order):
    if net not in changed:
        lines.append(records[index].strip("\n") + ";")
        continue
    words = [f"( {component} {pin} )" for component, pin in nets[net]] + properties
    lines.append(f"    - {net} {' '.join(words)} ;")
nets_text = f"NETS {len(order)} ;\n" + "\n".join(lines) + "\n"
Path(target).write_text(text[:found.start()] + nets_text + text[found.end(2):])
print(f"spare_patch_applied: {len(changed)} nets written anew from {patch}")
