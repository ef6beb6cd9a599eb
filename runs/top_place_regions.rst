Top placement with the band registers held in regions
=====================================================

Runs ``top-place-2`` and ``top-place-3`` on commit 7455280 (the window
registered twice in the band), with the partition's abstract of
``lane-place-3``. The die came to 862.92 x 321.84 um with 10.37 um channels.

Global placement held four groups of registers in INCLUSIVE regions in the
band: the middle window register, ``window_west`` and ``window_east`` in the
middle of their halves, and the announcement stage. Both attempts failed in
the detailed placer after ``repair_design`` had inserted about 16,000
buffers:

::

    [ERROR DPL-0017] cannot place instance u_bank_array/win_data\[32\]$_DFF_P_.
    [INFO DPL-0034] Detailed placement failed on the following 594 instances:
    [INFO DPL-0035]  max_length14224

The first failure came from two regions sharing one box (the middle window
register and the announcement stage), which were then merged into one
region. The second came from repair buffers, which join no group and which
the placer keeps out of the regions; adding the buffers found inside a
region's box to its group before legalizing cut the failures from 952 to 594
but did not clear them. Each attempt took about 19 minutes, most of it in
``repair_design``.

The regions were taken out again, so the band registers are placed by the
global placer alone (run ``top-place-4``). Holding them where the window
timing needs them is still open: the next attempt should size each box for
its registers and the buffers that repair adds there, or place the registers
as fixed rows before global placement.

``top-place-4`` placed without the regions. At SS on ideal clocks it missed
setup by 792.9 ps (TNS -3.54 us), worst on the status handshake from
core_clk into ring_clk in the top's ring registers and on the reset
synchronizers' fan-out. Window cycle 1 met with 354.2 ps to spare; the
report script still names the single window register for cycle 2 and found
no path, so cycle 2 is not measured on this placement. The Gray copies from
the partition pins to their synchronizers spread 63 to 64 ps per bus. The
trunk estimate to the far partition pin (1,039 um, seven SLVT BUFx12f on the
M7 wire model) gave 303.5 to 338.0 ps on the rising edge, against the plan's
320 ps.

::

    wns max -792.87
    tns max -3536805.00
    core_clk port (15.984, 321.34) to ... core_clk (798.576, 65.14): 1038.792 um, 7 BUFx12f_ASAP7_75t_SL, wire model M7
    (core_clk ^) r 303.52:337.98 f ---:---

The picture ``warp_engine_place.png`` is of this placement.
