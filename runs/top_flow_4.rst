Top back end to GDS, and the first whole sign-off runs
======================================================

Runs: ``top-droute-2``, ``top-final-1``, ``signoff-lane-6``, ``signoff-top-1``.
Layout commits: the top's RTL and placement of ``top-place-7`` (d7f919a), its
tree, repair and global route of ``top-route-3`` (f033c08), detailed route
and final stages of 099f0ee and 37309c4; the partition of ``lane-final-4``
(3dfda95).

Detailed route
--------------

``top-droute-2`` is ``make build/top/5_route.odb`` on the global route of
``top-route-3``, 8 threads. It repeated ``top-droute-1`` exactly (the same
counts after every pass, since the thread count is fixed) and ran on to the
end: 29,213 router violations in the first pass, 8,968, 7,484, 1,500 and 626
after the next four, 47 after the ninth, 22 after the tenth and eleventh, 1
from the nineteenth to the last (the twenty-fourth). It took 3 h 01 min and
up to 29.5 GB. Wire: 2.85 m on M1 to M7, 0 antenna violations.

The stage then stopped on its own check: 176 nets had no wire. They are the
``lane_data``, ``lane_rclk`` and ``lane_rst_n`` nets, each of one top pin and
one partition pin. The partitions stand on the die's south edge, and each of
these partition pins lies exactly under its top pin (the same M5 shape), so
no wire is needed and the router leaves them; ``design_is_routed`` counts
them as open. The check now accepts a net of one port and one partition pin
whose shapes meet, and finds no other net without a wire. The stage took the
router's database of this run (``TOP_ROUTE_RESUME``) rather than routing
again for three hours.

Final
-----

``top-final-1`` (``make build/top/6_final.odb``) met three faults of a stage
that had not run before:

- The filler placer stopped on the first RVT row (DPL-0050) with LVT fillers
  alone; it now takes every flavor's. It placed 4,258,052 fillers, since the
  partitions and banks leave much of the die's rows empty.
- 9,836 cells had no supply nets: repair buffers made after the last
  ``global_connect``, and the tree's delay buffers, which ``global_connect``
  skips as dont_touch (ODB-0383). The stage lifts the mark for the
  connection, and stops if any supply pin is left on no net.
- 801 clock-tree instances carried the name of the net that they drive
  (``core_clk_banks`` and the like), which Verilog does not allow and Yosys
  refused in the first sign-off attempt. The stage gives them the suffix
  ``_cell``. The tree stages name them so, and are to be changed with the
  next tree.

The GDS merges the partition's GDS of ``lane-final-4``; its LEF is the
early views' LEF, which the top was placed and routed with.

No hold ECO ran on the top: ``flow/top/eco.tcl`` has not run yet, so the
sign-off reads the routed database as it came from the router.

Sign-off and own checks
-----------------------

``signoff-top-1`` is the top's first whole sign-off run, on the layout of
``top-final-1``, from a checkout of feb2f48, which holds the RTL that the
layout was built from (the top's RTL changed afterwards, see
``top-place-8``). It times the partitions by the final views of
``lane-final-4``. Its failures fall into three kinds:

- Configuration: the top's sign-off configuration listed no scan insertion,
  no lockup latches and no crossings, so every register's next state
  differed from the RTL through its scan multiplexer, and 220 crossings
  were unlisted; the IR drop check found the bump points of an older
  floorplan off the straps. These are mended (c3cf74b and before) and
  checked by the partial run ``signoff-top-1b``.
- Design, open: the top's cell count (58,293 against 48,000), slew on the
  ring status bus (1.15 ns), and setup and hold, with no repair after
  routing: the worst setup path is the window bus's second cycle, where one
  90 fF net from a ``window_west`` register to three partitions takes
  593 ps; the worst hold paths in the shift mode are the Gray pointers into
  their synchronizers.
- Abutment: 168 top ports meet the partitions with no top buffer, and 176
  nets have no parasitics at the top, since the partitions' pins lie under
  the top's pins at the die's south edge.

The project's own checks ran on the sign-off folders of ``signoff-lane-6``
and ``signoff-top-1`` (``own-checks-1``). Flat timing first stopped on a
port among the drivers without parasitics, then on the abutted nets; the
check now reads the annotation report by driver and accepts exactly the
nets joined by abutment. Its figures include the partitions' internal
crossings, which the top's constraints alone do not except.

``signoff-top-1`` did not end: after 420 DRC windows the kernel's
out-of-memory killer stopped the sign-off process, which had grown to 41 GB
while own checks and partial runs shared the 47 GB machine. Its DRC, LVS,
routing, clock, constraint, macro and levels checks have no figure. Each
DRC window held some hundreds to 1,500 markers, most of them via rules
(``V5.M6.AUX.2``, ``V7.M8.AUX.2``) that the sign-off does not judge on stock
blocks; they were not read further. The next run of the remaining checks is
to run alone on the machine.

While the partial runs were prepared, ``make top-views`` resynthesized the
top from the newer RTL and so overwrote ``build/top/synth.v``, which the
equivalence check reads; ``signoff-top-1c``'s equivalence figures are of
that mix-up and are not used. ``signoff-top-1d`` ran with a synthesized
netlist of the layout's RTL (the same netlist, source attributes aside, as
the one the layout was made from).
