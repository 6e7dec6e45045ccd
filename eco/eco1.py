# ============================================================================
# eco1.py : ECO 1 on release 2.2's routed database
# ============================================================================

import itertools
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

PREFIX = "eco1_"
started = time.time()


def setting(name):
    if name not in os.environ:
        sys.exit(f"eco1: ERROR: setting {name} is not given")
    return os.environ[name]


def fail(message):
    sys.exit(f"eco1: ERROR: {message}")


def mark(step):
    print(f"eco1: {step} at {time.time() - started:.0f} s", flush=True)


tech = Tech()
design = Design(tech)


# evalTclString returns an error's message as if it were a result
def tcl(command):
    code = design.evalTclString(f"catch {{{command}}} ::eco1_result")
    result = design.evalTclString("set ::eco1_result")
    if code != "0":
        fail(f"{command.split()[0]}: {result}")
    return result


# ----------------------------------------------------------------------------
# Database and the routing procedures of the ECO stage
# ----------------------------------------------------------------------------

tcl("source flow/setup.tcl")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
database = block.getDataBase()

# flow/eco.tcl is read for its procedures alone: its own steps would take
# every filler out and repair the whole design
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

base_cells = {inst.getName(): inst for inst in block.getInsts()}
base_status = {name: inst.getPlacementStatus() for name, inst in base_cells.items()}
base_pins = {}
for net in block.getNets():
    if not net.isSpecial():
        base_pins[net.getName()] = sorted((pin.getInst().getName(), pin.getMTerm().getName())
                                          for pin in net.getITerms())


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def register(name):
    inst = block.findInst(odb_name(name) + "_reg")
    if inst is None:
        fail(f"register {name} is not in the database")
    return inst


def output(name):
    net = register(name).findITerm("Q").getNet()
    if net is None:
        fail(f"register {name} drives no net")
    return net


def pin_net(inst, pin):
    net = inst.findITerm(pin).getNet()
    if net is None:
        fail(f"{inst.getName()}/{pin} is not connected")
    return net


# ----------------------------------------------------------------------------
# Registers and nets that the change reads
# ----------------------------------------------------------------------------

# Synthesis merged reg_index into the decode registers that hold the same
# address bits: bit 0 is word_r[0], bits 5:1 are binner_word[5:1]
request      = output("u_req_sync.q")
write        = output("u_regs.write_r")
in_control   = output("u_regs.in_control_r")
in_binner    = output("u_regs.in_binner_r")
in_window    = output("u_regs.in_window_r")
in_sums      = output("u_regs.in_sums_r")
range_error  = output("u_regs.range_error_r")
window_set   = output("u_regs.window_set")
access_state = [output(f"u_regs.access_state[{bit}]") for bit in range(3)]
reg_index    = [output("u_regs.word_r[0]")] + [output(f"u_regs.binner_word[{bit}]") for bit in range(1, 6)]
# The two record sets' states are one register of six bits, set 0 in the
# upper three (as the solver's pending flags and the stream's set select
# read them)
set_state    = [output(f"u_regs.set_state[{bit}]") for bit in range(6)]
state_of_set = [set_state[3:6], set_state[0:3]]
auto_solve   = output("u_regs.auto_solve")
write_data_5 = output("u_apb_bridge.req_wdata[5]")

flags_4 = register("u_regs.flags[4]")
leaf_clock = pin_net(flags_4, "CLK")
core_reset = pin_net(flags_4, "RESET_B")

# The IRQ_ENABLE write strobe is the select of the multiplexer that loads
# each enable bit
enable_load = pin_net(register("u_regs.irq_enable[4]"), "D").getFirstOutput()
if enable_load is None or enable_load.getMTerm().getMaster().getName() != "sky130_fd_sc_hd__mux2_1":
    fail("IRQ_ENABLE bit 4 is not loaded through a mux2_1")
enable_write = pin_net(enable_load.getInst(), "S")

# The OR of FLAGS and IRQ_ENABLE 4:0 feeds the irq register and the clock
# enable's comparison with it
irq_register = register("u_regs.irq")
irq_or = pin_net(irq_register, "D")

read_data = [pin_net(register(f"u_regs.ack_rdata[{bit}]"), "D") for bit in (0, 1, 5)]

# The binner's input register, and the next state of sample_first, which
# is the first-sample decision of the entry
in_update    = output("u_binner.in_upd")
in_kind      = [output(f"u_binner.in_kind[{bit}]") for bit in range(2)]
in_bin       = [output(f"u_binner.in_bin[{bit}]") for bit in range(6)]
in_addr      = [output(f"u_binner.in_addr[{bit}]") for bit in range(8)]
sample_first = register("u_binner.sample_first")
first_next   = pin_net(sample_first, "D")
binner_clock = pin_net(sample_first, "CLK")
binner_reset = pin_net(register("u_binner.in_upd"), "RESET_B")
visible_register = register("u_binner.visible_q[1]")
visible_old  = pin_net(visible_register, "D")

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

tcl("global_route -start_incremental")
new_cells = []
# Input pins (cell, pin) that take their signal from a buffer of its tree
# where there is one, never from the register that drives the tree
buffered_only = set()


# Nets take the prefix and a net_ part, since a net and a cell of the same
# name stop Yosys from reading the netlist
def new_net(name):
    created = odb.dbNet_create(block, PREFIX + "net_" + name)
    if created is None:
        fail(f"net {PREFIX}net_{name} exists already")
    return created


def cell(kind, name, pins):
    master = database.findMaster("sky130_fd_sc_hd__" + kind)
    if master is None:
        fail(f"cell sky130_fd_sc_hd__{kind} is not in the library")
    inst = odb.dbInst_create(block, master, PREFIX + name)
    if inst is None:
        fail(f"instance {PREFIX + name} exists already")
    for pin, target in pins.items():
        inst.findITerm(pin).connect(target)
    new_cells.append(inst)
    return inst


def move_loads(old, new):
    for pin in list(old.getITerms()):
        if pin.isOutputSignal():
            continue
        pin.disconnect()
        pin.connect(new)


