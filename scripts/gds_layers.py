#!/usr/bin/env python3
"""Layers that differ between two GDS files of one top cell, with the area only in each."""
import argparse
import glob
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

TILE_UM = 40.0
SEARCH_LIMIT = 2000
TEXT_SEARCH_LIMIT = 10000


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


def read_gds(path):
    if not os.path.isfile(path):
        sys.exit(f"no GDS file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        sys.exit(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path} has {len(tops)} top cells, expected one")
    return layout


class Changes:
    """Everything that one file may hold and the other not, collected in a cell of its own in each layout:
    the top cell's own shapes and instances that the other file lacks, and every placement of a cell that
    differs between the files."""

    def __init__(self, first, second):
        self.layouts = (first, second)
        self.tops = (first.top_cell(), second.top_cell())
        self.top_name = self.tops[0].name
        self.instances = ([], [])
        self.shapes = ({}, {})
        self.layer_shapes = None
        self.cells = set()
        self.cell = None
        self.in_top = False
        self.content = None

    def watch(self, diff):
        diff.on_begin_cell = self.begin_cell
        diff.on_begin_layer = self.begin_layer
        for side, suffix in enumerate(("a_only", "b_only")):
            setattr(diff, f"on_instance_in_{suffix}", lambda array, prop, side=side: self.add_instance(side, array))
            setattr(diff, f"on_cell_in_{suffix}", lambda cell: self.cells.add(cell.name))
            for kind in ("polygon", "box", "path", "text"):
                setattr(diff, f"on_{kind}_in_{suffix}", lambda shape, prop, side=side: self.add_shape(side, shape))

    # A stale layout sends millions of events, so each does as little as it can.
    def begin_cell(self, first, second):
        self.cell = (first or second).name
        self.in_top = self.cell == self.top_name

    def begin_layer(self, info, first, second):
        if self.in_top:
            self.layer_shapes = (self.shapes[0].setdefault(first, []), self.shapes[1].setdefault(second, []))

    # The events pass objects that live only for the call, so they are copied.
    def add_instance(self, side, array):
        if self.in_top:
            self.instances[side].append(array.dup())
        else:
            self.cells.add(self.cell)

    def add_shape(self, side, shape):
        if self.in_top:
            self.layer_shapes[side].append(shape.dup())
        else:
            self.cells.add(self.cell)

    # The cells are made after the comparison, which must not see the layouts change.
    def build(self):
        self.content = []
        for side, (layout, top) in enumerate(zip(self.layouts, self.tops)):
            content = layout.create_cell(f"{top.name}_difference")
            for array in self.instances[side]:
                content.insert(array)

            # Where most of a layer's top-level shapes differ, all of them are copied in one call. The extra
            # shapes are also in the other file, so they add nothing to the result.
            for index, shapes in self.shapes[side].items():
                if index is None or not shapes:
                    continue
                every = top.shapes(index)
                if 2 * len(shapes) > every.size():
                    content.shapes(index).insert(every)
                else:
                    target = content.shapes(index)
                    for shape in shapes:
                        target.insert(shape)

            # Placements of changed cells
            # Only the parents of these cells are visited, since a Python loop over the top's 1.7 million
            # placements is slow.
            changed = {layout.cell_by_name(name) for name in self.cells if layout.has_cell(name)}
            affected = changed | {cell.cell_index() for cell in layout.each_cell()
                                  if cell.cell_index() != top.cell_index() and changed & set(cell.called_cells())}
            for cell_index in affected:
                for parent in layout.cell(cell_index).each_parent_inst():
                    if parent.parent_cell_index() == top.cell_index():
                        content.insert(parent.child_inst().cell_inst)
            self.content.append(content)
        self.instances = self.shapes = self.layer_shapes = None

    def text_changes(self, layer):
        """Texts of either difference cell on a layer that the other layout lacks at the same point."""
        count = 0
        for side in (0, 1):
            index = self.layouts[side].find_layer(*layer)
            own = text_set(self.content[side].begin_shapes_rec(index)) if index is not None else set()
            count += len(own - self.texts_at(1 - side, layer, {(x, y) for _, x, y in own}))
        return count

    def texts_at(self, side, layer, positions):
        """Texts of one side's whole layout at the given positions, and maybe others."""
        index = self.layouts[side].find_layer(*layer)
        if index is None or not positions:
            return set()
        layout, top = self.layouts[side], self.tops[side]
        # A search region of many small boxes is slower than reading every text of the layer.
        if len(positions) > TEXT_SEARCH_LIMIT:
            return text_set(top.begin_shapes_rec(index))
        search = db.Region()
        for x, y in positions:
            search.insert(db.Box(x - 1, y - 1, x + 1, y + 1))
        return text_set(db.RecursiveShapeIterator(layout, top, index, search, False))


