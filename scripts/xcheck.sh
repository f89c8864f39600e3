#!/usr/bin/env bash
# four-state check of a netlist after reset, with Icarus
set -euo pipefail
netlist=$1
work=$2
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$work"

# Icarus needs the SRAM model's memory declared before its first use, so it
# reads a run-time copy with that one line moved up.
sram=sky130_sram_2kbyte_1rw1r_32x512_8
declaration='reg \[DATA_WIDTH-1:0\]    mem \[0:RAM_DEPTH-1\];'
grep -q "$declaration" "$kit/sky130_sram_macros/verilog/$sram.v"
sed -e "/$declaration/d" -e "/^  reg  csb0_reg;/i\\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" \
  "$kit/sky130_sram_macros/verilog/$sram.v" > "$work/$sram.v"

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$work/xcheck.vvp" -s lag_xcheck_tb \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$work/$sram.v" "$netlist" tb/lag_xcheck_tb.v > "$work/compile.log" 2>&1 || { tail -20 "$work/compile.log"; exit 1; }
vvp -n "$work/xcheck.vvp" > "$work/run.log" 2>&1 || true
grep -E "XCHECK" "$work/run.log"
grep -q "^XCHECK PASS" "$work/run.log" && ! grep -q "^XCHECK FAIL" "$work/run.log"
