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

![warp_engine routed](runs/warp_engine_route.png)

The picture is the top's final layout of run `top-final-1` (all routing
shown; the partitions along the south edge, the bank array above the band).

**The design is not signed off.** Both levels now have a routed database
and a GDS. The partition has a whole sign-off run in both modes; the top's
first whole run was stopped during DRC, as below. The project's own checks
have run on the routed data. Each figure below names its run in
runs/runs.rst and the commit that made it.

- Partition: rebuilt from a clean build with port buffers made at placement,
  the bicubic filter's register arrays packed and its tap register without
  a reset (`lane-final-4`, commit 3dfda95). Its whole sign-off run
  `signoff-lane-6` ends in SIGNOFF OPEN with 24 checks passing, among them
  rtl, DRC, LVS, equivalence, IR drop, gate simulation and mutants; open are
  setup at SS (-11.1 ps on 10 window-bus endpoints) and one port buffer
  (`scan_clk`).
- Top: detailed route finished (`top-droute-2`, 1 router violation left
  after 24 passes), final stage and GDS with the partition merged
  (`top-final-1`), whole sign-off run `signoff-top-1` on that layout. That run
  did not end: after 420 DRC windows the kernel's out-of-memory killer
  stopped the sign-off process at 41 GB, with other runs beside it on the
  47 GB machine, so the top's DRC, LVS, routing, clock, constraint, macro
  and levels checks have no figure yet. Before that it passed lock, design,
  bench (25 of 25), coverage, gate simulation (24 of 24), mutants, grid,
  placement, corners and power, and failed size, structure, equivalence,
  rtl, crossings, electrical, parasitics, slack and IR drop. The structure,
  equivalence, rtl and crossing failures came mostly from the top's
  sign-off configuration, which listed no scan insertion, lockup latches or
  crossings, and the IR drop error from bump points of an older floorplan;
  with both mended, partial runs on the same layout pass structure and
  crossings, leave equivalence with only the 8 partition scan inputs that
  the chains rewire, and rtl with 475 registers of deskew control's
  unpacked arrays and 15 partition inputs (`signoff-top-1b` to `-1d`).
- The top's RTL changed after that layout was placed: the strip writer,
  bank write enable and deskew control were restructured (a13a024 to
  3e11513), which placed at -184.8 ps WNS and -4.0 ns TNS against -231.5 ps
  and -139.0 ns (`top-place-8`, not yet routed). The routed top and its
  sign-off run are of the RTL before that change (feb2f48).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained output | 6.1 samples/cycle over 40,000 cycles | 6.32 | bench `workload`, `signoff-top-1` |
