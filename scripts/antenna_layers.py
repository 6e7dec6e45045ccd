# ============================================================================
# antenna_layers.py : antenna ratios with the layer order of manufacture
# ============================================================================
#
# Run as `openroad -python scripts/antenna_layers.py` with:
#   INPUT      routed database (.odb), or DEF with LEF_FILES
#   LEF_FILES  the technology LEF first, then the cell and macro LEFs the
#              flow reads (the SRAM's run-time copy among them)
#   REPORT     report file to write
#   JSON       optional: the violations as JSON, for the repair stage
#   MARGIN     optional: percent of the limit a ratio must stay under
#              (default 0, the rule itself)
#
# For each metal layer, each net's metal is split into the islands that
# exist when that layer is etched: the net's shapes on that layer and the
# layers below it, joined by the cuts below it. The layer's side area in an
# island (merged perimeter times the layer's thickness) over the gate area
# that the island reaches is judged against the technology LEF's
# ANTENNADIFFSIDEAREARATIO, with the diffusion area of the drivers and
# diodes that the same island reaches. A driver that only a higher layer
# joins does not count: check_antennas counts it, and passed four nets of
# release 2.3 that break the rule in the GDS.
#
# Pin shapes count as metal of the net, the SRAMs' among them. Gate and
# diffusion areas come from the LEFs (ANTENNAGATEAREA, ANTENNADIFFAREA).
# Cut layers' area ratios are not judged here.
#
# Exit status: 0 when no island breaks the rule, 1 on a violation or on any
# input that cannot be read.

import json
import os
import re
import sys

import numpy
import odb
from openroad import Design, Tech

TOOL = "antenna_layers"


def fail(message):
    print(f"{TOOL}: ERROR {message}", flush=True)
    sys.exit(1)


def setting(name, default=None):
    value = os.environ.get(name, default)
    if value is None or value == "":
        fail(f"{name} is not set")
    return value


# ---------------------------------------------------------------------------
# LEF values
# ---------------------------------------------------------------------------

