#!/bin/bash
# Four-state simulation run
set -u

folder=$1
top_netlist=$2
engine_netlist=$3
shift 3

here=$(cd "$(dirname "$0")" && pwd)
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
delay_module=${FOURSTATE_VPI:-build/fourstate/flop_delay.vpi}

# Refuse to judge without every input
for file in "$top_netlist" "$engine_netlist" "$delay_module" \
    "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
    "$srams/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  if [ ! -f "$file" ]; then
    echo "FOURSTATE FAIL: missing $file"
    exit 1
  fi
done
mkdir -p "$folder"

# Compile with specify paths, so that flops and SRAMs can carry their output delays
echo "compiling $top_netlist and $engine_netlist into $folder/sim.vvp"
start=$(date +%s)
iverilog -g2012 -gspecify -s fourstate_tb \
  -L "$(dirname "$delay_module")" -m "$(basename "$delay_module" .vpi)" \
  -o "$folder/sim.vvp" \
  "$here/fourstate_tb.v" "$here/fourstate_watch.v" "$here/fourstate_engine_watch.v" \
  "$top_netlist" "$engine_netlist" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" \
  "$srams/RM_IHPSG13_1P_2048x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  > "$folder/compile.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  grep -v "ifnone with an edge-sensitive path\|Timing checks are not supported" "$folder/compile.log" | tail -20
  echo "FOURSTATE FAIL: iverilog stopped with status $status, see $folder/compile.log"
  exit 1
fi
echo "compiled in $(( $(date +%s) - start )) s"

# Simulate and keep the log
start=$(date +%s)
vvp -n -M "$(dirname "$delay_module")" -m "$(basename "$delay_module" .vpi)" "$folder/sim.vvp" "$@" \
  2>&1 | tee "$folder/sim.log"
status=${PIPESTATUS[0]}
echo "simulated in $(( $(date +%s) - start )) s"

# Judge by the last verdict line
verdict=$(grep '^FOURSTATE ' "$folder/sim.log" | tail -1)
if [ $status -ne 0 ]; then
  echo "FOURSTATE FAIL: vvp stopped with status $status, see $folder/sim.log"
  exit 1
fi
if [ "$verdict" != "FOURSTATE PASS" ] || grep -q '^FOURSTATE FAIL' "$folder/sim.log"; then
  echo "FOURSTATE FAIL: see $folder/sim.log"
  exit 1
fi
exit 0
