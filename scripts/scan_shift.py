#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan shift simulation through every chain
# ============================================================================

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

PREFIX = "sky130_fd_sc_hd__"
SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"

# Cycles shifted after the longest chain is full
WINDOW = 256

# Shift-mode levels of the mode ports; other inputs are held low
MODE_LEVELS = {
    "rst_n": "1'b1",
    "apb_presetn": "1'b1",
    "test_mode": "1'b1",
    "scan_en": "1'b1",
}
CLOCKS = ("clk", "apb_pclk")

SRAM_STUB = f"""`timescale 1ns / 1ps
module {SRAM} (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);
  assign dout0 = '0;
  assign dout1 = '0;
endmodule
"""


def fail(message):
    print(f"scan_shift: {message}")
    print("FAIL")
    sys.exit(1)


def plain_name(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]")


# ----------------------------------------------------------------------------
# Chains file
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or not (fields[0].isdigit() and fields[1].isdigit()):
            fail(f"{path}:{number}: expected chain, position, instance and domain")
        chain, position, instance, domain = fields
        entries = chains.setdefault(int(chain), [])
        if int(position) != len(entries):
            fail(f"{path}:{number}: position {position} out of order")
        entries.append((plain_name(instance), domain))
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path}: chains must be numbered from 0 without gaps")
    return [chains[index] for index in range(len(chains))]


# ----------------------------------------------------------------------------
# Netlist: top ports, instances, physical-only cells stripped
# ----------------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
EMPTY_INSTANCE = re.compile(r"^\s*\S+\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\)\s*;\s*$")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\w+)\s*;")
WIRE = re.compile(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)")


def read_netlist(path, top, stripped_path):
    ports = {}
    cells = {}
    wires = set()
    stripped = 0
    in_top = False
    with open(path) as source, open(stripped_path, "w") as output:
        for line in source:
            if line.startswith("module "):
                in_top = line.split()[1].split("(")[0] == top
            if in_top:
                port = PORT.match(line)
                if port:
                    width = abs(int(port.group(3)) - int(port.group(4))) + 1 if port.group(2) else 1
                    ports[port.group(5)] = (port.group(1), width)
                wire = WIRE.match(line)
                if wire:
                    wires.add(plain_name(wire.group(1)))
                if EMPTY_INSTANCE.match(line):
                    stripped += 1
                    continue
                instance = INSTANCE.match(line)
                if instance and instance.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                    cells[plain_name(instance.group(2))] = instance.group(1)
            output.write(line)

    # Verilog gives nets and instances one name space, so every simulator
    # rejects a netlist that reuses a name.
    shared = sorted(wires.intersection(cells))
    if shared:
        fail(f"{len(shared)} instances share their name with a net, for example {shared[0]}")
    return ports, cells, stripped


def is_scan_flop(cell):
    return cell.startswith(PREFIX + "sdf") or cell.startswith(PREFIX + "sedf")


def is_latch(cell):
    return cell.startswith(PREFIX + "dl")


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def write_testbench(path, top, ports, chain_count, cycles):
    connections = []
    for name, (direction, width) in sorted(ports.items()):
        if name in CLOCKS:
            connections.append(f".{name}(clock)")
        elif name in MODE_LEVELS:
            connections.append(f".{name}({MODE_LEVELS[name]})")
        elif name == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif name == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif direction == "input":
            connections.append(f".{name}({width}'b0)")
    joined = ",\n    ".join(connections)
    path.write_text(f"""`timescale 1ns / 1ps
module scan_shift_tb;
  reg                     clock = 1'b0;
  reg  [{chain_count - 1}:0]           scan_in = '0;
  wire [{chain_count - 1}:0]           scan_out;
  reg  [{chain_count - 1}:0]           stimulus [0:{cycles - 1}];
  integer                 cycle;
  integer                 response;

  {top} dut (
    {joined}
  );

  always #25 clock = ~clock;

  // Inputs change at the falling edge, outputs are read 5 ns before the
  // rising edge that takes the same cycle's input.
  initial begin
    $readmemb("stimulus.txt", stimulus);
    response = $fopen("response.txt", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      @(negedge clock);
      scan_in = stimulus[cycle];
      #20;
      $fdisplay(response, "%b", scan_out);
    end
    $fclose(response);
    $finish;
  end
endmodule
""")


# ----------------------------------------------------------------------------
# Response check
# ----------------------------------------------------------------------------

