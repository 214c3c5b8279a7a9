# Power grid current density

import argparse
import csv
import math
import os
import re
import sys
import time
import traceback

# Run under openroad -python, which provides the database module.
try:
    import odb
except ImportError:
    print("CURRENT DENSITY ERROR: no odb module, run this script with openroad -python")
    sys.exit(2)

nets = ("VDD", "VSS")
columns = (
    "Node0 Layer",
    "Node0 X location",
    "Node0 Y location",
    "Node1 Layer",
    "Node1 X location",
    "Node1 Y location",
    "Current",
)
# index bucket and via search reach, in database units
bucket = 5000
via_reach = 10000
shown = 20
started = time.time()


class CannotRun(Exception):
    pass


# Print a progress line with the time since start
def progress(text):
    print(f"[{time.time() - started:6.1f} s] {text}", flush=True)


# Return a point or segment in microns for the report
def place(x, y, dbu):
    return f"({x / dbu:.4f}, {y / dbu:.4f})"


# Read the DC average current density of every layer from the technology LEF
def read_limits(lef_file):
    if not os.path.isfile(lef_file):
        raise CannotRun(f"technology LEF {lef_file} not found")
    limits = {}
    layer = None
    definitions = False
    for line in open(lef_file):
        words = line.split("#")[0].replace(";", " ; ").split()
        if words[:1] == ["PROPERTYDEFINITIONS"]:
            definitions = True
        elif words[:2] == ["END", "PROPERTYDEFINITIONS"]:
            definitions = False
        elif len(words) == 2 and words[0] == "LAYER" and layer is None and not definitions:
            layer = words[1]
        elif len(words) >= 2 and words[0] == "END" and words[1] == layer:
            layer = None
        elif layer and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            try:
                limits[layer] = float(words[2])
            except (IndexError, ValueError):
                raise CannotRun(f"DCCURRENTDENSITY of {layer} is not a single value: {line.strip()}")
    return limits


# Read one current file into segments in database units
def read_currents(path, dbu):
    if not os.path.isfile(path):
        raise CannotRun(f"current file {path} not found")
    segments = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip() for name in next(reader, [])]
        missing = [name for name in columns if name not in header]
        if missing:
            raise CannotRun(f"{path} has no column {', '.join(repr(name) for name in missing)}")
        index = [header.index(name) for name in columns]
        for row in reader:
            if not row:
                continue
            try:
                fields = [row[i].strip() for i in index]
                numbers = [float(fields[i]) for i in (1, 2, 4, 5, 6)]
            except (IndexError, ValueError):
                raise CannotRun(f"{path} line {reader.line_num} cannot be read: {','.join(row)}")
            if not all(math.isfinite(value) for value in numbers) or not fields[0] or not fields[3]:
                raise CannotRun(f"{path} line {reader.line_num} cannot be read: {','.join(row)}")
            x0, y0, x1, y1 = (round(value * dbu) for value in numbers[:4])
            segments.append((fields[0], x0, y0, fields[3], x1, y1, abs(numbers[4]), reader.line_num))
    if not segments:
        raise CannotRun(f"{path} has no segments")
    return segments


# Compare the segment count with the resistor count in the analysis log, so
# that a cut-short file cannot pass. A folder without the log skips this.
def compare_count(ir_dir, net_name, count):
    log = os.path.join(ir_dir, f"{net_name}.log")
    if not os.path.isfile(log):
        progress(f"{net_name}: no analysis log to compare the segment count with")
        return
    found = re.search(r"Number of resistors\s*:\s*(\d+)", open(log, errors="replace").read())
    if not found:
        progress(f"{net_name}: {log} gives no resistor count")
    elif int(found.group(1)) != count:
        raise CannotRun(f"{net_name}.current.csv has {count} segments but {log} counts {found.group(1)} resistors")


# Map a master's point to the block for an instance orientation and origin
def transform(orient, origin, x, y):
    turned = {
        "R0": (x, y),
        "R90": (-y, x),
        "R180": (-x, -y),
        "R270": (y, -x),
        "MY": (-x, y),
        "MYR90": (-y, -x),
        "MX": (x, -y),
        "MXR90": (y, x),
    }[orient]
    return turned[0] + origin[0], turned[1] + origin[1]


