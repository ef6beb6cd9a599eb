Interface
=========

This document gives what is seen at the ports and registers of ``warp_engine``
and of its partition ``warp_lane``. The number formats, packet formats and the
sample computation that these ports carry are defined in the specification
(Specification, sections Lane stream, Number formats and Sample computation).
Times are in core_clk cycles unless stated.

Ports of warp_engine
--------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - north, west end
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north, west end
     - core domain reset, active low
   * - ``lane_rclk_k`` (k = 0 to 7)
     - in
     - 1
     -
     - south, under ``u_lane`` k
     - recovered clock of lane k, 400 MHz
   * - ``lane_rst_n_k``
     - in
     - 1
     - async
     - south, under ``u_lane`` k
     - lane k reset, active low
   * - ``lane_data_k``
     - in
     - 20
     - lane_rclk_k
     - south, under ``u_lane`` k
     - received bits, bit 0 earliest, captured on the falling edge
   * - ``pose_valid``
     - in
     - 1
     - core_clk
     - north
     - pose beat valid
   * - ``pose_data``
     - in
     - 96
     - core_clk
     - north
     - pose beat
   * - ``pose_ready``
     - out
     - 1
     - core_clk
     - north
     - pose beat accepted when high with ``pose_valid``
   * - ``sample_valid``
     - out
     - 1
     - core_clk
     - east
     - output group valid
   * - ``sample_data``
     - out
     - 64
     - core_clk
     - east
     - eight samples, sample i (x = 8g + i) in bits 8i+7 to 8i
   * - ``sample_eye``
     - out
     - 1
     - core_clk
     - east
     - eye of the group (0 left, 1 right)
   * - ``sample_sol``
     - out
     - 1
     - core_clk
     - east
     - first group of an output row (g = 0)
   * - ``sample_sof``
     - out
     - 1
     - core_clk
     - east
     - first group of a field (g = 0, y = 0)
   * - ``sample_ready``
     - in
     - 1
     - core_clk
     - east
     - group taken when high with ``sample_valid``
   * - ``ring_clk``
     - in
     - 1
     -
     - north
     - register ring clock, 100 MHz
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - north
     - ring domain reset, active low
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring_clk
     - north
     - ring input
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring_clk
     - north
     - ring output
   * - ``scan_clk``
     - in
     - 1
     -
     - west
     - scan shift clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - 1 in the shift mode, 0 in the functional mode
   * - ``scan_en``
     - in
     - 1
     - static
     - west
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - scan_clk
     - west
     - chain c enters at ``scan_in[c]`` and leaves at ``scan_out[c]``

Timing budgets at the ports
---------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - budget
   * - ``lane_data_k``
     - changes 0.2 ns to 1.0 ns after the rising edge of ``lane_rclk_k`` at the pins
   * - ``pose_valid``, ``pose_data``
     - 500 ps input delay
   * - ``pose_ready``
     - 500 ps output delay
   * - ``sample_valid``, ``sample_data``, ``sample_eye``, ``sample_sol``, ``sample_sof``
     - 450 ps output delay
   * - ``sample_ready``
     - 450 ps input delay
   * - ``ring_in_data``, ``ring_in_frame``
     - 4.0 ns input delay
   * - ``ring_out_data``, ``ring_out_frame``
     - 4.0 ns output delay

Ports of warp_lane
------------------

