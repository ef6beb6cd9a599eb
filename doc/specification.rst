Specification
=============

The warp engine is the color-breakup compensation stage of the display
processor. It receives both eyes' color fields from the host over eight 8b/10b
lanes, keeps a 16-row strip of every color plane in SRAM, and produces eight
warped samples per core cycle for the panel interface. Each output sample is a
4 by H_TAPS interpolation (vertical cubic, horizontal H_TAPS taps) of its
source plane at a position given by the field's affine warp plus the tile's
motion vector scaled by the field's time offset.

The die ``warp_engine`` holds eight hardened partitions of type ``warp_lane``
(``u_lane0`` to ``u_lane7``), 48 ``fakeram_256x128`` bank macros, one
``fakeram7_256x32`` motion-vector macro and the top's own logic. The ports and
registers are tabled in the Interface document. This document fixes the
behaviour and the numbers that the reference model (``model/warp_model.py``)
and the testbench are built from.

Rates
-----

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - field rate
     - 6.04 G samples/s
     - 2 eyes x 120 Hz x 6 fields x 2048 x 2048
   * - lane word rate
     - 400 M words/s
     - 8 Gb/s, 10 bits a symbol, two symbols a word
   * - link payload
     - 6.35 samples/ns
     - 8 lanes x 2 bytes x 0.4 GHz x 128/129 columns
   * - peak output
     - 8 samples/cycle
     - one window read a cycle, one sample per partition
   * - sustained goal
     - 6.1 samples/cycle
     - over 40,000 cycles, counted from the first cycle in which both eyes have produced a sample, for the warp of the workload run (Verification, Runs): horizontal scale 1.05 and 1.1, vertical scale 0.999, output rows spanning 1.4 source rows

A warp whose output rows span more source rows gives less over the first
40,000 cycles, since the first rows' last groups wait for later source rows.

Idle words that the host inserts for clock compensation cost at most 600 ppm
(two lanes at opposite ends of the +-300 ppm range), so the link delivers at
least 6.34 samples per core cycle. A row of one eye arrives every 129 columns,
so both eyes' rows arrive together every 2 x 129 x 2.5 ns = 645 ns. The
engine's capacity must stay above the link rate, so bank conflicts never set
the pace (see Bank arbitration).

Traffic for one eye alone cannot reach the sustained rate. Its reads (one per
8 samples) and writes (one per 16 samples) then meet on the same plane's
macros, so at most x/8 + x/16 = 1 access per cycle serves x = 5.3 samples per
cycle. One eye alone is served at up to 5.3 samples per cycle, with or without
writes, in order and with no loss beyond the strip's own rules. The host
therefore alternates the eyes' row packets.

Lane stream
-----------

Symbols and words
~~~~~~~~~~~~~~~~~

Each lane carries 8b/10b symbols, bit ``a`` of each symbol first, in the
usual IEEE 802.3 clause 36 code. A lane word is two symbols, the first one
earlier. The PHY delivers the received bits 20 at a time on ``lane_data`` with
bit 0 the earliest, at an arbitrary bit offset to the symbol boundaries.

A decoded lane word has 19 bits, as stored in the elastic and deskew buffers:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - 7 to 0
     - first symbol's byte
   * - 8
     - first symbol is a K code
   * - 16 to 9
     - second symbol's byte
   * - 17
     - second symbol is a K code
   * - 18
     - error: either symbol had a code or running-disparity error, or the
       second symbol is K28.5

The idle word is K28.5 followed by D16.2. A K28.5 therefore only ever starts a
word, and the aligner takes the comma's bit position as the word boundary.
Idle words are dropped before the elastic buffer. The host inserts them in
each lane as that lane's own clock requires. Every other word is written.

Columns and packets
~~~~~~~~~~~~~~~~~~~

The host stripes every 16-byte column across the eight lanes: lane L carries
column bytes 2L (first symbol) and 2L+1 (second symbol). A column of a row
packet is one bank word, 16 consecutive samples with column byte b at sample
16w + b.

A packet is a header column and then its payload columns. In a header column
every lane's first symbol is K28.3 (the alignment marker) and lane L's second
symbol carries header byte h[L]:

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - h[0]
     - type: 0x00 null, 0x01 row, 0x02 motion vector; any other value is a header error
   * - h[1]
     - bit 0 eye, bits 2 to 1 color (0 red, 1 green, 2 blue), bits 5 to 3 field index f (0 to 5), bit 6 frame parity q, bit 7 zero
   * - h[2]
     - row, bits 7 to 0
   * - h[3]
     - bits 2 to 0: row, bits 10 to 8; bits 7 to 3 zero
   * - h[4] to h[6]
     - zero
   * - h[7]
     - check byte: CRC-8 of h[0] to h[6], polynomial x^8 + x^2 + x + 1, initial value 0, no reflection, h[0] first

