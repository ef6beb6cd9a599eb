Top clock tree trial
====================

Run ``top-cts-1``: ``flow/top/cts.tcl`` and ``flow/top/route.tcl`` on the
top's first placement (``top-place-1``, RTL of 02:05, the partition's first
abstract), 4 threads. Figures are at SS with placement parasitics and every
clock wire estimated on M5, so they are estimates.

The core_clk tree was built as planned: a trunk of five SLVT BUFx16f buffers
about 130 um apart from the northwest port to a drive point at (453.9, 142.8),
a hand-built branch to the eight partition pins, one to the 49 SRAM clock
pins (taken off the tree builder's nets before the tree), and the builder on
the multiplexer, clock-gate and ring_clk nets only.

.. list-table::
   :header-rows: 1

   * - sinks
     - min (ps)
     - mean (ps)
     - max (ps)
     - spread (ps)
   * - partition pins
     - 620.9
     - 622.0
     - 623.1
     - 2.3
   * - top flops (10,402)
     - 766.2
     - 838.6
     - 1,013.8
     - 247.6
   * - SRAM clock pins
     - 822.3
     - 844.1
     - 900.1
     - 77.8

The partition pins alone arrive 300 ps later than the plan's 320 ps trunk
budget, so with the partition's own 250 ps every partition flop is far past
the specification's 595 ps. The M5 estimate treats the trunk as minimum
width, so it is pessimistic, but not by that much. The plan's double-width
M7 trunk cannot be drawn: the deck forbids even multiples of the minimum
width on M6 and M7 (M7.W.3), and M7 is vertical only, so the east-west run
is on M6. The top flops' 248 ps spread comes from shoulder clusters hung on
branch points up to 400 um away.

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS / TNS at SS
     - setup WNS at FF
     - hold WNS at SS / FF
     - instances
   * - clock tree
     - -1,428.7 ps / -1.44 ms
     - -358.1 ps
     - -150.6 / -156.2 ps
     - 136,272
   * - repair
     - -545.7 ps / -185.7 ns
     - -311.7 ps
     - +18.2 / +9.6 ps
     - 147,913

Global routing started with overflow and was stopped after six of its
overflow iterations, at about 1.5 minutes each. No routed database, GDS or
extracted timing exists. The trunk and the flop spread are the next work on
the clock, and the placement itself must first meet timing on the current
RTL (the ring and window-bus fixes came after this placement).
