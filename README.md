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

**The design is not signed off.** The RTL passes its bench at both levels,
and both levels' mutants meet their bars. The partition is built from a
clean checkout to a routed database, GDS and per-corner views, and its whole
sign-off run passes DRC, LVS, routing, equivalence, IR drop, bench, coverage,
gate simulation and mutants, with setup, slew, port buffers and one register
check failing. The top is placed, clocked and globally routed on the current
RTL with the reset copies. Its first detailed route (`top-droute-1`) went
from 29,213 to 6,981 router violations in three passes of about an hour each
and ended unfinished with the session, so the top's GDS, sign-off run and
the project's own checks on routed data are open. Each figure below names its run in runs/runs.rst and
the commit that made it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained output | 6.1 samples/cycle over 40,000 cycles | 6.32 | bench `workload` |
| request to first samples | 18 cycles | 14 (assertion in every run) | bench, all runs |
| lane pins to first samples | 64 cycles (own bound) | 39 | bench `latency` |
| one eye alone | about 5.3 (stated limit) | 4.83, in order | bench `one_eye` |
| bench runs | all pass | 25 of 25 items at the top | `signoff --only bench`, 4b018b1 |
| coverage, warp_engine | 90% of lines and branches | 98.3% of lines, 95.8% of branches | `signoff --only coverage`, 33157df |
| mutants, warp_engine | 26 of 30, 14 of 20 | 26 of 30 (3 more equivalent), 15 of 20 | `signoff --only mutants`, bench of 2708ffe on RTL a5ff3b6 |
| mutants, warp_lane | 26 of 30, 14 of 20 | 27 of 30, 16 of 20 | `signoff-lane-2` (7a3bd9e) |
| partition cells | 25,000 planned, H_TAPS 2 to 6 | 26,045 synthesized at H_TAPS 2, 24,704 placed | `lane-place-3` |
| partition utilization | 54% | 53.9% (floorplan), 52.4% placed | `lane-place-3` |
| partition SLVT share | 25% or less | 25.0% placed (6,164 of 24,704) | `lane-place-3` |
| partition setup, routed, extracted | met at SS and FF | func SS -10.4 ps (16 window endpoints), TT and FF met, shift met | `lane-final-3` (f033c08), open |
| partition hold | met | +4.2 ps at FF, +19.2 ps at SS | `lane-final-3` (f033c08) |
| partition slew | 0.32 ns | 11 to 17 pins over on one tap-select net, worst 0.341 ns | `signoff-lane-4`, open |
| top's own cells | 32,000 (48,000 at synthesis) | 63,912 synthesized with buffers and ties (50,652 without, top-place-5) | top synthesis, open |
| top setup at placement | within 5% of 1 ns | WNS -231.5 ps (strip writer to a bank write enable), TNS -139.0 ns | `top-place-7` (d7f919a), open |
| top setup and hold at global route | met | SS setup -780.1 ps, hold +15.4 ps; FF hold -76.8 ps on 565 endpoints; 0 overflow | `top-route-3` (f033c08), open |
| window bus, cycle 1 | 1 ns | +346.7 ps slack at placement | `top-place-7` |
| die | partitions in a row, channels 12 um or less | 862.9 x 321.8 um, channels 10.4 um | `top-place-4` |
| core_clk insertion and skew | 595 ps, 100 ps | top flops 949.5 to 1,025.1 ps, SRAM pins 959.1 to 1,022.8 ps, partition pins 763.8 to 820.0 ps plus the partition's own 178.6 to 217.4 ps, after global route at SS | `top-route-3` (f033c08), open |
| lane_rclk insertion and skew | 350 ps, 80 ps | 179.5 ps mean arrival at SS in the partition | `signoff-lane-1` (8f6e7eb) |
| Gray buses | 800 ps each bit, spread 200 ps | placed estimate: partition to top 177.6 to 229.8 ps, 48 to 50 ps spread a bus | `top-place-7` |
| static IR drop | 1.5% top, 0.5% partition | partition 0.30%; top not run | `signoff-lane-1` (8f6e7eb) |
| DRC, LVS, antennas | clean | partition: DRC 0 on the deck, LVS pass, 0 router violations (the kit has no antenna rules); top not routed yet | `signoff-lane-4` |

Placement figures are at SS with 5% OCV and the specification's uncertainty,
on ideal clocks, and are estimates. Bank figures rest on the fakeram's
typical-only timing model and are estimates too.

## Open items

- The top is not yet routed in detail. Its first detailed route (on
  `top-route-3`, 8 threads) ended unfinished after three passes (6,981 router
  violations left), which at about an hour a pass does not fit a working
  session beside the partition's rebuild. The top has no GDS, no extracted timing, no IR drop and no sign-off run, and
  the project's own flat timing, clock table, Gray report, SLVT share,
  floorplan and scan shift checks have not run on routed data.
- Top setup misses at placement by 231.5 ps on RTL paths: the strip
  writer's queue head to a bank's write enable, its `raise_length`, and
  deskew control's `popped`. These need pipelining in the RTL. The reset
  fan-out that missed by 809.6 ps is fixed by the reset copies
  (runs/top_flow_3.rst).
- The top's core_clk tree lands about 400 ps over the specification's
  595 ps: the register groups' own trees spread from 651 to 858 ps and are
  balanced to the latest. Hanging late groups higher made it later
  (`top-cts-4`). Every flop and macro is within 100 ps.
- The partition misses setup by 10.4 ps at SS on 16 window endpoints, has 11
  to 17 slew violations on one tap-select net, has no port buffers, and
  fails one register check: 65 registers differ, among them the bicubic
  filter's `tap_sample` and `vertical_weight`, unpacked arrays that the
  netlist names as two rows of twice the width (`tap_sample[1][31]` for a
  row of 2 x 8 bits), so the check likely pairs them with RTL bits of
  another row. In a trial with those two arrays packed (`lane-rtl-trial-1`,
  on a placed netlist, not landed) they passed and the next unpacked array,
  `vertical_product`, differed instead, so the filter's arrays are to be
  packed, which needs a partition rebuild. Port buffers put in on the routed
  partition did not route (`lane-ports-1`), so they are to go in at
  placement, which needs the partition rebuilt. Each stands in
  signoff/pending.
- The top's own logic is over the size that the sign-off allows.
- The Interface document says that `realign_count` counts alignments lost
  or restarted; the RTL counts lost alignments and link faults only. This
  was found by reading the code, and neither was changed.
- The bench's twelve runs took 39.1 s together on a loaded machine against
  the 40 s that the requirements allow.
- No RTL commit is a candidate for freeze yet: the top's setup misses and
  the partition's register check call for RTL changes.
- The top's early sign-off runs on its synthesized netlist with the
  partitions as functional-view black boxes, so its shift-mode checks stand
  in `signoff/pending`.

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
