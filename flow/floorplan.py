# ============================================================================
# floorplan.py : L outline, macros, pins and blockages of bmx
# ============================================================================

import math
import os
import re
import sys

import odb
from openroad import Design, Tech


def setting(name):
    if name not in os.environ:
        sys.exit(f"floorplan: ERROR: setting {name} is not given")
    return os.environ[name]


def fail(message):
    sys.exit(f"floorplan: ERROR: {message}")


# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

tech = Tech()
for lef in setting("LEF_FILES").split():
    tech.readLef(lef)
design = Design(tech)
design.readVerilog(setting("NETLIST"))
design.link("bmx")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


site = None
for library in tech.getDB().getLibs():
    site = site or library.findSite(setting("SITE"))
if site is None:
    fail(f"site {setting('SITE')} is not in the LEF")
site_width = site.getWidth() / dbu
row_height = site.getHeight() / dbu

# ----------------------------------------------------------------------------
# Size of the L
# ----------------------------------------------------------------------------

macro_master = setting("SRAM")
macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == macro_master]
cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
if len(macros) not in (7, 10):
    fail(f"found {len(macros)} instances of {macro_master}, expected 10 (three lanes) or 7 (two)")


def area(inst):
    return inst.getMaster().getWidth() * inst.getMaster().getHeight() / dbu**2


macro_width = macros[0].getMaster().getWidth() / dbu
macro_height = macros[0].getMaster().getHeight() / dbu
cell_area = sum(area(inst) for inst in cells)
macro_area = sum(area(inst) for inst in macros)

# Taps stand every second tap distance in each row, alternating rows
tap_master = tech.getDB().findMaster(setting("TAP_CELL"))
tap_share = tap_master.getWidth() / dbu / (2 * float(setting("TAP_DISTANCE")))

utilization = float(setting("CORE_UTILIZATION")) / 100
aspect = float(setting("ASPECT_RATIO"))
margin_x = 22 * site_width
margin_y = 4 * row_height

# Core L area needed: cells, taps in the rows beside the macros, and macros
needed = (cell_area + macro_area * (1 - tap_share)) / (utilization - tap_share)


def core_polygon(width, height):
    """Die width and height to the core's L, notched at the top right."""
    mid_x = width / 2
    mid_y = height / 2
    return [
        (margin_x, margin_y),
        (width - margin_x, margin_y),
        (width - margin_x, mid_y - margin_y),
        (mid_x - margin_x, mid_y - margin_y),
        (mid_x - margin_x, height - margin_y),
        (margin_x, height - margin_y),
    ]


def polygon_area(points):
    total = 0.0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


def snap(value, step):
    return round(value / step) * step


# Height by bisection, then snapped so that the notch corner lies on the grid
low, high = 100.0, 20000.0
for _ in range(60):
    middle = (low + high) / 2
    if polygon_area(core_polygon(aspect * middle, middle)) < needed:
        low = middle
    else:
        high = middle
die_height = snap(high, 2 * row_height)
die_width = snap(aspect * die_height, 2 * site_width)

# ----------------------------------------------------------------------------
# Macro plan
# ----------------------------------------------------------------------------

# Distances from the die edges: 60 um at the sides and between lane 2's
# tiles, 80 um between the two left columns, and write channels of 100 um
side_gap = 60.0
column_gap = 80.0
write_channel = 100.0
lane0_channel = 115.0

left_x = [side_gap, side_gap + macro_width + column_gap]
right_x = [die_width - side_gap - macro_width - k * (macro_width + side_gap) for k in (2, 1, 0)]
top_row = die_height - write_channel - macro_height
lane0_row = top_row - lane0_channel - macro_height
shared_row = lane0_row - write_channel - macro_height
row_y = [write_channel, shared_row, lane0_row, top_row]

# Role: (lane, tile) or "binner" to place and orientation. The read edge
# (top in R0) faces the lane's channel, the write edge a 100 um channel.
if len(macros) == 10:
    plan = {
        (1, 0): (left_x[0], row_y[0], "R0"),
        (1, 1): (left_x[1], row_y[0], "R0"),
        (1, 2): (left_x[0], row_y[1], "MX"),
        "binner": (left_x[1], row_y[1], "MX"),
        (0, 2): (left_x[0], row_y[2], "R0"),
        (0, 0): (left_x[0], row_y[3], "MX"),
        (0, 1): (left_x[1], row_y[3], "MX"),
        (2, 0): (right_x[0], row_y[0], "R0"),
        (2, 1): (right_x[1], row_y[0], "R0"),
        (2, 2): (right_x[2], row_y[0], "R0"),
    }
    lane1_channel = row_y[1] - (row_y[0] + macro_height)
    if lane1_channel < 150:
        fail(f"the L of {die_width:.0f} x {die_height:.0f} um leaves a lane 1 channel of {lane1_channel:.0f} um")