def text_set(iterator):
    iterator.shape_flags = db.Shapes.STexts
    return {(text.string, text.x, text.y) for text in db.Texts(iterator).each()}


def holds_texts(layout, layer):
    index = layout.find_layer(*layer)
    return index is not None and any(next(iter(cell.shapes(index).each(db.Shapes.STexts)), None) is not None
                                     for cell in layout.each_cell())


class Sum(db.TileOutputReceiver):
    def __init__(self):
        self.value = 0

    def put(self, ix, iy, tile, value, dbu, clip):
        self.value += int(value)


def only_areas(changes, layers, threads):
    """Area only in the first and only in the second layout for each layer, in database units squared.

    Each side's difference cell is taken against the other whole layout, tile by tile. A tile where the
    difference cell has no shape is skipped before the other layout's shapes are read there."""
    first, second = changes.layouts
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.threads = threads
    # Without a frame a layout smaller than one tile is not tiled, and the script then sees no _tile.
    processor.frame = changes.tops[0].dbbox() + changes.tops[1].dbbox()
    processor.tile_size(TILE_UM, TILE_UM)
    processor.var("first_top", changes.tops[0])
    processor.var("second_top", changes.tops[1])

    # A few changed shapes in a tile are taken against the other layout's shapes that touch them, found
    # through its hierarchy. From SEARCH_LIMIT on, the search costs more than a Boolean against all the
    # other layout's shapes in the tile.
    def side(own, other, other_top, other_index):
        near = f"Region.new(RecursiveShapeIterator.new({other_top}.layout, {other_top}, {other_index}, {own}, false))"
        return (f"{own}.is_empty ? 0 : ({own} - ({own}.count < {SEARCH_LIMIT} ? {near} : {other}))"
                f".area(_tile.bbox)")

    sums = {}
    script = []
    for number, layer in enumerate(layers):
        indexes = (first.layer(*layer), second.layer(*layer))
        processor.input(f"a{number}", first, changes.tops[0].cell_index(), indexes[0])
        processor.input(f"b{number}", second, changes.tops[1].cell_index(), indexes[1])
        processor.input(f"da{number}", first, changes.content[0].cell_index(), indexes[0])
        processor.input(f"db{number}", second, changes.content[1].cell_index(), indexes[1])
        sums[layer] = (Sum(), Sum())
        processor.output(f"first{number}", sums[layer][0])
        processor.output(f"second{number}", sums[layer][1])
        script.append(f"_output(first{number}, {side(f'da{number}', f'b{number}', 'second_top', indexes[1])})")
        script.append(f"_output(second{number}, {side(f'db{number}', f'a{number}', 'first_top', indexes[0])})")
    # The tiles read both layouts from several threads, so their bounding boxes are brought up to date first.
    for layout in changes.layouts:
        layout.update()
    processor.queue(";\n".join(script))
    processor.execute("GDS layer comparison")
    return {layer: (first_sum.value, second_sum.value) for layer, (first_sum, second_sum) in sums.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--allow", help="layer names that may change, such as M2,V2,M3")
    parser.add_argument("--properties", help="KLayout layer properties (.lyp), by default the kit's")
    parser.add_argument("--threads", type=int, default=4, help="threads for the tiled comparison (default 4)")
    args = parser.parse_args()

    names = layer_names(args.properties or default_properties())
    layouts = [read_gds(path) for path in (args.first, args.second)]
    first, second = layouts
    tops = [layout.top_cell().name for layout in layouts]
    if tops[0] != tops[1]:
        sys.exit(f"top cells differ: {tops[0]} and {tops[1]}")
    if abs(first.dbu - second.dbu) > 1e-12:
        sys.exit(f"database units differ: {first.dbu} and {second.dbu} um")

    # Hierarchical difference
    # Shapes and instances that both files hold in the same place can't add to the XOR, so it is taken only
    # over what the difference found. A flat XOR of the whole chip in tiles took five minutes on four threads.
    changes = Changes(first, second)
    diff = db.LayoutDiff()
    changes.watch(diff)
    flags = (db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames
             | db.LayoutDiff.DontSummarizeMissingLayers)
    diff.compare(first, second, flags)
    changes.build()

    layers = sorted({(info.layer, info.datatype) for layout in layouts
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    areas = only_areas(changes, layers, args.threads)

    # Texts
    # Walking a difference cell of a million placements takes about half a second even on a layer without
    # texts, so such layers are passed over.
    text_layers = {layer for layer in layers if any(holds_texts(layout, layer) for layout in layouts)}
    area_unit = first.dbu ** 2
    rows = []
    for layer in layers:
        text_changes = changes.text_changes(layer) if layer in text_layers else 0
        only_first, only_second = (area * area_unit for area in areas[layer])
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
