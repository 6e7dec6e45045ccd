#!/usr/bin/env python3
# ============================================================================
# approved_cells.py : approved cell list from the installed kit
# ============================================================================

import argparse
import os
import re
import sys
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"

# ---------------------------------------------------------------------------
# Removal rules
# ---------------------------------------------------------------------------

# Families removed whole, by the name below the library prefix
REMOVED_FAMILIES = [
    (r"dlygate.*", "delay gate"),
    (r"dlymetal.*", "delay gate"),
    (r"clkdlybuf.*", "clock-delay buffer"),
    (r"nor4.*", "four-input NOR"),
    (r"a21bo_.*", "and-or with inverted input"),
    (r"a21boi_.*", "and-or with inverted input"),
    (r"a2bb2o_.*", "and-or with inverted input"),
    (r"a2bb2oi_.*", "and-or with inverted input"),
    (r"s?dfsbp_.*", "asynchronous-set flop"),
    (r"s?dfstp_.*", "asynchronous-set flop"),
    (r"s?dfbbn_.*", "asynchronous-set flop"),
    (r"s?dfbbp_.*", "asynchronous-set flop"),
    (r"lpflow_.*", "low-power-flow cell"),
    (r"probec?_.*", "probe cell"),
]

# Physical cells keep every size; their suffix is a width, not a drive
KEPT_FAMILIES = r"(tap.*|fill_.*|decap_.*|diode_.*)"

PHYSICAL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "CORE ANTENNACELL"}

# Cells that later stages name directly; a kit without them is incomplete
REQUIRED = [
    "tapvpwrvgnd_1",
    "conb_1",
    "buf_4",
    "buf_8",
    "clkbuf_16",
    "clkinv_4",
    "dfrtp_1",
    "dfxtp_1",
    "sdfrtp_1",
    "sdfxtp_1",
    "sdlclkp_4",
    "dlxtn_1",
    "diode_2",
    "fill_1",
    "decap_3",
]


def removal_reason(name):
    short = name[len(PREFIX):]
    if re.fullmatch(KEPT_FAMILIES, short):
        return None
    for pattern, reason in REMOVED_FAMILIES:
        if re.fullmatch(pattern, short):
            return reason
    drive = re.search(r"_(\d+)$", short)
    if drive is None:
        return None
    if drive.group(1) == "0":
        return "drive 0"
    if drive.group(1) in ("12", "16") and not short.startswith("clkbuf_"):
        return f"drive {drive.group(1)}"
    return None


# ---------------------------------------------------------------------------
# Kit readers
# ---------------------------------------------------------------------------

def fail(message):
    sys.exit(f"approved_cells: ERROR: {message}")


def read_text(path):
    try:
        return Path(path).read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


def read_lef(path):
    text = read_text(path)
    macros = {}
    for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        kind = re.search(r"^\s*CLASS\s+([^;]+);", match.group(2), re.M)
        macros[match.group(1)] = " ".join(kind.group(1).split()) if kind else ""
    if not macros:
        fail(f"{path} holds no MACRO")
    return macros


def split_liberty(path):
    """Header text, {cell: block text} and trailer of a Liberty file."""
    text = read_text(path)
    if not re.match(r"\s*(/\*.*?\*/\s*)*library\s*\(", text, re.S):
        fail(f"{path} is not a Liberty library")
    cells = {}
    header = None
    depth = 0
    block = None
    name = None
    lines = text.splitlines(keepends=True)
    for number, line in enumerate(lines):
        start = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
        if start and depth == 1 and block is None:
            if header is None:
                header = "".join(lines[:number])
            name = start.group(1)
            block = []
        bare = re.sub(r'"[^"]*"', "", line)
        depth += bare.count("{") - bare.count("}")
        if block is not None:
            block.append(line)
            if depth == 1:
                cells[name] = "".join(block)
                block = None
        if depth < 0:
            fail(f"{path}: unbalanced braces at line {number + 1}")
    if depth != 0 or block is not None:
        fail(f"{path} ends inside a group (truncated?)")
    if header is None or not cells:
        fail(f"{path} holds no cell")
    return header, cells, "}\n"


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", required=True, action="append", help="Liberty of one corner, repeated")
    parser.add_argument("--synth-lib", help="corner whose filtered Liberty synthesis reads")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    libraries = {path: split_liberty(path) for path in args.lib}

    # Every Liberty cell needs a layout, and every corner the same cells
    names = None
    for path, (_, cells, _) in libraries.items():
        missing = sorted(set(cells) - set(macros))
        if missing:
            fail(f"{path}: {len(missing)} cells have no LEF macro, first {missing[0]}")
        if names is not None and set(cells) != names:
            difference = sorted(names ^ set(cells))
            fail(f"{path} differs from the other corners in {len(difference)} cells, first {difference[0]}")
        names = set(cells)

    # Layout-only cells must be taps, fill or diodes
    for macro, kind in macros.items():
        if macro in names:
            continue
        if kind not in PHYSICAL_CLASSES:
            fail(f"{macro} ({kind or 'no class'}) has a LEF macro but no Liberty cell")

    for short in REQUIRED:
        if PREFIX + short not in macros:
            fail(f"required cell {PREFIX + short} is missing from the kit")

    approved = []
    removed = []
    for macro in sorted(macros):
        if not macro.startswith(PREFIX):
            fail(f"{macro} is outside the {PREFIX} library")
        reason = removal_reason(macro)
        if reason is None:
            approved.append(macro)
        else:
            removed.append((macro, reason))

    for short in REQUIRED:
        if PREFIX + short not in approved:
            fail(f"required cell {PREFIX + short} was removed by the rules")
    if len(approved) < 300 or len(removed) < 60:
        fail(f"{len(approved)} approved and {len(removed)} removed cells is not a full kit")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    banner = "# Generated by scripts/approved_cells.py from {}\n".format(os.path.basename(args.lef))
    (out / "approved.txt").write_text(banner + "".join(name + "\n" for name in approved))
    (out / "dont_use.txt").write_text(
        banner + "".join(f"{name:44s} {reason}\n" for name, reason in removed))

    # Filtered Liberty for synthesis, so that no mapper can see a removed cell
    if args.synth_lib:
        if args.synth_lib not in libraries:
            fail(f"--synth-lib {args.synth_lib} is not one of the --lib files")
        header, cells, trailer = libraries[args.synth_lib]
        kept = "".join(cells[name] for name in approved if name in cells)
        corner = re.search(r"__(\w+)\.lib$", args.synth_lib)
        target = out / f"approved_{corner.group(1) if corner else 'synth'}.lib"
        target.write_text(
            "/* Generated by scripts/approved_cells.py: approved cells only */\n" + header + kept + trailer)

    print(f"approved_cells: {len(approved)} approved, {len(removed)} removed, {len(libraries)} corners checked")


if __name__ == "__main__":
    main()