# Decode of a control register access in its accept cycle. Every gate
# takes its inverted inputs on small input stages and has an output of
# drive 2: in trials, NOR3 cells of drive 1 reached 0.51 to 0.95 ns of slew
# at ss on 60 to 100 um of wire, and of drive 4 loaded the decode
# registers' outputs to 0.62 ns. Address bits 1 and 3 to 5 are 0 for ID,
# FLAGS and IRQ_ENABLE, bit 2 tells ID from the other two and bit 0 FLAGS
# from IRQ_ENABLE.
#
# A read loads the read data only where it waits for no slot, and a write
# to FLAGS clears only without a range error, as in the RTL. Both hold in
# every state the unit reaches, but equivalence compares the next states
# from any register values, and found ack_rdata bits 0, 1 and 5 and the
# HELD flag different without them.
accept       = new_net("accept")
high_index   = new_net("high_index")
control      = new_net("control")
read_control = new_net("read_control")
write_control = new_net("write_control")
set_held     = [new_net("set_0_held"), new_net("set_1_held")]
window_held  = new_net("window_held")
window_slot  = new_net("window_slot")
no_slot      = new_net("read_without_slot")
low_index    = new_net("low_index")
read_id      = new_net("read_id")
read_flags   = new_net("read_flags_or_irq_enable")
clear_flag   = new_net("write_flags")
cell("and4bb_2", "accept",       {"A_N": access_state[1], "B_N": access_state[2], "C": access_state[0], "D": request,
                                  "X": accept})
cell("or4_2",    "high_index",   {"A": reg_index[5], "B": reg_index[4], "C": reg_index[3], "D": reg_index[1],
                                  "X": high_index})
cell("and3b_2",  "control",      {"A_N": high_index, "B": accept, "C": in_control, "X": control})
for index in range(2):
    state = state_of_set[index]
    cell("nor3b_2", f"set_{index}_held", {"A": state[0], "B": state[1], "C_N": state[2], "Y": set_held[index]})
cell("mux2_2",   "window_held",  {"A0": set_held[0], "A1": set_held[1], "S": window_set, "X": window_held})
cell("and3_2",   "window_slot",  {"A": in_window, "B": in_sums, "C": window_held, "X": window_slot})
cell("nor3_2",   "no_slot",      {"A": window_slot, "B": in_binner, "C": write, "Y": no_slot})
cell("and2_2",   "read_control", {"A": control, "B": no_slot, "X": read_control})
cell("and3b_2",  "write_control", {"A_N": range_error, "B": control, "C": write, "X": write_control})
cell("or2_2",    "low_index",    {"A": reg_index[2], "B": reg_index[0], "X": low_index})
cell("and2b_2",  "read_id",      {"A_N": low_index, "B": read_control, "X": read_id})
cell("and2_2",   "read_flags",   {"A": read_control, "B": reg_index[2], "X": read_flags})
cell("and3b_2",  "write_flags",  {"A_N": reg_index[0], "B": write_control, "C": reg_index[2], "X": clear_flag})

# FLAGS.HELD: set on a FULL set while AUTO_SOLVE is 0, which is the step
# from FULL to HELD, and cleared by a write of 1
held        = new_net("held")
enable      = new_net("irq_enable_held")
full        = [new_net("set_0_full"), new_net("set_1_full")]
enter_held  = new_net("enter_held")
keep_held   = new_net("keep_held")
held_next   = new_net("held_next")
enable_next = new_net("irq_enable_held_next")
for index in range(2):
    state = state_of_set[index]
    cell("nor3b_4", f"set_{index}_full", {"A": state[0], "B": state[2], "C_N": state[1], "Y": full[index]})
cell("o21ba_2", "enter_held", {"A1": full[0], "A2": full[1], "B1_N": auto_solve, "X": enter_held})
cell("nand2_1", "keep_held",  {"A": clear_flag, "B": write_data_5, "Y": keep_held})
cell("a21o_2",  "held_next",  {"A1": held, "A2": keep_held, "B1": enter_held, "X": held_next})
cell("mux2_2",  "irq_enable_held_next", {"A0": enable, "A1": write_data_5, "S": enable_write, "X": enable_next})

# New flip-flops: scan flops with the flags' reset on their leaf clock. The
# held and enable nets reach from the read data registers to the irq
# register, 130 um apart, and the output of an sdfrbp_2 reached 0.59 ns of
# slew at ss across them in a trial, so the flops are sdfrtp_4.
held_register = cell("sdfrtp_4", "flags_held_reg", {"CLK": leaf_clock, "D": held_next, "RESET_B": core_reset,
                                                      "Q": held})
enable_register = cell("sdfrtp_4", "irq_enable_held_reg", {"CLK": leaf_clock, "D": enable_next,
                                                            "RESET_B": core_reset, "Q": enable})

# irq and the clock enable's comparison read FLAGS and IRQ_ENABLE 5:0
irq_next = new_net("irq_next")
move_loads(irq_or, irq_next)
cell("a21o_2", "irq_next", {"A1": held, "A2": enable, "B1": irq_or, "X": irq_next})

# Read data: ID 0x424D5802 in place of 0x424D5801, bit 5 of FLAGS and
# IRQ_ENABLE. Each term is zero except in the accept cycle of its read,
# where the old value of its bit is a constant.
read_bits = {}
for bit, old in zip((0, 1, 5), read_data):
    read_bits[bit] = new_net(f"read_data_{bit}")
    pin = register(f"u_regs.ack_rdata[{bit}]").findITerm("D")
    pin.disconnect()
    pin.connect(read_bits[bit])
held_or_enable = new_net("held_or_irq_enable")
cell("and2b_2", "read_data_0",    {"A_N": read_id, "B": read_data[0], "X": read_bits[0]})
cell("or2_2",   "read_data_1",    {"A": read_id, "B": read_data[1], "X": read_bits[1]})
cell("mux2_2",  "held_or_enable", {"A0": held, "A1": enable, "S": reg_index[0], "X": held_or_enable})
cell("a21o_2",  "read_data_5",    {"A1": read_flags, "A2": held_or_enable, "B1": read_data[2], "X": read_bits[5]})
register_unit_cells = len(new_cells)