| request to first samples | 18 cycles | 14 (assertion in every run) | bench, all runs |
| lane pins to first samples | 64 cycles (own bound) | 39 | bench `latency` |
| one eye alone | about 5.3 (stated limit) | 4.83, in order | bench `one_eye` |
| bench runs | all pass | 25 of 25 items at the top, 18 of 18 at the partition | `signoff-top-1`, `signoff-lane-6` |
| coverage, warp_engine | 90% of lines and branches | 98.3% of lines, 95.8% of branches | `signoff --only coverage`, 33157df |
| mutants | 26 of 30, 14 of 20 at each level | pass at both levels, and at the top on the newer RTL of 3e11513 too | `signoff-top-1`, `signoff-lane-6`, `top-mutants-7` |
| partition cells | 25,000 planned, H_TAPS 2 to 6 | 25,849 synthesized at H_TAPS 2, 27,718 placed with 1,236 port buffers | `lane-final-4` (3dfda95) |
| partition utilization | 54% | 53.5% in the held outline at the floorplan | `lane-final-4` |
| partition setup, routed, extracted | met at SS and FF | func SS -11.1 ps (10 window endpoints behind their port buffers), TT, FF and shift met | `lane-final-4`, `signoff-lane-6`, open |
| partition hold | met | +6.6 ps func FF, +1.0 ps shift FF | `lane-final-4` |
| partition slew | 0.32 ns | met (two tap-select nets split on the routed database) | `signoff-lane-6` |
| partition port buffers | every port | all but `scan_clk` | `signoff-lane-6`, open |
| top's own cells | 32,000 (48,000 at synthesis) | 58,293 in the layout, buffers and ties aside; 67,319 synthesized on the newer RTL | `signoff-top-1`, `top-place-8`, open |
| top setup at placement | within 5% of 1 ns | WNS -184.8 ps (the output collector's reset net), TNS -4.0 ns, on the RTL of 3e11513 | `top-place-8`, open |
| top routing | clean | 1 router violation after 24 passes, 0 antenna violations, 2.85 m of wire | `top-droute-2` |
| flat timing, func | met | SS setup -841.1 ps, hold -767.4 ps; FF setup -627.2 ps, hold -683.1 ps | own check, `signoff-top-1` data |
| flat timing, shift | met | SS setup -558.0 ps, hold -938.5 ps; FF hold -721.1 ps | own check, `signoff-top-1` data |
| core_clk insertion and skew | 595 ps, 100 ps | 1,048.0 ps and 289.3 ps at SS, 913.1 ps and 283.3 ps at TT | own clock table, open |
| lane_rclk insertion and skew | 350 ps, 80 ps | 191.8 ps and 38.8 ps at SS | own clock table |
| Gray buses | 800 ps each bit, spread 200 ps | 24 buses, at most 200.5 ps a bit and 38.5 ps of spread at SS | own Gray report on `signoff-top-1` data |
| SLVT share | 25% of cells or less | 24.6% of 308,500 cells, both levels | own check |
| scan shift | every chain shifts | 8 chains of 3,638 to 3,640 stages shift 64 pattern bits right; the stages outnumber the scan flops by 8 (one a chain), which is not explained yet | own check, open |
| four-state | no control output unknown after reset | pass | own check, RTL of 31c14ad |
| floorplan targets | south edge, channels, bank pairs, pins, wires | pass, but the partition's placed utilization, 57.5% against 54 +- 2 | own check, open |
| window bus, cycle 1 | 1 ns | +346.7 ps slack at placement | `top-place-7` |
| die | partitions in a row, channels 12 um or less | 862.9 x 321.8 um, channels 10.4 um | `top-place-4` |
| static IR drop | 1.5% top, 0.5% partition | top: 2.77% on VDD, 3.56% on VSS; partition: pass | `signoff-top-1b`, `signoff-lane-6`, top open |
| DRC, LVS | clean | partition: DRC and LVS pass | `signoff-lane-6` |

Placement figures are at SS with 5% OCV and the specification's uncertainty,
on ideal clocks, and are estimates. Bank figures rest on the fakeram's
typical-only timing model and are estimates too.

## Open items

- Top timing. The routed top misses setup and hold by several hundred
  picoseconds. The flat timing's worst setup path is the window bus's
  second cycle: a `window_west` register drives three partitions through
  one 90 fF net, whose wire takes 593 ps into `u_lane0`'s port buffer.
  No repair has run on the routed top: `flow/top/eco.tcl` has not run yet.
  The flat timing's worst hold paths end on the partitions' own
  synchronizer first stages, whose crossings the partition's constraints
  except and the top's constraints, which the flat check reads alone, do
  not: the flat check reads too little there, and is to take the
  partition's exceptions.
- The core_clk tree lands at 1,048 ps of insertion with 289 ps of skew at
  SS, against 595 ps and 100 ps: the register groups' trees spread from 651
  to 858 ps and are balanced to the latest (`top-cts-4`).
- The newer top RTL (`top-place-8`) is not yet routed, so the routed top is
  of the RTL before it. Its worst paths at placement are the output
  collector's reset net (-184.8 ps), bank write data (-64.1 ps) and
  `fld_step` into `u_lane7` (-42.8 ps).
- The partition misses setup by 11.1 ps at SS on the window bus: its 550 ps
  input budget leaves about 420 ps for a port buffer and the tap select's
  seven levels. A trial that sized those port buffers up in the ECO
  (`lane-final-5`) came out worse (-20.0 ps) and was not kept. `scan_clk`
  has no port buffer: the flow leaves it with the clock ports, but it meets
  the clock multiplexers directly.
- The top's static IR drop is 2.77% on VDD and 3.56% on VSS against 1.5%
  (`signoff-top-1b`). Each bump already feeds every M9 strap under its
  16 um pad, but the checkerboard leaves a rail's bumps 100 um apart along
  a row; the bump grid or the upper straps are to be revisited.
- The top's own logic is over the size that the sign-off allows.
- The top's tree stages name each buffer after the net it drives; the final
  stage renames 801 of them so that the netlist is legal Verilog.
- The Interface document says that `realign_count` counts alignments lost
  or restarted; the RTL counts lost alignments and link faults only. This
  was found by reading the code, and neither was changed.
- The bench's twelve runs took 40 s together in `signoff-top-1` on a loaded
  machine, at the 40 s that the requirements allow.
- No RTL commit is a candidate for freeze yet: the top's setup misses call
  for more RTL changes.
- The partition's SLVT share is 25.3% of its own cells (`lane-final-4`);
  the own check counts both levels together, 24.6%.
- The partition's RTL changed after `lane-final-4` in coding only: the
  bicubic filter's tap samples and vertical products became flat vectors
  (31c14ad), so that Icarus compiles them for the four-state check. The
  partition's rtl and equivalence checks pass that RTL against the netlist
  of `lane-final-4`; `make` rebuilds the partition from it.
- The flat timing check accepts nets joined by abutting partition pins
  without parasitics at the top; that exemption has no bad input of its own
  in tests/checks yet.
- The flat timing check reads the top's constraints alone, so it times the
  partitions' internal crossings, which the partition's constraints except;
  its worst hold paths are such crossings, and it is to take the
  partition's exceptions.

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
