Partition sign-off run
======================

Run ``lane-final-2`` rebuilt the partition from a clean build folder with
``make lane-final lane-views`` at 4 threads (8f6e7eb): synthesis to the final
database, GDS, SPEF and the per-corner views in 1 hour 44 minutes, of which
detailed route took 59 minutes and the ECO 32. Its timing equals the earlier
run of the same scripts, so the flow repeats at a fixed thread count.

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup WNS (ps)
     - setup TNS (ps)
     - endpoints
     - hold WNS (ps)
     - slew violations
   * - func SS
     - -10.4
     - -59.9
     - 16
     - +19.2
     - 12
   * - func TT
     - 0
     - 0
     - 0
     - +10.2
     - 11
   * - func FF
     - 0
     - 0
     - 0
     - +4.2
     - 17
   * - shift SS
     - 0
     - 0
     - 0
     - +19.2
     - 12
   * - shift FF
     - 0
     - 0
     - 0
     - +4.2
     - 17

Run ``signoff-lane-1`` is ``signoff run signoff/warp_lane.toml`` in full on
that layout, with the top RTL of 336c776 and the testbench of 9076bd4
(``runs/excerpts/signoff_lane_1.txt``). It ended in SIGNOFF FAIL with 19
checks passed, DRC, LVS, routing, equivalence, IR drop, power, clocks and
constraints among them. Static IR drop is 0.30% (2.11 mV on VSS) against
0.5%, with the supplies fed at their 12 pin shapes on M6. Power is 8.02 mW
at TT on the workload run.

::

    FAIL  slack        setup/func/SS: -0.010351 ns, win_data[95] to
                       u_lane_datapath/u_bicubic_filter/tap_sample[1][31]; 16 of 4451 endpoints miss
    FAIL  electrical   slew/func/FF: 17 pins over; worst u_tap_select/_12858_/C 0.3405 ns (at most 0.32)
                       port_buffers: 1049 ports meet logic with no buffer or pad between
    FAIL  rtl          registers: 65 of 2239 registers' next states differ from the RTL:
                       u_lane_datapath.u_bicubic_filter.tap_sample[1][0] ...
    FAIL  gatesim      synth/test=workload: fails from ones: group 31 is not at sample_valid
                       14 cycles after its read request

Two of the failures came from the bench rather than the layout. The latency
run failed on the scheduler's stall in a steep unsupported field, which
9076bd4 fixed, and that failure also stopped the coverage and mutant checks.
In gate simulation with every flop at one, the output buffer's latency check
fired in the first cycle, before the core reset had reached the reset
synchronizer. The check is simulation-only and now starts at the first reset
(7a3bd9e). A second run on 7a3bd9e's RTL and testbench with the same layout
passed bench (18 of 18), coverage (3 of 3), gatesim (24 of 24) and mutants
(27 of 30 over all modules and 16 of 20 in control), and failed slack,
electrical, rtl and record as above: SIGNOFF FAIL with 22 checks passed
(``runs/excerpts/signoff_lane_2.txt``). That run was made outside the
project's root, so its lock check had nothing to compare.

Open after these runs:

- The 16 window endpoints at -10.4 ps, win_data from the north pins into the
  first tap register, need a shorter input path in the partition or a
  tighter top budget.
- The 11 to 17 slew violations sit on one high-fanout net in tap select,
  which the ECO did not buffer.
- The partition's ports reach logic without a buffer. The flow places no
  port buffers yet, and adding them changes every port path, so it waits for
  the next full rebuild.
- The 65 tap registers whose next state the check found different from the
  RTL have not been traced. The equivalence check of the same netlist passed,
  so the difference may lie in how the check reads the synchronous reset of
  ``tap_sample``, but that has not been shown.

A third run (``signoff-lane-3``, RTL and testbench of 20cf45b, same layout)
was made with ``--record`` and wrote ``runs/signoff.csv``. It passed 23
checks. rtl, slack and electrical stood open on their rows in
``signoff/pending``. The record check failed only because its own pending row
no longer covered a failure, and that row has been removed
(``runs/excerpts/signoff_lane_3.txt``). No run has been made since the
removal, so the partition's verdict without that row (SIGNOFF OPEN) has not
been shown.
