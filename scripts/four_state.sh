#!/usr/bin/env bash
# Pupuke-DBF four-state netlist simulation
set -euo pipefail

netlist=${1:?usage: four_state.sh NETLIST OUTPUT_DIR [PLUSARGS]}
output_dir=${2:?usage: four_state.sh NETLIST OUTPUT_DIR [PLUSARGS]}
shift 2
root=$(cd "$(dirname "$0")/.." && pwd)
if [[ ! -r $netlist ]]; then
  echo "four_state: cannot read $netlist"
  exit 1
fi
mkdir -p "$output_dir"

# compile
echo "four_state: compiling $netlist"
iverilog -g2012 -o "$output_dir/four_state.vvp" -s four_state_tb "$root/tb/four_state_tb.sv" "$root/tb/asap7_cells.v" \
  "$root/tb/models/macro_access_pkg.sv" "$root/tb/models/fakeram7_64x256.sv" "$root/tb/models/fakeram7_256x32.sv" "$netlist"

# Run, and pass only on the verdict line, so that a crash or a missing line fails.
echo "four_state: simulating"
vvp -n "$output_dir/four_state.vvp" "$@" | tee "$output_dir/four_state.log"
grep -qx "four_state: passed" "$output_dir/four_state.log"
