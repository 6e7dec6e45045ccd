# ============================================================================
# check_floorplan.py : placed design against the floorplan and scan targets
# ============================================================================

import fnmatch
import os
import re
import sys

import odb

failures = []


def setting(name):
    if name not in os.environ:
        sys.exit(f"check_floorplan: ERROR: setting {name} is not given")
    return os.environ[name]


def verdict(name, passed, detail):
    print(f"check_floorplan: {'PASS' if passed else 'FAIL'} {name:14s} {detail}")
    if not passed:
        failures.append(name)


# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

database = odb.dbDatabase.create()
if odb.read_db(database, setting("INPUT")) is None:
    sys.exit(f"check_floorplan: ERROR: cannot read {setting('INPUT')}")
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
sram = setting("SRAM")

insts = list(block.getInsts())
macros = [inst for inst in insts if inst.getMaster().isBlock()]
cells = [inst for inst in insts if not inst.getMaster().isBlock()]


def outline(polygon):
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    return points[:-1] if len(points) > 1 and points[0] == points[-1] else points


die = outline(block.getDieAreaPolygon())
core = outline(block.getCoreAreaPolygon())


def polygon_area(points):
    total = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def inside(box, x, y):
    return box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax()


# The notch is the top-right quarter of the die's bounding box
die_box = block.getDieArea()
notch_x = (die_box.xMin() + die_box.xMax()) // 2
notch_y = (die_box.yMin() + die_box.yMax()) // 2

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

expected = [(die_box.xMin(), die_box.yMin()), (die_box.xMax(), die_box.yMin()), (die_box.xMax(), notch_y),
            (notch_x, notch_y), (notch_x, die_box.yMax()), (die_box.xMin(), die_box.yMax())]
aspect = die_box.dx() / die_box.dy()
verdict("outline", sorted(die) == sorted(expected) and abs(aspect - float(setting("ASPECT_RATIO"))) < 0.02,
        f"{len(die)} vertices, box {die_box.dx() / dbu:.0f} x {die_box.dy() / dbu:.0f} um, aspect {aspect:.3f}")

# ----------------------------------------------------------------------------
# Utilization over the L
# ----------------------------------------------------------------------------

def utilization_of(chip):
    """Cells, taps and macros over the L's core area, in percent."""
    polygon = outline(chip.getCoreAreaPolygon())
    used = sum(area(inst) for inst in chip.getInsts())
    return 100 * used / polygon_area(polygon), polygon_area(polygon)


# The target holds at the floorplan, with the taps in and before scan
# replacement. Snapping the L to two rows and two sites moves its area by
# about 0.5%, a quarter of a point, so the tolerance is half a point. The
# placed figure adds scan flops and repair buffers and is reported only.
floorplan_database = odb.dbDatabase.create()
if odb.read_db(floorplan_database, setting("FLOORPLAN_ODB")) is None:
    sys.exit(f"check_floorplan: ERROR: cannot read {setting('FLOORPLAN_ODB')}")
at_floorplan, core_area = utilization_of(floorplan_database.getChip().getBlock())
placed_utilization, _ = utilization_of(block)
target = float(setting("CORE_UTILIZATION"))
tolerance = float(setting("UTILIZATION_TOLERANCE"))
verdict("utilization", abs(at_floorplan - target) <= tolerance,
        f"{at_floorplan:.2f}% over the L core of {core_area / dbu**2 / 1e6:.3f} mm2 at the floorplan "
        f"(target {target:g} +- {tolerance:g}), {placed_utilization:.2f}% placed")

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

halo = round(float(setting("MACRO_HALO")) * dbu)
hard = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
missing_halo = []
for inst in macros:
    box = inst.getBBox()
    if not any(b.xMin() <= box.xMin() - halo and b.yMin() <= box.yMin() - halo and
               b.xMax() >= box.xMax() + halo and b.yMax() >= box.yMax() + halo for b in hard):
        missing_halo.append(inst.getName())
