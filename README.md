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

The picture is the top's final layout of run `top-final-6`, the top of the
RTL of 01304d1 after its ECO from the global routes, its
detailed route, and the repair on that routed database's own extraction with
hold repairs alone (flow of 5bd5def; all routing shown; the partitions along
the south edge, the bank array above the band).

**The design is not signed off.** Figures below come from the runs that each
row names; the table of runs is runs/runs.rst, and each run names its commit.

- RTL of this commit: six faults are mended, each with a case of the
  project's testbench that fails on the RTL before its mend and passes after
  it (runs `bench-lane-slip-1` to `bench-align-4` and `bench-lane-top-1` to
  `-3` in runs/runs.rst):
  - a lane locked one symbol off after a 10-bit slip now unlocks, since a
    K28.5 in a word's second symbol counts as an error (`lane_link_tb`, and
    the `realign` run for every lane);
  - after a lane reset the aligner waits for lane_config's first load
    (`lane_link_tb`, and the `config` run);
  - a field none of whose rows reaches the strip now ends at the next
    field's row header (`lost_field`, `stall_fields`);
  - a sixth supported-warp rule, `tail`, bounds the output rows that wait on
    a field's last row, and the Specification states the host's field
    pacing, at least 64 us between fields, which a host at 720 fields per
    second can give (`tail`);
  - deskew control aligns the lanes only on one header column, with the time
    between their stops bounded too (`alignment`, `link_path_tb`);
  - a full deskew buffer counts one link fault, not two (`alignment`).
  The new long runs are in `make bench-long`; the bench list's twelve runs
  pass 25 of 25 items at the top and 18 of 18 in the partition, with
  6.32, 39 and 4.82 (`function-top-25`, `function-lane-16`, on the bench
  of this commit).
  Every unit bench passes, 24 of 24 (`unit-benches-2`, benches of
  ebc7214; `top_ring_regs_tb` of this commit passes too, `bench-widths-1`).
- Bench of this commit: the `config` run reads every register of every
  node with a frame one byte longer than the register, whose data bytes
  hold a filler. The byte past the width must come back unchanged, and
  the bytes up to it must be replaced (Interface, Register ring). Before,
  the bench read the one-byte `mv_status` only with one data byte and a
  filler of 0, so `top_ring_regs` with `mv_status` at the map's default
  width of two bytes passed the bench check; on this bench the check fails
  the `config` run (`mut-top-2`). The reads overlap the run's wait for its
  first groups and add 1.0% to the list's simulated core_clk cycles
  (`bench-widths-1`).
- The flat timing check and the top's shift-hold repairs time the
  registers behind clock gates in the shift mode (doc/checks.rst, Clock
  gates); on `top-final-5` the flat check fails shift hold (see the table).
- Specification, Columns and packets: a null header is followed by at
  least 64 idle words, so header columns stand more than twice the widest
  skew window apart (the Interface's Field pacing and the Integration notes
  refer to it).
- Partition: **signed off on the current RTL.** Rebuilt from an empty build
  folder on the flow of 52e5d63 with the RTL of 68d5e2c (`lane-final-13`),
  its whole sign-off run ends in SIGNOFF PASS with 27 checks passing and none
  open (`signoff-lane-12`); setup met at SS, TT and FF in both modes, hold
  +7.3 ps func FF and +6.4 ps shift FF, SLVT 24.0%. The mutant check catches
  27 of 30 and 17 of 20, again with the bench of the top-level lane cases
  (`function-lane-13`).
- Bank array of this commit (b949e66): the plane select register has a
  copy for each slice beside its banks. With one copy its 16-buffer chain
  across the array was the worst path from placement on (-114.3 ps,
  `top-place-23`). The function group passes on this RTL, with the bench
  of bf684e1 (`function-top-23`), with the bench of 44fbab1
  (`function-top-24`, `function-lane-15`) and with the bench of this
  commit (`function-top-25`, `function-lane-16`).
- Top of the RTL of this commit on the flow of this commit (the grid as
  before), laid out anew from the floorplan; its ECO, detailed route, final
  stage and sign-off have not run, so the table below still judges the
  layouts of the RTL of 01304d1:
  - placement (`top-place-25`), tree stage (`top-cts-34`, now without
    non-default rules) and repair (`top-repair-17`): the figures of the
    same RTL on grid c9 below to the picosecond, since placement and its
    estimates do not see the grid above M4 or the rules;
  - global route (`top-route-20`): one round of 30 iterations, with no
    second round, ended at 86 units of overflow, but its detours took the
    wire from 3.60 m (`top-route-15`) to 4.23 m, and setup read -822.9 ps
    at SS and -518.1 ps at FF after the clock balance, hold -146.3 ps, with
    4,011 slew pins. The top flops see core_clk at 679.5 to 916.9 ps: the
    last overflow sat over the window_east and announce_east copies at
    x = 600 to 640 um, y = 75 to 80 um, and the branch to them
    (core_clk_core_root2) takes about 150 ps of wire;
  - ECO on those routes (`top-eco-shift-7`, `top-eco-5`): shift hold from
    -637.2 ps to +5.0 ps, func setup from -812.7 ps to -104.5 ps on 315
    endpoints, hold +5.0 ps, on the global routes' parasitics; its second
    global route of the whole design had not ended at this commit. The
    layout is not expected to serve, since its cause is the placement of
    the band's register copies (see Open items).
