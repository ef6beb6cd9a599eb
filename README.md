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

The picture is `top-final-7`, the routed top of the RTL of this commit (all
routing shown; the partitions along the south edge, the bank array above
the band).

## Status

**The design is not signed off.** Every figure below names the run that made
it; its row in runs/runs.rst names the commit, the flow and the machine load.

- **Partition, RTL of this commit: signed off.** `warp_lane` was laid out
  from an empty build folder (`lane-final-14`) and its whole sign-off run
  ends in SIGNOFF PASS (`signoff-lane-13`). Built again from an empty build
  folder on another machine, it gives the same figures, and the whole run
  ends in SIGNOFF PASS with its record check passing (`lane-final-15`,
  `signoff-lane-14`).
- **Top, RTL of this commit: routed and through its final stage, not
  signed off** (`top-final-7`). Its ECO from the global routes with the
  partition's final views (`top-eco-7`), one detailed route (`top-eco-route-4`,
  1 short left) and the mend of that short on the routed database
  (`top-route-fix-1`, 0 router violations, 0 antenna nets, no open net) were
  taken to the final stage without the repair on the routed database's
  extraction (`TOP_ECO_FIX=0`). Sign-off on this layout: equivalence against
  the RTL of this commit passes (6 of 6 items), and so do the structure, size
  and placement checks, and gate simulation of its netlist passes 24 of 24
  (`signoff-top-10s`); LVS passes 7 of 7 (`signoff-top-10l`). So the mends
  listed below are in a layout whose LVS is clean and whose netlist is
  equivalent to the RTL and passes gate simulation. Sign-off's timing group
  (`signoff-top-10t`, stopped before its clocks, sdc, constrained and
  exceptions checks reported) misses: func setup -161.4 ps at SS on 557 endpoints,
  FF hold -19.7 ps on 337, shift hold -368.2 ps at SS and -399.1 ps at FF,
  2,259 slew pins at SS. Sign-off's DRC was started and stopped after 157 of
  its windows with no verdict; its routing, IR and function groups and the
  project's own checks have not run on it. The shift
  misses come from the scan_clk balance, which the ECO's shift session made
  on the first global routes and which the detailed route does not keep; the
  repair on the routed database (`TOP_ECO_FIX=1`, the default) is made for
  them and has not run on this layout.
- **Earlier routed tops: RTL of 01304d1.** `top-final-5` and `top-final-6`
  (the latter repaired on its own extraction, with an LVS that fails) hold
  that RTL's mends: deskew control aligns the lanes only on one header
  column, with the time between their stops bounded; a full deskew buffer
  counts one link fault; the strip writer ends a field none of whose rows
  reaches the strip at the next field's row header; and the `tail` rule of
  the supported warps with the host's field pacing. Neither shows that it
  holds them: LVS has no clean verdict on either, and equivalence and gate
  simulation ran on neither. `top-final-7` holds them too, with the changes
  since: a copy of the bank array's plane select for each slice, a copy of
  the announcement registers for each half of the partition row, and, in the
  partition, the aligner's lock word taken at the new offset.
- **Function, RTL and bench of this commit:** the top's function group
  passes (`function-top-26`: bench 25 of 25, coverage, mutants 27 of 30 and
  18 of 20, goals), and so does the partition's within `signoff-lane-13`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained output | 6.1 samples/cycle over 40,000 cycles | 6.32 | bench `workload`, `function-top-26` |
