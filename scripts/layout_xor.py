#!/usr/bin/env python3
# ==============================================================================
# layout_xor.py  layout XOR of two revisions below M1
# ==============================================================================

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

METAL_STACK = re.compile(r"^[MV][1-9]$")
SAMPLE_LIMIT = 10


def parse_arguments():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--a0", required=True, help="GDS of revision A0")
    parser.add_argument("--a1", required=True, help="GDS of revision A1")
    parser.add_argument("--out", required=True, help="report file")
    parser.add_argument("--platform", default=os.path.join(flow_home, "platforms", "asap7", "KLayout"))
    parser.add_argument("--extra-layer", action="append", default=[], metavar="L/D=NAME",
                        help="layer written by the flow outside the platform map, compared as below M1")
    parser.add_argument("--tile", type=float, default=25.0, help="tile side, um")
    parser.add_argument("--threads", type=int, default=2)
    return parser.parse_args()


class CompareError(Exception):
    pass


# ------------------------------------------------------------------------------
#  Layer map
# ------------------------------------------------------------------------------

def read_layer_map(folder, extra_layers):
    names = {}
    properties = os.path.join(folder, "asap7.lyp")
    technology = os.path.join(folder, "asap7.lyt")
    for path in (properties, technology):
        if not os.path.isfile(path):
            raise CompareError(f"layer map {path} not found")

    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        if not source:
            continue
        label = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        names[(int(source.group(1)), int(source.group(2)))] = label

    # The technology file's DEF map adds V0.LABEL (29/0) and the name of
    # DIEAREA (235/0), which the property file lacks.
    for mapping in ElementTree.parse(technology).getroot().iter("layer-map"):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", mapping.text or ""):
            key = (int(layer), int(datatype))
            if not names.get(key):
                names[key] = name.replace(".", " ")

    for item in extra_layers:
        match = re.fullmatch(r"(\d+)/(\d+)=(\S+)", item)
        if not match:
            raise CompareError(f"cannot parse --extra-layer {item}")
        names[(int(match.group(1)), int(match.group(2)))] = match.group(3)

    if not names:
        raise CompareError(f"no layers in the map under {folder}")
    return names


def layer_name(key):
    return f"{key[0]}/{key[1]}"


def from_m1_up(name):
    words = name.split()
    return bool(words) and bool(METAL_STACK.match(words[0]))


# ------------------------------------------------------------------------------
#  Layout reading and counts
# ------------------------------------------------------------------------------

def read_layout(path):
    if not os.path.isfile(path):
        raise CompareError(f"{path} not found")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CompareError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def placements(layout, top):
    count = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        if not count[index]:
            continue
        for instance in layout.cell(index).each_inst():
            count[instance.cell_index] += count[index] * instance.size()
    return count


def layer_counts(layout, count):
    shapes = collections.Counter()
    texts = collections.Counter()
    for index, number in count.items():
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            key = (info.layer, info.datatype)
            total = cell.shapes(layer).size()
            if not total:
                continue
            labels = sum(1 for _ in cell.shapes(layer).each(db.Shapes.STexts))
            shapes[key] += number * (total - labels)
            texts[key] += number * labels
    return shapes, texts


