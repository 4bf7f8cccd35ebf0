#!/usr/bin/env bash
# usage: checks/four_state.sh BUILD_DIR [RTL files; default: the top's list in designs/fingerprint_checker.json]
set -u
build=$1
shift
mkdir -p "$build"
if [ $# -gt 0 ]; then
  files="$*"
else
  files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/fingerprint_checker.json"))["files"]))')
fi
clock_gate_model=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

for tool in iverilog vvp; do
  command -v $tool > /dev/null || { echo "four_state: FAIL, $tool is not installed"; exit 1; }
done

# Icarus prints "sorry" for always_comb processes that it makes sensitive to a whole vector; they
# simulate correctly, only slower, so only errors stop the check
if ! iverilog -g2012 -o "$build/four_state.vvp" -s four_state_tb tests/four_state_tb.sv $files macros/*.v \
    "$clock_gate_model" > "$build/compile.log" 2>&1; then
  grep -E "error|syntax" "$build/compile.log" | sed 's/^/four_state: icarus: /'
  echo "four_state: FAIL, Icarus $(iverilog -V 2>&1 | head -1 | awk '{print $4}') cannot elaborate the RTL at the lines above, so nothing was simulated"
  exit 1
fi

timeout 900 vvp -n "$build/four_state.vvp" > "$build/simulation.log" 2>&1
status=$?
grep "^four_state:" "$build/simulation.log"
if [ $status -ne 0 ] || ! grep -q "^four_state: PASS" "$build/simulation.log"; then
  [ $status -ne 0 ] && echo "four_state: FAIL, vvp stopped with exit code $status"
  grep -q "^four_state: FAIL" "$build/simulation.log" || echo "four_state: FAIL, no verdict, see $build/simulation.log"
  exit 1
fi
echo "four_state: checked the 57 one-bit outputs at every clk and apb_clk falling edge from 8 apb_clk cycles after both resets assert, through store, load, read and APB traffic, a fabric reset alone and an APB reset alone; not checked: buses, scan_out, behaviour, and netlists (gate simulation is signoff's)"
