#!/usr/bin/env python3
# ============================================================================
# sram_read_access.py : SRAM read access decks and their results
# ============================================================================

import argparse
import bisect
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Corners: model section, supply, temperature
CORNERS = {
    "ss_100C_1v60": ("ss", 1.60, 100),
    "tt_025C_1v80": ("tt", 1.80, 25),
    "ff_n40C_1v95": ("ff", 1.95, -40),
}

# Operating point methods: netlist options and control commands ahead of
# the transient. At ff the operating point stalled in gmin stepping and
# then in source stepping, 23 minutes each, so the ff decks find it with
# ngspice's transient operating point instead. It skips both steppings,
# ramps every source from 0 over 2 ns with the cells set to their initial
# values, and runs 10 ns before the transient starts from the result.
# The whole array skips the operating point (uic) and starts from the
# initial solution of a reduced deck, because ngspice clears the matrix row
# of every node with an initial condition against every other node on each
# iteration. With the 16,384 cell nodes one iteration took about four
# minutes.
START_OPTIONS = {
    "op":     ([], []),
    "optran": ([], ["optran 0 0 0 10p 10n 2n"]),
    "uic":    ([], []),
}
CORNER_START = {"ff_n40C_1v95": "optran"}

# Added to the kit's ngspice start-up file. The sky130 compatibility mode
# reads the netlist about four times faster (103 s against about 7 minutes
# for the reduced deck).
SPICEINIT = "set skywaterpdk\n"

# Stimulus timing (ns)
PERIOD     = 12.5
FIRST_EDGE = 2.0
CLOCK_RAMP = 0.1
INPUT_LAG  = 1.0
STOP_AFTER = 0.5
TIME_STEP  = 20e-12
MAX_STEP   = 50e-12

# Capture load on every dout1 bit (F): worst extracted wire of a dout1 net
# at ss in run r06 (23.95 fF) plus the input pins behind it
DOUT_LOAD = 30e-15

# Load steps of the timing views (F), bit b of dout1 carries LOADS[b % 4]
LOADS = (2e-15, 5e-15, 12e-15, 30e-15)

# Far word and bit of port 1: row 0 lies at the bottom of the array, away
# from the port 1 sense amplifiers at the top, and column 0 at the left,
# away from the port 1 row decoder on the right. Column 0 is bit 0 with
# addr1[0] = 0, so the far word is address 0.
FAR_WORD = 0
NEAR_WORD = 1
PATTERN = 0x5555_5555
ROWS = 128
COLUMNS = 64
KEPT_ROWS = (0,)

# Both words of row 0 start with PATTERN. Cycle plan: (port 0 write word
# and data, port 1 read word), one per edge.
INITIAL = {FAR_WORD: PATTERN, NEAR_WORD: PATTERN}
PLAN = [
    (None, FAR_WORD),
    ((FAR_WORD, ~PATTERN & 0xFFFF_FFFF), NEAR_WORD),
    (None, FAR_WORD),
]

# Busy plan: port 0 writes one word of row 0 on every edge while port 1
# reads the other, which port 0 wrote on the edge before. The words step
# through ROTATION, in which every nibble runs 0, 0, 1, 1 with its own
# phase. Every write then flips every cell it writes, every bit is read as
# 1 after 0 and as 0 after 1, and each read differs from the old and the
# new value of the other word in 16 bits.
ROTATION = (0xF00F_F00F, 0xFF00_FF00, 0x0FF0_0FF0, 0x00FF_00FF)
BUSY_INITIAL = {FAR_WORD: ROTATION[1], NEAR_WORD: ROTATION[0]}
BUSY_PLAN = [
    ((NEAR_WORD, ROTATION[2]), FAR_WORD),
    ((FAR_WORD, ROTATION[3]), NEAR_WORD),
    ((NEAR_WORD, ROTATION[0]), FAR_WORD),
    ((FAR_WORD, ROTATION[1]), NEAR_WORD),
    ((NEAR_WORD, ROTATION[2]), FAR_WORD),
    ((FAR_WORD, ROTATION[3]), NEAR_WORD),
]

# Apart plan: as the busy plan, but port 0 writes row 1 (words 2 and 3)
# while port 1 reads row 0, and the other way round, so the two ports never
# open the same row in one cycle. Each read returns the word written on
# the edge before.
APART_INITIAL = {0: ROTATION[1], 1: ROTATION[0], 2: ROTATION[3], 3: ROTATION[2]}
APART_PLAN = [
    ((2, ROTATION[2]), 0),
    ((0, ROTATION[3]), 2),
    ((3, ROTATION[0]), 0),
    ((1, ROTATION[1]), 3),
    ((2, ROTATION[2]), 1),
    ((0, ROTATION[3]), 2),
]

# Idle plan: port 0 stays deselected while port 1 reads the four words of
# rows 0 and 1 in turn, as a control for the two plans above
IDLE_PLAN = [(None, 0), (None, 1), (None, 2), (None, 3), (None, 0), (None, 1)]

ARRAY = "xsram.xbank0.xbitcell_array.xbitcell_array"

# Waveforms written by each deck. Busy decks add every dout1 bit and every
# cell of row 0.
SAVED = ["clk1", "dout1_0", "dout1_31", "xsram.xbank0.wl_1_0", "xsram.s_en1",
         "xsram.p_en_bar1", "xsram.rbl_bl1", f"{ARRAY}.xbit_r0_c0.q"]
BUSY_SAVED = (SAVED + [f"dout1_{bit}" for bit in range(1, 31)]
              + [f"{ARRAY}.xbit_r0_c{column}.q" for column in range(1, COLUMNS)])
APART_SAVED = BUSY_SAVED + [f"{ARRAY}.xbit_r1_c{column}.q" for column in range(COLUMNS)]

# Port 1 read path of dout1[0] from its two bit line pairs to the sense
# amplifier's latch, saved on request
AMPLIFIER = "xsram.xbank0.xport_data1.xsense_amp_array1.xsa_d0"
SENSE_SAVED = [f"{AMPLIFIER}.dint", f"{AMPLIFIER}.dint_bar",
               "xsram.xbank0.xport_data1.bl_out_0", "xsram.xbank0.xport_data1.br_out_0",
               "xsram.xbank0.bl_1_0", "xsram.xbank0.br_1_0",
               "xsram.xbank0.bl_1_1", "xsram.xbank0.br_1_1",
               "xsram.xbank0.sel1_0", "xsram.xbank0.sel1_1", "xsram.xbank0.wl_0_0"]


