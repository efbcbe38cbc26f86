#!/usr/bin/env python3
# ============================================================================
# spare_cluster_moved.py: one cluster's spares stacked onto another's
# ============================================================================

import re
import sys
from pathlib import Path

source, target = sys.argv[1:3]
text = Path(source).read_text()
placement = re.compile(r"^    - (\S+) (\S+) [^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.MULTILINE)

# spares by cluster, and the logic cells around them
origins, cells = {}, []
for found in placement.finditer(text):
    name, master, x, y = found.group(1), found.group(2), int(found.group(3)), int(found.group(4))
    cluster = re.match(r"spare_([^_]+)_", name)
    if cluster:
        origins.setdefault(cluster.group(1), []).append((x, y))
    elif re.search(r"_ASAP7_75t_", master) and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
        cells.append((x, y))
if len(origins) < 2 or not cells:
    sys.exit("spare_cluster_moved: fewer than two clusters, or no cells")
centres = {cluster: (sum(x for x, _ in points) // len(points), sum(y for _, y in points) // len(points))
           for cluster, points in origins.items()}

# The cluster whose cells lie farthest from any other cluster is stacked
# onto the nearest other one, which leaves its cells without spares.
farthest = {}
for x, y in cells:
    ranked = sorted((abs(x - cx) + abs(y - cy), cluster) for cluster, (cx, cy) in centres.items())
    own, other = ranked[0][1], ranked[1]
    if other[0] > farthest.get(own, (-1, None))[0]:
        farthest[own] = other
moved = max(farthest, key=lambda cluster: farthest[cluster][0])
onto = farthest[moved][1]
shift = (centres[onto][0] - centres[moved][0], centres[onto][1] - centres[moved][1])


def move(found):
    if not found.group(1).startswith(f"spare_{moved}_"):
        return found.group(0)
    start = found.start(3) - found.start(0)
    return f"{found.group(0)[:start]}{int(found.group(3)) + shift[0]} {int(found.group(4)) + shift[1]} )"


Path(target).write_text(placement.sub(move, text))
print(f"spare_cluster_moved: moved {moved} by {shift[0]} {shift[1]} DEF units onto {onto}")