A header is good when its check byte matches, its type is known, every second
symbol is a data symbol, no lane word of the column carries the error bit, and
for a row packet the color equals f mod 3 and f is at most 5. Reserved fields
(h[1] bit 7, h[3] bits 7 to 3, h[4] to h[6]) are not checked. A header that is
not good counts in ``header_errors`` and starts no packet: the parser then
waits for the next header column.

.. list-table::
   :header-rows: 1

   * - type
     - payload
   * - null
     - none; the next column is a header column
   * - row
     - 128 columns, words 0 to 127 of source row ``row`` of plane (eye, color), field (f, q)
   * - motion vector
     - 128 columns; column i carries tile vector i of set q in its bytes 0 to 3, and bytes 4 to 15 are ignored. Byte b of the column holds entry bits 8b + 7 to 8b. The set is invalid from the packet's header, and becomes valid by the rule that commits a row, when the column after the payload is a good header and no word of the packet had its error bit. A field that starts on an invalid set is outside the supported use.

The host sends a null header before any pause in its stream, so every packet
is followed by a header column. A null header is followed by at least 64 idle
words, so that header columns are more than twice the widest skew window
apart; a lane may lead the others by up to the skew window, and the lanes
cannot otherwise tell two header columns apart when they align. It sends the row packets of the two eyes
alternately, both eyes' fields in step, rows of a field in ascending order.
It sends the motion-vector packet of frame parity q before the first row
packet of that frame's field 0. The host never cuts a packet short. The parser
takes the 128 columns after a row or motion-vector header as its payload,
whatever they hold.

Payload bytes are sent as data symbols. A K code received in a payload is
taken as its byte, except that K28.3 as a first symbol is a header word to
deskew control and the idle word is dropped.

Number formats
--------------

All fixed-point values are two's complement unless marked unsigned. Qm.n has
m integer bits including the sign and n fraction bits.

.. list-table::
   :header-rows: 1

   * - value
     - format
     - bits
     - meaning
   * - ``a0``, ``b0``
     - Q12.12
     - 24
     - source column and row at output (0, 0)
   * - ``a1``, ``b1``
     - Q2.18
     - 20
     - source column and row step per output column
   * - ``a2``, ``b2``
     - Q2.18
     - 20
     - source column and row step per output row
   * - ``t``
     - unsigned Q0.12
     - 12
     - field time offset, as a fraction of the motion vector
   * - ``mvx``, ``mvy``
     - Q10.6
     - 16 each
     - tile motion vector in samples; entry bits 15 to 0 are mvx, bits 31 to 16 mvy
   * - phase
     - unsigned Q0.6
     - 6
     - fraction of a source position
   * - weight
     - Q2.8
     - 10
     - filter weight; the weights of one phase sum to exactly 256

Inside the top a set is held as the 140-bit word {t, b2, b1, b0, a2, a1, a0}
with ``a0`` in bits 23 to 0 and ``t`` in bits 139 to 128.

Sample computation
------------------

Source position
~~~~~~~~~~~~~~~

For output sample (x, y) of a field, with x = 8g + lane and the tile vector
(mvx, mvy) of tile (x / 256, y / 128), the source column is computed exactly
as the 34-bit sum

    U = a0 * 64 + a1 * x + a2 * y + t * mvx

in units of 2^-18, and V alike from b0, b1, b2 and mvy. The tile index is
8 (y / 128) + x / 256, and the set is the field's frame parity, so the table
address is 128 q + tile. The position is rounded to 6 fraction bits by
u = floor((U + 2048) / 4096), and split into the integer part ui = floor(u / 64)
and the phase pu = u mod 64. The row gives vi and pv alike.

Taps and window
~~~~~~~~~~~~~~~

With H = H_TAPS, the tap columns are c_j = clamp(ui - H/2 + 1 + j, 0, 2047) for
j = 0 to H - 1, and the tap rows are r_i = clamp(vi - 1 + i, 0, 2047) for
i = 0 to 3. So a position outside the plane takes the plane's edge samples.

A window is four consecutive rows from row base R by 32 consecutive columns
from word base w0 (columns 16 w0 to 16 w0 + 31). A sample's own row base is
R = clamp(vi - 1, 0, 2044). Its tap row index is r_i - R, which lies in 0 to 3.

For a group, the scheduler evaluates lanes 0 and 7 only. Since U and V are
affine in x within a group, these bound every lane of the group.

