# ============================================================================
# audit_layout.py : final database against cell, hold and utilization targets
# ============================================================================

import collections
import os
import re
import sys

import odb

failures = []


def setting(name):
    if name not in os.environ:
        sys.exit(f"audit_layout: ERROR: setting {name} is not given")
    return os.environ[name]


def number(name):
    try:
        return float(setting(name))
    except ValueError:
        sys.exit(f"audit_layout: ERROR: setting {name} is not a number: {os.environ[name]}")


def verdict(name, passed, detail):
    print(f"audit_layout: {'PASS' if passed else 'FAIL'} {name:12s} {detail}")
    if not passed:
        failures.append(name)


def detail_line(text):
    print(f"audit_layout:      {text}")


# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

database = odb.dbDatabase.create()
if not os.path.isfile(setting("INPUT")) or odb.read_db(database, setting("INPUT")) is None:
    sys.exit(f"audit_layout: ERROR: cannot read {setting('INPUT')}")
chip = database.getChip()
block = chip.getBlock() if chip is not None else None
if block is None:
    sys.exit(f"audit_layout: ERROR: {setting('INPUT')} holds no block")
dbu = block.getDbUnitsPerMicron()
sram = setting("SRAM")


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu**2


KINDS = {"CORE_WELLTAP": "taps", "CORE_SPACER": "fill and decap", "CORE_ANTENNACELL": "diodes"}


def kind(inst):
    master = inst.getMaster()
    return "macros" if master.isBlock() else KINDS.get(master.getType(), "cells")


insts = list(block.getInsts())
groups = collections.defaultdict(list)
for inst in insts:
    groups[kind(inst)].append(inst)
print(f"audit_layout: {setting('INPUT')}: {len(insts)} instances, " +
      ", ".join(f"{name} {len(groups[name])}" for name in ("cells", "taps", "fill and decap", "diodes", "macros")))

# Standard-cell area counts every standard cell except taps, fill and decap
# (LEF classes CORE WELLTAP and CORE SPACER). Hold and clock buffers, lockup
# latches, ties and diodes are in it, and macros are not.
# Counts by cell family, the master name without library and drive
families = collections.Counter()
family_area = collections.Counter()
for inst in insts:
    master = inst.getMaster().getName()
    family = master if inst.getMaster().isBlock() else re.sub(r"_\d+$", "", master.split("__")[-1])
    families[family] += 1
    family_area[family] += area(inst)
for family, count in sorted(families.items(), key=lambda item: (-item[1], item[0])):
    print(f"audit_layout:      family {family:36s} {count:7d} {family_area[family]:12.1f} um2")

standard = groups["cells"] + groups["diodes"]
standard_area = sum(area(inst) for inst in standard)
macro_area = sum(area(inst) for inst in groups["macros"])
tap_area = sum(area(inst) for inst in groups["taps"])

# ----------------------------------------------------------------------------
# Approved cells
# ----------------------------------------------------------------------------

approved = set()
list_problem = None
try:
    with open(setting("APPROVED_LIST")) as list_file:
        for line in list_file:
            fields = line.split("#", 1)[0].split()
            if fields:
                approved.add(fields[0])
except OSError as error:
    list_problem = f"cannot read the approved list: {error}"
if list_problem is None and not approved:
    list_problem = f"{setting('APPROVED_LIST')} names no cell"

masters = [inst.getMaster().getName() for inst in insts]
off_list = collections.Counter(name for name in masters if name not in approved and name != sram)
exempt = masters.count(sram)
if list_problem:
    verdict("cells", False, list_problem)
else:
    verdict("cells", bool(insts) and not off_list,
            f"{len(insts)} instances audited against {len(approved)} approved cells, "
            f"{sum(off_list.values())} off the list in {len(off_list)} masters ({exempt} of {sram} exempt)")
    for master, count in sorted(off_list.items(), key=lambda item: (-item[1], item[0])):
        detail_line(f"{count:7d} {master}")

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

# OpenROAD names every buffer that repair_timing -hold inserts hold<N>. A
# later resize keeps the name, so the area is taken from the current master.
hold = [inst for inst in groups["cells"] if re.fullmatch(r"hold\d+", inst.getName())]
hold_area = sum(area(inst) for inst in hold)
hold_masters = collections.Counter(inst.getMaster().getName() for inst in hold)
limit = number("HOLD_AREA_LIMIT")
if standard_area <= 0:
    verdict("hold", False, "the database has no standard-cell area")
else:
    share = 100 * hold_area / standard_area
    share_without = 100 * hold_area / (standard_area - hold_area)

    # A database without hold buffers meets any limit, so a limit of 0 fails
    # exactly when hold buffers are found
    verdict("hold", hold_area == 0 or share < limit,
            f"{len(hold)} hold buffers of {hold_area:.1f} um2, {share:.3f}% of the standard-cell area "
            f"(limit under {limit:g}%)")
    detail_line(f"standard-cell area {standard_area:.1f} um2 over {len(standard)} instances: every standard "
                f"cell but taps, fill and decap, hold buffers included")
    detail_line(f"{share_without:.3f}% of the standard-cell area without the hold buffers")
    for master, count in sorted(hold_masters.items(), key=lambda item: (-item[1], item[0])):
        detail_line(f"{count:7d} {master}")

# ----------------------------------------------------------------------------
# Utilization over the L
# ----------------------------------------------------------------------------

def outline(polygon):
    points = [(point.getX(), point.getY()) for point in polygon.getPoints()]
    return points[:-1] if len(points) > 1 and points[0] == points[-1] else points


def polygon_area(points):
    total = 0
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        total += x1 * y2 - x2 * y1
    return abs(total) / 2


# The stored core has a vertex at every row end, so only the turns count
def corners(points):
    kept = []
    for index, (x, y) in enumerate(points):
        (x0, y0), (x1, y1) = points[index - 1], points[(index + 1) % len(points)]
        if (x - x0) * (y1 - y) != (y - y0) * (x1 - x):
            kept.append((x, y))
    return kept


# The limit is judged with the taps in, as the floorplan target is
core = outline(block.getCoreAreaPolygon())
core_area = polygon_area(core) / dbu**2
maximum = number("UTILIZATION_LIMIT")
missing = []
if len(corners(core)) != 6 or core_area <= 0:
    missing.append(f"the core is not an L ({len(corners(core))} corners)")
if not groups["macros"]:
    missing.append("no macro")
if not groups["taps"]:
    missing.append("no tap")
if standard_area <= 0:
    missing.append("no standard cell")
if missing:
    verdict("utilization", False, "; ".join(missing))
else:
    without_taps = 100 * (standard_area + macro_area) / core_area
    with_taps = 100 * (standard_area + macro_area + tap_area) / core_area
    verdict("utilization", with_taps <= maximum,
            f"{with_taps:.2f}% with taps, {without_taps:.2f}% without, over the L core of "
            f"{core_area / 1e6:.3f} mm2 (limit {maximum:g}%)")
    detail_line(f"standard cells {standard_area:.0f} um2, macros {macro_area:.0f} um2 "
                f"({len(groups['macros'])}), taps {tap_area:.0f} um2 ({len(groups['taps'])})")

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if failures:
    print(f"audit_layout: {len(failures)} checks failed: {', '.join(failures)}")
    sys.exit(1)
print("audit_layout: every cell, hold buffer and utilization target holds")
