#!/usr/bin/env bash
# ============================================================================
# run.sh : four-state simulation of bmx in Icarus
# ============================================================================
set -euo pipefail
cd "$(dirname "$0")/../.."

kit=${PDK_ROOT:?PDK_ROOT must point at the installed PDK}/sky130A/libs.ref
out=${FOURSTATE_OUT:-build/fourstate}
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Run-time copy of the SRAM model
# ----------------------------------------------------------------------------

# VERBOSE is set to 0 because the model prints every access otherwise, and
# the memory is declared ahead of its first use because Icarus rejects the
# forward reference.
sram=$kit/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
sed -e '1i `timescale 1ns/1ps' \
    -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
    -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
    -e '/parameter T_HOLD/a reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' \
  "$sram" > "$out/sram_model.v"

if ! grep -q 'parameter VERBOSE = 0' "$out/sram_model.v" \
   || [ "$(grep -c 'mem \[0:RAM_DEPTH-1\];' "$out/sram_model.v")" -ne 1 ]; then
  echo "FAIL: the SRAM model copy was not edited as expected"
  exit 1
fi

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# FOURSTATE_RTL names another RTL folder with the same files, such as a
# patched copy, and FOURSTATE_BLOCK_ID the ID register value it reads
rtl=${FOURSTATE_RTL:-rtl}
sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + name[3:] for name in json.load(open("design.json"))["files"]))' "$rtl")

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#0 -s bmx_fourstate_tb -o "$out/fourstate.vvp" \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$out/sram_model.v" \
  $sources \
  tests/fourstate/bmx_fourstate_tb.sv > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; echo "FAIL: compile"; exit 1; }

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

# FOURSTATE_SKIP_RESET=core or apb leaves that reset unasserted, so the run
# must then fail.
vvp -n "$out/fourstate.vvp" +skip_reset="${FOURSTATE_SKIP_RESET:-none}" ${FOURSTATE_BLOCK_ID:+"+block_id=$FOURSTATE_BLOCK_ID"} \
  > "$out/sim.log" 2>&1 || true
cat "$out/sim.log"

if grep -q '^FAIL' "$out/sim.log" || ! grep -q '^PASS' "$out/sim.log"; then
  echo "four-state check failed"
  exit 1
fi