- cmin is the smaller c_0 and cmax the larger c_{H-1} of lanes 0 and 7.
- w0 = min(floor(cmin / 16), 126).
- The group fits when cmax is at most 16 w0 + 31. Otherwise ``window`` is flagged.
- R0 and R7 are the row bases of lanes 0 and 7.

A group with R0 = R7 is served by one window read with row base R0. Otherwise
two reads are made, R0 first and R7 second, and ``vsplit`` is flagged when the
two differ by more than one. Each partition takes the taps from the first read
whose row base equals its own R, and from the last read of the group if none
does. Its tap column index c_j - 16 w0 and tap row index r_i - Rw (with Rw the
row base of the read it took) are each clamped to their range, 0 to 31 and 0
to 3, so an unsupported group still gives a defined sample.

Weights
~~~~~~~

The vertical filter is the cubic convolution kernel with a = -0.5. For the
phase p (0 to 63):

    w0 = floor((-p^3 + 128 p^2 - 4096 p + 1024) / 2048)
    w2 = floor((-3 p^3 + 256 p^2 + 4096 p + 1024) / 2048)
    w3 = floor((p^3 - 64 p^2 + 1024) / 2048)
    w1 = 256 - w0 - w2 - w3

The horizontal filter uses the same weights for H = 4. For H = 2 the weights
are 256 - 4p and 4p. For H = 6 they are Keys' six-point cubic kernel k(s)
sampled at s_j = p/64 + 2 - j for j = 0 to 5, each weight floor(256 k(s_j) + 1/2)
computed exactly in rationals, except w2, which takes 256 minus the sum of the
others. Other values of H are not supported.

Filter
~~~~~~

With S(r, c) the 8-bit source sample, the vertical pass gives for each tap
column

    Vj = floor((sum over i of wv_i S(r_i, c_j) + 8) / 16)

and the output sample is

    out = clamp(floor((sum over j of wh_j Vj + 2048) / 4096), 0, 255)

A sample is 0 when a window row that one of its taps takes is lost (see
Strip). For a supported group these are exactly its tap rows r_i.

Supported warp
--------------

The strip holds 16 rows of each plane and the window 4 rows by 32 columns.
The engine serves a field correctly when all of these hold and the host keeps
the field pacing (see Field pacing). Rules 0 to 2 and 5 are checked per field
when its pose set arrives, rules 3 and 4 per group, and each sets a sticky
flag of the eye in ``warp_status``.

