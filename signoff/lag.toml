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
