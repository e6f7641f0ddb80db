#!/usr/bin/env bash
# Scan shift simulation of a netlist in Icarus
set -euo pipefail

netlist=${1:?usage: scan_shift.sh NETLIST CHAINS [WORK_DIR]}
chains=${2:?usage: scan_shift.sh NETLIST CHAINS [WORK_DIR]}
work=${3:-build/scan/$(basename "$netlist" .v)}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

[ -f "$netlist" ] || { echo "scan_shift: FAIL: missing netlist $netlist"; exit 1; }
[ -f "$chains" ] || { echo "scan_shift: FAIL: missing chain list $chains"; exit 1; }
command -v iverilog >/dev/null || { echo "scan_shift: FAIL: iverilog not found"; exit 1; }
mkdir -p "$work/cells"

# Derive the LVT and SLVT cell models from the kit's RVT ones, outside the repository.
# Flop outputs get 10 ps of delay: in a zero-delay netlist the clock reaches each flop
# through a different number of buffers, and a flop clocked a delta cycle late would
# otherwise take its neighbour's new value.
echo "scan_shift: preparing cell models in $work/cells"
for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
  name=$(basename "$model")
  sed -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #(0.01) (\2, /' "$model" > "$work/cells/$name"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$work/cells/$name" > "$work/cells/${name/RVT/LVT}"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$work/cells/$name" > "$work/cells/${name/RVT/SLVT}"
done
grep -q "buf #(0.01) (QN" "$work"/cells/asap7sc7p5t_SEQ_RVT_TT_*.v \
  || { echo "scan_shift: FAIL: flop output delay not applied"; exit 1; }

# Turn the chain list into a table of length and inversion
awk '$1 == "chain" { print $2, $4, ($5 == "odd") }' "$chains" > "$work/chains.tab"
count=$(wc -l < "$work/chains.tab")
[ "$count" -eq 24 ] || { echo "scan_shift: FAIL: $chains lists $count chains, not 24"; exit 1; }
echo "scan_shift: $count chains read from $chains"

# Compile the netlist with the cell and SRAM models
echo "scan_shift: compiling $netlist"
iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb \
  tests/scan/scan_shift_tb.v "$netlist" macros/*.sv "$work"/cells/*.v \
  > "$work/compile.log" 2>&1 || { grep -v "sorry" "$work/compile.log" | head -20; echo "scan_shift: FAIL: compile error"; exit 1; }

# Shift and read the verdict
echo "scan_shift: simulating"
timeout 1200 vvp -n "$work/sim.vvp" +chains="$work/chains.tab" > "$work/sim.log" 2>&1 \
  || { tail -5 "$work/sim.log"; echo "scan_shift: FAIL: simulator stopped"; exit 1; }
grep "^scan_shift:" "$work/sim.log" | head -40 || true
if grep -q "^SCAN PASS" "$work/sim.log" && ! grep -q "^SCAN FAIL" "$work/sim.log"; then
  grep "^SCAN PASS" "$work/sim.log"
  echo "scan_shift: PASS $netlist"
else
  grep "^SCAN FAIL" "$work/sim.log" || echo "SCAN FAIL: no verdict in $work/sim.log"
  echo "scan_shift: FAIL $netlist"
  exit 1
fi
