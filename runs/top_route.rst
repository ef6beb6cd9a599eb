Top clock tree and global route
===============================

Runs ``top-cts-2`` and ``top-route-2`` took the placement of ``top-place-5``
(34e4c31, RTL of 9076bd4, the routed partition's views) through
``flow/top/cts.tcl`` and ``flow/top/route.tcl`` at 8 threads. The earlier
global route (``top-route-1``, on ``top-place-4``) ended in congestion
(GRT-0116) after 71 minutes. This one converged in 11 minutes with no
overflow, on 89,908 nets and 3.18 m of wire, with no antenna violation
(``runs/excerpts/top_route_2.txt``).

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             3719524       1116035           30.00%             0 /  0 /  0
    M3             6041227       1309313           21.67%             0 /  0 /  0
    M4             4304622       1044609           24.27%             0 /  0 /  0
    Total         28649697       5007276           17.48%             0 /  0 /  0

The clock tree is the open problem. The core_clk tree balances every top
flop and SRAM to the partition pins. With each partition pin served early by
the partition's own 179 to 217 ps, everything lands about 300 ps later than
the specification's 595 ps.

.. list-table::
   :header-rows: 1

   * - core_clk sinks at SS
     - after the clock tree (ps)
     - after global route (ps)
   * - partition pins
     - 704.2 to 710.1
     - 904.5 to 959.7
   * - top flops (11,300)
     - 875.6 to 930.1
     - 880.6 to 1,002.6
   * - SRAM clock pins (49)
     - 866.8 to 944.6
     - 855.5 to 907.9

Timing after global route, on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - SS
     - -1,367.0 / -1,411,058
     - -111.5 / -15,435
   * - FF
     - -443.7 / -38,404
     - -178.2 / -146,493

In all, 7,454 setup and 2,232 hold endpoints miss, and 720 pins break the slew
limit. The paths were not read one by one in this run. Placement alone was
already 809.6 ps short, from the core reset fan-out. Because timing is this
far from met, detailed route was not started. The top still has no routed
database, GDS or sign-off run. The next work is the clock trunk (insertion
and the early partition pins) and the reset tree. Only after those does
detailed route make sense.
