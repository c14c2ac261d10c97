#!/bin/sh
set -eu

if [ $# -lt 2 ]; then
  echo "usage: $0 NETLIST.v|DESIGN.odb CHAINS_FILE [WORK_DIR]"
  exit 2
fi
design=$1
chains=$2
work=${3:-build/scan_shift}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
libraries=$flow_home/platforms/asap7/lib/NLDM
project=$(cd "$(dirname "$0")/.." && pwd)

for file in "$design" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "scan shift: FAIL, $file is missing or empty"
    exit 1
  fi
done
mkdir -p "$work"
log=$work/scan_shift.log

# netlist and cell models
"$project/scripts/gate_models.sh" "$design" "$work" || {
  echo "scan shift: FAIL, no netlist or models"
  exit 1
}
netlist=$work/netlist.v
models=$work/sequential.v

# the macros take no part in a shift and stay empty
yosys -q -p "read_liberty -lib $libraries/fakeram_256x64.lib $libraries/fakeram7_128x64.lib $libraries/fakeregfile_128x64.lib; write_verilog -noattr -blackboxes $work/macros.v"

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb "$models" "$work/cells.v" "$work/macros.v" \
  "$netlist" "$project/tb/scan_shift_tb.v" > "$work/compile.log" 2>&1 || {
  tail -20 "$work/compile.log"
  echo "scan shift: FAIL, the netlist did not compile"
  exit 1
}
vvp -n "$work/scan_shift.vvp" "+chains=$chains" > "$log" 2>&1 || true
grep -E '^(FAIL|scan shift)' "$log" || true
grep -q '^scan shift: PASS' "$log"
