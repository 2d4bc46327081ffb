#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def read_layer_map(path):
    """(layer, datatype) -> name, from a KLayout layer properties file."""
    names = {}
    root = ElementTree.parse(path).getroot()
    for entry in root.iter("properties"):
        source = entry.findtext("source") or ""
        match = re.match(r"\s*(\d+)/(\d+)", source)
        if not match:
            continue
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        key = (int(match.group(1)), int(match.group(2)))
        if name and key not in names:
            names[key] = name
    return names


def layer_class(name):
    word = name.split()[0] if name else ""
    if re.fullmatch(r"M\d+", word):
        return "metal"
    if re.fullmatch(r"V\d+", word):
        return "via"
    return "device/other"


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_gds(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"masks: {path} has {len(tops)} top cells, expected one")
    return layout, tops[0]


def labels(layout, index):
    """Labels of one layer, cell by cell, as a set of (cell, text, x, y) in dbu. A cell's
    placements are compared as geometry, so its labels are read once, not flat."""
    found = set()
    for cell in layout.each_cell():
        for shape in cell.shapes(index).each(db.Shapes.STexts):
            found.add((cell.name, shape.text_string, shape.text_pos.x, shape.text_pos.y))
    return found


def compare(args):
    started = time.time()
    names = read_layer_map(args.map)
    before, before_top = read_gds(args.before)
    after, after_top = read_gds(args.after)
    if abs(before.dbu - after.dbu) > 1e-12:
        raise SystemExit(f"masks: database units differ ({before.dbu} and {after.dbu})")
    if before_top.name != after_top.name:
        raise SystemExit(f"masks: top cells differ ({before_top.name} and {after_top.name})")

    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})

    # xor of every layer in one tiled pass
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.threads = args.threads
    processor.tile_size(args.tile, args.tile)
    results = []
    script = []
    for number, (layer, datatype) in enumerate(keys):
        index_before = before.layer(layer, datatype)
        index_after = after.layer(layer, datatype)
        processor.input(f"a{number}", before, before_top.cell_index(), index_before)
        processor.input(f"b{number}", after, after_top.cell_index(), index_after)
        region = db.Region()
        processor.output(f"x{number}", region)
        script.append(f"_output(x{number}, a{number} ^ b{number}, true)")
        results.append((layer, datatype, index_before, index_after, region))
    processor.queue(";".join(script))
    processor.execute("mask xor")

    rows = []
    for layer, datatype, index_before, index_after, region in results:
        region.merge()
        moved_labels = len(labels(before, index_before) ^ labels(after, index_after))
        if region.is_empty() and not moved_labels:
            continue
        name = names.get((layer, datatype), "")
        rows.append({"layer": layer, "datatype": datatype, "name": name or "-",
                     "class": layer_class(name), "polygons": region.count(),
                     "area_um2": region.area() * before.dbu * before.dbu, "labels": moved_labels})
    seconds = time.time() - started

    with open(args.out, "w") as handle:
        handle.write(f"# layers of {args.after} that differ from {args.before} (KLayout XOR, flat,"
                     f" {args.tile:g} um tiles); names from {args.map}\n")
        handle.write(f"# before sha256 {checksum(args.before)}\n")
        handle.write(f"# after  sha256 {checksum(args.after)}\n")
        handle.write("layer\tdatatype\tname\tclass\txor_polygons\txor_area_um2\tlabels_changed\n")
        for row in rows:
            handle.write(f"{row['layer']}\t{row['datatype']}\t{row['name']}\t{row['class']}\t{row['polygons']}\t"
                         f"{row['area_um2']:.4f}\t{row['labels']}\n")

    print(f"masks: {len(keys)} layers compared in {seconds:.0f} s, {len(rows)} differ")
    for row in rows:
        print(f"  {row['layer']}/{row['datatype']}\t{row['name']}\t{row['class']}\t{row['polygons']} polygons, "
              f"{row['area_um2']:.4f} um2, {row['labels']} labels")
    base = [row for row in rows if row["class"] == "device/other"]
    changed = " ".join(f"{row['layer']}/{row['datatype']}" for row in rows) or "none"
    if base:
        listed = ", ".join(f"{row['layer']}/{row['datatype']} {row['name']}" for row in base)
        print(f"FAIL  masks: device or other layers differ: {listed}")
        return 1 if args.metal_only else 0
    print(f"PASS  masks: only metal and via layers differ ({changed})")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Lists the GDS layers that differ between two layouts.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--map", required=True, help="KLayout layer properties (.lyp) that name the layers")
    parser.add_argument("--out", required=True, help="report (TSV)")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=40.0, help="tile size in um")
    parser.add_argument("--metal-only", action="store_true", help="exit 1 if a layer other than metal or via differs")
    args = parser.parse_args()
    return compare(args)


if __name__ == "__main__":
    sys.exit(main())