in_halo = [inst.getName() for inst in cells
           if inst.isPlaced() and any(inside(b, *centre(inst)) for b in hard)]
in_notch = [inst.getName() for inst in cells
            if inst.isPlaced() and centre(inst)[0] > notch_x and centre(inst)[1] > notch_y]
rows_in_notch = [row.getName() for row in block.getRows()
                 if row.getBBox().xMax() > notch_x and row.getBBox().yMax() > notch_y]
# Global placement spreads cells over blockage edges that detailed placement
# then clears, so a placed but unlegalized database may hold a few there.
allowed = float(setting("KEEPOUT_SHARE")) / 100 * len(cells)
verdict("halos", not missing_halo and len(in_halo) <= allowed,
        f"{len(macros) - len(missing_halo)} of {len(macros)} macros have a {halo / dbu:g} um halo, "
        f"{len(in_halo)} cells inside one" + (f" (first {(missing_halo + in_halo)[0]})" if missing_halo or in_halo else ""))
verdict("notch", len(in_notch) <= allowed and not rows_in_notch,
        f"{len(rows_in_notch)} rows and {len(in_notch)} cells in the notch")

soft_area = sum((b.xMax() - b.xMin()) * (b.yMax() - b.yMin()) for b in soft)
logic = [inst for inst in cells if inst.getMaster().getType() != "CORE_WELLTAP"]
crowded = [inst for inst in logic if inst.isPlaced() and any(inside(b, *centre(inst)) for b in soft)]
crowded_share = sum(area(inst) for inst in crowded) / max(soft_area, 1)
verdict("channels", soft and crowded_share < 0.10,
        f"{len(soft)} soft blockages over {soft_area / dbu**2 / 1e6:.3f} mm2 of channels, "
        f"{100 * crowded_share:.1f}% of it taken by {len(crowded)} cells")

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

