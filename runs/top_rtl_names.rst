RTL check of the top on floorplan databases
===========================================

The rtl check of the routed top (``signoff-top-3g``) found 561 registers
whose next states differ from the RTL, and 7 partition pins
(``dsk_flush_req`` of lanes 1 to 7) that differ through registers with no
partner. The same netlist passes gate simulation and equivalence with the
synthesized netlist, so the RTL and the netlist were not expected to differ
in function. To find the cause, ``signoff run --only rtl`` was run on
floorplan databases, whose netlist is the synthesized one with its partition
boxes, so that each change takes one synthesis and one floorplan stage
instead of a routed top.

Cause
-----

The check pairs netlist and RTL registers by name, and in the reading of the
RTL that it reports, an unpacked array keeps one row per index. The ORFS
synthesis runs Yosys's memory passes, whose ``memory_share`` merges write
ports at constant addresses into wide ports, so an unpacked array that is
written lane by lane comes out of synthesis with fewer, wider rows. In
deskew control ``held_word`` (8 rows of 19 bits) became 4 rows of 38 bits,
``popped`` and ``hold_timer`` 2 rows of four lanes, and ``written_delay`` 2
rows of 96 bits.
The netlist's ``held_word[1][0]`` is loaded from ``lane_word[38]`` (lane 2,
bit 0), while the RTL's register of that name holds lane 1, so the check
paired registers of different lanes. Rows that have no partner of the same
name (``held_word[0][19]`` to ``[0][37]``, say) made their readers unmatched,
which is why lane 1's ``col_data`` bits were unmatched and lanes 2 to 7's
differed.

The 7 ``dsk_flush_req`` pins came from eight registers that all loaded
``fault``. Synthesis merged them into ``lane_flush_req[0]`` with seven
buffers, and the seven RTL registers left without a partner were not paired
with it, so the pins they drive could not be proved.

The window scheduler has the same kind of array (``head_lost_first``,
``head_lost_last``, ``second_lost_first`` and ``second_lost_last``, one row
per eye), which synthesis turned into one row of 8 bits.

Fix
---

Deskew control keeps every per-lane array packed (``logic [7:0][18:0]
held_word`` and so on) and has one flush register that drives all eight
``lane_flush_req`` bits. Its function is unchanged, and the bench passes on
it. A third run packs the window scheduler's four arrays and
``warp_flags`` as well, in a copy of the project. That change is not in the
committed RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - registers that differ or are unmatched
     - macro inputs that differ
     - time
   * - rtl-floorplan-1
     - committed
     - 533 of 11,305 (115 differ, 418 unmatched)
     - 7 (``dsk_flush_req``)
     - 5 min 27 s
   * - rtl-floorplan-2
     - deskew control packed, one flush register
     - 334 of 11,562 (3 differ, 331 unmatched)
     - 0
     - 6 min 7 s
   * - rtl-floorplan-3
     - as rtl-floorplan-2, and the window scheduler's five arrays packed
     - 0 of 11,666 (24 points rest on the random runs)
     - 0
     - 4 min 47 s

In rtl-floorplan-2 the three registers that differ are the window
scheduler's ``second_lost``, ``second_lost_first[0]`` and
``second_lost_last[0]``. The unmatched ones are in the window scheduler, the
packet parser, the strip writer and the top's ring node. They come back
proved once the window scheduler's arrays are packed, even though synthesis
still merges registers that hold copies of others (the packet parser's
``in_type``, ``in_info``, ``in_row`` and ``in_check`` with bits of
``in_data``, and the ring node's ``frame_live`` with ``held_frame``)::

    FAIL  rtl          5 of 6 items passed, 361 s
            fail registers: 334 of 11562 registers' next states differ from the RTL: u_window_scheduler.second_lost, u_window_scheduler.second_lost_first[0], u_window_scheduler.second_lost_last[0], announce_grp_eye, u_packet_parser.index[0] and 329 more
            pass macros: 16355 of 16355 macro inputs proved equal to the RTL

    PASS  rtl          7 of 7 items passed, 282 s
            pass registers: 11642 of 11666 registers' next states proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

A floorplan database has no scan chains, so these runs do not show the 8
``scan_in`` pins that the chains rewire on the routed top. None of these
changes has been through a routed top yet.