# Binner: a first sample's magnitude and phase words stay hidden until the
# next update entry and the one after it, which are that sample's own
# updates of them. The pending bits load on every update entry. Inputs
# that the base's nets already drive far are taken on XNORs of drive 1,
# and the update flag through a buffer beside its register: in a trial the
# two select pins took the flag's net to 0.66 ns at ss, and xnor2_2 inputs
# the address and bin nets to 0.54 ns. The first-count gate stays of
# drive 2, since a nor3b_1 drove its two loads at 0.52 ns.
mag_pending   = new_net("binner_mag_pending")
phase_pending = new_net("binner_phase_pending")
first_count   = new_net("binner_first_count")
update_copy   = new_net("binner_update")
mag_next      = new_net("binner_mag_pending_next")
phase_set     = new_net("binner_phase_set")
phase_next    = new_net("binner_phase_pending_next")
cell("buf_2",   "binner_update",             {"A": in_update, "X": update_copy})
cell("nor3b_2", "binner_first_count",        {"A": in_kind[0], "B": in_kind[1], "C_N": first_next, "Y": first_count})
cell("mux2_2",  "binner_mag_pending_next",   {"A0": mag_pending, "A1": first_count, "S": update_copy, "X": mag_next})
cell("or2_2",   "binner_phase_set",          {"A": first_count, "B": mag_pending, "X": phase_set})
cell("mux2_2",  "binner_phase_pending_next", {"A0": phase_pending, "A1": phase_set, "S": update_copy, "X": phase_next})
mag_register = cell("sdfrtp_2", "binner_mag_pending_reg", {"CLK": binner_clock, "D": mag_next,
                                                          "RESET_B": binner_reset, "Q": mag_pending})
phase_register = cell("sdfrtp_2", "binner_phase_pending_reg", {"CLK": binner_clock, "D": phase_next,
                                                              "RESET_B": binner_reset, "Q": phase_pending})

# An access to the pending word of the entering bin sees it as not valid.
# The XNORs' outputs of drive 1 stay short: each XNOR lies nearer its load
# than its drivers, and the two AND gates of the compare lie among their
# inputs, with the hidden flag on drive 4 for the long wire to the gate
# at visible_q[1]. In trial 9 of run e02 the hidden flag's gate lay
# towards that register, and bit 5's XNOR drove 127 um of route to it
# at 1.15 ns at ss.
same_bit = [new_net(f"binner_same_bin_{bit}") for bit in range(6)]
for bit in range(6):
    cell("xnor2_1", f"binner_same_bin_{bit}", {"A": in_addr[bit], "B": in_bin[bit], "Y": same_bit[bit]})
    buffered_only.add((PREFIX + f"binner_same_bin_{bit}", "A"))
same_low     = new_net("binner_same_bin_low")
pending_word = new_net("binner_pending_word")
hidden       = new_net("binner_word_hidden")
visible_next = new_net("binner_visible_next")
cell("and4_2", "binner_same_bin_low", {"A": same_bit[0], "B": same_bit[1], "C": same_bit[2], "D": same_bit[3],
                                       "X": same_low})
cell("a22o_2", "binner_pending_word", {"A1": in_addr[6], "A2": mag_pending, "B1": in_addr[7], "B2": phase_pending,
                                       "X": pending_word})
cell("and4_4", "binner_word_hidden",  {"A": same_low, "B": same_bit[4], "C": same_bit[5], "D": pending_word,
                                       "X": hidden})
pin = visible_register.findITerm("D")
pin.disconnect()
pin.connect(visible_next)
cell("and2b_2", "binner_visible_next", {"A_N": hidden, "B": visible_old, "X": visible_next})
near_load = {PREFIX + f"binner_same_bin_{bit}" for bit in range(6)}
among_inputs = {PREFIX + "binner_same_bin_low", PREFIX + "binner_word_hidden"}
mark(f"{len(new_cells)} cells added, {len(new_cells) - register_unit_cells} of them in the binner")

# ----------------------------------------------------------------------------
# Placement in filler sites
# ----------------------------------------------------------------------------

SCAN_PINS = {"CLK", "RESET_B", "SCD", "SCE"}


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def mean(points):
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# Free spans of each row: runs of filler, which stand only on legal sites
rows = {}
for row in block.getRows():
    x, y = row.getOrigin()
    rows[y] = {"orient": row.getOrient(), "site": row.getSite().getWidth(), "height": row.getSite().getHeight(),
               "fillers": [], "spans": []}
for inst in block.getInsts():
    if inst.getMaster().isFiller():
        box = inst.getBBox()
        rows[box.yMin()]["fillers"].append([box.xMin(), box.xMax(), inst])
for row in rows.values():
    row["fillers"].sort(key=lambda entry: entry[0])
    for x0, x1, _ in row["fillers"]:
        if row["spans"] and row["spans"][-1][1] == x0:
            row["spans"][-1][1] = x1
        else:
            row["spans"].append([x0, x1])
removed_fillers = []


def take_out_filler(row, x0, x1):
    for entry in row["fillers"]:
        if entry[2] is not None and entry[0] < x1 and entry[1] > x0:
            removed_fillers.append(entry[2].getName())
            odb.dbInst_destroy(entry[2])
            entry[2] = None


# The nearest free site to the target, in the filler's place
def place(inst, target):
    width = inst.getMaster().getWidth()
    target_x, target_y = target
    best = None
    for y in sorted(rows, key=lambda y: abs(y + rows[y]["height"] / 2 - target_y)):
        row = rows[y]
        rise = abs(y + row["height"] / 2 - target_y)
        if best and rise >= best[0]:
            break
        for x0, x1 in row["spans"]:
            if x1 - x0 < width:
                continue
            x = min(max(target_x - width / 2, x0), x1 - width)
            x = x0 + round((x - x0) / row["site"]) * row["site"]
            x = min(max(x, x0), x1 - width)
            cost = rise + abs(x + width / 2 - target_x)
            if best is None or cost < best[0]:
                best = (cost, x, y)
    if best is None:
        fail(f"no free site for {inst.getName()}")
    cost, x, y = best
    row = rows[y]
    take_out_filler(row, x, x + width)
    spans = []
    for x0, x1 in row["spans"]:
        if x0 < x + width and x1 > x:
            spans += [span for span in ([x0, x], [x + width, x1]) if span[1] > span[0]]
        else:
            spans.append([x0, x1])
    row["spans"] = spans
    inst.setOrient(row["orient"])
    inst.setLocation(x, y)
    inst.setPlacementStatus("PLACED")
    print(f"eco1: {inst.getName():32s} {inst.getMaster().getName():26s} at ({x / dbu:8.2f}, {y / dbu:8.2f})"
          f" {row['orient']}, {cost / dbu:6.1f} um from its target")


