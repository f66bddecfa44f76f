#!/usr/bin/env python3
"""Compares two GDS files layer by layer and fails when a layer that must stay the same differs"""
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2")
LAYER_PROPERTIES = KIT / "libs.tech/klayout/tech/sg13g2.lyp"

# Layers up to and including Cont, every datatype of each
FRONT_END = ["Substrate", "Activ", "GatPoly", "PolyRes", "NWell", "isoNWell", "nBuLay", "nBuLayCut", "PWell",
             "pSD", "nSD", "NLDB", "PLDB", "NLDD", "PLDD", "NExt", "PExt", "NExtHV", "PExtHV", "EXTBlock",
             "SalBlock", "ThickGateOx", "Cont"]
UPPER_METALS = ["Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
TOP_METALS = ["TopVia2", "TopMetal2"]


def fail(message):
    print(f"gds_layer_compare: error: {message}", file=sys.stderr)
    sys.exit(1)


def layer_names(path):
    """GDS layer/datatype to the kit's name, such as (1, 22) to Activ.filler"""
    if not path.is_file():
        fail(f"no layer properties file {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        names[int(layer), int(datatype)] = name
    if not names:
        fail(f"no layers named in {path}")
    return names


def selected(words, names):
    """Layers picked by name (Activ), name and purpose (Activ.filler) or number (1/22)"""
    picked = set()
    for word in words:
        if "/" in word:
            layer, datatype = word.split("/")
            picked.add((int(layer), int(datatype)))
            continue
        found = {key for key, name in names.items() if name == word or name.split(".")[0] == word}
        if not found:
            fail(f"the kit's layer map has no layer {word}")
        picked |= found
    return picked


class Side:
    """One GDS file with its hierarchy summed up per layer"""

    def __init__(self, path, top_name):
        start = time.time()
        self.path = path
        self.layout = db.Layout()
        self.layout.read(str(path))
        tops = self.layout.top_cells()
        if top_name:
            if not self.layout.has_cell(top_name):
                fail(f"no cell {top_name} in {path}")
            self.top = self.layout.cell(top_name)
        elif len(tops) == 1:
            self.top = tops[0]
        else:
            fail(f"{path} has {len(tops)} top cells, name one with --top")
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[info.layer, info.datatype] = index

        # cells under the top, own shapes by layer, layers below each cell
        under = set(self.top.called_cells()) | {self.top.cell_index()}
        self.cells = {}
        self.own = {}
        self.below = {}
        self.children = {}
        for index in self.layout.each_cell_bottom_up():
            if index not in under:
                continue
            cell = self.layout.cell(index)
            self.cells[cell.name] = cell
            self.own[cell.name] = {key: cell.shapes(layer).size() for key, layer in self.layers.items()
                                   if not cell.shapes(layer).is_empty()}
            self.below[cell.name] = set(self.own[cell.name])
            children = defaultdict(Counter)
            for instance in cell.each_inst():
                child = self.layout.cell(instance.cell_index).name
                trans = instance.dcplx_trans if instance.is_complex() else instance.trans
                children[child][str(trans), str(instance.a), str(instance.b), instance.na, instance.nb] += 1
                self.below[cell.name] |= self.below[child]
            self.children[cell.name] = children

        # placements of each cell in the flat layout
        self.placements = Counter({self.top.name: 1})
        for index in self.layout.each_cell_top_down():
            cell = self.layout.cell(index)
            if cell.name not in self.cells:
                continue
            for instance in cell.each_inst():
                self.placements[self.layout.cell(instance.cell_index).name] += \
                    self.placements[cell.name] * instance.size()
        self.seconds = time.time() - start

    def flat_shapes(self, key):
        return sum(counts.get(key, 0) * self.placements[name] for name, counts in self.own.items())

    def holds(self, key):
        return key in self.below[self.top.name]

    def texts(self, key):
        found = Counter()
        if key not in self.layers:
            return found
        shapes = self.top.begin_shapes_rec(self.layers[key])
        shapes.shape_flags = db.Shapes.STexts
        while not shapes.at_end():
            text = shapes.shape().text.transformed(shapes.trans())
            found[text.string, text.x, text.y] += 1
            shapes.next()
        return found


def same_structure(first, second, key):
    """True when both hierarchies give the layer from the same cells, shapes and placements

    Equal structure means equal flat geometry. A layer whose structure differs
    is compared flat, since the same shapes can be split or placed otherwise.
    """
    if first.top.name != second.top.name:
        return False
    names = {name for name in first.cells if key in first.below[name]} | \
            {name for name in second.cells if key in second.below[name]}
    for name in names:
        if name not in first.cells or name not in second.cells:
            return False
        own = [side.cells[name].shapes(side.layers[key]) if key in side.own[name] else None
               for side in (first, second)]
        if (own[0] is None) != (own[1] is None):
            return False
        if own[0] is not None:
            if not (db.Region(own[0]) ^ db.Region(own[1])).is_empty():
                return False
            if sorted(map(str, db.Texts(own[0]).each())) != sorted(map(str, db.Texts(own[1]).each())):
                return False
        for child in set(first.children[name]) | set(second.children[name]):
            carries = (child in first.below and key in first.below[child]) or \
                      (child in second.below and key in second.below[child])
            if carries and first.children[name].get(child) != second.children[name].get(child):
                return False
    return True


def flat_xor(first, second, key, tile, threads):
    """Merged XOR of the layer over both layouts, in tiles"""
    difference = db.Region()
    processor = db.TilingProcessor()
    processor.dbu = first.layout.dbu
    processor.threads = threads
    processor.tile_size(tile, tile)
    for name, side in (("a", first), ("b", second)):
        if key in side.layers:
            processor.input(name, side.layout, side.top.cell_index(), side.layers[key])
        else:
            processor.input(name, db.Region())
    processor.output("difference", difference)
    processor.queue("_output(difference, (a ^ b) & _tile)")
    processor.execute(f"XOR {key[0]}/{key[1]}")
    return difference.merged()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first", help="GDS of the earlier release")
    parser.add_argument("second", help="GDS to compare with it")
    parser.add_argument("--top", help="top cell (default: the only one)")
    parser.add_argument("--equal", action="append", default=[], metavar="LAYER",
                        help="layer that must be the same as well: kit name (TopMetal2), name.purpose or L/D")
    parser.add_argument("--top-metals", action="store_true", help="TopVia2 and TopMetal2 must be the same")
    parser.add_argument("--upper-metals", action="store_true", help="Metal5 to TopMetal2 must be the same")
    parser.add_argument("--layer-map", type=Path, default=LAYER_PROPERTIES, help="the kit's layer properties")
    parser.add_argument("--tile", type=float, default=200.0, help="XOR tile in um")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    start = time.time()

    names = layer_names(args.layer_map)
    must = list(FRONT_END) + args.equal
    if args.upper_metals:
        must += UPPER_METALS
    elif args.top_metals:
        must += TOP_METALS
    fixed = selected(must, names)

    for path in (args.first, args.second):
        if not Path(path).is_file():
            fail(f"no GDS file {path}")
    sides = []
    for path in (args.first, args.second):
        side = Side(Path(path), args.top)
        sides.append(side)
        print(f"{path}: top {side.top.name}, {len(side.cells)} cells, {len(side.layers)} layers, read in "
              f"{side.seconds:.0f} s")
    first, second = sides
    if first.layout.dbu != second.layout.dbu:
        fail(f"database units differ: {first.layout.dbu} and {second.layout.dbu} um")

    keys = sorted(key for key in set(first.layers) | set(second.layers) if first.holds(key) or second.holds(key))
    rows = []
    flat = 0
    for key in keys:
        if same_structure(first, second, key):
            continue
        flat += 1
        difference = flat_xor(first, second, key, args.tile, args.threads)
        first_texts, second_texts = first.texts(key), second.texts(key)
        texts = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
        if difference.is_empty() and texts == 0:
            continue
        rows.append((key, first.flat_shapes(key), second.flat_shapes(key), difference, texts))

    print(f"\n{'layer':8} {'name':22} {'shapes 1':>10} {'shapes 2':>10} {'XOR um2':>12} {'XOR polygons':>12} "
          f"{'texts':>6}  where")
    dbu = first.layout.dbu
    for key, first_count, second_count, difference, texts in rows:
        place = difference.bbox().to_dtype(dbu) if not difference.is_empty() else ""
        mark = "  must be equal" if key in fixed else ""
        print(f"{key[0]:>3}/{key[1]:<4} {names.get(key, '(not in the map)'):22} {first_count:10d} {second_count:10d} "
              f"{difference.area() * dbu * dbu:12.3f} {difference.count():12d} {texts:6d}  {place}{mark}")
    if not rows:
        print("(no layer differs)")

    broken = [key for key, *_ in rows if key in fixed]
    checked = sorted(key for key in fixed if key in keys)
    print(f"\n{len(keys)} layers, {flat} compared flat, {len(rows)} differ; {len(checked)} of them must be equal "
          f"({', '.join(sorted({names[key].split('.')[0] for key in checked}))}), {time.time() - start:.0f} s")
    if broken:
        print("gds_layer_compare: FAIL, must be equal but differ: " +
              ", ".join(f"{key[0]}/{key[1]} {names.get(key, '')}" for key in broken))
        return 1
    print("gds_layer_compare: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