else:
    # Two lanes: lane 1 takes the bottom arm's row beside the hub, and the
    # binner the bottom-left corner, so the pin window lies between them.
    plan = {
        "binner": (left_x[0], row_y[0], "R0"),
        (0, 2): (left_x[0], row_y[2], "R0"),
        (0, 0): (left_x[0], row_y[3], "MX"),
        (0, 1): (left_x[1], row_y[3], "MX"),
        (1, 0): (right_x[0], row_y[0], "R0"),
        (1, 1): (right_x[1], row_y[0], "R0"),
        (1, 2): (right_x[2], row_y[0], "R0"),
    }
    if row_y[2] - (row_y[0] + macro_height) < write_channel:
        fail(f"the L of {die_width:.0f} x {die_height:.0f} um leaves no write channel under lane 0")


def role_of(name):
    if "binner" in name:
        return "binner"
    lane = re.search(r"lane[^0-9.]*(\d+)", name)
    part = re.search(r"part[^0-9.]*(\d+)", name)
    if lane is None or part is None:
        fail(f"cannot tell the lane and tile of macro {name}")
    return (int(lane.group(1)), int(part.group(1)))


roles = {}
for inst in macros:
    role = role_of(inst.getName())
    if role in roles:
        fail(f"macros {roles[role].getName()} and {inst.getName()} both look like {role}")
    roles[role] = inst
for role in roles:
    if role not in plan:
        fail(f"the plan has no place for {role}")

# ----------------------------------------------------------------------------
# Die, core, rows and tracks
# ----------------------------------------------------------------------------

die = [(0, 0), (die_width, 0), (die_width, die_height / 2), (die_width / 2, die_height / 2),
       (die_width / 2, die_height), (0, die_height)]
core = core_polygon(die_width, die_height)


def flat(points):
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)


design.evalTclString(f"initialize_floorplan -die_area {{{flat(die)}}} -core_area {{{flat(core)}}} "
                     f"-site {setting('SITE')}")
design.evalTclString("make_tracks")
design.evalTclString(f"set_routing_layers -signal {setting('SIGNAL_LAYERS')} -clock {setting('CLOCK_LAYERS')}")

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

core_x, core_y = margin_x, margin_y
halo = float(setting("MACRO_HALO"))
placed = []
for role, inst in sorted(roles.items(), key=lambda item: str(item[0])):
    x, y, orient = plan[role]
    x = core_x + snap(x - core_x, site_width)
    y = core_y + snap(y - core_y, row_height)
    inst.setOrient(orient)
    inst.setLocation(to_dbu(x), to_dbu(y))
    box = inst.getBBox()
    # odb places the origin, so a mirrored macro is moved back onto its spot
    inst.setLocation(2 * to_dbu(x) - box.xMin(), 2 * to_dbu(y) - box.yMin())
    inst.setPlacementStatus("FIRM")
    inst.setHalo(to_dbu(halo), to_dbu(halo), to_dbu(halo), to_dbu(halo), False)
    box = inst.getBBox()
    placed.append((role, inst, box, orient))
    print(f"floorplan: {str(role):10s} {inst.getName():60s} {orient} at "
          f"({box.xMin() / dbu:.2f}, {box.yMin() / dbu:.2f})")

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------

# Halo: no cell within the halo of a macro
for _, inst, box, _ in placed:
    odb.dbBlockage_create(block, box.xMin() - to_dbu(halo), box.yMin() - to_dbu(halo),
                          box.xMax() + to_dbu(halo), box.yMax() + to_dbu(halo))


def soft(x1, y1, x2, y2):
    if x2 - x1 > 0 and y2 - y1 > 0:
        blockage = odb.dbBlockage_create(block, int(x1), int(y1), int(x2), int(y2))
        blockage.setSoft()


# Write channels: from each write edge to the facing write edge or core edge
core_box = block.getCoreArea()
for _, inst, box, orient in placed:
    if orient == "R0":
        facing = [other.yMax() for _, _, other, _ in placed
                  if other.yMax() <= box.yMin() and other.xMin() < box.xMax() and other.xMax() > box.xMin()]
        soft(box.xMin(), max(facing + [core_box.yMin()]), box.xMax(), box.yMin())
    else:
        facing = [other.yMin() for _, _, other, _ in placed
                  if other.yMin() >= box.yMax() and other.xMin() < box.xMax() and other.xMax() > box.xMin()]
        top = min(facing) if facing else to_dbu(die_height - margin_y)
        soft(box.xMin(), box.yMax(), box.xMax(), top)

# Side gaps: between macros of one row, and between a macro and the core side
narrow = to_dbu(float(setting("CHANNEL_BLOCK_WIDTH")))
for _, inst, box, _ in placed:
    neighbours = [other.xMin() for _, _, other, _ in placed
                  if other.xMin() >= box.xMax() and other.yMin() < box.yMax() and other.yMax() > box.yMin()]
    right = min(neighbours) if neighbours else None
    if right is not None and right - box.xMax() <= narrow:
        soft(box.xMax(), box.yMin(), right, box.yMax())
    if box.xMin() - core_box.xMin() <= narrow:
        soft(core_box.xMin(), box.yMin(), box.xMin(), box.yMax())
    if right is None and to_dbu(die_width - margin_x) - box.xMax() <= narrow:
        soft(box.xMax(), box.yMin(), to_dbu(die_width - margin_x), box.yMax())

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