# Index the shapes of one net by layer and square bucket
class ShapeIndex:
    def __init__(self):
        self.layers = {}

    def add(self, layer, rect, item):
        grid = self.layers.setdefault(layer, {})
        for bx in range(rect[0] // bucket, rect[2] // bucket + 1):
            for by in range(rect[1] // bucket, rect[3] // bucket + 1):
                grid.setdefault((bx, by), []).append((rect, item))

    def at(self, layer, x, y):
        cell = self.layers.get(layer, {}).get((x // bucket, y // bucket), ())
        return [(rect, item) for rect, item in cell if rect[0] <= x <= rect[2] and rect[1] <= y <= rect[3]]

    def near(self, layer, x, y, reach):
        grid = self.layers.get(layer, {})
        found = {}
        for bx in range((x - reach) // bucket, (x + reach) // bucket + 1):
            for by in range((y - reach) // bucket, (y + reach) // bucket + 1):
                for rect, item in grid.get((bx, by), ()):
                    found[id(item)] = item
        return found.values()


def overlaps(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


# Describe a via definition by its cuts and the enclosure on each metal layer
def via_shape(via, cache):
    name = via.getName()
    if name not in cache:
        cuts = []
        metal = {}
        for box in via.getBoxes():
            layer = box.getTechLayer()
            rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if layer.getType() == "CUT":
                cuts.append((layer.getName(), rect))
            else:
                old = metal.get(layer.getName(), rect)
                metal[layer.getName()] = (
                    min(old[0], rect[0]),
                    min(old[1], rect[1]),
                    max(old[2], rect[2]),
                    max(old[3], rect[3]),
                )
        cut_layers = {layer for layer, rect in cuts}
        if len(cut_layers) != 1 or len(metal) != 2:
            raise CannotRun(f"via {name} does not have one cut layer between two metal layers")
        sizes = {(rect[2] - rect[0], rect[3] - rect[1]) for layer, rect in cuts}
        cache[name] = {
            "name": name,
            "cut_layer": cut_layers.pop(),
            "cuts": len(cuts),
            "cut_sizes": sorted(sizes),
            "metal": metal,
        }
    return cache[name]


# Format one line of the report table
def row(net_name, layer, segments, ratio, current, limit, shape, where):
    return f"{net_name:<4} {layer:<10} {segments:>9} {ratio:>8} {current:>11} {limit:>9}  {shape:<24} {where}"


# Collect the shapes and vias of one supply net
def read_grid(block, net_name, masters):
    net = block.findNet(net_name)
    if net is None:
        raise CannotRun(f"net {net_name} is not in the database")
    shapes = ShapeIndex()
    enclosures = ShapeIndex()
    vias = ShapeIndex()
    via_cache = {}
    counts = {}

    # special wires and their vias
    for wire in net.getSWires():
        for box in wire.getWires():
            if box.isVia():
                via = box.getBlockVia() or box.getTechVia()
                shape = via_shape(via, via_cache)
                x, y = box.getViaXY()
                rects = {
                    layer: (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)
                    for layer, rect in shape["metal"].items()
                }
                item = {"shape": shape, "x": x, "y": y, "rects": rects}
                for layer, rect in rects.items():
                    vias.add(layer, rect, item)
                    enclosures.add(layer, rect, {"kind": "via enclosure", "rect": rect})
                counts["via"] = counts.get("via", 0) + 1
            else:
                kind = {"FOLLOWPIN": "rail", "STRIPE": "strap", "DRCFILL": "fill"}.get(
                    box.getWireShapeType(), box.getWireShapeType().lower()
                )
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                shapes.add(box.getTechLayer().getName(), rect, {"kind": kind, "rect": rect})
                counts[kind] = counts.get(kind, 0) + 1

    # supply pins of the block
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is None:
                    continue
                rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                shapes.add(box.getTechLayer().getName(), rect, {"kind": "pin", "rect": rect})
                counts["pin"] = counts.get("pin", 0) + 1

    # supply pins of cells and macros, which the analysis also models
    for term in net.getITerms():
        inst = term.getInst()
        master = inst.getMaster()
        key = (master.getName(), term.getMTerm().getName())
        if key not in masters:
            boxes = []
            for pin in term.getMTerm().getMPins():
                for box in pin.getGeometry():
                    if box.getTechLayer() is not None:
                        boxes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            masters[key] = boxes
        kind = "macro pin" if master.isBlock() else "cell pin"
        orient = inst.getOrient()
        origin = tuple(inst.getOrigin())
        for layer, x0, y0, x1, y1 in masters[key]:
            a = transform(orient, origin, x0, y0)
            b = transform(orient, origin, x1, y1)
            rect = (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))
            shapes.add(layer, rect, {"kind": kind, "rect": rect, "inst": inst.getName()})
        counts[kind] = counts.get(kind, 0) + 1
    return shapes, enclosures, vias, counts


# Find the metal under a wire segment. The narrow side of a shape is taken
# as its width whatever the direction of the segment. When one shape holds
# both ends, the widest such shape is used. The analysis also joins nodes of
# two touching shapes (the fingers of two cells that meet on a rail), and then
# the narrower of the two ends is used.
def match_wire(grid, layer, x0, y0, x1, y1):
    shapes, enclosures, vias, counts = grid
    for index in (shapes, enclosures):
        best = None
        for rect, item in index.at(layer, x0, y0):
            if rect[0] <= x1 <= rect[2] and rect[1] <= y1 <= rect[3]:
                width = min(rect[2] - rect[0], rect[3] - rect[1])
                if best is None or width > best[0]:
                    best = (width, item)
        if best:
            return best
    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        ends.append([(rect, item) for index in (shapes, enclosures) for rect, item in index.at(layer, x, y)])
    if not any(overlaps(a[0], b[0]) for a in ends[0] for b in ends[1]):
        return None
    widest = [max(((min(r[2] - r[0], r[3] - r[1]), item) for r, item in end), key=lambda pair: pair[0]) for end in ends]
    return min(widest, key=lambda pair: pair[0])


# Find the via of a via segment. The analysis places the two nodes of a via
# on the metal it lands on, sometimes a few microns from the via itself, so a
# via matches when each node lies on metal that touches the via's enclosure
# on that layer. Where a strap crosses a rail stack more than one via can
# match, and the one with the fewest cuts is taken so that the limit is never
# overstated, the nearest one among equals.
def match_via(grid, layer0, x0, y0, layer1, x1, y1):
    shapes, enclosures, vias, counts = grid
    around0 = [rect for index in (shapes, enclosures) for rect, item in index.at(layer0, x0, y0)]
    around1 = [rect for index in (shapes, enclosures) for rect, item in index.at(layer1, x1, y1)]
    if not around0 or not around1:
        return None
    best = None
    for item in vias.near(layer0, x0, y0, via_reach):
        rects = item["rects"]
        if layer0 not in rects or layer1 not in rects:
            continue
        if not any(overlaps(rect, rects[layer0]) for rect in around0):
            continue
        if not any(overlaps(rect, rects[layer1]) for rect in around1):
            continue
        distance = math.hypot(item["x"] - x0, item["y"] - y0) + math.hypot(item["x"] - x1, item["y"] - y1)
        rank = (item["shape"]["cuts"], distance)
        if best is None or rank < best[0]:
            best = (rank, item)
    return best[1] if best else None


# Compare every segment of one net with its limit
def check_net(net_name, segments, grid, limits, tech_layers, dbu):
    layers = {}
    over = []
    for layer0, x0, y0, layer1, x1, y1, current, line in segments:
        for layer in (layer0, layer1):
            if layer not in tech_layers:
                raise CannotRun(f"{net_name} line {line}: layer {layer} is not in the technology")
        where = f"{place(x0, y0, dbu)} {place(x1, y1, dbu)}"
        if layer0 == layer1:
            found = match_wire(grid, layer0, x0, y0, x1, y1)
            if found is None:
                raise CannotRun(f"{net_name} line {line}: {layer0} segment {where} lies on no shape of the net")
            width, item = found
            key = layer0
            if key not in limits:
                raise CannotRun(f"layer {key} has no DCCURRENTDENSITY in the technology LEF")
            limit = width / dbu * limits[key] * 1e-3
            shape = f"{item['kind']} {width / dbu:.3f} um"
        else:
            item = match_via(grid, layer0, x0, y0, layer1, x1, y1)
            if item is None:
                raise CannotRun(f"{net_name} line {line}: {layer0}-{layer1} segment {where} matches no via of the net")
            via = item["shape"]
            key = via["cut_layer"]
            if key not in limits:
                raise CannotRun(f"layer {key} has no DCCURRENTDENSITY in the technology LEF")
            # Read the cut layer value as mA per cut. The SG13G2 Process
            # Specification (Rev. 1.2, section 2.15, Maximum Current Densities)
            # gives JMAXVIA1 to JMAXVIA4 and JMAXTVIA1 in mA/Via, not per area.
            limit = via["cuts"] * limits[key] * 1e-3
            size = "/".join(f"{w / dbu:.2f}x{h / dbu:.2f}" for w, h in via["cut_sizes"])
            shape = f"{via['cuts']} cuts {size} um"
        if limit <= 0:
            raise CannotRun(f"{net_name} line {line}: zero limit on {key} at {where}")
        ratio = current / limit
        entry = layers.setdefault(key, {"segments": 0, "worst": None})
        entry["segments"] += 1
        if entry["worst"] is None or ratio > entry["worst"][0]:
            entry["worst"] = (ratio, current, limit, shape, where)
        if ratio > 1:
            over.append((ratio, key, current, limit, shape, where))
    return layers, over


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(
        prog="openroad -python -exit scripts/current_density.py",
        description="Check the power grid current against the DC current density limits.",
    )
    parser.add_argument(
        "--ir-dir", default=os.environ.get("CHEBBA_IR_DIR"), help="folder with VDD.current.csv and VSS.current.csv"
    )
    parser.add_argument("--odb", default=os.environ.get("CHEBBA_ODB"), help="final database")
    parser.add_argument(
        "--lef",
        default=os.environ.get("CHEBBA_TECH_LEF", f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"),
        help="technology LEF with the DCCURRENTDENSITY values",
    )
    parser.add_argument("--report", default=os.environ.get("CHEBBA_CD_REPORT"), help="report file")
    args = parser.parse_args()
    if not args.ir_dir or not args.odb:
        raise CannotRun("the ir folder and the database must be given (--ir-dir, --odb or CHEBBA_IR_DIR, CHEBBA_ODB)")

    # read the limits, the currents and the database
    progress(f"technology LEF: {args.lef}")
    limits = read_limits(args.lef)
    progress("limits: " + " ".join(f"{layer} {value:g}" for layer, value in limits.items()))
    if not os.path.isfile(args.odb):
        raise CannotRun(f"database {args.odb} not found")
    progress(f"reading {args.odb}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    tech_layers = {layer.getName() for layer in db.getTech().getLayers()}
    currents = {}
    for net_name in nets:
        path = os.path.join(args.ir_dir, f"{net_name}.current.csv")
        currents[net_name] = read_currents(path, dbu)
        progress(f"{path}: {len(currents[net_name])} segments")
        compare_count(args.ir_dir, net_name, len(currents[net_name]))

    # match and compare each net
    results = {}
    masters = {}
    for net_name in nets:
        grid = read_grid(block, net_name, masters)
        progress(f"{net_name} shapes: " + ", ".join(f"{count} {kind}" for kind, count in sorted(grid[3].items())))
        results[net_name] = check_net(net_name, currents[net_name], grid, limits, tech_layers, dbu)
        progress(f"{net_name} checked")

    # write the report
    order = {layer.getName(): layer.getNumber() for layer in db.getTech().getLayers()}
    lines = [
        "Power grid current density",
        "",
        f"database   {os.path.abspath(args.odb)}",
        f"currents   {os.path.abspath(args.ir_dir)}",
        f"limits     {os.path.abspath(args.lef)}",
        "wire limit = shape width x DCCURRENTDENSITY (mA/um)",
        "via limit = cuts x DCCURRENTDENSITY (mA per cut)",
        "ratio = segment current / limit, DC average current of the static analysis",
        "",
        row("net", "layer", "segments", "worst", "current mA", "limit mA", "shape", "location um"),
    ]
    worst = None
    over_count = 0
    for net_name in nets:
        layers, over = results[net_name]
        over_count += len(over)
        for key in sorted(layers, key=lambda name: order.get(name, 0)):
            entry = layers[key]
            ratio, current, limit, shape, where = entry["worst"]
            figures = (f"{ratio:.4f}", f"{current * 1e3:.5f}", f"{limit * 1e3:.4f}")
            lines.append(row(net_name, key, entry["segments"], *figures, shape, where))
            if worst is None or ratio > worst[0]:
                worst = (ratio, net_name, key, where)
    for net_name in nets:
        over = sorted(results[net_name][1], reverse=True)
        if over:
            lines += ["", f"{net_name} segments over the limit: {len(over)} (worst {min(shown, len(over))} shown)"]
            for ratio, key, current, limit, shape, where in over[:shown]:
                figures = (f"{ratio:.4f}", f"{current * 1e3:.5f}", f"{limit * 1e3:.4f}")
                lines.append(row(net_name, key, "", *figures, shape, where))
    lines.append("")
    ratio, net_name, key, where = worst
    if over_count:
        noun = "segment" if over_count == 1 else "segments"
        lines.append(
            f"CURRENT DENSITY FAIL: {over_count} {noun} over the limit, "
            f"worst ratio {ratio:.4f} on {net_name} {key} at {where}"
        )
    else:
        lines.append(f"CURRENT DENSITY PASS: worst ratio {ratio:.4f} on {net_name} {key} at {where}")
    text = "\n".join(lines) + "\n"
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as stream:
            stream.write(text)
        progress(f"report: {args.report}")
    print(text, end="")
    return 1 if over_count else 0


# Stop with status 2 whenever the check cannot finish, so that it never passes unchecked.
try:
    status = main()
except CannotRun as error:
    print(f"CURRENT DENSITY ERROR: {error}", flush=True)
    status = 2
except Exception as error:
    traceback.print_exc()
    print(f"CURRENT DENSITY ERROR: {type(error).__name__}: {error}", flush=True)
    status = 2
sys.exit(status)
