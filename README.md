# Warp engine

The warp engine is the color-breakup compensation stage of an AR display
processor. It takes both eyes' color-sequential fields from the host over eight
8b/10b lanes, keeps a 16-row strip of every color plane in 48 SRAM banks, and
warps every field to its own illumination time: an affine warp per field plus
a per-tile motion vector scaled by the field's time offset, filtered by four
vertical cubic taps and `H_TAPS` horizontal taps. It delivers eight samples per
1.0 GHz core cycle to the panel interface. The block is implemented in ASAP7 as
one die, `warp_engine`, with eight hardened `warp_lane` partitions, 48
`fakeram_256x128` banks and a `fakeram7_256x32` motion-vector table.

![warp_engine placed](runs/warp_engine_place.png)

**The design is not signed off.** The RTL passes its bench at both levels.
The partition is built to a routed database, GDS and per-corner views, and
its whole sign-off run passes DRC, LVS, routing, equivalence, IR drop, bench,
coverage and gate simulation, with setup, slew, port buffers and one register
check still failing. The top is placed on the current RTL and its clock tree
is in trial; the top's routing, GDS and sign-off run are open. Each figure
below names its run in runs/runs.rst and the commit that made it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained output | 6.1 samples/cycle over 40,000 cycles | 6.32 | bench `workload` |
| request to first samples | 18 cycles | 14 (assertion in every run) | bench, all runs |
| lane pins to first samples | 64 cycles (own bound) | 39 | bench `latency` |
| one eye alone | about 5.3 (stated limit) | 4.83, in order | bench `one_eye` |
| bench runs | all pass | 12 of 12 at the top, and the partition's bench, coverage and gate simulation | `signoff run`, 7a3bd9e |
| top setup at placement, window cycle 1 | 1 ns | +354.2 ps slack | `top-place-4` |
| mutants, warp_lane | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `signoff-lane-2` (7a3bd9e) |
| mutants, warp_engine | 26 of 30, 14 of 20 | 22 of 30 (open), 15 of 20 | `signoff --only mutants`, 20cf45b |
| partition cells | 25,000 planned, H_TAPS 2 to 6 | 26,045 synthesized at H_TAPS 2, 24,704 placed | `lane-place-3` |
| partition setup at placement | within 5% of 1 ns | WNS 0.0 ps at SS | `lane-place-3` |
| partition utilization | 54% | 53.9% (floorplan), 52.4% placed | `lane-place-3` |
| partition SLVT share | 25% or less | 25.0% placed (6,164 of 24,704) | `lane-place-3` |
| top's own cells | 32,000 (48,000 at synthesis) | 50,652 (buffers and ties aside) | top synthesis, open |
| top setup at placement | within 5% of 1 ns | WNS -809.6 ps (core reset fan-out to the output buffer), open | `top-place-5` (34e4c31) |
| die | partitions in a row, channels 12 um or less | 862.9 x 321.8 um, channels 10.4 um | `top-place-4` |
| core_clk insertion and skew | 595 ps, 100 ps | top flops 880.6 to 1,002.6 ps, partition pins 904.5 to 959.7 ps after global route; partition's own tree 179 to 217 ps | `top-route-2` (34e4c31), open |
| lane_rclk insertion and skew | 350 ps, 80 ps | 179.5 ps mean arrival at SS in the partition | `signoff-lane-1` (8f6e7eb) |
| partition setup, routed, extracted | met at SS and FF | func SS -10.4 ps (16 window endpoints), TT and FF met, shift met | `lane-final-2` (8f6e7eb), open |
| Gray buses | 800 ps each bit, spread 200 ps | placed estimate: partition 218 ps and 59 ps, top wires under 10 ps | placement reports |
| static IR drop | 1.5% top, 0.5% partition | partition 0.30% (2.11 mV); top not run | `signoff-lane-1` (8f6e7eb) |
| DRC, LVS, antennas | clean | partition: DRC 0 on the deck, LVS pass, 0 router violations (the kit has no antenna rules); top not routed | `signoff-lane-1` (8f6e7eb) |

Placement figures are at SS with 5% OCV and the specification's uncertainty,
on ideal clocks, and are estimates. Bank figures rest on the fakeram's
typical-only timing model and are estimates too.

## Open items

- The top misses setup at placement by 809.6 ps. The worst paths are the
  synchronous core reset fanned out from one synchronizer across the die,
  and a pipelined reset tree is the planned fix. A first version of it
  broke the strip writer's unit bench and was withdrawn.
- The top's clock tree in trial (`top-cts-2`) puts the top flops at 867 to
  945 ps of core_clk insertion against 595 ps. Global route now converges
  with no overflow (`top-route-2`, runs/top_route.rst), but timing after it
  is -1,367 ps at SS and -178 ps hold at FF, so detailed route was not
  started. The top has no GDS, no extracted timing, no IR drop and no
  sign-off run, and `make signoff` stops at the top.
- The partition misses setup by 10.4 ps at SS, has 11 to 17 slew
  violations, has no port buffers, and fails one register check of its
  sign-off run (runs/lane_signoff.rst). Each stands in signoff/pending. Its
  last whole run (`signoff-lane-3`, 20cf45b) passed 23 checks.
  `runs/signoff.csv` holds that run's figures and is written by
  `signoff run --record`.
- The top's own logic is 50,652 cells against the 48,000 that the size check
  allows.
- The top's mutants are below the bar over all modules (22 of 30 against
  26 on 20cf45b). The draw changed with the RTL. Two of the eight survivors
  act only in the shift mode, and six are reset details that no test
  answers yet. The written answers in doc/verification.rst are for the
  earlier draw.
- The project's own flat timing, clock table, Gray report, SLVT share,
  floorplan, scan shift and four-state checks have not run on routed data,
  since they need the routed top. The four-state simulation runs on the RTL
  and passes (runs/excerpts/four_state_sim.txt).
- The top's early sign-off runs on its synthesized netlist with the
  partitions as functional-view black boxes, so its shift-mode checks stand
  in `signoff/pending`.
- Coverage at the top has not been measured.

## Documents

| document | content |
|---|---|
| doc/specification.rst | function, formats, supported warp, strip, link, clocks, pipeline |
| doc/interface.rst | ports, timing budgets, pose and ring formats, registers, resets |
| doc/design_review.rst | review findings and the runs that cover them |
| doc/verification.rst | testbench runs and what they check |
| doc/partition.rst | physical plan of `warp_lane` |
| doc/floorplan.rst | physical plan of `warp_engine` |
| doc/checks.rst | the project's own checks |
| doc/integration.rst | what the chip top provides and relies on |
| runs/ | runs table and run records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off:
only a run that ends in SIGNOFF PASS counts as signed off. It also needs
OpenROAD with OpenROAD-flow-scripts and its ASAP7 platform, Yosys with
read_slang, Verilator 5, Icarus Verilog, KLayout's Python module, and
Python 3 with pytest.

## Test

    make ci

runs the model's tests, every own check on its bad input, `signoff run --only
lock,design,bench,mutants` at both levels, the partition's flow through
placement with its constraint, supply and floorplan checks, and `signoff run
--early` at both levels. It takes about 35 minutes with 4 threads.
