#!/usr/bin/env python3
# ============================================================================
# mask_list.py: changed masks between two GDS files
# ============================================================================

import argparse
import multiprocessing
import re
import sys
import time
import traceback
import xml.etree.ElementTree as ElementTree
from concurrent.futures import ProcessPoolExecutor, as_completed
from concurrent.futures.process import BrokenProcessPool
from pathlib import Path

PURPOSES = ("pin", "label", "net", "blockage")
TEXT_KEY = "text"


# Every way of not running exits with 2, so that a make rule or a wrapper
# can tell it from a list that breaks the rules.
def stop(message):
    print(f"ERROR mask list: {message}", file=sys.stderr)
    sys.exit(2)


try:
    import klayout.db as db
except ImportError:
    stop(f"{sys.executable} has no klayout module")


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------

def read_xml(path, what):
    try:
        return ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        stop(f"cannot read the {what} {path}: {error}")


# The display file names layers as "19 / 0 M1 drawing", which becomes M1,
# and "19 / 251 M1 pin", which becomes M1.PIN as in the LEF/DEF map.
def display_name(text):
    words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", text).split()
    if not words:
        return None
    if words[-1].lower() == "drawing" and len(words) > 1:
        words = words[:-1]
    elif words[-1].lower() in PURPOSES and len(words) > 1:
        return "_".join(words[:-1]).upper() + "." + words[-1].upper()
    return "_".join(words).upper()


# The technology's LEF/DEF map is what the GDS was written with, so its
# names come first. The display file names the layers of the cell GDS.
def layer_names(tech):
    root = read_xml(tech, "technology file")
    names = {}
    for mapping in root.iter("layer-map"):
        for name, layer, datatype in re.findall(r"'\s*([^':;]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping.text or ""):
            names.setdefault((int(layer), int(datatype)), name)

    display = root.findtext("layer-properties_file")
    if not display:
        stop(f"{tech} names no layer properties file")
    for entry in read_xml(Path(tech).parent / display.strip(), "layer properties").iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        name = display_name(entry.findtext("name") or "")
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name)

    if not names:
        stop(f"no layer names in {tech} or its layer properties")
    return names