def measured_delay(response, pattern, cycles):
    for delay in range(cycles - WINDOW // 2 + 1):
        if response[delay:] == pattern[:cycles - delay]:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a gate-level netlist")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("chains", type=Path)
    parser.add_argument("build", type=Path)
    parser.add_argument("--top", default="bmx")
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the whole simulation")
    arguments = parser.parse_args()

    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [kit / "primitives.v", kit / "sky130_fd_sc_hd.v"]
    for path in [arguments.netlist, arguments.chains] + models:
        if not path.is_file():
            fail(f"missing {path}")
    build = arguments.build
    build.mkdir(parents=True, exist_ok=True)
    for name in ("response.txt", "scan_shift.vvp"):
        (build / name).unlink(missing_ok=True)

    chains = read_chains(arguments.chains)
    chain_count = len(chains)
    lengths = [sum(domain != "lockup" for _, domain in chain) for chain in chains]
    started = time.monotonic()

    # Netlist against the chains file
    netlist = build / "netlist.v"
    ports, cells, stripped = read_netlist(arguments.netlist, arguments.top, netlist)
    print(f"scan_shift: {len(cells)} instances, {stripped} physical-only cells stripped")
    for name in ("scan_in", "scan_out"):
        if ports.get(name, (None, 0))[1] != chain_count:
            fail(f"port {name} is not {chain_count} bits wide as the chains file requires")
    missing = sorted(name for name in CLOCKS + tuple(MODE_LEVELS) if name not in ports)
    if missing:
        fail(f"top {arguments.top} lacks ports {' '.join(missing)}")
    listed = set()
    for chain in chains:
        for instance, domain in chain:
            cell = cells.get(instance)
            if cell is None:
                fail(f"{instance} of the chains file is not in the netlist")
            if not (is_latch(cell) if domain == "lockup" else is_scan_flop(cell)):
                fail(f"{instance} is a {cell}, not a {'latch' if domain == 'lockup' else 'scan flop'}")
            if instance in listed:
                fail(f"{instance} is listed twice")
            listed.add(instance)
    unlisted = sorted(name for name, cell in cells.items() if is_scan_flop(cell) and name not in listed)
    if unlisted:
        fail(f"{len(unlisted)} scan flops are in no chain, for example {unlisted[0]}")

    # Stimulus: random runs of 1 to 12 equal bits, seeded by chain. Runs
    # rather than random bits cut the switching in the functional logic,
    # which sets the run time.
    cycles = max(lengths) + WINDOW
    patterns = []
    for chain in range(chain_count):
        generator = random.Random(1000 + chain)
        bits = []
        level = generator.choice("01")
        while len(bits) < cycles:
            bits += level * generator.randint(1, 12)
            level = "1" if level == "0" else "0"
        patterns.append("".join(bits[:cycles]))
    with open(build / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(patterns[chain][cycle] for chain in reversed(range(chain_count))) + "\n")

    # Build and run
    (build / "sram_stub.v").write_text(SRAM_STUB)
    write_testbench(build / "scan_shift_tb.sv", arguments.top, ports, chain_count, cycles)

    # UNIT_DELAY sets clock to output of every flop to 1 ns, so no zero-delay
    # race can occur across the clock gates and buffers.
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                       "-o", "scan_shift.vvp"] + [str(path.resolve()) for path in models] + \
                      ["sram_stub.v", "netlist.v", "scan_shift_tb.sv"]
    run_command = ["vvp", "-n", "scan_shift.vvp"]
    for label, command in (("compile", compile_command), ("simulation", run_command)):
        log_path = build / f"{label}.log"
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, cwd=build, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                process.wait(timeout=max(1, arguments.timeout - (time.monotonic() - started)))
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                fail(f"{label} timed out after {arguments.timeout} s (log {log_path})")
        # A clean netlist compiles without a warning, so any warning fails
        log_text = log_path.read_text()
        if process.returncode != 0 or re.search(r"\b(error|warning)\b", log_text, re.IGNORECASE):
            print(log_text[-3000:])
            fail(f"{label} failed (log {log_path})")
    elapsed = time.monotonic() - started

    response_path = build / "response.txt"
    lines = response_path.read_text().split() if response_path.is_file() else []
    if len(lines) != cycles or any(len(line) != chain_count for line in lines):
        fail(f"{response_path} holds {len(lines)} of {cycles} cycles")

    # Delay and pattern of every chain
    failures = 0
    for chain in range(chain_count):
        response = "".join(line[chain_count - 1 - chain] for line in lines)
        length = lengths[chain]
        latches = len(chains[chain]) - length
        flushed = response[length:]
        expected = patterns[chain][:cycles - length]
        delay = measured_delay(response, patterns[chain], cycles)
        problems = []
        if re.search("[xXzZ]", flushed):
            problems.append(f"unknown output {flushed.lower().count('x') + flushed.lower().count('z')} times after the flush")
        if flushed != expected:
            if delay is None:
                others = [other for other in range(chain_count)
                          if other != chain and measured_delay(response, patterns[other], cycles) is not None]
                problems.append("shifts chain " + ", ".join(map(str, others)) + "'s pattern" if others
                                else "does not reproduce its pattern at any delay")
            else:
                problems.append(f"delay differs from the {length} flops of the chains file")
        if "01" not in expected or "10" not in expected:
            problems.append("pattern lacks a rising or falling transition")
        status = "FAIL (" + "; ".join(problems) + ")" if problems else "PASS"
        shown = "none" if delay is None else str(delay)
        print(f"chain {chain}: {length:5d} flops, {latches} lockup, delay {shown:>5}, {status}")
        failures += bool(problems)

    print(f"scan_shift: {chain_count} chains, {sum(lengths)} flops, {cycles} cycles in {elapsed:.0f} s")
    if failures:
        print(f"FAIL: {failures} of {chain_count} chains")
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
