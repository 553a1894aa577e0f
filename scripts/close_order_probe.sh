#!/bin/bash
# Close order probe

set -euo pipefail

level=${1:?usage: close_order_probe.sh rsc|rsc4 [SWEEP_SEED [TRIES]]}
sweep_seed=${2:-32}
tries=${3:-300}
case $level in
  rsc) design=design.json ;;
  rsc4) design=designs/rsc4.json ;;
  *) echo "close_order_probe: unknown level $level" >&2; exit 2 ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/$level/close_order_probe
mkdir -p "$out"

# Read the sources, defines and first clock period of the level
read_design() {
  python3 -c "
import json, sys
d = json.load(open('$design'))
b = d['bench']
if sys.argv[1] == 'files':
    print(' '.join(d['files'] + b['files']))
elif sys.argv[1] == 'defines':
    both = dict(d.get('defines') or {}, **(b.get('defines') or {}))
    print(' '.join(f'-D{k}={v}' for k, v in sorted(both.items())))
else:
    print(d['clocks'][0]['period_ns'])
" "$1"
}
files=$(read_design files)
defines=$(read_design defines)
period=$(read_design period)

# Write the macro models and the kit cells that the RTL instantiates
cat > "$out/models.sv.new" <<MODELS
\`default_nettype wire
\`timescale 1ns/1ps
\`include "$root/models/fakeram7_64x256.sv"
\`default_nettype wire
\`timescale 1ns/1ps
\`include "$root/models/fakeram7_64x28.sv"
\`default_nettype wire
\`timescale 1ns/1ps
\`include "$root/models/fakeregfile_64x64.sv"
module AO22x2_ASAP7_75t_SL(output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module ICGx2_ASAP7_75t_SL(output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
module INVx2_ASAP7_75t_SL(output wire Y, input wire A);
  assign Y = ~A;
endmodule
MODELS
if cmp -s "$out/models.sv.new" "$out/models.sv"; then
  rm "$out/models.sv.new"
else
  mv "$out/models.sv.new" "$out/models.sv"
fi

# Build the bench unless it is newer than every source
sources="$out/models.sv $files models/*.sv"
bench=$out/obj/bench
if [ -x "$bench" ] && [ -z "$(find $sources -newer "$bench" 2>/dev/null)" ]; then
  echo "close_order_probe: $bench is up to date"
else
  echo "close_order_probe: verilating $level, log in $out/verilate.log"
  rm -rf "$out/obj"
  # shellcheck disable=SC2086
  verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe --prefix Vbench \
    --top-module rsc_tb -o bench --x-initial unique --x-assign unique --output-groups 4 --output-split-cfuncs 1000 \
    $defines -I"$root/tb" -I"$root/rtl" -I"$root" "$out/models.sv" $files > "$out/verilate.log" 2>&1 \
    || { grep -m5 -A3 -i error "$out/verilate.log"; exit 1; }
  echo "close_order_probe: compiling, log in $out/compile.log"
  make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= > "$out/compile.log" 2>&1 \
    || { grep -m5 -i error "$out/compile.log"; exit 1; }
fi

# Run the sweep from the project root, with any sweep seed and number of tries; the bench lists run seeds 2 and 32
log=$out/older_sweep.seed$sweep_seed.log
echo "close_order_probe: $level, sweep seed $sweep_seed, $tries tries, log in $log"
prlimit --fsize=50000000 --core=0 --stack=1000000000 "$bench" +verilator+seed+"$sweep_seed" +test=older_sweep \
  +seed="$sweep_seed" +sweep_seed="$sweep_seed" +tries="$tries" +limit_ns=20000000 +period_ns="$period" 2>&1 \
  | tee "$log" | grep --line-buffered -E "phase|tries|ERROR|BENCH" || true
if grep -q "BENCH FAIL" "$log" || [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" != "BENCH PASS" ]; then
  echo "close_order_probe: $level failed"
  exit 1
fi
echo "close_order_probe: $level passed"
