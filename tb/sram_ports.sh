#!/bin/sh
# ============================================================================
# sram_ports.sh : count how the bench's runs use the SRAM macros' two ports
# ============================================================================
# Usage, from the repository root: tb/sram_ports.sh
# Builds the bench with tb/sram_ports.sv bound to every bmx_sram, makes the
# bench's runs (tb/run.sh) and sums the reads on port 1 by what port 0 does
# on the same edge. A run that does not print its counts fails the script.

set -e
root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/tb_ports"
rm -rf "$work"
BENCH_WORK="$work" BENCH_EXTRA="tb/sram_ports.sv" "$root/tb/run.sh"
status=0
for log in "$work"/run*.log; do
  if ! grep -q "^SRAM_PORTS" "$log"; then
    echo "sram_ports: no counts in $log"
    status=1
  fi
done
cat "$work"/run*.log | awk '
  /^SRAM_PORTS/ {
    reads += $4; word += $6; row += $8; other += $10; idle += $12
  }
  END {
    if (reads == 0) { print "sram_ports: no reads counted"; exit 1 }
    printf "sram_ports: %d reads on port 1 in all runs and macros\n", reads
    printf "sram_ports: port 0 writing the same word    %10d (%.2f%%)\n", word, 100 * word / reads
    printf "sram_ports: port 0 writing the other word of the row %4d (%.2f%%)\n", row, 100 * row / reads
    printf "sram_ports: port 0 writing another row      %10d (%.2f%%)\n", other, 100 * other / reads
    printf "sram_ports: port 0 idle                     %10d (%.2f%%)\n", idle, 100 * idle / reads
  }' || status=1
exit $status