.. list-table::
   :header-rows: 1

   * - bit
     - flag
     - rule
     - reason
   * - 0
     - ``span``
     - Vtop_hi - Vtop_lo is at most 7 rows, where Vtop_hi is V at y = 0 for the column (0 or 2047) and the mvy of the set that give the largest value, and Vtop_lo alike for the smallest
     - the rows that one output row needs, support included, span at most 12, so four slots stay free for the writer
   * - 1
     - ``scale``
     - b2 lies in 15/16 to 17/16
     - below 15/16 the output falls behind the input by more than the strip holds (585 / b2 cycles per source row against 645 at the engine's capacity)
   * - 2
     - ``offset``
     - floor(Vtop_lo / 2^18), the exact row of Vtop_lo, is at least -8
     - while the output's rows are clamped to row 0, no slot is released; 8 rows at 585 cycles fill at most 12 slots at 645
   * - 3
     - ``window``
     - every group fits its window
     - 32 columns serve a horizontal scale up to 1.85 at H = 4 and 1.57 at H = 6
   * - 4
     - ``vsplit``
     - the row bases of a group differ by at most one
     - two window reads serve a group
   * - 5
     - ``tail``
     - the rounded row of V at y = 1919, for the column and the mvy that give the largest value, is at most 2044
     - no output row above the bottom tile row reads row 2047, so at most 128 output rows wait for the field's last row (see Field pacing)

Fields that break a rule are still processed to their end, with defined
samples, and rows that the strip cannot hold are lost and counted.

Strip
-----

Banks
~~~~~

The strip holds 16 rows of 2048 samples for each of six planes. Plane
P = 3 eye + color owns eight macros (k, p) with k = row mod 4 and p = word
mod 2. Row r sits in slot s = r mod 16, and word w of it is at address
{s / 4, w / 2} (two bits, then six bits). Macro (P, k, p) is bank
number 8P + 2k + p. A window reads all eight macros of one plane. A strip write
touches one macro.

Marks
~~~~~

Each plane has a field tag (f, q), a released mark rel, a written mark wr and
a lost bit per slot. Rows below rel are released. Rows from rel up to wr are
resolved: written or lost. A row of at least rel + 16 has no slot. Every row
from rel + 16 up to wr is lost, and takes its lost bit when rel passes it by.

A row packet for plane P, field (f, q), row r, is handled at its header:

#. If the plane's tag is not (f, q): when the plane's previous field is done
   (released by the scheduler) and the scheduler holds the eye's pose set for
   (f, q), as the field in progress or as the next set, the plane takes tag
   (f, q), rel = wr = the field's first needed row, and clears its lost bits.
   Otherwise the packet is dropped and counted, and nothing else changes.
   After a core reset every plane is done and has no tag.
#. If r is outside the field's needed rows, or r is below wr, the packet is
   dropped and not counted.
#. If r is at least rel + 16, the packet is dropped and counted, and rows wr
   to r are lost.
#. Otherwise the payload is written into slot r mod 16. Rows from wr up to r
   are lost (their packets never arrived).

The row is committed when the column after its payload is a good header and no
word of the packet had its error bit: wr becomes r + 1. The commit takes effect
only once the packet's last column has been written to its bank, so a row is
never read before it is whole. A row that is not
committed is lost, and wr becomes r + 1 too. A lost row counts in
``lost_rows``.

Each eye has an input field, the (f, q) of the last good row header that
started a field for it. The eye's first row header after a core reset starts
one. A later good row header starts a new field when its (f, q) is neither
the input field nor the field that precedes the input field (see Field
sequence), and its (f, q) becomes the input field.

A field is ended by a good row header of its eye whose (f, q) is neither that
field nor the field that precedes it, so that the scheduler can finish the
field: every row of it from wr up to its last needed row is lost, and wr is
set past it. The scheduler's field in progress is ended so at every such
header. If its plane has not taken its tag, because none of its rows reached
the strip, the plane first takes the tag with rel = wr = the field's first
needed row, so every needed row is lost and the field is output with 0 in
every sample. The previous input field is ended at a header that starts a new
field, while its plane holds its tag.

Needed rows and release
~~~~~~~~~~~~~~~~~~~~~~~

When a pose set arrives, the scheduler computes the field's needed rows from
its coefficients and the extreme mvy of its vector set:

- Vlo is V at y = 0, x = 0 or 2047 (whichever gives the smaller b1 x), with the smallest mvy.
- Vhi is V at y = 2047, x = 0 or 2047 (whichever gives the larger b1 x), with the largest mvy.
- The needed rows are clamp(floor(vlo) - 1, 0, 2044) to clamp(floor(vhi) + 2, 0, 2047), with vlo and vhi the rounded rows of Vlo and Vhi. The lower bound stops at 2044 because no window starts below that row.

At the start of output row y the scheduler raises rel of the field's plane to
clamp(floor(v) - 1, 0, 2044), v being the rounded row of V at y, at the x of
Vlo and with the smallest mvy, when that is higher. No later output row of a
supported field needs a lower row. A release is made only after every read of
the released rows has been granted, so a freed slot is never written before
its last read. When the field's last group has been read,
the plane is released whole and marked done.

Field sequence
--------------

Each eye has its own field sequence and its own scheduler state. The pose
buffer holds a current and a next set per eye. When an eye has no field in
progress and its next set is valid, the scheduler starts that field: it
checks that the set's tag is the eye's expected next field (any tag is
accepted for the eye's first field after reset), loads the set into the
partitions (``fld_load``), and walks rows 0 to 2047, groups 0 to 255. A set
with another tag is discarded and counted. The expected next field after
(f, q) is (f + 1, q) for f below 5 and (0, not q) after f = 5.

A group is issued when the rows R to R + 3 of each of its reads are resolved,
and the output buffer has room for it. A row that is already released, has no
slot, or lies past the field's last needed row counts as lost, so that a group
of an unsupported field never waits for ever.

Field pacing
~~~~~~~~~~~~

An eye's next field starts only when its current field's last group has
been read. Until the next field has started and released its first needed
row, its plane holds 16 rows from that row on, and a later row of the field
finds no slot. The host therefore leaves at least 64 us between the end of
the last row packet of a field (row 2047 of both eyes) and the header of the
next field's first row packet. It sends rows at no more than the link rate,
and ``sample_ready`` is high from the field's last row until the next field's
row 16. Each cycle in which it is low adds a cycle to the gap.

The gap is set by the longest tail of a supported field, the longest head of
the next one, and the next field's 16 slots. Both eyes' groups are issued one
a cycle, so an output row of both eyes takes 512 cycles.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
     - derivation
   * - tail
     - 66,048
     - By the tail rule at most 128 output rows read row 2047, and at most two more read row 2046, which arrives 645 cycles earlier, so the field's output ends at most 129 x 512 cycles after its last row is committed. The groups that read row 2047 have row base 2044 and do not split, and the next field's rows are written to other planes.
   * - head
     - 5,632
     - With Vtop_lo at -8 rows and b2 = 15/16 (offset and scale rules), rel first rises above the field's first row at the start of output row 11 (v = -8 + 11 x 15/16 = 2.3), 11 x 512 cycles after the field starts.
   * - latencies
     - 300
     - start of the next field, evaluation of its first groups and the release of its rows
   * - slots
     - -10,320
     - the next field's rows 0 to 15 arrive while it waits, one row pair every 645 ns
   * - sum
     - 61,660
     - the least gap in ns

The 64 us required leave 2.3 us of margin. A next field whose first
needed row is above row 0 gains 645 ns for each row before it, since those
rows are dropped without a slot. At 720 fields per second the field period is
1,388,889 ns, and the 2,048 row pairs of a field take 1,320,960 ns at the
link rate and 1,321,753 ns at its lowest rate (see Rates), which leaves a
host at least 67.1 us for the gap.

Bank arbitration
~~~~~~~~~~~~~~~~

Reads and writes are granted in the cycle of their request. Both are granted
when they are on different planes. On one plane the read wins. While the
writer's queue holds 2 or more of its 4 columns, the scheduler requests no new group's
read on the writer's plane from its next decision on (the read already chosen,
and the second read of a split group, still go ahead). With both eyes active the scheduler
alternates eyes group by group, so writes rarely wait.

Output stalls
~~~~~~~~~~~~~

When ``sample_ready`` is low the output buffer fills, and the scheduler stops.
The strip keeps taking rows until a plane has no free slot. For any supported
field at least 4 slots are free, so ``sample_ready`` may stay low for 2,000
cycles with no row lost. A longer stall loses whole rows, which are counted,
and the output resumes in order when ``sample_ready`` rises, with 0 for the
samples that need a lost row. When the stall lets the rows of a later field
arrive before its pose set reaches the scheduler, every row of that field is
lost, and the field ends at the first row header of a field after it (see
Marks).

Link
----

Capture and alignment
~~~~~~~~~~~~~~~~~~~~~

Lane data is registered on the falling edge of lane_rclk, in the middle of its
valid window, and again on the rising edge. When ``invert`` is set every bit is
inverted. The aligner keeps the last two 20-bit words and looks for K28.5 (in
either disparity) at each of the 20 bit offsets. While unlocked, a K28.5 at the
offset of the previous hit counts a hit, and one at any other offset restarts
the count at 1 there. After ``lock hits`` consecutive hits at one offset the
lane locks at that offset. The word of the edge in which a hit moves the
offset is taken at the new offset, so the running disparity at the lock is the
one that the line leaves at its word boundary. While locked, ``unlock errors`` consecutive words
with an error unlock it. A word whose second symbol is K28.5 is a word with an
error, as a comma at an odd code-group position is in IEEE 802.3 clause 36,
because it shows the lane locked one symbol off (after the PHY's bit stream
moved by 10 bits, for example). A locked lane passes every word that is not
idle to the elastic buffer.

After a lane reset the aligner stays in reset until the lane's working copy
of ``lane_config`` has been loaded from the ring, so the lane never locks on
the default copy. A core reset alone does not hold it: the lane runs on the
default until the ring loads the copy again.

Decoding
~~~~~~~~

Two decoders decode the first and the second symbol of each word, the second
with the disparity that the first leaves. A symbol that is not in the code
table is a code error, and decodes as data byte 0, which no check relies on. A valid symbol of the wrong disparity is a disparity
error, and the running disparity then follows the symbol received. Only a
locked lane decodes, so code and disparity errors count only while it is
locked. After a code error the running disparity follows the received group by
the clause's sub-block rules.

Elastic buffer
~~~~~~~~~~~~~~

The elastic buffer holds 16 words, written in lane_rclk and read in core_clk.
Its write and read pointers count modulo 64 and cross in Gray code through
two-stage synchronizers. The core side reads one word a cycle whenever the
buffer holds at least one word and the deskew buffer is not full. A word that
arrives at a full elastic buffer is lost and counted in ``overflows``.

``dsk_wptr_gray`` is a separate register holding the same Gray count as the
write pointer. It goes to deskew control.

Two-sided reset
~~~~~~~~~~~~~~~

The elastic buffer is cleared from either side by a handshake. Neither
pointer is cleared by a reset directly: each is cleared only while the other
side is known to ignore it, so a Gray pointer never changes by more than one
bit while the other side watches it.

- The lane side stops writing while its own reset is active, and reports that
  reset to the core side. When it sees the core side's hold request it clears
  its write pointer and its Gray copy, and reports ``held``.
- The core side raises its hold request on a core reset, on
  ``dsk_flush_req``, or when it sees the lane side's reset. While it holds,
  it stops reading, clears the deskew buffer and raises ``dsk_flush``. Once
  it sees ``held`` it clears its read pointer and waits until its write
  pointer synchronizer shows the cleared pointer. It drops
  the hold request when every cause has gone and ``held`` has been seen.
- The lane side resumes writing only after it sees the hold request drop and
  its configuration has been loaded.

Deskew
~~~~~~

Each partition's deskew buffer holds 32 words. It is popped only by deskew
control, and ``dsk_word`` shows the popped word in the next cycle.

Deskew control synchronizes each lane's ``dsk_wptr_gray`` next to its
partition, converts it to binary, and delays it by 4 cycles. The delayed count
less the words popped is the number of words that deskew control may pop. The
delay covers the elastic buffer's own synchronizer and read, so every counted
word is already in the deskew buffer. While ``dsk_flush`` is high, and for 4
cycles after it falls, the lane's count and synchronizer are held at zero.

Alignment:

#. Deskew control pops each lane on its own until the word popped is a header
   word (first symbol K28.3), and then stops that lane.
#. A stopped lane's count is the number of words waiting behind its header.
   Idle words are not written, so a count does not grow while the host
   pauses, and the time between the lanes' stops is bounded as well. The
   bound is ``skew window`` words at 2.5 ns a word, which is 2.5 x ``skew
   window`` core_clk cycles rounded up (25 cycles at the default of 10
   words). When every lane has stopped within that bound of the first lane's
   stop, while no count exceeds ``skew window`` words, the lanes are aligned.
   When a count exceeds it, or the bound passes before every lane has
   stopped, every stopped lane pops on and the alignment starts again at the
   next header. This restart is not counted in ``realign_count``. A count
   that reaches 32 is a link fault also while the lanes align, so with a
   skew window of 31 a skew beyond it counts in ``realign_count``.
#. Once aligned, all eight lanes are popped together, a column a cycle, when
   each lane's count is above zero. The first column after an alignment is the
   header column on which the lanes stopped.

While aligned, a column in which some but not all lanes show a header word
loses the alignment, counts in ``realign_count``, and restarts it. So does
``dsk_flush`` from any lane (after a lane reset, for example). A lane that
loses lock, or a count that reaches 32 (a full deskew buffer), is a link
fault: deskew control raises ``dsk_flush_req`` to every lane for one cycle,
which clears every lane's buffers through the handshake, counts in
``realign_count``, and restarts the alignment. The link has no flow control,
so deskew control never stops popping for any other reason.

Twenty nanoseconds of lane-to-lane skew is eight words. The deskew buffer
holds that, two words of synchronizer margin, and the count delay, with room
to spare: 8 + 2 + 2 words of the 32.

Configuration and status
------------------------

Each configuration register has a master copy in its ring node. A ring reset
keeps it. A core reset returns it to its default. The domain that uses a
register keeps a working copy, loaded by a handshake from the master copy
after each write, after a core reset, and when the domain leaves reset, before
it accepts data again. A domain waits for that load after its own reset, so
it never runs with a copy that differs from its register. A lane waits with
its aligner held, as Capture and alignment states. After a core reset alone
the lanes run on the default copy until the ring loads them, as the Interface
document's Reset of one domain states.

Status values cross into the ring domain by a handshake that each domain
repeats, so every node answers a read from its own copy in the same ring
cycle.

Resets
------

Every domain has its own asynchronous reset input, synchronized at each level
by a two-stage synchronizer that asserts at once and releases on the domain's
clock. All other flip-flops have synchronous resets, but for the bicubic
filter's tap register in each partition: its reset gate lay on the window
bus's path from the partition pin, which missed setup by 10.4 ps (run
lane-final-3). It loads only on a capture, so after a reset it holds what it
held until the first capture, and the products of that reach ``smp_data``
only with ``smp_valid`` low, which the output collector ignores. In the shift mode the
synchronized resets are held inactive, so that every flip-flop shifts. The
effect of each reset alone is tabled in the Interface document.

