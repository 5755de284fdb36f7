#!/usr/bin/env bash
# Scan shift simulation

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
netlist=${NETLIST:?set NETLIST to the netlist to simulate}
chains=${CHAINS:?set CHAINS to the chain list of the scan stitch}
work=${WORK:-$root/build/scan}
mkdir -p "$work"
export TERM=${TERM:-xterm} TMPDIR=${TMPDIR:-/tmp}

# Check the inputs
for file in "$netlist" "$chains"; do
  if [ ! -s "$file" ]; then
    echo "scan_shift: FAIL, $file is missing or empty"
    exit 2
  fi
done
lengths=$(awk 'NF >= 2 { printf "+length%d=%d ", $1, $2 }' "$chains")
echo "Scan shift: $netlist, chains from $chains"

# Build the cell models from the slow-corner liberty of every Vt
# The functions are mapped onto simple gates, which Icarus evaluates in about half the time. Muxes are left
# out of the mapping, since Icarus took nine times as long to compile the netlist with them.
start=$SECONDS
script=""
for library in "$flow_home"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib*; do
  script+="read_liberty -ignore_miss_func $library; "
done
yosys -q -p "$script abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT; opt_clean; write_verilog -noattr $work/cells.v"
echo "Scan shift: cell models built in $((SECONDS - start)) s"

# Give the physical cells, which have no pins and no liberty, empty models
{ grep -hoE '^\s*[A-Za-z0-9_]+\s+\S+\s*\(\);' "$netlist" || true; } | awk '{ print $1 }' | sort -u |
  sed 's/.*/module & (); endmodule/' > "$work/physical.v"

# Compile
start=$SECONDS
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$root/tb/scan_shift_tb.sv" "$root/tb/scan_icg.v" "$work/cells.v" "$work/physical.v" \
  "$root"/rtl/models/*.v "$netlist"
echo "Scan shift: compiled in $((SECONDS - start)) s"

# Shift through every chain
start=$SECONDS
status=0
# shellcheck disable=SC2086
vvp -n "$work/scan_shift.vvp" $lengths | tee "$work/scan_shift.log" || status=$?
echo "Scan shift: simulated in $((SECONDS - start)) s"
if [ "$status" -ne 0 ] || ! grep -qE "^Scan shift: ([0-9]+) of \1 chains passed" "$work/scan_shift.log"; then
  echo "scan_shift: FAIL"
  exit 1
fi
echo "scan_shift: PASS"
