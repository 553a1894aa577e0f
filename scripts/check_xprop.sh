#!/usr/bin/env bash
# Four-state reset simulation

set -uo pipefail

netlist=${1:?usage: check_xprop.sh NETLIST WORK [rtl|netlist|auto]}
work=${2:?usage: check_xprop.sh NETLIST WORK [rtl|netlist|auto]}
source=${3:-auto}
name=xprop

fail() {
  echo "FAIL $name $1"
  exit 1
}

command -v iverilog > /dev/null || fail "- cannot run: iverilog is not on PATH"
mkdir -p "$work"
python3 scripts/kit_models.py "$work/cells.v" --clock-to-output 0.05 --no-timing \
  || fail "- cannot run: the cell models could not be generated"

# Try the RTL first; Icarus does not take every SystemVerilog construct
if [[ $source != netlist ]]; then
  mapfile -t rtl < <(python3 flow/design_info.py design.json files | tr ' ' '\n')
  echo "$name: compiling the RTL (${#rtl[@]} files) with iverilog"
  if iverilog -g2012 -o "$work/xprop.vvp" -s xcheck_tb tests/xcheck_tb.sv "${rtl[@]}" models/*.sv "$work/cells.v" \
    > "$work/compile_rtl.log" 2>&1; then
    source=rtl
  else
    echo "$name: iverilog cannot compile the RTL:"
    grep -E 'error|sorry: Overriding' "$work/compile_rtl.log" | head -10 | sed 's/^/  /'
    [[ $source == rtl ]] && fail "- cannot run: iverilog rejects the RTL"
    source=netlist
  fi
fi

# Otherwise simulate the netlist with the kit's cell models
if [[ $source == netlist ]]; then
  [[ -f $netlist ]] || fail "- cannot run: $netlist is missing"
  echo "$name: simulating the netlist $netlist instead"
  iverilog -g2012 -o "$work/xprop.vvp" -s xcheck_tb tests/xcheck_tb.sv "$netlist" models/*.sv "$work/cells.v" \
    > "$work/compile_netlist.log" 2>&1 || { tail -10 "$work/compile_netlist.log"; fail "- cannot run: iverilog rejects $netlist"; }
fi

# Run and judge by the testbench's verdict
start=$(date +%s)
vvp -n "$work/xprop.vvp" 2>&1 | tee "$work/xprop.log"
echo "$name: $(( $(date +%s) - start )) s"
verdict=$(grep -E '^(PASS|FAIL) ' "$work/xprop.log" | tail -1)
traffic=$(grep -o '[0-9]* host writes, [0-9]* completions' "$work/xprop.log")
case $verdict in
  PASS*) echo "PASS $name $source: ${verdict#PASS }, $traffic" ;;
  FAIL*) fail "$source: ${verdict#FAIL }, $traffic (first: $(grep -m1 ' is [xz] at ' "$work/xprop.log" | sed 's/^xcheck_tb: //'))" ;;
  *) fail "$source: the simulation gave no verdict" ;;
esac
