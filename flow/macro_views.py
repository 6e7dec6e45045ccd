#!/usr/bin/env python3
# ============================================================================
# macro_views.py : run-time copies of the SRAM LEF and Liberty
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

MACRO = "sky130_sram_1kbyte_1rw1r_32x256_8"
GATE_AREA = "0.06"
SLEW_BUSES = ("addr0", "addr1", "wmask0")


def fail(message):
    sys.exit(f"macro_views: ERROR: {message}")


def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# ---------------------------------------------------------------------------
# LEF: antenna gate area on every input pin
# ---------------------------------------------------------------------------

# The kit's LEF has no antenna values, so check_antennas would pass nets that
# break the rule in the GDS. Each input pin gets a gate area, which lets the
# router's antenna repair protect it.
def patch_lef(text):
    if "ANTENNA" in text:
        fail("the kit's SRAM LEF already holds antenna values; review this patch")
    count = 0

    def add_area(match):
        nonlocal count
        count += 1
        return f"{match.group(0)}\n{match.group(1)}ANTENNAGATEAREA {GATE_AREA} ;"

    text = re.sub(r"^(\s*)DIRECTION\s+INPUT\s*;", add_area, text, flags=re.M)
    # 32 data, 8 + 8 address, 4 mask, 2 selects, 1 write enable, 2 clocks
    if count != 57:
        fail(f"expected 57 input pins in the SRAM LEF, found {count}")
    return text


# ---------------------------------------------------------------------------
# Liberty: no 40 ps limit on the address and mask pins
# ---------------------------------------------------------------------------

# No approved cell meets 40 ps at the slow corner, and the limit stops
# repair_design. The SDC bounds these pins' slew instead.
def patch_liberty(text):
    count = 0
    for bus in SLEW_BUSES:
        pattern = rf"(bus\s*\(\s*{bus}\s*\)\s*\{{[^{{}}]*?)\n\s*max_transition\s*:\s*0\.04\s*;"
        text, found = re.subn(pattern, r"\1", text, count=1)
        count += found
    if count != len(SLEW_BUSES):
        fail(f"found the 0.04 ns limit on {count} of the buses {', '.join(SLEW_BUSES)}")
    if re.search(r"max_transition\s*:\s*0\.04\s*;", text):
        fail("a 0.04 ns limit remains on another pin")
    return text


# ---------------------------------------------------------------------------
# Liberty: per-corner read timing
# ---------------------------------------------------------------------------

# Corner name, process, voltage and temperature
CORNERS = {
    "ss_100C_1v60": (1.0, 1.60, 100),
    "tt_025C_1v80": (1.0, 1.80, 25),
    "ff_n40C_1v95": (1.0, 1.95, -40),
}

# The kit model's output hold after the rising edge (T_HOLD), and the
# shortest high phase that the views allow
KIT_OUTPUT_HOLD = 1.0
PULSE_FLOOR     = 3.0
TIMING_FILE     = "flow/sram_timing.json"


def values(numbers):
    return ", ".join(f"{number:.3f}" for number in numbers)


def table(kind, numbers):
    return (f"            {kind}(READ_LOAD) {{\n"
            f"                values(\"{values(numbers)}\");\n"
            f"            }}\n")


# The read data rises after the falling edge, since the precharge in the
# high phase returns dout1 to 0 on every read, and a 0 after a 1 falls at
# that precharge after the rising edge. The kit's single falling-edge arc
# with both senses hides the second case, and its hold is checked against
# the rising edge before the launch, which says nothing. Each sense
# therefore gets its own edge, and the fall takes the lesser of the kit
# model's output hold and the simulated one.
def read_arcs(figures):
    hold = [min(KIT_OUTPUT_HOLD, delay) for delay in figures["fall_from_rise_ns"]]
    return ("        timing(){\n"
            "            related_pin : \"clk1\";\n"
            "            timing_type : falling_edge;\n"
            + table("cell_rise", figures["rise_from_fall_ns"])
            + table("rise_transition", figures["rise_transition_ns"])
            + "        }\n"
            "        timing(){\n"
            "            related_pin : \"clk1\";\n"
            "            timing_type : rising_edge;\n"
            + table("cell_fall", hold)
            + table("fall_transition", figures["fall_transition_ns"])
            + "        }\n")