The partition's ports are grouped by prefix. All ports are on the north edge
unless the table says otherwise. The partition ports that carry a clock domain
other than core_clk are marked.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``lane_rclk``, ``lane_rst_n``, ``lane_data``
     - in
     - 1, 1, 20
     - lane_rclk
     - south edge, from the lane PHY
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     -
     - core clock and raw core reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1, 1
     -
     - ring clock and raw ring reset
   * - ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 1 each
     - scan_clk
     - one chain through the partition
   * - ``dsk_wptr_gray``
     - out
     - 6
     - lane_rclk
     - Gray copy of the elastic-buffer write pointer
   * - ``dsk_pop``
     - in
     - 1
     - core_clk
     - pop the head of the deskew buffer
   * - ``dsk_word``
     - out
     - 19
     - core_clk
     - word popped in the previous cycle
   * - ``dsk_flush``
     - out
     - 1
     - core_clk
     - high while the lane path is being cleared
   * - ``dsk_flush_req``
     - in
     - 1
     - core_clk
     - request to clear the lane path
   * - ``dsk_lock``
     - out
     - 1
     - core_clk
     - aligner locked, synchronized
   * - ``fld_load``, ``fld_eye``, ``fld_step``
     - in
     - 1, 1, 40
     - core_clk
     - load one eye's column steps {b1, a1}
   * - ``grp_valid``, ``grp_eye``, ``grp_u``, ``grp_v``
     - in
     - 1, 1, 34, 34
     - core_clk
     - group announcement with lane 0's source position sums U and V
   * - ``grp_row_base``, ``grp_word_base``, ``grp_last``
     - in
     - 11, 7, 1
     - core_clk
     - window read of the announced group
   * - ``grp_lost``
     - in
     - 4
     - core_clk
     - bit i: window row i of the read (row base + i) is lost
   * - ``grp_lane_id``
     - in
     - 3
     - static
     - partition index strap; the partition's ring node is ``grp_lane_id`` + 1
   * - ``win_data``
     - in
     - 1024
     - core_clk
     - window bus
   * - ``smp_valid``, ``smp_data``
     - out
     - 1, 8
     - core_clk
     - output sample
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 8, 1
     - ring_clk
     - west edge, ring input
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 8, 1
     - ring_clk
     - east edge, ring output

A group may be announced in the cycle after its eye's ``fld_load``, and a load
may share a cycle with a group of the other eye.

Field pacing
------------

The host sends row packets at no more than the link rate and leaves at least
64 us between the end of a field's last row packet (row 2047 of both eyes)
and the header of the next field's first row packet, a pause that starts with
a null header and its idle words (Specification, Columns and packets). Each cycle in which
``sample_ready`` is low, from the field's last row up to the next field's
row 16, adds a cycle to that gap. A row that arrives earlier can find no slot,
and is then dropped and counted (Specification, Field pacing).

Pose port
---------

A coefficient set is two beats. Bit 95 is the beat number. Bits 94 to 90 are
the tag, and both beats of a set carry the same tag. A beat 1 is taken only
directly after a beat 0 with the same tag. Any other beat is discarded.
``pose_drops`` counts each discarded beat, a beat 0 that its beat 1 does not
directly follow included, and each set discarded for its tag. Reserved bits
are ignored.

.. list-table::
   :header-rows: 1

   * - bits
     - beat 0
     - beat 1
   * - 95
     - 0
     - 1
   * - 94
     - eye
     - eye
   * - 93 to 91
     - field index f (0 to 5)
     - field index f
   * - 90
     - frame parity q
     - frame parity q
   * - 89 to 88
     - reserved
     - reserved
   * - 87 to 64
     - ``a0``
     - reserved
   * - 63 to 44
     - ``a1``
     - ``b1``
   * - 43 to 24
     - ``a2``
     - ``b2``
   * - 23 to 0
     - ``b0``
     - bits 11 to 0: ``t``, bits 23 to 12 reserved

The pose buffer holds a current and a next set for each eye, behind an input
register of one beat. ``pose_ready`` comes from a register. It is low while the
core domain is in reset or its configuration is not loaded, while the input
register holds a beat that waits for its eye's next set to become free, and
for the setup time of 8 cycles after a set's beat 1 is taken. The pose set of a
field must be taken at least 128 cycles before the header of the field's first
row packet reaches the lane pins, because the scheduler may need up to 64
cycles after the set (another eye's setup and a tile product in flight
included) to hand the field's needed rows to the strip writer (see the
specification's Marks).

A set whose eye's next set is still occupied is taken whole: its beat 1 then
waits in the input register and ``pose_ready`` stays low. The 128 cycles
count from when the set leaves the input register.

Output port
-----------

