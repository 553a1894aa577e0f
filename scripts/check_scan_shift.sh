#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

netlist=${1:?usage: check_scan_shift.sh NETLIST CHAINS WORK}
chains=${2:?usage: check_scan_shift.sh NETLIST CHAINS WORK}
work=${3:?usage: check_scan_shift.sh NETLIST CHAINS WORK}
name=scan_shift

fail() {
  echo "FAIL $name $1"
  exit 1
}

# Check the inputs
for path in "$netlist" "$chains"; do
  [[ -f $path ]] || fail "- cannot run: $path is missing"
done
command -v iverilog > /dev/null || fail "- cannot run: iverilog is not on PATH"
mkdir -p "$work"
echo "$name: netlist $netlist, chains $chains"

# Generate the cell models for every flavour.
# Flops and latches get 50 ps clock to output, because the zero-delay clock
# tree buffers would otherwise let new data race the edge that launched it.
python3 scripts/kit_models.py "$work/cells.v" --clock-to-output 0.05 --no-timing \
  || fail "- cannot run: the cell models could not be generated"

# Trace the chains in the netlist and compare them with the definition
python3 scripts/scan_chains.py "$netlist" "$chains" "$work/plusargs.txt" --models "$work/cells.v" models/*.sv \
  | tee "$work/trace.log"
(( PIPESTATUS[0] == 0 )) || fail "- the netlist does not match the chain definition ($(tail -1 "$work/trace.log"))"

# Compile and shift
echo "$name: compiling with iverilog"
start=$(date +%s)
iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb tests/scan_shift_tb.sv "$netlist" "$work/cells.v" models/*.sv \
  > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; fail "- cannot run: iverilog failed"; }
echo "$name: simulating"
# shellcheck disable=SC2046
vvp -n "$work/shift.vvp" $(cat "$work/plusargs.txt") 2>&1 | tee "$work/shift.log"
echo "$name: $(( $(date +%s) - start )) s"

# Judge by the testbench's last word
flops=$(grep -o '+length[0-9]*=[0-9]*' "$work/plusargs.txt" | cut -d= -f2 | sort -n)
latches=$(grep -o '[0-9]* lockup latches' "$work/trace.log" | awk '{total += $1} END {print total + 0}')
figure="$(grep -c '+length' "$work/plusargs.txt") chains of $(head -1 <<< "$flops") to $(tail -1 <<< "$flops") flops, $latches lockup latches"
verdict=$(grep -E '^(PASS|FAIL) ' "$work/shift.log" | tail -1)
case $verdict in
  PASS*) echo "PASS $name $figure, each shifts exactly its length" ;;
  FAIL*) fail "$figure: ${verdict#FAIL } shift wrong data ($(grep -m1 'wrong bits\|expected' "$work/shift.log" | sed 's/^scan_shift_tb: //'))" ;;
  *) fail "$figure: the simulation gave no verdict" ;;
esac
