Top floorplan
=============

``warp_engine`` is a rectangle. The eight ``warp_lane`` partitions stand in a
row on the south edge, ``u_lane0`` at the west end, so that each lane's pins
lie directly under its partition. Above them runs the band of top logic, and
above the band sit the 48 banks in two rows of twelve facing pairs. The
northwest shoulder beside the banks holds the pose port, pose buffer,
scheduler, arbiter and motion-vector table, next to the pose pins and the
``core_clk`` entry at the northwest corner.

Every size below follows from the partition outline and the bank macro, which
the floorplan script reads from their abstracts. The script
(``flow/top/floorplan.tcl``) finds the partitions by their master and lane
index, and the banks by their master and the plane and slot indices of their
hierarchical names, so no instance name is typed in. Until the partition's own
abstract exists, the flow uses an outline of 90 x 70 um, the plan's first
estimate, set once in ``flow/top/top.mk``. The top is placed from the
partition's early views (``build/lane/early_views``, written by ``make
lane-early-views`` from the routed partition before its ECO, one session a
corner), so that the top's placement runs beside the partition's ECO and
final stages. The top is clocked and routed globally with the same early
views. Its ECO then repairs it with the partition's final views
(``build/lane/views``) on the global routes' parasitics, routes it globally
again and routes it in detail once; ``TOP_ECO_FROM=route`` starts the ECO
from a detailed route instead. The routed ECO database is then repaired on
its own extraction
(``flow/top/eco_fix_extract.tcl``, ``eco_fix_shift.tcl``, ``eco_fix.tcl``,
``eco_fix_groute.tcl`` and ``eco_fix_route.tcl``, ``TOP_ECO_FIX=1`` by
default): the shift session and
the functional session change only what their repairs need, the nets that
they change are routed globally and in detail around every other net's
wires, and the rest of the routing stays as it was extracted. The
extraction runs in a session of its own and writes no database, since it
rewrites the wires of the database that it reads, after which a detailed
route of any change fails. By default (``TOP_ECO_FIX_SETUP=0``) that
functional session repairs hold alone; with ``TOP_ECO_FIX_SETUP=1`` it
repairs slew and setup too, on the extraction
with the nets that it changes estimated at a wire capacitance scaled to the
extraction's. Without that repair (``TOP_ECO_FIX=0``) the scan_clk balance
that the ECO's shift session made on the first global routes does not hold
after the detailed route (shift hold -368.2 ps at SS, run top-final-7). The
router's last violations are then mended on the routed database
(``flow/top/route_fix.tcl``): the signal nets that its report names and
every scan enable net lose their wires and are routed again on their guides
around the other nets' wires, since the SE pins of scan flops stop the
router for want of an access point when a routed database is read in a new
session. The early views' LEF is the final views' LEF,
which the top's back end checks (``cmp``) before the clock tree and again
before the ECO, so a new partition layout with the same outline and pins
(the outline is held, see the Partition document, Outline) leaves the
top's routing standing; the partition's placement abstract
states about 600 ps of unbuffered core_clk insertion and cannot place the top
(run top-place-6). The figures below come from the run
``make top-place`` on the partition's first abstract (``build/lane/abstract``,
101.088 x 102.06 um) and move with it. Bank figures rest on the fakeram's
typical-only model and are estimates.

Grids
-----

All positions are snapped so that the abstracts' pins land on the top's
tracks.

.. list-table::
   :header-rows: 1

   * - object
     - grid
     - reason
   * - partition and bank origin, x
     - 0.432 um
     - common multiple of the site (0.054) and the M3 and M5 pitches (0.036, 0.048) of the pins
   * - bank origin, y
     - 2.16 um
     - common multiple of the row (0.27) and the M4 pitch (0.048) of the bank pins
   * - die height
     - 0.27 um
     - whole rows

