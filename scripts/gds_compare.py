# ---------------------------------------------------------------------------
# gds_compare.py: layer-by-layer difference of two GDS layouts
# ---------------------------------------------------------------------------
# Usage: $PYTHON_EXE scripts/gds_compare.py GDS_A GDS_B
#            [--expect-same LAYERS] [--platform DIR] [--threads N] [--tile UM]
#
# Both layouts are read whole and flattened from their one top cell, which
# must have the same name. Each layer (layer/datatype) is compared as
# geometry: the shapes of A and of B are merged flat, and A NOT B and B NOT A
# are formed in tiles on N threads, joined again across the tile edges and
# merged. The polygons of each result are counted and their area summed, so
# a shape split or drawn twice in one layout is no difference, and a moved
# wire counts as one polygon on each side. Text labels are compared apart,
# as flat (string, x, y) multisets per layer.
#
# Layer names come from the platform's KLayout technology (.lyt, its LEF/DEF
# layer map) and layer properties (.lyp), read at run time; a layer that
# neither names keeps its numbers.
#
# Exit status: 0 when the comparison ran, 1 when a layer of --expect-same
# differs, 2 on a bad input (unreadable or not GDSII, other database units,
# another top cell or more than one, no layer with shapes, a name in
# --expect-same that no layer has).

import argparse
import collections
import glob
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

GDS_HEADER = b"\x00\x06\x00\x02"


def fail_input(message):
    print(f"gds_compare: FAIL input: {message}")
    sys.exit(2)


# ---------------------------------------------------------------------------
# Layer names
# ---------------------------------------------------------------------------
def read_layer_names(platform):
    """{(layer, datatype): name} from the platform's .lyt and .lyp, and the files read."""
    names = {}
    files = sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyt")))
    files += sorted(glob.glob(os.path.join(platform, "KLayout", "*.lyp")))
    for path in files:
        if path.endswith(".lyp"):
            root = ElementTree.parse(path).getroot()
            for entry in root.iter("properties"):
                source = entry.findtext("source") or ""
                text = entry.findtext("name") or ""
                found = re.match(r"(\d+)/(\d+)@", source)
                if not found:
                    continue
                # Names read "19 / 0 M1 drawing": numbers, layer, purpose
                words = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", text).split()
                if not words:
                    continue
                purpose = "" if words[-1].lower() == "drawing" or len(words) == 1 else "." + words[-1].upper()
                key = (int(found[1]), int(found[2]))
                names.setdefault(key, words[0] + purpose)
        else:
            text = open(path, encoding="utf-8").read()
            for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
                # The technology's own map names a layer first
                names[(int(layer), int(datatype))] = name.strip()
    return names, files


# ---------------------------------------------------------------------------
# Layouts
# ---------------------------------------------------------------------------
def read_layout(path):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        fail_input(f"{path} is not a readable file")
    with open(path, "rb") as stream:
        if stream.read(4) != GDS_HEADER:
            fail_input(f"{path} does not start with a GDSII header record")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail_input(f"{path} cannot be read: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail_input(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops[:4])})")
    return layout


def layers_with_shapes(layout):
    top = layout.top_cell()
    found = set()
    for index in layout.layer_indexes():
        if not top.begin_shapes_rec(index).at_end():
            info = layout.get_info(index)
            found.add((info.layer, info.datatype))
    return found


# ---------------------------------------------------------------------------
# Geometry: A NOT B and B NOT A in tiles
# ---------------------------------------------------------------------------
def compare_polygons(layout_a, layout_b, layers, threads, tile_um):
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout_a.dbu
    processor.tile_size(tile_um, tile_um)
    results = {}
    script = []
    for number, (layer, datatype) in enumerate(layers):
        for side, layout in (("a", layout_a), ("b", layout_b)):
            processor.input(f"{side}{number}", layout, layout.top_cell().cell_index(), layout.layer(layer, datatype))
        only_a, only_b = db.Region(), db.Region()
        processor.output(f"only_a{number}", only_a)
        processor.output(f"only_b{number}", only_b)
        results[(layer, datatype)] = (only_a, only_b)
        # The inputs reach past the tile; the clip keeps each piece once
        script.append(f"_output(only_a{number}, (a{number} - b{number}) & _tile)")
        script.append(f"_output(only_b{number}, (b{number} - a{number}) & _tile)")
    processor.queue("; ".join(script))
    processor.execute("gds_compare")
    area_scale = layout_a.dbu * layout_a.dbu
    counts = {}
    for key, (only_a, only_b) in results.items():
        # Pieces cut at tile edges touch, so the merge joins them again
        only_a.merge()
        only_b.merge()
        counts[key] = (only_a.count(), only_b.count(), only_a.area() * area_scale, only_b.area() * area_scale)
    return counts


