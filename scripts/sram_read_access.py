#!/usr/bin/env python3
# ============================================================================
# sram_read_access.py : SRAM read access decks and their results
# ============================================================================

import argparse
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

# Stimulus timing (ns)
PERIOD     = 12.5
FIRST_EDGE = 2.0
CLOCK_RAMP = 0.1
INPUT_LAG  = 1.0
EDGES      = 3
STOP_AFTER = 0.5
TIME_STEP  = 20e-12
MAX_STEP   = 50e-12

# Capture load on every dout1 bit (F): worst extracted wire of a dout1 net
# at ss in run r06 (23.95 fF) plus the input pins behind it
DOUT_LOAD = 30e-15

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
PLAN = [
    (None, FAR_WORD),
    ((FAR_WORD, ~PATTERN & 0xFFFF_FFFF), NEAR_WORD),
    (None, FAR_WORD),
]

ARRAY = "xsram.xbank0.xbitcell_array.xbitcell_array"

# Waveforms written by each deck
SAVED = ["clk1", "dout1_0", "dout1_31", "xsram.xbank0.wl_1_0", "xsram.s_en1",
         "xsram.p_en_bar1", "xsram.rbl_bl1", f"{ARRAY}.xbit_r0_c0.q"]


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
# Reduced array
# ----------------------------------------------------------------------------

def reduce_array(text):
    # Keep the rows in KEPT_ROWS and hang the rest of each column on one
    # cell with every device multiplied, so the bit lines keep their
    # junction and overlap load while the other word lines carry no gates.
    cell = re.search(r"^\.SUBCKT sky130_fd_bd_sram__openram_dp_cell .*?^\.ENDS\s*$",
                     text, re.S | re.M).group(0)
    dropped = ROWS - len(KEPT_ROWS)
    load = cell.replace("sky130_fd_bd_sram__openram_dp_cell ", "bitcell_load ", 1)
    load = re.sub(r"\bm=1\b", f"m={dropped}", load)

    array = re.search(r"^\.SUBCKT bitcell_array .*?^\.ENDS bitcell_array\s*$",
                      text, re.S | re.M)
    body = array.group(0).splitlines()
    kept = [line for line in body
            if not line.startswith("Xbit_r")
            or int(re.match(r"Xbit_r(\d+)_", line).group(1)) in KEPT_ROWS]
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


def port_values(pins):
    # Value of each input pin before each edge, held after the last
    values = {pin: [] for pin in pins}
    for write, read in PLAN:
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


def write_deck(corner, reduced, wire, high, folder):
    netlist, models, _ = kit_netlist()
    section, vdd, temperature = CORNERS[corner]
    text = netlist.read_text()
    pins = re.search(rf"^\.SUBCKT {MACRO} (.*)$", text, re.M).group(1).split()
    nodes = [plain(pin) for pin in pins]

    kind = netlist_kind(reduced, wire)
    if reduced or wire:
        if reduced:
            text = reduce_array(text)
        if wire:
            text = add_wire_caps(text, wire)
        macro = folder / f"{MACRO}_{kind}.spice"
        macro.write_text(f"* Run-time copy of the kit netlist ({kind}), written by\n"
                         f"* scripts/sram_read_access.py\n" + text)
    else:
        macro = netlist
    if high != PERIOD / 2:
        kind += f"_high{high:g}"

    stop = edge(EDGES) + PERIOD + STOP_AFTER
    inputs = [node for node in nodes
              if node not in ("vccd1", "vssd1") and not node.startswith("dout")]
    values = port_values(inputs)

    lines = [
        f"* {MACRO} read access, {corner}, {kind} array",
        "* Generated by scripts/sram_read_access.py",
        f".lib {models} {section}",
        f".include {macro}",
        f".temp {temperature}",
        ".option klu",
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
        if node.startswith("dout"):
            lines.append(f"C{node} {node} 0 {DOUT_LOAD:.3g}")
    lines.append(f"Xsram {' '.join(nodes)} {MACRO}")
    lines.append("")

    # Initial contents: both words of row 0 hold PATTERN, every other cell 0.
    # Bit b of word w sits in column 2b + w % 2 of row w / 2.
    rows = KEPT_ROWS if reduced else range(ROWS)
    for row in rows:
        for column in range(COLUMNS):
            cell = f"{ARRAY}.xbit_r{row}_c{column}"
            value = (PATTERN >> (column // 2)) & 1 if row == 0 else 0
            lines.append(f".ic v({cell}.q)={value * vdd:.2f} v({cell}.q_bar)={(1 - value) * vdd:.2f}")
    if reduced:
        for column in range(COLUMNS):
            cell = f"{ARRAY}.xload_c{column}"
            lines.append(f".ic v({cell}.q)=0 v({cell}.q_bar)={vdd:.2f}")
    lines.append("")

    saved = " ".join(f"v({node})" for node in SAVED)
    lines += [
        ".control",
        "set num_threads=1",
        f"save {saved}",
        f"tran {TIME_STEP * 1e12:.0f}p {stop:.3f}n 0 {MAX_STEP * 1e12:.0f}p",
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

def read_waveforms(path):
    # wrdata writes a time and a value column for each saved vector
    waves = {node: ([], []) for node in SAVED}
    for line in path.read_text().splitlines():
        numbers = [float(field) for field in line.split()]
        for index, node in enumerate(SAVED):
            waves[node][0].append(numbers[2 * index] * 1e9)
            waves[node][1].append(numbers[2 * index + 1])
    return waves


def crossing(wave, level, direction, start, end):
    # First crossing of level in the given direction between start and end
    times, values = wave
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
            return when
    return None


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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS))
    parser.add_argument("--full", action="store_true",
                        help="simulate the whole array instead of the reduced one")
    parser.add_argument("--wire", action="store_true",
                        help="add the bit cell's extracted line capacitance to the array")
    parser.add_argument("--high", type=float, default=PERIOD / 2,
                        help="clock high phase at the macro (ns)")
    parser.add_argument("--out", default="build/spice_sram")
    parser.add_argument("--limit", type=int, default=3600, help="seconds per deck")
    parser.add_argument("--parse-only", action="store_true",
                        help="write the decks and read the waveforms of an earlier run")
    args = parser.parse_args()

    folder = Path(args.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    _, _, spinit = kit_netlist()
    (folder / ".spiceinit").write_text(spinit.read_text())

    wire = cell_wire_caps(folder) if args.wire else None
    results = {}
    for corner in args.corner or ("ss_100C_1v60", "tt_025C_1v80"):
        deck, kind = write_deck(corner, not args.full, wire, args.high, folder)
        if args.parse_only:
            log, code, seconds = deck.with_suffix(".log"), "not run", None
        else:
            log, code, seconds = run(deck, args.limit)
        waveform = deck.with_suffix(".txt")
        waves = read_waveforms(waveform) if waveform.exists() else {node: ([], []) for node in SAVED}
        results[corner] = {"deck": str(deck), "kind": kind, "exit": code,
                           "seconds": seconds, "wire_caps_fF": wire,
                           "figures": figures(waves, CORNERS[corner][1], args.high)}
        if not args.parse_only:
            (folder / f"results_{corner}_{kind}.json").write_text(
                json.dumps(results[corner], indent=1) + "\n")
        summary(corner, results[corner])

    # A deck that did not finish, or a read that missed its cycle, fails
    failed = [corner for corner, result in results.items()
              if result["exit"] not in (0, "not run") or late_reads(result["figures"])]
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