Die outline
-----------

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - value
   * - partition pitch
     - partition width + 10 um channel, rounded up to 0.432 um
     - 111.456 um
   * - channel
     - pitch less the partition width (at most 12 um)
     - 10.368 um
   * - partitions row
     - 8 widths + 7 channels
     - 881.28 um
   * - die width
     - row + 15 um at each end, rounded up to the site
     - 911.304 um
   * - band
     - 80 um, the lower bank row snapped up to 2.16 um
     - 81.54 um
   * - bank array
     - 2 rows of 84 um, 2.4 um apart
     - 568.256 x 170.4 um
   * - die height
     - partition height + band + bank array + 4.32 um north margin, rounded up to a row
     - 358.56 um

The west and east ends of the partitions row keep 15 um for the ring wires
into ``u_lane0`` and out of ``u_lane7`` and for the scan and sample pins. The
core is the die less 1.08 um on the west, east and north edges. Its first row
is 0.54 um above the south edge, because a rail on the die edge itself gets no
via from the straps.

The band carries the 1,024-bit window bus from the window register in its
middle to every partition, on M4 and M6 with a drop into each partition's
north pins. With half the bits on each layer, the bus takes 24.6 um of M4
tracks (pitch 0.048 um) and 32.8 um of M6 tracks (pitch 0.064 um), that is 30%
and 40% of an 81.54 um band, which leaves the rest of both layers to deskew
control, the parser, the strip writer and the output collector. Deskew
control's eight Gray synchronizers are placed by the tools above their own
partitions, since each one's only inputs are that partition's pins.

Partitions row
--------------

The partitions stand on the die's south edge at y = 0, orientation R0, from
x = 15.12 um at the partition pitch. Each has a 2.16 um halo in which no row
is made, so that top cells keep clear of the pins on its north, west and east
edges. The channels hold rows, the ring wires between neighbouring
partitions, and repeaters. The partitions route on M1 to M6 and the top passes
over them on M7 to M9 only.

Bank array
----------

A fakeram has all its pins on its west edge (M4), so the banks are placed in
facing pairs: the west macro is mirrored (MY) and the east one is upright
(R0), and both face a 12.096 um pin channel. Back to back, neighbouring pairs
are 1.984 um apart, and the pair pitch is 47.52 um. The array stands flush
with the east end of the partitions row, 15 um from the east edge.

Bank 8P + 2k + p holds plane P of slot s = 2k + p (specification, section
Banks). The six macros of one slot form three neighbouring pairs, planes
2j and 2j + 1 in pair j, so that the slot's plane multiplexer and its share of
the window register's input sit in its own three channels. Slots 0 to 3 fill
the south row from the west and slots 4 to 7 the north row. The macros block
M1 to M4 only, so the north row's channels reach the band on M5 to M7 over the
south row.

.. list-table::
   :header-rows: 1

   * - row
     - y
     - slots, west to east
   * - south
     - 183.6 um
     - 0, 1, 2, 3
   * - north
     - 270.0 um
     - 4, 5, 6, 7

Every macro has a 2.16 um halo without rows, and its pins keep the channel's
M4 tracks. The channels need room for about five hold buffers on each macro
input, which a fakeram needs at every corner.

Shoulder
--------

The shoulder spans from x = 15 um to the bank array (313.3 um wide)
and from the band to the north edge. The motion-vector table
(``fakeram7_256x32``, R0, pins facing west into the shoulder) stands 20.736 um
west of the array on the south bank row's line, between the scheduler, which
reads it, and the band, where the parser writes it.

Pin plan
--------

Pins are placed by query of their port names. The lane pins are placed first,
each exactly over the partition pin that its net reaches, on that pin's layer
and with its size, so the partition's pins are in effect the die's. No top
buffer is put on a lane port, since the lane data is timed against those pins.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - position
   * - ``lane_rclk_k``, ``lane_rst_n_k``, ``lane_data_k``
     - south
     - partition pin's
     - over the pins of ``u_lane`` k
   * - ``core_clk``, ``core_rst_n``
     - north
     - M5
     - x = 16 and 17 um, the northwest corner
   * - ``pose_*``
     - north
     - M5
     - x = 20 to 140 um, over the shoulder
   * - ``ring_*``
     - north
     - M5
     - x = 150 to 180 um
   * - ``sample_*``
     - east
     - M4
     - within the band, beside the output collector
   * - ``scan_*``
     - west
     - M4
     - within the band

