Verification
============

The top-level testbench ``warp_engine_tb`` drives ``warp_engine`` at its ports
only. It was written from the specification and the Interface document, and
it checks every group that leaves the output port against its own scoreboard.
It is built by Verilator (``--binary --timing``) and runs once for each
``+test=NAME``, with ``+period_ns`` setting the core clock period. A run passes
when its last line is ``BENCH PASS``. Every failure prints a ``BENCH FAIL``
line with the simulation time, and every run has a watchdog.

Bench structure
---------------

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``tb/warp_engine_tb.sv``
     - clocks, resets, the design, the runs
   * - ``tb/host_model.sv``
     - packets, check bytes, striping, lane skew, idle insertion, 8b/10b encoding, fault injection
   * - ``views/lane_phy/lane_phy.sv``
     - behavioral model of the lane PHY, one per lane
   * - ``tb/pose_driver.sv``
     - two-beat coefficient sets on the pose port
   * - ``tb/ring_driver.sv``
     - read and write frames on the register ring, also sent on given ring_clk edges
   * - ``tb/output_monitor.sv``
     - output protocol checks, scoreboard, throughput window
   * - ``tb/link_code_pkg.sv``
     - 8b/10b tables, CRC-8 of the header
   * - ``tb/warp_ref_pkg.sv``
     - source image, number formats, weights, position arithmetic, warp flags

The file list is the RTL (``rtl/common`` with ``warp_pkg`` first,
``rtl/lane``, ``rtl/top``, ``models``) followed by the two packages, the PHY
model, the host, the drivers, the monitor and the bench top.

Stimulus
--------

Every source row carries the image
S(eye, f, q, row, col) = (3 col + 5 row + 17 f + 53 q + 101 eye +
((row col) >> 4) + ((col xor (row << 1)) and 31)) mod 256, which the
reference model uses as well.

The host produces one column every 2.501 ns, which is slower than any lane
clock at +300 ppm. Each lane transmitter sends the next word of its own
queue at each edge of its recovered clock once the word's skew has passed,
and an idle word (K28.5, D16.2) otherwise. Idle words therefore appear in
each lane as that lane's clock requires. Before any gap in its stream the
host closes the last packet with a null header.

After every null header the host sends nothing but idle words for at least
64 column periods, whatever its queue holds, as the specification's Columns
and packets requires, so a pause that a run asks for after a packet is never
shorter. Since every lane clock is faster than the column period, each lane
then sends at least 64 idle words after the null header, unless an injected
fault has added words to the lane and so held its queue back. Each lane
transmitter counts the words that it sends after fewer idle words than the
host left, and a run fails on such a word in a lane that had no injected
fault. In the ``errors`` run the words that its faults add left lanes 0, 2,
3 and 5 with 54 to 63 idle words after a later null header. Only the
``realign`` run sends null headers with fewer idle words after them, on
purpose (``send_short_null``).

Each run draws, from its own seed, a frequency offset within +-300 ppm for
every lane (both ends of the range are always used), a duty cycle of 45% to
55%, a bit offset and a skew within 20 ns (one lane at 0 ns and one at the
full skew). The workload, resets, motion, realign and errors runs use the
full 20 ns.

Scoreboard
----------

The monitor holds the coefficient sets taken at the pose port, the vector
sets sent by the host and the state of every source row. For each group it
computes the eight samples from the specification's formulas: the 34-bit
source sums, rounding to 6 fraction bits, the window of lanes 0 and 7, the
row base of each read, clamping of the tap indices, the cubic and H_TAPS
weights, and the two rounding steps of the filter. H_TAPS is read from
``lane_info``. When that read fails, the failure is reported and H_TAPS is
taken as the one of 2, 4 and 6 that alone explains a group whose rows were
all sent intact, so that the data path is still checked. The groups of each eye must arrive in raster order with
``sample_sol`` and ``sample_sof`` on the first group of a row and a field.

A row has one of four states.

.. list-table::
   :header-rows: 1

   * - state
     - expected sample
   * - good (sent intact)
     - the computed value
   * - lost (damaged by the bench, or never sent)
     - 0 when any of the four rows read by the sample is in this state
   * - uncertain (on the link during a disturbance)
     - the computed value or 0
   * - unsent
     - treated as lost, since the design can only output it after marking it lost

An uncertain row becomes good when a sample that reads it matches a nonzero
value, and lost when a sample that reads it and no other uncertain row is 0
against a nonzero value. At the end of a run ``lost_rows`` must be at least
the number of rows the bench knows or found to be lost. Disturbances (resets,
realignments, long stalls, bit errors) mark the rows on the link and those
sent during the disturbance as uncertain.

The monitor also checks that a group is held with its data while
``sample_ready`` is low, and that ``sample_valid`` and ``pose_ready`` are low
in every cycle that follows a core_clk edge inside a core reset.

