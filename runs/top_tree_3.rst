Top rebuilt on a smaller RTL, window copies and a new clock tree
================================================================

The partition and the top were rebuilt from an empty build folder. The
partition's layout (``lane-final-12``) and its whole sign-off run
(``signoff-lane-10``, SIGNOFF PASS, 27 checks passing) repeat
``lane-final-11`` and ``signoff-lane-9``, since neither its RTL nor its flow
has changed since. The top was taken through placement, the tree, repair and
global route twice: once on the RTL of the last routed top, to judge the
placement and tree changes alone, and once on the reduced RTL of 9e2aab0.
No top run reached detailed routing.

Window register copies
----------------------

The worst path of the last routed top ran from a ``window_west`` register
into ``u_lane0``'s ``win_data`` pins (-262.2 ps at SS in ``signoff-top-3t``).
Global placement had left both copies near the middle of the die: their
flops stood 210 um on average from the mean of the partition pins that they
drive, and the west copy's mean x was 506 um for pins whose mean is about
230 um. ``flow/top/place.tcl`` now moves each bit, with its output inverter,
just above the mean of its four partition pins before the repairs.

.. list-table::
   :header-rows: 1

   * - placement report (SS, ideal clocks)
     - ``top-place-10``
     - ``top-place-13``
   * - window cycle 2, bank register to the copies
     - not reported
     - +267.0 ps
   * - window cycle 3, copies to ``u_lane0`` / ``u_lane7``
     - not reported
     - +327.9 / +317.1 ps against the partition's view
   * - setup WNS / TNS
     - -42.9 ps / -1.09 ns
     - -31.3 ps / -0.83 ns

The copies' input leg keeps 267 ps of slack over its longer wires, and the
worst placement path is now bank write data into the banks of slot 7.

Clock tree
----------

``flow/top/cts.tcl`` was rewritten (doc/floorplan.rst, section Clock tree
plan for core_clk). It was developed on a placement with the placed
partition's abstract (``top-place-12``, runs ``top-cts-7`` to
``top-cts-24``), and then run on the two placements with the routed
partition's views. The figures of the tree stage are at SS on placement
parasitics with the tree's wire model and are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - partition pins (ps)
     - every flop and macro (ps)
     - skew (ps)
   * - ``top-cts-15``, old tree on ``top-place-12``
     - 536.4 to 562.4
     - 758.5 to 870.9
     - 112.4
   * - ``top-cts-24``, new tree on ``top-place-12``
     - 386.1 to 387.1
     - 593.1 to 638.1
     - 45.0
   * - ``top-cts-25``, new tree on ``top-place-13``
     - 395.0 to 396.7
     - 567.3 to 616.1
     - 48.8
   * - ``top-cts-26``, new tree on ``top-place-14``
     - 395.6 to 397.1
     - 567.1 to 616.5
     - 49.4

On global-route wires the tree comes out far later than its estimate
(``top-route-8``):

::

    5_2_global_route core_clk SS partition pins: 8 pins, 663.4 to 780.7 ps, spread 117.2 ps
    5_2_global_route core_clk SS top flops: 11444 pins, 617.0 to 752.6 ps, spread 135.6 ps
    5_2_global_route core_clk SS SRAM clock pins: 49 pins, 616.0 to 673.1 ps, spread 57.0 ps

The path to ``u_lane7``'s clock pin, timed once on placement parasitics and
once on global routes of the same database, shows where. The trunk's
north-south segments on the west edge take 41 to 48 ps for 130 um in both,
while every segment that runs east along the band takes 68 to 78 ps on the
global routes against 43 estimated. Their routes are about twice their
Manhattan length:

.. list-table::
   :header-rows: 1

   * - net
     - pins' Manhattan length (um)
     - M6 guides (um)
     - M7 guides (um)
   * - ``core_clk_trunk_0`` (west edge)
     - 132.0
     - 2.3
     - 132.2
   * - ``core_clk_trunk_repeater3`` (band)
     - 132.0
     - 163.6
     - 115.1
   * - ``core_clk_trunk_repeater4`` (band)
     - 132.0
     - 173.8
     - 129.4
   * - ``core_clk_lanes_1`` (band)
     - 210.8
     - 224.0
     - 136.2

The east-west segments share M6 in the band with half of the window bus, and
with three tracks each for the tree's spacing rule the router detours them
over M7. The route stage's balance then delays the top's register roots to
the late partition pins, which takes every top flop to 845 to 981 ps, and the
setup of the paths that leave the top for the partitions (group issue and
field data into ``u_lane6`` and ``u_lane7``) to -1,010.6 ps. The next run
must give the tree's east-west segments tracks of their own before the
signal nets are routed, or run them where M6 is free, before the tree is
judged again.

Size
----

The top's own logic fell from 60,857 to 46,568 cells in the sign-off's size
check on the synthesized netlist of 9e2aab0 (``signoff-top-4s``), which
passes its bar of 48,000. Placement of that RTL (``top-place-14``) has
94,110 instances against 110,207.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS / TNS at SS
     - hold at SS / FF
     - slew misses
     - overflow
   * - ``top-place-13`` (RTL of 77a5e8a)
     - -31.3 ps / -0.83 ns
     - (ideal clocks)
     - 8
     -
   * - ``top-repair-8`` on ``top-cts-25``
     - -70.4 ps / -1.28 ns
     - +11.3 / +6.3 ps
     - 12
     -
   * - ``top-route-8``
     - -1,010.6 ps / -268.0 ns
     - -30.2 / -102.0 ps
     - 3,383
     - 8
   * - ``top-place-14`` (RTL of 9e2aab0)
     - -91.2 ps / -1.33 ns
     - (ideal clocks)
     - 8
     -
   * - ``top-repair-9`` on ``top-cts-26``
     - -92.3 ps / -3.15 ns
     - +10.5 / +8.6 ps
     - 8
     -
   * - ``top-route-9``, before the route stage's clock balance
     - -892.5 ps / -198.3 ns
     - -67.7 / -128.2 ps
     - 3,859
     - 6

``top-route-9`` read its tree on the global routes at 618.4 to 679.9 ps to
the partition pins and 650.6 to 807.2 ps to the top flops, and then stopped
in the route stage's clock balance, whose incremental global route ended
with congestion:

::

    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Error: route.tcl, 219 GRT-0116

The first global route of the same session had left 6 overflows (M3 and M5).
In ``top-route-8`` the same incremental route had passed with 8 overflows
left by the first one, and why this one stopped was not read. The
incremental routes are started without ``-allow_congestion``.

The eight slew misses of every placement are one net: a tie cell of the ring
status bus that drives 17 pins across the die (1.78 ns of slew). The
placement stage now gives each load a tie cell of its own. On
``top-place-14``'s global placement (``top-place-15``) it inserted 48 TIELO
and 41 TIEHI cells, and the placement report then lists no slew miss, with
the same setup figures as ``top-place-14``.

Not run
-------

Detailed routing, extraction and every sign-off group but size were not run
on these tops. The static drop could not be studied on them, because the
sign-off's drop analysis extracts the routed nets first.

The picture ``warp_engine_place_15.png`` is the placement of ``top-place-15``
(``scripts/layout_picture.py``). The window register copies stand in the band
just above the partitions, one group over the middle of each half of the
partitions row.