def mask_of(name):
    return name.split(".")[0]


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def open_layout(path):
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        stop(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells, not one")
    return layout, tops[0]


# placements of each cell below the top, arrays expanded
def placements(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.size()
    return counts


# flat polygon and text counts of every layer with a shape below the top
def drawn_layers(layout, top):
    counts = placements(layout, top)
    layers = {}
    for index in layout.layer_indexes():
        polygons = texts = 0
        for cell, times in counts.items():
            shapes = layout.cell(cell).shapes(index)
            if shapes.is_empty():
                continue
            labels = sum(1 for _ in shapes.each(db.Shapes.STexts))
            polygons += (shapes.size() - labels) * times
            texts += labels * times
        if polygons or texts:
            info = layout.get_info(index)
            layers[(info.layer, info.datatype)] = {"index": index, "polygons": polygons, "texts": texts}
    return layers


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

# The workers are forked once both layouts are read, and share them. Each
# worker keeps one shape store, which holds the copy of the hierarchy that
# every layer of that worker reuses.
LAYOUTS = {}
STORES = []


def shape_store():
    if not STORES:
        store = db.DeepShapeStore()
        store.threads = 1
        STORES.append(store)
    return STORES[0]


def polygon_change(key):
    store = shape_store()
    regions = []
    for side in ("base", "new"):
        layout, top, layers = LAYOUTS[side]
        if key in layers and layers[key]["polygons"]:
            regions.append(db.Region(layout.begin_shapes(top, layers[key]["index"]), store))
        else:
            regions.append(db.Region())
    return (regions[0] ^ regions[1]).area()


def text_marks(side, key, store):
    layout, top, layers = LAYOUTS[side]
    if key not in layers or not layers[key]["texts"]:
        return db.Region()
    return db.Texts(layout.begin_shapes(top, layers[key]["index"]), store).polygons(1, TEXT_KEY)


# Texts are compared as 1 dbu squares that carry their string, and a text
# counts as changed when no text of the same string sits on it. Each way
# is a job of its own because the cell pin labels take longest.
def text_change(key, side, other):
    store = shape_store()
    marks = text_marks(side, key, store)
    return marks.not_(text_marks(other, key, store), db.Region.SamePropertiesConstraint).count()


# jobs of one layer, with a rough cost to order them by
def layer_jobs(key, base, new):
    polygons = max(layer["polygons"] for layer in (base, new) if layer)
    texts = max(layer["texts"] for layer in (base, new) if layer)
    jobs = [(polygons, key, "polygons", polygon_change, (key,))] if polygons else []
    if texts:
        jobs.append((10 * texts, key, "texts", text_change, (key, "base", "new")))
        jobs.append((10 * texts, key, "texts", text_change, (key, "new", "base")))
    return jobs


def compare(base_path, new_path, names, workers):
    base_layout, base_top = open_layout(base_path)
    new_layout, new_top = open_layout(new_path)
    if base_top.name != new_top.name:
        stop(f"the top cells differ: {base_top.name} in {base_path}, {new_top.name} in {new_path}")
    if abs(base_layout.dbu - new_layout.dbu) > 1e-12:
        stop(f"the database units differ: {base_layout.dbu} and {new_layout.dbu} um")

    base_layers = drawn_layers(base_layout, base_top)
    new_layers = drawn_layers(new_layout, new_top)
    keys = sorted(set(base_layers) | set(new_layers))
    unnamed = [f"{layer}/{datatype}" for layer, datatype in keys if (layer, datatype) not in names]
    if unnamed:
        stop(f"no name for GDS layer {', '.join(unnamed)}")
    LAYOUTS["base"] = (base_layout, base_top, base_layers)
    LAYOUTS["new"] = (new_layout, new_top, new_layers)

    # longest jobs first, to keep the workers busy to the end
    jobs = []
    for key in keys:
        jobs += layer_jobs(key, base_layers.get(key), new_layers.get(key))
    jobs.sort(key=lambda job: job[0], reverse=True)
    changes = {(key, kind): 0 for key in keys for kind in ("polygons", "texts")}
    try:
        with ProcessPoolExecutor(max_workers=workers, mp_context=multiprocessing.get_context("fork")) as pool:
            running = {pool.submit(work, *arguments): (key, kind) for cost, key, kind, work, arguments in jobs}
            for job in as_completed(running):
                changes[running[job]] += job.result()
    except (BrokenProcessPool, RuntimeError) as error:
        stop(f"the comparison did not finish: {error}")

    square_um = base_layout.dbu ** 2
    rows = []
    for key in keys:
        base, new = base_layers.get(key), new_layers.get(key)
        area, texts = changes[(key, "polygons")], changes[(key, "texts")]
        if not base:
            result = "new only"
        elif not new:
            result = "base only"
        elif area or texts:
            result = "changed"
        else:
            result = "unchanged"
        rows.append({
            "name": names[key], "gds": f"{key[0]}/{key[1]}",
            "base": base["polygons"] + base["texts"] if base else 0,
            "new": new["polygons"] + new["texts"] if new else 0,
            "area": area * square_um, "texts": texts, "result": result,
        })
    return base_top.name, base_layout.dbu, rows


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

def mask_set(text, known, option):
    masks = [word.strip() for word in (text or "").split(",") if word.strip()]
    unknown = [mask for mask in masks if mask not in known]
    if unknown:
        stop(f"{option} names unknown masks: {', '.join(unknown)}")
    return set(masks)


RESULT_TEXT = {
    "changed": "changed",
    "new only": "is drawn in the new file only",
    "base only": "is missing from the new file",
}


def verdicts(rows, allowed, unchanged):
    failures = []
    for row in rows:
        if row["result"] == "unchanged":
            continue
        mask = mask_of(row["name"])
        what = f"FAIL mask list: {row['name']} ({row['gds']}) {RESULT_TEXT[row['result']]}"
        if mask in unchanged:
            failures.append(f"{what}, and {mask} must be kept")
        elif mask not in allowed:
            failures.append(f"{what}, and {mask} is not an allowed mask")
    return failures


def table(base_path, new_path, top, dbu, rows, failures):
    columns = f"{'Layer':<12} {'GDS':<8} {'Base shapes':>12} {'New shapes':>12} {'XOR area um2':>14} {'XOR texts':>10}  Result"
    lines = [
        f"Base    {base_path}",
        f"New     {new_path}",
        f"Top     {top}, {dbu:g} um per database unit",
        "",
        columns,
        "-" * len(columns),
    ]
    for row in rows:
        lines.append(f"{row['name']:<12} {row['gds']:<8} {row['base']:>12} {row['new']:>12} "
                     f"{row['area']:>14.6f} {row['texts']:>10}  {row['result']}")
    changed = []
    for row in rows:
        if row["result"] != "unchanged" and mask_of(row["name"]) not in changed:
            changed.append(mask_of(row["name"]))
    lines += [
        "",
        f"Changed masks: {' '.join(changed) if changed else 'none'}",
    ]
    lines += failures or ["ok   mask list: every change is on an allowed mask"]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files layer by layer on merged shapes.")
    parser.add_argument("base", help="GDS of the released layout")
    parser.add_argument("new", help="GDS of the changed layout")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) of the kit")
    parser.add_argument("--allow", default="", help="masks that may change, comma separated")
    parser.add_argument("--unchanged", default="", help="masks that must stay unchanged, comma separated")
    parser.add_argument("--threads", type=int, default=4, help="worker processes")
    parser.add_argument("--out", help="file for the table")
    args = parser.parse_args()

    if args.out:
        Path(args.out).unlink(missing_ok=True)
    names = layer_names(args.tech)
    known = {mask_of(name) for name in names.values()}
    allowed = mask_set(args.allow, known, "--allow")
    unchanged = mask_set(args.unchanged, known, "--unchanged")
    if allowed & unchanged:
        stop(f"masks both allowed and kept: {', '.join(sorted(allowed & unchanged))}")

    start = time.monotonic()
    top, dbu, rows = compare(args.base, args.new, names, args.threads)
    failures = verdicts(rows, allowed, unchanged)
    report = table(args.base, args.new, top, dbu, rows, failures)

    print(report, end="")
    print(f"mask list: {len(rows)} layers compared in {time.monotonic() - start:.0f} s")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(report)
    return 1 if failures else 0


# An unexpected error exits with 2 as well, not with the 1 of a broken rule.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        stop("stopped on an unexpected error")
