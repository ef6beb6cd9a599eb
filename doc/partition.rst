Partition physical plan
=======================

``warp_lane`` is hardened once and placed eight times along the south edge of
the die, as ``u_lane0`` to ``u_lane7``. Each copy takes its lane's pins on the
south edge, the register ring on the west and east edges, and everything that
comes from the band of top logic above it on the north edge. The partition
holds no macro. It routes on M1 to M6 and offers its supply pins on M6.

The flow is OpenROAD-flow-scripts for synthesis and the team's own OpenROAD
stages after it. Figures below name the run that produced them. A run is a
``make`` target on the RTL as it stood, with the H_TAPS value given.

Outline
-------

The width is set by the north edge and the height by the cell area at the
specification's 54% utilization.

North edge. Every north pin except the nine clock, reset and scan pins shares
a 144 nm slot with one neighbour, one pin on M3 and one on M5. That is every
fourth M3 track and every third M5 track, so three of four M3 tracks and two
of three M5 tracks stay free for the wires that leave the pins. The nine
clock, reset and scan pins take three slots each on M5, so that no signal pin
runs right beside a clock. A keep-out of 2.16 um is left at each corner.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - north pins
     - 1,209
     - every port but ``lane_*``, ``ring_in_*`` and ``ring_out_*``
   * - north slots
     - 629
     - (1,209 - 9) / 2, plus 3 x 9, plus 2 for the track snap of the first pin
   * - die width
     - 95.040 um
     - 629 x 0.144 um + 2 x 2.16 um, rounded up to 0.432 um
   * - core width
     - 92.880 um
     - die width less a 1.08 um margin on each side
   * - cell area
     - 3,161.1 um2
     - synthesized cells, with every plain flop counted at the area of its scan twin
   * - core height
     - 63.180 um
     - cell area / 0.54 / core width, rounded up to a pair of rows (0.54 um)
   * - die height
     - 65.340 um
     - core height plus the two margins
   * - utilization
     - 53.9%
     - cell area over the core, before taps

Run: ``lane-place-3`` (``make lane-place`` at H_TAPS = 2). The 0.432 um grid is the least common
multiple of the site width (54 nm) and the vertical track pitches (36 nm on
M3, 48 nm on M5), so every copy has the same track pattern whatever its
offset on that grid.