At the top, the synchronized core reset reaches each core_clk unit (deskew
control, parser, strip writer, motion-vector table, pose buffer, scheduler,
band stage, banks, output buffer and the core side of the register node)
through a reset copy of its own: one flip-flop that asserts with the
synchronizer and releases one core_clk edge after it. Every unit thus leaves
reset in the same cycle, three core_clk edges after ``core_rst_n`` rises, and
each unit's reset net is timed within one cycle from a register that
placement puts among the unit's flops. A single synchronizer output fanned
out over the die missed setup by 809.6 ps at placement (run top-place-5).

Control across the die
----------------------

The bank array is about 570 um wide, and deskew control serves eight lanes
along 880 um of the band. A decision that reaches every macro or every lane
therefore gets a cycle of its own, with little logic between its registers
and the long nets. Three units are built that way. None of them changes the
cycle at which anything in this document happens. Without this structure
the worst paths of the top missed setup at placement by 231.5 ps (bank write
enable), 200 ps (released mark rise) and 195 ps (deskew pop count) (run
top-place-7).

Bank write enable
~~~~~~~~~~~~~~~~~

The strip writer holds the column at the head of its queue in the ``wr_``
registers. When the head is granted they take the next column of the queue,
or the column being queued if that is the next one, and an empty queue loads
the column being queued. Each macro's write enable is decoded from these
registers and turned off by a read of its plane. It has the form of the
read's chip enable, a decode of registers and one gate ahead of the net
across the array, and does not wait for ``wr_grant``, which goes to the
writer only.

