# ============================================================================
# antenna_mend.py : diodes for the islands that break the antenna rule
# ============================================================================
#
# The check is scripts/antenna_layers.py, which takes a driver or diode into
# an island only from the layer whose metal joins it to the gate. Each
# island over the limit less ANTENNA_MEND_MARGIN percent gets as many
# diodes as raise its limit, by the layer's PWL, to its ratio plus that
# margin, all beside the island's first gate, where the router joins them
# on the lowest metal. The touched nets are routed again from new guides,
# and the check runs again, ANTENNA_MEND_ROUNDS times at most. An island
# that needs more than ANTENNA_MEND_DIODE_LIMIT diodes at a gate takes a
# buffer (ANTENNA_MEND_BUFFER) beside that gate instead, which drives it
# alone: in run r21 the 33 diodes of one SRAM data pin took its slew to
# 0.532 ns at ss, over the 0.5 ns limit.
#
# As a stage (`openroad -python flow/antenna_mend.py`) it reads INPUT and
# writes OUTPUT, and fails if an island is still over the limit itself.
# eco/eco1.py calls mend() with its own placement in filler sites.

import math
import os
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import antenna_layers  # noqa: E402

TOOL = "antenna_mend"


def needed_diffusion(points, ratio):
    """The least diffusion area whose PWL limit reaches `ratio`."""
    if ratio <= points[0][1]:
        return 0.0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        if ratio <= y1:
            if y1 == y0:
                return x0
            return x0 + (x1 - x0) * (ratio - y0) / (y1 - y0)
    return None


def plan(rules, records, margin, diode_area):
    """Diodes for each net: {net name: [(gate pin name, count), ...]}."""
    plans = {}
    for record in records:
        points = rules.layers[record["layer"]][2]
        target = record["ratio"] / (1 - margin / 100.0)
        need = needed_diffusion(points, target)
        if need is None:
            raise RuntimeError(f"{record['net']} {record['layer']}: a ratio of {target:.0f} is past the PWL's end")
        count = max(1, math.ceil((need - record["diff_area"]) / diode_area))
        plans.setdefault(record["net"], []).append((record["gates"][0], count, record))
    # Diodes beside a gate serve every layer of its island: per gate, the
    # largest count of its islands
    merged = {}
    for net, entries in plans.items():
        by_gate = {}
        for gate, count, record in entries:
            if count > by_gate.get(gate, (0, None))[0]:
                by_gate[gate] = (count, record)
        merged[net] = by_gate
    return merged


def mend(block, tcl, rules, place, legalize, label, rounds, margin, diode, reports, log=print,
         diode_limit=None, buffer=None):
    """Runs the rounds. place(inst, (x, y)) puts a new diode near the point,
    and legalize(), where given, makes a round's diodes legal. Returns the
    new diodes' names and the islands still over the limit itself."""
    database = block.getDataBase()
    master = database.findMaster(diode)
    if master is None:
        raise RuntimeError(f"no master {diode}")
    diode_pin = [m for m in master.getMTerms() if m.getSigType() == "SIGNAL"]
    if len(diode_pin) != 1:
        raise RuntimeError(f"{diode} has {len(diode_pin)} signal pins, not one")
    diode_pin = diode_pin[0].getName()
    diode_area = rules.areas[(diode, diode_pin)][1]
    if diode_area <= 0:
        raise RuntimeError(f"{diode}/{diode_pin} has no diffusion area in the LEF files")
    added = []
    buffer_master = None
    if buffer is not None:
        buffer_master = database.findMaster(buffer)
        if buffer_master is None:
            raise RuntimeError(f"no master {buffer}")
        buffer_in = [m.getName() for m in buffer_master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "INPUT"]
        buffer_out = [m.getName() for m in buffer_master.getMTerms() if m.getSigType() == "SIGNAL" and m.getIoType() == "OUTPUT"]
        if len(buffer_in) != 1 or len(buffer_out) != 1:
            raise RuntimeError(f"{buffer} is not a buffer with one input and one output")
    for number in range(1, rounds + 1):
        records, _, checked = antenna_layers.judge(rules, block, margin)
        log(f"{TOOL}: {label} round {number}: {len(records)} islands over the limit less {margin:g}%"
            f" in {checked} nets")
        for record in records:
            log(f"{TOOL}:   {antenna_layers.describe(record)}")
        if not records:
            break
        plans = plan(rules, records, margin, diode_area)
        tcl("global_route -start_incremental")
        touched = []
        for name, by_gate in sorted(plans.items()):
            net = block.findNet(name)
            kept = net.isDoNotTouch()
            net.setDoNotTouch(False)
            for gate, (count, record) in sorted(by_gate.items()):
                inst_name, pin_name = gate.rsplit("/", 1)
                gate_inst = block.findInst(inst_name)
                pin = gate_inst.findITerm(pin_name) if gate_inst is not None else None
                if pin is None:
                    raise RuntimeError(f"gate pin {gate} is not in the database")
                # The pin's own place: a macro's centre is far from its pins
                box = pin.getBBox()
                point = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
                if buffer_master is not None and diode_limit is not None and count > diode_limit:
                    # A buffer beside the gate drives it alone, and its own
                    # larger gate takes the island's metal
                    index = len(added)
                    inst_name = f"antenna_buffer_{index}"
                    net_name = f"antenna_net_{index}"
                    while block.findInst(inst_name) is not None or block.findNet(net_name) is not None:
                        inst_name += "_"
                        net_name += "_"
                    inst = odb_create(block, buffer_master, inst_name)
                    new_net = odb_net(block, net_name)
                    pin.disconnect()
                    pin.connect(new_net)
                    inst.findITerm(buffer_in[0]).connect(net)
                    inst.findITerm(buffer_out[0]).connect(new_net)
                    place(inst, point)
                    added.append(inst_name)
                    touched.append(new_net)
                    log(f"{TOOL}:   {name}: {buffer} {inst_name} beside {gate} for {record['layer']}"
                        f" (ratio {record['ratio']}, limit {record['limit']}, {count} diodes needed)")
                    continue
                for _ in range(count):
                    inst_name = f"antenna_mend_{len(added)}"
                    while block.findInst(inst_name) is not None:
                        inst_name += "_"
                    inst = odb_create(block, master, inst_name)
                    inst.findITerm(diode_pin).connect(net)
                    place(inst, point)
                    added.append(inst_name)
                log(f"{TOOL}:   {name}: {count} diodes beside {gate} for {record['layer']}"
                    f" (ratio {record['ratio']}, limit {record['limit']})")
            net.setDoNotTouch(kept)
            touched.append(net)
        if legalize is not None:
            legalize()
        tcl("global_connect")
        for net in touched:
            kept = net.isDoNotTouch()
            net.setDoNotTouch(False)
            if net.getWire() is not None:
                odb_destroy_wire(net.getWire())
            net.setDoNotTouch(kept)
        tcl(f"global_route -end_incremental -congestion_report_file {reports}/antenna_mend_congestion.rpt")
        tcl(f"route_clean {{{label} antenna mend round {number}}}")
        markers = int(tcl(f"marker_count {reports}/5_3_eco_drc.rpt"))
        if markers:
            raise RuntimeError(f"{label} antenna mend round {number} ends with {markers} routing violations")
    records, _, _ = antenna_layers.judge(rules, block, 0.0)
    return added, records


