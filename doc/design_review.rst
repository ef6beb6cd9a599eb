Design review
=============

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Each finding below was accepted and the
specification carries the fix. A second set of cases (R2) was found later by
reading the plan and the requirements, and was worked the same way. The last
column names the testbench run (``+test=NAME``) or flow run that covers the
finding. The state of each run is in the README's results table.

.. list-table::
   :header-rows: 1
   :widths: 6 8 40 30 16

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-01
     - serious
     - An idle word of two K28.5 symbols shows the comma at bit b and at b + 10, so the aligner can lock one symbol off and pair symbols of two different words.
     - The idle word is K28.5 then D16.2, so the comma marks the word boundary.
     - ``offsets``: every lane brought up at each of the 20 bit offsets
   * - DR-02
     - serious
     - One eye's traffic alone puts reads (1/8 per sample) and writes (1/16 per sample) on the same eight macros, which caps the output near 5.2 samples per cycle while 6.35 arrive.
     - Row packets alternate between the eyes with both fields in step. The one-eye limit is stated.
     - ``workload`` (eyes alternating), ``one_eye``
   * - DR-03
     - serious
     - Four 32-bit vectors in each 128-bit column arrive at 1.6 entries per cycle into a one-port macro of one entry per cycle, and overflow the deskew buffers once per frame.
     - One vector per payload column. The scheduler reads a tile's vector once per tile into a register.
     - ``motion``
   * - DR-04
     - serious
     - The next frame's vector packet overwrites entries that the last rows of the current frame still read.
     - Two vector sets selected by frame parity, named in the header.
     - ``motion``
   * - DR-05
     - serious
     - A field shifted 20 rows finishes at source row 2029. Rows 2030 to 2047 still arrive, their slot is never released and the writer stalls for good (a field shifted the other way fails alike at its start).
     - The scheduler hands each field's needed rows to the writer when the pose set arrives. The writer drops rows outside them. Marks carry the field tag, and a plane is released when its field ends.
     - ``shift_rows``: offsets of +20 and -20 rows
   * - DR-06
     - serious
     - At a realignment a lane just past header N waits for header N + 1 while the others hold at N, so they overflow and N + 1 is paired with N.
     - An alignment stands only if every lane stops on a header within the skew window's time of the first lane's stop, while no lane holds more than the skew window behind its own. Otherwise it restarts at the next header.
     - ``realign``: every lane phase with 20 ns of skew; ``alignment``: lanes that stop or start while only idle words and null headers pass
   * - DR-07
     - serious
     - A lane reset clears the write pointer in one edge, changing several Gray bits at once, so deskew control counts 31 words and pops an empty buffer. A core reset alone delivers 13 stale words as data.
     - A two-sided reset by handshake. Neither pointer is cleared by a reset directly, only while the other side ignores it. The deskew buffer and deskew control's count are cleared with them, and the lane writes nothing until the core side releases it.
     - ``resets``: core and lane reset alone in mid-traffic, a transfer in the first cycle after each
   * - DR-08
     - serious
     - ``sample_ready`` low for a few microseconds fills the strip, the parser stalls, deskew control stops popping and the leading lane overflows, so later columns join words of different host columns.
     - Deskew control never stops popping. The writer drops whole packets when a plane has no free slot and marks the rows lost. The longest stall with no loss is stated (2,000 cycles).
     - ``stall``
   * - DR-09
     - serious
     - A bit error turns an idle into data, so the lane slips a column and a torn row is committed. A header with a bad check byte loses its row, and the written mark never passes it.
     - A row is committed only at the next good aligned header with no error in its packet. Row numbers come from each good header, and missing rows are marked lost with a defined output (0).
     - ``errors``: a flipped idle bit and a corrupted header
   * - DR-10
     - serious
     - After a lane reset the lane's working configuration returns to its default while the ring reads back the written value. A ring reset does the reverse, and a multi-byte register is used half old and half new.
     - One master copy per register in the ring node, kept over a ring reset and returned to its default by a core reset. Working copies reload on each write and on each domain's release from reset. Wide registers change once, on their last byte.
     - ``config``
   * - DR-11
     - serious
     - The worst window bit runs about 930 um from a bank slot to ``u_lane0``, which with the tap select needs about 1,131 ps at SS against 935 ps.
     - The window register sits at the bank slots, and a west and an east copy of it, each placed over the mean of its four partitions' pins, carry the bus to the partitions in the next cycle, one of the spare latency cycles.
     - placed timing at SS of the three window cycles (``top-place-13``, ``top-place-14``)
   * - DR-12
     - serious
     - A partition's core_clk tree with its scan multiplexer and gates is 250 to 280 ps, so the far partition's flops see 620 to 650 ps against 595 ps.
     - The partition's tree is budgeted at 250 ps. The top's partition branch runs from the port on M7 and M6 with SLVT buffers every 150 um or less, to reach the farthest partition pin in about 400 ps at SS. The double-width rule was dropped, because the extraction rules give a wider M6 or M7 wire the resistance of a minimum-width one. The tree's nets are drawn at minimum width and spacing: at three times the minimum spacing the global router took three of nine M6 tracks a cell for each of them and routed the band's segments at about twice their length.
     - insertion and skew table at every corner on the routed design, the tree stage's table at placement (``top-cts-26``, ``top-cts-28``) and on global routes (``top-route-8`` to ``top-route-11``)
   * - DR-13
     - serious
     - Lane data may change 200 ps after lane_rclk while a capture flop at the 350 ps insertion target sees its edge at 367 ps, so hold slack is about -145 ps at SS.
     - Lane data is captured on the falling edge of lane_rclk. The PHY view states the 45% to 55% duty cycle that the constraints use.
     - setup and hold of the ``lane_data`` ports at SS and FF at both levels
   * - DR-14
     - serious
     - The 48 banks draw 144 mW over about 550 x 168 um, where one source point per 50 um bump gave 2.7% of static drop against the top's 1.5%.
     - Each bump is given as several points across its pad on the top straps, and the top's mesh is sized for the bank array.
     - signoff ``ir`` at both levels, with the feed points in the floorplan document
   * - DR-15
     - serious
     - The link carries only 10,000 samples more than 6.1 per cycle needs over 40,000 cycles, and each eye's first strip fill holds back up to 12 rows, so a window counted from the first lane word reads 5.1 to 6.0.
     - The 40,000-cycle window opens once both eyes have produced samples.
     - ``workload`` and its ``FIGURE samples_per_cycle``
   * - DR-16
     - minor
     - The kit's fakeram model ORs each write into the old word, so a reused slot returns row r OR row r + 16.
     - The SRAM wrapper has its own model with plain writes, named in the sign-off configuration.
     - ``workload``, which rewrites every slot of the planes in use many times
   * - DR-17
     - minor
     - The top's 16,000-cell estimate leaves out 5,000 to 8,000 repeaters on the window bus.
     - Placed instances are counted apart from synthesized cells.
     - placed-instance column of the runs table
   * - R2-1
     - serious
     - Scale 1 with source row = output row - 32 is within the stated limits. Row 0 is needed until output row 33 ends (about 17,400 cycles), while row 16 arrives after 10,300 and finds no slot. Rows 16 to 31 are lost in every such field with no flag. A vertical magnification of 0.75 fails alike, needing 8.5 samples per cycle.
     - Per-field limits on vertical offset (floor of the top row at least -8) and vertical scale (15/16 to 17/16), derived from the 16 slots and the two rates, flagged in ``warp_status``. Rows lost are counted.
     - ``shift_rows`` (-20 is flagged and its lost rows counted)
   * - R2-2
     - serious
     - With an identity warp and vector scale 1, tile row 0 has dy = +10 and tile row 1 has dy = -10. Each output row spans four rows, but output row 128 needs rows 117 to 120 after row 139 has been written, so the slots hold later rows.
     - The span check uses the extreme mvy of the whole set, and the release bound the smallest mvy, so the retained range covers every tile row. This case breaks the span limit and is flagged.
     - ``motion`` (span flag on a set with opposite tile rows)
   * - R2-3
     - serious
     - The header of the last row of the left eye's red field is damaged. The next left-eye header is green row 0, so red's written mark stays at 2046, the field never ends and its slots are never released.
     - When a good header starts an eye's next field, every row of the eye's previous field from its written mark to its last needed row is marked lost.
     - ``errors`` (last-row header lost)
   * - R2-4
     - serious
     - Lane 3 loses lock for 1 us with no reset. Popping stops, the other deskew buffers receive 400 words each into 32, and the count and the buffer disagree afterwards, so the link stays broken.
     - Loss of lock or a full deskew buffer is a link fault: every lane's buffers and counts are cleared through the reset handshake, then the lanes realign.
     - ``realign`` (a lane stopped for 1 us)
   * - R2-5
     - serious
     - The buffers store no error bit, so a code error on the earliest lane in the first word of row B is reported while the parser still takes row A. Row A is lost and the torn row B is committed.
     - Every buffered word carries its error bit, and the parser judges each packet by the bits of its own columns.
     - ``errors`` (code error on the earliest lane at a row boundary)
   * - R2-6
     - serious
     - After a non-default write to a lane register, a core reset alone returns the master copy to its default while the lane keeps the old value, until a much later lane reset loads the default.
     - A core reset's return to defaults is treated as a write, so every working copy reloads by the handshake before its domain accepts data.
     - ``config`` (core reset after a non-default lane configuration)