# Inputs from the base are taken from the nearest net of the signal's
# buffer tree: the first trial loaded the APB bridge's req_wdata[5], 200 um
# away, and its weak flip-flop output reached 0.93 ns of slew at ss. The
# ECO's own buffers are no part of a tree, since a buffer's input taken
# from its own output is a loop.
trees = {}


def buffer_tree(start):
    if start.getName() not in trees:
        nets = [start]
        for net in nets:
            for pin in net.getITerms():
                master = pin.getInst().getMaster().getName()
                if (pin.isInputSignal() and re.fullmatch(r"sky130_fd_sc_hd__buf_\d+", master)
                        and not pin.getInst().getName().startswith(PREFIX)):
                    output_net = pin.getInst().findITerm("X").getNet()
                    if output_net is not None:
                        nets.append(output_net)
        trees[start.getName()] = [net for net in nets if net.getFirstOutput() is not None]
    return trees[start.getName()]


def driver_point(net):
    return centre(net.getFirstOutput().getInst())


# The bin compare's address inputs take a buffer of the signal wherever its
# tree has one (the set is filled with the netlist above): trial 8 of run
# e02 took address bit 0 from its register (sdfxtp_2), 37 um away, the
# incremental route lengthened the net from 151 to 252 um, and its six pins
# reached 0.52 ns at ss.


def nearest_copy(net, point, pin=None):
    copies = buffer_tree(net)
    if pin is not None and (pin.getInst().getName(), pin.getMTerm().getName()) in buffered_only and len(copies) > 1:
        copies = copies[1:]
    return min(copies, key=lambda copy: abs(driver_point(copy)[0] - point[0])
               + abs(driver_point(copy)[1] - point[1]))


# Targets. A cell spliced into a net of the base goes beside the cells
# that the net fed, so that the net's driver sees no longer wire. Every
# other cell lies at the mean of its drivers (the nearest buffer of each
# base signal) and its loads, with new cells moved in turn until they
# settle.
spliced = {"read_data_0": read_bits[0], "read_data_1": read_bits[1], "read_data_5": read_bits[5],
           "irq_next": irq_next, "binner_visible_next": visible_next}
new_names = {inst.getName() for inst in new_cells}
targets = {}
for name, output_net in spliced.items():
    targets[PREFIX + name] = mean([centre(pin.getInst()) for pin in output_net.getITerms() if pin.isInputSignal()])
register_unit_middle = mean([targets[PREFIX + name] for name in spliced if not name.startswith("binner_")])
anchored = {PREFIX + "binner_update": centre(register("u_binner.in_upd"))}
targets.update(anchored)
for inst in new_cells:
    if inst.getName().startswith(PREFIX + "binner_"):
        targets.setdefault(inst.getName(), targets[PREFIX + "binner_visible_next"])
    else:
        targets.setdefault(inst.getName(), register_unit_middle)


def position(inst):
    return targets[inst.getName()] if inst.getName() in new_names else centre(inst)


def connected_points(inst):
    points = []
    for pin in inst.getITerms():
        net = pin.getNet()
        if pin.getMTerm().getName() in SCAN_PINS or net is None or net.isSpecial():
            continue
        if pin.isInputSignal():
            driver = net.getFirstOutput()
            if driver is None:
                continue
            if driver.getInst().getName() in new_names:
                points.append(targets[driver.getInst().getName()])
            else:
                points.append(driver_point(nearest_copy(net, targets[inst.getName()], pin)))
        elif inst.getName() not in among_inputs:
            weight = 3 if inst.getName() in near_load else 1
            points += weight * [position(load.getInst()) for load in net.getITerms()
                                if load.isInputSignal() and load.getInst() != inst]
    return points


for sweep in range(50):
    for inst in new_cells:
        if inst.getName()[len(PREFIX):] not in spliced and inst.getName() not in anchored:
            targets[inst.getName()] = mean(connected_points(inst))
# Widest first, since long free spans are rare
for inst in sorted(new_cells, key=lambda inst: -inst.getMaster().getWidth()):
    place(inst, targets[inst.getName()])

retapped = 0
for inst in new_cells:
    for pin in inst.getITerms():
        net = pin.getNet()
        if (not pin.isInputSignal() or pin.getMTerm().getName() in SCAN_PINS or net is None
                or net.getName().startswith(PREFIX) or net.getFirstOutput() is None):
            continue
        copy = nearest_copy(net, centre(inst), pin)
        if copy != net:
            pin.disconnect()
            pin.connect(copy)
            retapped += 1


