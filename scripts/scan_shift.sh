#!/usr/bin/env bash
# Pupuke-DBF scan shift simulation
set -euo pipefail

netlist=${1:?usage: scan_shift.sh NETLIST CHAIN_FILE OUTPUT_DIR}
chain_file=${2:?usage: scan_shift.sh NETLIST CHAIN_FILE OUTPUT_DIR}
output_dir=${3:?usage: scan_shift.sh NETLIST CHAIN_FILE OUTPUT_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
for input in "$netlist" "$chain_file"; do
  if [[ ! -r $input ]]; then
    echo "scan_shift: cannot read $input"
    exit 1
  fi
done
mkdir -p "$output_dir"

# Trace the chains in the netlist and check them against the chain file.
echo "scan_shift: tracing the chains of $netlist"
SCAN_NETLIST=$netlist SCAN_CHAINS=$chain_file SCAN_TABLE=$output_dir/chains.txt \
  openroad -no_splash -exit "$root/scripts/scan_shift.tcl" | tee "$output_dir/trace.log"
grep -q "^scan_trace: wrote" "$output_dir/trace.log"

# compile
echo "scan_shift: compiling"
iverilog -g2012 -o "$output_dir/scan_shift.vvp" -s scan_shift_tb "$root/tb/scan_shift_tb.sv" "$root/tb/asap7_cells.v" \
  "$root/tb/models/macro_access_pkg.sv" "$root/tb/models/fakeram7_64x256.sv" "$root/tb/models/fakeram7_256x32.sv" "$netlist"

# Shift, and pass only on the verdict line.
echo "scan_shift: simulating"
vvp -n "$output_dir/scan_shift.vvp" "+chains=$output_dir/chains.txt" | tee "$output_dir/scan_shift.log"
grep -qx "scan_shift: passed" "$output_dir/scan_shift.log"
