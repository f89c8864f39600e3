include = "signoff/lag.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lag/1_synth.v"
odb = "build/lag/6_final.odb"
gds = "build/lag/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through its own two-stage synchronizer"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after placement"

# memory pins
[[timing.macro_pin]]
name = ["u_tx_arb*/u_sram/u_macro/addr0*", "u_tx_arb*/u_sram/u_macro/wmask0*", "u_tx_arb*/u_sram/u_macro/addr1*",
        "u_rx_arb*/u_sram/u_macro/addr0*", "u_rx_arb*/u_sram/u_macro/wmask0*", "u_rx_arb*/u_sram/u_macro/addr1*"]
reason = "the SRAM Liberty limits these pins to a 0.04 ns transition, which no kit cell can drive; the SDC holds them to 1.5 ns"