Released mark rise
~~~~~~~~~~~~~~~~~~

One plane's rise is picked in a cycle in which nothing else touches that
plane, and its marks are registered. The rows that enter the slot window
when rel rises to its target (rel + 16 up to the lower of target + 16 and
wr) are worked out from those registers in the next cycle, and the rise is
applied in the cycle after, so that a plane's released mark rises one cycle
after its pick. The length of
each run of lost rows, whether from a rise, a row with no slot or the end of
a field, is the smallest of two or three differences of registers, each
clamped to 0 to 16. That equals the clamped difference of the run's bounds
and needs no compare ahead of a subtraction.

Deskew decisions
~~~~~~~~~~~~~~~~

Every value that depends on all eight lanes is registered one cycle before
the cycle that uses it: the aligned column pop (aligned, and every lane
holding a word), every lane stopped at a header, any lane stopped at a
header, a stopped lane past the skew window or the first stop past its
bound, a hold on any lane, a link fault, and whether any or all of the held
words are header words. Each lane's next state uses only these
registers and its own, so the logic of one cycle crosses the band once. The
column pop of the next cycle is decided from the words that every lane will
hold with the present pop and without it, and the present pop selects
between the two.

Pipeline and latency
--------------------

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - 0
     - scheduler requests a window read and announces the group, the arbiter grants it, macro addresses are registered at the macros and the announcement in the band
   * - 1
     - macro read, plane multiplexer, window register in the middle of the band; the announcement reaches the partitions' group registers
   * - 2
     - window bus to the west and east halves of the band, into one window register for each half; partitions add their column step to lane 0's position, round, and register tap indices
   * - 3
     - window bus from its half's register to each partition, tap select, tap register
   * - 4 to 6
     - vertical filter
   * - 7 to 9
     - horizontal filter
   * - 10
     - round and clamp, ``smp_`` output register
   * - 11, 12
     - collection registers across the band
   * - 13
     - output buffer
   * - 14
     - ``sample_valid`` from the port register

