ECO on the routed top of top-final-3
====================================

The routed top of ``top-droute-7`` (RTL of 9e2aab0) was repaired on its
routed database by the ECO's two sessions, routed again and extracted.

Shift session
-------------

``eco_shift.tcl`` (``top-eco-shift-5``) delays every scan_clk sink to the
latest one, with 296 delay buffers, and takes shift hold at SS from
-401.2 ps to +5.4 ps on the top's own timing. doc/floorplan.rst gives the
rule.

Functional session
------------------

``eco.tcl`` of 1ba8b43 (``top-eco-3``, 8 threads, 13 minutes, 6.4 GB) reads
the shift session's database and the route's SPEF and repairs on them:

- clock slew: the tree builder had left one leaf net of core_clk 90 um long,
  and its five far sinks read 66.3 ps of slew at SS (61.4 ps at TT in
  ``signoff-top-5t``, against 60 ps). A tree buffer among them now drives
  them.
- slew and capacitance: 3,412 violations; 1,261 cells resized, 53 buffers.
- setup: -262.0 ps to -94.3 ps at SS, 56 endpoints left, the worst on
  ``u_lane7``'s fld_step pins; 718 cells resized (565 of them to a faster
  threshold), 37 pin swaps, 4 clones. The repair could not buffer 619 times
  (RSZ-0075).
- hold: +5.0 ps at FF with 477 buffers.

Routing the changes
-------------------

The incremental global route of the changed nets did not finish in either
run that tried it (``top-eco-1``, ``top-eco-2``; 65 minutes
single-threaded in its maze stage in the second). The session now calls the
route stage's global route (``flow/top/groute.tcl``) after removing the
wires of every changed net. On this database it routes only the nets without
wires, 6,821 of them in 9 minutes, with 630 overflowing edges among them;
the other nets keep the guides of the route stage.

The first detailed route of the ECO (``top-eco-route-1``) started from the
wires that the session kept for the 72,017 nets it did not change. Its first
pass reached 408,579 violations at 10% and 34.5 GB, against 1,925
violations and 22.4 GB at the same point when routing from guides alone
(``top-droute-7``), and it was stopped. The detailed route stage now removes
every signal and clock wire of the ECO's database and routes all nets from
their guides. That route (``top-eco-route-2``, 14 threads) had 44,206
violations after its first pass, 6,633 after the second and 4,790 after the
third (52,673, 12,174 and 11,633 in ``top-droute-7``), and none after pass
10, in 2 h 12 min with 34.9 GB at its peak. It left 0 antenna nets and no
net without a wire. The final stage (``top-final-4``, 5 minutes) filled the
rows with 4,305,878 filler cells and wrote the GDS, netlist and SPEF.

Repair on placement estimates
-----------------------------

The repairs read the SPEF of the route. The resizer has no parasitics of its
own for the nets that it changes and takes them as bare (EST-0027), and it
could not build a buffer tree 619 times. A probe on the same database
(``top-eco-probe-1``, nothing written) made the placement estimates first and
read the SPEF over them, so that only the changed nets are estimated. The
same repairs then reached -61.4 ps of setup at SS with 4 endpoints left and
no failed buffering, and hold +5.0 ps at FF with 448 buffers. 1,574 pins
stayed over the slew limit, on routed nets that the SPEF annotates and the
repair did not buffer: the last leg of fld_step[1] into ``u_lane7`` holds
98.2 fF, and its 523 ps of wire delay and 1,568 ps of slew make that path's
-61.4 ps. This order is not yet in ``eco.tcl``.

Sign-off of the repaired layout
-------------------------------

The timing group (``signoff-top-6t``) gives, against ``signoff-top-5t`` on
the layout before the repair:

.. list-table::
   :header-rows: 1

   * - item
     - top-final-3
     - top-final-4
   * - func setup, SS
     - -262.0 ps, 239 endpoints
     - -517.9 ps, 241 endpoints
   * - func hold, FF
     - -19.0 ps
     - -1.8 ps, 4 endpoints
   * - shift hold, SS
     - -401.2 ps
     - -258.2 ps, 2,411 endpoints
   * - shift output setup, SS
     - -266.7 ps
     - -167.1 ps
   * - slew pins over 0.32 ns, SS
     - 2,856
     - 1,930
   * - clock slew, TT
     - 61.4 ps at 5 pins
     - 48.2 ps, pass

The func setup misses are all on the fld_step broadcast into ``u_lane7``.
Its repeater chain along the band (``wire4172`` to ``wire4169`` for bit 5)
was routed again, since the repair resized or moved cells on it, and the
new wires run mostly on M2 and M3: 76 um of M2 and 78 um of M3 in the
first leg, 91 um and 60 um in the second, 93 um and 72 um in the third.
Each leg takes 150 to 240 ps of wire delay and the last, into the
partition pin, 370 ps with 1.11 ns of slew. The global route of the ECO
laid these nets in the room that the kept wires of the other nets left (its
track resources were 24.8 million against 28.7 million in the full global
route of ``top-route-13``). A full global route of the repaired design, or
layer ranges for the band's long nets, is the next step; neither has been
run.

The shift hold misses are window_east registers into ``u_lane7``'s win_data
pins, and they have the same cause (``top-eco-probe-2``, the shift mode at
FF on ``top-final-4``). The scan_clk feed net from the band repeater
``wire11527`` (552 um east) to the delay chains of ``u_lane5`` to
``u_lane7``, which the shift session had changed, was routed again with
212 um of M2 and 100 um of M3. Its leg to ``u_lane7``'s chain takes 293 ps
at FF, and ``u_lane7``'s scan_clk pin sees 1,539 ps at SS against 1,373 ps
at the window_east flops, so the shift session's balance no longer holds.
