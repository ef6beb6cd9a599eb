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
