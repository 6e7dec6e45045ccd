#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state simulation of bmx in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

kit=${PDK_ROOT:?PDK_ROOT must point at the installed PDK}/sky130A/libs.ref
out=build/fourstate
mkdir -p "$out"

# Run-time copy of the SRAM model. VERBOSE is set to 0 because the model
# prints every access otherwise, and the memory is declared ahead of its first
# use because Icarus rejects the forward reference.
sed -e '1i `timescale 1ns/1ps' \
    -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
  "$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v" > "$out/sram_model.v"

sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s bmx_fourstate_tb -o "$out/fourstate.vvp" \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$out/sram_model.v" \
  $sources \
  tests/fourstate/bmx_fourstate_tb.sv 2> "$out/compile.log" || { cat "$out/compile.log"; echo "FAIL: compile"; exit 1; }

vvp -n "$out/fourstate.vvp" | tee "$out/sim.log"
grep -q '^PASS' "$out/sim.log"