def kit_netlist():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
    return (root / "libs.ref/sky130_sram_macros/spice" / f"{MACRO}.spice",
            root / "libs.tech/combined/sky130.lib.spice",
            root / "libs.tech/combined/spinit")


def edge(k):
    return FIRST_EDGE + (k - 1) * PERIOD


def plain(pin):
    return pin.replace("[", "_").replace("]", "")


# ----------------------------------------------------------------------------
# Array wire capacitance
# ----------------------------------------------------------------------------

# Cells along a bit line (with the two dummy rows) and along a word line
# (with the two replica columns)
CELL = "sky130_fd_bd_sram__openram_dp_cell_1"
COLUMN_CELLS = ROWS + 2
ROW_CELLS = COLUMNS + 2

EXTRACT = """drc off
addpath {mag}
load {cell}
extract path {folder}
extract do local
extract all
ext2spice cthresh 0
ext2spice -p {folder} -o {folder}/{cell}.spice
quit -noprompt
"""


def cell_wire_caps(folder):
    # Extract the bit cell layout and total the capacitance on each of its
    # lines, with every other net taken as ground
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
    folder = folder / "cell_extract"
    folder.mkdir(exist_ok=True)
    script = folder / "extract.tcl"
    script.write_text(EXTRACT.format(mag=root / "libs.ref/sky130_sram_macros/mag",
                                     cell=CELL, folder=folder))
    subprocess.run(["magic", "-dnull", "-noconsole", "-rcfile",
                    str(root / "libs.tech/magic/sky130A.magicrc"), str(script)],
                   cwd=folder, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                   timeout=300, check=True)
    totals = {}
    for line in (folder / f"{CELL}.spice").read_text().splitlines():
        match = re.match(r"^C\d+ (\S+) (\S+) ([0-9.eE+-]+)f", line)
        if match:
            for net in match.group(1, 2):
                totals[net.lower()] = totals.get(net.lower(), 0.0) + float(match.group(3))
    return {net: totals[net] for net in ("bl0", "br0", "bl1", "br1", "wl0", "wl1")}


def add_wire_caps(text, caps):
    # Lumped wire load on every bit line and word line of the array and of
    # the replica columns, from the cell's own lines times the cells on them
    bit = {port: (caps[f"bl{port}"] * COLUMN_CELLS, caps[f"br{port}"] * COLUMN_CELLS)
           for port in (0, 1)}
    word = {port: caps[f"wl{port}"] * ROW_CELLS for port in (0, 1)}

    lines = []
    for column in range(COLUMNS):
        for port in (0, 1):
            lines.append(f"Cwire_bl_{port}_{column} bl_{port}_{column} gnd {bit[port][0]:.2f}f")
            lines.append(f"Cwire_br_{port}_{column} br_{port}_{column} gnd {bit[port][1]:.2f}f")
    for row in range(ROWS):
        for port in (0, 1):
            lines.append(f"Cwire_wl_{port}_{row} wl_{port}_{row} gnd {word[port]:.2f}f")
    end = re.search(r"^\.ENDS bitcell_array\s*$", text, re.M)
    text = text[:end.start()] + "\n".join(lines) + "\n" + text[end.start():]

    lines = []
    for replica in (0, 1):
        for port in (0, 1):
            lines.append(f"Cwire_rbl_bl_{port}_{replica} rbl_bl_{port}_{replica} gnd {bit[port][0]:.2f}f")
            lines.append(f"Cwire_rbl_br_{port}_{replica} rbl_br_{port}_{replica} gnd {bit[port][1]:.2f}f")
    lines.append(f"Cwire_rbl_wl_0_0 rbl_wl_0_0 gnd {word[0]:.2f}f")
    lines.append(f"Cwire_rbl_wl_1_1 rbl_wl_1_1 gnd {word[1]:.2f}f")
    start = re.search(r"^\.SUBCKT replica_bitcell_array ", text, re.M).start()
    end = re.compile(r"^\.ENDS", re.M).search(text, start)
    return text[:end.start()] + "\n".join(lines) + "\n" + text[end.start():]


# ----------------------------------------------------------------------------
# Transistor models at the top level
# ----------------------------------------------------------------------------

# Device subcircuits of the macro and the kit files that define them, from
# the combined library folder
TOP_DEVICES = {
    "sky130_fd_pr__nfet_01v8": "continuous/models_fet.spice",
    "sky130_fd_pr__pfet_01v8": "continuous/models_fet.spice",
    "sky130_fd_pr__special_nfet_latch":
        "../../libs.ref/sky130_fd_pr/spice/sky130_fd_pr__special_nfet_latch.pm3.spice",
    "sky130_fd_pr__special_pfet_latch":
        "../../libs.ref/sky130_fd_pr/spice/sky130_fd_pr__special_pfet_latch.pm3.spice",
}


def device_widths(text):
    # Width of every instance of a device with top-level models, by device
    widths = {device: set() for device in TOP_DEVICES}
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0][0] not in "Xx":
            continue
        master = [field for field in fields if "=" not in field][-1]
        if master in widths:
            width = re.search(r"\bw=([0-9.eE+-]+)", line, re.I)
            widths[master].add(width.group(1))
    return widths


def width_tag(width):
    return width.replace(".", "p")


