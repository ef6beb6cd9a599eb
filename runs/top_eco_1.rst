ECO on the routed top
=====================

The routed top of ``top-droute-4`` had its first whole timing verdict in
``signoff-top-3t`` (checkout of c6a8c26, the timing group alone, 54
minutes). Corners, sdc, constrained and exceptions pass. Slack, electrical
and clocks do not:

::

    fail setup/func/SS: -0.26224 ns, window_west[437]$_DFF_P_/QN to u_lane0/win_data[437]; 1586 of 39653 endpoints miss
    fail hold/func/FF: -0.010369 ns, u_output_collector/sample_sol$_SDFFE_PN0P_/QN to u_output_collector/g_entry[9].entry_data[9]$_DFF_P_/SI; 65 of 39566 endpoints miss
    fail hold/shift/SS: -0.67779 ns, u_top_ring_regs/u_status/request_seen$_DFF_P_/QN to u_top_ring_regs/u_status/u_ack_sync/meta$_DFF_P_/D; 207 of 39642 endpoints miss
    fail slew/func/SS: 671 pins over; worst u_top_ring_regs/u_status/_1984_/A 1.176 ns (at most 0.32)
    fail port_skew/shift/SS/scan_clk: 0.67475 ns (at most 0.5), u_top_ring_regs/u_status/dst_value[29]$_SDFFE_PN0P_/CLK at 0.3669, mean 1.042

LVS on the same layout (``signoff-top-3l``, 19 minutes) passed 6 of its 7
items and found 6 shorts, all in deskew control where the router had left
its 54 violations.

Shift-mode clock skew
---------------------

The top builds no tree for scan_clk. Its port drives a chain of repeaters
along the band, which taps the ring and core clock multiplexers and the
eight partition scan_clk pins as it passes them. The flat timing of the
shift mode at SS (own check on ``top-final-2``) gave these clock arrivals:

.. list-table::
   :header-rows: 1

   * - flops
     - arrival at SS
   * - top core tree, deskew control
     - 1,106 to 1,185 ps
   * - top ring tree
     - about 395 ps
   * - partitions, lane_rclk and core flops
     - about 420 ps in ``u_lane0`` to 840 ps in ``u_lane4``

In the functional mode the crossings between these trees are asynchronous.
In the shift mode every tree carries scan_clk, so each crossing becomes a
hold path of one clock, and the scan flops' D pins are timed although
scan_en selects their scan inputs. Of the 318 endpoints that missed at SS,
170 were the partitions' Gray pointers and handshake signals into deskew
control (down to -640.8 ps) and 18 were the ring registers' own handshake
synchronizers (-677.8 ps).

The fix is a delay chain on scan_clk in front of each sink that reaches
its flops before the core tree does: the ring multiplexer and the
partition pins. ``flow/top/eco_shift.tcl`` finds the sinks by tracing the
scan_clk repeaters, aims each at the core tree's mean arrival, and
inserts BUFx4 SLVT buffers next to the sink, measuring again after each
round. A partition's pin is aimed so that its latest flops, as the view
states them, come 50 ps after the core tree. The functional mode is
unchanged, since the multiplexers select the functional clocks there.

Run ``top-eco-shift-1`` (14 minutes, 8 threads):

::

    round 0: u_lane0/scan_clk 356.2 ps against 1123.3 ps, 35 buffers of 22.0 ps
    round 0: u_ring_clock_mux/_3_/A 391.7 ps against 1123.3 ps, 33 buffers of 22.0 ps
    167 delay buffers on scan_clk
    shift mode after the delay chains
    SS: hold WNS -89.7 ps TNS -4216.5 ps, 249 endpoints
    [INFO RSZ-0032] Inserted 645 hold buffers.
    shift mode after hold repair
    SS: hold WNS 5.7 ps TNS 0.0 ps, 0 endpoints
    FF: hold WNS 5.0 ps TNS 0.0 ps, 0 endpoints

.. list-table::
   :header-rows: 1

   * - shift hold, top with the partition's views
     - before
     - after the chains
     - after repair
   * - SS
     - -677.8 ps, 300 endpoints
     - -89.7 ps, 249
     - +5.7 ps, 0
   * - FF
     - -498.8 ps, 300 endpoints
     - -76.4 ps, 249
     - +5.0 ps, 0

The session also gives every clock tree buffer that is named after its own
net the suffix ``_cell`` before extracting, as the final stage does. Read
under the old names, the SPEF lost those nets' parasitics (over 1,000
STA-1652 warnings in the first attempt).

Functional session
------------------

``flow/top/eco.tcl`` (run ``top-eco-1``) reads the shift session's
database and SPEF, marks the shift session's 1,329 nets and the nets at
the router's violations for the incremental route, and repairs the
functional mode:

::

    [INFO RSZ-0034] Found 794 slew violations.
    [INFO RSZ-0038] Inserted 218 buffers in 734 nets.
    [INFO RSZ-0094] Found 1643 endpoints with setup violations.
         0* | ... | -262.244 |   -56668.7 |  -101771.9 |   1643 | u_lane0/win_data[437]
      1000* | ... | -200.350 |   -39801.6 |   -62186.9 |   1643 | u_lane0/win_data[437]
    [INFO RSZ-0032] Inserted 93 hold buffers.

Setup repair stopped at -200.4 ps on the west window bus into ``u_lane0``:
its last repeater (BUFx24) drives a long wire to the partition pin, and
the repair could not buffer it (RSZ-0075, makeBufferedNet failed). That
path needs the window register moved or a latency cycle at the bank slots,
as the plan allows, and not an ECO.

Not checked
-----------

The session was stopped during its incremental global route, more than 15
minutes in, so no ECO database was written, and nothing after the repair
was run. The figures above are the top's own timing with the partition's views, on
the routed top's extraction with the new nets unannotated. Sign-off has not
judged the ECO's database.