The window takes two register stages in the band. Placed at SS, one register
in the middle of the band left 1,234 ps from it to the pins of ``u_lane0``
against the partition's 550 ps budget, so the bus is registered again in the
middle of each half, where no partition is more than about a quarter of the
die away. The announcement takes the same extra stage, so the window reaches
the partition two cycles after its announcement.

The scheduler computes the position sums U and V of lane 0 of each group and
announces them with the read. Since U and V are affine in x, lane L's sums are
lane 0's plus L a1 and L b1, so each partition holds only its two column steps
per eye (L a1 + 2048 and L b1 + 2048, the rounding constant included), loaded
from ``fld_step`` when a field starts, and adds one of them in cycle 2. The
products that are common to the eight lanes are made once, in the scheduler.

A field-row request reaches its first samples at ``sample_valid`` 14 cycles
after it, within the 18 allowed. An assertion in the output collector holds
every group that finds the output buffer empty and ``sample_ready`` high to
that latency, in every testbench run. At the ports the same path is measured
from the lane pins: with no lane-to-lane skew and an idle output, the first
group of a field leaves at most 64 cycles after the last word of the header
column that commits the last source row that the field's first output row
needs has reached the lane pins. That covers the lane side (about 5 lane
cycles), the elastic buffer and deskew count (about 8 cycles), the parser and
the writer's commit (about 8 cycles), the scheduler's decision (about 3 cycles)
and the 14 cycles above.

Internal interfaces of the top
------------------------------

These fix the boundaries between the top's units, so that each unit can be
written and tested alone. All are in core_clk and all signals are registered
at their source unless stated.