| request to first samples | 18 cycles | 14 (assertion in every run) | bench, every run |
| lane pins to first samples | 64 cycles (own bound) | 39 | bench `latency`, `function-top-26` |
| one eye alone | about 5.3 (stated limit) | 4.82, in order | bench `one_eye`, `function-top-26` |
| bench runs | all pass | 25 of 25 items at the top, 18 of 18 in the partition. At the top the twelve runs took 41 s together beside other runs, which sign-off notes as over the 40 s that the bench list is kept under; the partition's run notes no time | `function-top-26`, `signoff-lane-13` |
| unit benches | all pass | 24 of 24 on the RTL and benches of this commit | `unit-benches-3` |
| coverage, warp_engine | 90% of lines and branches | passes (`function-top-26`); 98.3% of lines and 95.9% of branches on the RTL and bench of 9d992e6 (`function-top-17`) | `function-top-26` |
| mutants | 26 of 30, 14 of 20 at each level | top 27 of 30 and 18 of 20 (`function-top-26`); partition 29 of 30 and 19 of 20 (`signoff-lane-13`). Survivors in Open items | `function-top-26`, `signoff-lane-13` |
| partition cells | 25,000 planned, H_TAPS 2 to 6 | 25,945 synthesized at H_TAPS 2, 27,768 in the final layout with their port buffers | `lane-final-14` |
| partition utilization | 54% | 53.7% at the floorplan, 57.4% in the final layout | `lane-final-14` |
| partition setup, routed, extracted | met at SS and FF | met at SS, TT and FF in both modes | `lane-final-14`, `signoff-lane-13` |
| partition hold | met | func +23.0 ps SS, +14.5 ps TT, +5.8 ps FF; shift +23.0 ps SS, +5.8 ps FF | `lane-final-14` |
| partition slew, port buffers, DRC, LVS, IR | met | pass | `signoff-lane-13` |
| partition whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 passed; its record check had nothing to compare, since the run wrote its figures to runs/signoff.csv | `signoff-lane-13` |
| SLVT share | 25% of cells or less | partition 23.6%; both levels 22.9% on `top-final-5` | `lane-final-14`, `own-checks-5` |
| top's own cells | 32,000 (48,000 at synthesis) | this RTL: 51,243 cells at synthesis with the 49 macros and 8 partitions, 93,994 placed (`top-place-27`); 46,568 logic cells synthesized, buffers and ties aside, on the RTL of 9e2aab0 (`signoff-top-4s`), over the planned 32,000 | `top-place-27`, `signoff-top-4s` |
| top setup at placement | within 5% of 1 ns | this RTL: WNS -90.5 ps and TNS -4,832.2 ps after legalization, -10.8 ps on 100 endpoints after the setup repair (a bank write-data pin of slice 7); hold +26.3 ps | `top-place-27` |
| top at the tree stage and repair | met | this RTL: top flops 623.6 to 675.6 ps of core_clk at SS, 52.0 ps of spread, partition pins 454.5 to 456.2 ps (estimate, `top-cts-35`); after the repair setup -81.2 ps at SS on 192 endpoints, hold +14.8 ps SS and +7.7 ps FF, 2 slew pins (`top-repair-18`) | `top-cts-35`, `top-repair-18`, open |
| top at global route | met, no overflow | this RTL: 0 overflow, 3.56 m of wire; setup -76.3 ps at SS before the clock balance and -118.4 ps on 249 endpoints after it (a partition's dsk_word into deskew control over three repeaters), met at FF; hold -1.2 ps at SS on 1 endpoint, -17.0 ps at FF on 135; 2,365 slew pins; core_clk to the top flops 647.6 to 709.8 ps, to the partition pins 491.2 to 494.6 ps after the balance; after the ECO and its new global route: setup -71.4 ps at SS on 171 endpoints, met at FF, hold +16.7 ps SS and +1.9 ps FF, 1,604 slew pins, 0 overflow | `top-route-21`, `top-eco-6`, open |
| top routing | clean | this RTL: 0 router violations, 0 antenna nets, no open net after the mend of the detailed route's one short (`top-route-fix-1`); 3.18 m of wire; sign-off's routing check has not run on it | `top-eco-route-4`, `top-route-fix-1` |
| DRC, LVS | clean | `top-final-7`: LVS passes 7 of 7 (metal and vias traced to the cells' pins, as the kit has no LVS deck; the partitions and macros taken as their LEF pins); DRC not run | `signoff-top-10l` |
| equivalence, gate simulation, structure | pass | `top-final-7`: equivalence with the RTL of this commit 6 of 6, structure 7 of 7, gate simulation 24 of 24, RTL checks 7 of 7 | `signoff-top-10s` |
| top slack, sign-off | met in both modes at SS, TT and FF | `top-final-7`: func setup -161.4 ps at SS on 557 endpoints (u_lane0's smp_valid into the output collector over seven repeaters), met at TT and FF; func hold -1.0 ps at TT on 2 endpoints and -19.7 ps at FF on 337; func removal -9.1 ps at FF on 2 core reset copies; shift setup at scan_out[7] -244.3 ps at SS and -110.5 ps at TT; shift hold -368.2 ps at SS, -394.5 ps at TT, -399.1 ps at FF. On the RTL of 01304d1, `top-final-5`: func setup -226.1 ps at SS, shift hold -179.2 ps at FF | `signoff-top-10t`, `signoff-top-7t` |
| top slew and port skew, sign-off | 0.32 ns; port registers within 50 ps of their mean | `top-final-7`: 2,259 pins over at SS, 1,237 at TT, 1,129 at FF (worst 0.959 ns at the input of an ECO scan_clk delay buffer); its clock slew and port skew items had not reported when the run was stopped. `top-final-5`: 2,087 pins at SS | `signoff-top-10t`, `signoff-top-7t` |
| flat timing, both levels | met | not run on `top-final-7`. `top-final-5`: func setup -341.5 ps at SS, hold -11.3 ps at FF; shift setup met, shift hold -125.7 ps at SS and -180.2 ps at FF with the registers behind clock gates timed | `own-checks-5` |
| core_clk insertion and skew | 595 ps, 100 ps | `top-final-7`, the flow's own timing at SS: top flops 620.3 to 719.1 ps, partition flops by their view up to 734.4 ps, 122.1 ps over every flop and macro; the own check has not run on it. `top-final-5`: 552.6 to 739.3 ps at SS, 186.7 ps of skew; 160.7 ps at TT, 153.6 ps at FF | `own-checks-5` |
| lane_rclk insertion and skew | 350 ps, 80 ps | `top-final-5`: 140.4 to 193.7 ps, 53.3 ps of skew at SS | `own-checks-5` |
| Gray buses | 800 ps each bit, spread 200 ps | `top-final-5`: 24 buses, at most 420.5 ps a bit and 57.7 ps of spread at SS, 285.0 and 37.0 ps at TT, 207.9 and 27.2 ps at FF | `own-checks-5`, `own-checks-6` |
| scan shift | every chain shifts | `top-final-5`: all 8 chains shift 64 of 64 pattern bits at their traced lengths (3,630 to 3,631) | `own-checks-6` |
| four-state | no control output unknown after reset | `top-final-5`: pass | `own-checks-5` |
| floorplan targets | south edge, channels, bank pairs, pins, wires | own check: `top-final-5` passes, not run on this RTL; the placement's floorplan check (scripts/top_check_floorplan.tcl) passes on this RTL (`top-place-27`) | `top-place-27`, `own-checks-5` |
| die | partitions in a row, channels 12 um or less | 862.9 x 321.8 um, channels 10.4 um | `top-place-10` |
| static IR drop | 1.5% top, 0.5% partition | partition: pass (`signoff-lane-13`). Top: 2.93% on VDD and 2.49% on VSS on `top-final-4` (RTL of 9e2aab0), in the band north of the partitions; not run on a later layout, whose grid is the same | `signoff-top-6p` |

Placement figures are at SS with 5% OCV and the specification's uncertainty,
on ideal clocks, and are estimates. Bank figures rest on the fakeram's
typical-only timing model and are estimates too.

## Open items

- The top of this commit's RTL (`top-final-7`) is routed but not signed
  off. Its timing misses (below); sign-off's DRC has no verdict on it
  (stopped after 157 windows for the end of the session), and its routing,
  IR and function groups and the project's own checks have not run on it.
  The next step is the repair on the routed database (`make top-final`
  with `TOP_ECO_FIX=1`, the default: flow/top/eco_fix_extract.tcl,
  eco_fix_shift.tcl, eco_fix.tcl, eco_fix_groute.tcl and
  eco_fix_route.tcl) from the ECO's detailed route, then the mend of the
  router's last violations and the final stage. Those scripts made
  `top-final-6` on the RTL of 01304d1 (extraction, shift session, repair and
  global route at b5307eb, detailed route at a131acd, final stage at
  5bd5def), whose LVS failed on two shorts and an open where the functional
  session kept the wire of a net that its shift session had changed; since
  b89fef0 that session routes every such net again, and no layout has been
  made with it.
- The timing misses of `top-final-7`, which signoff/pending lists with
  sign-off's figures (`signoff-top-10t`): func setup -161.4 ps at SS on 557
  endpoints, the worst from u_lane0's smp_valid, 425.7 ps out of the
  partition by its view, into the output collector's near_valid over seven
  BUFx3 repeaters; FF hold -19.7 ps on 337 endpoints, TT hold -1.0 ps on 2,
  FF removal -9.1 ps at two core reset copies; shift setup -244.3 ps at the
  scan_out[7] port; shift hold -368.2 ps at SS and -399.1 ps at FF, since
  scan_clk reaches the partition pins at 1,253.7 to 1,647.9 ps after the
  detailed route where the ECO's shift session aimed them all at 1,482.4 ps
  on the first global routes; 2,259 slew pins at SS.
- The ECO from the global routes repairs on their parasitics and then
  routes every net globally again, which undoes part of its repair: setup
  at SS went from met on the first global routes' parasitics to -71.4 ps on
  171 endpoints after the second global route (`top-eco-7`, as in
  `top-eco-6`), and to -161.4 ps after the detailed route and extraction
  (`top-final-7`). On the RTL of 01304d1 the same happened (`top-eco-4`).
- Slew: most of the routed top's slew pins are single-sink legs of 110 to
  125 um driven by an LVT BUFx6f and window-bus inverters driving four
  partition pins 236 to 350 um apart (`top-slew-study-1`, on `top-final-6`'s
  routed database). The placement estimate gives long nets about 0.6 of
  their routed wire capacitance (`top-eco-fix-probe-3`); scaling it at
  placement took setup to -415.8 ps (`top-place-21`), and a 40% slew margin
  left a global route that did not converge (`top-route-16`). The flow has
  no fix for them yet.
- Static IR drop: the flow's grid misses 1.5% on the top. A grid that meets
  the aim in a design study with OpenROAD's own analysis, not sign-off's
  check, and adds no DRC rule class (`top-ir-study-4`:
  runs/top_ir_study_4/pdn.tcl, M5 0.312 um at 2.7 um, M7 at 5.4 um) takes
  about 25% more of M5's tracks and 13% more of M7's, so it is not in the
  flow while the global route is the top's hardest step. Grid c9
  (`top-ir-study-3`) breaks rules of the flow's DRC deck (`top-grid-drc-1`).
- The core_clk tree: the plan's double-width M7 trunk is not drawn, since
  the extraction rules give a wider wire no less resistance
  (doc/floorplan.rst); the farthest partition pin is 1,038 um from the port.
  scan_clk runs from its port at the west edge along the band, so the
  shift sessions delay every sink to about 1.5 ns.
- The top's sign-off runs in groups (`make signoff` does the same): a whole
  run at two cores drew 45 of the DRC's 575 windows in 44 minutes
  (`signoff-top-6`, stopped), and at more cores its sessions side by side
  need more memory than the machine's 47 GB. The groups record their
  figures in runs/signoff.csv; a whole run (`make signoff-top-whole`) would
  judge the record check.
- The top's own logic, 46,568 cells on the RTL of 9e2aab0, passes the size
  check but is over the
  planned 32,000 (16,000 in the requirements); the window scheduler holds
  about 16,000 and the strip writer about 9,300. A window queue of 3
  entries would save about 1,200 cells but drops rows in the `one_eye`
  run, so the queue stays at 4.
- The partition's 8 reset-synchronizer flops per copy are on no scan chain,
  since the kit has no scan flop with their reset; the top's are.
- Mutant survivors. At the top (`function-top-26`), survivors 3, 9, 31, 100
  and 102, run from the check's own mutated netlist in `mut-top-1`; no run
  that fits in the bench list catches them: deskew control's `any_hold`
  bit acts, by a reading of the RTL (not a proof), only while lane 2 alone
  holds after its own reset, when its link fault has already dropped the
  alignment; a coefficient store's enable changes no value at the ports; a
  configuration copy's pending flag held moves a load by one ring_clk
  cycle, which the `errors` run checks on lane 0 while the mutant falls on
  lane 1; the window scheduler's `field_done` reset acts only when a field
  ends, and the `fields` run of `make bench-long` catches it; a
  partition's scan_clk inverted at its clock multiplexer is caught by a
  phase in the shift mode, but a `scan_mode` that the bench drives makes
  every run about 22% slower, so the bench ties it to 0. In the partition
  two survive (`signoff-lane-13`): a disparity sum's top bit is caught
  only by the `saturation` run of `make bench-long`, since reaching 65,535
  errors would add 3.5% to the list; the filter pipeline's reset is, by a reading of the RTL (not a
  proof), equivalent at the top's ports.
- At the top the bench list's twelve runs took 41 s together beside other
  runs, over the 40 s that they are kept under; sign-off passes the bench
  check and notes it (`function-top-26`).
- The bench's gaps (doc/verification.rst): the `tail` run covers one pair
  of fields at the bounds with one seed, and its field 1 starts on its own
  rows rather than at the engine's pace that Field pacing assumes; the
  top-level slip moves all eight lanes at once, and a slip of one lane
  alone is run only in `lane_link_tb`; the strip writer's rule assumes the
  host's field order, so a stray row of a field two or more behind would
  end the field in progress; deskew control's time bound cannot tell apart
  headers sent less than about 25 ns plus the lane skew apart, which the
  host's header spacing never gives; the unit bench `link_path_tb` leaves
  25 idle column periods after each null header, not 64; the scoreboard
  does not model the strip's slot rule, so rows that arrive 16 or more
  ahead of the released mark are held as good.
- The tail rule narrows the supported warps: at a scale of 17/16 the offset
  can reach about +6 rows, at a scale of 1 about +126 rows.
- The top's tree stages name each buffer after the net it drives; the route
  stage renames them before it writes the global routes' SPEF, and the final
  stage renames any left, so that the netlist is legal Verilog.
- No RTL commit is a candidate for freeze: the top of this RTL is not
  signed off, and its closure may call for RTL changes.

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

## Build

    make lane-early-views    the partition through its detailed route and the early views
    make signoff-lane        the partition to its final views and its whole sign-off run
    make top-place           the top from synthesis to placement, on the early views
    make top-final           from the placed top: tree, repair, global route, ECO,
                             detailed route, the repair on the routed database
                             (TOP_ECO_FIX=1, the default), the mend of the
                             router's last violations and final stage
    make signoff             both levels' sign-off, the top in groups, and the
                             project's own checks

Without the early views, `make top-place` places the top on an outline of
the plan's estimate of the partition. Each stage keys on the content of its
inputs, so it reruns when they change and not when only their dates do. build/ may be a link to a folder outside
the checkout.

## Test

    make ci

runs the model's tests, every own check on its bad input, `signoff run --only
lock,design,bench,mutants` at both levels, the partition's flow through
placement with its constraint, supply and floorplan checks, and `signoff run
--early` at both levels. It took 31 minutes from an empty build folder at
0ef066a (run `ci-3`).

    make bench-long

builds the bench with Verilator and runs its `fields`, `lost_field`,
`stall_fields`, `tail` and `alignment` runs, which do not fit in the bench
list (10 to 20 minutes of build and about six minutes of simulation).
