#!/usr/bin/env python3
"""Current density in every core supply wire and via against the LEF's DC limit."""
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

CUT_BETWEEN = {
    ("Metal1", "Metal2"): "Via1",
    ("Metal2", "Metal3"): "Via2",
    ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4",
    ("Metal5", "TopMetal1"): "TopVia1",
    ("TopMetal1", "TopMetal2"): "TopVia2",
}
SRAM_LAYERS = ("Metal5", "Via4", "TopVia1")
TOLERANCE = 0.5
BUCKET = 50.0


def lef_limits(path):
    limits = {}
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
            layer = words[1]
        elif words[:1] == ["END"] and len(words) == 2 and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            match = re.match(r"[0-9.eE+-]+", words[2])
            limits[layer] = float(match.group(0))
    return limits


class Index:
    """Boxes of one layer, bucketed on a coarse grid for point lookups."""

    def __init__(self):
        self.buckets = defaultdict(list)

    def add(self, box, value):
        x0, y0, x1, y1 = box
        for i in range(int((x0 - TOLERANCE) // BUCKET), int((x1 + TOLERANCE) // BUCKET) + 1):
            for j in range(int((y0 - TOLERANCE) // BUCKET), int((y1 + TOLERANCE) // BUCKET) + 1):
                self.buckets[i, j].append((box, value))

    def containing(self, x, y):
        for box, value in self.buckets[int(x // BUCKET), int(y // BUCKET)]:
            x0, y0, x1, y1 = box
            if x0 - TOLERANCE <= x <= x1 + TOLERANCE and y0 - TOLERANCE <= y <= y1 + TOLERANCE:
                yield box, value


def read_shapes(path, net):
    wires = defaultdict(Index)
    enclosures = defaultdict(Index)
    vias = defaultdict(Index)
    srams = []
    with open(path) as file:
        for row in csv.DictReader(file):
            box = tuple(float(row[key]) for key in ("xmin", "ymin", "xmax", "ymax"))
            if row["kind"] == "sram":
                srams.append((row["net"], box))
            elif row["net"] != net:
                continue
            elif row["kind"] == "wire":
                wires[row["layer"]].add(box, None)
            else:
                vias[row["layer"]].add(box, int(row["cuts"]))
                for metal, cut in CUT_BETWEEN.items():
                    if cut == row["layer"]:
                        for layer in metal:
                            enclosures[layer].add(box, None)
    return wires, enclosures, vias, srams


def wire_width(index, x0, y0, x1, y1):
    """Narrowest shape under either end, measured across the segment.

    A segment can run from a strap into the ring, so its ends need not share a shape.
    """
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    widths = [(box[3] - box[1]) if along_x else (box[2] - box[0])
              for x, y in ((x0, y0), (x1, y1)) for box, _ in index.containing(x, y)]
    return min(widths) if widths else None


def via_cuts(index, x0, y0, x1, y1):
    """Cuts of every via under either end; the two nodes of a via can sit apart."""
    found = {box: cuts for x, y in ((x0, y0), (x1, y1)) for box, cuts in index.containing(x, y)}
    return sum(found.values()) or None


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def check_net(directory, net, limits):
    wires, enclosures, vias, srams = read_shapes(directory / "shapes.csv", net)
    worst = {}
    sram_worst = defaultdict(dict)
    unmatched = defaultdict(lambda: [0, 0.0, (0.0,)])
    with open(directory / f"{net}.current.csv") as file:
        reader = csv.reader(file)
        next(reader)
        for layer0, x0, y0, layer1, x1, y1, current in reader:
            x0, y0, x1, y1 = float(x0), float(y0), float(x1), float(y1)
            milliamps = abs(float(current)) * 1e3
            if layer0 == layer1:
                if abs(x1 - x0) < TOLERANCE and abs(y1 - y0) < TOLERANCE:
                    continue
                layer = layer0
                size = wire_width(wires[layer], x0, y0, x1, y1)
                if size is None:
                    size = wire_width(enclosures[layer], x0, y0, x1, y1)
                unit = "um"
            else:
                layer = CUT_BETWEEN.get((layer0, layer1)) or CUT_BETWEEN.get((layer1, layer0))
                size = via_cuts(vias[layer], x0, y0, x1, y1) if layer else None
                unit = "cut"
            if size is None:
                record = unmatched[layer or f"{layer0}-{layer1}"]
                record[0] += 1
                record[1] = max(record[1], milliamps)
                if milliamps > record[2][0]:
                    record[2] = (milliamps, x0, y0, x1, y1)
                continue
            density = milliamps / size
            share = density / limits[layer]
            entry = (share, density, milliamps, size, unit, x0, y0, x1, y1)
            if layer not in worst or share > worst[layer][0]:
                worst[layer] = entry
            if layer in SRAM_LAYERS:
                for name, box in srams:
                    if inside(box, x0, y0) and inside(box, x1, y1):
                        if layer not in sram_worst[name] or share > sram_worst[name][layer][0]:
                            sram_worst[name][layer] = entry
    return worst, sram_worst, unmatched


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--limit", type=float, default=0.70, help="allowed share of the DC limit")
    parser.add_argument("--report", help="write the table here as well")
    parser.add_argument("directories", nargs="+", type=Path,
                        help="output folders of power_grid_check.tcl, with currents already scaled")
    args = parser.parse_args()

    limits = lef_limits(args.lef)
    if "Metal5" not in limits or "TopVia2" not in limits:
        print(f"power_grid_density: no DC current limits in {args.lef}")
        return 1

    lines = []
    failures = 0
    for directory in args.directories:
        # The grid analysis must have taken exactly the instance powers it was given.
        power_table = directory / "power.tsv"
        log = directory / "check.log"
        if not power_table.is_file() or not log.is_file():
            print(f"power_grid_density: no power.tsv or check.log in {directory}")
            return 1
        table = [line.split("\t") for line in power_table.read_text().splitlines()]
        row = dict(zip(table[0], table[1]))
        given = float(dict(line for line in table[2:] if len(line) == 2).get("given_mw", "nan"))
        analysed = [1e3 * float(value) for value in re.findall(r"^Total power\s*:\s*(\S+) W", log.read_text(), re.M)]
        if len(analysed) != 2 or not all(abs(value - given) <= 0.01 * given for value in analysed):
            print(f"power_grid_density: {directory.name} grid analysis took {analysed} mW, we gave {given:.2f} mW")
            return 1
        for net in ("VDD", "VSS"):
            if not (directory / f"{net}.current.csv").is_file() or not (directory / "shapes.csv").is_file():
                print(f"power_grid_density: no currents for {net} in {directory}")
                return 1
            worst, sram_worst, unmatched = check_net(directory, net, limits)
            if not worst:
                print(f"power_grid_density: no segment of {net} in {directory} matched a grid shape")
                return 1

            # Metal5 straps and via stacks over each SRAM first
            for name in sorted(sram_worst):
                for layer in SRAM_LAYERS:
                    if layer not in sram_worst[name]:
                        continue
                    share, density, milliamps, size, unit, *_ = sram_worst[name][layer]
                    lines.append(f"{directory.name:6} {net:4} sram {name:52} {layer:9} "
                                 f"{milliamps:8.3f} mA over {size:7.2f} {unit:3} {100 * share:5.1f}% of limit")

            for layer in sorted(worst, key=lambda name: list(limits).index(name)):
                share, density, milliamps, size, unit, x0, y0, x1, y1 = worst[layer]
                verdict = "pass" if share <= args.limit else "FAIL"
                failures += verdict == "FAIL"
                lines.append(f"{directory.name:6} {net:4} {verdict} {layer:9} {milliamps:8.3f} mA over {size:7.2f} {unit:3} "
                             f"= {density:7.3f} mA/{unit}, {100 * share:5.1f}% of {limits[layer]:g} "
                             f"(limit {100 * args.limit:.0f}%) at ({x0:.1f}, {y0:.1f})")
            for layer, (count, largest, where) in sorted(unmatched.items()):
                _, x0, y0, *_ = where
                lines.append(f"{directory.name:6} {net:4} info {layer:9} {count} segments outside the grid shapes, "
                             f"largest {largest:.3f} mA at ({x0:.1f}, {y0:.1f}), not judged")

    print("\n".join(lines))
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