stream = re.compile(r"s_axis_t(data\[\d+\]|valid|last|ready)")
window = []
misplaced = []
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(term.getBPins())
    if len(pins) != 1:
        misplaced.append(f"{term.getName()} has {len(pins)} pins")
        continue
    box = pins[0].getBBox()
    if stream.fullmatch(term.getName()):
        on_left = box.xMax() == notch_x and box.yMin() >= notch_y
        on_bottom = box.yMax() == notch_y and box.xMin() >= notch_x
        if not (on_left or on_bottom):
            misplaced.append(f"{term.getName()} is not on a notch edge")
    else:
        if box.yMin() != die_box.yMin():
            misplaced.append(f"{term.getName()} is not on the bottom edge")
        window.append((box.xMin() + box.xMax()) // 2)
lane_macros = [inst.getBBox() for inst in macros if inst.getBBox().yMax() < notch_y]
left_end = max([b.xMax() for b in lane_macros if b.xMax() < notch_x] or [die_box.xMin()])
right_start = min([b.xMin() for b in lane_macros if b.xMin() > left_end] or [die_box.xMax()])
outside = [x for x in window if not left_end < x < right_start]
if outside:
    misplaced.append(f"{len(outside)} bottom pins outside the window between lanes 1 and 2")
verdict("pins", not misplaced,
        f"stream on the notch edges, {len(window)} pins in the bottom window "
        f"{left_end / dbu:.0f} to {right_start / dbu:.0f} um" + (f"; {misplaced[0]}" if misplaced else ""))

# ----------------------------------------------------------------------------
# Macro orientation
# ----------------------------------------------------------------------------

# In R0 the read pins are on the top edge and the write pins on the bottom.
# The read edge must face the registers that take the read data, and the
# write edge a channel of 100 um to the die edge or to another write edge.
def read_side_sinks(inst):
    positions = []
    for iterm in inst.getITerms():
        name = iterm.getMTerm().getName()
        if not name.startswith("dout1") or iterm.getNet() is None:
            continue
        for sink in iterm.getNet().getITerms():
            if sink.getInst() != inst and sink.isInputSignal() and sink.getInst().isPlaced():
                positions.append(centre(sink.getInst())[1])
    return positions


wrong = []
for inst in macros:
    orient = inst.getOrient()
    box = inst.getBBox()
    if orient not in ("R0", "MX"):
        wrong.append(f"{inst.getName()} is {orient}")
        continue
    sinks = read_side_sinks(inst)
    middle = (box.yMin() + box.yMax()) / 2
    if sinks:
        mean = sum(sinks) / len(sinks)
        if (mean > middle) != (orient == "R0"):
            wrong.append(f"{inst.getName()} ({orient}) has its read data taken on the far side")
    write_up = orient == "MX"
    edge = box.yMax() if write_up else box.yMin()
    facing = [other.getBBox() for other in macros if other != inst and
              other.getBBox().xMin() < box.xMax() and other.getBBox().xMax() > box.xMin() and
              ((other.getBBox().yMin() >= edge) if write_up else (other.getBBox().yMax() <= edge))]
    if write_up:
        stop = min([b.yMin() for b in facing] + [die_box.yMax() if box.xMax() <= notch_x else notch_y])
    else:
        stop = max([b.yMax() for b in facing] + [die_box.yMin()])
    if abs(stop - edge) < 99 * dbu:
        wrong.append(f"{inst.getName()} has a write channel of {abs(stop - edge) / dbu:.0f} um")
verdict("macros", not wrong,
        f"{len(macros)} macros in R0 or MX, read edge towards the capture registers, write channels of 100 um"
        + (f"; {wrong[0]}" if wrong else ""))

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

lowest, highest = setting("SIGNAL_LAYERS").split("-")
layer_problems = []
minimum = tech.findRoutingLayer(block.getMinRoutingLayer())
maximum = tech.findRoutingLayer(block.getMaxRoutingLayer())
if minimum is None or maximum is None or (minimum.getName(), maximum.getName()) != (lowest, highest):
    layer_problems.append("the database's routing layers are not " + setting("SIGNAL_LAYERS"))
if (lowest, highest) != ("met1", "met4"):
    layer_problems.append(f"the flow routes signals on {setting('SIGNAL_LAYERS')}")
for term in block.getBTerms():
    for pin in term.getBPins():
        for box in pin.getBoxes():
            if box.getTechLayer().getRoutingLevel() > maximum.getRoutingLevel() and term.getSigType() == "SIGNAL":
                layer_problems.append(f"pin {term.getName()} is on {box.getTechLayer().getName()}")
met5_nets = set()
for net in block.getNets():
    for wire in net.getSWires():
        for box in wire.getWires():
            layer = box.getTechLayer()
            if layer is not None and layer.getName() == "met5":
                met5_nets.add((net.getName(), net.getSigType()))
if any(kind not in ("POWER", "GROUND") for _, kind in met5_nets) or not met5_nets:
    layer_problems.append(f"met5 carries {sorted(met5_nets) or 'nothing'}")
verdict("layers", not layer_problems,
        f"signals {setting('SIGNAL_LAYERS')}, met5 carries {', '.join(sorted(name for name, _ in met5_nets))}"
        + (f"; {layer_problems[0]}" if layer_problems else ""))

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

excluded = setting("SCAN_EXCLUDE")
plain = [inst.getName() for inst in cells if re.match(r"sky130_fd_sc_hd__df", inst.getMaster().getName())]
scan = [inst for inst in cells if inst.getMaster().getName().startswith("sky130_fd_sc_hd__sdf")]
unexpected = [name for name in plain if not fnmatch.fnmatchcase(name, excluded)]
open_enable = [inst.getName() for inst in scan if inst.findITerm("SCE").getNet() is None]
verdict("scan", scan and not unexpected and not open_enable,
        f"{len(scan)} scan flops, {len(plain)} plain flops kept by {excluded}"
        + (f"; plain {unexpected[0]}" if unexpected else "") + (f"; SCE open on {open_enable[0]}" if open_enable else ""))

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each chain is walked from its scan_in port through the scan data pins and
# lockup latches to the gate and buffer of its scan_out port


def clock_source(net):
    while not list(net.getBTerms()):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        gate = drivers[0].getInst()
        clock = gate.findITerm("CLK") or gate.findITerm("A")
        if clock is None or clock.getNet() is None:
            return None
        net = clock.getNet()
    return list(net.getBTerms())[0].getName()


def is_buffer(inst):
    return re.match(r"sky130_fd_sc_hd__(clk)?buf_\d+$", inst.getMaster().getName()) is not None


def is_port_gate(inst, pin):
    """The gate that holds scan_out low outside shift, passed on its data pin."""
    return inst.getName().startswith("scan_out_gate_") and pin == "A"


def next_links(net, end_net):
    """Scan data pins and the chain's end reached from a net through buffers."""
    pins, reached_end, pending, seen = [], False, [net], set()
    while pending:
        current = pending.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        if current == end_net:
            reached_end = True
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst, pin = iterm.getInst(), iterm.getMTerm().getName()
            latch = "dlxtn" in inst.getMaster().getName()
            if (pin == "SCD" and not latch) or (pin == "D" and latch):
                pins.append(inst)
            elif (is_buffer(inst) or is_port_gate(inst, pin)) and inst.findITerm("X").getNet() is not None:
                pending.append(inst.findITerm("X").getNet())
    return pins, reached_end


def walk_chain(index):
    port = block.findBTerm(f"scan_in[{index}]")
    end = block.findBTerm(f"scan_out[{index}]")
    if port is None or end is None or port.getNet() is None or end.getNet() is None:
        return None, f"scan_in[{index}] or scan_out[{index}] is missing or open"
    net = port.getNet()
    flops, domains, lockups, last = 0, [], 0, None
    while True:
        loads, reached_end = next_links(net, end.getNet())
        if len(loads) + reached_end > 1:
            return None, f"chain {index} forks at {net.getName()}"
        if reached_end:
            break
        if not loads:
            return None, f"chain {index} stops at {net.getName()}"
        inst = loads[0]
        if "dlxtn" in inst.getMaster().getName():
            lockups += 1
        else:
            flops += 1
            domains.append(clock_source(inst.findITerm("CLK").getNet()))
            last = inst.getName()
        net = inst.findITerm("Q").getNet()
        if net is None or flops > len(scan):
            return None, f"chain {index} has an open output at {inst.getName()}"
    changes = sum(1 for first, second in zip(domains, domains[1:]) if first != second)
    return (flops, changes, lockups, last), ""


chain_count = int(setting("SCAN_CHAINS"))
stitched = any(inst.findITerm("SCD").getNet() is not None
               and inst.findITerm("SCD").getNet() != inst.findITerm("Q").getNet()
               for inst in scan[:1])
if stitched:
    chains, problems = [], []
    for index in range(chain_count):
        result, problem = walk_chain(index)
        if result is None:
            problems.append(problem)
            continue
        flops, changes, lockups, last = result
        chains.append(flops)
        if changes != lockups:
            problems.append(f"chain {index} changes clock {changes} times with {lockups} lockup latches")
        if re.search(r"_sync\.stage1_reg$", last or ""):
            problems.append(f"chain {index} ends on {last}")
    if chains and sum(chains) != len(scan):
        problems.append(f"{sum(chains)} flops in chains of {len(scan)} scan flops")
    balanced = bool(chains) and max(chains) - min(chains) <= 1
    verdict("chains", not problems and balanced and len(chains) == chain_count,
            f"{len(chains)} chains of {min(chains, default=0)} to {max(chains, default=0)} flops"
            + (f"; {problems[0]}" if problems else ""))
else:
    verdict("chains", False, "the scan data pins are not stitched in this database")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failures:
    print(f"check_floorplan: {len(failures)} checks failed: {' '.join(failures)}")
    sys.exit(1)
print("check_floorplan: every floorplan and scan target holds")
