#!/bin/bash
# Testbench runs at another lane count
# Usage: LANES=4 WORK=build/bench_lanes4 scripts/bench_lanes.sh
set -u

lanes=${LANES:-4}
work=${WORK:-build/bench_lanes$lanes}

# Copy the RTL with the lane count of tq_top changed
rm -rf "$work"
mkdir -p "$work/rtl"
cp rtl/*.v "$work/rtl/"
sed -i "s/^  parameter LANES = [0-9]*$/  parameter LANES = $lanes/" "$work/rtl/tq_top.v"
if ! grep -q "^  parameter LANES = $lanes$" "$work/rtl/tq_top.v"; then
  echo "bench-lanes: FAIL, the LANES parameter of tq_top was not found"
  exit 1
fi

# Build the bench as sign-off does
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
sources=""
for file in $files; do
  case "$file" in
    rtl/*) sources="$sources $work/$file" ;;
    *) sources="$sources $file" ;;
  esac
done
echo "bench-lanes: building the bench at LANES = $lanes"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module tq_tb \
    -j 4 -Mdir "$work/obj" $sources rtl/models/*.v tb/scan_icg.v tb/tq_tb.sv > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "bench-lanes: FAIL, the bench did not build"
  exit 1
fi

# Run every entry of design.json
failed=0
count=0
while IFS= read -r plusargs; do
  count=$((count + 1))
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$work/$name.log"
  timeout 300 "$work/obj/Vtq_tb" $plusargs +lanes=$lanes +period_ns=1.0 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    echo "PASS $name: $(grep -E '^longest|^FIGURE block' "$log" | tr '\n' ' ')"
  else
    echo "FAIL $name: $(grep -E 'BENCH FAIL' "$log" | head -1) (exit $status)"
    failed=$((failed + 1))
  fi
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

if [ $count -eq 0 ]; then
  echo "bench-lanes: FAIL, no runs found in design.json"
  exit 1
fi
if [ $failed -ne 0 ]; then
  echo "bench-lanes: FAIL, $failed of $count runs failed at LANES = $lanes"
  exit 1
fi
echo "bench-lanes: PASS, $count runs at LANES = $lanes"
