Top placement, tree and global route on the reset copies
=========================================================

Runs ``top-place-6`` to ``top-route-3``, on a clean build, at 8 threads.
The partition was rebuilt first (``lane-route-3``), and its early views,
written from the routed partition before its ECO, placed the top while the
partition's ECO and final stages ran (``flow/lane/backend.mk``,
``lane-early-views``). The early views' LEF is byte for byte the final
views' LEF; the top's back end checks this before the tree.

Reset copies
------------

The synchronous core reset, fanned out from one synchronizer over the die,
missed setup by 809.6 ps at placement (``top-place-5``). Each core_clk unit
now takes its reset from a copy of its own (``rtl/top/reset_copy.sv``),
asserted with the synchronizer and released one edge after it. On
``top-place-7`` the ten copies' recovery paths have 673 to 814 ps of slack
and no reset path is among the worst. The worst paths left at placement
are RTL paths: the strip writer's queue head to a bank's write enable
(-231.5 ps), the strip writer's ``raise_length`` (-200 ps) and deskew
control's ``popped`` (-195 ps) (``runs/excerpts/top_place_7_timing.txt``).
The RTL that followed restructures all three without moving any cycle
(specification, Control across the die). It has been simulated and has not
been placed yet.

A first placement on the partition's placement abstract (``top-place-6``)
read -587 ps into every partition pin. That abstract states about 600 ps of
unbuffered core_clk insertion and 290 ps of setup at the window pins, so
its timing cannot place the top; the early views replace it.

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - run
     - register branch
     - top flops (ps)
     - SRAM pins (ps)
     - partition pins (ps)
     - delay buffers
   * - top-cts-2
     - two-way
     - 875.6 to 930.1
     - 866.8 to 944.6
     - 704.2 to 710.1
     - 228
   * - top-cts-3
     - four-way
     - 861.0 to 922.2
     - 824.5 to 1,010.6 (four-way bank branch)
     - 654.0 to 657.1
     - 472
   * - top-cts-4
     - four-way, late groups hung higher
     - 955.1 to 1,013.4
     - 977.0 to 1,054.8
     - 793.5 to 797.9
     - 639

The four-way branch cut levels, but the register groups' own arrivals
spread from 651 to 858 ps, and bringing every group to the latest cost
hundreds of delay buffers. Hanging the late groups one level higher put ten
of them on one branch net, whose load made that net later still
(``top-cts-4``). The register tree is the open problem of the clock: the
spread of the group trees has to come down before the balance, and the
insertion stays about 400 ps over the specification's 595 ps. Every flop
and macro of ``top-cts-4`` lies within 99.7 ps at SS on placement
estimates.

Repair and global route
-----------------------

After the tree, the setup repair (bounded to 1,500 moves) took the worst
path from -299.8 to -261.0 ps and the hold repair met hold at both corners
(``top-repair-3``). Global route converged with no overflow in 11 minutes
(``top-route-3``). On its wires the partition pins came 250.8 ps later than
the placement estimate, as in ``top-route-2``. The clock balance that now
follows global route took 14 delay buffers out of the partition branch and
brought the pins back to 2.6 ps of their aim, so that hold at SS is met
(+15.4 ps) and at FF misses by 76.8 ps on 565 endpoints. Setup reads
-780.1 ps at SS on global-route parasitics, over 5,090 endpoints.

Detailed route was started on this database although setup is far from
met. The remaining misses are RTL paths that need a new synthesis, and so a
new placement and route in any case; the routed database gives the first
figures for every check of the layout.