def top_models(folder, section, widths):
    # The kit defines each transistor's models inside the device's
    # subcircuit, so ngspice makes a set of models for every instance and
    # searches the growing list for each new one. The whole array then does
    # not finish reading. This copy defines one subcircuit per device and
    # width with its models at the top level. The models' only instance
    # terms are the drain resistance (set here from the width, nf = 1) and
    # the mismatch terms of the bit cell devices, which MC_MM_SWITCH turns
    # off in the corner sections used here.
    _, library, _ = kit_netlist()
    body = re.search(rf"^\.lib {section}\s*$.*?^\.endl {section}\s*$", library.read_text(),
                     re.S | re.M)
    if not body or not re.search(r"^\.param MC_MM_SWITCH=0\s*$", body.group(0), re.M):
        raise SystemExit(f"model section {section} does not turn mismatch off")

    lines = ["* Transistor models at the top level, one subcircuit per device and width"]
    for device, source in TOP_DEVICES.items():
        if not widths[device]:
            continue
        text = (library.parent / source).resolve().read_text()
        subckt = re.search(rf"^\.subckt\s+{device}\s.*?^\.ends\b.*?$", text,
                           re.S | re.M).group(0)
        cards = re.findall(r"^\.model .*?(?=^\.model |^\.ends)", subckt, re.S | re.M)
        for card in cards:
            subckt = subckt.replace(card, "")
        base = re.search(rf"^M{device}\s+\S+\s+\S+\s+\S+\s+\S+\s+(\S+)", subckt,
                         re.M | re.I).group(1)
        drain = re.search(r"\bswx_nrds\s*=\s*\{([^}]*)\}", subckt)

        for width in sorted(widths[device], key=float):
            name = f"{device}__w{width_tag(width)}"
            model = f"{base}__w{width_tag(width)}"
            for card in cards:
                card = re.sub(rf"^\.model {re.escape(base)}\.", f".model {model}.", card, flags=re.M)
                card = card.replace("sqrt(l*w*mult)", "sqrt(1.0)")
                if drain:
                    value = eval(drain.group(1), {}, {"nf": 1.0, "w": float(width)})
                    card = re.sub(r"\bswx_nrds\b", f"{value:.12g}", card)
                lines.append(card.rstrip())
            variant = re.sub(rf"^(\.subckt\s+){device}\b", rf"\g<1>{name}", subckt, flags=re.M)
            variant = re.sub(rf"^(\.ends\s+){device}\b", rf"\g<1>{name}", variant, flags=re.M)
            variant = re.sub(rf"^(M{device}(?:\s+\S+){{4}}\s+){re.escape(base)}\b",
                             rf"\g<1>{model}", variant, flags=re.M | re.I)
            lines.append(variant)

    path = folder / f"models_top_{section}.spice"
    write_if_changed(path, "\n".join(lines) + "\n")
    return path


def use_top_models(text):
    def rename(match):
        line = match.group(0)
        master = [field for field in line.split() if "=" not in field][-1]
        if master not in TOP_DEVICES:
            return line
        width = re.search(r"\bw=([0-9.eE+-]+)", line, re.I).group(1)
        return re.sub(rf"\b{master}\b", f"{master}__w{width_tag(width)}", line)
    return re.sub(r"^[Xx].*$", rename, text, flags=re.M)


# ----------------------------------------------------------------------------
# Reduced array
# ----------------------------------------------------------------------------

def reduce_array(text, kept_rows=KEPT_ROWS):
    # Keep the rows in kept_rows and hang the rest of each column on one
    # cell with every device multiplied, so the bit lines keep their
    # junction and overlap load while the other word lines carry no gates.
    cell = re.search(r"^\.SUBCKT sky130_fd_bd_sram__openram_dp_cell .*?^\.ENDS\s*$",
                     text, re.S | re.M).group(0)
    dropped = ROWS - len(kept_rows)
    load = cell.replace("sky130_fd_bd_sram__openram_dp_cell ", "bitcell_load ", 1)
    load = re.sub(r"\bm=1\b", f"m={dropped}", load)

    array = re.search(r"^\.SUBCKT bitcell_array .*?^\.ENDS bitcell_array\s*$",
                      text, re.S | re.M)
    body = array.group(0).splitlines()
    kept = [line for line in body
            if not line.startswith("Xbit_r")
            or int(re.match(r"Xbit_r(\d+)_", line).group(1)) in kept_rows]
    loads = [f"Xload_c{c} bl_0_{c} br_0_{c} bl_1_{c} br_1_{c} gnd gnd vdd gnd bitcell_load"
             for c in range(COLUMNS)]
    reduced = "\n".join(kept[:-1] + loads + kept[-1:])
    return text[:array.start()] + load + "\n" + reduced + text[array.end():]


# ----------------------------------------------------------------------------
# Deck
# ----------------------------------------------------------------------------

def pwl(values, vdd):
    points = [(0.0, values[0])]
    for k in range(1, len(values)):
        if values[k] == values[k - 1]:
            continue
        start = edge(k) + INPUT_LAG
        points += [(start, values[k - 1]), (start + CLOCK_RAMP, values[k])]
    text = " ".join(f"{t:.3f}n {v * vdd:.2f}" for t, v in points)
    return f"PWL({text})"


def port_values(pins, plan):
    # Value of each input pin before each edge, held after the last
    values = {pin: [] for pin in pins}
    for write, read in plan:
        levels = {"csb0": 1, "csb1": 1, "web0": 1}
        for bit in range(4):
            levels[f"wmask0_{bit}"] = 1
        if write is not None:
            word, data = write
            levels.update(csb0=0, web0=0)
            for bit in range(8):
                levels[f"addr0_{bit}"] = (word >> bit) & 1
            for bit in range(32):
                levels[f"din0_{bit}"] = (data >> bit) & 1
        if read is not None:
            levels["csb1"] = 0
            for bit in range(8):
                levels[f"addr1_{bit}"] = (read >> bit) & 1
        for pin in pins:
            if pin in levels:
                values[pin].append(levels[pin])
            else:
                values[pin].append(values[pin][-1] if values[pin] else 0)
    return values


def netlist_kind(reduced, wire):
    return ("reduced" if reduced else "full") + ("_wire" if wire else "")


def write_if_changed(path, text):
    # Decks running in parallel include the same netlist copy, so an
    # unchanged file is left alone rather than rewritten under them
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def initial_state(listing, kept_rows, reduced):
    # Node voltages of the initial transient solution printed in the log of
    # a reduced deck of the same corner and plan. For the whole array each
    # merged cell's nodes are copied to every cell of the rows it stands for.
    text = listing.read_text()
    start = text.index("Initial Transient Solution")
    values = {}
    rows = text[start:].splitlines()
    first = next(index for index, line in enumerate(rows) if line.split()[:2] == ["Node", "Voltage"]) + 2
    for line in rows[first:]:
        fields = line.split()
        if len(fields) != 2:
            break
        if "#" not in fields[0]:
            values[fields[0]] = fields[1]
    lines = []
    for node, value in values.items():
        merged = re.match(rf"{re.escape(ARRAY)}\.xload_c(\d+)\.(q|q_bar)$", node)
        if not merged or reduced:
            lines.append(f".ic v({node})={value}")
            continue
        column, side = merged.groups()
        for row in range(ROWS):
            if row not in kept_rows:
                lines.append(f".ic v({ARRAY}.xbit_r{row}_c{column}.{side})={value}")
    return lines