- Top of the RTL of this commit on a denser grid, c9 of the IR design
  study `top-ir-study-3` (runs/top_ir_study_3/pdn.tcl: M5 0.216 um at
  2.7 um, M7 at 5.4 um, M8 and M9 0.48 um at 1.08 um), which is not in the
  flow, since it breaks rules of the flow's DRC deck (`top-grid-drc-1`):
  - synthesis to placement (`top-place-24`): 94,629 cells, setup -90.5 ps
    at SS on placement estimates after legalization (-10.8 ps after the
    setup repair), worst on bank_wdata from the strip writer into the
    banks of slice 7; the plane_select paths are no longer among the
    worst;
  - tree stage and repair (`top-cts-33`, `top-repair-16`): top flops at
    625.6 to 676.5 ps (estimate), setup -50.8 ps on 135 endpoints, hold met
    at SS and FF, 2 slew pins;
  - global route (`top-route-19`): still in its first round at this
    commit, 19 of 30 iterations after 2 hours, the later ones about 10
    minutes each; it is kept running as a study of the denser M5 and M7.
- RTL of 9ce7c43 (one plane select register) on the flow's grid, flow of
  3845605: placement at the 20% slew margin (`top-place-23`, -114.3 ps on
  the plane_select broadcast), tree and repair (`top-cts-32`,
  `top-repair-15`, -128.3 ps on 276 endpoints, hold met). Its global route
  with 15 congestion iterations (`top-route-17`) ended its first round with
  overflow, dropped a clock net's non-default rule and stopped in its second
  round on GRT-0183 (heap underflow in the router's maze route) after 1 h
  12 min. With 30 iterations (`top-route-18`) the first round again ended
  with overflow, after 1 h 30 min, and the second round again stopped on
  GRT-0183, after 36 minutes.
- Top of the RTL of 01304d1 (flow of 60ec687 and the tree
  stage of 7055e17), from an empty build folder on the partition's
  early views:
  - synthesis to placement (`top-place-16`): 51,205 cells synthesized with
    the macros and partitions, 94,701 placed; setup -74.1 ps at SS on the
    bank read data into the window registers;
  - tree stage and repair (`top-cts-29`, `top-repair-12`): core_clk 575.1
    to 635.3 ps to every flop and macro (estimate), setup -93.9 ps on 202
    endpoints, hold met at SS and FF;
  - global route (`top-route-14`): 2 overflowing edges, but the clock
    branch to the partitions detoured round the band's busiest strip and
    setup read -1,009.6 ps at SS (see Open items);
  - with the branch drawn 8 um under the bank row (`top-route-15`, the
    tree stage of 7055e17): 0 overflow, partition pins at 418.6 to
    421.9 ps on the global routes, setup -147.2 ps at SS before the clock
    balance and -218.0 ps on 241 endpoints after it (which delays the
    partitions by 70 ps), hold -0.6 ps at SS and -9.6 ps at FF, 2,482 slew
    pins;
  - ECO on the global routes' parasitics with the partition's final views
    (`top-eco-shift-6`, `top-eco-4`, runs/excerpts/top_eco_4.txt): shift
    hold from -478.4 ps to +5.1 ps at SS and +5.0 ps at FF with 310 delay
    buffers on scan_clk; func setup from -213.7 ps to -4.4 ps on those
    parasitics; after the whole design was routed globally again (0
    overflow) setup read -93.6 ps at SS on 208 endpoints, FF hold -12.3 ps
    on 193, 1,560 slew pins;
  - the detailed route of the ECO's database (`top-eco-route-3`, 12
    threads, 3 h 58 min, 36.0 GB): 6 router violations after pass 24
    (55,286 after pass 0, 26 from pass 13 to 19), in the strip a few um
    north of the partitions (M3 spacing and shorts, M1), 0 antenna nets, no
    open net;
  - final stage (`top-final-5`, the layout that the figures below judge)
    and the sign-off's timing group
    (`signoff-top-7t`): func setup -226.1 ps at SS on 305 endpoints (the
    fld_step broadcast into `u_lane7`), met at TT and FF; func hold -11.3 ps
    at FF on 82 endpoints; shift hold -130.0 (SS) to -179.2 ps (FF) on up
    to 2,571 endpoints, window_east into `u_lane7`; 2,087 slew pins at SS;
    corners, clocks (port skew, clock slew), sdc, constrained and
    exceptions pass. DRC passes (`signoff-top-7d`); LVS has not finished
    on this layout (its run was killed at 29 GB beside a 30 GB route,
    `signoff-top-8l`); the routing, IR and structure groups have not run
    on it. The function group passes on the current RTL and bench, mutants
    included (`function-top-19`).
  - repair on the routed ECO database's own extraction (`make
    top-eco-fix`; figures of the flow of 5df0841, made again with the same
    figures from the separate extraction of b5307eb), which is not routed
    yet:
    - shift session (`top-eco-fix-shift-3`): each scan_clk delay chain
      moved both ways, to the median sink and then until every partition's
      worst shift-hold slack in and out are equal, and 592 delay buffers:
      shift hold from -130.0 ps (SS) and -179.2 ps (FF) to +5.3 ps and
      +5.0 ps (top with the partition's views, not sign-off);
    - functional session (`top-eco-fix-5`): the estimate's wire
      capacitance scaled to the extraction (x1.666 over 12,791 long nets,
      `top-eco-fix-probe-3`), the 4,420 nets at a limit, on a path under
      10 ps or changed by the shift session estimated, the rest extracted:
      setup from -226.1 ps to -7.0 ps at SS on 1 endpoint, hold met (+11.4
      ps SS, +5.0 ps FF), 0 slew pins on those parasitics;
    - global route of its 6,683 nets without wires around the other nets'
      wires, which kept every guide (`top-eco-fix-groute-1`): 736
      overflowing edges, north of the partitions;
    - detailed route of those nets around the others' wires: not done;
      the shift session's extraction in place had rewritten the wires, and
      the routes exploded (`top-eco-fix-route-2` to `-4`, see Open items).
    - the repair with hold repairs alone (the default, `top-eco-fix-7`):
      its 1,051 changed nets and the 193 scan enable nets routed around the
      other nets' wires (`top-eco-fix-route-9`, 14 threads, 3 h 27 min):
      4 router violations left after pass 24 (an M1 and an M3 short, two
      M3 spacing), 0 antenna nets, no open net;
    - final stage `top-final-6`, the layout in the picture, with the flow's
      own timing (top with the partition's final views, not sign-off;
      runs/excerpts/top_final_6.txt): func setup -225.8 ps at SS on 355
      endpoints (the announcement broadcast), met at FF; func hold +19.9 ps
      SS and +3.9 ps FF; shift setup met; shift hold +8.3 ps at SS and
      -3.8 ps at FF on 2 endpoints; 2,133 slew pins at SS. Sign-off's
      timing group has not run on it. LVS fails on 2 shorts and 1 open, at
      the router's violations (`signoff-top-9l`); the other groups have not
      run on it.
- Previous routed top, RTL of 9e2aab0 (`top-final-4`, runs/top_eco_3.rst):
  in its sign-off groups LVS, rtl, equiv, gate simulation, structure, DRC,
  routing, power, bench, goals, macros, levels, corners, sdc, constrained,
  exceptions and clocks passed (`signoff-top-6` to `-6t`); it failed slack,
  slew and IR drop. The checks that have not yet run on `top-final-5` keep
  its figures in the table below, marked as such.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained output | 6.1 samples/cycle over 40,000 cycles | 6.32 | bench `workload`, `function-top-16`, `signoff-lane-12` |
| request to first samples | 18 cycles | 14 (assertion in every run) | bench, all runs |
| lane pins to first samples | 64 cycles (own bound) | 39 | bench `latency` |
| one eye alone | about 5.3 (stated limit) | 4.82, in order | bench `one_eye`, `function-top-25` |
| bench runs | all pass | 25 of 25 items at the top, 18 of 18 at the partition on the RTL and bench of this commit (`function-top-25`, `function-lane-16`). On this machine the twelve runs took 43 s together on the bench of eff95f8 and on the bench of this commit, each with at most one single-thread job beside it, and 49 to 50 s with the two levels' checks side by side, so sign-off notes that they exceed the 40 s that the bench list is kept under (`bench-widths-1`, `function-top-25`, `function-lane-16`); on the bench of 9d992e6 the twelve runs took 40.5 s together at the top and 39.7 s in the partition on a loaded machine, against the 40 s that the bench list is kept under (39.6 s in `top-mutants-11` on a quiet one); on the bench of 44fbab1 the host's 64 idle words add 0.35% of instructions, and `make bench-long` passes all six runs (`bench-null-idle-1`) | `function-top-25`, `function-lane-16`, `bench-widths-1`, `function-top-17` (bench of 9d992e6), `bench-null-idle-1`, runs/runs.rst |
| gate simulation, routed top | all pass | RTL of 9e2aab0: pass, 24 of 24; not run on the layout of the current RTL (`top-final-5`) | `signoff-top-6` (layout of `top-final-4`), open |
| coverage, warp_engine | 90% of lines and branches | 98.3% of lines, 95.9% of branches on the RTL and bench of 9d992e6; not run on this commit's (the partition's passed in `signoff-lane-12`) | `function-top-17` |
| mutants | 26 of 30, 14 of 20 at each level | partition: 29 of 30 and 19 of 20 on the RTL and bench of this commit (`function-lane-16`). Top: 27 of 30 and 18 of 20 on the RTL and bench of this commit, 2 survivors proved equivalent and 1 set aside (`function-top-25`; the same on the bench of 9d992e6 in `function-top-19`; `function-top-18` had failed at 25 of 30 when the kernel killed its proof step beside the sign-off groups). Survivors in Open items | `function-lane-16`, `function-top-25` |
| partition cells | 25,000 planned, H_TAPS 2 to 6 | 25,932 synthesized at H_TAPS 2, 27,759 in the final layout with their port buffers | `lane-final-13` (RTL of 68d5e2c) |
| partition utilization | 54% | 53.6% at the floorplan, 57.3% in the final layout | `lane-final-13` |
| partition setup, routed, extracted | met at SS and FF | met at SS, TT and FF in both modes | `lane-final-13`, `signoff-lane-12` |
| partition hold | met | +7.3 ps func FF, +6.4 ps shift FF | `lane-final-13` |
| partition slew and port buffers | 0.32 ns, every port | met | `signoff-lane-12` |
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 passed, on the current RTL | `signoff-lane-12` (layout of `lane-final-13`, checkout of 01304d1) |
| top's own cells | 32,000 (48,000 at synthesis) | 46,568 logic cells synthesized, buffers and ties aside (60,857 at 1024230); over the planned 32,000 | `signoff-top-4s` (9e2aab0) |
| top setup at placement | within 5% of 1 ns | WNS -74.1 ps (bank read data into the window register), TNS -4.38 ns; after the tree and repair -93.9 ps on 202 endpoints, hold met | `top-place-16`, `top-repair-12` (RTL of 01304d1) |
| top setup at global route | met | current RTL after the ECO, on its new global routes: -93.6 ps at SS on 208 endpoints, FF hold -12.3 ps on 193, 0 overflow, 1,560 slew pins. Before the ECO, branch under the bank row: -218.0 ps at SS after the clock balance (-147.2 ps before it), 241 endpoints; hold -0.6 ps SS, -9.6 ps FF; 0 overflow; 2,482 slew pins. With the branch 6 um above the partition pins: -1,009.6 ps, 2 overflowing edges. RTL of 9e2aab0: -126.7 ps at SS, 398 endpoints, 0 overflow | `top-eco-4`, `top-route-15`, `top-route-14` (RTL of 01304d1), `top-route-11`, open |
| top routing | clean | `top-final-6`: 4 router violations after pass 24 of the repair's route (an M1 and an M3 short, two M3 spacing), 0 antenna nets, no open net (`top-eco-fix-route-9`). `top-final-5`: 6 router violations after pass 24 (M3 spacing and shorts, M1, in the strip north of the partitions), 0 antenna nets, no open net; the sign-off's routing check has not run on it. RTL of 9e2aab0: 0 router violations, the routing check passed every item | `top-eco-route-3`, open; `top-eco-route-2`, `signoff-top-6r` |
| flat timing, func | met | current RTL: SS setup -341.5 ps (the fld_step broadcast into `u_lane7`'s coefficient store, its last repeater leg 319 ps), hold +19.9 ps; FF setup met, hold -11.3 ps (window_east scan inputs). RTL of 9e2aab0: SS setup -708.7 ps, FF hold -1.8 ps | `own-checks-5` on `top-final-5`, open; `own-checks-4` on `top-final-4` |
| flat timing, shift | met | current RTL, with the registers behind clock gates timed: setup met at SS and FF; hold -125.7 ps at SS and -180.2 ps at FF, window_east into `u_lane7`'s and `u_lane6`'s filter taps: the top flops see scan_clk at 1,284 ps and those partition flops at 1,776 ps, where the shift session balanced the partition pins on the partition's view. RTL of 9e2aab0, gated registers untimed: hold -110.2 ps at SS, -149.0 ps at FF | `own-checks-5` on `top-final-5`, open; `own-checks-4` |
| core_clk insertion and skew | 595 ps, 100 ps | current RTL: 552.6 to 739.3 ps at SS, 186.7 ps of skew (earliest the motion-vector table's flops, latest `u_lane3`'s deskew buffer); 597.3 ps and 160.7 ps of skew at TT, 153.6 ps of skew at FF; lane_rclk 140.4 to 193.7 ps, 53.3 ps, passes. RTL of 9e2aab0: 713.8 ps and 195.1 ps at SS | own clock table, `own-checks-5` on `top-final-5`, open; `own-checks-4` |
| core_clk at the tree stage and on global routes | 595 ps, 100 ps | current RTL: 605.8 to 678.8 ps, 73.0 ps of spread at SS (estimate of `top-route-15`'s tree stage; 575.1 to 635.3 ps in `top-cts-29` with the branch above the pins); on the global routes partition pins 489.4 to 492.8 ps after the balance, top flops 629.9 to 708.5 ps, bank pins 653.1 to 684.9 ps. RTL of 9e2aab0: on the global routes partition pins 424.2 to 428.1 ps, top flops 610.2 to 668.5 ps | `top-cts-29`, `top-route-15`; `top-route-11`, open |
| lane_rclk insertion and skew | 350 ps, 80 ps | 140.4 to 193.7 ps, 53.3 ps of skew at SS | `own-checks-5` |
| Gray buses | 800 ps each bit, spread 200 ps | `top-final-5`: 24 buses, at most 420.5 ps a bit (a dsk bus) and 57.7 ps of spread at SS, 285.0 ps and 37.0 ps at TT, 207.9 ps and 27.2 ps at FF. RTL of 9e2aab0: at most 524.5 ps | `own-checks-5`, `own-checks-6`, `own-checks-4` |
| SLVT share | 25% of cells or less | partition 24.0%; both levels 22.9% on `top-final-5` | `lane-final-13`, `own-checks-5` |
| scan shift | every chain shifts | `top-final-5`: pass; all 8 chains shift 64 of 64 pattern bits at their traced lengths (3,630 to 3,631), 29,039 scan flops and 16 reset synchronizer flops behind scan multiplexers, none off a chain, with the tracer that follows a multiplexer through a repair buffer (it had failed chain 4 in `own-checks-5`) | `own-checks-6` |
| four-state | no control output unknown after reset | pass | own check, `own-checks-5` |
| floorplan targets | south edge, channels, bank pairs, pins, wires | pass | `own-checks-5` on `top-final-5` |
| die | partitions in a row, channels 12 um or less | 862.9 x 321.8 um, channels 10.4 um | `top-place-10` |
| static IR drop | 1.5% top, 0.5% partition | partition: pass; top: not run on `top-final-5`, whose grid is that of `top-final-4`, which dropped 2.93% on VDD and 2.49% on VSS, both in the band north of the partitions | `signoff-lane-11`, `signoff-top-6p`, open |
| DRC, LVS | clean | partition: pass; `top-final-6`: LVS 5 of 7 items, 2 shorts and 1 open (one short at the router's violations, the rest at scan_clk chain cells) (`signoff-top-9l`), DRC not run; `top-final-5`: DRC passes its 3 items on the windows that the check draws (`signoff-top-7d`); LVS has no verdict: its process was killed by the kernel at 29.2 GB while a 30 GB route probe ran beside it (`signoff-top-8l`); on `top-final-4` it passed every item | `signoff-lane-11`, `signoff-top-7d` (layout of `top-final-5`), `signoff-top-8l`, `signoff-top-6`, open |
| top slack, sign-off | met in both modes at SS, TT and FF | current RTL: func setup -226.1 ps at SS (305 endpoints, the fld_step broadcast into `u_lane7`), met at TT and FF; func hold -11.3 ps at FF (82 endpoints, window_east scan inputs), met at SS and TT; shift setup met; shift hold -130.0 ps at SS, -165.6 at TT, -179.2 at FF (up to 2,571 endpoints, window_east into `u_lane7`'s win_data pins). RTL of 9e2aab0 (`top-final-4`): func setup -517.9 ps at SS, shift hold -274.6 ps at FF | `signoff-top-7t` (layout of `top-final-5`), open; `signoff-top-6t` |
| top slew and port skew, sign-off | 0.32 ns; port registers within 50 ps of their mean | current RTL: 2,087 pins over at SS, 1,109 at TT, 1,055 at FF (worst 0.828 ns at a scan_clk delay buffer's input, 0.779 ns at a repeater); port skew and clock slew pass (the clocks check, 13 of 13) | `signoff-top-7t`, open; RTL of 9e2aab0: 1,930 pins at SS, port skew passed (`signoff-top-6t`) |
| top shift hold after the ECO's shift session | met | on the global routes: +5.4 ps at SS, +5.0 ps at FF with scan_clk balanced at 1,369 to 1,385 ps; on the routed wires of `top-eco-route-3` (the repair's shift session): from -130.0 ps and -179.2 ps to +5.3 ps and +5.0 ps with the chains moved both ways and 592 delay buffers (top with partition views, not sign-off; not routed yet) | `top-eco-shift-5`, `top-eco-fix-shift-3` |
| top repair on the routed database | met before its route | setup -7.0 ps at SS on 1 endpoint, hold +11.4 ps SS and +5.0 ps FF, 0 slew pins, on the extraction of `top-eco-route-3` with the 4,420 changed or limit nets estimated at the calibrated capacitance (from -226.1 ps on 348 endpoints, 2,123 slew pins); its 6,683 changed nets routed globally with 736 overflowing edges; the detailed route is open | `top-eco-fix-5`, `top-eco-fix-groute-1`, open |

Figures marked RTL of 9e2aab0, or whose runs are `top-final-3`,
`top-final-4`, `signoff-top-5` or `-6`, `own-checks-3` or `-4`,
`top-eco-route-2` or `top-route-11`, describe the previous top. The top of
the current RTL is `top-final-5`.

Placement figures are at SS with 5% OCV and the specification's uncertainty,
on ideal clocks, and are estimates. Bank figures rest on the fakeram's
typical-only timing model and are estimates too.

## Open items

- The top's newest layout, `top-final-6`, has not been through sign-off's
  timing, DRC, routing, IR or structure groups. Its LVS fails on 2 shorts
  and 1 open (`signoff-top-9l`): one short where the router left its 4
  violations, and a short and the open at the shift session's scan_clk
  chain cells near (21, 315) um, where the router reported none. Their
  cause: the repair's shift session put two buffers in front of the core
  multiplexer's scan_clk input, and the functional session, which keeps the
  clock nets' parasitics, also kept the wire of the net before them, which
  still ran to the multiplexer's pin. The functional session now routes
  every net that the shift session changed (b89fef0). No ECO of
  `top-final-6` was run, since the layout of this commit's RTL replaces it.
  On the flow's own timing it mends
  top-final-5's hold misses but for 2 shift endpoints at FF (-3.8 ps) and
  keeps the setup and slew misses (`top-final-6`).
- The top of the current RTL (`top-final-5`) is not signed off: it misses
  func setup at SS by 226.1 ps on the fld_step broadcast into `u_lane7`,
  func hold at FF by 11.3 ps, shift hold by up to 179.2 ps, and the slew
  limit at 2,087 pins (`signoff-top-7t`); the router left 6 violations; the
  flat check and the clock table fail too (`own-checks-5`). The repair on
  the routed and extracted database (`make top-eco-fix`) met setup within
  7.0 ps and hold on its parasitics with its slew and setup repair
  (`top-eco-fix-5`, `TOP_ECO_FIX_SETUP=1`), but no detailed route of it
  finished: the shift session had extracted the database in place, which
  rewrites its wires, and every route of its changes then counted hundreds
  of thousands of violations in its first pass (`top-eco-fix-route-2` to
  `-4`; 60 for a small change on the unextracted database,
  `top-eco-fix-probe-4` and `-5`). The extraction now runs in a session of
  its own, and the repair with its hold repairs alone (the default,
  `TOP_ECO_FIX_SETUP=0`) was made again from it (`top-eco-fix-7`): its
  detailed route counted 1,437 violations at 30% of its first pass and
  then stopped on a pin without an access point (DRT-1231) on a net that
  the repair had not changed (`top-eco-fix-route-5`); computing pin
  access first and routing anew the 12,879 nets that it gave a pin without
  a preferred access point did not prevent it (`top-eco-fix-route-6`). The
  route stage now routes anew the nets of the pins that the router names
  and tries again, up to four times: in `top-eco-fix-route-8` the second
  attempt passed that pin and then stopped in its third pass on another
  scan flop's SE pin of another scan enable net, after 1 h 50 min. Both
  stops were on scan enable nets, so the stage now routes all 193 of them
  anew before its first attempt: `top-eco-fix-route-9` ran with no stop
  and left 4 violations after pass 24, and `top-final-6` was made from it
  (item above). The whole repair
  (`TOP_ECO_FIX_SETUP=1`) does not close the setup miss: the miss is in the
  announcement stage's broadcast (next item). On its first global routes
  (`top-route-14`) the core_clk branch to the partitions, drawn 6 um above
  their pins, was routed round the strip where every window-bus and deskew
  bit turns down to its pin, at 1.3 to 2.1 times its length, and setup read
  -1,009.6 ps at SS (runs/excerpts/top_route_14.txt). The tree stage now
  draws the branch 8 um under the bank row: the partition pins came at
  418.6 to 421.9 ps (`top-route-15`). The clock balance then aims the
  partitions' own flops at the top flops' mean, and delayed the partition
  pins by 70 ps: that took setup from -147.2 ps on 436 endpoints to
  -218.0 ps on 241 (TNS from -11,330 to -7,890 ps). The aim stays: the
  worst path that it lengthened, a partition's dsk_word output into deskew
  control over three repeaters of 160 to 200 ps each on the global routes,
  is one that the ECO's setup repair then took to -4.4 ps (`top-eco-4`).
- The func setup miss at SS (-226.1 ps on `top-final-5`) is in the
  announcement stage, which has one copy, placed beside the window
  scheduler at x = 92 to 186 um, whose 135 registers each drive all eight
  partitions out to x = 757 um; about 230 of the 305 failing endpoints are
  its pins on `u_lane5` to `u_lane7`, about 50 are window-bus pins of
  `u_lane3` and `u_lane4`, and about 20 deskew control registers behind
  `u_lane5` to `u_lane7`'s dsk_word (`top-band-probe-1`). Its legs run along
  the strip north of the partition pins, partly on M2 to M4 and with M7
  jogs. Rebuffering its trees on the calibrated estimate left -187.6 ps
  (`top-band-probe-2`); clocking the registers earlier would break the
  near partitions' hold, which is 7 to 43 ps at FF (`top-band-probe-3`);
  routing the trees again gave them less of M6 and M7 (`top-band-probe-4`).
  The RTL of this commit has a copy of the stage for each half of the
  partitions row, as the window register has, placed over its partitions'
  pins (doc/floorplan.rst); its layout has not reached the detailed route.
- The top's global route no longer reaches zero overflow in its first
  round. On the RTL of 01304d1 it did so at the 14th of 15 iterations
  (`top-route-15`); on the RTL of 9ce7c43 neither 15 nor 30 iterations
  sufficed (`top-route-17`, `top-route-18`), and the router then drops a
  clock net's non-default rule and starts a second round, in which
  `top-route-17` stopped on GRT-0183. A first pass without iterations puts
  most of the overflow in the row of gcells that holds the partitions'
  north edge and their pins, on all three databases alike, so it does not
  show what changed. The route now writes a congestion report every 5
  iterations, and the tree stage builds its nets without non-default
  rules, so that the router has no rule to drop. With both
  (`top-route-20`) the round ended at 86 units of overflow with no second
  round, but the iterations had detoured the wire by 18% and a core_clk
  branch, and setup read -822.9 ps. The overflow that stays is vertical,
  5 to 15 um above the partition pins, over the window and announcement
  copies of each half: every bit of a copy is placed at the mean of its
  four pins, so the 1,159 bits of the east copies lie within about 100 um
  of x = 640 um and their input legs all come down there. In a probe with
  5 iterations (`top-spread-probe-1`), the copies' bits spread along x to
  three times their distance from their half's mean left 50 units of
  overflow on 21 edges, against 536 on 355 with the bits kept, and the
  spots over the copies were gone. The spread is not in the flow, since
  it lengthens each bit's leg to its partition pins by up to about 95 um
  and its timing has not been read. Routing the clock branches before the
  signal nets has not been tried.
- The ECO starts from the global routes (`TOP_ECO_FROM=global_route`): it
  repairs on the global routes' SPEF with placement estimates for the nets
  it changes, then routes the whole design globally again, and the
  detailed route follows once. The new global route undoes part of the
  repair: -4.4 ps became -93.6 ps at SS, and FF hold went from met to
  -12.3 ps on 193 endpoints, since every net is routed anew (M2 29.9% used,
  M7 4.8%), and the detailed route cost another 130 ps on the fld_step
  broadcast. The repair on the routed database above exists for that
  reason. The incremental global route (`-start_incremental`,
  `-end_incremental`) does not serve it: on 40 changed nets it ran on one
  thread for over 15 minutes, rerouting other nets for the routed top's
  overflow (`top-eco-fix-probe-1`). The placement estimate gives long nets
  0.6 of their extracted wire capacitance (`top-eco-fix-probe-3`), so a
  repair judged on the stock estimate falls short once routed; the repair
  scales it. scan_clk still runs from the port at the west edge along the
  band, so the shift sessions delay every sink to about 1.5 ns.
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
- The core_clk tree: on the routed top of the RTL of 9e2aab0 the latest flops (in `u_lane6`)
  see core_clk at 736.0 ps at SS against 595 ps, and the bank clock pins
  at 518.3 ps give 217.7 ps of skew across both levels (`own-checks-3`);
  on the repaired top 713.8 ps and 195.1 ps (`own-checks-4`).
  The farthest partition pin is 1,038 um from the port. The plan's
  double-width M7 trunk is not drawn, since the extraction rules give a
  wider wire no less resistance (doc/floorplan.rst). Five clock pins in
  deskew control reached 61.4 ps of clock slew at TT against 60 ps on
  `top-final-3`; the ECO gives them a tree buffer of their own.
- The bench's host, at both levels, keeps the 64 idle words after a
  null header of the specification's Columns and packets: it sends nothing
  but idle words for 64 column periods after every null header, and each
  lane counts the idle words that it sends after one, which fails a run in
  a lane without an injected fault (`bench-null-idle-1`). The `realign`
  run sends 9 null headers with rows straight behind them on purpose, on
  its idle link without skew. In the `errors` run the words that its
  injected faults add left lanes 0, 2, 3 and 5 with 54 to 63 idle words
  after a later null header. The unit bench `link_path_tb` still leaves 25
  idle column periods after each of its null headers.
- The slew misses of the routed top (2,133 pins over 0.32 ns at SS on
  `top-final-6`, most on the window registers' D pins and the repeaters
  before them) have no fix in the flow. The placement estimate gives long
  nets about 0.6 of their routed wire capacitance, but scaling it slowed
  every path and took the placement's setup to -415.8 ps (`top-place-21`),
  and a 40% slew margin left a global route that did not converge
  (`top-route-16`). On `top-final-6`'s routed database before its repair
  (its own extraction at SS), 2,043 nets break the limit
  (`top-slew-study-1`): 1,206 are single-sink legs of 110 to 125 um driven
  by an LVT BUFx6f, and 718 are window-bus inverters (INVx4 to INVx6)
  driving four partition pins 236 to 350 um apart. A repair of these nets
  alone, on a calibrated estimate after routing, is the remaining route.
- The top's static IR drop is 2.93% on VDD and 2.49% on VSS against 1.5%
  on the last routed top (RTL of 9e2aab0) (`signoff-top-6p`), both in the band of the top's
  logic just north of the partitions. Two design studies with OpenROAD's
  own grid analysis, not the sign-off's check (`top-ir-study-1`, `-2`),
  found the drop shared between the spread on M8 and M9 between bumps and
  the thin path from M7 to the rails (0.12 um M5 straps, two V5 cuts a
  crossing, M6 to M7 every 10.8 um), and 3,136 of 5,883 VDD rails that
  reach a single rail-to-M5 stack, where clock group buffers read up to
  27.6 mV. A third study (`top-ir-study-3`) found grid c9 (M5 0.216 um
  at 2.7 um, M7 at 5.4 um, M8 and M9 0.48 um at 1.08 um) to meet 1.2% at
  those points after the workload's band factor, in the bank and table
  macros and at the partition pins (8.3 mV at the VSS point), at 17.8% more
  of M5's tracks and 13.3% more of M7's, with 36 VDD and 34 VSS clock group
  cells at the bank channel ends still over 8.4 mV (up to 13.19 mV). Laid
  out, c9 breaks five rules of the flow's DRC deck outside the sign-off's
  stock list (M4.W.3, M4.S.1, M4.S.2, M4.AUX.3, M5.AUX.3) and four inside
  it (wide-metal spacing on M8 and M9) (`top-grid-drc-1`): its 0.216 um M5
  takes the kit's wide-power via onto the banks' M4 pins, and one of its
  via arrays has the name of a smaller via in the partition's GDS, which
  the GDS merge then enlarges in every partition. M5 at 0.12 um and the
  previous M8 and M9 clear them all but miss the drop aim in four places.
  A fourth study (`top-ir-study-4`) found a grid that meets the aim and
  adds no DRC rule class to the flow's grid: M5 0.312 um at 2.7 um, M7 at
  5.4 um, with the partial vias at the bank pin ends removed
  (runs/top_ir_study_4/pdn.tcl), with 0.07 mV left in the bank macros and
  at about 25% more of M5's tracks and 13% more of M7's. The top's global
  route is already its hardest step (see above), so the grid is not in the
  flow and the layout of this commit is expected to miss the limit again.
- The top's own logic passes the size check at 46,568 cells but is still
  over the planned 32,000 (16,000 in the requirements); the window
  scheduler holds about 16,000 and the strip writer about 9,300. A window
  queue of 3 entries would save about 1,200 cells but drops rows in the
  `one_eye` run, so the queue stays at 4.
- The partition's 8 reset-synchronizer flops per copy are on no scan chain;
  the top's are.
- The top's tree stages name each buffer after the net it drives; the route
  stage renames them before it writes the global routes' SPEF, and the final
  stage renames any left, so that the netlist is legal Verilog.
- Mutant survivors (27 of 30 and 18 of 20 caught at the top,
  `function-top-16`; 29 of 30 and 19 of 20 in the partition,
  `function-lane-14`). The top's five were run from the check's own mutated
  netlist (`mut-top-1`), and no run that fits in the bench list catches any
  of them. Deskew control's `any_hold` bit acts, by a reading of the RTL
  (not a proof), only while lane 2 alone holds after its own reset, when its
  link fault has already dropped the alignment. A coefficient store's enable
  changes no value at the ports. A configuration copy's pending flag held
  moves a load by one ring_clk cycle; the `errors` run's load-timing check
  that catches it in the partition watches lane 0, and at the top the
  mutant falls on lane 1. The window scheduler's `field_done` reset acts
  only when a field ends, and the `fields` run of `make bench-long` catches
  it. A partition's scan_clk inverted at its clock multiplexer is caught by
  a phase in the shift mode (tried on a copy of the bench), but a
  `scan_mode` that the bench drives makes every run about 22% slower, so
  the bench ties it to 0. In the partition the `errors` run now catches four
  of the six survivors of `function-lane-13` on lane 0 (the aligner's
  unlock branch held, the configuration copy's update held, the overflow
  count's bit 7 and a decoder's alternate-disparity term), for 0.23% more
  instructions in the bench list. Two survive: a disparity sum's top bit is
  caught only by the `saturation` run of `make bench-long`, since reaching
  65,535 errors would add 3.5% to the list; the filter pipeline's reset is,
  by a reading of the RTL (not a proof), equivalent at the top's ports
  (`bench-lane-mutants-1`, doc/verification.rst). The top's mutant check
  has not run on the bench of the errors run's new checks.
- The bench list's twelve runs took 41 to 45 s together on this machine
  while other runs were loading it, over the 40 s that they are kept under;
  sign-off passed the bench check at those times. Instruction counts put
  the lane cases added to the `realign` and `config` runs at 0.42% of the
  list, and the host's 64 idle words after every null header at 0.35%
  (`bench-null-idle-1`).
- The new runs leave gaps (doc/verification.rst): the `tail` run covers one
  pair of fields at the bounds with one seed, and its field 1 starts on its
  own rows rather than at the engine's pace that Field pacing assumes; the
  top-level slip moves all eight lanes at once, and a slip of one lane alone
  is run only in `lane_link_tb`; the strip writer's new rule
  assumes the host's field order, so a stray row of a field two or more
  behind would end the field in progress; deskew control's time bound
  cannot tell apart headers sent less than about 25 ns plus the lane skew
  apart, which the host's header spacing never gives.
- The tail rule narrows the supported warps: at a scale of 17/16 the offset
  can reach about +6 rows, at a scale of 1 about +126 rows.
- The bench's scoreboard does not model the strip's slot rule, so rows
  that arrive 16 or more ahead of the released mark are held as good; the
  `errors` run ends before its output reaches such rows
  (doc/verification.rst).
- No RTL commit is a candidate for freeze yet: the top of the current RTL
  is not routed, and its closure may call for RTL changes.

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
