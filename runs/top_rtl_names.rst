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

Scan stitching and the routed top
---------------------------------

On the RTL of 9e2aab0 the rtl check passed on the floorplan database
(``rtl-floorplan-4``) and failed on the routed top on 380 of 11,293
registers and the 8 partition ``scan_in`` pins (``signoff-top-5g``). The
check was run with ``--only rtl`` on the databases of that build in flow
order (runs ``rtl-trace-1`` to ``-10``, one core each, 4 to 10 minutes,
up to 5.8 GB), and on databases that take one step of the placement stage
at a time:

.. list-table::
   :header-rows: 1

   * - database
     - registers
     - macro inputs
   * - 2_4_scan (scan cells in place, no chains), 2_5_pdn
     - 11,343 of 11,365 proved
     - all 16,355 proved
   * - global placement with the tie cells, port buffers and the partitions'
       input buffers taken out
     - 11,343 of 11,365 proved
     - all proved
   * - global placement with ``scan_stitch.tcl`` alone
     - 1,528 of 11,282 differ
     - 328 differ
   * - global placement with the SI chaining alone (no latches, partition
       ``scan_in`` as drawn)
     - 379 of 11,291 differ; 47 RTL and 106 netlist registers without a
       partner
     - all proved
   * - global placement with the partition ``scan_in`` rewiring alone
     - 39 undecided
     - 8 differ (``u_laneN/scan_in``)
   * - 3_2_place, and the routed top (6_final)
     - 380 of 11,293 differ
     - 8 differ
   * - 3_2_place and 6_final with SI and the partitions' scan_in held at 0
     - 11,342 of 11,365 proved
     - all 16,355 proved; 0 differences in 64 random runs of 20,000 cycles

The tree, repair and route databases (4_cts, 5_1_repair, 5_route) cannot be
read by the check: Yosys stops on the instance ``core_clk_banks``, which has
the name of a net. The final stage renames those instances.

Cause. The stitching changes three things only: each flop's SI is joined to
the QN of the cell before it, lockup latches are added, and each partition's
``scan_in`` is taken from the last latch of the top's segment. The D, SE and
clock nets of the flops are the same in 2_5_pdn and 3_2_place, read from
both netlists for the three registers below and not for every flop. About
150 registers that synthesis merged, recoded or renamed (the packet
parser's ``state`` of 2 bits against ``state[0..2]`` and ``hdr_good``,
``grp_eye`` against ``issue_last_eye``, bits of each eye's ``cur_value``,
the ring node's ``width`` and ``frame_live``) have no partner of the same
name in the netlist. With each SI reading a neighbour's QN those registers
are left unpaired (47 of the RTL's and 106 of the netlist's in the
SI-only run), although SI has no effect with ``scan_en`` at 0, and the
registers that read them cannot be proved. The 8 ``scan_in`` pins fail the
macro item, and with it failing the random runs that settle the last 22 to
29 registers are not made. Examples, before and after the stitching:

- ``u_window_scheduler/issue_last_eye`` (the RTL's ``grp_eye``): same D;
  SE from a buffered ``scan_en``; SI from ``queue_head[0]``'s QN; its own
  QN now feeds ``head_ready[1]``'s SI as well as the inverter that drives
  ``grp_eye``.
- ``u_packet_parser/state[0]``: same D; SI from ``pay_data[7]``'s QN; its QN
  feeds ``index[1]``'s SI.
- ``u_pose_buffer/g_eye[0].cur_value[0]``: same D and clock; SI from
  ``g_eye[1].cur_value[0]``'s QN.

Fix. The configuration's ``[[inserted]]`` entry holds every scan flop's SI
and every partition's ``scan_in`` at 0 besides ``scan_en``. In the
functional mode that the check compares, neither carries a function; the
flops' SE pins are not held, so an SE wired to anything but ``scan_en``
still shows. With it the check passes all 7 items on the routed top of
``top-final-3`` (``rtl-trace-10``). The shift path is the own scan shift
simulation's to test.