Held outline. The top is placed and routed with the partition's LEF, so the
outline is held once the top has been routed with it: ``held_die`` in
``flow/lane/settings.tcl`` is 95.040 x 65.340 um, the outline derived above
from the netlist of run ``lane-final-3``. ``flow/lane/floorplan.tcl`` still
derives the outline from each netlist and reports it beside the held one,
and it stops when the held outline no longer matches: when the north edge
needs another width, or when the utilization in it leaves 53% to 55%. The
outline is then derived anew and the top placed again. The netlist of run
``lane-final-4`` (the filter's tap register without its reset) derives a die
0.54 um lower, 64.800 um, and fills the held outline to 53.5%.

The plan's first estimate was 90 x 70 um. The pin count fixes the width near
95 um. Eight partitions and seven 10 um channels then take 833 um.

Size
----

.. list-table::
   :header-rows: 1

   * - H_TAPS
     - cells
     - cell area
     - SLVT share
   * - 2, coordinates in the partition
     - 34,020
     - 4,005 um2
     - 33.8%
   * - 4, coordinates in the partition
     - 43,662
     - 5,102 um2
     - 38.0%
   * - 2, shared coordinates (the design)
     - 26,045
     - 3,001 um2
     - 25.0% placed

Runs: ``lane-h4-synth`` and ``lane-h2-synth`` on the first RTL, then
``lane-place-3`` on the RTL in which the scheduler forms the coordinate
sums that all eight lanes share. The first table below is of the first RTL
at H_TAPS = 4. The second is of the design.

.. list-table::
   :header-rows: 1

   * - unit (H_TAPS = 4)
     - cells
   * - tap select
     - 13,167
   * - bicubic filter
     - 12,848
   * - coordinate unit
     - 9,493
   * - deskew buffer
     - 1,924
   * - elastic buffer
     - 1,272
   * - symbol aligner
     - 809
   * - coefficient store
     - 734
   * - window control
     - 745
   * - decoders, capture, ring registers and the rest
     - 2,670

The specification's estimate is 25,000 cells. H_TAPS = 2 comes nearest on
the first RTL, at 36% above it. There the coordinate unit alone was 9,493
cells, and its products are the same in every lane, so the scheduler now
forms the sums once and sends them to all eight partitions. H_TAPS = 6 was
not synthesized, since it can only be larger than H_TAPS = 4.

.. list-table::
   :header-rows: 1

   * - unit (H_TAPS = 2, shared coordinates)
     - cells
   * - tap select
     - 10,209
   * - bicubic filter
     - 6,308
   * - deskew buffer
     - 1,924
   * - window control
     - 1,472
   * - elastic buffer
     - 1,338
   * - coefficient store
     - 1,215
   * - symbol aligner
     - 809
   * - ring node, ring registers and status transfer
     - 1,514
   * - decoders, capture and the rest
     - 1,256

Pins
----

Pins are found by prefix and placed by ``flow/lane/pins.tcl`` in a fixed
order, so that all copies and the top agree on every position.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - layer
     - pitch
     - order
   * - ``fld_*``, ``grp_*``
     - north
     - M3 and M5
     - 72 nm, alternating layers
     - from the west corner, as the scheduler sits at the northwest shoulder
   * - ``win_data``
     - north
     - M3 and M5
     - 72 nm, alternating layers
     - bit 0 first, split around the middle group
   * - ``core_clk``, ``core_rst_n``, ``ring_clk``, ``ring_rst_n``, ``scan_*``
     - north
     - M5
     - 432 nm
     - in the middle of the edge, so the partition's trees start at the centre
   * - ``dsk_*``, ``smp_*``
     - north
     - M3 and M5
     - 72 nm, alternating layers
     - toward the east corner, as the output collector sits at the east end
   * - ``lane_rclk``, ``lane_rst_n``, ``lane_data``
     - south
     - M5
     - 480 nm
     - centred, ``lane_rclk`` in the middle
   * - ``ring_in_*``
     - west
     - M4
     - 480 nm
     - from 5 um below the north edge downwards
   * - ``ring_out_*``
     - east
     - M4
     - 480 nm
     - at the same heights as ``ring_in_*``

Each ring bit leaves one partition and enters the next at the same height, so
it crosses the 10 um channel as a straight M4 wire.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width
     - pitch
   * - M1, M2
     - rails on every row
     - 18 nm
     - 0.54 um (a pair of rows)
   * - M5
     - vertical straps, VDD and VSS
     - 120 nm
     - 5.4 um
   * - M6
     - horizontal straps, VDD and VSS, and the supply pins
     - 288 nm
     - 5.4 um

The rails join M5 through via stacks at every strap crossing, and M5 joins
M6. The M6 straps are the partition's supply pins, so the top joins them from
its M7 straps with vias alone. The partition's share of the static drop is
0.5% of the supply. Taps are placed every 25 um on every row, which keeps
every cell within the kit's 30 um.

Clocks
------

Every clock enters through the partition's own clock multiplexer
(``clock_mux``), which selects ``scan_clk`` in the shift mode.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - reaches
     - tree budget
   * - core_clk
     - north, middle
     - 1.000 ns
     - deskew buffer and elastic-buffer read side, datapath
     - 250 ps insertion from the pin
   * - lane_rclk
     - south, middle
     - 2.499 ns
     - capture, aligner, decoders, elastic-buffer write side
     - 350 ps insertion, 80 ps skew
   * - ring_clk
     - north, middle
     - 10 ns
     - ring node, configuration and status transfers
     - none
   * - scan_clk
     - north, middle
     - 10 ns
     - every tree through the three multiplexers
     - none

The core tree is budgeted at 250 ps from the pin, so the top can meet the
specification's 595 ps from the core_clk port with its own 320 ps to the far
partition. The lane_rclk tree grows from the south pin, next to the capture
flops. The elastic buffer and the deskew buffer gate each entry with the
kit's ICG, whose test enable is ``scan_en``.

Lane data are captured on the falling edge of lane_rclk. The PHY's duty
cycle of 45% to 55% moves that edge up to 124.95 ps either side of the
middle of the period. The functional constraints add this to the
uncertainty of the half-cycle paths only, from the rising to the falling
edge and back (199.95 ps for setup, 134.95 ps for hold). Paths from an edge
to the same edge keep the clock's own uncertainty, because they do not see
the duty cycle. A source latency on the falling edge would instead put the
whole variation between a falling-edge flop and its neighbour on the chain,
which are clocked by one and the same edge.

Port budgets
------------

Budgets of the core_clk and ring_clk ports count from the mean arrival of
the clock at the partition's registers (``at_mean_arrival``). The top's
distances come from the plan's floorplan: the scheduler at the northwest
shoulder, the window register in the middle of the band, deskew control
above each partition and the output collector at the east end. Wires are
taken at 0.63 ps/um, the delay of BUFx6f repeaters every 120 um on M6 at the
slow corner (``make lane-wire``, which times a ten-stage line with the kit's
layer resistance and capacitance and gives 0.75 ps/um on M4). A launching
register adds about 60 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - top's path
     - left inside
   * - ``grp_*`` but ``grp_lane_id``, ``fld_*`` in
     - 600 ps
     - 770 um from the scheduler to the far partition, 485 ps, plus 60 ps
     - 370 ps to the input register
   * - ``win_data`` in
     - 550 ps
     - 430 um from the middle of the band to the far corner of ``u_lane0``, 270 ps, plus 60 ps, plus the load of eight drops
     - 420 ps for the tap select
   * - ``dsk_pop``, ``dsk_flush_req`` in
     - 400 ps
     - the pop decision is common to all lanes, 410 um, 260 ps, plus 60 ps
     - 570 ps for the deskew read
   * - ``dsk_word``, ``dsk_flush``, ``dsk_lock``, ``smp_*`` out
     - 500 ps
     - 410 um to the column register or the first collection register, 260 ps
     - 470 ps from the output register
   * - ``ring_in_*`` in, ``ring_out_*`` out
     - 4,000 ps
     - the specification's budget
     - 5,700 ps
   * - ``lane_data`` in
     - 200 ps to 1,000 ps at the pin
     - the specification's window, against the pin
     - falling-edge capture
   * - ``dsk_wptr_gray`` out
     - 400 ps, bounded
     - the other 400 ps of the 800 ps Gray limit to the synchronizer above
     - 400 ps from the register

Each input budget has a minimum of 0 ps, and each output budget a minimum of
0 ps. Inputs are driven by BUFx4_ASAP7_75t_R and outputs carry 4 fF. In the
shift mode every data port has 5,000 ps against scan_clk, half the shift
cycle.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - crossing
     - bound
     - reason
   * - elastic-buffer write pointer, lane_rclk to core_clk
     - 800 ps
     - the specification's Gray limit, to the first synchronizer stage
   * - elastic-buffer read pointer, core_clk to lane_rclk
     - 800 ps
     - the same
   * - ``dsk_wptr_gray`` to its port
     - 400 ps
     - the partition's share of the Gray limit
   * - other paths lane_rclk to core_clk
     - 1,000 ps
     - one receiving period: handshakes, held words, ``dsk_lock``
   * - core_clk to lane_rclk, ring_clk to lane_rclk
     - 2,499 ps
     - one receiving period: hold request, configuration
   * - lane_rclk to ring_clk
     - 10,000 ps
     - one receiving period: status
   * - ``core_rst_n``, ``lane_rst_n``, ``ring_rst_n``
     - 1,000, 2,499 and 10,000 ps
     - one period of the clock that each is synchronized to
   * - ``grp_lane_id``
     - 10,000 ps
     - a strap that the top ties for each copy
   * - ``scan_out`` in the functional mode
     - 5,000 ps
     - the shift budget

Every bound uses ``-ignore_clock_latency`` and has its hold check removed.
In the functional mode ``scan_in`` is held at 0 by case analysis, since
``scan_en`` is 0 and the chain input is never taken.
Synthesis merges the write pointer with its copy ``wptr_copy`` and the top
Gray bit with the top binary bit, so the Gray bounds name the synchronizer
pins and the sending clock, not the sending registers. ``dsk_wptr_gray``
therefore comes from the same register that feeds the core-side
synchronizer.

Scan
----

Every flop without an asynchronous reset is replaced by its scan twin under
its own name before placement (DFFHQN by SDFH, DFFLQN by SDFL). Their QN has
the polarity of the flop they replace, and the chain inverts at every
stage. The eight flops of the four reset synchronizers keep their
asynchronous reset and stay off the chain. The synthesis bars DFFHQx4 and
DFFLQx4, which have no scan twin.

The chain is stitched after global placement, one segment per tree in the
order core_clk, lane_rclk, ring_clk. Inside a segment the flops run in
serpentine order through bands of 20 rows, rising-edge flops first and the
falling-edge capture flops last. A flop whose output feeds only one other
flop's D pin, directly or through one inverter, is followed by that flop, so
each synchronizer's first stage is followed by its second and no segment ends
on a first stage. A DLLx1 lockup latch, clocked by the tree it leaves, sits
at each change of tree and before ``scan_out``, so the top's first flop of
the next segment sees a value held for half a cycle.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - scan flops on the chain
     - 2,199
   * - core_clk, lane_rclk, ring_clk segments
     - 1,450, 571, 178
   * - lockup latches
     - 3
   * - flops left off the chain
     - 8 (reset synchronizers)

Run: ``lane-place-3``.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage
     - script
     - database
   * - synthesis (ORFS, Yosys with read_slang, WC corner)
     - ``flow/lane/config.mk``
     - ``build/lane/1_synth.v``
   * - outline, rows and tracks
     - ``flow/lane/floorplan.tcl``
     - ``2_floorplan.odb``
   * - pins
     - ``flow/lane/pins.tcl``
     - ``3_pins.odb``
   * - taps
     - ``flow/lane/taps.tcl``
     - ``4_taps.odb``
   * - power grid
     - ``flow/lane/power_grid.tcl``
     - ``5_power_grid.odb``
   * - scan flops
     - ``flow/lane/scan_cells.tcl``
     - ``6_scan_cells.odb``
   * - port buffers (``flow/lane/port_buffers.tcl``), then global placement, timing and routability driven
     - ``flow/lane/global_place.tcl``
     - ``7_global_place.odb``
   * - scan chain
     - ``flow/lane/scan_chains.tcl``
     - ``8_scan_chains.odb``
   * - the scan ports' buffers, electrical repair and detailed placement
     - ``flow/lane/detail_place.tcl``
     - ``9_detail_place.odb``
   * - timing report at SS
     - ``flow/lane/timing.tcl``
     - ``reports/timing_ss.rpt``
   * - abstract for the top's early sign-off run
     - ``flow/lane/abstract.tcl``
     - ``abstract/warp_lane.lef`` and ``warp_lane_{slow,typical,fast}.lib``
   * - early views for the top's placement, from the routed database before the ECO
     - ``flow/lane/views.tcl`` (``make lane-early-views``)
     - ``early_views/warp_lane.lef`` and ``warp_lane_{slow,typical,fast}.lib``

Every digital port has a buffer of its own, so that the top sees one known
load or driver at each pin: a BUFx2 behind each input, which the repairs
size like any other cell, and a BUFx4 in front of each output. They are made
in the database at their pins before global placement, which then places
them with the logic; ``scan_in`` and ``scan_out`` get theirs after the chain
is stitched, and the detailed placement stops if any port is left without
one. Clock ports are left to the trees. Made on the routed database instead,
the 1,049 buffers did not route (run ``lane-ports-1``), so the routed
database's port stage now only checks them and splits the nets over the
slew limit.

Each stage hashes the content of its inputs, its script and the settings
into a stamp file, and reruns only when that hash changes. The settings of
every stage are in ``flow/lane/settings.tcl``.

Synthesis uses ``ASAP7_USE_VT = LVT RVT SLVT`` (LVT flops), an empty adder
map, ``-noabc`` in the Yosys script, and hierarchical synthesis with no
minimum size, so that every module keeps its instance path and every
register its name. The platform's ``DONT_USE_CELLS`` is replaced on the make
command line, because the platform file overwrites it.

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make lane-synth``
     - synthesis, prints the cell count and area
   * - ``make lane-floorplan``
     - through the power grid
   * - ``make lane-place``
     - through global placement and the scan chain, then ``lane-check``
   * - ``make lane-check``
     - ``scripts/check_lane_place.tcl`` in each mode and ``scripts/check_floorplan.tcl``
   * - ``make lane-detail-place``, ``make lane-timing``
     - detailed placement, and the report at SS
   * - ``make lane-abstract``
     - LEF and one Liberty model per corner, each corner in its own session
   * - ``make lane-wire``
     - the repeated-wire delay behind the port budgets

``scripts/check_lane_place.tcl`` reads each mode's constraints alone and
fails on any name that matches nothing, on an unconstrained endpoint in the
functional mode, on a macro that is unplaced or outside the core, on a
supply pin that is on no supply net, and on a grid that does not reach the
supply pins. ``scripts/check_floorplan.tcl`` holds the settings and the
placed design to the targets: the 54% utilization of the outline, a ceiling
of 70% after placement, cells inside the core, pins on the side and layer of
their prefix and out of the corner keep-outs, no macro, no pin or supply
shape above M6, supply pins on M6, and a chain that runs from ``scan_in`` to
``scan_out`` through every scan flop, with a lockup latch at each change of
tree and none of its segments ending on a synchronizer's first stage.

Results at placement
--------------------

Run: ``lane-place-3`` (``make lane-place lane-timing`` at H_TAPS = 2), after
detailed placement, at SS (0.63 V, 100 C) with 5% derates, the
specification's uncertainty, ideal clocks and placement parasitics. These
are estimates. The routed figures are in the run records of the partition's
back end.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 24,704
   * - outline
     - 95.040 x 65.340 um
   * - utilization, floorplan measure and placed logic
     - 53.9%, 52.4%
   * - SLVT share
     - 25.0% (6,164 cells)
   * - setup WNS, TNS
     - 0.0 ps, 0.0 ps
   * - hold, worst (before any hold repair)
     - -9.3 ps, 31 endpoints
   * - slew and capacitance violations
     - 0, 0

.. list-table::
   :header-rows: 1

   * - unit
     - worst setup slack
     - path
   * - ports
     - 0.0 ps
     - the last capture flop into the first lockup latch of the chain
   * - bicubic filter
     - 1.9 ps
     - ``win_data`` through the tap select to the tap register
   * - lane capture
     - 17.8 ps
     - ``lane_data`` to the falling-edge capture flops, with ideal clocks
   * - window control
     - 105.8 ps
     - ``eye_q`` to the ``lost`` register

The lane capture gains the lane_rclk insertion delay once the tree is
built, and its hold slack pays for it.

Checks
------

``make lane-place`` passes every item of both check scripts at H_TAPS = 2,
and ``signoff run --early`` on the placed database passed its sdc,
constrained and exceptions checks in both modes, with a configuration that
carries the port budgets of this document.

Each check was also shown to fail on a bad input. A copy of the settings
with ``max_routing_layer`` set to M7 made ``scripts/check_floorplan.tcl``
exit 1 with ``FAIL settings/layers: routing layers M1 to M7``. A copy of the
functional constraints without the ``dsk_wptr_gray`` bound and with a
misspelt synchronizer name made ``scripts/check_lane_place.tcl`` exit 1
with ``FAIL unmatched/func: 2 constraints match nothing`` and
``FAIL unconstrained/func: 6 unconstrained endpoints``.

Limitations
-----------

OpenSTA passes no clock edge through an ICG whose test enable is held at 1,
so in the shift mode the gated registers are unclocked in the flow.
``scripts/check_lane_place.tcl`` therefore checks unconstrained endpoints in
the functional mode only. Sign-off times the shift mode in full.

The power grid is traced with ``-floorplanning`` at global placement, since
cells are not yet on their rows. The detailed placement stage traces the
whole grid with every cell.

The partition's timing at placement rests on ideal clocks and placement
parasitics. The abstract written after placement carries ideal clock
latencies and is an estimate until the partition is routed.
