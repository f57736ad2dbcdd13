#!/usr/bin/env python3
"""Shapes of two GDS files compared layer by layer"""

import argparse
import re
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

LAYER_ENTRY = re.compile(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'")
COLUMNS = ["scope", "layer", "gds", "old_shapes", "new_shapes", "added", "removed",
           "area_added_um2", "area_removed_um2", "labels_added", "labels_removed", "allowed"]


def say(text):
    print(f"gds_layers: {text}", flush=True)


def layer_names(tech):
    """Return {(layer, datatype): name} from the layer map of a KLayout technology."""
    text = Path(tech).read_text()
    names = {}
    for layer_map in re.findall(r"<layer-map>(.*?)</layer-map>", text, re.S):
        for name, layer, datatype in LAYER_ENTRY.findall(layer_map):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise ValueError(f"{tech} holds no layer map")
    return names


def read_gds(path):
    if not Path(path).is_file():
        raise ValueError(f"{path} does not exist")
    layout = db.Layout()
    layout.read(str(path))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells, {' '.join(cell.name for cell in tops)}")
    return layout


def polygon_counts(region):
    return Counter(str(polygon) for polygon in region.each())


def text_counts(texts):
    return Counter(str(text) for text in texts.each())


def region_of(strings):
    region = db.Region()
    for text, count in strings.items():
        for _ in range(count):
            region.insert(db.Polygon.from_s(text))
    return region


# Flatten one layer of the top, with the blocks left out
def flat_layer(layout, info, blocks):
    index = layout.find_layer(info)
    if index is None:
        return db.Region(), db.Texts()
    shapes = db.RecursiveShapeIterator(layout, layout.top_cell(), index)
    shapes.unselect_cells([layout.cell(name).cell_index() for name in blocks])
    shapes.shape_flags = db.Shapes.SAll & ~db.Shapes.STexts
    labels = db.RecursiveShapeIterator(layout, layout.top_cell(), index)
    labels.unselect_cells([layout.cell(name).cell_index() for name in blocks])
    labels.shape_flags = db.Shapes.STexts
    return db.Region(shapes), db.Texts(labels)


def instance_counts(cell, names=None):
    counts = Counter()
    for instance in cell.each_inst():
        name = instance.cell.name
        if names is None or name in names:
            array = (instance.a, instance.b, instance.na, instance.nb) if instance.is_regular_array() else ()
            counts[(name, str(instance.cplx_trans), str(array))] += 1
    return counts


def block_faults(old, new, block, infos):
    """Compare a block cell by cell, its own shapes and placements, and return what differs."""
    faults = []
    old_cell, new_cell = old.cell(block), new.cell(block)
    names = {old.cell(index).name for index in old_cell.called_cells()} | {block}
    new_names = {new.cell(index).name for index in new_cell.called_cells()} | {block}
    for name in sorted(names ^ new_names):
        faults.append(f"block {block}: cell {name} is in {'the old' if name in names else 'the new'} file alone")
    for name in sorted(names & new_names):
        first, second = old.cell(name), new.cell(name)
        if instance_counts(first) != instance_counts(second):
            faults.append(f"block {block}: cell {name} places other cells")
        for info in infos:
            shapes = []
            for layout, cell in ((old, first), (new, second)):
                index = layout.find_layer(info)
                shapes.append(db.Region(cell.shapes(index)) if index is not None else db.Region())
            if polygon_counts(shapes[0]) != polygon_counts(shapes[1]):
                faults.append(f"block {block}: cell {name} differs on {info.layer}/{info.datatype}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", type=Path, help="GDS taken as the reference")
    parser.add_argument("new", type=Path, help="GDS compared with it")
    parser.add_argument("--tech", type=Path, required=True, help="KLayout technology of the kit, for the layer names")
    parser.add_argument("--block", action="append", default=[], help="cell compared as it is, not flattened")
    parser.add_argument("--allow", action="append", help="layer that may differ, by the kit's name, once a layer")
    parser.add_argument("--out", type=Path, help="table of the layers that differ")
    args = parser.parse_args()
    started = time.time()

    # Read the layer names and both files
    try:
        names = layer_names(args.tech)
        say(f"{len(names)} layer names from {args.tech}")
        unknown = sorted(set(args.allow or []) - set(names.values()))
        if unknown:
            raise ValueError(f"no layer of the kit is named {' '.join(unknown)}")
        say(f"reading {args.old}")
        old = read_gds(args.old)
        say(f"reading {args.new}")
        new = read_gds(args.new)
    except (OSError, RuntimeError, ValueError) as error:
        say(f"FAIL {error}")
        return 1

    faults = []
    if old.top_cell().name != new.top_cell().name:
        faults.append(f"the top cells differ, {old.top_cell().name} and {new.top_cell().name}")
    if abs(old.dbu - new.dbu) > 1e-12:
        faults.append(f"the database units differ, {old.dbu} and {new.dbu} um")
    for block in args.block:
        if old.cell(block) is None or new.cell(block) is None:
            faults.append(f"block {block} is missing from {args.old if old.cell(block) is None else args.new}")
    if faults:
        for fault in faults:
            say(f"FAIL {fault}")
        return 1
    top = old.top_cell().name
    infos = sorted({(info.layer, info.datatype) for layout in (old, new) for info in layout.layer_infos()})
    infos = [db.LayerInfo(layer, datatype) for layer, datatype in infos]
    say(f"top cell {top}, {len(infos)} layers, blocks {' '.join(args.block) or 'none'}")

    # Hold every block to the same cells, shapes and placements
    for block in args.block:
        faults += block_faults(old, new, block, infos)
        placements = [instance_counts(layout.top_cell(), {block}) for layout in (old, new)]
        if placements[0] != placements[1]:
            faults.append(f"block {block} is placed differently, {sum(placements[0].values())} "
                          f"and {sum(placements[1].values())} times")
        say(f"block {block} compared, {len(faults)} differences so far")

    # Compare the flattened top on each layer
    rows = []
    differing = []
    for info in infos:
        key = (info.layer, info.datatype)
        name = names.get(key, f"{info.layer}/{info.datatype}")
        old_region, old_texts = flat_layer(old, info, args.block)
        new_region, new_texts = flat_layer(new, info, args.block)
        old_polygons, new_polygons = polygon_counts(old_region), polygon_counts(new_region)
        old_labels, new_labels = text_counts(old_texts), text_counts(new_texts)
        if old_polygons == new_polygons and old_labels == new_labels:
            say(f"{name} ({info.layer}/{info.datatype}) equal, {old_region.count()} shapes, {old_texts.count()} labels")
            continue
        added, removed = new_polygons - old_polygons, old_polygons - new_polygons
        added_region, removed_region = region_of(added), region_of(removed)
        old_region.merged_semantics = False
        new_region.merged_semantics = False
        area_added = (added_region - old_region.interacting(added_region)).area() * new.dbu ** 2
        area_removed = (removed_region - new_region.interacting(removed_region)).area() * old.dbu ** 2
        labels_added = sum((new_labels - old_labels).values())
        labels_removed = sum((old_labels - new_labels).values())
        allowed = args.allow is None or name in args.allow
        rows.append([top, name, f"{info.layer}/{info.datatype}", old_region.count(), new_region.count(),
                     sum(added.values()), sum(removed.values()), f"{area_added:.4f}", f"{area_removed:.4f}",
                     labels_added, labels_removed, "yes" if allowed else "NO"])
        differing.append(name)
        say(f"{name} ({info.layer}/{info.datatype}) differs: {sum(added.values())} shapes added, "
            f"{sum(removed.values())} removed, {area_added:.4f} um2 added, {area_removed:.4f} um2 removed, "
            f"{labels_added} labels added, {labels_removed} removed")
        if not allowed:
            faults.append(f"{name} ({info.layer}/{info.datatype}) differs and is not among the allowed layers")

    # Write the table
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        lines = [f"# Written by scripts/gds_layers.py: {args.new} against {args.old}, top {top} flattened "
                 f"with the blocks {' '.join(args.block) or 'none'} compared as they are",
                 f"# Allowed layers: {' '.join(args.allow) if args.allow else 'any'}",
                 "\t".join(COLUMNS)]
        lines += ["\t".join(str(value) for value in row) for row in rows]
        args.out.write_text("\n".join(lines) + "\n")

    seconds = time.time() - started
    for fault in faults:
        say(f"FAIL {fault}")
    listed = " ".join(differing) if differing else "none"
    verdict = "FAIL" if faults else "PASS"
    say(f"{verdict}, layers that differ: {listed}, {len(infos)} compared in {seconds:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
