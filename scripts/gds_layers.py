#!/usr/bin/env python3
"""Layers that differ between two GDS files of one top cell, with the area only in each."""
import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(properties):
    """Layer name and purpose by (layer, datatype), from KLayout's layer properties."""
    names = {}
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)", entry.findtext("source") or "")
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
        if source and name:
            names[(int(source.group(1)), int(source.group(2)))] = name
    return names


def default_properties():
    if "PLATFORM_DIR" not in os.environ:
        sys.exit("PLATFORM_DIR is not set: give the kit's layer properties with --properties")
    found = glob.glob(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "*.lyp"))
    if len(found) != 1:
        sys.exit(f"expected one layer properties file in {os.environ['PLATFORM_DIR']}/KLayout, found {len(found)}")
    return found[0]


class Changes:
    """Everything that one file may hold and the other not, collected in a cell of its own in each layout:
    the top cell's own shapes and instances that the other file lacks, and every placement of a cell that
    differs between the files."""

    def __init__(self, first, second):
        self.layouts = (first, second)
        self.tops = (first.top_cell(), second.top_cell())
        self.instances = ([], [])
        self.shapes = ([], [])
        self.cells = set()
        self.cell = None
        self.index = None
        self.content = None

    def watch(self, diff):
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for side, suffix in enumerate(("a_only", "b_only")):
            setattr(diff, f"on_instance_in_{suffix}", lambda array, prop, side=side: self.add_instance(side, array))
            setattr(diff, f"on_cell_in_{suffix}", lambda cell, side=side: self.cells.add(cell.name))
            for kind in ("polygon", "box", "path", "text"):
                setattr(diff, f"on_{kind}_in_{suffix}", lambda shape, prop, side=side: self.add_shape(side, shape))

    def begin_cell(self, first, second):
        self.cell = (first or second).name

    def begin_layer(self, info, first, second):
        self.index = (first, second)

    # The events pass objects that live only for the call, so they are copied.
    def add_instance(self, side, array):
        if self.cell == self.tops[side].name:
            self.instances[side].append(array.dup())
        else:
            self.cells.add(self.cell)

    def add_shape(self, side, shape):
        if self.cell == self.tops[side].name:
            self.shapes[side].append((self.index[side], shape.dup()))
        else:
            self.cells.add(self.cell)

    # The cells are made after the comparison, which must not see the layouts change.
    def build(self):
        self.content = []
        for side, (layout, top) in enumerate(zip(self.layouts, self.tops)):
            content = layout.create_cell(f"{top.name}_difference")
            for array in self.instances[side]:
                content.insert(array)
            for index, shape in self.shapes[side]:
                content.shapes(index).insert(shape)
            changed = {layout.cell_by_name(name) for name in self.cells if layout.has_cell(name)}
            if changed:
                affected = changed | {cell.cell_index() for cell in layout.each_cell()
                                      if changed & set(cell.called_cells())}
                for instance in top.each_inst():
                    if instance.cell_index in affected:
                        content.insert(instance.cell_inst)
            self.content.append(content)

    def own(self, side, layer):
        """Polygons and text positions of one side's difference cell on a layer."""
        index = self.layouts[side].find_layer(*layer)
        if index is None:
            return db.Region(), set()
        return db.Region(self.content[side].begin_shapes_rec(index)), texts(self.content[side].begin_shapes_rec(index))

    def near(self, side, layer, region, positions):
        """Polygons and text positions of one side's whole layout that touch a region or a text."""
        index = self.layouts[side].find_layer(*layer)
        search = region.dup()
        for _, (x, y) in positions:
            search.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
        if index is None or search.is_empty():
            return db.Region(), set()
        layout, top = self.layouts[side], self.tops[side]
        return (db.Region(db.RecursiveShapeIterator(layout, top, index, search, False)),
                texts(db.RecursiveShapeIterator(layout, top, index, search, False)))


def texts(iterator):
    iterator.shape_flags = db.Shapes.STexts
    found = set()
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        found.add((text.string, (text.x, text.y)))
        iterator.next()
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--allow", help="layer names that may change, such as M2,V2,M3")
    parser.add_argument("--properties", help="KLayout layer properties (.lyp), by default the kit's")
    args = parser.parse_args()

    names = layer_names(args.properties or default_properties())
    layouts = []
    for path in (args.first, args.second):
        if not os.path.isfile(path):
            sys.exit(f"no GDS file {path}")
        layout = db.Layout()
        layout.read(path)
        layouts.append(layout)
    first, second = layouts
    tops = [layout.top_cell().name for layout in layouts]
    if tops[0] != tops[1]:
        sys.exit(f"top cells differ: {tops[0]} and {tops[1]}")
    if abs(first.dbu - second.dbu) > 1e-12:
        sys.exit(f"database units differ: {first.dbu} and {second.dbu} um")

    # Hierarchical difference
    # Shapes and instances that both files hold in the same place can't add to the XOR, so it is taken only
    # over what the difference found, against the other file's shapes around it. A flat XOR of the whole chip
    # in tiles took over three minutes on four threads.
    changes = Changes(first, second)
    diff = db.LayoutDiff()
    changes.watch(diff)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(first, second, flags)
    changes.build()

    layers = sorted({(info.layer, info.datatype) for layout in layouts
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    area_unit = first.dbu ** 2
    rows = []
    for layer in layers:
        own_first, texts_first = changes.own(0, layer)
        own_second, texts_second = changes.own(1, layer)
        near_second, near_texts_second = changes.near(1, layer, own_first, texts_first)
        near_first, near_texts_first = changes.near(0, layer, own_second, texts_second)
        only_first = (own_first - near_second).area() * area_unit
        only_second = (own_second - near_first).area() * area_unit
        text_changes = len(texts_first - near_texts_second) + len(texts_second - near_texts_first)
        if only_first or only_second or text_changes:
            rows.append((layer, names.get(layer), only_first, only_second, text_changes))

    if rows:
        print(f"{'Layer':<18} {'GDS':>7} {'Only in first (um2)':>20} {'Only in second (um2)':>21} {'Texts':>6}")
    for (number, datatype), name, only_first, only_second, text_changes in rows:
        print(f"{name or 'unnamed':<18} {f'{number}/{datatype}':>7} {only_first:>20.6f} {only_second:>21.6f} "
              f"{text_changes:>6}")

    # Texts go on no mask, so a named layer whose texts alone moved is listed apart. A layer without a name
    # may be a mask, so any difference on it counts, and no --allow entry can pass it.
    def label(layer, name):
        return f"{name} ({layer[0]}/{layer[1]})" if name else f"{layer[0]}/{layer[1]}"

    changed = [(layer, name) for layer, name, only_first, only_second, _ in rows
               if only_first or only_second or not name]
    texts_only = [label(layer, name) for layer, name, *_ in rows if (layer, name) not in changed]
    if texts_only:
        print(f"Texts only, no mask change: {', '.join(texts_only)}")
    outside = []
    if args.allow is not None:
        allowed = {entry.strip() for entry in args.allow.split(",") if entry.strip()}
        outside = [label(layer, name) for layer, name in changed if not name or name.split()[0] not in allowed]
        if outside:
            print(f"Changed outside --allow: {', '.join(outside)}")
        else:
            print(f"Every change is on an allowed layer ({', '.join(sorted(allowed))})")
    print(f"Changed layers: {', '.join(label(layer, name) for layer, name in changed) if changed else 'none'}")
    if outside:
        sys.exit(1)


if __name__ == "__main__":
    main()
