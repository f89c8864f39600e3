include = "signoff/lag.limits.toml"
design = "design.json"
patience = 4

# The base build, the late ECO's build and the late kit release can be
# chosen on the command line (-D late=build/other).
[vars]
base = "build/lag"
late = "build/lag_late"
kit = "build/late_kit"

# The ECO changes no RTL. The reference for equivalence and the
# gate-level bench is the late kit's synthesis of that RTL, since the
# base's synthesized netlist holds cells that the late kit has no view of.
[files]
synth = "$late/1_synth.v"
odb = "$late/6_final.odb"
gds = "$late/6_final.gds"
def = "$late/6_final.def"

# late kit views
[platform]
lef = ["$kit/sky130_fd_sc_hd.tlef", "$kit/sky130_fd_sc_hd_merged.lef"]

[[corner]]
name = "ss_100C_1v60"
lib = "$kit/sky130_fd_sc_hd__ss_100C_1v60.lib"
rcx = "$kit/rules.openrcx.sky130A.max.calibre"

[[corner]]
name = "tt_025C_1v80"
lib = "$kit/sky130_fd_sc_hd__tt_025C_1v80.lib"
rcx = "$kit/rules.openrcx.sky130A.nom.calibre"

[[corner]]
name = "ff_n40C_1v95"
lib = "$kit/sky130_fd_sc_hd__ff_n40C_1v95.lib"
rcx = "$kit/rules.openrcx.sky130A.min.calibre"

# The ECO replaces cells and moves their neighbours, so only the pins and
# the outline are held here. The names under except allow * alone as a
# wildcard, and no list of them takes every standard cell while leaving the
# eight SRAMs out, so scripts/check_macros_frozen.tcl holds the SRAM
# placement to the base's instead.
[frozen]
start = "$base/6_final.odb"
keep = ["pins", "pin_order", "outline"]
reason = "the late kit ECO replaces the banned cells and repairs timing on the base's routed database, with outline, pins and SRAM placement unchanged"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories
# The layout is made with a run-time copy of the kit's LEF that gives each
# input pin a gate area, so that antenna repair protects the pins.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$late/lib/sky130_sram_2kbyte_1rw1r_32x512_8_antenna.lef"

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, each released through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_reg", "u_regs.acknowledge_reg"]
reason = "four-phase handshake of the register port, each level taken through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_addr_reg", "u_regs.held_write_reg", "u_regs.tm_wdata_reg"]
reason = "address, direction and write data are held in the APB domain from the request until its acknowledgment"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_rdata_reg"]
reason = "read data is held in the core domain from the acknowledgment until the next request, and has no reset, so a core reset does not change it"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.sync_stage_reg[1]"]
modes = ["func"]
reason = "the synchronized core reset is the asynchronous reset of a second synchronizer on pclk, which tells the APB side that the core is in reset"

# netlist
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32 bits wide at word addresses, and the interface ignores the two byte-address bits"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after synthesis and the chains are stitched after placement"

# scan ports in mode func
# The chains meet the scan ports in every mode, and the specification gives
# them a budget in mode shift only, so mode func holds them to the same.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# memory pins
[[timing.macro_pin]]
name = ["u_tx_arb*/u_sram/u_macro/addr0*", "u_tx_arb*/u_sram/u_macro/wmask0*", "u_tx_arb*/u_sram/u_macro/addr1*",
        "u_rx_arb*/u_sram/u_macro/addr0*", "u_rx_arb*/u_sram/u_macro/wmask0*", "u_rx_arb*/u_sram/u_macro/addr1*"]
reason = "the SRAM Liberty limits these pins to a 0.04 ns transition, which no kit cell can drive; the SDC holds them to 1.5 ns"