def odb_create(block, master, name):
    import odb
    inst = odb.dbInst_create(block, master, name)
    if inst is None:
        raise RuntimeError(f"cannot create {name}")
    return inst


def odb_net(block, name):
    import odb
    net = odb.dbNet_create(block, name)
    if net is None:
        raise RuntimeError(f"cannot create net {name}")
    return net


def odb_destroy_wire(wire):
    import odb
    odb.dbWire_destroy(wire)


# ----------------------------------------------------------------------------
# The stage
# ----------------------------------------------------------------------------

def main():
    from openroad import Design, Tech

    started = time.time()

    def setting(name):
        value = os.environ.get(name, "")
        if value == "":
            sys.exit(f"{TOOL}: ERROR setting {name} is not given")
        return value

    tech = Tech()
    design = Design(tech)

    def tcl(command):
        code = design.evalTclString(f"catch {{{command}}} ::mend_result")
        result = design.evalTclString("set ::mend_result")
        if code != "0":
            sys.exit(f"{TOOL}: ERROR {command.split()[0]}: {result}")
        return result

    tcl("source flow/setup.tcl")
    block = design.getBlock()
    # flow/eco.tcl is read for its routing procedures alone
    tcl("""
    set ::started [clock seconds]
    set ::route_limits {}
    set source [open flow/eco.tcl]
    set command ""
    foreach line [split [read $source] "\\n"] {
      append command $line "\\n"
      if {![info complete $command]} continue
      if {[regexp {^proc } $command]} {
        eval $command
      }
      set command ""
    }
    close $source
    """)
    for layer in ("met1", "met2", "met3", "met4"):
        tcl(f"set_global_routing_layer_adjustment {layer} {setting('GRT_ADJUST_' + layer.upper())}")
    reports = setting("REPORTS") + "/antenna_mend"
    os.makedirs(reports, exist_ok=True)
    os.environ["REPORTS"] = reports
    tcl(f"set ::env(REPORTS) {reports}")

    # New diodes are legalized with every other cell held
    def place(inst, point):
        inst.setLocation(int(point[0]), int(point[1]))
        inst.setPlacementStatus("PLACED")
        placed.append(inst)

    rules = antenna_layers.Rules(setting("LEF_FILES").split())
    dbu = block.getDbUnitsPerMicron()
    held = {}
    placed = []

    def legalize():
        for inst in block.getInsts():
            if inst not in placed and inst.getPlacementStatus() == "PLACED":
                held[inst.getName()] = "PLACED"
                inst.setPlacementStatus("FIRM")
        tcl("detailed_placement")
        for name, status in held.items():
            block.findInst(name).setPlacementStatus(status)
        held.clear()
        for inst in placed:
            x, y = inst.getLocation()
            print(f"{TOOL}: {inst.getName()} at ({x / dbu:.2f}, {y / dbu:.2f})")
        placed.clear()
        tcl("check_placement")

    added, left = mend(block, tcl, rules, place, legalize, "stage",
                       int(setting("ANTENNA_MEND_ROUNDS")), float(setting("ANTENNA_MEND_MARGIN")),
                       setting("ANTENNA_DIODE"), reports,
                       diode_limit=int(setting("ANTENNA_MEND_DIODE_LIMIT")), buffer=setting("ANTENNA_MEND_BUFFER"))
    antennas = int(tcl(f"check_antennas -report_file {reports}/check_antennas.rpt"))
    print(f"{TOOL}: {len(added)} diodes added in {time.time() - started:.0f} s; check_antennas {antennas} violations")
    if left or antennas:
        for record in left:
            print(f"{TOOL}: left {antenna_layers.describe(record)}")
        sys.exit(f"{TOOL}: ERROR {len(left)} islands over the limit and {antennas} check_antennas violations remain")
    tcl(f"write_db {setting('OUTPUT')}")


if __name__ == "__main__":
    main()
