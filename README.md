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

The picture is the top's final layout of run `top-final-2` (flow of 1024230;
all routing shown; the partitions along the south edge, the bank array above
the band).

**The design is not signed off.** Figures below come from the commits that
each row names; the table of runs is runs/runs.rst.

- Partition: **signed off.** Rebuilt from an empty build folder on the flow
  of 52e5d63 (`lane-final-11`, and again as `lane-final-12` with the same
  figures), its whole sign-off run ends in SIGNOFF PASS with 27 checks
  passing and none open (`signoff-lane-10`, checkout of 17b4013; 26 in
  `signoff-lane-9` at 518dc51): slack, electrical, rtl, DRC, LVS,
  equivalence, IR drop, gate simulation and mutants among them.
- Top RTL and flow since the routed top: the top's own logic is down from
  60,857 to 46,568 cells and passes the size check (`signoff-top-4s`,
  9e2aab0); the window register copies are placed over their partitions'
  pins, which clears the window bus at placement (+320.7 ps on its last
  leg in `top-place-14`); the core_clk tree is new, and its own nets are
  now drawn at the minimum spacing, since at three times the minimum
  spacing the global router routed them round busy cells at twice their
  length. On the global routes of the reduced RTL (`top-route-11`, flow of
  08c439d) setup reads -126.7 ps at SS, hold +2.5 ps at SS and -6.4 ps at
  FF, with no overflow and 2,791 slew misses; core_clk reaches the
  partition pins at 424 to 428 ps and the top flops at 610 to 669 ps. Two
  detailed routes of it ran (`top-droute-5`, `top-droute-6`, 13,054
  violations after two passes); the second was killed by the out-of-memory
  killer when a mutant check started beside it. No layout of this RTL is
  routed (runs/top_route_11.rst). The flow with the scan_clk feed of the
  clock multiplexer reads -149.9 ps at SS on its global routes, with no
  overflow (`top-route-13`), and is the start of the next detailed route.
- Top, last routed layout: routed, extracted and streamed to GDS on the
  RTL and flow of 1024230 (`top-droute-4`, `top-final-2`), with 54 router
  violations, 0 antenna violations and no open net. Its sign-off groups
  have now run one at a time on this layout (checkout of c6a8c26). Timing
  (`signoff-top-3t`): corners, sdc, constrained and exceptions pass; setup
  misses by 262.2 ps at SS in func, hold by 10.4 ps at FF in func and by
  677.8 ps at SS in shift, 671 pins break the slew limit, and clocks fails
  on port skew. LVS (`signoff-top-3l`) passes 6 of 7 items and finds 6
  shorts where the router left its violations. Gate simulation (24 of 24),
  structure and crossings pass, and equivalence proves every register
  equal to the synthesized netlist (`signoff-top-3g`); equivalence and rtl
  stay open on partition inputs rewired by the scan chains and on 561
  registers that rtl cannot match to the RTL. The own flat timing check
  reads -375.8 ps of setup in func at SS; the core_clk tree is 986.9 ps
  long with 264.5 ps of skew at SS. Scan shift, the Gray report, the SLVT
  share, the floorplan targets and the four-state simulation pass.
- Top ECO: the shift-mode session (`flow/top/eco_shift.tcl`,
  `top-eco-shift-1`) delays scan_clk into the ring tree and the partitions
  to the core tree's arrival and takes the shift hold from -677.8 ps to
  +5.7 ps at SS on the top's own timing. The functional session
  (`top-eco-1`) repaired 794 slew misses and took func setup from -262.2
  to -200.4 ps before its incremental route, which was stopped before it
  finished, so no ECO database exists (see Open items).
- The top's constraints now pass sdc, constrained and exceptions in
  `signoff run --early` on the placed top with the partition's views; the
  last whole run had failed all three (`signoff-top-1e`).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained output | 6.1 samples/cycle over 40,000 cycles | 6.32 | bench `workload`, `signoff-lane-9`, `top-mutants-8` |
