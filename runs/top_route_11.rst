Top clock tree without the spacing rule, and the first detailed routes of the reduced RTL
=========================================================================================

All runs start from the placement ``top-place-15`` (RTL of 9e2aab0, one tie
cell for each load) with the partition's early views. The tree, repair and
global-route stages ran as their scripts of 08c439d, or as trial edits of
them where a row says so, called directly with the flow's environment at 6
threads.

The tree's east-west segments
-----------------------------

On the global routes of ``top-route-8`` and ``top-route-9`` the core_clk
tree came 200 to 290 ps later than the tree stage's estimate, with the
partition pins at 618 to 781 ps. The guides of the tree's own nets were
measured on the global-route databases (a Python session of OpenROAD that
sums each net's guide lengths per layer):

.. list-table::
   :header-rows: 1

   * - net (``top-route-10``)
     - extent of its pins (um)
     - M6 guides (um)
     - M7 guides (um)
   * - ``core_clk_lanes_0``
     - 210.8
     - 210
     - 207
   * - ``core_clk_lanes_root``
     - 211.6
     - 211
     - 196
   * - ``core_clk_lanes_10``
     - 111.6
     - 105
     - 133
   * - ``core_clk_trunk_repeater3``
     - 131.7
     - 131
     - 78

In ``top-route-8`` the same nets' M6 guides ran in short steps from row to
row; in ``top-route-10``, where the wide spacing was left on M5 and M7 only,
their M6 guides equal their extent, but each level net climbs up to 100 um
north on M7 and back. The global router's cells are 0.57 um, nine M6
tracks; a net at three times the minimum spacing needs three of them, and in
the band's south 15 um, where every window-bus bit turns down onto its
partition pin, M6 carries a mean of 1.8 to 3.4 wires a cell with 30 to 220
cells in each row at 7 or more. The router found a row with three free
tracks only far north.

.. list-table::
   :header-rows: 1

   * - run
     - rule of the tree's own nets
     - partition pins, estimate (ps)
     - partition pins, global routes (ps)
     - top flops, global routes (ps)
     - setup WNS at SS, global routes (ps)
   * - ``top-route-9``
     - three times the minimum spacing on M4 to M7
     - 395.6 to 397.1
     - 618.4 to 679.9
     - 650.6 to 807.2
     - -892.5
   * - ``top-route-10``
     - three times the minimum spacing on M5 and M7
     - 415.6 to 417.4
     - 643.8 to 705.2
     - 650.2 to 786.6
     - -905.2
   * - ``top-route-11``
     - none: minimum width and spacing
     - 414.3 to 415.8
     - 424.2 to 428.1
     - 610.2 to 668.5
     - -126.7

The estimates of ``top-route-10`` and ``top-route-11`` count east-west clock
wires with M6's per-um capacitance, those of ``top-route-9`` with the wide
spacing's. In ``top-route-11`` the route stage's clock balance finds the
partition pins 19.7 ps from their aim and adds no delay buffer, the global
route ends with no overflow, and the worst paths are group issue data into
``u_lane6`` and ``u_lane7`` (-126.7 ps) and deskew control's pop logic.

The worst paths of ``top-route-10`` (-905.2 ps before its clock balance)
were group issue data too: their repeated nets along the partitions' north
edge ran on M2 and M3 at 2 to 2.9 times their extent, and each 110 um stage
took 170 to 350 ps, while M7 carried 5% of its capacity. In ``top-route-11``
the same paths read -126.7 ps with no change to the signal nets' settings.
Why the router took such different layers for those nets in the two runs
was not traced. ``top-route-12``, a trial that also lifted the
partition branch to the band's north edge and gave the worst tenth of the
nets priority in global routing, was stopped once ``top-route-11``'s figures
came, and has no figure.

.. list-table::
   :header-rows: 1

   * - ``top-route-11``, global routes
     - value
   * - setup WNS / TNS at SS
     - -126.7 ps / -11.70 ns, 398 endpoints
   * - setup WNS at FF
     - +85.1 ps
   * - hold WNS at SS / FF
     - +2.5 ps / -6.4 ps, 32 endpoints
   * - slew misses
     - 2,791 pins
   * - overflow
     - 0
   * - layer use of capacity
     - M2 29.6%, M3 22.8%, M4 27.2%, M5 12.0%, M6 26.6%, M7 4.7%
   * - core_clk bank clock pins
     - 612.9 to 647.1 ps
   * - instances
     - 102,713

Detailed routes
---------------

The detailed route of ``top-route-11`` was started at 14 threads with its
passes up to 12 (``top-droute-5``), then stopped in its second pass and
started again with its passes up to 2 (``top-droute-6``), so that a routed
database could reach the sign-off within the session. The router repeats at
a fixed thread count, and the two agreed pass for pass.

.. list-table::
   :header-rows: 1

   * - pass
     - violations (``top-droute-6``)
     - violations (``top-droute-4``, previous RTL)
     - time
   * - 0
     - 53,614
     - 56,074
     - 41 minutes
   * - 1
     - 13,054
     - 14,917
     - 47 minutes

After pass 1, 2,621 of the violations are shorts and 4,776 end-of-line
keep-out, mostly on M2 to M5; the wire is 3.21 m long with 1,463,271 vias,
and the router held 28 to 34 GB. At the start of pass 2 the machine's
out-of-memory killer stopped the router, when a mutant check of the bench,
whose Yosys sessions take about 10 GB, was started beside it. No routed
database of the reduced RTL exists. A detailed route of the top needs the
machine to itself.