Lane PHY view
-------------

The PHY of lane k sits outside the die, south of ``u_lane`` k. Its view has
three parts: the behavioral model (``views/lane_phy/lane_phy.sv``), the timing
model (``views/lane_phy/lane_phy.lib``) and the abstract
(``views/lane_phy/lane_phy.lef``).

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - timing
   * - ``lane_rclk``
     - out
     - recovered clock, 400 MHz, duty cycle 45% to 55%
   * - ``lane_data[19:0]``
     - out
     - changes 200 ps to 1,000 ps after the rising edge of ``lane_rclk``
   * - ``rx_p``, ``rx_n``
     - in
     - serial line, no arcs
   * - ``VDD``, ``VSS``
     - inout
     - supplies on M9

The timing model gives ``lane_data`` two arcs from the rising edge, one in
each value of the mode ``data_window``. Both modes must stay active, so that
min analysis takes the 200 ps arc and max analysis the 1,000 ps one. No
Liberty attribute states an output clock's duty cycle, so the model carries it
as the user attributes ``duty_cycle_min`` and ``duty_cycle_max``. The top's
constraints use it as a falling edge at 45% of the period with 249.9 ps of
late source latency, so setup at the falling-edge capture sees the earliest
fall and hold the latest. OpenSTA warns (STA-1214) that the arcs start at an
output pin, which is expected for a clock that the cell drives itself.

The abstract is written from the top's pin placement by ``make top-views``,
with the output pins on the PHY's north edge at the offsets of lane 0's die
pins from its partition's west edge, so that a PHY placed under each partition
meets its pins in a straight line. Its 40 um height is a reservation for the
chip floorplan and not a property of any PHY.

Power grid
----------

One supply pair, VDD and VSS. The top's mesh (``flow/top/pdn.tcl``):

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch of a pair
     - where
   * - M1, M2
     - horizontal
     - 0.018 um
     - 0.54 um
     - rails of the top's rows
   * - M5
     - vertical
     - 0.12 um
     - 5.4 um
     - band, shoulder, channels and over the banks
   * - M6
     - horizontal
     - 0.288 um
     - 5.4 um
     - band, shoulder, channels and over the banks
   * - M7
     - vertical
     - 0.544 um
     - 10.8 um
     - whole die
   * - M8
     - horizontal
     - 2.0 um
     - 6.08 um
     - whole die
   * - M9
     - vertical
     - 2.0 um
     - 6.08 um
     - whole die, the bump layer

The partitions' M6 supply pins are joined from the M7 straps that pass over
them, by a macro grid with only its M6 to M7 connection. Over a partition the
top has no M5 or M6, which the partition owns. The banks' and the
motion-vector table's M4 supply pins are joined to the M5 straps that pass
over them. The M6 to M7 vias have a cut pitch of 0.078 um and the M8 to M9
vias one of 0.114 um, since the kit's default arrays break the V6 and V8
spacing rules. The platform gives M8 and M9 no resistance, so the flow sets
them to 8.4 and 8.9 mohm per square as in the extraction rules.

Bumps
~~~~~

The chip feeds both rails from bumps on a 50 um grid, VDD and VSS alternating
as a checkerboard, with the first bump 25 um from the die's southwest corner.
A bump's 16 um pad covers one or two M9 straps of its rail, and each covered
strap is fed at three points 6 um apart. ``make top-views`` writes the list
(``flow/top/power_sources.toml``) from the built grid, as ``[power]`` sources
for the sign-off, which the top's sign-off configuration includes.

IR budget
~~~~~~~~~