| request to first samples | 18 cycles | 14 (assertion in every run) | bench, all runs |
| lane pins to first samples | 64 cycles (own bound) | 39 | bench `latency` |
| one eye alone | about 5.3 (stated limit) | 4.83, in order | bench `one_eye` |
| bench runs | all pass | 25 of 25 items at the top, 18 of 18 at the partition | `top-mutants-10` (bench of this commit), `signoff-lane-10` |
| gate simulation, routed top | all pass | 24 of 24 items | `signoff-top-3g` (89fbe30) |
| coverage, warp_engine | 90% of lines and branches | 98.3% of lines, 95.8% of branches | `signoff --only coverage`, 33157df |
| mutants | 26 of 30, 14 of 20 at each level | pass at both levels: 27 of 30 and 17 of 20 at the top, with 2 survivors in the top's own logic (see Open items) | `top-mutants-10` (bench of this commit), `signoff-lane-10` |
| partition cells | 25,000 planned, H_TAPS 2 to 6 | 25,864 synthesized at H_TAPS 2, 27,634 in the final layout with their port buffers | `lane-final-11` (52e5d63) |
| partition utilization | 54% | 53.55% at the floorplan, 57.1% in the final layout | `lane-final-11` |
| partition setup, routed, extracted | met at SS and FF | met at SS, TT and FF in both modes | `lane-final-11`, `signoff-lane-9` |
| partition hold | met | +6.8 ps func FF, +6.2 ps shift FF | `lane-final-11` |
| partition slew and port buffers | 0.32 ns, every port | met | `signoff-lane-9` |
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | `signoff-lane-10` (17b4013) |
| top's own cells | 32,000 (48,000 at synthesis) | 46,568 logic cells synthesized, buffers and ties aside (60,857 at 1024230); over the planned 32,000 | `signoff-top-4s` (9e2aab0) |
| top setup at placement | within 5% of 1 ns | WNS -91.2 ps (bank read data into the window register), TNS -1.33 ns; window bus last leg +317 ps | `top-place-14` (9e2aab0) |
| top setup at global route | met | -126.7 ps at SS (group issue data into `u_lane6` and `u_lane7`, deskew control's pop logic), 398 endpoints; hold +2.5 ps SS, -6.4 ps FF; 0 overflow; 2,791 slew misses | `top-route-11` (RTL 9e2aab0, flow of this commit), open |
| top routing | clean | RTL of 1024230: 54 router violations, 0 antenna violations, no open net, and the sign-off finds 11 shorts in one spot of deskew control; reduced RTL: not routed (13,054 violations after two passes when the router was killed) | `top-droute-4`, `signoff-top-2a`, `top-droute-6`, open |
| flat timing, func | met | SS setup -375.8 ps; FF setup -37.6 ps, hold -10.4 ps; no repair after routing | own check on `top-final-2`, open |
| flat timing, shift | met | hold -677.8 ps at SS, -498.8 ps at FF (handshake synchronizers, Gray pointers) | own check on `top-final-2`, open |
| core_clk insertion and skew | 595 ps, 100 ps | 986.9 ps and 264.5 ps at SS, 781.0 and 206.7 at TT, 675.9 and 179.6 at FF | own clock table on `top-final-2`, open |
| core_clk at the tree stage and on global routes | 595 ps, 100 ps | 587.1 to 636.0 ps, skew 48.8 ps at SS (estimate); on the global routes partition pins 424.2 to 428.1 ps, top flops 610.2 to 668.5 ps, bank pins 612.9 to 647.1 ps, about 61 ps of skew across both levels with the partition's view | `top-cts-28`, `top-route-11` (9e2aab0), open |
| lane_rclk insertion and skew | 350 ps, 80 ps | 153.9 to 193.6 ps, 39.6 ps of skew at SS | own clock table on `top-final-2` |
| Gray buses | 800 ps each bit, spread 200 ps | 24 buses, at most 219.5 ps a bit and 57.1 ps of spread at SS; pass at TT and FF | own Gray report on `top-final-2` |
| SLVT share | 25% of cells or less | partition 25.6%; both levels 24.3% | own check on `top-final-2` |
| scan shift | every chain shifts | 8 chains of 3,653 to 3,657 flops shift at their traced lengths, 29,244 scan flops, none off a chain but the 64 asynchronous-reset flops | own check on `top-final-2` |
| four-state | no control output unknown after reset | pass | own check, RTL of 9e2aab0 |
| floorplan targets | south edge, channels, bank pairs, pins, wires | pass | own check on `top-final-2` |
| die | partitions in a row, channels 12 um or less | 862.9 x 321.8 um, channels 10.4 um | `top-place-10` |
| static IR drop | 1.5% top, 0.5% partition | partition: pass; top: 3.47% on VSS with the 2 um M8 and M9 straps, VDD not measured (the analysis was killed for memory) | `signoff-lane-9`, `signoff-top-2b`, open |
| DRC, LVS | clean | partition: pass; top: LVS finds 6 shorts in deskew control, its other 6 items pass; DRC not run on the top | `signoff-lane-9`, `signoff-top-3l`, open |
| top slack, sign-off | met in both modes at SS, TT and FF | func setup -262.2 ps at SS (1,586 endpoints), -63.7 ps at TT; func hold -10.4 ps at FF; shift hold -677.8 ps at SS, -498.8 ps at FF | `signoff-top-3t` (c6a8c26), open |
| top slew and port skew, sign-off | 0.32 ns; port registers within 50 ps of their mean | 671 pins over at SS (worst 1.176 ns, ring status bus); core_clk port registers 58.9 ps, scan_clk 674.8 ps | `signoff-top-3t`, open |
| top shift hold after the ECO's shift session | met | +5.7 ps at SS, +5.0 ps at FF (top with partition views, not sign-off) | `top-eco-shift-1` |

Placement figures are at SS with 5% OCV and the specification's uncertainty,
on ideal clocks, and are estimates. Bank figures rest on the fakeram's
typical-only timing model and are estimates too.

## Open items

- Top timing after the tree. With resistance-aware layer assignment and the
  tree at the minimum spacing, the global routes of the reduced RTL read
  -126.7 ps at SS (`top-route-11`) against -91.0 ps at the repair stage.
  In the run before it, with the wide spacing left on M5 and M7, the same
  group issue nets went to M2 and M3 and read -905.2 ps (`top-route-10`);
  why was not traced. OpenROAD's repair on the global routes' parasitics
  stopped (EST-0104 in `top-route-5`, GRT-0183 in `top-grx-1`) or made no
  progress (`top-grx-2`, `top-route-7`), so the stage does not run it, and
  the 2,791 slew misses and the setup and hold misses of the global routes
  are left to the routed-database ECO (`flow/top/eco.tcl`), which has never
  finished.
- The routed top's ECO is unfinished, and it was for the RTL before the
  size work. Its shift session ran (`top-eco-shift-1`); the functional
  session was stopped during its incremental global route, so no ECO
  database exists and sign-off has judged only the unrepaired layout of
  `top-final-2`. Its setup repair had stopped at -200.4 ps on the west
  window bus into `u_lane0` (RSZ-0075), which the placement of the window
  copies now removes (`top-place-13`, `top-place-14`). The detailed route
  alone takes 4 h 46 min at 14 threads, and its late passes keep fewer than
  two cores busy. The router's debug snapshot (`detailed_route_debug
  -snapshot_dir`) wrote no database after its passes in a trial on the
  partition, so it is no checkpoint.
- Sign-off runs of the top must run one group at a time: four side by side
  (`signoff-top-2`) took 40 GB and the out-of-memory killer stopped them.
  The top's detailed route holds up to 34 GB and needs the machine to
  itself (`top-droute-6` was killed beside a mutant check).
  Alone, the timing group took 54 minutes and LVS 19. The VDD drop
  analysis, the routing rule check and DRC have not run on the routed top.
- The core_clk tree. Its own nets were drawn at three times the minimum
  spacing, which takes three of the nine M6 tracks of a global-route cell;
  in the band each of its east-west segments went round busy cells at 1.5
  to 2.1 times its length, and the tree came 200 to 290 ps late on the
  global routes (`top-route-9`, `top-route-10`). At the minimum spacing it
  routes as estimated (`top-route-11`: partition pins 424.2 to 428.1 ps
  against 415 ps estimated), but the latest flops of both levels come near
  668 ps at SS against the 595 ps target: the farthest partition pin is
  1,038 um from the port. The plan's double-width M7 trunk is not drawn,
  since the extraction rules give a wider wire no less resistance
  (doc/floorplan.rst). In the shift mode the moved clock multiplexer took
  scan_clk at the end of a long wire (the top flops at 1.74 to 1.78 ns at
  SS, `top-shift-probe-1`); the tree stage now feeds it by repeaters from
  the scan_clk port, which brings the top flops to 739 to 779 ps and the
  shift hold before the ECO from -1,338.2 to -327.5 ps at SS
  (`top-shift-probe-2`, placement parasitics, not routed).
- The top's static IR drop was 2.77% and 3.56% against 1.5% on the old
  grid and 3.47% on VSS on the present one (`signoff-top-2b`); VDD has no
  figure. The sign-off's drop analysis extracts the routed nets first, so
  it could not be run on the placed tops of this work.
- The top's own logic passes the size check at 46,568 cells but is still
  over the planned 32,000 (16,000 in the requirements); the window
  scheduler holds about 16,000 and the strip writer about 9,300. A window
  queue of 3 entries would save about 1,200 cells but drops rows in the
  `one_eye` run, so the queue stays at 4.
- The partition's 8 reset-synchronizer flops per copy are on no scan chain;
  the top's are.
- The top's tree stages name each buffer after the net it drives; the final
  stage renames them so that the netlist is legal Verilog.
- The rtl check's 561 registers on the routed top came from unpacked
  arrays that synthesis widens into rows of two or more lanes or eyes, and
  its 7 `dsk_flush_req` pins from eight flush registers that synthesis
  merged into one (runs/top_rtl_names.rst). With those arrays packed and
  one flush register, rtl passes every item on a floorplan database of
  9e2aab0 (`rtl-floorplan-4`); that database has no scan chains, so the 8
  rewired `scan_in` pins stay open until a routed top of this RTL is
  judged.
- Two mutants in the top's own logic survive the mutant check
  (`top-mutants-10`: 27 of 30 and 17 of 20 caught). The strip writer's
  `row_start` mutant, a survivor of `top-mutants-9`, is caught by the new
  last phase of the `realign` run. The window scheduler's `field_done`
  mutant is caught by a new `fields` run when applied by hand, but that run
  takes 49 to 62 s alone, over the 40 s that the bench list's twelve runs
  share, so it is run by `make bench-long` and not by sign-off. Deskew
  control's `any_hold` mutant is caught by no run; by a reading of the RTL
  (not a proof) it is equivalent at the ports.
- No RTL commit is a candidate for freeze yet.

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
--early` at both levels. It took 29 minutes at e6560cd (run `ci-1`).

    make bench-long

builds the bench with Verilator and runs its `fields` run, which is too long
for the bench list (about 10 minutes of build and a minute of simulation).
