# Warp engine

The warp engine is the color-breakup compensation stage of an AR display
processor. It takes both eyes' color-sequential fields from the host over eight
8b/10b lanes, keeps a 16-row strip of every color plane in 48 SRAM banks, and
warps every field to its own illumination time: an affine warp per field plus
a per-tile motion vector scaled by the field's time offset, filtered 4 by 4
(vertical cubic, horizontal `H_TAPS` taps). It delivers eight samples per
1.0 GHz core cycle to the panel interface. The block is implemented in ASAP7 as
one die, `warp_engine`, with eight hardened `warp_lane` partitions, 48
`fakeram_256x128` banks and a `fakeram7_256x32` motion-vector table.

The design is not signed off. See Status below.

## Documents

| document | content |
|---|---|
| doc/specification.rst | function, formats, supported warp, strip, link, clocks, pipeline |
| doc/interface.rst | ports, timing budgets, pose and ring formats, registers, resets |
| doc/design_review.rst | review findings and the runs that cover them |
| doc/verification.rst | testbench runs and what they check |
| doc/partition.rst | physical plan of `warp_lane` |
| doc/floorplan.rst | physical plan of `warp_engine` |
| runs/ | runs table and run records |

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with read_slang,
Verilator 5, Icarus Verilog, and Python 3 with pytest. Only a `signoff` run
that ends in SIGNOFF PASS counts as signed off.

## Test

    make ci

runs the model's tests, `signoff run --only lock,design,bench` at both levels,
`signoff run --early` at both levels, the partition's flow through global
placement with its constraint and supply checks, and the floorplan check.
`make signoff` rebuilds every level and runs the whole sign-off.

## Status

| target | specification | measured | run |
|---|---|---|---|
| sustained output | 6.1 samples/cycle | not yet measured | |
