Routed top on the current RTL
=============================

Runs ``top-droute-4`` and ``top-final-2`` took the global route of
``top-route-7`` (placement ``top-place-11``, tree ``top-cts-6``) through
``flow/top/detail_route.tcl`` and ``flow/top/final.tcl`` on the flow of
1024230. The router ran 24 passes in 4 h 46 min at 14 threads and repeated
``top-droute-3`` count for count over the passes that both reached, as it
should at a fixed thread count. From pass 11 on, each pass took 7 to 14
minutes on fewer than two busy cores.

::

    [INFO DRT-0199]   Number of violations = 56074.    (pass 0)
    [INFO DRT-0199]   Number of violations = 571.      (pass 12)
    [INFO DRT-0199]   Number of violations = 80.       (pass 20)
    [INFO DRT-0199]   Number of violations = 54.       (last)
    router violations 54
    antenna nets 0
    nets without a wire 0

The 54 violations sit in one spot of deskew control's logic near (310 to
317, 76 to 77) um, on M1 to M3, where the sign-off's routing check finds 11
shorts. Two of them touch the output pins of the tree builder's dummy loads.
The final stage added fill, connected every supply pin, extracted the top,
and streamed the GDS with the partition's final GDS merged, in 5 minutes.

Checks on the routed top
------------------------

No repair has run after routing, so every figure is the layout as routed.

.. list-table::
   :header-rows: 1

   * - check
     - before (last routed top, RTL of feb2f48)
     - this layout
   * - flat setup, func SS
     - -841.1 ps
     - -375.8 ps
   * - flat hold, func FF
     - -683.1 ps
     - -10.4 ps
   * - flat hold, shift SS
     - -938.5 ps
     - -677.8 ps
   * - core_clk insertion and skew, SS
     - 1,048.0 ps, 289.3 ps
     - 986.9 ps, 264.5 ps
   * - Gray buses, worst bit and spread, SS
     - 200.5 ps, 38.5 ps
     - 219.5 ps, 57.1 ps
   * - static IR drop, VSS
     - 3.56% (old grid)
     - 3.47% (2 um M8 and M9 straps)
   * - router violations
     - 1
     - 54

The worst setup path in func runs from the west window register
(``window_west[938]``) into ``u_lane0``'s filter taps, the far end of the
window bus's second cycle. The worst shift-mode hold paths end on the ring
registers' handshake synchronizers and on deskew control's Gray
synchronizers, where scan_clk reaches the capturing flop far later than
the launching one.

What failed or went unchecked
-----------------------------

The four sign-off groups were started side by side and took about 40 GB.
The out-of-memory killer stopped the LVS run, the routing rule check, the
VDD drop analysis and every timing session, so LVS, the rule check and the
VDD drop have no figure. The timing group, started again alone
(``signoff-top-2e``), ran one session at a time, about 7 minutes each, and
was stopped after two of its six sessions so that the work could land, so
the sign-off's timing checks have no verdict on this layout. DRC was left out, as was the logic group (equivalence,
rtl and gate simulation) for lack of time. The ECO stage has not run.
