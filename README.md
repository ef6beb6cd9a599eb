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

The picture is the top's final layout of run `top-final-4`, the repaired and
routed top (RTL of 9e2aab0, ECO flow of 9b85708; all routing shown; the
partitions along the south edge, the bank array above the band).

**The design is not signed off.** Figures below come from the commits that
each row names; the table of runs is runs/runs.rst. The figures of this
section and the table come from the runs recorded in commits 894f3a1 to
3f23241 (layout `top-final-3`, before repair) and from the
commits from 1ba8b43 on (the repaired layout `top-final-4`, and the rtl
and equiv runs), unless a row names another.

- Partition: **signed off.** Rebuilt from an empty build folder on the flow
  of 52e5d63 (`lane-final-11`, and again as `lane-final-12` with the same
  figures), its whole sign-off run ends in SIGNOFF PASS with 27 checks
  passing and none open (`signoff-lane-11`, checkout of 894f3a1, as
  `signoff-lane-10` at 17b4013): slack, electrical, rtl, DRC, LVS,
  equivalence, IR drop, gate simulation and mutants among them.
- Top, routed: the RTL of 9e2aab0 (the top's own logic at 46,568 cells)
  is routed with 0 router violations, 0 antenna nets and no net left
  without a wire (`top-droute-7`, 24 passes allowed, clean after 21, 3 h 07
  min at 14 threads), and extracted and streamed to GDS (`top-final-3`).
  Its sign-off groups ran one at a time on this layout before any repair:
  - LVS: every item passes, 0 shorts and 0 of 76,913 nets open
    (`signoff-top-5l`); the 6 shorts of the last layout are gone.
  - Timing (`signoff-top-5t`): corners, sdc, constrained and exceptions
    pass, and port skew now passes in both modes. Func setup misses by
    262.0 ps at SS (239 endpoints, `u_lane6`'s dsk_word into deskew
    control) and 20.4 ps at TT; func hold by 14.1 to 19.0 ps; shift hold
    by 401.2 ps at SS, since scan_clk reaches the partitions from 392 to
    1,371 ps along the band; 2,856 pins break the slew limit at SS; 5
    clock pins reach 61.4 ps of clock slew at TT against 60 ps.
  - Structure, crossings, gate simulation, size, placement, macros, grid
    and levels pass (`signoff-top-5g`, `signoff-top-5v`). Equiv and rtl
    pass every item (`signoff-top-5e`) since the configuration holds the
    scan flops' SI and the partitions' scan_in at 0 in the functional
    comparison: the chain stitching had left the registers that synthesis
    renamed without a partner, so 380 registers and the 8 scan_in pins
    failed (traced stage by stage in runs/top_rtl_names.rst).
  - Power 452.1 mW on the workload at TT; static IR drop 3.05% on VDD
    (its first figure) and 2.77% on VSS against 1.5% (`signoff-top-5p`).
  - Routing: the rule check passes every item (0 violations, 0 shorts, 0
    of 76,911 signal nets open, no net above M7; `signoff-top-5r`).
  - DRC passes its 3 items on 575 of the die's 2,871 windows, which the
    check draws, with 258 rules run; 566,470 markers lie in 18 rules that
    the check does not judge, since stock blocks break them too
    (`signoff-top-5d`, 46 minutes, 16 GB, the machine otherwise idle).
  - Not made: a whole run with --record.
  - Own checks (`own-checks-3`): flat timing fails in both modes (func
    setup -274.1 ps at SS); the clock table fails on core_clk (736.0 ps
    and 217.7 ps of skew at SS); the Gray report, SLVT share, scan shift,
    floorplan targets and four-state simulation pass.
  - Hand-off views (GDS, netlist, SPEF, LEF, Liberty at three corners, both
    modes' SDC, the lane PHY view) are written by the hand-off recipe from
    this layout (`handoff-1`).
- Top ECO on this layout, routed (runs/top_eco_3.rst): the shift session
  brings every scan_clk sink, the core multiplexer's too, to the latest
  one (1,369 to 1,385 ps, 296 delay buffers) and takes shift hold from
  -401.2 ps to +5.4 ps at SS (`top-eco-shift-5`). The functional session
  gives the five flops with 61.4 ps of clock slew a tree buffer of their
  own, and its repairs take func setup from -262.0 to -94.3 ps (56
  endpoints, `u_lane7`'s fld_step pins) and func hold to +5.0 ps on the
  top's own timing (`top-eco-3`). Instead of the incremental route that
  never finished, it now calls the route stage's global route, which
  routes the 6,821 nets without wires in 9 minutes; the detailed route
  then routes every net from its guides: 0 violations after pass 10, 0
  antenna nets, no net without a wire (`top-eco-route-2`, 2 h 12 min at
  14 threads, 34.9 GB). The final stage made GDS, netlist and SPEF
  (`top-final-4`). Starting from the wires kept for unchanged nets gave
  408,579 violations at 10% of the first pass and was stopped
  (`top-eco-route-1`).
- Sign-off of the repaired top (`top-final-4`), in groups, since a whole
  run at two cores drew 45 of the DRC's 575 windows in 44 minutes and was
  stopped (`signoff-top-6`; its 13 checks that reported all passed):
  - Pass: LVS (7 of 7), rtl (7 of 7), equiv, gate simulation (24 of 24),
    structure, size, design, placement, crossings, grid, bench (25 of 25)
    and coverage (`signoff-top-6`, `signoff-top-6f`); macros (15 of 15)
    and levels (`signoff-top-6s`); goals (`signoff-top-6g`); DRC (3 of 3, 575
    windows, `signoff-top-6d`); corners, sdc, constrained, exceptions and
    clocks: clock slew now 48.2 ps at TT against 60 ps, port skew passes
    in both modes (`signoff-top-6t`).
  - Slack fails (`signoff-top-6t`): func setup -517.9 ps at SS, -341.3 ps
    at TT, -236.9 ps at FF, all on the fld_step broadcast into `u_lane7`,
    whose repeater chain along the band the new route laid mostly on M2
    and M3 (150 to 370 ps of wire delay a leg); the repair had read -94.3
    ps on the old wires. Func hold -1.8 ps at FF on 4 endpoints, met at SS
    and TT. Shift hold -258.2 to -274.6 ps on 2,411 to 2,857 endpoints
    (window_east into `u_lane7`'s win_data), shift output setup -167.1 ps
    at SS. Slew: 1,930 pins over at SS (2,856 before the repair).
  - Own checks (`own-checks-4`): flat timing fails in both modes (func
    setup -708.7 ps at SS), the clock table fails on core_clk (713.8 ps,
    195.1 ps of skew at SS); the Gray report, SLVT share (24.2%), scan
    shift, floorplan targets and four-state simulation pass. Hand-off
    views are written from this layout (`handoff-2`).
  - Routing passes every item: 0 of 78,971 signal nets open, 0
    violations, 0 shorts, none above M7 (`signoff-top-6r`); power passes
    (`signoff-top-6p`). IR drop: see the targets table. The
    mutant figures are those of
    `top-mutants-11` (the RTL and bench are unchanged), since the mutant
    check's proofs beside the other groups left under 1 GB of memory.
- Function: the mutant check on the bench of 894f3a1 catches 27 of 30 and
  18 of 20 (`top-mutants-11`); the decoder mutant that no run caught is
  caught by a new phase of the `errors` run, which sends the control
  symbols K23.7, K27.7, K29.7 and K30.7. Coverage 98.3% of lines and 95.8%
  of branches on the same run.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained output | 6.1 samples/cycle over 40,000 cycles | 6.32 | bench `workload`, `signoff-lane-11`, `top-mutants-11` |
| request to first samples | 18 cycles | 14 (assertion in every run) | bench, all runs |
| lane pins to first samples | 64 cycles (own bound) | 39 | bench `latency` |
| one eye alone | about 5.3 (stated limit) | 4.83, in order | bench `one_eye` |
| bench runs | all pass | 25 of 25 items at the top (twelve runs in 39.6 s), 18 of 18 at the partition | `top-mutants-11` (bench of 894f3a1), `signoff-lane-11` |
| gate simulation, routed top | all pass | pass, 24 of 24 | `signoff-top-6` (layout of `top-final-4`), `signoff-top-5g` (`top-final-3`) |
| coverage, warp_engine | 90% of lines and branches | 98.3% of lines, 95.8% of branches | `top-mutants-11` (894f3a1) |
| mutants | 26 of 30, 14 of 20 at each level | pass at both levels: 27 of 30 and 18 of 20 at the top, with 2 survivors in the top's own logic (see Open items) | `top-mutants-11` (894f3a1), `signoff-lane-11` |
| partition cells | 25,000 planned, H_TAPS 2 to 6 | 25,864 synthesized at H_TAPS 2, 27,634 in the final layout with their port buffers | `lane-final-11` (52e5d63) |
| partition utilization | 54% | 53.55% at the floorplan, 57.1% in the final layout | `lane-final-11` |
| partition setup, routed, extracted | met at SS and FF | met at SS, TT and FF in both modes | `lane-final-11`, `signoff-lane-9` |
| partition hold | met | +6.8 ps func FF, +6.2 ps shift FF | `lane-final-11` |
| partition slew and port buffers | 0.32 ns, every port | met | `signoff-lane-9` |
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed | `signoff-lane-11` (894f3a1), `signoff-lane-10` (17b4013) |
| top's own cells | 32,000 (48,000 at synthesis) | 46,568 logic cells synthesized, buffers and ties aside (60,857 at 1024230); over the planned 32,000 | `signoff-top-4s` (9e2aab0) |
| top setup at placement | within 5% of 1 ns | WNS -91.2 ps (bank read data into the window register), TNS -1.33 ns; window bus last leg +317 ps | `top-place-14` (9e2aab0) |
| top setup at global route | met | -126.7 ps at SS (group issue data into `u_lane6` and `u_lane7`, deskew control's pop logic), 398 endpoints; hold +2.5 ps SS, -6.4 ps FF; 0 overflow; 2,791 slew misses | `top-route-11` (RTL 9e2aab0, flow of this commit), open |
| top routing | clean | repaired top: 0 router violations after pass 10, 0 antenna nets; the sign-off's routing check passes every item (0 of 78,971 nets open, 0 shorts) | `top-eco-route-2` (flow of 9b85708), `signoff-top-6r`; before repair `top-droute-7`, `signoff-top-5r` |
| flat timing, func | met | repaired top: SS setup -708.7 ps (the fld_step path into `u_lane7`'s coefficient store), hold +13.0 ps; FF setup -366.0 ps, hold -1.8 ps. Before repair: SS setup -274.1 ps, FF hold -19.0 ps | `own-checks-4` on `top-final-4`, `own-checks-3` on `top-final-3`, open |
| flat timing, shift | met | repaired top: setup -38.2 ps at SS (scan_out[7]); hold -110.2 ps at SS, -149.0 ps at FF (`u_lane4`'s row_base_q). Before repair: setup -285.5 ps, hold -358.0 ps at SS | `own-checks-4`, `own-checks-3`, open |
| core_clk insertion and skew | 595 ps, 100 ps | repaired top: 713.8 ps and 195.1 ps at SS (bank clock pins earliest at 518.7 ps), 580.2 and 162.2 at TT, 515.4 and 155.2 at FF; before repair 736.0 and 217.7 at SS | own clock table, `own-checks-4` on `top-final-4`, open |
| core_clk at the tree stage and on global routes | 595 ps, 100 ps | 587.1 to 636.0 ps, skew 48.8 ps at SS (estimate); on the global routes partition pins 424.2 to 428.1 ps, top flops 610.2 to 668.5 ps, bank pins 612.9 to 647.1 ps, about 61 ps of skew across both levels with the partition's view | `top-cts-28`, `top-route-11` (9e2aab0), open |
| lane_rclk insertion and skew | 350 ps, 80 ps | 153.9 to 193.6 ps, 39.6 ps of skew at SS | `own-checks-4` |
| Gray buses | 800 ps each bit, spread 200 ps | 24 buses, at most 524.5 ps a bit (lane 1's dsk bus) and 42.7 ps of spread at SS; pass at TT and FF. 219.0 ps on `top-final-3`; the growth on the dsk buses is not traced | `own-checks-4` |
| SLVT share | 25% of cells or less | partition 25.6%; both levels 24.2% | `own-checks-4` |
| scan shift | every chain shifts | 8 chains shift at their traced lengths, 28,941 scan flops, none off a chain but the 64 asynchronous-reset flops | `own-checks-4` |
| four-state | no control output unknown after reset | pass | own check, RTL of 9e2aab0 |
| floorplan targets | south edge, channels, bank pairs, pins, wires | pass | `own-checks-4` on `top-final-4` |
| die | partitions in a row, channels 12 um or less | 862.9 x 321.8 um, channels 10.4 um | `top-place-10` |
| static IR drop | 1.5% top, 0.5% partition | partition: pass; repaired top: 2.93% on VDD, 2.49% on VSS, both in the band north of the partitions (3.05% and 2.77% before repair) | `signoff-lane-11`, `signoff-top-6p`, open |
| DRC, LVS | clean | partition: pass; repaired top: LVS passes every item, DRC passes its 3 items on the 575 windows that the check draws | `signoff-lane-11`, `signoff-top-6`, `signoff-top-6d` (layout of `top-final-4`) |
| top slack, sign-off | met in both modes at SS, TT and FF | repaired top: func setup -517.9 ps at SS (241 endpoints, the fld_step broadcast into `u_lane7`), -341.3 at TT, -236.9 at FF; func hold -1.8 ps at FF (4 endpoints), met at SS and TT; shift output setup -167.1 ps at SS; shift hold -258.2 (SS) to -274.6 ps (FF) (`signoff-top-6t`, layout of `top-final-4`, open). Before any repair: func setup -262.0 ps at SS (239 endpoints), -20.4 ps at TT; func hold -14.1 (SS) to -19.0 ps (FF); shift output setup -266.7 ps at SS; shift hold -401.2 ps at SS, -369.5 ps at FF | `signoff-top-5t` (layout of `top-final-3`), open |
| top slew and port skew, sign-off | 0.32 ns; port registers within 50 ps of their mean | repaired top: 1,930 pins over at SS (worst 0.963 ns, window_west[789]); port skew passes in both modes; clock slew 48.2 ps at TT, passes (`signoff-top-6t`, open). Before repair: 2,856 pins over at SS, clock slew 61.4 ps at 5 pins | `signoff-top-6t`, `signoff-top-5t`, open |
| top shift hold after the ECO's shift session | met | +5.4 ps at SS, +5.0 ps at FF with scan_clk balanced at 1,369 to 1,385 ps (top with partition views, not sign-off) | `top-eco-shift-5` |

Placement figures are at SS with 5% OCV and the specification's uncertainty,
on ideal clocks, and are estimates. Bank figures rest on the fakeram's
typical-only timing model and are estimates too.

## Open items

- The repaired top fails its slack (`signoff-top-6t`). Func setup is
  worse than before the repair, -517.9 ps against -262.0 ps at SS: the ECO
  removed the wires of the 6,645 nets that its repairs touched, and the
  global route laid those nets (6,821 with the new ones) in the room that
  the other nets' wires left: its track resources were 24.8 million
  against 28.7 million in the route stage's full global route, and the
  fld_step repeater chain ended up mostly on M2 and M3. A global route of the whole repaired design (about
  an hour) before the detailed route, or layer ranges for the long band
  nets, is the next step. Shift hold (-258.2 to -274.6 ps
  into `u_lane7`) has the same cause: the scan_clk feed net from the band
  repeater `wire11527` to the delay chains of `u_lane5` to `u_lane7`,
  which the shift session had changed, was routed again with 212 um of
  M2 and 100 um of M3; its leg to `u_lane7`'s chain takes 293 ps at FF,
  and `u_lane7`'s scan_clk pin sees 1,539 ps at SS against 1,373 ps at
  the window_east flops (a probe on `top-final-4`, `top-eco-probe-2`). A repair
  that estimates the nets it changes from placement, with the route's
  SPEF read over the estimates, reached -61.4 ps with 4 endpoints in a
  probe (`top-eco-probe-1`); it is not yet in `eco.tcl`. scan_clk still
  runs from the port at the west edge along the band, so the shift
  session delays every sink to the latest one, about 1.38 ns; a scan_clk
  feed that reaches the partitions together (a tree from the middle of
  the band) would need the tree stage again.
- The top's sign-off runs in groups (`make signoff` does the same), so no
  whole run exists: a whole
  run at two cores drew 45 of the DRC's 575 windows in 44 minutes
  (`signoff-top-6`, stopped), and with more cores its sessions side by
  side need more memory than the machine's 47 GB (four runs side by side
  took about 40 GB, `signoff-top-2`; the mutant check's two proofs beside
  a timing session and the DRC left under 1 GB, `signoff-top-6f`). The
  groups record their figures in runs/signoff.csv. The record check's
  pending row was removed, since the check fails on a row with nothing
  under it; a whole run (`make signoff-top-whole`) would judge it. The
  top's detailed route holds up to 35 GB and needs the machine to itself.
- The core_clk tree: on the routed top the latest flops (in `u_lane6`)
  see core_clk at 736.0 ps at SS against 595 ps, and the bank clock pins
  at 518.3 ps give 217.7 ps of skew across both levels (`own-checks-3`);
  on the repaired top 713.8 ps and 195.1 ps (`own-checks-4`).
  The farthest partition pin is 1,038 um from the port. The plan's
  double-width M7 trunk is not drawn, since the extraction rules give a
  wider wire no less resistance (doc/floorplan.rst). Five clock pins in
  deskew control reached 61.4 ps of clock slew at TT against 60 ps on
  `top-final-3`; the ECO gives them a tree buffer of their own.
- The top's static IR drop is 2.93% on VDD and 2.49% on VSS against 1.5%
  on the repaired top (`signoff-top-6p`), both in the band of the top's
  logic just north of the partitions; the bump grid, the strap widths or the rail vias there are
  to be revisited.
- The top's own logic passes the size check at 46,568 cells but is still
  over the planned 32,000 (16,000 in the requirements); the window
  scheduler holds about 16,000 and the strip writer about 9,300. A window
  queue of 3 entries would save about 1,200 cells but drops rows in the
  `one_eye` run, so the queue stays at 4.
- The partition's 8 reset-synchronizer flops per copy are on no scan chain;
  the top's are.
- The top's tree stages name each buffer after the net it drives; the final
  stage renames them so that the netlist is legal Verilog.
- Two mutants in the top's own logic survive the mutant check
  (`top-mutants-11`: 27 of 30 and 18 of 20 caught). The window scheduler's
  `field_done` mutant is caught by the `fields` run when applied by hand,
  but that run takes 49 to 62 s alone, over the 40 s that the bench list's
  twelve runs share (they take 39.6 s), so it is run by `make bench-long`
  and not by sign-off. Deskew control's `any_hold` mutant is caught by no
  run; by a reading of the RTL (not a proof) it is equivalent at the
  ports. Three survivors in the partitions are argued in
  doc/verification.rst; none has a proof.
- The bench's scoreboard does not model the strip's slot rule, so rows
  that arrive 16 or more ahead of the released mark are held as good; the
  `errors` run ends before its output reaches such rows
  (doc/verification.rst).
- No RTL commit is a candidate for freeze yet: the routed top's repair and
  sign-off, which may call for RTL changes, are open.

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

builds the bench with Verilator and runs its `fields`, `lost_field`,
`stall_fields`, `tail` and `alignment` runs, which do not fit in the bench
list (10 to 20 minutes of build and about six minutes of simulation).