layers = tech.getDB().getTech()
vertical_layer = layers.findLayer(setting("PIN_LAYER_VERTICAL"))
horizontal_layer = layers.findLayer(setting("PIN_LAYER_HORIZONTAL"))
pin_length = to_dbu(1.5)


def bus_order(name):
    match = re.fullmatch(r"(.*?)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def terms(patterns):
    found = []
    for pattern in patterns:
        matched = sorted((term for term in block.getBTerms() if re.fullmatch(pattern, term.getName())),
                         key=lambda term: bus_order(term.getName()))
        if not matched:
            fail(f"no port matches {pattern}")
        found += matched
    return found


def place_on_track(term, layer, edge, position):
    """A pin on a horizontal edge (y fixed) or a vertical edge (x fixed)."""
    width = layer.getWidth()
    pitch = layer.getPitch()
    offset = layer.getOffset()
    along, inward = position
    track = offset + round((along - offset) / pitch) * pitch
    bpin = odb.dbBPin_create(term)
    if edge in ("bottom", "notch_bottom"):
        x1, x2 = track - width // 2, track - width // 2 + width
        y1, y2 = (inward, inward + pin_length)
    else:
        y1, y2 = track - width // 2, track - width // 2 + width
        x1, x2 = (inward - pin_length, inward)
    odb.dbBox_create(bpin, layer, x1, y1, x2, y2)
    bpin.setPlacementStatus("FIRM")
    return track


def row_of_pins(group, layer, edge, start, step, inward):
    tracks = []
    for index, term in enumerate(group):
        tracks.append(place_on_track(term, layer, edge, (start + index * step, inward)))
    if len(set(tracks)) != len(tracks):
        fail(f"pins on the {edge} edge share a track")
    return tracks


# Stream: on the two notch edges, outward from the inner corner
notch_x = to_dbu(die_width / 2)
notch_y = to_dbu(die_height / 2)
stream = terms([r"s_axis_tdata\[\d+\]", r"s_axis_tvalid", r"s_axis_tlast", r"s_axis_tready"])
half = (len(stream) + 1) // 2
corner_clearance = to_dbu(20.0)
row_of_pins(stream[:half], horizontal_layer, "notch_left", notch_y + corner_clearance,
            3 * horizontal_layer.getPitch(), notch_x)
row_of_pins(stream[half:], vertical_layer, "notch_bottom", notch_x + corner_clearance,
            4 * vertical_layer.getPitch(), notch_y - pin_length)

# Everything else: the bottom-edge window between lanes 1 and 2
others = terms([r"scan_in\[\d+\]", r"scan_out\[\d+\]", r"test_mode", r"scan_en", r"irq",
                r"rst_n", r"clk", r"apb_pclk", r"apb_presetn", r"apb_psel", r"apb_penable", r"apb_pwrite",
                r"apb_pready", r"apb_pslverr", r"apb_paddr\[\d+\]", r"apb_pwdata\[\d+\]", r"apb_prdata\[\d+\]"])
unplaced = [term.getName() for term in block.getBTerms() if not term.getBPins() and term not in others]
if unplaced:
    fail(f"ports with no side: {' '.join(unplaced)}")
bottom = [box for _, _, box, _ in placed if box.yMax() < notch_y]
window_left = max(box.xMax() for box in bottom if box.xMax() < notch_x)
window_right = min(box.xMin() for box in bottom if box.xMin() > window_left)
step = 5 * vertical_layer.getPitch()
span = step * (len(others) - 1)
if span > window_right - window_left - 2 * corner_clearance:
    fail(f"{len(others)} pins do not fit the bottom window of {(window_right - window_left) / dbu:.0f} um")
start = (window_left + window_right - span) // 2
row_of_pins(others, vertical_layer, "bottom", start, step, 0)

# ----------------------------------------------------------------------------
# Report and write
# ----------------------------------------------------------------------------

core_area = polygon_area(core)
tap_area = tap_share * (core_area - macro_area)
print(f"floorplan: die {die_width:.2f} x {die_height:.2f} um, L core {core_area / 1e6:.3f} mm2")
print(f"floorplan: cells {cell_area:.0f} um2 ({len(cells)}), macros {macro_area:.0f} um2 ({len(macros)}), "
      f"taps about {tap_area:.0f} um2")
print(f"floorplan: utilization over the L {100 * (cell_area + macro_area + tap_area) / core_area:.1f}%")
print(f"floorplan: bottom pin window {window_left / dbu:.0f} to {window_right / dbu:.0f} um")
design.writeDb(setting("OUTPUT"))