# Each new flop joins the leaf of its clock, among the leaves that the
# same clock tree buffer drives, whose driver lies nearest the flop. On
# the leaf of their register, the binner's two pending flops, placed 24
# and 28 um from their targets outside that leaf's span, took its route
# from 279 to 442 um, and its 23 clock pins read 153 ps at tt against the
# 150 ps limit; the leaf beside them spans their row.
def clock_leaf(flop):
    leaf = flop.findITerm("CLK").getNet()
    buffer = leaf.getFirstOutput().getInst()
    inputs = [pin for pin in buffer.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
    if len(inputs) != 1:
        fail(f"the leaf clock of {flop.getName()} comes from {buffer.getName()}, which is not a buffer")
    best = None
    for load in inputs[0].getNet().getITerms():
        sibling = load.getInst()
        if not load.isInputSignal() or not sibling.getMaster().getName().startswith("sky130_fd_sc_hd__clkbuf"):
            continue
        outputs = [pin.getNet() for pin in sibling.getITerms() if pin.isOutputSignal() and pin.getNet() is not None]
        if len(outputs) != 1 or not any(pin.getMTerm().getName() == "CLK" for pin in outputs[0].getITerms()):
            continue
        (x0, y0), (x1, y1) = centre(sibling), centre(flop)
        cost = abs(x0 - x1) + abs(y0 - y1)
        if best is None or cost < best[0]:
            best = (cost, outputs[0])
    return leaf, best[1]


for inst in new_cells:
    if inst.findITerm("CLK") is None:
        continue
    leaf, nearest_leaf = clock_leaf(inst)
    if nearest_leaf != leaf:
        inst.findITerm("CLK").disconnect()
        inst.findITerm("CLK").connect(nearest_leaf)
        print(f"eco1: {inst.getName()} clock from {leaf.getName()} to {nearest_leaf.getName()}")

tcl("global_connect")
mark(f"{len(new_cells)} cells placed in the sites of {len(removed_fillers)} filler cells,"
     f" {retapped} inputs taken from a nearer buffer of their signal")

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Each new flop goes into a chain that holds a flop behind the same clock
# gate, ahead of the nearest such flop, and the chains stay within one
# flop of each other. A flop behind another gate can take its clock up to
# 0.8 ns apart (the register skew of r17), which the shift path's hold
# would have to meet.
def clock_gate(inst):
    net = inst.findITerm("CLK").getNet()
    while net is not None:
        driver = net.getFirstOutput()
        if driver is None:
            return net.getName()
        source = driver.getInst()
        if "sdlclkp" in source.getMaster().getName():
            return source.getName()
        inputs = [pin for pin in source.getITerms() if pin.isInputSignal() and pin.getNet() is not None]
        if len(inputs) != 1:
            fail(f"clock of {inst.getName()} passes {source.getName()}, which is not a buffer")
        net = inputs[0].getNet()
    fail(f"{inst.getName()} has no clock")


chains = {}
with open(setting("BASE_CHAINS")) as listing:
    for line in listing:
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name, domain = line.split()
        chains.setdefault(int(chain), []).append([name, domain])
gates = {}


# The lockup latch has no CLK pin and takes no new flop ahead of it
def gate_of(name):
    if name not in gates:
        inst = block.findInst(name)
        gates[name] = clock_gate(inst) if inst.findITerm("CLK") is not None else None
    return gates[name]


def distance(flop, name):
    other = block.findInst(name) if isinstance(name, str) else name
    (x0, y0), (x1, y1) = centre(flop), centre(other)
    return abs(x0 - x1) + abs(y0 - y1)


def nearest(flop, chain, gate):
    members = [index for index, (name, _) in enumerate(chains[chain]) if gate_of(name) == gate]
    if not members:
        return None
    return min(members, key=lambda index: distance(flop, chains[chain][index][0]))


# A scan link longer than ECO1_SCAN_REACH gets a buffer beside its driver:
# in the first trial the chain's flops behind the register unit's gate lay
# 170 um from the new flop, and the links reached 0.83 ns of slew at ss
scan_reach = float(setting("ECO1_SCAN_REACH")) * dbu
scan_buffers = []


def scan_link(source, driver, load):
    if driver is None or distance(driver, load) <= scan_reach:
        return source
    number = len(scan_buffers)
    link = new_net(f"scan_link_{number}")
    buffer = cell("buf_2", f"scan_buffer_{number}", {"A": source, "X": link})
    scan_buffers.append(buffer)
    place(buffer, centre(driver))
    return link


# Chains for all new flops at once, with the shortest links among the
# choices that leave the chains within one flop of each other. Taken one
# flop at a time, the register unit's flops used up the chains that hold
# the binner's flops. The binner's flops all lie on one chain, so where no
# choice keeps the chains within one flop, a base flop of the longest
# chain moves to the shortest, ahead of a flop behind its own gate and
# from a place where the flop after it is behind that gate too, so that
# every scan link keeps the clocks that it had. The move's cost counts the
# link that closes behind it, and the flop must take its scan input from
# the flop ahead of it: in the first trial a cordic flop moved whose input
# came through the base's buffers of a long link, and the link across its
# gap ran 0.97 ns at ss from a buffer at the far end.
def flop_count(chain):
    return sum(1 for name, _ in chains[chain] if gate_of(name) is not None)


new_flops = [held_register, enable_register, mag_register, phase_register]
flop_gates = [clock_gate(flop) for flop in new_flops]
reach = {}
for flop, gate in zip(new_flops, flop_gates):
    for chain in chains:
        index = nearest(flop, chain, gate)
        if index is not None:
            reach[flop.getName(), chain] = (index, distance(flop, chains[chain][index][0]))
counts = {chain: flop_count(chain) for chain in chains}
present = {chain: {gate_of(name) for name, _ in chains[chain]} - {None} for chain in chains}
movable = {chain: {gate_of(name) for (name, _), (after, _) in zip(chains[chain], chains[chain][1:])
                   if gate_of(name) is not None and gate_of(name) == gate_of(after)} for chain in chains}
best = None
for choice in itertools.product(sorted(chains), repeat=len(new_flops)):
    if any((flop.getName(), chain) not in reach for flop, chain in zip(new_flops, choice)):
        continue
    lengths = {chain: counts[chain] + choice.count(chain) for chain in chains}
    spread = max(lengths.values()) - min(lengths.values())
    if spread > 2:
        continue
    if spread == 2:
        longest = [chain for chain in chains if lengths[chain] == max(lengths.values())]
        shortest = [chain for chain in chains if lengths[chain] == min(lengths.values())]
        if len(longest) > 1 or not any(movable[longest[0]] & present[chain] for chain in shortest):
            continue
    cost = (spread > 1, sum(reach[flop.getName(), chain][1] for flop, chain in zip(new_flops, choice)))
    if best is None or cost < best[0]:
        best = (cost, choice)
if best is None:
    fail("no choice of chains for the new flops keeps the chains within two flops of each other")


def insert(flop, chain, index):
    successor = block.findInst(chains[chain][index][0])
    scan_in = successor.findITerm("SCD")
    source = scan_in.getNet()
    driver = source.getFirstOutput().getInst() if source.getFirstOutput() is not None else None
    flop.findITerm("SCD").connect(scan_link(source, driver, flop))
    flop.findITerm("SCE").connect(successor.findITerm("SCE").getNet())
    scan_in.disconnect()
    scan_in.connect(scan_link(flop.findITerm("Q").getNet(), flop, successor))
    chains[chain].insert(index, [flop.getName(), "clk"])
    print(f"eco1: {flop.getName()} behind {gates[flop.getName()]} on chain {chain} ahead of {successor.getName()},"
          f" chain length {flop_count(chain)}")


for flop, gate, chain in zip(new_flops, flop_gates, best[1]):
    gates[flop.getName()] = gate
    insert(flop, chain, nearest(flop, chain, gate))

moved_flops = []
while True:
    longest = max(chains, key=flop_count)
    least = min(flop_count(chain) for chain in chains)
    if flop_count(longest) - least <= 1:
        break
    moves = []
    for index, (name, _) in enumerate(chains[longest][:-1]):
        gate = gate_of(name)
        if gate is None or name.startswith(PREFIX) or gate_of(chains[longest][index + 1][0]) != gate:
            continue
        flop = block.findInst(name)
        driver = flop.findITerm("SCD").getNet().getFirstOutput()
        if index == 0 or driver is None or driver.getInst().getName() != chains[longest][index - 1][0]:
            continue
        bridge = distance(driver.getInst(), chains[longest][index + 1][0])
        for shortest in chains:
            target = nearest(flop, shortest, gate) if flop_count(shortest) == least else None
            if target is not None:
                moves.append((distance(flop, chains[shortest][target][0]) + bridge, index, shortest, target))
    if not moves:
        fail(f"no flop of chain {longest} can move to a chain of {least} flops with its clocks kept")
    _, index, shortest, target = min(moves)
    name, domain = chains[longest].pop(index)
    flop = block.findInst(name)
    successor = block.findInst(chains[longest][index][0])
    source = flop.findITerm("SCD").getNet()
    driver = source.getFirstOutput().getInst() if source.getFirstOutput() is not None else None
    successor.findITerm("SCD").disconnect()
    successor.findITerm("SCD").connect(scan_link(source, driver, successor))
    flop.findITerm("SCD").disconnect()
    flop.findITerm("SCE").disconnect()
    insert(flop, shortest, target)
    chains[shortest][target][1] = domain
    moved_flops.append(name)
    print(f"eco1: {name} moved from chain {longest} to chain {shortest}")

new_names = {inst.getName() for inst in new_cells}
lengths = [flop_count(chain) for chain in chains]
if max(lengths) - min(lengths) > 1:
    fail(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
chain_file = setting("CHAINS")
os.makedirs(os.path.dirname(chain_file), exist_ok=True)
with open(chain_file, "w") as listing:
    listing.write("# chain position instance domain\n")
    for chain in sorted(chains):
        for position, (name, domain) in enumerate(chains[chain]):
            listing.write(f"{chain} {position} {name} {domain}\n")

stem = os.path.splitext(setting("OUTPUT"))[0]
tcl(f"write_db {stem}_placed.odb")
mark("placed database")

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------

# Nets whose pins changed lose their wires, and so do the nets whose wires
# cross a new cell, and those over every pin that the router reaches on
# met1 alone (TOUCH_ACCESS_CELLS). A new sdfrbp_1 in MX under met2 can stop
# the router with DRT-1231, as the touch stage found on base cells.
dirty = []
for net in block.getNets():
    if net.isSpecial():
        continue
    pins = sorted((pin.getInst().getName(), pin.getMTerm().getName()) for pin in net.getITerms())
    if base_pins.get(net.getName()) != pins:
        dirty.append(net)


def box_list(boxes):
    return " ".join("{" + " ".join(str(value) for value in box) + "}" for box in boxes)


cell_boxes = [[inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()]
              for inst in new_cells]
access_boxes = []
access_kinds = [entry.split(":") for entry in setting("TOUCH_ACCESS_CELLS").split()]
for inst in block.getInsts():
    for master, orient, term in access_kinds:
        if inst.getMaster().getName() != master or inst.getOrient() != orient:
            continue
        points = inst.findITerm(term).getPrefAccessPoints()
        if inst.getName() in new_names or (len(points) == 1 and points[0].getLayer().getName() == "met1"):
            box = inst.getBBox()
            access_boxes.append([box.xMin(), box.yMin(), box.xMax(), box.yMax()])
over = set(tcl(f"join [nets_over {{{box_list(cell_boxes)}}} {setting('ECO_CELL_CLEARANCE')}] \\n").splitlines())
over |= set(tcl(f"join [nets_over {{{box_list(access_boxes)}}} {setting('ECO_ACCESS_CLEARANCE')}] \\n").splitlines())
over.discard("")
dirty_names = {net.getName() for net in dirty}
rerouted = 0
for net in dirty + [block.findNet(name) for name in sorted(over - dirty_names)]:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if net.getName() in dirty_names or not net.getITerms():
        rerouted += 1
        continue
    kept = net.isDoNotTouch()
    net.setDoNotTouch(False)
    pin = net.getITerms()[0]
    pin.disconnect()
    pin.connect(net)
    net.setDoNotTouch(kept)
    rerouted += 1
print(f"eco1: {len(dirty)} new and edited nets, {len(over - dirty_names)} nets over the new cells and"
      f" {len(access_boxes)} pins reached on met1 alone, {rerouted} nets routed again")
reports = setting("REPORTS")
tcl(f"global_route -end_incremental -congestion_report_file {reports}/eco1_congestion.rpt")
mark("global route")
tcl("route_clean eco1")
mark("detailed route")
markers = int(tcl(f"marker_count {reports}/5_3_eco_drc.rpt"))
if markers:
    fail(f"the route ends with {markers} routing violations")


# Slew on the routes. The incremental route can detour a net that the ECO
# touched: in trials 5 to 10 of run e02 one to three such nets per trial
# went over the limit at ss, each time another (address bit 0's register
# net from 151 to 252 um, bit 5's XNOR output over 127 um, a buf_2 of bin
# bit 3 from its tree over 280 um). So the routes are extracted, and each
# net over the limit off the SRAM read data nets is mended: a new cell
# that drives it takes the next drive, and a base net takes its new loads
# off onto a buf_4 beside its driver, which leaves it as the base drove it
# but for one pin. The nets are routed again, and the round repeats.
# The global router records only the edits that follow its incremental
# start, and it routes only nets whose pins changed: trial 11 of run e02
# made the round's edits first, so net38210 kept the guides of the first
# route, down to y = 359 um, and ran 250 um of route to pins within 25 um
# of each other. A round's edits therefore follow the start, and a base
# net whose only new loads are this stage's slew buffers is left as it is
# (trial 11 chained a second buffer behind the first).
NEXT_DRIVE = {"xnor2_1": "xnor2_2", "xnor2_2": "xnor2_4", "and4_2": "and4_4", "nor3b_2": "nor3b_4",
              "mux2_2": "mux2_4", "or2_2": "or2_4", "a22o_2": "a22o_4", "and2b_2": "and2b_4", "buf_2": "buf_4",
              "buf_4": "buf_8", "and3b_2": "and3b_4", "and4bb_2": "and4bb_4", "or4_2": "or4_4", "and3_2": "and3_4",
              "nor3_2": "nor3_4", "and2_2": "and2_4", "a21o_2": "a21o_4", "nand2_1": "nand2_2"}
slew_buffers = 0


def nets_over_slew():
    text = tcl("""
        sta::redirect_string_begin
        report_check_types -max_slew -violators -scenes ss_100C_1v60 -max_count 1000000 -no_line_splits
        set text [sta::redirect_string_end]
        set names {}
        foreach line [split $text "\\n"] {
          if {![regexp {^(\\S+)\\s+\\S+\\s+\\S+\\s+\\S+\\s+\\(VIOLATED\\)} $line -> name]} continue
          set pin [sta::find_pin $name]
          if {$pin eq "NULL" || [sta::is_clock $pin] || [$pin net] eq "NULL"} continue
          set net [sta::sta_to_db_net [$pin net]]
          if {[$net isDoNotTouch]} continue
          lappend names [$net getName]
        }
        join [lsort -unique $names] \\n
    """)
    return [block.findNet(name) for name in text.splitlines() if name]


for slew_round in range(1, 3):
    tcl(f"write_db {stem}_slew_{slew_round}.odb")
    tcl(f"extract_corners {stem}_slew_{slew_round}.odb")
    over_nets = nets_over_slew()
    print(f"eco1: slew round {slew_round}, {len(over_nets)} nets over the limit at ss off the read data nets:"
          f" {' '.join(net.getName() for net in over_nets)}")
    if not over_nets:
        break
    tcl("global_route -start_incremental")
    mended = []
    for net in over_nets:
        driver = net.getFirstOutput()
        if driver is None:
            fail(f"net {net.getName()} is over the slew limit and has no driver")
        inst = driver.getInst()
        kind = inst.getMaster().getName().replace("sky130_fd_sc_hd__", "")
        if inst.getName().startswith(PREFIX):
            if kind not in NEXT_DRIVE:
                print(f"eco1: {net.getName()} is left over the limit, its driver {inst.getName()} ({kind}) has no"
                      f" larger drive here")
                continue
            inst.setPlacementStatus("NONE")
            inst.swapMaster(database.findMaster("sky130_fd_sc_hd__" + NEXT_DRIVE[kind]))
            place(inst, centre(inst))
            mended.append(inst)
            print(f"eco1: {net.getName()}: {inst.getName()} from {kind} to {NEXT_DRIVE[kind]}")
            continue
        loads = [pin for pin in net.getITerms() if pin.isInputSignal() and pin.getInst().getName().startswith(PREFIX)
                 and not pin.getInst().getName().startswith(PREFIX + "slew_buffer_")]
        if not loads:
            print(f"eco1: {net.getName()} is left over the limit, it has no new load but this stage's slew buffers")
            continue
        isolated = new_net(f"slew_buffer_{slew_buffers}")
        buffer = cell("buf_4", f"slew_buffer_{slew_buffers}", {"A": net, "X": isolated})
        slew_buffers += 1
        for pin in loads:
            pin.disconnect()
            pin.connect(isolated)
        new_names.add(buffer.getName())
        place(buffer, centre(inst))
        mended.append(buffer)
        print(f"eco1: {net.getName()}: {len(loads)} new loads moved onto {buffer.getName()} beside {inst.getName()}")
    if not mended:
        tcl(f"global_route -end_incremental -congestion_report_file {reports}/eco1_congestion.rpt")
        break
    tcl("global_connect")
    boxes = [[inst.getBBox().xMin(), inst.getBBox().yMin(), inst.getBBox().xMax(), inst.getBBox().yMax()]
             for inst in mended]
    names = {net.getName() for net in over_nets}
    for inst in mended:
        names |= {pin.getNet().getName() for pin in inst.getITerms()
                  if pin.getNet() is not None and not pin.getNet().isSpecial()
                  and pin.getMTerm().getName() not in SCAN_PINS}
    names |= set(tcl(f"join [nets_over {{{box_list(boxes)}}} {setting('ECO_CELL_CLEARANCE')}] \\n").splitlines())
    names.discard("")
    for name in sorted(names):
        net = block.findNet(name)
        if net is not None and net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    tcl(f"global_route -end_incremental -congestion_report_file {reports}/eco1_congestion.rpt")
    tcl(f"route_clean {{eco1 slew round {slew_round}}}")
    mark(f"slew round {slew_round}, {len(mended)} cells mended, {len(names)} nets routed again")
    markers = int(tcl(f"marker_count {reports}/5_3_eco_drc.rpt"))
    if markers:
        fail(f"slew round {slew_round} ends with {markers} routing violations")


# Antennas: every base cell fixed for each repair and after it, and as
# before at the end
def fix_base_cells():
    for name, inst in base_cells.items():
        if block.findInst(name) is not None and not inst.getMaster().isFiller():
            inst.setPlacementStatus("FIRM")


# The repair's diodes need free sites beside the gates of each failing
# net, so the filler around those gates comes out first (the first trial
# left two diodes without a site, DPL-0036). Every gate of the net is
# freed, since the repair works to a wider ratio margin than the check.
def free_sites_at_gates(report):
    nets = set()
    with open(report) as listing:
        for line in listing:
            if line.startswith("Net: "):
                nets.add(line.split()[1])
    reach = int(setting("ECO1_DIODE_REACH")) * dbu
    freed = 0
    for name in nets:
        for pin in block.findNet(name).getITerms():
            if not pin.isInputSignal():
                continue
            box = pin.getInst().getBBox()
            before = len(removed_fillers)
            take_out_filler(rows[box.yMin()], box.xMin() - reach, box.xMax() + reach)
            freed += len(removed_fillers) - before
    return len(nets), freed


# The repair works on the detailed routes here, so it takes no margin: the
# base's margin of 30% suits the global routes that its stages repair on,
# and in a trial it put diodes on seven nets where two broke the rule, and
# one of them, routed again with its diode, went over the slew limit. The
# SRAM read data nets are kept from repair and freed for it.
read_nets = [pin.getNet() for inst in block.getInsts() if inst.getMaster().isBlock()
             for pin in inst.getITerms() if pin.getNet() is not None and pin.getNet().isDoNotTouch()
             and pin.getMTerm().getName().startswith("dout1")]
for repair in range(1, int(setting("ANTENNA_ROUNDS")) + 1):
    report = f"{reports}/eco1_antenna_{repair}.rpt"
    if int(tcl(f"check_antennas -report_file {report}")) == 0:
        break
    nets, freed = free_sites_at_gates(report)
    print(f"eco1: antenna pass {repair}, {nets} nets, {freed} filler cells taken out beside their gates")
    fix_base_cells()
    for net in read_nets:
        net.setDoNotTouch(False)
    tcl(f"repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin {setting('ECO1_ANTENNA_MARGIN')}")
    for net in read_nets:
        net.setDoNotTouch(True)
    fix_base_cells()
    tcl("global_connect")
    tcl(f"route_clean {{eco1 antenna pass {repair}}}")
    mark(f"antenna pass {repair}")

# Antennas by the layer order of manufacture (flow/antenna_mend.py), which
# check_antennas does not judge so: diodes in filler sites beside the gates
# of each island over the limit less the margin
sys.path.insert(0, "flow")
import antenna_mend  # noqa: E402

fix_base_cells()
try:
    mended, left = antenna_mend.mend(
        block, tcl, antenna_mend.antenna_layers.Rules(setting("LEF_FILES").split()), place, None, "eco1",
        int(setting("ANTENNA_MEND_ROUNDS")), float(setting("ANTENNA_MEND_MARGIN")), setting("ANTENNA_DIODE"),
        reports, diode_limit=int(setting("ANTENNA_MEND_DIODE_LIMIT")), buffer=setting("ANTENNA_MEND_BUFFER"))
except RuntimeError as error:
    fail(str(error))
fix_base_cells()
mark(f"antenna mend, {len(mended)} diodes")
if left:
    fail(f"{len(left)} islands stay over the antenna limit: "
         + "; ".join(antenna_mend.antenna_layers.describe(record) for record in left))
diodes = [inst for inst in block.getInsts() if inst.getName() not in base_cells and inst.getName() not in new_names]
for number, inst in enumerate(diodes):
    inst.rename(f"{PREFIX}antenna_{number}")
for name, status in base_status.items():
    inst = block.findInst(name)
    if inst is not None:
        inst.setPlacementStatus(status)
markers = int(tcl(f"marker_count {reports}/5_3_eco_drc.rpt"))
antennas = int(tcl(f"check_antennas -report_file {reports}/eco1_antenna.rpt"))
if markers or antennas:
    fail(f"the ECO ends with {markers} routing and {antennas} antenna violations")

# ----------------------------------------------------------------------------
# Fill, database, netlist and timing as extracted
# ----------------------------------------------------------------------------

# The detailed placer keeps the site map it built for the antenna repair,
# which lacks every cell made after it, such as the mend's diodes: filled
# straight away, a filler went over such a diode. check_placement builds
# the map again from the database, and checks the new cells before fill.
tcl(f"check_placement -verbose -report_file {reports}/eco1_placement_before_fill.rpt")
tcl(f"filler_placement {{{setting('FILL_CELLS')}}}")
tcl("global_connect")
tcl(f"check_placement -verbose -report_file {reports}/eco1_placement.rpt")
for name in base_cells:
    inst = block.findInst(name)
    if inst is None and name not in removed_fillers:
        fail(f"base cell {name} was removed")

routed = stem + "_routed.odb"
tcl(f"write_db {routed}")
tcl(f"write_def {stem}.def")
tcl(f"write_verilog {stem}.v")
tcl(f"extract_corners {routed}")
mark("extraction")
setup, hold, slews = (float(value) for value in tcl("report_figures eco1").split())
with open(setting("REPORTS") + "/eco1_cells.txt", "w") as listing:
    listing.write("# instance master x_um y_um orient\n")
    for inst in block.getInsts():
        if inst.getName().startswith(PREFIX):
            x, y = inst.getLocation()
            listing.write(f"{inst.getName()} {inst.getMaster().getName()} {x / dbu:.3f} {y / dbu:.3f}"
                          f" {inst.getOrient()}\n")
    listing.write("# filler removed: " + " ".join(removed_fillers) + "\n")
print(f"eco1: setup {setup * 1e9:.3f} ns, hold {hold * 1e9:.3f} ns, {slews:.0f} data pins over the slew limit at ss")
if setup < 0 or hold < 0:
    fail(f"setup {setup * 1e9:.3f} ns or hold {hold * 1e9:.3f} ns is missed")
os.replace(routed, setting("OUTPUT"))
mark("done")