The specification allows 2% of static drop per rail. A cell in a partition
sees the top's drop at the partition's M6 pins plus the partition's own drop
from those pins to its rails, so the two levels share the 2%: 1.5% (10.5 mV at
0.7 V) for the top and 0.5% (3.5 mV) for a partition. The split follows where
the current flows. The top carries all of it from the bumps, and the banks
alone draw 144 mW (48 x 3 mW, 206 mA at 0.7 V) over 568.256 x 170.4 um, which
is the densest load on the die. A partition's current enters through M7 vias
over its whole area every 10.8 um, so its own path is short (M6 and M5 down to
the rails) and its density is lower than the banks'.

Clock tree plan for core_clk
----------------------------

``core_clk`` enters at the northwest corner, and the port feeds two branches
from buffers beside it. The partition branch carries the port's clock to the
eight partition clock pins, since each partition has its own scan clock
multiplexer. The register branch starts at the top's clock multiplexer, which
stands beside the port, and serves the top's flops, the 48 bank clock pins
and the motion-vector table. A partition's own core_clk tree, with its scan
clock multiplexer and gates, is budgeted at 250 ps, so the top delivers to the
partition pins that much earlier than to its own flops.

The partition trunk runs down the west edge and east along the band to a
drive point over the middle of the partition pins, 6 um above their edge.
From there a binary tree along the pins, with a buffer at the middle of each
half, reaches every pin over the same length of wire and the same number of
buffers, so the eight pins arrive within 1 ps of each other at every corner.

The registers on the multiplexer output are split by location into groups of
at most 400 clock pins within 150 um. Clock gates, the window register copies
and the bank pins form groups of their own, two bank pins to a group because
a bank clock pin is 25 fF. Each group is driven by a buffer at its middle. A
tree with four children to a buffer joins the group buffers to a buffer
beside the multiplexer, and the bank groups hang on a branch of their own
from that tree's root. The tree builder makes each register group's own tree
and the tree behind each clock gate, while a gate group's buffer drives its
gates directly. Every group is then brought by delay buffers (LVT BUFx4) to
the partition pins' arrival plus the partition's latest insertion less 25 ps,
about half the spread within a group, so that the latest flops of both levels
come together. The later stages hold the top flops' mean that far (225 ps
with the budget) after the partition pins.

Every net that the tree stage draws itself is at most 150 um long between
SLVT BUFx12f buffers, the spacing that gave the least delay for each um in a
buffer chain at SS (0.31 ps/um). The extraction rules give M6 and M7 a single
width, so a wider wire is extracted with the resistance of a minimum-width
one (12.5 ohm/um on M7 at 0.032 and at 0.16 um alike) and only adds
capacitance. The tree's nets are therefore drawn at minimum width. The plan's
double-width M7 trunk is not drawn, for that reason.

They are also drawn at the minimum spacing. Three times the minimum spacing
is credited by the rules (0.15 fF/um against about 0.26 fF/um between
neighbours at minimum spacing), but the global router's cells are 0.57 um
high, nine M6 tracks, and a net at that spacing needs three of them. In the
band, just above the partition pins, M6 carries a mean of 1.8 to 3.4 wires a
cell, since every window-bus bit turns down onto its partition pin there.
With the wide spacing, each east-west segment of the tree went round busy
cells, up to 100 um north and back on M7, at 1.5 to 2.1 times its length
(guides of ``top-route-8``, and of ``top-route-10`` with the wide spacing on
M5 and M7 only). The partition pins then came at 644 to 705 ps on the global
routes, against 416 ps estimated. At the minimum spacing they came at 424 to
428 ps, against 415 ps estimated (``top-route-11``). Clock wires are
estimated with the platform's per-um values of M6 for east-west runs and of
M7 for north-south runs (``flow/top/rc.tcl``).

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - insertion target, port to every flop and macro
     - 595 ps
   * - skew target
     - 100 ps
   * - partition tree budget
     - 250 ps
   * - margin for the partitions' tree spread
     - 25 ps
   * - top latency to the farthest partition pin
     - 320 ps
   * - top flops after the partition pins
     - 225 ps
   * - farthest partition pin (``u_lane7``), Manhattan distance from the port
     - 1,038 um
   * - buffers of the tree's own nets, largest spacing
     - SLVT BUFx12f, 150 um
   * - rule of the tree's own nets on M4 to M7
     - minimum width and spacing

