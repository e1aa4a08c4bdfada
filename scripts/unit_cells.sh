#!/bin/bash
# Cell count of each unit
set -eo pipefail
cd "$(dirname "$0")/.."
root=$PWD
out=${UNIT_CELLS_DIR:-$root/build/unit_cells}
period=${UNIT_CELLS_PERIOD_PS:-889}
units=${UNIT_CELLS_UNITS:-"dbf_edge_lane dbf_output_unit dbf_write_rotate dbf_read_rotate dbf_input_writer dbf_stripe_scheduler dbf_window_merge dbf_ring_node dbf_settings_cdc dbf_param_writer dbf_line_store_if dbf_bank_arbiter dbf_bank_ram"}
jobs=${UNIT_CELLS_JOBS:-4}
mkdir -p "$out"

# Collect the SS libraries that the flow may use, and the flow's excluded cells.
lib=$FLOW_HOME/platforms/asap7/lib/NLDM
lef=$FLOW_HOME/platforms/asap7/lef
libs=""
for vt in RVT LVT SLVT; do
  for group in AO INVBUF OA SIMPLE; do
    libs="$libs $(ls $lib/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)"
  done
done
seq=$lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
files=$(python3 -c "import json; print(' '.join('$root/' + f for f in json.load(open('design.json'))['files']))")
dont="-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG* -dont_use DFFHQx4_ASAP7_75t_*"
libargs=""
for l in $libs; do
  libargs="$libargs -liberty $l"
done

# Map with the flow's ABC area script and its driver and load.
cat > "$out/abc.script" <<ABC
strash
dch
map -B 0.9
topo
stime -c
buffer -c
upsize -c
dnsize -c
ABC
printf "set_driving_cell BUFx2_ASAP7_75t_R\nset_load 3.898\n" > "$out/abc.constr"

# Synthesize one unit alone and time it after fanout repair, with no wire load.
synthesize() {
  local module=$1
  local dir=$out/$module
  mkdir -p "$dir"
  cat > "$dir/synth.ys" <<YS
read_liberty -lib $lib/fakeram7_64x256.lib
read_liberty -lib $lib/fakeram7_256x32.lib
read_liberty -lib -ignore_miss_func $seq
read_slang $files --top $module
hierarchy -top $module
synth -flatten -top $module -noabc
dfflibmap -liberty $seq $dont
opt
setundef -zero
abc -script $out/abc.script $libargs $dont -constr $out/abc.constr -D $period
opt_clean -purge
tee -o $dir/stat.txt stat
write_verilog -noattr $dir/netlist.v
YS
  yosys -q -l "$dir/yosys.log" -s "$dir/synth.ys" > /dev/null
  cat > "$dir/timing.tcl" <<STA
read_lef $lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} { read_lef $lef/asap7sc7p5t_28_\${flavor}_1x_220121a.lef }
read_lef $lef/fakeram7_64x256.lef
read_lef $lef/fakeram7_256x32.lef
foreach l {$libs $seq $lib/fakeram7_64x256.lib $lib/fakeram7_256x32.lib} { read_liberty \$l }
read_verilog $dir/netlist.v
link_design $module
set clocks [get_ports -quiet *clk*]
create_clock -name clk -period $period \$clocks
set_input_delay 0 -clock clk [delete_from_list [all_inputs] \$clocks]
set_output_delay 0 -clock clk [all_outputs]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
repair_design
report_checks -path_delay max -format full -digits 1 > $dir/worst_path.txt
puts "worst_slack [sta::format_time [sta::worst_slack_cmd max] 1]"
exit
STA
  openroad -no_init -no_splash -exit -threads 1 "$dir/timing.tcl" > "$dir/timing.log" 2>&1
}

# Run the units side by side.
for module in $units; do
  echo "unit_cells: synthesizing $module"
  synthesize "$module" > "$out/$module.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    sleep 2
  done
done
wait

# Print one row per unit, and fail on a unit without figures.
status=0
printf "%-22s %8s %7s %10s\n" unit cells flops slack_ps | tee "$out/unit_cells.txt"
for module in $units; do
  stat=$out/$module/stat.txt
  cells=$(awk '/ cells$/ {print $1; exit}' "$stat" 2>/dev/null || true)
  flops=$( (grep -E "DFFHQN|DLL" "$stat" 2>/dev/null || true) | awk '{sum += $1} END {print sum + 0}')
  slack=$(awk '/^worst_slack/ {print $2}' "$out/$module/timing.log" 2>/dev/null || true)
  if [ -z "$cells" ] || [ -z "$slack" ]; then
    echo "unit_cells: $module has no cell count or slack (see $out/$module.log)"
    status=1
    continue
  fi
  printf "%-22s %8s %7s %10s\n" "$module" "$cells" "$flops" "$slack" | tee -a "$out/unit_cells.txt"
done
exit $status