The bench arithmetic was compared with the reference model on the 2048
points of the model case before any RTL was run. All points agree.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - checks
     - review finding
   * - ``workload``
     - Both eyes alternating, a small rotation with scale and motion vectors, 20 ns skew. Counts 40,000 cycles from the first cycle in which both eyes have produced a group, prints ``FIGURE samples_per_cycle`` and fails below 6.1. No row, packet, header or pose beat may be lost, and every lane must end without code, disparity or overflow counts. The run reuses every strip slot about four times.
     - DR-02, DR-15, DR-16
   * - ``latency``
     - No lane skew and an idle output. The pose set of eye 0 comes first, and ``pose_ready`` must stay low for its 8 cycles of setup. Then rows 0 to 3, which the first output row reads, and a null header that commits row 3. The first group must leave within 64 cycles of the moment the last word of that header reached the lane pins (``FIGURE first_sample_cycles``). That moment is taken on the latest lane, one PHY word after the word was sent when the bit offset is not 0, plus the largest data delay of 1.0 ns. Eye 1 then runs a blue field that falls 0.6 rows per column from above the plane, so its first group is read at row bases 0 and 1 and the lanes whose own row base is clamped to 0 must take the first read. Only its rows 0 to 15 are sent. While its released mark is 0, every later row has no slot and counts as lost, so the first five output rows of eye 1 (1,280 groups, with 0 in every sample that reads row 16 or later) must leave while eye 0 waits for its row 6, and eye 0 must not move meanwhile.
     -
   * - ``resets``
     - A ring reset, a lane reset and a core reset, each alone in mid-traffic with random ``sample_ready``. A ring frame is sent in the first ring cycle after the ring reset and must come back whole or not at all, and a written ``lane_config`` must survive. The lane reset must be followed by a realignment. A pose beat waits through the core reset, which must not show ``pose_ready`` or ``sample_valid``, and the beat must be taken afterwards. The configuration must then read its default.
     - DR-07, DR-10
   * - ``offsets``
     - A green field for eye 0 and a blue field for eye 1 (planes 1 and 5). All lanes reset 19 times, each lane stepping through all 20 PHY bit offsets. Every lane must lock, the reported comma offset must be the same function of the PHY offset on every lane and distinct for the 20 offsets, and the data must stay correct. After each reset one lane in turn must read its ``lane_status`` from before the reset 0.38 us after the release and a new value 0.46 us after it (the first refresh after a lane reset, Interface, Register ring).
     - DR-01
   * - ``one_eye``
     - Traffic for eye 0 only at the full link rate. The output must stay in order and correct, with 0 where rows were lost. Prints ``FIGURE one_eye_samples_per_cycle``.
     - DR-02
   * - ``motion``
     - Eye 0 runs a frame of parity 0 while the vector set of parity 1 arrives at full skew. Eye 1 then starts its first field with parity 1 and must read the new set, while eye 0 keeps its own. ``mv_status`` must show both sets valid without error. In set 1, tile row 0 moves 10 samples down and tile row 1 moves 10 samples up. At t = 0.5 this spans 12 rows across the width, so ``warp_status`` must show the span flag of eye 1 and no other field flag. Eye 1 is sent its rows 0 to 15 only, because its released mark follows the smallest mvy and later rows would find no slot.
     - DR-03, DR-04, R2-2
   * - ``shift_rows``
     - Eye 0 at +20 rows, with 8 rows below its needed range sent first, must be correct without loss. Eye 1 at -20 rows receives 21 rows while its output is clamped to row 0, so rows are lost and counted. The offset flag must be set for eye 1 only, and both eyes must keep producing groups.
     - DR-05
   * - ``realign``
     - Twelve lane resets, one lane after another, released at points of the row packets' header period that move by 11 columns and one word each time, with 20 ns skew, and the log notes each point. No pause follows these resets, because a pause's null header and its 64 idle words would put the later points inside the pause. Each must count a realignment. Then lane 4 stops its clock for 1 us without a reset, which must cause a link fault and a recovery. Last, lane 6 is held in reset for about 4 us, so the alignment restarts at every header. ``realign_count`` must not change from 1 us into the reset until the link has aligned again after the release. Then, with no lane skew and only idle words on the link, every lane is written a ``lane_config`` of 0x0410 (lock hits 1), and each lane in turn is reset with its PHY moved to bit offset 8 + k for lane k. The lane locks on its first comma after the release, and every word from then on is an idle at that offset, so 0.45 us after the release its ``lane_status`` must read locked at that offset and its ``code_errors`` and ``disparity_errors`` 0. The reads fall in the wait before the null header. Once ``link_status`` reads 0xFF00 (every lane locked, not aligned) a null header is sent with one row of each eye straight behind it, eye 1's first after the odd lanes' resets. This host breaks the rule of 64 idle words after a null header on purpose, as does the one after the move below, since with idle words between them the deskew buffers would run empty before the row header. The link must align on that null header, so both rows must be output with their computed values, and ``lost_rows`` and ``dropped_packets`` must not change. The lanes then hold a few words behind the header, so the row header and the row's first payload column are popped in consecutive cycles. Last, on the idle link and still at lock hits 1, the bit stream of every lane moves by 10 bits, as a PHY that locks again at another offset delivers it. Every idle word then carries its K28.5 in the second symbol, which makes it a word with an error (Specification, Capture and alignment), so every lane must unlock and lock again 10 bits on. 0.55 us after the move each ``lane_status`` must read locked, with the PHY's new bit offset as its comma offset (the bit of ``lane_data`` at which a word begins). The link must align on the null header sent 0.3 us after the move, and the rows sent straight behind it must be output with their computed values. ``realign_count`` must rise by at least 9 over the eight resets and the move.
     - DR-06
   * - ``fields``
     - Eye 0 alone runs fields 0 to 3 of frame parity 0. Fields 0 to 2 are each sent one row packet, for row 2047, which finds no slot, so every row of the field is lost and the field is output as zeros. Field 3 needs the red plane of field 0, which it can take only after field 0 has ended and released it (Specification, Marks and Field sequence). Its rows 0 to 5 are sent while field 2 is output, and its first two output rows must leave with their computed values. ``lost_rows`` must reach at least 6,144 and ``dropped_packets`` at least 3 (6,144 and 3 were read). The lane clocks are stopped while the link carries nothing. A field takes about 786,000 cycles at the output's pace, so the run simulates 2.36 ms in about 49 s with Verilator, over the 40 s of a run. It is therefore not among the twelve runs of the design's bench list (twelve is the most that sign-off takes, in 40 s together). ``make bench-long`` (``scripts/bench_long.sh``) builds the bench with Verilator and runs it, with ``lost_field`` and ``stall_fields``: it passed on the RTL of 9e2aab0 in 62 s after a build of about 10 minutes, and the script exits 1 on a run that fails (tried with a run name that the bench does not know).
     -
   * - ``lost_field``
     - Eye 0 alone runs fields 0 to 2 of frame parity 0, each an identity warp at b2 = 15/16 from row 1,899.5, which needs rows 1,898 to 2,047 only. Its output rows 157 to 2,047 read row 2,047, so each field breaks the tail rule alone and ``warp_status`` must read 0x0020. The sets of fields 0 and 1 are taken, field 0's needed rows are sent one every 485 ns (a row packet, its null header and 64 idle column periods), and no row of field 1 is sent, so field 1's plane never takes its tag. Once field 0 has run out, field 2's set is taken and its first 20 rows are sent. The first of them must end field 1 and take field 2's plane, which holds 16 rows while field 1 is output, so the last four find no slot. Field 1 must give its first group within 40,000 cycles and run out with 0 in every sample, and field 2's output rows 0 to 17 must leave with their computed values, 0 where they read the four rows without a slot. ``lost_rows`` must read 154 (field 1's 150 needed rows and the four) and ``dropped_packets`` 4. The run simulates 1.6 ms in about 32 s, so it is run by ``make bench-long`` with ``fields``.
     -
   * - ``stall_fields``
     - Both eyes run fields 0 to 3 of frame parity 0 with b2 = 0 (scale flag), each needing rows 0 to 3. While field 0 is output, ``sample_ready`` is held low for 6,000 cycles. In that time field 1's rows arrive, eye 0's set of field 2 is taken at the port and waits there with eye 1's set behind it (checked), and 3,000 ns later field 2's rows arrive, which are dropped since field 2's sets have not reached the scheduler. After fields 0 and 1 have run out, field 3's sets are taken and its rows are sent. Their row headers must end field 2, whose planes never took their tags: field 2 must give its first groups within 40,000 cycles and run out with 0 in every sample, and field 3's first two output rows must leave with their computed values. ``lost_rows`` and ``dropped_packets`` must each read 8. The run simulates 3.2 ms in about 55 s, so it is run by ``make bench-long`` with ``fields``.
     - DR-08
   * - ``tail``
     - Both eyes, 20 ns skew, sent at the link rate from row 0, and field 0's vector set with mvy from -0.5 to 0.5. Field 0 is at the tail rule's bound (the largest b0 that it allows), with b2 = 17/16 for eye 0 and 15/16 for eye 1 and a span of about 6.4 rows, so 128 output rows of each eye wait on row 2047. Field 1 is at the offset rule's bound (Vtop_lo at -8 rows) with b2 = 15/16, so its released mark first rises at output row 11. The host leaves 64 us between field 0's last payload column and field 1's first row header (Specification, Field pacing), and sends field 1's rows 0 to 63. Field 1's first 60 output rows of each eye must leave with their computed values, ``lost_rows`` and ``dropped_packets`` must read 0 and ``warp_status`` 0. Then each eye takes a set past the tail bound (eye 0 at 17/16 and +32 rows, eye 1 one unit of b0 past its field 0), and ``warp_status`` must read 0x2020. The run simulates 1.43 ms in about 106 s with Verilator, so it runs in ``make bench-long`` and not in the bench list. ``+tail_gap_ns`` sets another gap and ``+tail_extra_rows`` adds rows to field 0's b0: at 61 us nothing was lost and at 60 us 13 rows, and at 64 us 4 rows past the bound lost nothing and 8 rows lost 17.
     -
   * - ``alignment``
     - At bring-up lane 6's PHY starts 3.2 us after the others, while the host sends a null header every 65 column periods, each followed by its 64 idle words. The link must align on one header column, so ``realign_count``, ``header_errors``, ``lost_rows`` and ``dropped_packets`` must read 0 once each eye has output six rows. With rows streaming, four errored words then unlock lane 2 in a row packet, two more packets follow, and the host pauses for 3 us, in which lane 2 locks again. Lane 4 is then reset in a row packet, and the host again pauses for 3 us before the lane's next idle word. Each must count exactly one realignment and no header error, and the rows sent after each pause must be output with their computed values. Last, lane 1 sends idle words for 45 words in a row packet, so the other lanes' deskew buffers fill, and two packets later the other lanes are held back by as many words. That must count exactly one realignment. The run simulates 52 us in about 6 s with Verilator, more than the bench list's 40 s leaves, so ``make bench-long`` runs it after the ``fields`` run.
     - DR-06
   * - ``saturation``
     - After bring-up, the end of the ``errors`` run (lane 0 alone with core_clk stopped), followed by enough words of two disparity errors to pass 65,535. ``disparity_errors`` must then read 65,535 and ``overflows`` 255, since both saturate. Lane 0 needs about 32,800 such words, with an idle word in every 15 to stay locked, which is 88 us of lane_rclk. The run simulates 95 us in 5.05 G instructions of the -O1 build, 3.5% of the bench list's 144.9 G (about 1.4 s of the list's 39.7 s), so it runs in ``make bench-long``.
     -
   * - ``stall``
     - A blue field for eye 0 and a green field for eye 1 (planes 2 and 4), with a row span near the supported limit. ``sample_ready`` low for 2,000 cycles must lose nothing. Low for 6,000 cycles must lose rows, count them and give 0 for the samples that read them, and the output must resume in order.
     - DR-08
   * - ``errors``
     - A code error in the first payload word of a row on the earliest lane, while the previous row is still parsed (that row, not the previous one, is lost). A header with a bad check byte (its own row and the row it closes are lost). The last needed row of a field loses its header, and the next field's first row must release the eye. An idle word with one bit flipped into a valid data symbol. Checks ``header_errors``, ``lost_rows`` and the scale flag of the unsupported field. Before the first pose set, a beat 1 follows a beat 0 of another tag and must be counted in ``pose_drops``. At the end every lane in turn sends an idle word whose K28.5 has the wrong disparity. Such a word carries the error bit, so it is not an idle and is written, and each of the eight must count a realignment. Last, lane 3 sends six words with an invalid symbol in both halves. At the default ``lane_config`` the fourth of them unlocks the lane, so the four must be counted in ``code_errors`` (at least 8 symbols), the loss of lock must count a link fault, and the link must come back aligned after a pause of idle words. Between the header errors and the flipped idle word, while the link is idle, every lane sends four words of the control symbols K23.7, K27.7, K29.7 and K30.7, each symbol once as the first and once as the second symbol of a word: they are in the code table, so no lane may count a code or disparity error for them. Lane 0 takes part in lane 3's phase with ten words of its own ahead of its queue. Three errored words and a fourth whose second symbol is D11.7 in its primary code after a positive disparity, which is not in the code table, unlock it. Of the four idle words that follow, the first is in the aligner's window as the lane unlocks and counts no hit, so the other three leave it one hit short of the default lock hits, and the two errored words after them are not decoded. Lane 0 must count exactly 7 code errors. After that phase core_clk and the other lanes' clocks stop, so that lane 0's elastic buffer is no longer read. Lane 0 is written an unlock errors of 15 and sent 116 words whose two symbols both have the wrong disparity, with an idle word after every 14, which keeps it locked. It writes them, so ``overflows`` must rise by exactly 100 (the buffer holds the first 16), ``disparity_errors`` by 232 and ``code_errors`` by 0. Then lane 0 is written an unlock errors of 1 three times, each write one ring_clk edge later in the configuration handshake's turn of three ring_clk edges, while it is sent errored words from 6 lane_rclk cycles before the handshake starts, two ring_clk edges after the write takes effect. The errored word on which the lane unlocks gives the edge at which its working copy took the value, and it must be the same word, within one, for the three writes (the fifth in this run). A handshake that repeated without a write would take the value a ring_clk cycle early or late at two of the three phases. This end of the run simulates 5 us of lane 0 and the ring alone, and the run takes 0.28 G instructions more, 0.2% of the bench list's.
     - DR-09
   * - ``config``
     - ``lane_config`` with inversion written on six lanes while they are held in reset, for PHYs that invert, and read back on all eight after a write to each lane's read-only ``lane_status``. Two writes to one register, then a ring reset and a lane reset in mid-traffic, and a write while another lane is in reset. A core reset, with the ring held in reset from before it to 0.5 us after it, must return every register and its behaviour to the default on all eight lanes. Since no lane can load its copy in that time, each must drop its inverting copy at the reset. At most 24 code and disparity errors may be counted on a lane, and no lane may count an overflow over the core reset, while only idle words are sent. These two checks alone do not show a lane that keeps its inverting copy, because an inverted 8b/10b stream decodes without code errors and deskew control pops the words of a lone lane while it hunts for a header. ``realign_count`` may then reach at most 4. A row packet sent after the core reset and before any pose set must be dropped and counted. Reads ``lane_info`` of every lane, and an unmapped address must come back with done clear. While the first 256 groups of each eye are output, every register of the top node and of the eight lane nodes is read twice by a frame one byte longer than its width (Interface, Register ring), its data bytes all 0xA5 in the first pass and 0x5A in the second: the byte after the width must come back as the frame's filler, and no byte up to the width may come back as the filler in both passes, since the read replaces it with the register's value. The second rule would also fail, without a fault, on a register byte that moved from 0xA5 to 0x5A between the two passes. At the end every lane is written with an ``unlock_errors`` of 1, and a second core reset follows with the ring held in reset. Six errored words on every lane must then add at least 8 to each lane's ``code_errors``, as at the default of 4, where one errored word would unlock a lane that kept its copy. Then nine core resets, one for each node: a write that takes effect on the second ring_clk edge after ``core_rst_n`` rises must be lost, and a write to another node that takes effect on the third edge must be kept. After them every lane is held in reset with its skew set to 0, and ``lane_config`` is written with a lock hits of 15 (0x04F0) to every lane. The ring is then held in reset while the lanes are released together, and two row packets are sent 20 ns after the release, so that every lane sees seven to nine idle words and then data words. No working copy can be loaded before the ring leaves reset, so every lane must wait for its load with its aligner held (Specification, Capture and alignment), and none may lock on those commas. Bits 15 to 8 of ``link_status`` (the lanes' locks) must read 0 0.35 us after the release. A lane that ran on the default lock hits of 4 would lock on them. With the ring running, the load follows the release within one turn of the configuration handshake, so such a lane locks only when the release falls early in that turn. Holding the ring in reset makes the case certain.
     - DR-10
   * - ``model``
     - The case of ``tests/cases/model_case.memh``: both eyes, field 0, parity 0, the model's sets and vectors. Every listed point must equal the model's value, and the bench's own value.
     -

Mutants
-------

``signoff run --only mutants`` draws 30 mutants over all modules and 20 in
control logic, and the bars are 26 of 30 and 14 of 20. On the RTL of commit
9e2aab0 the bench caught 27 of 30 (two more proved equivalent by the command,
one set aside as a scan-mode change) and 16 of 20. Three of the survivors
are in the top's own logic. Since then, with each mutant applied by hand to
a copy of the RTL, the ``realign`` run catches the strip writer's, and the
``fields`` run, which is not in the bench list, catches the window
scheduler's; deskew control's is caught by no run. The mutant check on the
bench of 138a6ca (``top-mutants-10``) caught 27 of 30 and 17 of 20: the
strip writer's mutant is caught, and the window scheduler's and deskew
control's stay survivors. On the bench of 894f3a1, with the control-symbol
phase of the ``errors`` run, the check (``top-mutants-11``, the same draw)
caught 27 of 30 and 18 of 20: the decoder's ``control_seven`` mutant is
caught too. The twelve runs took 39.6 s of the 40 s in that check.

The check of ``function-top-16`` (RTL of 01304d1, the same draw) caught 27
of 30 and 18 of 20. Each of its five survivors was run against the bench
list from the check's own mutated netlist (``mut-top-1``), and none is
caught by a run that fits in the list's 40 s, as the table gives. The
window scheduler's is caught outside the list, and the clock multiplexer's
by a run in the shift mode that the list cannot afford. The coefficient
store's and deskew control's change no value at the ports by the readings
below, which are not proofs, and the configuration copy's moves a load of
lane 1 by one ring_clk cycle.

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - outcome
   * - all
     - ``deskew_control`` ``hold_next[2]`` stuck at 0 in ``any_hold``
     - Not caught, and not proved equivalent by the command. ``any_hold``
       equals the OR of every lane's hold, so the mutant differs only while
       lane 2 alone holds, and ``any_hold`` acts only through the loss of an
       alignment (with ``aligned``) and a new one (with ``all_stopped``). Lane
       2 starts a hold on its own only after a reset of lane 2, since a core
       reset and ``dsk_flush_req`` hold every lane. That reset sets the lane's
       reset report and clears its lock on the same lane_rclk edge, and both
       cross by two-stage synchronizers, so the lock loss reaches deskew
       control as a link fault in the cycle in which ``dsk_flush`` rises. The
       fault drops the alignment and starts the wait for the flush before
       ``any_hold`` acts, and a held lane cannot stop at a header. A lane that
       lost its lock while a flush was pending is in that flush's hold when the
       wait ends, and it writes nothing after it, so it cannot stop at a header
       either. With the mutant applied by hand to a copy of the RTL, all twelve
       runs passed. This is a reading of the RTL, not a proof. It rests on the two
       synchronizers resolving in the same cycle, as they do in simulation. A
       lock loss that resolves one cycle after the report would let the mutant
       pass one more column, in the cycle of the link fault.
   * - all
     - ``coef_store`` ``load_q & rst_n`` stuck at 1, lane 7
     - Not caught, equivalent at the ports. Eye 0's step register then loads
       in every cycle in which the announced ``fld_eye`` is 0, in reset too.
       Outside reset the scheduler announces eye 0 only while eye 0 has no
       field in progress and is starting one, and ``fld_step`` then carries
       eye 0's current set, the value that the register holds or that the
       next ``fld_load`` writes. Every field starts with ``fld_load`` before
       its first group.
   * - all
     - ``clock_mux`` ``scan_clk`` inverted in lane 0's core clock
       multiplexer (in the mutated netlist, at lane 3's lane_rclk
       multiplexer)
     - Not caught. The multiplexer selects ``scan_clk`` only while
       ``scan_mode`` is 1, so the functional mode is unchanged. In the shift
       mode lane 3's lane_rclk flops then take the falling edge of
       ``scan_clk``. A phase in the shift mode, tried on a copy of the bench
       (``mut-top-1``), catches it: with the resets held inactive and
       ``scan_clk`` following ring_clk, idle words are driven on ``lane_data``
       around each falling edge of ``scan_clk`` and invalid symbols around each
       rising edge, and every lane must read ``lane_status`` 0x01 (locked at
       comma offset 0) after 1.75 us. With the mutant lane 3 read 0x3e (0x00
       with the mutant applied by hand), and without it every lane read 0x01
       and the run passed. The phase itself costs about 0.3 G instructions, the
       part of the ``offsets`` run's growth from 20.39 G to 26.38 G that the
       driven scan inputs leave, but a ``scan_mode`` that the bench drives
       instead of a tied 0 turns every clock multiplexer into logic that the
       Verilator model evaluates, and every run then takes 21.6% more
       instructions (27.7% with ``scan_en`` driven too; ``one_eye`` 5.45 G,
       6.62 G and 6.95 G, callgrind, more than half of the growth in the
       model's trigger evaluation). That would take the bench list, and the
       partition's, which runs the same bench, to about 48 s, so the bench
       keeps both tied to 0. The scan shift simulation of the stitched netlist
       is the check for it.
   * - control
     - ``strip_writer`` ``row_start`` inverted at ``cur_plane``
     - Caught by the null-header phase of the ``realign`` run, with the
       mutant applied by hand to a copy of the RTL as sign-off draws it (the
       condition inverted for ``cur_plane`` alone). The current plane then
       follows the parser's header fields in every cycle but the one after a
       row header, so a payload column in that cycle goes to the plane that
       the previous header named. After an alignment on a null header with a
       row packet straight behind it, the row's first payload column comes in
       that cycle; after the odd lanes' resets the row is eye 1's, whose plane
       differs from the null header's, and the samples that read word 0 of
       the row are wrong (``eye 1 y 41 x 0: expected 108, seen 114 (rows
       40..43)``, 208 sample errors in the run). With the rows in eye order
       after every reset the run caught it only when ``cur_row`` was
       inverted as well.
   * - control
     - ``window_scheduler`` ``field_done`` stuck at 0
     - Caught by the ``fields`` run, with the mutant applied by hand to a
       copy of the RTL: the red plane is never released, field 3's row
       packets are dropped and its first group never leaves
       (``eye 0 stopped at row 0 group 0, waiting for 1573376 groups``).
       ``field_done``
       releases a plane when its field ends, and the plane is taken again by
       the eye's fourth field, which uses the same color, after about 2.36
       million cycles. The run is not one of the bench list's runs (see Runs),
       so the mutant check of sign-off does not run it. No shorter run shows
       it, since ``field_done`` acts only when a field ends, after 524,288
       groups of one eye at one group a cycle at most. At the 48 us of
       simulated time a second of the ``fields`` run, that is 11 s or more,
       against the 0.4 s that the list has left.
   * - control
     - ``cfg_transfer`` ``pending`` stuck at 1, lane 1
     - Not caught. With ``pending`` held, the source starts a load in every
       turn of the handshake (three ring_clk cycles at 400 MHz lanes), so it
       reloads an unchanged master copy while idle. After a write the
       working copy takes the new value one ring_clk cycle earlier, in the
       same cycle or one cycle later than without the mutant, as the turn
       falls. The source changes its held value only after the previous load
       was acknowledged, so the working copy never holds a value that the
       master copy did not hold. The Interface document does not fix the
       load's latency to the ring_clk cycle. The ``errors`` run's check that
       a write reaches the working copy at the same lane_rclk edge at three
       phases of the ring catches the same change in the partition, but it
       watches lane 0, and this mutant is in lane 1.
   * - control
     - ``decoder_8b10b`` ``six_value == 5'd29`` stuck at 0 in
       ``control_seven``, lane 4
     - Caught by the control-symbol phase of the ``errors`` run, with the
       mutant applied by hand to the decoder module (so to both decoders of
       every lane, where sign-off draws one): K29.7 then decodes as a code
       error, and every lane counts 2 code errors over its four words
       (``lane 4 counted 2 code and 0 disparity errors over words of K23.7,
       K27.7, K29.7 and K30.7``). Before that phase no run sent a control
       symbol other than K28.3 and K28.5. The sign-off mutant check on that
       bench (``top-mutants-11``) drew it again and caught it.

A one-line fault outside the draw, in the top's register map: ``top_ring_regs``
without the line that sets ``mv_status``'s width to one byte, so that the
register takes the map's default width of two bytes. Applied by hand to a copy
of the RTL, it passes sign-off's bench check on the bench of eff95f8, 25 of 25
items (``mut-top-2``). That bench read ``mv_status`` only with frames of one
data byte, and every read frame carried 0 in its data bytes, so a second byte
would have come back as 0 either way. The ``config`` run now reads every
register of every node with one byte beyond its width (Runs), and on the
bench of this commit the same check fails that run: ``read of node 0 address
0x08 with 2 data bytes returned 0x00 in byte 3, past the register's width of
1 bytes, where the frame held 0xa5``. The unit bench ``top_ring_regs_tb``
reads ``mv_status`` and ``warp_status`` with one byte beyond their widths
too, and fails on the fault. The rule for the bytes inside the width was seen
to fail once on a second copy, with the lanes' ``code_errors`` at one byte:
the ``config`` run fails on each of the eight lane nodes, and no other run of
the list fails (``mut-top-2``).

The partition's draw on the bench of fa327bd (``function-lane-13``,
``signoff-lane-12``) caught 27 of 30 and 17 of 20. Each survivor was then
applied by hand to a copy of the RTL, in ``u_lane0`` alone, and run with the
bench of ``bench-lane-mutants-1``, which passes on the RTL itself. The
check on that bench (``function-lane-14``, the same draw) caught 29 of 30
and 19 of 20, with the first and the last below as its survivors.

.. list-table::
   :header-rows: 1

   * - draw
     - mutant
     - outcome
   * - all
     - ``lane_ring_regs`` bit 16 of ``disparity_errors`` plus the first
       symbol's error stuck at 0 in ``disparity_sum``
     - Caught by the ``saturation`` run of ``make bench-long``, not by the
       bench list: at 65,535 the next error returns the count to 0, and it
       read 31. It shows only at the top of the count, which the bench list's
       40 s cannot reach.
   * - all
     - ``symbol_aligner`` ``hit_count`` set to 1 instead of 0 on an unlock
     - Caught by the ``errors`` run: lane 0 locks again on the third hit after
       its unlock, decodes the two errored words behind the idle words, and
       counts 11 code errors instead of 7.
   * - all
     - ``cfg_transfer`` ``config_update`` stuck at 1 at ``pending``, lane 0
     - Caught by the ``errors`` run. The handshake then repeats without a
       write, one turn every three ring_clk cycles, and the values are never
       wrong, but a write reaches the working copy a ring_clk cycle early or
       late depending on its phase: lane 0 unlocked on errored word 1, 9 and
       5 of its runs instead of 5, 5 and 5.
   * - control
     - ``lane_ring_regs`` bit 7 of ``overflows + 8'd1`` stuck at 1
     - Caught by the ``errors`` run: ``overflows`` rose by 228 over 100 lost
       words. No run had filled an elastic buffer before.
   * - control
     - ``decoder_8b10b`` ``~alternate_after_plus`` stuck at 1 in the second
       decoder's ``four_ok_plus``
     - Caught by the ``errors`` run: D11.7 with its primary code after a
       positive disparity decodes without an error, lane 0 stays locked, and
       it counts 10 code errors instead of 7.
   * - control
     - ``lane_datapath`` ``finish_pipe`` without its reset
     - Not caught, and equivalent at the top's ports. The partition's
       ``smp_valid`` does differ, after a core reset shorter than the
       pipeline while a group is in it. The output collector takes a group
       only when every partition's ``smp_valid`` is high, and every partition
       gets the same group announcement and reset, so the other seven clear
       their pipelines in that reset while the mutant's ``smp_valid`` is high
       whenever theirs is. By this reading of the RTL, not a proof, no run
       of a bench that drives the top can see this mutant.

PHY model
---------

``lane_phy`` is the behavioral part of the lane PHY view. It produces the
recovered clock with its own period of 2.5 ns x (1 + ppm) and duty cycle. It
takes one 20-bit encoded word from the host at each rising edge and delivers
the bit stream, shifted by the bit offset, on ``lane_data`` 0.2 ns to 1.0 ns
after the edge (a new delay is drawn for each edge).

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``enable``
     - in
     - clock runs while high and stops low while low
   * - ``ppm``
     - in
     - frequency offset of the recovered clock
   * - ``duty_permille``
     - in
     - high time of the clock, 450 to 550
   * - ``delay_min_ps``, ``delay_max_ps``
     - in
     - range of the data delay after the rising edge
   * - ``bit_offset``
     - in
     - position of the word boundary in ``lane_data`` (0 to 19)
   * - ``invert``
     - in
     - inverts every received bit
   * - ``tx_word``
     - in
     - transmitted word, bit 0 first, sampled at each rising edge
   * - ``lane_rclk``, ``lane_data``
     - out
     - to the partition's lane pins

Edges are kept on a real time line and rounded to the picosecond only when
scheduled, so the mean period keeps its offset.

Unit benches
------------

``tests/unit/run_all.sh`` builds each unit bench of ``tests/unit`` with
Verilator and runs it, or only the benches named as its arguments. A bench
passes when its last line is ``PASS``.

``lane_link_tb`` drives one ``lane_link`` from a line model with its own
8b/10b encoder, written from the code tables of IEEE 802.3 clause 36, and pops
every word with a model of deskew control. Delivered words are compared with
the words sent, and the lane node's registers are read on the ring. The cases
run in this order.

.. list-table::
   :header-rows: 1

   * - case
     - checks
   * - bring-up
     - The lane locks at bit offset 9 and delivers the data, and ``lane_status`` reads 0x13.
   * - polarity
     - The line and ``invert`` change together, and a lane reset follows. At most 200 words may be skipped and 40 delivered with the error bit.
   * - lock hits 15
     - Twelve lane resets, released 0 to 11 lane_rclk cycles after the working copy took a load in reset, with six idle words behind each release. No lane may lock.
   * - slip in a pause
     - 10 bits are dropped from a line of idle words. The lane must unlock, lock again 10 bits on and deliver the data after the pause.
   * - lock hits 1 at a lane reset
     - 80 lane resets on a line of idle words, at each of the 20 bit offsets in both running disparities of the line (a word of K28.5 and D21.5 turns it), with ``lane_config`` 0x0410 and then 0x0110 (unlock errors 4 and 1). The lane locks on its first comma. 0.45 us after the release ``lane_status`` must read locked at the offset and ``code_errors`` and ``disparity_errors`` 0, no word may be delivered and the lane must not unlock.
   * - lock hits 1 in traffic
     - Twelve slips of 1 to 18 bits while data words flow, at 0x0110. The lane must unlock and lock again at the new offset. From that lock on no code or disparity error may reach the lane's counters and the lane must not unlock, only the word that unlocked it may be delivered with the error bit, and the words after it must match those sent.

Not checked
-----------

- No field ends within the bench list's runs, since a field is 524,288 groups per eye. Outside the list, the ``fields`` run takes eye 0 alone through four fields and checks the release of a plane at the end of a field, the ``lost_field`` and ``stall_fields`` runs end fields none of whose rows reached the strip, the latter with both eyes' field sequences together, and the ``tail`` run takes both eyes from one field into the next. The end-of-field deadlock of DR-05 and whole pose sets discarded for a wrong tag at a field start are not exercised. A beat 1 discarded for a tag that differs from its beat 0 is.
- The ``tail`` run covers one pair of fields at the bounds, with one seed. Its field 1 starts about 1.2 us after its first row arrives, so its first output rows wait on their own rows rather than running at the engine's pace as the specification's Field pacing assumes. The least gap found at the bounds lay between 60 and 61 us, against the 61.66 us derived there. Stalls of ``sample_ready`` between fields and traffic for one eye alone are not run against the pacing.
- The vector set in use by a field is never rewritten (outside the supported use).
- Scan shift and the shift mode are not run. ``scan_clk`` is held.
- ``lost_rows`` is checked only as a lower bound, since the rows lost in a long stall or after a bit error depend on timing, but for the exact counts of the ``lost_field`` and ``stall_fields`` runs.
- The group flags ``window`` and ``vsplit`` are checked only for groups that the bench has seen.
- The realignment sweep covers the header period at 12 points, not at every word.
- At the top, lock hits 1 is run only at lane resets on an idle link, at bit offsets 8 to 15. A lane that locks again at another offset in traffic at lock hits 1 is run in ``lane_link_tb`` alone.
- Apart from the first refresh after a lane reset in the ``offsets`` and ``realign`` runs, the status registers are read at least 0.5 us after the event they report.
- ``code_errors`` and ``disparity_errors`` are checked only for being 0 in clean runs, for staying within 24 on each lane over the core reset of the ``config`` run, for staying unchanged over the words of control symbols in the ``errors`` run, for the lower bound after lane 3's errored words there, and on lane 0 alone for the exact counts at the end of the ``errors`` run. Their saturation is run on lane 0 only, and by ``make bench-long``.
- The host keeps its running disparity across the invalid symbols of an error burst and of a row's code error, while by the sub-block rules the receiver is positive after them (the symbol ends in 1011). Where the host was negative, the receiver can count a disparity error on the next unbalanced symbol. No run checks ``disparity_errors`` across such words. The words that the bench sends ahead of a lane's queue follow the sub-block rule.
- The load time of a written ``lane_config`` is checked on lane 0 only, for being the same at three phases of the ring, and not against a figure of the specification, which states none.
- The scoreboard does not model the strip's slot rule. In the ``errors`` run eye 1's rows are fed without pacing from the flipped idle word on, and from about 18 us each row arrives at rel + 16 or later, is dropped and counted as the specification says (seen in a debug copy of the strip writer, plane 3), and is held as good by the scoreboard. The output stops (at about 28 us, where core_clk stops) before it reaches those rows, so they are never judged, and the margin was not measured. A version of the control-symbol phase placed during that feed, eight lanes a round for four rounds, made the run longer, and its output reached the dropped rows of eye 1 (output row 43, at 26.3 us in that version), where the scoreboard failed on zeros that the slot rule explains. It was replaced by the phase on the idle link.
- The steep field of eye 1 in the ``latency`` run is checked for its first two groups only. Its later groups of row 0 read rows past the 16 that are sent, and in this run they did not leave while eye 0 waited for its own unsent rows. Whether such a group should count those rows as lost and go on was not analysed further.
- With a warp whose rows span several rows across the width, the 40,000-cycle window opens before the output has reached its steady lag behind the input, which costs about one source row of each eye for every row of span. The workload therefore uses a span of 1.4 rows.