The tree stage's estimate on the top's placement (run top-cts-23) is given
below. It rests on placement parasitics and on the placed partition's
abstract, whose timing was written before the partition's tree. A partition's
flops are therefore counted from its pin, with the budget added at SS and the
partition's own tree at its tree stage (118 to 158 ps) added at FF. The
figures are estimates.

.. list-table::
   :header-rows: 1

   * - sinks
     - SS min / max (ps)
     - FF min / max (ps)
   * - partition clock pins
     - 386.1 / 387.1
     - 276.6 / 277.5
   * - partition flops
     - 636.1 / 637.1
     - 395.0 / 435.9
   * - top flops
     - 593.1 / 638.1
     - 393.7 / 433.9
   * - bank and table clock pins
     - 593.5 / 635.4
     - 391.4 / 438.6
   * - every flop and macro, skew
     - 593.1 / 638.1, 45.0
     - 391.4 / 438.6, 47.1

The insertion target is missed at SS, and by the partition branch. The
farthest partition pin is 1,038 um from the port. At the best delay that a
repeated M6 or M7 wire reaches at SS with the rules' resistance (0.31 ps/um),
it cannot be reached before about 350 ps, and the branch reaches all eight
pins at 386 ps. With the partition's 250 ps its flops come at 636 ps, and the
top's latest flops at 638 ps. The top's own groups could be served earlier,
since the latest of them is 29 ps ahead of its aim before the delay buffers.
The insertion at SS therefore falls only with a faster partition tree or a
partition clock pin nearer the port.

With the routed partition's views in place of the abstract (run
``top-cts-26``, on the placement of the present RTL), the estimate at SS is
567.1 to 616.5 ps to every flop and macro with 49.4 ps of skew, and 395.6 to
397.1 ps to the partition pins. On global routes the same tree was far later
(618.4 to 807.2 ps in ``top-route-9``), because the segments that run east
along the band, at three times the minimum spacing, were routed round busy
router cells at about twice their length.

At the minimum spacing (``top-cts-28`` on the placement ``top-place-15``),
the estimate at SS is 414.3 to 415.8 ps to the partition pins and 587.1 to
636.0 ps to every flop and macro, 48.8 ps of skew. On its global routes
(``top-route-11``) the partition pins come at 424.2 to 428.1 ps, the top
flops at 610.2 to 668.5 ps and the bank clock pins at 612.9 to 647.1 ps, so
that the route stage's balance adds no delay buffer. With the partition's
insertion of 182.5 to 219.4 ps from its view, the latest flops of both levels
come near 668 ps, 73 ps over the 595 ps insertion target, and the skew
estimate across both levels is about 61 ps.

The trunk estimate at placement (``build/top/reports/trunk_estimate.rpt``)
places a BUFx12f SLVT buffer every 150 um on the Manhattan path from the port
to ``u_lane7``'s clock pin and times it with the wire model of M7.

scan_clk in the shift mode
--------------------------

``scan_clk`` has no tree of its own at the top. Its port, at the west
edge, drives a chain of repeaters along the band, which feeds the ring and
core clock multiplexers and the eight partition ``scan_clk`` pins, and each
multiplexer hands scan_clk to its functional tree; the tree stage feeds the
core multiplexer's scan_clk input by repeaters of its own. On the routed top
of run top-droute-7 at SS the partitions' latest flops see scan_clk from
392 ps (``u_lane0``) to 1,371 ps (``u_lane7``), the ring tree's flops at a
mean of 409 ps and the core tree's at 766 ps. A delay chain can only add
delay, so the ECO's shift session (``flow/top/eco_shift.tcl``) puts a chain
of BUFx4 SLVT buffers in front of every sink, the core multiplexer's
scan_clk input too, sized so that each arrives with the latest sink: the
trees' flops at it, and each partition's latest flops, as its view states
them, 50 ps after it. In run top-eco-shift-5 that took 296 buffers and left
every sink within 1,369 to 1,385 ps. On the routed wires the three east
partitions' pins came 100 to 250 ps after that aim (the band's feed is
slower on its wires than estimated), and shift hold read -130.0 ps at SS
and -179.2 ps at FF (signoff-top-7t). The repair on the routed database
(``flow/top/eco_fix_shift.tcl``) therefore moves each chain both ways: it
takes buffers out of a late sink's chain and adds them to an early one's,
first to the median sink, then each partition's chain until the worst hold
slack of the paths into the partition equals that of the paths out of it,
and puts delay buffers in front of each endpoint still under 5 ps. The
chains are dont-touch. In the
functional mode the multiplexers select the functional clocks, so the
chains carry no functional clock. A feed that reached the partitions
together, a scan_clk tree from the middle of the band, would avoid most of
the chains and about 0.6 ns of shift-mode insertion; it is not built.

