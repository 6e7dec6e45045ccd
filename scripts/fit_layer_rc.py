# ============================================================================
# fit_layer_rc.py : wire capacitance per layer fitted to extraction
# ============================================================================

"""Usage: fit_layer_rc.py SPEF DEF

Fits each routed net's extracted capacitance to its wire length on met1 to
met4 by least squares and prints fF per um for each layer. The figures in
flow/setup.tcl come from this script on a routed design's slow-corner SPEF.
"""

import collections
import re
import sys

import numpy as np

LAYERS = ["met1", "met2", "met3", "met4"]
MINIMUM_LENGTH = 20.0


def spef_capacitance(path):
    names, capacitance, unit = {}, {}, 1.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1e3, "FF": 1.0}[scale.upper()]
            elif re.match(r"\*\d+ ", line):
                index, name = line.split()[:2]
                names[index] = name
            elif line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                capacitance[names.get(net, net).replace("\\", "")] = float(total) * unit
    if not capacitance:
        sys.exit(f"fit_layer_rc: ERROR: no nets in {path}")
    return capacitance


def def_lengths(path):
    lengths = collections.defaultdict(collections.Counter)
    net, layer, last, inside = None, None, None, False
    with open(path) as routes:
        for line in routes:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if not inside or text.startswith("("):
                continue
            if text.startswith("- "):
                net, last = text.split()[1].replace("\\", ""), None
            for token in re.findall(r"(met\d|li1)|\(\s*([\d*-]+)\s+([\d*-]+)(?:\s+\d+)?\s*\)", text):
                if token[0]:
                    layer, last = token[0], None
                    continue
                x, y = token[1], token[2]
                if last is None:
                    last = (int(x), int(y))
                    continue
                point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                lengths[net][layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / 1000.0
                last = point
    if not lengths:
        sys.exit(f"fit_layer_rc: ERROR: no routed nets in {path}")
    return lengths


capacitance = spef_capacitance(sys.argv[1])
lengths = def_lengths(sys.argv[2])
rows, totals = [], []
for net, total in capacitance.items():
    length = lengths.get(net)
    if length is None or sum(length.values()) < MINIMUM_LENGTH:
        continue
    rows.append([length[layer] for layer in LAYERS] + [1.0])
    totals.append(total)
if len(rows) < 100:
    sys.exit(f"fit_layer_rc: ERROR: only {len(rows)} nets to fit")
fit, *_ = np.linalg.lstsq(np.array(rows), np.array(totals), rcond=None)
print(f"fit_layer_rc: {len(rows)} nets of {MINIMUM_LENGTH:.0f} um or more")
for layer, value in zip(LAYERS, fit):
    print(f"fit_layer_rc: {layer} {value:.4f} fF/um")
print(f"fit_layer_rc: fixed {fit[-1]:.2f} fF per net")
