Partition clock tree and routing trial
======================================

Run ``lane-route-1``: ``make lane-route`` on the partition's placement of
04:37 (commit 7455280, run ``lane-place-3``), 4 threads. Timing is at SS with
5% OCV on the flow's own parasitic estimates, not on signoff's extraction.

.. list-table::
   :header-rows: 1

   * - stage
     - instances
     - cell area (um2)
     - setup WNS / TNS (ps)
     - hold WNS (ps)
   * - after the clock tree and repair (``11_post_cts``)
     - 27,574
     - 3,296.9
     - -28.7 / -28.7
     - 8.9
   * - after shift-mode hold repair (``12_shift_hold``)
     - 27,657
     - 3,303.0
     - -354.9 / -7,407 (shift SDC)
     - 10.0
   * - global route (``13_global_route``)
     - 27,657
     - 3,303.0
     - -40.1 / -293.5
     - 6.4
   * - detailed route (``14_detail_route``)
     - 27,657
     - 3,303.0
     - not timed yet
     -

The core_clk tree of the partition, through its clock multiplexer and gates,
reaches its flops between 184.0 and 241.9 ps on the rising edge (skew
57.9 ps), within the 250 ps budget that the top's clock plan leaves to the
partition. The router's checker found no violation and no antenna on M1 to
M6:

::

    route_violations 0
    antenna_violations 0

The shift-mode figure is the shift SDC's own, timed through the scan
multiplexers, and has not been read path by path. Fill, the final database,
the GDS, the views for the top and signoff's extracted timing have not run;
the stages exist (``flow/lane/backend.mk``).

Final run
---------

Run ``lane-final-1`` continued the same stages through the ECO, fill and the
final database, GDS, netlist and SPEF (``build/lane/17_final.*``), make
exit 0. Detailed route took 53 minutes and the ECO 31 (259 nets rerouted,
0 DRC). Timing on the final database with extracted parasitics, one session
per mode and corner:

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - setup endpoints
     - hold WNS (ps)
     - slew violations
   * - func SS
     - -25.1
     - 20
     - +20.7
     - 18
   * - func TT
     - 0
     - 0
     - +13.3
     - 11
   * - func FF
     - 0
     - 0
     - +8.1
     - 17
   * - shift SS
     - -365.2
     - 21
     - +20.7
     - 18
   * - shift FF
     - -335.4
     - 21
     - +8.4
     - 17

Clock insertion from the partition pin at SS, late and derated: core_clk
227.7 ps with 23.3 ps skew (budget 250), lane_rclk 205.4 ps with 20.5 ps
skew (targets 350 and 80), ring_clk 99.1 ps. The 20 setup misses are all
``win_data`` into the tap register, and the 18 slew misses sit on a few nets
in the tap select (worst 451 ps against 320) that the resizer could not
buffer (RSZ-0075). The shift-mode misses come from the shift constraints,
which give ``lane_data`` a 5,000 ps input delay into falling-edge capture
flops and so leave no time. The final database has 26,850 cells, 3,305 um2,
56.3% utilization and 24.3% SLVT. signoff has not been run on it, and the
top still reads the partition's placed abstract, not these views.
