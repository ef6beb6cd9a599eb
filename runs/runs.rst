Runs
====

One row per run that decided something. Placement figures are at SS with 5%
OCV and the specification's uncertainty on ideal clocks, and are estimates.
Bank figures rest on the fakeram's typical-only model.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - cells / placed instances
   * - lane-h4-synth
     - warp_lane
     - ad9391d
     - synthesis
     -
     -
     -
     -
     -
     - 5,101.5
     - 43,662 cells
   * - lane-h2-synth
     - warp_lane
     - ad9391d
     - synthesis
     -
     -
     -
     -
     -
     - 4,005.3
     - 34,020 cells
   * - lane-h4-place
     - warp_lane
     - ad9391d
     - detailed placement
     - -284.7
     - -5,012
     - -8.2
     - 0 (trial global route)
     -
     - 5,391
     - 45,020 placed (1,298 taps)
   * - top-synth-1
     - warp_engine
     - ad9391d
     - synthesis
     -
     -
     -
     -
     -
     - 76,892 (partitions excluded)
     - 84,656 cells
   * - top-place-1
     - warp_engine
     - ad9391d (RTL of 02:05)
     - detailed placement
     - -5,024 (ring through all partitions)
     - -12,239,371
     - -877
     - not routed
     -
     - 10,455 (top cells) on a 911.3 x 358.6 die
     - 135,258 placed (top only)
   * - lane-h2-place
     - warp_lane
     - 7dc926e
     - detailed placement
     - -4.3
     - -4.3
     - -9.3
     - not routed
     -
     - 3,006 synthesized, core 92.9 x 63.2
     - 26,083 synthesized, 24,725 after placement
   * - top-cts-1
     - warp_engine
     - ad9391d (placement of 02:05)
     - clock tree and repair; global route stopped
     - -545.7
     - -185,700
     - +18.2 (SS), +9.6 (FF)
     - stopped with overflow
     -
     - 15,663 (top cells)
     - 147,913 placed (top only)
   * - lane-place-3
     - warp_lane
     - 7455280
     - detailed placement
     - 0.0
     - 0.0
     - -9.3
     - not routed
     -
     - 3,000 synthesized, core 92.9 x 63.2
     - 26,045 synthesized, 24,704 after placement (SLVT 25.0%)
   * - lane-route-1
     - warp_lane
     - 7455280
     - detailed route
     - -40.1 (global route)
     - -293.5
     - +6.4
     - 0
     - 0 router violations, 0 antennas
     - 3,303.0
     - 27,657 placed
   * - top-place-4
     - warp_engine
     - 49a5d89
     - detailed placement
     - -792.9
     - -3,536,805
     - -500.9
     - not routed
     -
     - on a 862.9 x 321.8 die
     - top logic placed with the partitions of lane-place-3
   * - lane-final-1
     - warp_lane
     - 7455280
     - final database and GDS
     - -25.1 (func SS, extracted)
     - -165.5
     - +8.1 (FF)
     - 0
     - 0 after the ECO
     - 3,305
     - 26,850 cells, 118,737 instances with fill
   * - top-route-1
     - warp_engine
     - 336c776 with later back-end scripts
     - global route, stopped
     - not timed
     -
     -
     - GRT-0116 after 71 minutes
     -
     - on a 862.9 x 321.8 die
     - 85,946 nets, 3.18 m of global wire; placement of top-place-4 with its clock tree
   * - lane-final-2
     - warp_lane
     - 8f6e7eb
     - final database, GDS and views
     - -10.4 (func SS, extracted)
     - -59.9
     - +4.2 (FF)
     - 0
     - 0 (deck), 0 router violations
     - 3,313.3
     - 26,936 placed cells
   * - signoff-lane-1
     - warp_lane
     - layout of 8f6e7eb, top RTL of 336c776, testbench of 9076bd4
     - whole sign-off run
     - -10.4
     - -59.9
     - +4.2
     - 0
     - 0
     - 3,313.3
     - SIGNOFF FAIL, 19 checks passed
   * - top-place-5
     - warp_engine
     - 34e4c31
     - detailed placement
     - -809.6
     - -917,902
     - +38.6
     - not routed
     -
     - on a 862.9 x 321.8 die
     - top logic placed with the views of lane-final-2
   * - top-cts-2
     - warp_engine
     - 34e4c31
     - clock tree
     - not timed yet
     -
     -
     - not routed
     -
     - on a 862.9 x 321.8 die
     - every top flop and macro 866.8 to 944.6 ps (mean 898.2, spread 77.8); partition pins 179.3 to 217.0 ps inside the view
   * - signoff-lane-2
     - warp_lane
     - layout of 8f6e7eb, RTL and testbench of 7a3bd9e
     - whole sign-off run
     - -10.4
     - -59.9
     - +4.2
     - 0
     - 0
     - 3,313.3
     - SIGNOFF FAIL, 22 checks passed; rtl, slack, electrical and record fail
   * - top-route-2
     - warp_engine
     - 34e4c31
     - global route
     - -1,367.0 (SS, global-route parasitics)
     - -1,411,058
     - -178.2 (FF)
     - 0
     -
     - 13,003 cell area, on a 862.9 x 321.8 die
     - 115,837 instances, 89,908 nets, 3.18 m of wire; detailed route not started
   * - signoff-lane-3
     - warp_lane
     - layout of 8f6e7eb, RTL and testbench of 20cf45b
     - whole sign-off run with --record
     - -10.4
     - -59.9
     - +4.2
     - 0
     - 0
     - 3,313.3
     - 23 checks passed; rtl, slack and electrical open; record failed on its own pending row, since removed
   * - lane-route-3
     - warp_lane
     - a5ff3b6 (partition RTL unchanged since 20cf45b)
     - detailed route, from a clean build on a new machine
     -
     -
     -
     - 0
     - 0 router violations
     -
     - 47 minutes of detailed route at 4 threads; the early views (core_clk 178.6 to 186.4 ps at SS) are written from this database
   * - top-place-6
     - warp_engine
     - 5c8d011 (reset copies, setup repair at placement)
     - placement, with the partition's placement abstract
     - -587.2 (every worst path into a partition pin, read against the placement abstract's 600 ps of unbuffered clock)
     - -2,710,317
     -
     -
     -
     -
     - 108,778 instances; the ten reset copies' recovery paths have 673 to 814 ps of slack; superseded by the placement on early views
   * - top-cts-3
     - warp_engine
     - 5c8d011
     - clock tree, on top-place-6
     -
     -
     -
     -
     -
     -
     - four-way register branch; group means 651 to 858 ps before balancing, 472 delay buffers; top flops 861 to 922 ps, SRAM pins 825 to 1,011 ps, partition pins 654 to 657 ps
   * - lane-ports-1
     - warp_lane
     - d7f919a
     - port buffers and slew splits on the routed partition (flow/lane/ports.tcl), stopped in detailed route
     -
     -
     -
     -
     - 35,486 router violations after the first pass, 1,161 after the tenth, in 100 minutes
     -
     - 1,099 port buffers at their pins and one slew split (99 pins over the limit on the routed parasitics); the pin band along the north edge could not take them, so the stage is off (LANE_PORT_BUFFERS=0) and port buffers are to go in at placement
   * - top-place-7
     - warp_engine
     - d7f919a
     - placement, on the early partition views
     - -231.5 (strip writer to a bank's write enable)
     - -139,022
     - +23.8
     -
     -
     -
     - 108,974 instances; setup repair at placement took the worst path from -813.6 to -231.5 ps
   * - top-cts-4
     - warp_engine
     - d7f919a
     - clock tree, on top-place-7
     -
     -
     -
     -
     -
     -
     - late groups hung higher made the register tree later (group means up to 898.9 ps, 639 delay buffers); top flops 955.1 to 1,013.4 ps, SRAM pins 977.0 to 1,054.8 ps, partition pins 793.5 to 797.9 ps, every flop and macro within 99.7 ps
   * - top-repair-3
     - warp_engine
     - d7f919a
     - repair after the tree (setup, bounded to 1,500 moves, then hold)
     - -261.0 (SS)
     - -144,328
     - +17.8 (SS), +8.1 (FF)
     -
     -
     - 13,259 cell area
     - 118,697 instances, 3,131 setup endpoints
   * - top-route-3
     - warp_engine
     - f033c08 (the repair database of top-repair-3)
     - global route and clock balance on its wires
     - -780.1 (SS, global-route parasitics)
     - -820,899
     - +15.4 (SS), -76.8 (FF)
     - 0
     -
     - 13,258 cell area
     - 118,684 instances, 3.18 m of wire, 0 antenna violations; the partition pins came 250.8 ps late on global-route wires and were brought back to 2.6 ps of their aim by removing 14 delay buffers
   * - lane-final-3
     - warp_lane
     - f033c08 (partition RTL of 20cf45b)
     - ECO, fill, final, extraction and views, from lane-route-3
     - -10.4 (func SS, 16 window endpoints)
     - -59.9
     - +4.2 (FF)
     - 0
     - 0 router violations
     - 3,313.3
     - the same figures as lane-final-2, on a new machine; 80 hold buffers and 152 resized cells in the ECO
   * - signoff-lane-4
     - warp_lane
     - layout of lane-final-3, bench of 4b018b1
     - whole sign-off run with --record
     - -10.4
     - -59.9
     - +4.2
     - 0
     - 0
     - 3,313.3
     - SIGNOFF OPEN: 23 checks passed; rtl, slack and electrical open on their pending rows (runs/excerpts/signoff_lane_4.txt)
   * - top-droute-1
     - warp_engine
     - 68cd5ea (on top-route-3)
     - detailed route, stopped unfinished at the end of the session
     -
     -
     -
     -
     - 29,213 router violations after the first pass (57 minutes), 8,431 after the second and 6,981 after the third (about an hour each)
     -
     - 8 threads, up to 27 GB; runs/excerpts/top_droute_1.txt
   * - lane-rtl-trial-1
     - warp_lane
     - 36f4db6 with tap_sample and vertical_weight packed in the bicubic filter (not landed)
     - placement, then ``signoff run --only rtl`` on the placed netlist
     -
     -
     -
     -
     -
     -
     - the top bench passed on the changed RTL; 76 of 2,247 registers differ, all of them vertical_product[1], the next unpacked array, and none of tap_sample or vertical_weight
   * - top-place-8
     - warp_engine
     - 3e11513 (strip writer, bank write enable and deskew control restructured), early views of lane-final-3
     - placement with setup repair, in a folder of its own at 4 threads
     - -184.8 (one endpoint: the output collector's reset net)
     - -3,987
     - +29.3
     -
     -
     -
     - 67,319 synthesized cells (63,912 before), 112,471 placed; the three families of top-place-7 no longer among the worst; next: bank write data -64.1, fld_step into u_lane7 -42.8 (runs/excerpts/top_place_8_timing.txt)
   * - lane-final-4
     - warp_lane
     - 3dfda95 (port buffers at placement, filter arrays packed, tap register without reset, outline held)
     - the whole partition flow from synthesis to views, 4 threads
     - -11.1 (func SS, 10 window endpoints through their port buffers); TT, FF and shift met
     -
     - +6.6 (func FF), +1.0 (shift FF)
     - 0
     - 0 router violations
     - 3,352.3
     - 25,849 synthesized cells (the held outline at 53.5%), 27,718 placed cells; 1,236 port buffers; 0 slew violations after two splits of tap-select nets (72 and 63 loads); the views' LEF is byte-identical to the early views'
   * - lane-final-5
     - warp_lane
     - 099f0ee on the routed database of lane-final-4 (trial, reverted): the ECO made 166 input port buffers with less than 20 ps of slack BUFx4 and gave scan_clk a port buffer
     - ECO, fill, final and views in a folder of their own
     - -20.0 (func SS, 6 window endpoints)
     -
     - +6.6 (func FF)
     - 0
     - 0 router violations
     -
     - worse than lane-final-4: the 739 rerouted nets moved the window paths, and the worst one kept its BUFx2; the flow keeps the ECO of lane-final-4, and scan_clk's port buffer is to go in at placement with the others
   * - top-droute-2
     - warp_engine
     - feb2f48 to 099f0ee (on top-route-3)
     - detailed route, 24 passes, 8 threads, 3 h 01 min, up to 29.5 GB
     -
     -
     -
     -
     - 1 router violation (29,213 after the first pass), 0 antenna violations
     -
     - 2.85 m of wire; the first pass counts repeated top-droute-1 exactly; 176 nets joined by abutting partition pins (runs/top_flow_4.rst)
   * - top-final-1
     - warp_engine
     - 37309c4 (final.tcl with the filler, supply and rename fixes), partition GDS of lane-final-4
     - fill, supply connection, extraction, netlist, GDS merge
     -
     -
     -
     -
     -
     -
     - 4,258,052 fillers; 9,836 cells joined to their supplies; 801 instances renamed off net names; GDS 556 MB; no hold ECO
   * - signoff-lane-6
     - warp_lane
     - layout of lane-final-4, checked out at 099f0ee
     - whole sign-off run with --record, 4 cores
     - -11.1
     -
     - +1.0
     - 0
     - 0
     - 3,352.6
     - SIGNOFF OPEN: 24 checks passed (rtl, DRC, LVS, equiv, IR, gatesim, mutants among them); open: slack (setup func SS) and electrical (scan_clk without a port buffer)
   * - signoff-top-1
     - warp_engine
     - layout of top-final-1, checked out at feb2f48 (the RTL of the layout) with the pending rows of 099f0ee
     - whole sign-off run, 8 cores, with --record
     - -766.1 (func SS)
     - -469,100
     - -97.5 (func FF), -915.6 (shift SS)
     -
     - not reached
     -
     - stopped by the out-of-memory killer (the sign-off process at 41 GB) after 420 DRC windows; passed lock, design, bench, coverage, gatesim, mutants, grid, placement, corners, power; failed size (58,293 cells), structure, equiv, rtl and crossings (configuration), electrical (slew, 168 ports), parasitics (176 abutted nets), slack, IR (stale bump points); routing, macros, clocks, constrained, exceptions, sdc, drc, lvs and levels not reached
   * - signoff-top-1b
     - warp_engine
     - layout of top-final-1, checkout of feb2f48 with the sign-off configuration, pending rows and bump points of c3cf74b
     - ``--only structure,equiv,rtl,crossings,ir``, 4 cores
     -
     -
     -
     -
     -
     -
     - crossings pass (9 of 9); IR drop 2.77% on VDD and 3.56% on VSS with the regenerated bump points (fail); structure, equiv and rtl stopped on two configuration faults (a bracket in a name, a partition pin among the inserted ports), mended and run again as signoff-top-1c and -1d
   * - signoff-top-1c, signoff-top-1d
     - warp_engine
     - as signoff-top-1b, configuration of the commit after c3cf74b; -1d with the top's synthesized netlist of the layout's RTL restored
     - ``--only structure,equiv,rtl`` and ``--only equiv``
     -
     -
     -
     -
     -
     -
     - structure passes (7 of 7); equiv: every register equal, 8 partition scan_in pins differ (the chains); rtl: 475 registers (deskew control's unpacked arrays) and 15 partition inputs differ
   * - own-checks-1
     - both
     - aa33646 (checks), on the sign-off folders of signoff-lane-6 and signoff-top-1
     - make -j3 own-checks-run
     - flat func SS -841.1, FF -627.2; shift SS -558.0
     -
     - flat func SS -767.4, FF -683.1; shift SS -938.5, FF -721.1
     -
     -
     -
     - clock table: core_clk 1,048.0 ps insertion and 289.3 ps skew at SS (fail), lane_rclk 191.8 and 38.8 ps (pass); Gray report pass (200.5 ps, 38.5 ps); SLVT 24.6% pass; four-state pass (after 31c14ad); scan shift: 8 chains right, count off by 8; floorplan: partition utilization 57.5% fail
   * - top-mutants-7
     - warp_engine
     - c3cf74b and after (the restructured strip writer and deskew control)
     - ``--only lock,design,bench,mutants``, 6 cores
     -
     -
     -
     -
     -
     -
     - bench 25 of 25, mutants pass (2 of 2 items)
   * - signoff-top-1e
     - warp_engine
     - layout of top-final-1, checkout of feb2f48 with the sign-off configuration and pending rows of eebc119
     - ``--only routing,clocks,constrained,exceptions,sdc,macros,levels,lvs``, run alone on the machine
     -
     -
     -
     -
     - 1 (routing: M3 spacing, VSS against a deskew-control net at 314.632, 75.600)
     -
     - LVS pass (7 of 7), macros pass (15 of 15), sdc pass (30 of 30); fail: exceptions (2 exceptions of the functional constraints match no path), clocks (clock-pin slew 64.4 ps against 60 at TT on 16 bank clock pins; scan_clk port skew 0.82 ns at SS), constrained (scan_clk without an input delay in func, the partitions' scan_clk pins without a clock in func, no bound from core_clk to the ring node's scan inputs on ring_clk, partition clock pins without clocks in shift), routing (the one router violation), levels (the partition's report is OPEN and the RTL changed since); DRC not run
   * - lane-final-6
     - warp_lane
     - 52b675b with scan_clk given a port buffer at placement and 30 ps of setup margin after the tree
     - the whole partition flow from synthesis to views, 8 threads, on a new machine with an empty build folder
     - -1.9 (func SS, one window endpoint behind a BUFx2 port buffer); TT, FF and shift met
     -
     - +6.8 (func FF), +5.9 (shift FF)
     - 0
     - 0 router violations
     - 3,345.9
     - 27,624 placed cells, core utilization 57.0% placed (53.55% at the floorplan); clock insertion at SS: core_clk 174.4 to 231.7 ps, lane_rclk 153.5 to 202.2 ps; no port without a buffer
   * - top-place-9
     - warp_engine
     - 52b675b (RTL of 3e11513 and after), early views of lane-final-6
     - placement with setup repair, 4 threads
     - -177.4 (one endpoint: near_valid, from the output collector's reset copy across the band)
     - -1,313
     - +28.6
     -
     -
     -
     - 109,460 placed instances; next: bank write data into plane 5 and 4, slice 7 (-32.2)
   * - top-cts-5
     - warp_engine
     - trials of flow/top/cts.tcl on the placement of top-place-9, 2 threads each
     - clock tree only
     -
     -
     -
     -
     -
     -
     - register and bank arrivals at SS (mean): 983.9 ps as it stood; 986.8 ps with a strong buffer after the clock multiplexer (no gain, not kept); 946.6 ps with repeaters every 120 um as well (kept). Before balancing the groups spread from about 628 to 876 ps: the gate groups behind clock gates and the far west groups come last, and every group is delayed to the latest
   * - top-place-10
     - warp_engine
     - output collector's near_valid without reset, otherwise as top-place-9
     - placement with setup repair, 4 threads
     - -42.9 (bank write data into plane 5 and 4, slice 7)
     - -1,091
     - +28.5
     -
     -
     -
     - 108,929 placed instances; every path from a partition's smp_valid to near_valid meets with at least 179 ps (runs/excerpts/top_place_10_timing.txt)
   * - lane-final-7
     - warp_lane
     - lane-final-6's routed database, ECO with the BUFx2 input port buffers within 5 ps of failing on the extraction made BUFx4 first (trial, not kept)
     - ECO, fill, final, views
     - -1.8 (func SS, another window endpoint: a tap-select gate far from its port buffer)
     -
     - +6.8 (func FF)
     - 0
     - 0 router violations
     -
     - 9 port buffers swapped, 56 nets rerouted; the worst path moved to a gate that the swap does not touch
   * - lane-final-8
     - warp_lane
     - as lane-final-7, with a sizing-only setup repair on the extracted parasitics in place of the swap (trial)
     - ECO
     -
     -
     -
     -
     -
     -
     - OpenROAD stopped with a segmentation fault in the resizer's cell swap (dbInst::swapMaster), so the pass was dropped
   * - lane-final-9
     - warp_lane
     - 3ac8c62: the ECO's setup repair keeps 30 ps in hand on the global-route estimate
     - ECO, fill, final, timing in five sessions, views in three
     - -1.8 (func SS, win_data[823] into a tap register clocked 39 ps before the latest core_clk sink); TT, FF and shift met
     -
     - +6.8 (func FF), +6.2 (shift FF)
     - 0
     - 0 router violations
     - 3,347.5
     - 173 cells resized, 476 nets rerouted; 27,626 cells, SLVT 25.4%; the views' LEF is byte-identical to the early views'
   * - signoff-lane-7
     - warp_lane
     - layout of lane-final-9 at 3ac8c62, pending rows of the commit after it
     - whole sign-off run with --record, 4 cores
     - -1.8
     -
     - +6.2
     - 0
     - 0
     - 3,347.8
     - SIGNOFF OPEN: 25 checks passed, electrical and rtl among them; open: slack (setup func SS, on its pending row) (runs/excerpts/signoff_lane_7.txt)
   * - top-mutants-8
     - warp_engine
     - 8064621 (near_valid without reset)
     - ``--only lock,design,bench,mutants``, 4 cores
     -
     -
     -
     -
     -
     -
     - bench 25 of 25, mutants pass
   * - top-route-4
     - warp_engine
     - tree and repair of 4cb14f7 on top-place-10, global route of d8ba998
     - global route, stopped before detailed route
     - -736.6 (SS, window bus into u_lane0 and fld_step into u_lane7)
     - -516,786
     - -22.8 (SS), -60.1 (FF)
     - 0
     -
     -
     - 1,163 slew misses; the window bus's repeaters drive 35 to 85 fF each and take 210 to 400 ps a stage on the global routes, which the placement estimate read at under 100 ps; the detailed route was stopped, and the repair on the global routes' parasitics stopped twice on EST-0104 (runs/excerpts/top_route_4_paths.txt)
   * - top-route-5
     - warp_engine
     - 46a18c5's route.tcl on the tree and repair of top-route-4 (checkout of the flow before the constraint changes)
     - global route with a repair on its parasitics in the same session
     - -711.3 (SS)
     - -509,857
     - -22.8 (SS), -60.1 (FF)
     - 0
     -
     -
     - the repair stopped on EST-0104 at its first call in three orders of the calls, and the stage went on without it; 234 slew misses after the balance's incremental route
   * - top-grx-1
     - warp_engine
     - the global-route database of top-route-5 in a session of its own: incremental start, estimate, repair_design
     - trial of the repair on the global routes
     - -736.6 before, -682.8 when it stopped
     -
     -
     -
     -
     -
     - the estimate worked in a fresh session; repair_design stopped on GRT-0183 (heap underflow in 3D maze routing) while routing a changed net, win_data[654], which enters a partition at its crowded north edge
   * - ci-1
     - both
     - e6560cd, from an empty build folder and an empty HOME
     - ``.ci/run`` (``make ci``)
     -
     -
     -
     -
     -
     -
     - passes in 29 minutes with the top's global-route trials beside it: model tests, bad inputs, lock, design, bench and mutants at both levels, the partition through placement with its checks, ``--early`` at both levels (the top's scan_out row in the shift mode on its pending row)
   * - top-grx-2
     - warp_engine
     - the global-route database of top-route-5, full global route and repair_design without the incremental route, in a session of its own
     - trial of the repair on the global routes
     - -704.7 before
     -
     -
     -
     -
     -
     - repair_design had not finished its first iteration after 35 minutes and was stopped by the session's time limit; a repair on global-route parasitics is not usable at this size in this OpenROAD
   * - top-grx-3
     - warp_engine
     - the repaired tree of top-route-4 (5_1_repair.odb), placement estimates with the signal wires taken as M4, M3 or M2
     - estimate only
     - -60.8 (M4), -104.3 (M3), -216.4 (M2)
     -
     -
     -
     -
     -
     - the window path into u_lane0/win_data[944] reads +102.3, +32.5 and -124.8 ps, against -736.6 ps on the global routes: no single layer's wire explains the global-route figure, and the router's layer use did (M2 30% of capacity used, M7 2.35%)
   * - top-grx-4
     - warp_engine
     - as top-grx-3, global route alone with ``-resistance_aware``, the stage's layer adjustments, 6 threads
     - global route, no repair
     - -179.0 (SS, window bus into u_lane0, field step and group data into u_lane7)
     - -70,254
     - +18.7 (SS)
     -
     -
     -
     - 694 slew misses; against -736.6 ps and -516,786 ps of TNS with the default layer assignment; the stage takes the flag from 199f400 on
   * - top-grx-5
     - warp_engine
     - as top-grx-4 without the flag, with M2 and M3 derated to 0.6 and 0.5 to push long wires up
     - global route, stopped
     -
     -
     -
     -
     -
     -
     - had not finished the global route after 67 minutes (the stage's takes 13) and was stopped; not pursued, since the resistance-aware assignment serves
   * - lane-full-10
     - warp_lane
     - a4d3882, from an empty build folder on a new machine
     - synthesis to the routed database and its early views, 8 threads
     -
     -
     -
     - 0
     - 0 router violations
     -
     - synthesis to the early views in 56 minutes; the top is placed from these views
   * - lane-final-10
     - warp_lane
     - the ECO's setup repair with the window inputs' budget 30 ps tighter (trial, not kept)
     - ECO, fill, final, timing, views
     - met (SS, TT, FF, both modes)
     -
     - +6.8 (func FF), +5.3 (shift FF)
     - 0
     - 0 router violations
     -
     - 2,474 cells resized, 2,285 of them by the repair's closing critical-path Vt swap: SLVT 33.1% of the partition's cells, over the 25% bound
   * - lane-final-11
     - warp_lane
     - 52e5d63: as lane-final-10 without the closing Vt swap
     - ECO, fill, final, timing in five sessions, views in three
     - met (SS, TT, FF, both modes)
     -
     - +6.8 (func FF), +6.2 (shift FF)
     - 0
     - 0 router violations
     - 3,352.0
     - 398 cells resized (209 Vt), 882 nets rerouted; 27,634 cells, SLVT 25.6%; the views' LEF is byte-identical to the early views'
   * - top-place-11
     - warp_engine
     - a4d3882 (constraints of a55373b to 43d30ed), on a new machine from an empty build folder
     - placement with setup repair, 4 threads
     - -42.9
     - -1,091
     - +28.5
     -
     -
     -
     - 108,929 placed instances: the same figures as top-place-10, so the constraint changes did not move the placement
   * - top-cts-6
     - warp_engine
     - a4d3882 on top-place-11
     - tree and its repair, 8 threads
     - -109.2 (SS, after repair; FF +69.6)
     - -1,860
     - +26.7 (SS), +7.7 (FF)
     -
     -
     - 12,912 (logic cells)
     - core_clk at every flop and bank at SS: 963.6 to 1,064.7 ps, mean 999.9 ps, spread 101.1 ps; partitions 182.5 to 219.4 ps inside (view); 118,184 instances after repair
   * - top-route-6
     - warp_engine
     - a4d3882 on top-cts-6
     - global route, clock balance, stopped in the repair that follows
     - -179.0 (SS) before the balance, -439.2 after it
     - -70,254 before, -64,544 after
     - +18.7 (SS), -2.1 (FF) before; -9.7 (FF) after
     - 0
     -
     -
     - 694 slew misses; the resistance-aware route gave the same figures as top-grx-4; before the balance the partition pins were 8.0 ps from their aim and the banks 14.3 ps early, and one delay buffer at the banks' root, rerouted incrementally, widened the partition pins' spread from 35.7 to 101.2 ps (FF setup -138.4 ps); the stage was stopped and the balance now leaves gaps under 25 ps alone (d9cd16b)
   * - signoff-lane-8
     - warp_lane
     - layout of lane-final-11 at d9cd16b, pending rows of d9cd16b
     - whole sign-off run with --record, 6 cores
     - met
     -
     - +6.2
     - 0
     - 0
     - 3,352.3
     - SIGNOFF FAIL: 25 checks passed; slack failed only because its pending row for setup func SS was left standing after setup was met ("nothing fails under the pending row"); the row is removed for the next run
   * - top-route-7
     - warp_engine
     - d9cd16b on top-cts-6
     - global route, clock balance, stopped in the repair that follows
     - -179.0 (SS, window bus into u_lane0, field step and group data into u_lane7)
     - -70,254
     - +18.7 (SS), -2.1 (FF)
     - 0
     -
     -
     - 694 slew misses; the balance left the 8.0 ps and 14.3 ps gaps alone (partition pins 661.1 to 696.8 ps, spread 35.7 ps); the global route took 40 minutes; repair_design on the global routes had not left its first iteration after 16 minutes and was stopped, and the stage no longer runs it (8a54f06)
   * - signoff-lane-9
     - warp_lane
     - layout of lane-final-11, pending rows of 518dc51
     - whole sign-off run with --record, 6 cores
     - met
     -
     - +6.2
     - 0
     - 0
     - 3,352.3
     - SIGNOFF PASS: 26 checks passed, none open (runs/excerpts/signoff_lane_9.txt)
   * - top-droute-3
     - warp_engine
     - 8a54f06 on top-route-7
     - detailed route, 14 threads, unfinished at the end of the session (pass 13 of 24)
     -
     -
     -
     -
     - 571 after the 12th optimization pass
     -
     - passes took 35 minutes at first and 5 to 10 later; after passes 0, 1 and 2 the router counted 56,074, 14,917 and 13,597 violations, after pass 12 571, about twice top-droute-1's on the placement with the default layer assignment (29,213 after pass 0, 6,981 after pass 2), spread over M1 to M7 with end-of-line keep-out on M2 and M4 first; peak 33 GB (runs/excerpts/top_droute_3.txt)
   * - top-synth-area-1
     - warp_engine
     - 1024230, with ABC's area script (ABC_AREA=1)
     - synthesis, 1 thread
     -
     -
     -
     -
     -
     - 75,603 with macros and partitions (74,878 with the speed script)
     - 70,253 logic cells against 60,857 with the speed script, buffers and ties aside; the window scheduler 27,768 (26,464) and the strip writer 15,562 (13,887). The area script does not bring the top under the 48,000 that the size check allows, so the flow keeps the speed script
   * - top-droute-4
     - warp_engine
     - flow of 1024230 on top-route-7
     - detailed route, 14 threads, 24 passes in 4 h 46 min
     -
     -
     -
     -
     - 54 router violations (18 M3 spacing, shorts and end-of-line keep-out on M1 to M5), 0 antenna nets, 0 open nets
     -
     - the same counts as top-droute-3 pass for pass (the router repeats at a fixed thread count): 56,074 after pass 0, 571 after pass 12, 437 after pass 13, 80 after pass 20, 54 at the end; passes 11 to 18 took 7 to 14 minutes each on under two busy cores; 2.71 m of wire, peak 33.7 GB (runs/excerpts/top_droute_4.txt)
   * - top-final-2
     - warp_engine
     - flow of 1024230 on top-droute-4
     - fill, supply connection, extraction, netlist and GDS with the partition's final views and GDS, 14 threads, 5 minutes
     -
     -
     -
     -
     -
     -
     - build/top/6_final.odb, .gds, .v and .spef; the layout picture in the README
   * - signoff-top-2a
     - warp_engine
     - layout of top-final-2, checkout of 1024230
     - ``--only size,structure,crossings,placement,grid,macros,routing,antenna,levels``, 3 cores, beside -2b to -2d
     -
     -
     -
     -
     - 11 shorts (deskew control, near 310 to 317, 76 to 77 um)
     - 12,913
     - SIGNOFF FAIL: structure, crossings (9 of 9), placement, grid, macros (15 of 15) and levels pass, antenna not applicable (the kit has no antenna rules); size open (60,857 logic cells against 48,000); routing fails on the shorts, and its rule check was killed for memory; 86,200 placed cells at 47.6% utilization, 2.71 m of wire
   * - signoff-top-2b
     - warp_engine
     - as -2a
     - ``--only power,ir``, 3 cores, beside -2a, -2c and -2d
     -
     -
     -
     -
     -
     -
     - power passes (446.8 mW on the workload); IR drop 3.47% on VSS against 1.5%, at a core_clk branch buffer near (326.8, 144.7) um; the VDD analysis was killed for memory
   * - signoff-top-2c, signoff-top-2d
     - warp_engine
     - as -2a
     - ``--only lvs`` (2 cores) and the timing group (5 cores), beside -2a and -2b
     -
     -
     -
     -
     -
     -
     - the out-of-memory killer stopped the LVS run (the sign-off process at 15 GB) and every timing session (12 to 14 GB each): four runs side by side took about 40 GB. No verdict from either; the timing group was run again alone as -2e
   * - own-checks-2
     - both
     - 1024230, on the sign-off folders of signoff-top-2d (netlist and SPEF written before its timing sessions were killed) and signoff-lane-9
     - make -j4 own-checks-run
     - flat func SS -375.8, FF -37.6
     -
     - flat func FF -10.4; shift SS -677.8, FF -498.8
     -
     -
     -
     - clock table fails (core_clk 986.9 ps, skew 264.5 ps at SS); Gray report (24 buses, at most 219.5 ps a bit, 57.1 ps spread at SS), SLVT share (24.3%), scan shift (8 chains), floorplan targets and four-state simulation pass
   * - signoff-top-2e
     - warp_engine
     - as -2a
     - the timing group alone, 3 cores
     -
     -
     -
     -
     -
     -
     - the sessions ran one at a time, about 7 minutes each; stopped after func SS and during shift SS so that the work could land, no verdict
   * - signoff-top-3t
     - warp_engine
     - layout of top-final-2, checkout of c6a8c26
     - ``--only parasitics,slack,corners,clocks,electrical,sdc,constrained,exceptions`` alone, 2 cores, 54 minutes
     - -262.2 (func SS), -63.7 (func TT)
     - -99,300 (1,586 endpoints, func SS)
     - func FF -10.4 (65 endpoints), TT -2.6; shift SS -677.8 (207), TT -564.1, FF -498.8 (390)
     -
     -
     -
     - SIGNOFF FAIL: corners, sdc, constrained and exceptions pass; clocks fails on port skew (core_clk 58.9 ps at SS over 94 of 170 port registers, scan_clk 674.8 ps at SS and 548.5 ps at TT over 11 of 187); slack, electrical (671 slew pins at SS, 168 ports without a top buffer) and parasitics (176 abutted nets) open; worst setup window_west[437] into u_lane0's win_data pin
   * - top-eco-shift-1
     - warp_engine
     - flow/top/eco_shift.tcl on top-droute-4
     - shift-mode session of the ECO: scan_clk delay chains and shift hold repair, 8 threads, 14 minutes
     -
     -
     - shift SS -677.8 before, -89.7 after the chains, +5.7 after repair; FF -498.8, -76.4, +5.0 (top with the partition's views, extraction of the routed top)
     -
     -
     -
     - 167 BUFx4 SLVT delay buffers bring the ring multiplexer and the eight partition scan_clk pins from 356 to 1,181 ps to 1,112 to 1,180 ps against the core tree's mean of 1,118 ps; 645 hold buffers; 1,329 nets to route again
   * - signoff-top-3l
     - warp_engine
     - layout of top-final-2, checkout of c6a8c26
     - ``--only lvs`` alone, 1 core, 19 minutes
     -
     -
     -
     -
     - 6 shorts (deskew control)
     -
     - SIGNOFF FAIL: 6 of 7 LVS items pass; the shorts join VDD and signal nets of deskew control where the router left its violations (runs/excerpts/signoff_top_3.txt)
   * - top-eco-1
     - warp_engine
     - flow/top/eco.tcl on top-eco-shift-1
     - functional session of the ECO, 8 threads; repair done, then stopped during its incremental global route, so no ECO database was written
     - -200.4 after setup repair (from -262.2, top with the partition's views)
     -
     - func +5.0 after hold repair (93 buffers)
     -
     -
     -
     - 794 slew misses repaired with 218 buffers and 241 resized cells; setup repair stopped on the west window bus into u_lane0 (RSZ-0075, the last repeater's wire to the partition pin could not be buffered); see runs/top_eco_1.rst
   * - signoff-top-3g
     - warp_engine
     - layout of top-final-2, checkout of 89fbe30
     - ``--only size,equiv,rtl,gatesim,structure,crossings`` alone, 2 cores, 11 minutes
     -
     -
     -
     -
     -
     -
     - gate simulation passes on the routed top for the first time (24 of 24 items), as do structure (7 of 7) and crossings (9 of 9); equivalence proves every register, output, clock and reset equal to the synthesized netlist and stays open on the 8 partition scan_in pins; rtl open on 561 registers and 15 partition inputs; size open at 60,857 cells
   * - rtl-floorplan-1
     - warp_engine
     - floorplan database of the committed RTL (77a5e8a)
     - ``--only rtl`` alone, 1 core, 5 minutes
     -
     -
     -
     -
     -
     -
     - rtl open on 533 registers and the 7 ``dsk_flush_req`` partition pins, as on the routed top: unpacked arrays that synthesis widens pair registers of different lanes by name, and eight merged flush registers; see runs/top_rtl_names.rst
   * - rtl-floorplan-2
     - warp_engine
     - floorplan database of 77a5e8a with deskew control's arrays packed and one flush register
     - ``--only rtl`` alone, 1 core, 6 minutes
     -
     -
     -
     -
     -
     -
     - every macro input proved; 334 registers left (3 differ, in the window scheduler's unpacked lost-row arrays), which all pass once those arrays are packed too (rtl-floorplan-3)
   * - rtl-floorplan-3
     - warp_engine
     - as rtl-floorplan-2, with the window scheduler's five unpacked arrays packed in a copy (not committed)
     - ``--only rtl`` alone, 1 core, 5 minutes
     -
     -
     -
     -
     -
     -
     - rtl passes, 7 of 7 items; 24 points rest on 64 random runs of 20,000 cycles
   * - lane-final-12
     - warp_lane
     - RTL and flow of 77a5e8a, unchanged through 9e2aab0
     - the whole partition flow from an empty build folder, 4 threads, about 2 h 15 min to the views
     - met (SS, TT, FF, both modes)
     -
     - +6.8 (func FF), +6.2 (shift FF)
     - 0
     - 0 router violations
     - 3,352.0
     - 27,634 cells, SLVT 25.6%, utilization 57.1%: the figures of lane-final-11
   * - signoff-lane-10
     - warp_lane
     - layout of lane-final-12, checkout of 17b4013
     - whole sign-off run, 12 minutes
     -
     -
     -
     -
     -
     -
     - SIGNOFF PASS, 27 passed (runs/excerpts/signoff_lane_10.txt)
   * - top-place-12
     - warp_engine
     - synthesis of the RTL of 77a5e8a, place.tcl of 795f4c3, the placed partition's abstract
     - placement for the clock-tree trial, 4 threads
     -
     -
     -
     -
     -
     -
     - setup figures rest on the abstract's pre-tree timing and are not compared
   * - top-cts-7 to top-cts-24
     - warp_engine
     - tree stage variants on top-place-12
     - clock-tree trial, 4 threads, about 5 minutes each
     -
     -
     -
     -
     -
     -
     - core_clk at SS from 758.5 to 870.9 ps (skew 112.4) with the old tree (top-cts-15) to 593.1 to 638.1 ps (skew 45.0) with the new one (top-cts-24); estimate on placement parasitics; see runs/top_tree_3.rst
   * - top-place-13
     - warp_engine
     - synthesis of the RTL of 77a5e8a, flow of 795f4c3, early partition views
     - placement, 4 threads
     - -31.3
     - -828.6
     -
     -
     -
     -
     - window copies moved over their partition pins: cycle 3 +317.1 ps at the worst partition; worst path bank write data into slot 7; 8 slew pins on one tie net
   * - top-cts-25
     - warp_engine
     - cts.tcl of 9e0e366 on top-place-13
     - tree stage, 4 threads, 2 minutes
     -
     -
     -
     -
     -
     -
     - core_clk at SS 567.3 to 616.1 ps, skew 48.8, partition pins 395.0 to 396.7 ps (estimate)
   * - top-repair-8
     - warp_engine
     - repair.tcl of 9e0e366 on top-cts-25
     - repair, 4 threads, 6 minutes
     - -70.4
     - -1,281.0
     - +11.3 (SS), +6.3 (FF)
     -
     -
     -
     - 64 setup endpoints left, 12 slew pins
   * - top-route-8
     - warp_engine
     - route.tcl of 9e0e366 on top-repair-8
     - global route and the route stage's clock balance, 4 threads, 40 minutes
     - -1,010.6
     - -267,981.3
     - -30.2 (SS), -102.0 (FF)
     - 8
     -
     -
     - 3,383 slew pins; core_clk on global routes 663.4 to 780.7 ps to the partition pins, the band's east-west tree segments routed at about twice their length; see runs/top_tree_3.rst
   * - signoff-top-4s
     - warp_engine
     - synthesis of 9e2aab0
     - ``--only size``, 20 s
     -
     -
     -
     -
     -
     -
     - size passes: 46,568 logic cells against 48,000 (60,857 before)
   * - top-place-14
     - warp_engine
     - synthesis and RTL of 9e2aab0, flow of 9e0e366, early partition views
     - synthesis and placement, 4 threads, about 1 hour
     - -91.2
     - -1,327.9
     -
     -
     -
     -
     - 94,110 instances (110,207 in top-place-13); worst path bank read data into the window register
   * - top-cts-26
     - warp_engine
     - cts.tcl of 9e0e366 on top-place-14
     - tree stage, 8 threads
     -
     -
     -
     -
     -
     -
     - core_clk at SS 567.1 to 616.5 ps, skew 49.4, partition pins 395.6 to 397.1 ps (estimate)
   * - top-repair-9
     - warp_engine
     - repair.tcl of 9e0e366 on top-cts-26
     - repair, 8 threads
     - -92.3
     - -3,145.0
     - +10.5 (SS), +8.6 (FF)
     -
     -
     -
     - 175 setup endpoints left, 8 slew pins
   * - top-route-9
     - warp_engine
     - route.tcl of 9e0e366 on top-repair-9
     - global route, 8 threads; stopped with GRT-0116 in the clock balance's incremental route
     - -892.5
     - -198,348.7
     - -67.7 (SS), -128.2 (FF)
     - 6
     -
     -
     - 3,859 slew pins; core_clk on global routes 618.4 to 679.9 ps to the partition pins and 650.6 to 807.2 ps to the top flops
   * - top-place-15
     - warp_engine
     - place.tcl of this commit on top-place-14's global placement
     - placement, 4 threads
     - -91.2
     - -1,327.9
     -
     -
     -
     -
     - one tie cell for each load (48 TIELO, 41 TIEHI): no slew pin left at placement
   * - top-cts-27
     - warp_engine
     - cts.tcl of e6df2ef with the wide spacing on M5 and M7 only (a trial edit), on top-place-15
     - tree stage, 6 threads, 1 minute
     -
     -
     -
     -
     -
     -
     - core_clk at SS 589.1 to 638.0 ps, skew 48.9, partition pins 415.6 to 417.4 ps (estimate, with M6's per-um capacitance for east-west clock wires)
   * - top-repair-10
     - warp_engine
     - repair.tcl of e6df2ef on top-cts-27
     - repair, 6 threads, 5 minutes
     - -91.6
     - -4,785.4
     - +11.1 (SS), +9.3 (FF)
     -
     -
     -
     - 204 setup endpoints left, 3 slew pins
   * - top-route-10
     - warp_engine
     - route.tcl of this commit on top-repair-10
     - global route and the clock balance, 6 threads, 30 minutes
     - -1,067.0
     - -271,971.9
     - -53.3 (SS), -65.7 (FF)
     - 8
     -
     -
     - before the balance -905.2 ps; core_clk 643.8 to 705.2 ps to the partition pins, 650.2 to 786.6 ps to the top flops, the balance's 12 delay buffers took the top flops to 812.0 to 948.5; the tree's east-west nets in the band have 1.5 to 2.1 times their length in guides (M6 guides equal to their extent, M7 up to 207 um for a level net); the worst paths, group issue data into u_lane6 and u_lane7, run on M2 and M3 at 2 to 2.9 times their length, 170 to 350 ps a 110 um stage; 3,788 slew pins
   * - top-cts-28
     - warp_engine
     - cts.tcl and rc.tcl of this commit on top-place-15
     - tree stage, 6 threads, 2 minutes
     -
     -
     -
     -
     -
     -
     - the tree's own nets at minimum width and spacing; core_clk at SS 587.1 to 636.0 ps, skew 48.8, partition pins 414.3 to 415.8 ps (estimate)
   * - top-repair-11
     - warp_engine
     - repair.tcl of this commit on top-cts-28
     - repair, 6 threads, 5 minutes
     - -91.0
     - -4,822.9
     - +10.4 (SS), +9.3 (FF)
     -
     -
     -
     - 205 setup endpoints left, 3 slew pins; 102,713 instances
   * - top-route-11
     - warp_engine
     - route.tcl of this commit on top-repair-11
     - global route and the clock balance, 6 threads, 57 minutes, 4.6 GB
     - -126.7
     - -11,700.5
     - +2.5 (SS), -6.4 (FF)
     - 0
     -
     -
     - core_clk on global routes 424.2 to 428.1 ps to the partition pins, 610.2 to 668.5 ps to the top flops, 612.9 to 647.1 ps to the bank pins; no delay buffer added by the balance; 398 setup and 32 hold endpoints, 2,791 slew pins; worst paths group issue data into u_lane6 and u_lane7 and deskew control's pop logic; layer use M2 29.6%, M3 22.8%, M4 27.2%, M5 12.0%, M6 26.6%, M7 4.7%
   * - top-route-12
     - warp_engine
     - a trial: the partition branch 8 um under the bank row and the worst tenth of nets first in global routing, with the wide spacing on M5 and M7, on top-place-15
     - tree stage (partition pins 451.4 to 453.3 ps estimated) and repair; global route stopped when top-route-11's figures came
     -
     -
     -
     -
     -
     -
     - no figure at global route
   * - top-droute-5
     - warp_engine
     - detail_route.tcl of 73f921e on top-route-11, end pass 12
     - detailed route, 14 threads; stopped 40% into the second pass, 66 minutes in, for a shorter route that leaves time for sign-off in the session
     -
     -
     -
     -
     - 53,614 after the first pass (56,074 in top-droute-4)
     -
     - the first pass took 41 minutes, and the second had reached 40% after 20 minutes, at 28 to 33 GB
   * - top-droute-6
     - warp_engine
     - detail_route.tcl of 73f921e on top-route-11, end pass 2
     - detailed route, 14 threads; killed by the machine's out-of-memory killer 95 minutes in, at the start of the third pass, when a mutant check (Yosys at 10 GB) started beside the router's 34 GB
     -
     -
     -
     -
     - 53,614 after the first pass, 13,054 after the second (56,074 and 14,917 in top-droute-4)
     -
     - the same counts as top-droute-5 pass for pass; the second pass took 47 minutes, and of its 13,054 violations 2,621 were shorts and 4,776 end-of-line keep-out; 3.21 m of wire, 1,463,271 vias; no database
   * - top-shift-probe-1
     - warp_engine
     - shift-mode timing of top-repair-11 (cts.tcl of 08c439d) on placement parasitics, both corners loaded
     - a script of its own in OpenROAD, 2 threads
     -
     -
     - -1,338.2 (SS), -1,110.5 (FF)
     -
     -
     -
     - scan_clk at SS: the moved clock multiplexer's scan input at 1,199 ps, at the end of a long wire that placement had buffered to the multiplexer's old place; top flops 1,743.8 to 1,783.8 ps, partition pins 147.3 to 743.4 ps; 531 hold endpoints, the ring registers' synchronizers worst
   * - top-cts-30
     - warp_engine
     - cts.tcl of this commit on top-place-15
     - tree stage and repair (top-repair-13), 4 threads, 8 minutes
     - -92.4 (after the tree)
     -
     -
     -
     -
     -
     - the multiplexer's scan_clk input fed by repeaters of its own from the port buffer; core_clk at SS 587.5 to 636.3 ps, partition pins 414.4 to 416.0 ps, as top-cts-28
   * - top-shift-probe-2
     - warp_engine
     - shift-mode timing of top-repair-13 on placement parasitics
     - a script of its own in OpenROAD, 2 threads
     -
     -
     - -327.5 (SS), -266.5 (FF)
     -
     -
     -
     - scan_clk at SS: top flops 739.3 to 779.3 ps, the ring registers 418.8 to 775.1 ps, partition pins 177.7 to 727.2 ps; 1,876 hold endpoints, before the ECO's shift session, which delays the early sinks to the core tree
   * - top-mutants-10
     - warp_engine
     - RTL of 9e2aab0, bench of this commit
     - ``--only lock,design,bench,mutants``, 4 cores, 18 minutes
     -
     -
     -
     -
     -
     -
     - bench 25 of 25 (figures 6.32, 39, 4.83 unchanged); mutants pass: 27 of 30 and 17 of 20 caught, 2 proved equivalent, 1 set aside; the strip writer's survivor of top-mutants-9 is caught, the window scheduler's and deskew control's survive
   * - top-route-13
     - warp_engine
     - route.tcl of 08c439d on top-repair-13 (the flow of this commit)
     - global route and the clock balance, 6 threads, 57 minutes
     - -149.9
     - -10,326.2
     - +7.0 (SS), -7.8 (FF)
     - 0
     -
     -
     - core_clk on global routes 424.0 to 427.1 ps to the partition pins, 611.3 to 669.4 ps to the top flops, 613.1 to 647.3 ps to the bank pins; no delay buffer added; 393 setup and 23 hold endpoints, 2,800 slew pins; 102,716 instances; the database for the next detailed route
   * - top-mutants-9
     - warp_engine
     - RTL and bench of 9e2aab0
     - ``--only mutants``, 4 cores, about 25 minutes
     -
     -
     -
     -
     -
     -
     - mutants pass: 27 of 30 and 16 of 20 caught, 2 proved equivalent by the command, 1 set aside; survivors at the top in the strip writer, the window scheduler and deskew control (doc/verification.rst)
   * - rtl-floorplan-4
     - warp_engine
     - floorplan database of top-place-14 (RTL of 9e2aab0)
     - ``--only rtl`` alone, 1 core, 4 minutes
     -
     -
     -
     -
     -
     -
     - rtl passes all 7 items: 11,342 of 11,365 registers proved and 23 on 64 random runs of 20,000 cycles, 16,355 of 16,355 macro inputs; the pending rows of the routed top are then unused
   * - bench-errors-1
     - warp_engine
     - bench and RTL of 894f3a1
     - ``scripts/bench_long.sh`` with BENCH_LONG_RUNS=errors (Verilator, one job), beside the detailed route
     -
     -
     -
     -
     -
     -
     - errors run passes with the control-symbol phase: 28 us simulated, 2.3 s; no lane counts a code or disparity error over K23.7, K27.7, K29.7 and K30.7
   * - bench-errors-2
     - warp_engine
     - bench of 894f3a1 on a copy of the RTL with ``six_value == 5'd29`` taken out of the decoder's ``control_seven``
     - as bench-errors-1
     -
     -
     -
     -
     -
     -
     - BENCH FAIL (8 errors): each of the 8 lanes counts 2 code errors over its four words of control symbols, so the decoder mutant that survived top-mutants-10 is caught when applied by hand