A group is eight samples of one output row of one eye. ``sample_valid`` stays
high with its data until ``sample_ready`` is seen high. The groups of one eye
leave in raster order: x ascending within a row, rows ascending, fields in
their order. The order between the two eyes is free. Samples are never
dropped: a stalled output stops the scheduler, and the strip loses whole rows
instead (see Output stalls).

Register ring
-------------

The ring is a chain of nodes: the top's node (node 0), then ``u_lane0`` to
``u_lane7`` (nodes 1 to 8). The input pins are registered, and each node
delays the ring by two ring_clk cycles, so a frame leaves ``ring_out`` 19
cycles after it enters. A frame is a run of bytes with ``ring_in_frame``
high. Node n acts on a byte (takes a read value at byte 1, or applies a write
at the byte that completes the register's width) on the rising edge of
ring_clk 2n + 1 cycles after the edge that samples the byte at
``ring_in_data``.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - bit 7: done, set by the node that executes the frame. Bit 6: 1 read, 0 write. Bits 5 to 0: node
   * - 1
     - register address
   * - 2 and on
     - data, least significant byte first

A write takes effect on the byte that completes the register's width, so a
register wider than a byte changes once, with all its bytes. Bytes beyond the
width are passed on unchanged. A read replaces bytes 2 and on, up to the
register's width, with the register's value captured at byte 1. A frame whose
node matches no node, or whose address is not in the node's map, leaves the
ring with done clear. A frame shorter than its register's width writes nothing.
The node that a frame names sets done for every address in its map, also when
the frame writes nothing (a read-only register, or a frame shorter than the
register) and when a read frame is shorter than the register.

Top node (node 0)
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - width
     - access
     - reset
     - content
   * - 0x00
     - ``id``
     - 16
     - RO
     - 0x5741
     - block identifier
   * - 0x01
     - ``link_status``
     - 16
     - RO
     - 0
     - bit 0 aligned, bits 15 to 8 lanes locked
   * - 0x02
     - ``realign_count``
     - 16
     - RO
     - 0
     - alignments lost and link faults, saturating. An alignment attempt that
       the skew window restarts, on a count or on the time between the lanes'
       stops, is not counted.
   * - 0x03
     - ``header_errors``
     - 16
     - RO
     - 0
     - header columns with a bad check byte, type or field, saturating
   * - 0x04
     - ``lost_rows``
     - 16
     - RO
     - 0
     - rows marked lost, saturating
   * - 0x05
     - ``dropped_packets``
     - 16
     - RO
     - 0
     - row packets dropped for lack of a free slot, saturating
   * - 0x06
     - ``warp_status``
     - 16
     - RO
     - 0
     - sticky flags, bits 5 to 0 for eye 0 and bits 13 to 8 for eye 1 (see Supported warp)
   * - 0x07
     - ``pose_drops``
     - 16
     - RO
     - 0
     - pose beats and sets discarded, saturating
   * - 0x08
     - ``mv_status``
     - 8
     - RO
     - 0
     - bit 0 set 0 valid, bit 1 set 1 valid, bit 2 a motion-vector packet was not loaded (a word had its error bit, or the column after it was not a good header), sticky
   * - 0x10
     - ``core_config``
     - 16
     - RW
     - 0x000A
     - bits 5 to 0 skew window in words (1 to 31), bits 15 to 6 reserved, read back as written

Lane node (nodes 1 to 8)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - width
     - access
     - reset
     - content
   * - 0x00
     - ``lane_info``
     - 8
     - RO
     - strap
     - bits 2 to 0 lane index, bits 6 to 4 H_TAPS
   * - 0x01
     - ``lane_status``
     - 8
     - RO
     - 0
     - bit 0 locked, bits 5 to 1 comma offset, the bit of ``lane_data`` (0 to 19) at which a word begins
   * - 0x02
     - ``code_errors``
     - 16
     - RO
     - 0
     - symbols with a code error, saturating
   * - 0x03
     - ``disparity_errors``
     - 16
     - RO
     - 0
     - symbols with a running-disparity error, saturating
   * - 0x04
     - ``overflows``
     - 8
     - RO
     - 0
     - words lost at a full elastic buffer, saturating
   * - 0x10
     - ``lane_config``
     - 16
     - RW
     - 0x0440
     - bit 0 invert the received bits, bits 7 to 4 comma hits to lock (1 to 15),
       bits 11 to 8 consecutive errored words to lose lock (1 to 15), other
       bits reserved, read as 0

The status registers are copies that each domain refreshes by a handshake about
every 40 ring_clk cycles, so a read returns a value at most 0.5 us old. A
status write is ignored. The top's counters are cleared by a core reset and
the lane counters by a lane reset. During a core reset the top's status
registers read their values from before it, until the first refresh after it.

A lane reset holds the lane's refresh as well. The first refresh after it
takes its snapshot 160 lane_rclk cycles after the lane leaves reset, so the
lane's status registers read their values from before the reset until 0.42 us
after ``lane_rst_n_k`` rises, and the values after it from 0.44 us on.

Reset of one domain
-------------------

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``core_rst_n``
     - Clears every core_clk unit at both levels: deskew buffers, deskew
       control, parser, strip marks, pose buffer, scheduler and output
       buffer. ``sample_valid`` and ``pose_ready`` are low from the first
       core_clk edge after the reset is asserted until it ends. The elastic buffers are
       cleared from both sides. Every configuration register returns to its
       default, and each working copy is loaded with the default before its
       domain accepts data again. Status counters of the top clear.
       Each lane's working copy of ``lane_config`` returns to the default by
       the third rising edge of lane_rclk after ``core_rst_n`` falls, without
       the ring, and the lane runs on the default until the ring loads the
       copy again. The ring nodes see the core reset through a synchronizer of
       their own, so the master copies leave it on the second rising edge of
       ring_clk after ``core_rst_n`` rises. A write that takes effect on that
       edge or earlier is lost, and one that takes effect on the next edge is
       kept.
   * - ``lane_rst_n_k``
     - Clears lane k's capture, aligner, decoders and counters, and through
       the elastic-buffer handshake lane k's pointers, synchronizers, deskew
       buffer and deskew control's count. The aligner stays in reset until
       the lane's working copy of ``lane_config`` is loaded from the master
       copy, so commas before that load count no hit. The lane writes
       nothing into its elastic buffer until the core side has acknowledged
       the release and its configuration is loaded. Deskew control realigns
       every lane, and the packet in progress is lost.
   * - ``ring_rst_n``
     - Clears the ring protocol at every node and ends any frame in
       progress. Master copies of the configuration registers are kept.
       Status copies read 0 until refreshed. A frame whose byte 0 is sampled
       at ``ring_in_data`` on the second rising edge of ring_clk after
       ``ring_rst_n`` rises, or later, is executed. One sampled on the first
       edge may be lost whole.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - Strip write and window read on one plane in one cycle
     - The read is granted. The write waits. The scheduler leaves a cycle
       free on the writer's plane whenever the writer's queue holds 2 or more of
       its 4 columns, so a write waits at most 8 cycles.
   * - Strip write and window read on different planes
     - Both are granted in that cycle.
   * - Row packet for a slot that still holds a needed row
     - The packet is dropped whole, the row is marked lost, and
       ``dropped_packets`` and ``lost_rows`` count it.
   * - Pose set for a field in progress
     - It is stored as the eye's next set. When the scheduler starts the
       eye's next field it discards a next set whose tag is not that field's,
       counts it in ``pose_drops``, and waits for a set with the right tag.
   * - Motion-vector packet during the last rows of a frame
     - It writes the set named by its own frame parity. A field reads only the
       set of its own frame parity, so the other set's rows are unaffected.
       A packet for the set in use by a field being output changes the vectors
       from the next tile that is read, and is outside the supported use.
   * - Two ring writes to one register
     - They take effect in ring order. Each working copy ends with the last
       value.
   * - Register write while the register's domain is in reset
     - The master copy takes the value. The working copy is loaded from the
       master copy when the domain leaves reset, before it accepts data.
   * - Pose beat while the core domain is in reset
     - Not taken (``pose_ready`` is low).
   * - Ring frame while the ring domain is in reset
     - Lost. Bytes entering a node in reset leave as zeros with frame low.
