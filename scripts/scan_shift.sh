#!/usr/bin/env bash
# shift simulation through every scan chain of a netlist, with Icarus
set -euo pipefail
netlist=$1
chains=$2
work=$3
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$work"

# chain lengths from the flow's chain report
plusargs=$(awk '/^chain [0-9]+ clock/ {printf "+length%02d=%d ", $2, $6}' "$chains")
[ "$(echo "$plusargs" | wc -w)" -eq 16 ] || { echo "SCAN FAIL: $chains does not list 16 chains"; exit 1; }

# Icarus needs the SRAM model's memory declared before its first use.
sram=sky130_sram_2kbyte_1rw1r_32x512_8
declaration='reg \[DATA_WIDTH-1:0\]    mem \[0:RAM_DEPTH-1\];'
grep -q "$declaration" "$kit/sky130_sram_macros/verilog/$sram.v"
sed -e "/$declaration/d" -e "/^  reg  csb0_reg;/i\\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" \
  "$kit/sky130_sram_macros/verilog/$sram.v" > "$work/$sram.v"

# Flops and latches switch 1 ns after their clock edge and other cells have
# no delay. With no delay at all, a flop whose clock passes more buffers than
# the flop ahead of it in the chain takes that flop's new value. Shift hold on
# the real clock tree is left to sign-off timing.
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$work/scan.vvp" -s lag_scan_tb \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$work/$sram.v" "$netlist" tb/lag_scan_tb.v > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; exit 1; }
vvp -n "$work/scan.vvp" $plusargs > "$work/run.log" 2>&1 || true
grep -E "SCAN" "$work/run.log"
grep -q "^SCAN PASS" "$work/run.log" && ! grep -q "^SCAN FAIL" "$work/run.log"
