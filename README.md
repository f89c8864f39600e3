# lag: multi-band MIMO link aggregator

`lag` is the link aggregator of a broadband power-line modem. It sits between the MAC and four PHY lanes (two bands by two spatial streams), cuts frames into numbered 128-byte blocks with a CRC-32, stripes them over the lanes by capacity, resends what the peer does not acknowledge, and puts received blocks back in order for the MAC. It is built for sky130hd at 78.125 MHz with eight `sky130_sram_2kbyte_1rw1r_32x512_8` macros.

The layout picture appears here once the design is placed.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 12.8 ns at ss_100C_1v60 | not yet run | |
| APB clock | 20 ns | not yet run | |
| Throughput | at most 32 cycles per new block | not yet run | |
| Starting utilization | 45%, 3:2 outline | not yet run | |
| IR drop | 3% per rail | not yet run | |

## Status

Nothing is signed off. Open items stand in `signoff/pending`.

## Use

Tools: Yosys with read_slang, OpenROAD, Verilator, and the sign-off command `signoff`, all on PATH, with the sky130A PDK in `$PDK_ROOT`.

The test command, which CI runs through `.ci/run`:

    make ci

`make model` runs the protocol models (needs the Debian package rumur).

## Documents

The specification is `doc/plan.rst` with the interface in `doc/interface.rst` and the review table in `doc/design_review.rst`.