def flat_texts(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    labels = collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        labels[(text.string, text.x, text.y)] += 1
        iterator.next()
    return labels


# Cells with no shapes (the SRAM abstracts) leave nothing to XOR, so their
# flat placements are compared instead.
def abstract_placements(layout, top, count):
    empty = [index for index in count if layout.cell(index).is_empty()]
    found = collections.Counter()
    if not empty:
        return found
    iterator = top.begin_instances_rec()
    iterator.targets = empty
    while not iterator.at_end():
        placement = iterator.trans() * iterator.inst_trans()
        found[(iterator.inst_cell().name, str(placement))] += 1
        iterator.next()
    return found


# ------------------------------------------------------------------------------
#  Tiled XOR
# ------------------------------------------------------------------------------

class XorReceiver(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.count = 0
        self.samples = []

    def put(self, ix, iy, tile, region, dbu, clip):
        if clip:
            region = region & db.Region(tile)
        if region.is_empty():
            return
        self.area += region.area()
        self.count += region.count()
        for polygon in region.each():
            if len(self.samples) >= SAMPLE_LIMIT:
                break
            self.samples.append(polygon.bbox())


def tiled_xor(layouts, tops, keys, tile, threads):
    processor = db.TilingProcessor()
    processor.dbu = layouts[0].dbu
    processor.tile_size(tile, tile)
    processor.threads = threads
    processor.frame = (tops[0].dbbox() + tops[1].dbbox())
    receivers = {}
    for number, key in enumerate(keys):
        for name, layout, top in (("a", layouts[0], tops[0]), ("b", layouts[1], tops[1])):
            processor.input(f"{name}{number}", layout, top.cell_index(), layout.layer(*key))
        receivers[key] = XorReceiver()
        processor.output(f"x{number}", receivers[key])
        processor.queue(f"_output(x{number}, a{number} ^ b{number})")
    processor.execute("layout XOR")
    return receivers


# ------------------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------------------

def compare(args, lines):
    names = read_layer_map(args.platform, args.extra_layer)
    started = time.time()
    revisions = [read_layout(path) for path in (args.a0, args.a1)]
    layouts = [layout for layout, _ in revisions]
    tops = [top for _, top in revisions]
    if tops[0].name != tops[1].name:
        raise CompareError(f"top cells differ: {tops[0].name} and {tops[1].name}")
    if layouts[0].dbu != layouts[1].dbu:
        raise CompareError(f"database units differ: {layouts[0].dbu} and {layouts[1].dbu}")

    counts = [placements(layout, top) for layout, top in revisions]
    tallies = [layer_counts(layout, count) for layout, count in zip(layouts, counts)]
    keys = sorted(set(tallies[0][0]) | set(tallies[0][1]) | set(tallies[1][0]) | set(tallies[1][1]))
    unknown = [key for key in keys if key not in names]
    if unknown:
        raise CompareError("layers outside the layer map: " + ", ".join(layer_name(key) for key in unknown))
    below = [key for key in keys if not from_m1_up(names[key])]
    above = [key for key in keys if from_m1_up(names[key])]
    if not any(tallies[0][0][key] or tallies[1][0][key] for key in below):
        raise CompareError("no shapes below M1 in either file")

    receivers = tiled_xor(layouts, tops, keys, args.tile, args.threads)
    labels = {key: [flat_texts(layout, top, key) for layout, top in revisions]
              for key in keys if tallies[0][1][key] or tallies[1][1][key]}
    abstracts = [abstract_placements(layout, top, count) for layout, top, count in zip(layouts, tops, counts)]
    elapsed = time.time() - started

    dbu = layouts[0].dbu
    lines += [f"top cell    {tops[0].name}",
              f"tiles       {args.tile:g} um, {args.threads} threads",
              f"run time    {elapsed:.1f} s",
              ""]
    failures = []

    lines += ["Below M1",
              f"{'layer':<8}{'name':<18}{'shapes_a0':>12}{'shapes_a1':>12}{'texts_a0':>10}{'texts_a1':>10}"
              f"{'xor_um2':>12}{'xor_count':>11}"]
    for key in below:
        shapes = [tally[0][key] for tally in tallies]
        texts = [tally[1][key] for tally in tallies]
        receiver = receivers[key]
        area = receiver.area * dbu * dbu
        lines.append(f"{layer_name(key):<8}{names[key]:<18}{shapes[0]:>12}{shapes[1]:>12}{texts[0]:>10}{texts[1]:>10}"
                     f"{area:>12.4f}{receiver.count:>11}")
        if receiver.count:
            failures.append(f"{layer_name(key)} {names[key]}: XOR {area:.4f} um2 in {receiver.count} polygons")
        if shapes[0] != shapes[1]:
            failures.append(f"{layer_name(key)} {names[key]}: {shapes[0]} shapes in A0, {shapes[1]} in A1")
        if key in labels and labels[key][0] != labels[key][1]:
            failures.append(f"{layer_name(key)} {names[key]}: texts differ")

    lines += ["", "From M1 up"]
    changed = 0
    for key in above:
        receiver = receivers[key]
        texts_differ = key in labels and labels[key][0] != labels[key][1]
        if receiver.count or texts_differ:
            changed += 1
            note = ", texts differ" if texts_differ else ""
            lines.append(f"{layer_name(key):<8}{names[key]:<18}XOR {receiver.area * dbu * dbu:.4f} um2 "
                         f"in {receiver.count} polygons{note}")
    if not changed:
        lines.append(f"no difference on {len(above)} layers")

    lines += ["", "Abstract cells"]
    for name in sorted({cell for cell, _ in abstracts[0]} | {cell for cell, _ in abstracts[1]}):
        placed = [sum(number for (cell, _), number in found.items() if cell == name) for found in abstracts]
        lines.append(f"{name:<26}{placed[0]:>6}{placed[1]:>6}")
    if abstracts[0] != abstracts[1]:
        failures.append("placements of abstract cells differ")

    samples = [(key, box) for key in below for box in receivers[key].samples]
    if samples:
        lines += ["", "First differences below M1"]
        for key, box in samples[:SAMPLE_LIMIT]:
            lines.append(f"{layer_name(key):<8}{names[key]:<18}{box.to_dtype(dbu)}")

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    return failures


def main():
    args = parse_arguments()
    lines = [f"level       {args.level}",
             f"a0          {args.a0}",
             f"a1          {args.a1}",
             f"layer map   {args.platform}"]
    try:
        failures = compare(args, lines)
        status = 1 if failures else 0
        lines.append("layout_xor FAIL" if failures else "layout_xor PASS")
    except CompareError as error:
        lines += [f"FAIL {error}", "layout_xor FAIL"]
        status = 2

    report = "\n".join(lines) + "\n"
    sys.stdout.write(report)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(report)
    sys.exit(status)


if __name__ == "__main__":
    main()