# ---------------------------------------------------------------------------
# Labels
# ---------------------------------------------------------------------------
def texts_of(layout, layer, datatype):
    found = collections.Counter()
    index = layout.find_layer(layer, datatype)
    if index is None:
        return found
    shapes = layout.top_cell().begin_shapes_rec(index)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Layer-by-layer difference of two GDS layouts.")
    parser.add_argument("gds_a")
    parser.add_argument("gds_b")
    parser.add_argument("--expect-same", default="",
                        help="layers, by name or LAYER/DATATYPE, separated by commas or blanks, that must not differ")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge, um")
    options = parser.parse_args()
    started = time.time()

    names, map_files = read_layer_names(options.platform)
    layout_a = read_layout(options.gds_a)
    layout_b = read_layout(options.gds_b)
    top_a, top_b = layout_a.top_cell().name, layout_b.top_cell().name
    if top_a != top_b:
        fail_input(f"top cells differ: {top_a} in A, {top_b} in B")
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        fail_input(f"database units differ: {layout_a.dbu} um in A, {layout_b.dbu} um in B")
    layers = sorted(layers_with_shapes(layout_a) | layers_with_shapes(layout_b))
    if not layers:
        fail_input("neither layout has a shape on any layer")

    def name_of(key):
        return names.get(key, f"{key[0]}/{key[1]}")

    # Layers that must not differ, each found by name or by numbers
    expected = set()
    for item in re.split(r"[,\s]+", options.expect_same.strip()):
        if not item:
            continue
        matches = {key for key in set(names) | set(layers)
                   if item.lower() in (name_of(key).lower(), f"{key[0]}/{key[1]}")}
        if not matches:
            fail_input(f"--expect-same names {item}, which is no layer of the map or of either layout")
        expected |= matches

    print(f"A: {options.gds_a}")
    print(f"B: {options.gds_b}")
    print(f"top cell {top_a}, database unit {layout_a.dbu} um")
    print(f"layer names: {', '.join(map_files) if map_files else 'no map found under ' + options.platform + ', numbers only'}")
    print(f"method: flat merge per layer, A NOT B and B NOT A in {options.tile:g} um tiles on {options.threads} threads, "
          f"counted as merged polygons; labels as (string, x, y)")

    geometry_started = time.time()
    counts = compare_polygons(layout_a, layout_b, layers, options.threads, options.tile)
    geometry_seconds = time.time() - geometry_started

    labels_started = time.time()
    labels = {}
    for key in layers:
        texts_a, texts_b = texts_of(layout_a, *key), texts_of(layout_b, *key)
        labels[key] = (sum((texts_a - texts_b).values()), sum((texts_b - texts_a).values()))
    labels_seconds = time.time() - labels_started

    # Report
    print()
    print(f"{'layer':<14} {'L/D':>7} {'poly A only':>12} {'poly B only':>12} {'um2 A only':>12} {'um2 B only':>12} "
          f"{'text A only':>12} {'text B only':>12}")
    differing = []
    for key in layers:
        polygons_a, polygons_b, area_a, area_b = counts[key]
        texts_a, texts_b = labels[key]
        if polygons_a or polygons_b or texts_a or texts_b:
            differing.append(key)
        print(f"{name_of(key):<14} {key[0]:>3}/{key[1]:<3} {polygons_a:>12,} {polygons_b:>12,} {area_a:>12.3f} "
              f"{area_b:>12.3f} {texts_a:>12,} {texts_b:>12,}")
    print()
    print(f"layers compared: {len(layers)}")
    print(f"layers that differ: {len(differing)}: {' '.join(name_of(key) for key in differing) or 'none'}")
    print(f"run time: {time.time() - started:.1f} s (geometry {geometry_seconds:.1f} s, labels {labels_seconds:.1f} s)")

    if options.expect_same.strip():
        broken = sorted(expected & set(differing))
        listed = " ".join(sorted(name_of(key) for key in expected))
        if broken:
            print(f"FAIL expect_same: {len(broken)} of {len(expected)} layers differ: {' '.join(name_of(key) for key in broken)}")
            sys.exit(1)
        print(f"PASS expect_same: {len(expected)} layers the same: {listed}")
    sys.exit(0)


if __name__ == "__main__":
    main()