Known risks at placement
------------------------

``make top-place`` writes these reports under ``build/top/reports``. The
figures are from its run on the partition's first abstract, at SS with
placement parasitics and ideal clocks. They rest on that abstract's timing
model, which was written before the partition's clock tree, and on the
fakeram's typical-only model, so they are estimates.

.. list-table::
   :header-rows: 1

   * - risk
     - report
     - figure
     - limit
   * - window bus, cycle 1: bank macro to the window register
     - ``window_cycle1.rpt``
     - 545 ps arrival, 402 ps of slack
     - 1,000 ps period
   * - window bus, cycle 2: window register to ``u_lane0``'s pins
     - ``window_cycle2.rpt``
     - 1,234 ps arrival
     - 550 ps, the partition's input budget
   * - window bus, cycle 2: window register to ``u_lane4``'s pins
     - ``window_cycle2.rpt``
     - 677 ps arrival
     - 550 ps
   * - core_clk trunk, first buffer to ``u_lane7``'s clock pin
     - ``trunk_estimate.rpt``
     - 563 ps over 1,084 um with 8 BUFx12f SLVT buffers
     - 320 ps
   * - Gray write-pointer copies, partition pin to synchronizer
     - ``gray_placement.rpt``
     - under 10 ps of top wire, 61 ps of spread per bus (from the partition's view)
     - 800 ps a bit, 200 ps spread

Cycle 2 does not fit. The window register sits where global placement put it
between the bank slots and the partitions, and each of its 1,024 bits drives a
buffer tree to all eight partitions, 1.2 ns to the far end. The specification
leaves four cycles of the latency unused (14 of 18), so a second register
stage in the band, one copy for each half of the partitions row, is the
natural fix. The trunk misses its budget by 243 ps at this buffer spacing,
before the double-width rule that the plan calls for. Deskew control's
synchronizers are moved next to their partition's pins after global
placement, since the placer had pulled lane 6 and lane 7's toward the middle
of the band (lane 7's wires took 404 ps, and lane 6's bits spread over 272 ps,
before the move).

The announcement registers (``announce_west_*`` and ``announce_east_*`` in
``rtl/top/warp_engine.sv``, 135 bits each) are kept in two copies, as the
window register is. Placement puts each bit of a window or announcement copy
with its inverter just above its four partitions' pins, along x at the mean of
those pins moved away from the copy's own mean to three times its distance
(``flow/top/place.tcl``). At the pins' mean every bit of a copy lay within
about 100 um, and the input legs that come down to it overflowed the vertical
tracks there. Spread, each bit stays inside the span of its pins, at most
236 um along x from the farthest, and the global route reaches 0 overflow in
its first round (``top-route-21``). The announcement registers' inputs, which
come from the window scheduler near the west end of the band,
have a whole cycle. A single copy, which placement had put beside the
scheduler, drove all eight partitions out to x = 757 um over legs in the
strip north of the partition pins, partly on M2 to M4, and missed setup at
SS by 226.1 ps on ``top-final-5`` (``top-band-probe-1``). Its inputs had
495 to 872 ps of setup slack, and its outputs only 7 to 43 ps of hold at
FF into the near partitions (``top-band-probe-3``).
