#!/bin/sh
# ============================================================================
# run.sh : build the testbench with Verilator and run its plusargs list
# ============================================================================
# Usage, from the repository root: tb/run.sh [plusargs ...]
# With no arguments every run of the bench list below is made in turn.

set -e
root=$(cd "$(dirname "$0")/.." && pwd)
work="${BENCH_WORK:-$root/build/tb}"
mkdir -p "$work"

# run-time models: the SRAM without access printing, and the kit clock gate
sram="$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v"
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram" > "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v"
cat > "$work/clock_gate_model.v" <<'EOF'
module sky130_fd_sc_hd__sdlclkp_4 (output GCLK, input SCE, input GATE, input CLK);
  reg enable_latch;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

files="$root/rtl/bmx_pkg.sv $(ls "$root"/rtl/*.sv | grep -v bmx_pkg.sv)"
cd "$root"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  -DFUNCTIONAL -DUNIT_DELAY=#0 --x-initial unique --x-assign unique \
  -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --Mdir "$work/obj" --top-module bmx_tb -o bench \
  $files "$work/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$work/clock_gate_model.v" tb/bmx_tb.sv ${BENCH_EXTRA:-} \
  > "$work/build.log" 2>&1 || { grep -m 5 '%Error' "$work/build.log"; exit 1; }

run() {
  name=$(echo "$*" | tr ' +' '_.')
  start=$(date +%s.%N)
  "$work/obj/bench" "$@" +period_ns=12.5 > "$work/run$name.log" 2>&1 || true
  finish=$(date +%s.%N)
  printf '%-58s %-11s %6.1f s\n' "$*" "$(grep -o "^BENCH [A-Z]*" "$work/run$name.log" | tail -n 1 || true)" \
    "$(echo "$finish - $start" | bc)"
}

if [ $# -gt 0 ]; then
  run "$@"
  exit 0
fi
run +test=workload
run +test=cases +case=k16_auto,k2_held,k7_custom,chain_stress,solve_wait +seed=11
run +test=cases +case=back_to_back,singular,pa_recover +seed=12
run +test=cases +case=length +seed=13
run +test=cases +case=binner +seed=14 +apb_period_ps=20300
run +test=reset_core +seed=21
run +test=reset_apb +seed=22 +apb_period_ps=20400
run +test=reset_both +seed=23 +apb_period_ps=19700
run +test=pacing_k2 +seed=31
run +test=pacing_k4 +seed=32 +apb_period_ps=20200
run +test=bin_clear +seed=41
run +test=ordering +seed=51