def patch_corner(text, corner, timing, high):
    process, voltage, temperature = CORNERS[corner]
    entry = timing["corners"].get(corner)
    if entry is None:
        fail(f"{corner} is missing from the read timing file")
    # A corner that could not be simulated takes the typical figures
    source = corner
    if entry["source"] != "simulated":
        source = "tt_025C_1v80"
        if timing["corners"].get(source, {}).get("source") != "simulated":
            fail(f"{corner} has no simulated figures, and {source} has none to stand in")
    by_high = timing["corners"][source]["by_high"]
    if f"{high:g}" not in by_high:
        fail(f"{source} was not simulated with a {high:g} ns high phase")
    figures = by_high[f"{high:g}"]
    loads = timing["load_pf"]
    for key in ("rise_from_fall_ns", "rise_transition_ns", "fall_from_rise_ns", "fall_transition_ns"):
        if len(figures[key]) != len(loads) or None in figures[key]:
            fail(f"{source} {key} lacks a value for one of the {len(loads)} loads")
    floor = max(PULSE_FLOOR, timing["corners"][source].get("pulse_floor_ns", PULSE_FLOOR))

    text, found = re.subn(r"^library\s*\(\s*\w+\s*\)", f"library ({MACRO}_{corner}_lib)", text,
                          count=1, flags=re.M)
    if not found:
        fail("no library line in the kit's Liberty")

    # Operating point of the corner
    for name, value in (("process", process), ("voltage", voltage), ("temperature", temperature),
                        ("nom_process", process), ("nom_voltage", voltage),
                        ("nom_temperature", temperature)):
        text, found = re.subn(rf"(^\s*{name}\s*:\s*)[-\d.]+", rf"\g<1>{value}", text, count=1,
                              flags=re.M)
        if not found:
            fail(f"no {name} in the kit's Liberty")
    text, found = re.subn(r"voltage_map\s*\(\s*VCCD1\s*,\s*[\d.]+\s*\)",
                          f"voltage_map ( VCCD1, {voltage} )", text)
    if found != 1:
        fail("no VCCD1 voltage map in the kit's Liberty")

    # Load table of the read arcs
    template = ("    lu_table_template(READ_LOAD){\n"
                "        variable_1 : total_output_net_capacitance;\n"
                f"        index_1(\"{values(loads)}\");\n"
                "    }\n\n")
    text = text.replace("    lu_table_template(CELL_TABLE){", template + "    lu_table_template(CELL_TABLE){", 1)
    if "READ_LOAD" not in text:
        fail("no CELL_TABLE template in the kit's Liberty")

    # Read data arcs of port 1
    pattern = r"(bus\(dout1\)\{.*?pin\(dout1\[31:0\]\)\{\n)\s*timing\(\)\s*\{.*?\n        \}\n(\s*\}\n\s*\}\n)"
    text, found = re.subn(pattern, lambda match: match.group(1) + read_arcs(figures) + match.group(2),
                          text, count=1, flags=re.S)
    if not found:
        fail("the dout1 timing group of the kit's Liberty was not found")

    # High pulse of both clocks
    for clock in ("clk0", "clk1"):
        pattern = (rf"(pin\({clock}\)\{{.*?timing_type\s*:\s*\"min_pulse_width\";.*?"
                   r"rise_constraint\(scalar\)\s*\{\s*values\(\")[\d.]+")
        text, found = re.subn(pattern, rf"\g<1>{floor:.3f}", text, count=1, flags=re.S)
        if not found:
            fail(f"no minimum pulse width on {clock} in the kit's Liberty")

    basis = f"at a {high:g} ns high phase with port 0 writing the {figures['port0']}"
    if source != corner:
        basis += f" ({source} figures stand in, {entry.get('reason', '')})"
    plan = figures["port0"].replace(" ", "_")
    if not figures["all_correct"]:
        wrong = f"{figures[plan + '_wrong_reads']} of {figures[plan + '_reads']}"
        basis += f".\n   {wrong} reads were wrong in that deck, and the arcs time only the right ones"
        print(f"macro_views: {corner} view from a deck with {wrong} wrong reads")
    header = (f"/* Run-time view of {MACRO} at {corner}, written by flow/macro_views.py\n"
              f"   from the kit's typical view and {TIMING_FILE}. The dout1 arcs and the\n"
              f"   high pulse width of clk0 and clk1 are simulated estimates {basis}.\n"
              f"   Every other figure is the kit's typical one. */\n")
    return header + text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--high", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    note = "generated by flow/macro_views.py from the kit's view"
    (out / f"{MACRO}.lef").write_text(f"# Run-time copy, {note}\n" + patch_lef(read(args.lef)))
    kit = read(args.lib)
    (out / Path(args.lib).name).write_text(f"/* Run-time copy, {note} */\n" + patch_liberty(kit))

    # Sign-off views keep the kit's pin limits, the flow's leave them out
    try:
        timing = json.loads(read(args.timing))
    except json.JSONDecodeError as error:
        fail(f"cannot parse {args.timing}: {error}")
    for corner in CORNERS:
        view = patch_corner(kit, corner, timing, args.high)
        (out / f"{MACRO}_{corner}.lib").write_text(view)
        (out / f"{MACRO}_{corner}_flow.lib").write_text(patch_liberty(view))
    print(f"macro_views: wrote {MACRO} LEF, Liberty and read views at {', '.join(CORNERS)} into {out}")


if __name__ == "__main__":
    main()