Deskew control to parser:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - function
   * - ``col_valid``
     - 1
     - a column popped from all eight lanes
   * - ``col_data``
     - 128
     - column bytes, byte 2L and 2L+1 from lane L
   * - ``col_k``
     - 16
     - K flag of each byte
   * - ``col_err``
     - 1
     - some word of the column has its error bit
   * - ``col_first``
     - 1
     - first column after an alignment; the parser drops any packet in progress

Parser to strip writer and motion-vector table:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - function
   * - ``pkt_start``
     - 1
     - a good header of a row or motion-vector packet
   * - ``pkt_type``, ``pkt_eye``, ``pkt_color``, ``pkt_field``, ``pkt_parity``, ``pkt_row``
     - 2, 1, 2, 3, 1, 11
     - header fields with ``pkt_start``
   * - ``pay_valid``, ``pay_index``, ``pay_data``
     - 1, 7, 128
     - payload column and its index in the packet
   * - ``pkt_end``, ``pkt_good``
     - 1, 1
     - the column after the payload; good when it is a good header and no word of the packet had an error
   * - ``hdr_good``
     - 1
     - any good header column (null headers too), for field-change detection

Strip writer and scheduler to bank arbiter:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - function
   * - ``wr_req``, ``wr_plane``, ``wr_bank``, ``wr_addr``, ``wr_data``
     - 1, 3, 3, 8, 128
     - strip write to macro (plane, bank = 2k + p) at address; the writer's queue head, held in registers
   * - ``wr_grant``
     - 1
     - combinational, same cycle
   * - ``wr_urgent``
     - 1
     - writer's queue holds 2 or more columns
   * - ``rd_req``, ``rd_plane``, ``rd_row_base``, ``rd_word_base``
     - 1, 3, 11, 7
     - window read
   * - ``rd_grant``
     - 1
     - combinational, same cycle; always 1 with ``rd_req``

The bank array takes per macro chip enable, write enable, address and data
from the arbiter, registered at the macros' pins, and returns the window
register ``win_data`` at the end of cycle 1. The plane select that gates the
macros' outputs into it is registered once for each slice, beside the slice's
banks. The top registers it again into
``window_west`` (for ``u_lane0`` to ``u_lane3``) and ``window_east`` (for
``u_lane4`` to ``u_lane7``) at the end of cycle 2, and the scheduler's
``fld_`` and ``grp_`` outputs into the ``announce_west_`` and
``announce_east_`` registers in the band, one copy for each half in the same
way. Macro (k, p) of plane P drives
slice 2k + p of the window, bits 128 (2k + p) + 127 to 128 (2k + p), with
column byte b of the bank word in bits 8b + 7 to 8b of its slice.

Scheduler and strip writer share the plane marks through ports of the writer:
the scheduler reads each plane's tag, rel, wr, lost bits and done flag, and
writes ``rel_update`` (plane, value) and ``field_done`` (plane). The needed
rows of each eye's next set and of its field in progress go from the scheduler
to the writer with their tags.

The output collector gives the scheduler one credit per free entry of its
16-group output buffer, taken when a group's last read is decided and returned
when the group leaves the buffer for the port register. The loop is then 16
cycles, so 16 credits sustain one group a cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - core_clk
     - ``core_clk``, northwest corner
     - 1.000 ns
     - everything not listed below
   * - lane_rclk_k
     - ``lane_rclk_k``, south edge of ``u_lane`` k
     - 2.499 ns
     - capture, aligner, decoders, elastic-buffer write side, ``dsk_wptr_gray``
   * - ring_clk
     - ``ring_clk``, north edge
     - 10 ns
     - ring nodes
   * - scan_clk
     - ``scan_clk``, west edge
     - 10 ns
     - every flip-flop in the shift mode

The lane PHY's recovered clock has a duty cycle of 45% to 55% (Lane PHY
view), so the falling edge is 1.124 ns to 1.374 ns after the rising edge, and
lane data captured there has at least 0.12 ns of setup at the pins and 1.33
ns of hold before clock insertion.

The lane, ring and core clocks are asynchronous to each other and to every
other lane. The crossings are the 24 Gray buses, the reset synchronizers, the
two-sided reset handshake and the configuration and status handshakes. Every
Gray bit is bounded to 800 ps with a spread of 200 ps per bus.

Modes
~~~~~

In the functional mode ``scan_mode`` and ``scan_en`` are 0. In the shift mode
both are 1, and clock multiplexers at each level replace core_clk, lane_rclk and
ring_clk by scan_clk. Every flip-flop is on a chain. The die has eight chains:
chain c runs from ``scan_in[c]`` through a segment of the top and then through
``u_lane`` c to ``scan_out[c]``. A lockup latch sits wherever a chain passes
from one clock tree to another. Clock gates are the kit's integrated clock gate
behind a wrapper, with the test enable on ``scan_en``.