def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def technology(path):
    """Routing layers in order: name -> (level, thickness, PWL points), and
    each cut layer's lower and upper routing levels."""
    text = read_text(path)
    layers = {}
    cuts = {}
    level = 0
    pending_cut = None
    for match in re.finditer(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        kind = kind.group(1) if kind else ""
        if kind == "CUT":
            pending_cut = name
            continue
        if kind != "ROUTING":
            continue
        thickness = re.search(r"^\s*THICKNESS\s+([0-9.]+)\s*;", body, re.M)
        pwl = re.search(r"^\s*ANTENNADIFFSIDEAREARATIO\s+PWL\s*\((.*?)\)\s*;", body, re.M | re.S)
        if not thickness or not pwl:
            fail(f"routing layer {name} of {path} has no THICKNESS or no ANTENNADIFFSIDEAREARATIO PWL")
        points = [(float(a), float(b)) for a, b in re.findall(r"\(\s*([0-9.eE+-]+)\s+([0-9.eE+-]+)\s*\)", pwl.group(1))]
        if len(points) < 2:
            fail(f"the PWL of {name} has {len(points)} points")
        if pending_cut is not None and level > 0:
            cuts[pending_cut] = (level - 1, level)
        pending_cut = None
        layers[name] = (level, float(thickness.group(1)), points)
        level += 1
    if "met3" not in layers or len(cuts) != len(layers) - 1:
        fail(f"{path}: found {len(layers)} routing layers and {len(cuts)} cuts between them")
    return layers, cuts


def pin_areas(paths):
    """(macro, pin) -> (gate area, diffusion area), from every MACRO's pins."""
    areas = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$", text, re.M | re.S):
            # A diode cell's pin is diffusion alone, although the kit's LEF
            # also gives it a gate area
            diode = re.search(r"^\s*CLASS\s+CORE\s+ANTENNACELL\s*;", macro.group(2), re.M) is not None
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", macro.group(2), re.M | re.S):
                body = pin.group(2)
                gate = sum(float(v) for v in re.findall(r"^\s*ANTENNAGATEAREA\s+([0-9.]+)", body, re.M))
                diff = sum(float(v) for v in re.findall(r"^\s*ANTENNADIFFAREA\s+([0-9.]+)", body, re.M))
                areas[(macro.group(1), pin.group(1))] = (0.0 if diode else gate, diff)
    return areas


def limit_of(points, diff):
    """The PWL's ratio at this diffusion area, held flat past its ends."""
    if diff <= points[0][0]:
        return points[0][1]
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if diff <= x1:
            if x1 == x0:
                return y1
            return y0 + (y1 - y0) * (diff - x0) / (x1 - x0)
    return points[-1][1]


# ---------------------------------------------------------------------------
# Geometry
# ---------------------------------------------------------------------------

def union_perimeter(boxes):
    """Perimeter of the union of rectangles (x0, y0, x1, y1), in DB units."""
    if len(boxes) == 1:
        x0, y0, x1, y1 = boxes[0]
        return 2 * ((x1 - x0) + (y1 - y0))
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    ys = sorted({b[1] for b in boxes} | {b[3] for b in boxes})
    xi = {x: i for i, x in enumerate(xs)}
    yi = {y: i for i, y in enumerate(ys)}
    grid = numpy.zeros((len(xs) + 1, len(ys) + 1), dtype=bool)
    for x0, y0, x1, y1 in boxes:
        grid[xi[x0] + 1:xi[x1] + 1, yi[y0] + 1:yi[y1] + 1] = True
    widths = numpy.diff(numpy.array(xs, dtype=numpy.int64))
    heights = numpy.diff(numpy.array(ys, dtype=numpy.int64))
    # Cell (i, j) of the grid, for i, j >= 1, spans xs[i-1]..xs[i], ys[j-1]..ys[j]
    cells = grid[1:len(xs), 1:len(ys)]
    padded = numpy.zeros((cells.shape[0] + 2, cells.shape[1] + 2), dtype=bool)
    padded[1:-1, 1:-1] = cells
    # Edges between neighbours in x are vertical, of the cell's height
    vertical = padded[1:, 1:-1] != padded[:-1, 1:-1]
    horizontal = padded[1:-1, 1:] != padded[1:-1, :-1]
    total = int((vertical.sum(axis=0) * heights).sum()) + int((horizontal.sum(axis=1) * widths).sum())
    return total


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


class Sets:
    def __init__(self, size):
        self.parent = list(range(size))

    def find(self, item):
        while self.parent[item] != item:
            self.parent[item] = self.parent[self.parent[item]]
            item = self.parent[item]
        return item

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[b] = a


# ---------------------------------------------------------------------------
# Shapes of a net
# ---------------------------------------------------------------------------

class Rules:
    """The technology's layers and the LEFs' pin areas."""

    def __init__(self, lef_files):
        if len(lef_files) < 2:
            fail("LEF_FILES needs the technology LEF and at least one cell LEF")
        self.layers, self.cuts = technology(lef_files[0])
        self.areas = pin_areas(lef_files[1:])
        self.names = {value[0]: name for name, value in self.layers.items()}
        self.missing = set()

    def check_database(self, block):
        names = {layer.getName() for layer in block.getDataBase().getTech().getLayers()}
        if not set(self.layers) <= names or not set(self.cuts) <= names:
            fail("the database's layers differ from the technology LEF's")

    def level(self, name):
        return self.layers[name][0]


def net_shapes(rules, net):
    """Shapes (level, is_cut, upper level, box, pin index or -1) and pins
    (iterm, gate area, diffusion area) of one net."""
    shapes = []
    pins = []
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        key = (mterm.getMaster().getName(), mterm.getName())
        if key not in rules.areas:
            rules.missing.add(key)
            gate, diff = 0.0, 0.0
        else:
            gate, diff = rules.areas[key]
        if mterm.getIoType() in ("OUTPUT", "INOUT"):
            gate = 0.0
        index = len(pins)
        pins.append((iterm, gate, diff))
        transform = iterm.getInst().getTransform()
        for mpin in mterm.getMPins():
            for box in mpin.getGeometry():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in rules.layers:
                    continue
                low = odb.Point(box.xMin(), box.yMin())
                high = odb.Point(box.xMax(), box.yMax())
                transform.apply(low)
                transform.apply(high)
                shapes.append((rules.level(layer.getName()), False, 0,
                               (min(low.x(), high.x()), min(low.y(), high.y()),
                                max(low.x(), high.x()), max(low.y(), high.y())), index))
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                if layer is None or layer.getName() not in rules.layers:
                    continue
                shapes.append((rules.level(layer.getName()), False, 0,
                               (box.xMin(), box.yMin(), box.xMax(), box.yMax()), -1))
    wire = net.getWire()
    if wire is not None:
        walker = odb.dbWirePathItr()
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    if via is None:
                        fail(f"a via of net {net.getName()} has no definition")
                    x, y = piece.point.x(), piece.point.y()
                    boxes = [(box.getTechLayer(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
                             for box in via.getBoxes()]
                else:
                    boxes = [(shape.getTechLayer(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))]
                for layer, rect in boxes:
                    if layer is None:
                        continue
                    name = layer.getName()
                    if name in rules.layers:
                        shapes.append((rules.level(name), False, 0, rect, -1))
                    elif name in rules.cuts:
                        low, high = rules.cuts[name]
                        shapes.append((low, True, high, rect, -1))
    return shapes, pins


def islands(shapes, npins, level):
    """Union of the shapes present when `level` is etched: metal on it and
    below, and the cuts whose upper layer is at or below it."""
    present = [i for i, s in enumerate(shapes)
               if (not s[1] and s[0] <= level) or (s[1] and s[2] <= level)]
    sets = Sets(len(shapes) + npins)
    pin_base = len(shapes)
    for i in present:
        if shapes[i][4] >= 0:
            sets.join(i, pin_base + shapes[i][4])
    by_x = sorted(present, key=lambda i: shapes[i][3][0])
    active = []
    for i in by_x:
        s = shapes[i]
        x0 = s[3][0]
        active = [j for j in active if shapes[j][3][2] >= x0]
        for j in active:
            t = shapes[j]
            if (s[1] and t[1]) or not touches(s[3], t[3]):
                continue
            if s[1]:
                if t[0] in (s[0], s[2]):
                    sets.join(i, j)
            elif t[1]:
                if s[0] in (t[0], t[2]):
                    sets.join(i, j)
            elif s[0] == t[0]:
                sets.join(i, j)
        active.append(i)
    return present, sets, pin_base


def judge_net(rules, net, dbu):
    """Every island of the net that reaches a gate: one record for each."""
    shapes, pins = net_shapes(rules, net)
    if not any(p[1] > 0 for p in pins):
        return None
    records = []
    for level in sorted(set(s[0] for s in shapes if not s[1])):
        present, sets, pin_base = islands(shapes, len(pins), level)
        groups = {}
        for i in present:
            if not shapes[i][1] and shapes[i][0] == level:
                groups.setdefault(sets.find(i), []).append(shapes[i][3])
        for root, boxes in groups.items():
            members = [p for k, p in enumerate(pins) if sets.find(pin_base + k) == root]
            gate = sum(p[1] for p in members)
            if gate <= 0:
                continue
            diff = sum(p[2] for p in members)
            name = rules.names[level]
            thickness, points = rules.layers[name][1], rules.layers[name][2]
            side = union_perimeter(boxes) / dbu * thickness
            smallest = min((p for p in members if p[1] > 0), key=lambda p: p[1])
            records.append({
                "pin_ratio": round(side / smallest[1], 1),
                "net": net.getName(), "layer": name, "ratio": round(side / gate, 1),
                "limit": round(limit_of(points, diff), 1), "side_area": round(side, 3),
                "gate_area": round(gate, 4), "diff_area": round(diff, 4),
                "gates": [f"{p[0].getInst().getName()}/{p[0].getMTerm().getName()}" for p in members if p[1] > 0],
            })
    return records


def judge(rules, block, margin=0.0, nets=None):
    """Islands over the limit less `margin` percent, islands over 70% of
    it, and the number of nets judged."""
    rules.check_database(block)
    dbu = block.getDbUnitsPerMicron()
    violations = []
    near = []
    checked = 0
    for net in (nets if nets is not None else block.getNets()):
        if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
            continue
        records = judge_net(rules, net, dbu)
        if records is None:
            continue
        checked += 1
        for record in records:
            if record["ratio"] > record["limit"] * (1 - margin / 100.0):
                violations.append(record)
            elif record["ratio"] > 0.7 * record["limit"]:
                near.append(record)
    if rules.missing:
        listed = ", ".join(f"{m}/{p}" for m, p in sorted(rules.missing)[:10])
        fail(f"{len(rules.missing)} pins have no PIN in the LEF files: {listed}")
    violations.sort(key=lambda r: -r["ratio"] / r["limit"])
    near.sort(key=lambda r: -r["ratio"] / r["limit"])
    return violations, near, checked


def describe(record):
    return (f"{record['net']} {record['layer']}: ratio {record['ratio']} against {record['limit']}"
            f" (side area {record['side_area']} um2, gate {record['gate_area']} um2,"
            f" diffusion {record['diff_area']} um2) gates {' '.join(record['gates'][:6])}")


# ---------------------------------------------------------------------------
# The check
# ---------------------------------------------------------------------------

def main():
    rules = Rules(setting("LEF_FILES").split())
    report_path = setting("REPORT")
    json_path = os.environ.get("JSON", "")
    margin = float(os.environ.get("MARGIN", "0"))
    source = setting("INPUT")
    if not os.path.isfile(source):
        fail(f"{source} is missing")

    tech = Tech()
    design = Design(tech)
    if source.endswith(".odb"):
        design.readDb(source)
    elif source.endswith(".def"):
        for path in setting("LEF_FILES").split():
            tech.readLef(path)
        design.readDef(source)
    else:
        fail(f"INPUT {source} is neither an .odb nor a .def")
    block = design.getBlock()
    if block is None:
        fail(f"{source} holds no block")

    violations, near, checked = judge(rules, block, margin)
    if checked == 0:
        fail("no net with a gate was found")
    lines = [
        f"{TOOL}: {source}",
        f"{TOOL}: {checked} nets with gates judged on {len(rules.layers)} routing layers, margin {margin:g}%",
    ]
    lines += [f"VIOLATION {describe(record)}" for record in violations]
    lines.append(f"{TOOL}: islands under the limit but over 70% of it: {len(near)}")
    lines += [f"near {describe(record)}" for record in near[:20]]
    verdict = "PASS" if not violations else "FAIL"
    lines.append(f"{TOOL}: {verdict}, {len(violations)} islands over the limit")
    os.makedirs(os.path.dirname(os.path.abspath(report_path)), exist_ok=True)
    with open(report_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    if json_path:
        with open(json_path, "w") as out:
            json.dump(violations, out, indent=1)
    for line in lines[:2] + [line for line in lines if line.startswith("VIOLATION")][:40] + lines[-1:]:
        print(line, flush=True)
    sys.exit(0 if not violations else 1)


if __name__ == "__main__":
    main()