def write_deck(corner, reduced, wire, high, folder, busy=False, loads=False, method="op",
               apart=False, idle=False, sense=False, top=False, listing=None):
    netlist, models, _ = kit_netlist()
    section, vdd, temperature = CORNERS[corner]
    text = netlist.read_text()
    pins = re.search(rf"^\.SUBCKT {MACRO} (.*)$", text, re.M).group(1).split()
    nodes = [plain(pin) for pin in pins]

    kind = netlist_kind(reduced, wire)
    kept_rows = (0, 1) if apart or idle else KEPT_ROWS
    if apart or idle:
        kind += "_rows2"
    if reduced or wire or top:
        if reduced:
            text = reduce_array(text, kept_rows)
        if wire:
            text = add_wire_caps(text, wire)
        if top:
            widths = device_widths(text)
            text = use_top_models(text)
            kind += "_top"
        macro = folder / f"{MACRO}_{kind}.spice"
        write_if_changed(macro, f"* Run-time copy of the kit netlist ({kind}), written by\n"
                                f"* scripts/sram_read_access.py\n" + text)
    else:
        macro = netlist
    kind += "_busy" * busy + "_loads" * loads + "_apart" * apart + "_idle" * idle + "_sense" * sense
    if method != "op":
        kind += f"_{method}"
    if high != PERIOD / 2:
        kind += f"_high{high:g}"

    plan, initial = (BUSY_PLAN, BUSY_INITIAL) if busy else (PLAN, INITIAL)
    if apart:
        plan, initial = APART_PLAN, APART_INITIAL
    if idle:
        plan, initial = IDLE_PLAN, APART_INITIAL
    stop = edge(len(plan)) + PERIOD + STOP_AFTER
    inputs = [node for node in nodes
              if node not in ("vccd1", "vssd1") and not node.startswith("dout")]
    values = port_values(inputs, plan)

    lines = [
        f"* {MACRO} read access, {corner}, {kind} array",
        "* Generated by scripts/sram_read_access.py",
        f".lib {models} {section}",
        *([f".include {top_models(folder, section, widths)}"] if top else []),
        f".include {macro}",
        f".temp {temperature}",
        ".option klu",
    ]
    if not reduced:
        lines.append(".option noinit")
    lines += START_OPTIONS[method][0]
    lines += [
        "",
        f"Vvccd1 vccd1 0 {vdd:.2f}",
        "Vvssd1 vssd1 0 0",
    ]

    start = FIRST_EDGE - CLOCK_RAMP / 2
    for clock in ("clk0", "clk1"):
        lines.append(f"V{clock} {clock} 0 PULSE(0 {vdd:.2f} {start:.3f}n {CLOCK_RAMP}n "
                     f"{CLOCK_RAMP}n {high - CLOCK_RAMP:.3f}n {PERIOD}n)")
    for node in inputs:
        if node in ("clk0", "clk1"):
            continue
        lines.append(f"V{node} {node} 0 {pwl(values[node], vdd)}")
    for node in nodes:
        if node.startswith("dout1_") and loads:
            load = LOADS[int(node.split("_")[1]) % len(LOADS)]
            lines.append(f"C{node} {node} 0 {load:.3g}")
        elif node.startswith("dout"):
            lines.append(f"C{node} {node} 0 {DOUT_LOAD:.3g}")
    lines.append(f"Xsram {' '.join(nodes)} {MACRO}")
    lines.append("")

    # Initial contents: the two words of row 0 from the plan, every other
    # cell 0. Bit b of word w sits in column 2b + w % 2 of row w / 2.
    rows = kept_rows if reduced else range(ROWS)
    if listing is not None:
        # ngspice joins the macro's own gnd to the ground node, so vssd1
        # carries only its source, and KLU cannot add the matrix element
        # that an initial condition needs there
        lines += [line for line in initial_state(listing, kept_rows, reduced)
                  if not line.startswith(".ic v(vssd1)")]
        rows = ()
    for row in rows:
        for column in range(COLUMNS):
            cell = f"{ARRAY}.xbit_r{row}_c{column}"
            word = 2 * row + column % 2
            value = (initial[word] >> (column // 2)) & 1 if word in initial else 0
            lines.append(f".ic v({cell}.q)={value * vdd:.2f} v({cell}.q_bar)={(1 - value) * vdd:.2f}")
    if reduced and listing is None:
        for column in range(COLUMNS):
            cell = f"{ARRAY}.xload_c{column}"
            lines.append(f".ic v({cell}.q)=0 v({cell}.q_bar)={vdd:.2f}")
    lines.append("")

    saved = " ".join(f"v({node})" for node in saved_nodes(busy, apart, idle, sense))
    lines += [
        ".control",
        "set num_threads=1",
        f"save {saved}",
        *START_OPTIONS[method][1],
        f"tran {TIME_STEP * 1e12:.0f}p {stop:.3f}n 0 {MAX_STEP * 1e12:.0f}p" + " uic" * (method == "uic"),
        f"wrdata {folder}/{corner}_{kind}.txt {saved}",
        ".endc",
        ".end",
    ]
    deck = folder / f"{corner}_{kind}.sp"
    deck.write_text("\n".join(lines) + "\n")
    return deck, kind


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def read_waveforms(path, saved):
    # wrdata writes a time and a value column for each saved vector
    waves = {node: ([], []) for node in saved}
    for line in path.read_text().splitlines():
        numbers = [float(field) for field in line.split()]
        for index, node in enumerate(saved):
            waves[node][0].append(numbers[2 * index] * 1e9)
            waves[node][1].append(numbers[2 * index + 1])
    return waves


def crossings(wave, level, direction, start, end):
    # Every crossing of level in the given direction between start and end
    times, values = wave
    found = []
    for i in range(1, len(times)):
        if times[i] <= start or times[i - 1] >= end:
            continue
        before, after = values[i - 1], values[i]
        if direction == "rise" and not before < level <= after:
            continue
        if direction == "fall" and not before > level >= after:
            continue
        when = times[i - 1] + (level - before) * (times[i] - times[i - 1]) / (after - before)
        if start <= when < end:
            found.append(when)
    return found


def crossing(wave, level, direction, start, end):
    found = crossings(wave, level, direction, start, end)
    return found[0] if found else None


def level_at(wave, when):
    times, values = wave
    i = bisect.bisect_left(times, when)
    if i == 0 or i == len(times):
        return values[min(i, len(times) - 1)]
    return values[i - 1] + (values[i] - values[i - 1]) * (when - times[i - 1]) / (times[i] - times[i - 1])


def figures(waves, vdd, high):
    # Each read: the crossing towards the value read, and the first crossing
    # away from it (the end of the old data). A 1 is looked for from the
    # falling edge, because the precharge in the high phase returns dout1 to
    # 0 on every read. dout1 starts low.
    data = {}
    memory = {0: PATTERN, 1: PATTERN}
    previous = {0: 0, 31: 0}
    for k, (write, read) in enumerate(PLAN, start=1):
        rising = edge(k)
        falling = rising + high
        window = rising + PERIOD

        def relative(node, fraction, direction, start, end=window):
            when = crossing(waves[node], fraction * vdd, direction, start, end)
            if when is None:
                return None
            return {"from_rise": round(when - rising, 3),
                    "from_fall": round(when - falling, 3)}

        if read is not None:
            for bit in (0, 31):
                node = f"dout1_{bit}"
                value = (memory.get(read, 0) >> bit) & 1
                towards, start = ("rise", falling) if value else ("fall", rising)
                away = "fall" if value else "rise"
                entry = {"edge": k, "word": read, "bit": bit, "value": value,
                         "previous": previous[bit],
                         "cross": relative(node, 0.5, towards, start),
                         "away": relative(node, 0.5, away, rising)}
                if entry["cross"] is None:
                    entry["after_next_edge"] = relative(node, 0.5, towards, start,
                                                        window + high)
                first = relative(node, 0.1 if value else 0.9, towards, start)
                last = relative(node, 0.9 if value else 0.1, towards, start)
                if entry["cross"] and first and last:
                    entry["slew"] = round(last["from_rise"] - first["from_rise"], 3)
                data[f"e{k}_bit{bit}"] = entry
                previous[bit] = value
            data[f"e{k}_wl_rise"] = relative("xsram.xbank0.wl_1_0", 0.5, "rise", rising)
            data[f"e{k}_sen_rise"] = relative("xsram.s_en1", 0.5, "rise", falling)
        if write is not None:
            word, value = write
            memory[word] = value
            data[f"e{k}_write_q_fall"] = relative(f"{ARRAY}.xbit_r0_c0.q", 0.5, "fall",
                                                  rising)
    return data


def swing(wave, vdd, direction, start, middle, end):
    # 10% to 90% transition around the 50% crossing at middle, ending
    # before dout1 turns back
    low, high = (0.1, 0.9) if direction == "rise" else (0.9, 0.1)
    back = crossing(wave, 0.5 * vdd, "fall" if direction == "rise" else "rise", middle, end)
    before = crossings(wave, low * vdd, direction, start, middle)
    after = crossing(wave, high * vdd, direction, middle, end if back is None else back)
    if not before or after is None:
        return None
    return round(after - before[-1], 3)


def saved_nodes(busy, apart, idle=False, sense=False):
    nodes = APART_SAVED if apart or idle else BUSY_SAVED if busy else SAVED
    return nodes + SENSE_SAVED if sense else nodes


def busy_figures(waves, vdd, high, apart=False, idle=False):
    # Every dout1 bit of every read at the capture edge, and every cell of
    # row 0 at the end of each cycle, against the expected contents. A 1
    # reaches dout1 after the falling edge. The precharge after the rising
    # edge pulls a high dout1 down first, for a 1 after a 1 as well as for
    # a 0 after a 1, so both count as falls.
    plan, initial = (APART_PLAN, APART_INITIAL) if apart else (BUSY_PLAN, BUSY_INITIAL)
    if idle:
        plan, initial = IDLE_PLAN, APART_INITIAL
    rows = (0, 1) if apart or idle else (0,)
    memory = dict(initial)
    reads = []
    wrong_cells = []
    for k, (write, read) in enumerate(plan, start=1):
        rising = edge(k)
        falling = rising + high
        capture = rising + PERIOD
        for bit in range(32):
            wave = waves[f"dout1_{bit}"]
            value = (memory[read] >> bit) & 1
            sample = level_at(wave, capture)
            entry = {"edge": k, "word": read, "bit": bit, "value": value,
                     "previous": int(level_at(wave, rising) > vdd / 2),
                     "sample": round(sample, 3),
                     "right": bool(sample > 0.9 * vdd if value else sample < 0.1 * vdd)}
            if crossing(wave, 0.5 * vdd, "rise", rising, falling) is not None:
                entry["right"] = False
                entry["early_rise"] = True
            if entry["previous"]:
                when = crossing(wave, 0.5 * vdd, "fall", rising, capture)
                if when is not None:
                    entry["fall"] = {"from_rise": round(when - rising, 3),
                                     "transition": swing(wave, vdd, "fall", rising, when,
                                                         capture + high)}
            if value:
                found = crossings(wave, 0.5 * vdd, "rise", rising, capture + high)
                if found:
                    entry["rise"] = {"from_fall": round(found[-1] - falling, 3),
                                     "transition": swing(wave, vdd, "rise", rising, found[-1],
                                                         capture + high)}
            reads.append(entry)

        if write is not None:
            word, data = write
            if word == read:
                raise ValueError(f"edge {k} writes the word it reads")
            memory[word] = data
        for row in rows:
            for column in range(COLUMNS):
                value = (memory[2 * row + column % 2] >> (column // 2)) & 1
                cell = level_at(waves[f"{ARRAY}.xbit_r{row}_c{column}.q"], capture)
                if not (cell > 0.9 * vdd if value else cell < 0.1 * vdd):
                    wrong_cells.append({"edge": k, "row": row, "column": column,
                                        "value": value, "q": round(cell, 3)})

    checked = len(plan) * COLUMNS * len(rows)
    wrong_reads = [entry for entry in reads if not entry["right"]]
    return {"all_correct": bool(reads) and not wrong_reads and not wrong_cells,
            "reads_checked": len(reads), "wrong_reads": wrong_reads,
            "cells_checked": checked, "wrong_cells": wrong_cells,
            "by_load": load_figures(reads), "reads": reads}


def load_figures(reads):
    # Latest rise and earliest fall of dout1 for each load, with the worst
    # transitions
    rows = []
    for index, load in enumerate(LOADS):
        mine = [entry for entry in reads if entry["bit"] % len(LOADS) == index]
        rises = [(entry["rise"], entry) for entry in mine if entry.get("rise")]
        falls = [(entry["fall"], entry) for entry in mine if entry.get("fall")]
        row = {"load_pf": round(load * 1e12, 3), "rises": len(rises), "falls": len(falls)}
        if rises:
            latest = max(rises, key=lambda pair: pair[0]["from_fall"])
            row["rise_from_fall_ns"] = latest[0]["from_fall"]
            row["latest_rise"] = f"edge {latest[1]['edge']} bit {latest[1]['bit']}"
            row["rise_transition_ns"] = max((rise["transition"] for rise, _ in rises
                                             if rise["transition"] is not None), default=None)
        if falls:
            earliest = min(falls, key=lambda pair: pair[0]["from_rise"])
            row["fall_from_rise_ns"] = earliest[0]["from_rise"]
            row["earliest_fall"] = f"edge {earliest[1]['edge']} bit {earliest[1]['bit']}"
            row["fall_transition_ns"] = max((fall["transition"] for fall, _ in falls
                                             if fall["transition"] is not None), default=None)
        rows.append(row)
    return rows


def reads(data):
    # Reads that move dout1: every 1, since the precharge returns dout1 to 0,
    # and a 0 after a 1
    return {name: entry for name, entry in data.items()
            if isinstance(entry, dict) and "value" in entry
            and (entry["value"] or entry["previous"])}


def late_reads(data):
    # Reads whose value did not reach dout1 before the next rising edge
    return [name for name, entry in reads(data).items() if entry["cross"] is None]


def summary(corner, result):
    print(f"{corner} ({result['kind']}, {result['seconds']} s, * after the next rising edge)")
    print(f"  {'read':<12} {'word':>4} {'bit':>3} {'value':>5} "
          f"{'from fall':>9} {'from rise':>9} {'slew':>6}")
    for name, entry in reads(result["figures"]).items():
        cross = entry["cross"] or entry.get("after_next_edge") or {}
        cross = {key: cross.get(key, "late") for key in ("from_fall", "from_rise")}
        if not entry["cross"] and entry.get("after_next_edge"):
            cross = {key: f"{value}*" for key, value in cross.items()}
        print(f"  {name:<12} {entry['word']:>4} {entry['bit']:>3} {entry['value']:>5} "
              f"{cross['from_fall']:>9} {cross['from_rise']:>9} {entry.get('slew', '-'):>6}")


def read_kinds(reads):
    # Wrong reads by the value read and the value that the same bit read on
    # the edge before. The first edge has no read before it, and its pins
    # start wherever the operating point left them.
    expected = {(entry["edge"], entry["bit"]): entry["value"] for entry in reads}
    kinds = {}
    for entry in reads:
        before = expected.get((entry["edge"] - 1, entry["bit"]))
        kind = "first read" if before is None else f"{entry['value']} after {before}"
        wrong, total = kinds.get(kind, (0, 0))
        kinds[kind] = (wrong + (not entry["right"]), total + 1)
    return dict(sorted(kinds.items()))


def busy_summary(corner, result):
    data = result["figures"]
    print(f"{corner} ({result['kind']}, {result['seconds']} s)")
    print(f"  {'load (fF)':>9} {'rise from fall':>14} {'transition':>10} "
          f"{'fall from rise':>14} {'transition':>10}")
    for row in data["by_load"]:
        numbers = [row.get(key) for key in ("rise_from_fall_ns", "rise_transition_ns",
                                            "fall_from_rise_ns", "fall_transition_ns")]
        numbers = ["-" if number is None else number for number in numbers]
        print(f"  {row['load_pf'] * 1e3:>9g} {numbers[0]:>14} {numbers[1]:>10} "
              f"{numbers[2]:>14} {numbers[3]:>10}")
    print(f"  reads right {data['reads_checked'] - len(data['wrong_reads'])} of "
          f"{data['reads_checked']}, cells right {data['cells_checked'] - len(data['wrong_cells'])} "
          f"of {data['cells_checked']}")
    for kind, (wrong, total) in read_kinds(data["reads"]).items():
        print(f"  {kind}: {wrong} wrong of {total}")
    for entry in data["wrong_reads"]:
        print(f"  wrong read: edge {entry['edge']} bit {entry['bit']} expected {entry['value']}, "
              f"{entry['sample']} V at the capture edge")
    for entry in data["wrong_cells"]:
        print(f"  wrong cell: edge {entry['edge']} column {entry['column']} expected "
              f"{entry['value']}, q at {entry['q']} V")


def run(deck, limit):
    log = deck.with_suffix(".log")
    start = time.time()
    with open(log, "w") as out:
        try:
            code = subprocess.run(["ngspice", "-b", deck.name], cwd=deck.parent,
                                  stdout=out, stderr=subprocess.STDOUT,
                                  timeout=limit).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return log, code, round(time.time() - start)


# ----------------------------------------------------------------------------
# Sense amplifier trace and reduction check
# ----------------------------------------------------------------------------

DEVICE_PREFIX = "sky130_fd_pr__"
TERMINALS = ("d", "g", "s", "b")


def read_subckts(text):
    # Subcircuit name to its ports and its instance lines (name, nodes,
    # master, parameters)
    subckts = {}
    current = None
    for line in text.splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("*"):
            continue
        keyword = fields[0].upper()
        if keyword == ".SUBCKT":
            current = fields[1]
            subckts[current] = {"ports": fields[2:], "instances": []}
        elif keyword == ".ENDS":
            current = None
        elif current and fields[0][0] in "XxCc":
            words = [word for word in fields[1:] if "=" not in word]
            parameters = " ".join(word for word in fields[1:] if "=" in word)
            if fields[0][0] in "Cc":
                subckts[current]["instances"].append((fields[0], words[:2], "capacitor", words[2]))
            else:
                subckts[current]["instances"].append((fields[0], words[:-1], words[-1], parameters))
    return subckts


def flatten(subckts, top, nets):
    # Every leaf device on the given top-level nets, as (device path,
    # master, terminal, parameters), with the net names of the deck
    # (instance path joined by dots, lower case)
    found = {net: [] for net in nets}
    grounds = {"0", "gnd"}

    def walk(name, path, mapping):
        for instance, nodes, master, parameters in subckts[name]["instances"]:
            local = [mapping.get(node, f"{path}.{node}".lower() if node not in grounds else node)
                     for node in nodes]
            here = f"{path}.{instance}".lower()
            if master in subckts:
                ports = subckts[master]["ports"]
                walk(master, here, dict(zip(ports, local)))
                continue
            terminals = TERMINALS if master.startswith(DEVICE_PREFIX) else ("p", "n")
            for terminal, net in zip(terminals, local):
                if net in found:
                    found[net].append((here, master, terminal, parameters))

    ports = subckts[top]["ports"]
    walk(top, "xsram", {port: plain(port) for port in ports})
    return found


def trace_nets(bit):
    # Port 1 read path of dout1[bit]: sense amplifier latch nodes, its
    # inputs at the column multiplexer output, and the two bit line pairs
    # of port 1 that the multiplexer selects from
    data = "xsram.xbank0.xport_data1"
    amplifier = f"{data}.xsense_amp_array1.xsa_d{bit}"
    nets = [f"{amplifier}.dint", f"{amplifier}.dint_bar",
            f"{data}.bl_out_{bit}", f"{data}.br_out_{bit}"]
    for column in (2 * bit, 2 * bit + 1):
        nets += [f"xsram.xbank0.bl_1_{column}", f"xsram.xbank0.br_1_{column}"]
    return nets


def summarize_devices(devices):
    # Devices on a net grouped by place, master, terminal and size, counted
    # with their multiplier, so a merged cell counts as the cells it stands for
    groups = {}
    for path, master, terminal, parameters in devices:
        key = re.sub(r"xbit_r\d+_c\d+|xload_c\d+", "(cell)", path)
        multiplier = re.search(r"\bm=(\d+)", parameters)
        size = re.sub(r"\s*\bm=\d+", "", parameters).strip().lower()
        count = int(multiplier.group(1)) if multiplier else 1
        groups[(key, master, terminal, size)] = groups.get((key, master, terminal, size), 0) + count
    return groups


def check_reduction(bit, kept_rows):
    netlist, _, _ = kit_netlist()
    kit_text = netlist.read_text()
    reduced_text = reduce_array(kit_text, kept_rows)
    kit, reduced = read_subckts(kit_text), read_subckts(reduced_text)

    # Subcircuits changed by the reduction
    changed = sorted(name for name in kit if kit[name] != reduced.get(name))
    added = sorted(name for name in reduced if name not in kit)
    print(f"subcircuits: {len(kit)} in the kit netlist, changed {changed or 'none'}, "
          f"added {added or 'none'}")
    kit_cells = kit["bitcell_array"]["instances"]
    reduced_cells = reduced["bitcell_array"]["instances"]
    kept = [entry for entry in kit_cells
            if int(re.match(r"Xbit_r(\d+)_", entry[0]).group(1)) in kept_rows]
    same = [entry for entry in reduced_cells if entry in kept]
    print(f"bitcell_array: {len(kit_cells)} cells in the kit netlist, {len(reduced_cells)} "
          f"instances reduced, {len(same)} of {len(kept)} kept cells identical")

    nets = trace_nets(bit)
    groups = {label: {net: summarize_devices(devices)
                      for net, devices in flatten(subckts, MACRO, nets).items()}
              for label, subckts in (("kit", kit), ("reduced", reduced))}
    differs = changed != ["bitcell_array"] or added != ["bitcell_load"] or len(same) != len(kept)
    for net in nets:
        print(f"\n{net}")
        print(f"  {'kit':>5} {'reduced':>7}  device terminal (master size)")
        kit_groups, reduced_groups = groups["kit"][net], groups["reduced"][net]
        for key in sorted(set(kit_groups) | set(reduced_groups)):
            path, master, terminal, size = key
            counts = (kit_groups.get(key, 0), reduced_groups.get(key, 0))
            mark = "" if counts[0] == counts[1] else "  differs"
            differs = differs or bool(mark)
            print(f"  {counts[0]:>5} {counts[1]:>7}  {path} {terminal} ({master} {size}){mark}")
    return differs


# ----------------------------------------------------------------------------
# Timing figures of the macro views
# ----------------------------------------------------------------------------

NOTE = ("simulated estimates on the kit netlist with the array reduced to the rows in use "
        "(the other rows merged into one loaded cell per column), the bit cell wire capacitance "
        "lumped to ground on every bit and word line, no wire resistance, no periphery wiring, "
        "no mismatch and no supply drop; rise is from the falling edge of clk1 to 50% of dout1 "
        "and fall from the rising edge, the earliest precharge pull-down of a high dout1; "
        "transitions are 10% to 90%; each figure is the worst over every bit and read with that "
        "load; port 0 writes on every edge, in the row that port 1 reads where that deck read "
        "every value right, else in the other row (port0 of each entry)")


def timing_figures(folder, out, command):
    # One entry per corner and high phase from the busy decks with the load
    # steps. The deck with port 0 in the same row as port 1 is the harder
    # case and is taken where it reads every value right. Where it does not,
    # the deck with port 0 in the other row is taken and the failure is
    # noted. A corner without a finished deck keeps the kit's typical view.
    results = {}
    for path in sorted(folder.glob("results_*_busy_loads*.json")):
        result = json.loads(path.read_text())
        if "_idle" in result["kind"]:
            continue
        results.setdefault(result["corner"], []).append(result)

    corners = {}
    for corner in CORNERS:
        finished = [result for result in results.get(corner, [])
                    if result["exit"] == 0 and result["figures"]]
        if not finished:
            reasons = [f"{Path(result['deck']).name} ended with {result['exit']} after "
                       f"{result['seconds']} s" for result in results.get(corner, [])]
            corners[corner] = {"source": "typical",
                               "reason": "; ".join(reasons) or "no busy deck with the load steps"}
            continue

        decks = {}
        for result in finished:
            plan = "other row" if "_apart" in result["kind"] else "same row"
            key = (f"{result['high']:g}", plan)
            if key in decks:
                raise SystemExit(f"two finished decks at {corner}, {key[0]} ns high, {plan}")
            decks[key] = result

        by_high = {}
        for high in sorted({key[0] for key in decks}, key=float, reverse=True):
            same, other = decks.get((high, "same row")), decks.get((high, "other row"))
            chosen = same if other is None or (same and same["figures"]["all_correct"]) else other
            rows = chosen["figures"]["by_load"]
            entry = {}
            for name in ("rise_from_fall_ns", "rise_transition_ns", "fall_from_rise_ns",
                         "fall_transition_ns"):
                entry[name] = [row.get(name) for row in rows]
            entry["all_correct"] = chosen["figures"]["all_correct"]
            entry["port0"] = "other row" if chosen is other else "same row"
            entry["deck"] = f"{out}/{Path(chosen['deck']).name}"
            entry["seconds"] = chosen["seconds"]
            for plan, result in (("same_row", same), ("other_row", other)):
                if result is not None:
                    figures = result["figures"]
                    entry[f"{plan}_wrong_reads"] = len(figures["wrong_reads"])
                    entry[f"{plan}_wrong_cells"] = len(figures["wrong_cells"])
                    entry[f"{plan}_reads"] = figures["reads_checked"]
            by_high[high] = entry
        corners[corner] = {"source": "simulated", "by_high": by_high}
        passed = [float(key) for key, entry in by_high.items() if entry["all_correct"]]
        if passed:
            corners[corner]["pulse_floor_ns"] = round(min(passed), 3)

    return {"generated_by": command, "note": NOTE,
            "load_pf": [round(load * 1e12, 3) for load in LOADS], "corners": corners}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS))
    parser.add_argument("--full", action="store_true",
                        help="simulate the whole array instead of the reduced one")
    parser.add_argument("--wire", action="store_true",
                        help="add the bit cell's extracted line capacitance to the array")
    parser.add_argument("--busy", action="store_true",
                        help="write on port 0 on every edge while port 1 reads")
    parser.add_argument("--apart", action="store_true",
                        help="with --busy, port 0 writes the row that port 1 does not read")
    parser.add_argument("--idle", action="store_true",
                        help="with --busy, port 0 stays deselected (control)")
    parser.add_argument("--top-models", action="store_true",
                        help="use copies of the transistor models defined at the top level "
                             "(the whole array reads in time only with them)")
    parser.add_argument("--sense", action="store_true",
                        help="also save the port 1 read path of dout1[0]")
    parser.add_argument("--loads", action="store_true",
                        help="load dout1 bit b with LOADS[b %% 4] instead of 30 fF")
    parser.add_argument("--start", choices=sorted(START_OPTIONS),
                        help="operating point method (default: the corner's own)")
    parser.add_argument("--initial", metavar="LOG",
                        help="start from the initial transient solution in the log of a reduced "
                             "deck of the same corner and plan (uic)")
    parser.add_argument("--high", type=float, default=PERIOD / 2,
                        help="clock high phase at the macro (ns)")
    parser.add_argument("--out", default="build/spice_sram")
    parser.add_argument("--limit", type=int, default=3600, help="seconds per deck")
    parser.add_argument("--parse-only", action="store_true",
                        help="write the decks and read the waveforms of an earlier run")
    parser.add_argument("--trace", type=int, metavar="BIT",
                        help="trace the port 1 sense amplifier of dout1[BIT] through the kit "
                             "and the reduced netlist and stop")
    parser.add_argument("--figures", metavar="FILE",
                        help="gather the busy results in --out into FILE and stop")
    args = parser.parse_args()

    folder = Path(args.out).resolve()
    if args.trace is not None:
        kept_rows = (0, 1) if args.apart or args.idle else KEPT_ROWS
        differs = check_reduction(args.trace, kept_rows)
        print("FAIL" if differs else "PASS")
        return 1 if differs else 0

    if args.figures:
        command = " ".join(["scripts/sram_read_access.py"] + sys.argv[1:])
        summary_json = timing_figures(folder, args.out.rstrip("/"), command)
        Path(args.figures).write_text(json.dumps(summary_json, indent=1) + "\n")
        for corner, entry in summary_json["corners"].items():
            print(f"{corner}: {entry['source']}, high phases "
                  f"{', '.join(entry.get('by_high', {})) or 'none'}")
        return 0

    folder.mkdir(parents=True, exist_ok=True)
    _, _, spinit = kit_netlist()
    write_if_changed(folder / ".spiceinit", spinit.read_text() + SPICEINIT)

    wire = cell_wire_caps(folder) if args.wire else None
    if (args.apart or args.idle) and not args.busy:
        parser.error("--apart and --idle need --busy")
    saved = saved_nodes(args.busy, args.apart, args.idle, args.sense)
    results = {}
    for corner in args.corner or ("ss_100C_1v60", "tt_025C_1v80"):
        start = "uic" if args.initial else args.start or CORNER_START.get(corner, "op")
        deck, kind = write_deck(corner, not args.full, wire, args.high, folder,
                                args.busy, args.loads, start, args.apart, args.idle, args.sense,
                                args.top_models, Path(args.initial) if args.initial else None)
        if args.parse_only:
            log, code, seconds = deck.with_suffix(".log"), "not run", None
        else:
            log, code, seconds = run(deck, args.limit)
        waveform = deck.with_suffix(".txt")
        vdd = CORNERS[corner][1]
        if args.busy:
            data = busy_figures(read_waveforms(waveform, saved), vdd, args.high, args.apart,
                                args.idle) \
                if waveform.exists() else None
            results[corner] = {"deck": str(deck), "kind": kind, "corner": corner,
                               "high": args.high, "start": start, "exit": code,
                               "seconds": seconds, "wire_caps_fF": wire,
                               "loads_fF": [round(load * 1e15, 3) for load in LOADS]
                               if args.loads else None, "figures": data}
        else:
            waves = read_waveforms(waveform, saved) if waveform.exists() \
                else {node: ([], []) for node in saved}
            results[corner] = {"deck": str(deck), "kind": kind, "exit": code,
                               "seconds": seconds, "wire_caps_fF": wire,
                               "figures": figures(waves, vdd, args.high)}
        if not args.parse_only:
            (folder / f"results_{corner}_{kind}.json").write_text(
                json.dumps(results[corner], indent=1) + "\n")
        if args.busy and results[corner]["figures"]:
            busy_summary(corner, results[corner])
        elif not args.busy:
            summary(corner, results[corner])

    # A deck that did not finish, a read that missed its cycle, or a busy
    # deck with a wrong read or cell fails
    failed = [corner for corner, result in results.items()
              if result["exit"] not in (0, "not run")
              or (args.busy and not (result["figures"] or {}).get("all_correct"))
              or (not args.busy and late_reads(result["figures"]))]
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
