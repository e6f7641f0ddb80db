#!/usr/bin/env bash
# Four-state reset simulation of a netlist in Icarus
set -euo pipefail

netlist=${1:?usage: fourstate.sh NETLIST [WORK_DIR]}
work=${2:-build/fourstate/$(basename "$netlist" .v)}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

[ -f "$netlist" ] || { echo "fourstate: FAIL: missing netlist $netlist"; exit 1; }
command -v iverilog >/dev/null || { echo "fourstate: FAIL: iverilog not found"; exit 1; }
mkdir -p "$work/cells"

# Derive the LVT and SLVT cell models from the kit's RVT ones, outside the repository
echo "fourstate: preparing cell models in $work/cells"
for model in "$cells"/asap7sc7p5t_*_RVT_TT_*.v; do
  name=$(basename "$model")
  cp "$model" "$work/cells/$name"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$model" > "$work/cells/${name/RVT/LVT}"
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' "$model" > "$work/cells/${name/RVT/SLVT}"
done

# Compile the netlist with the cell and macro models
echo "fourstate: compiling $netlist"
iverilog -g2012 -o "$work/sim.vvp" -s fourstate_tb \
  tests/fourstate/fourstate_tb.v "$netlist" macros/*.sv "$work"/cells/*.v \
  > "$work/compile.log" 2>&1 || { grep -v "sorry" "$work/compile.log" | head -20; echo "fourstate: FAIL: compile error"; exit 1; }

# Simulate and read the verdict
echo "fourstate: simulating"
timeout 600 vvp -n "$work/sim.vvp" > "$work/sim.log" 2>&1 || { tail -5 "$work/sim.log"; echo "fourstate: FAIL: simulator stopped"; exit 1; }
grep "^fourstate:" "$work/sim.log" || true
if grep -q "^FOURSTATE PASS" "$work/sim.log"; then
  echo "fourstate: PASS $netlist"
else
  grep "^FOURSTATE" "$work/sim.log" || echo "fourstate: no verdict in $work/sim.log"
  echo "fourstate: FAIL $netlist"
  exit 1
fi
