First synthesis and placement
=============================

Run ``lane-h4-synth``, ``lane-h2-synth``, ``lane-h4-place`` and
``top-synth-1``, all on commit ad9391d.

The partition synthesized to 43,662 cells at H_TAPS = 4 and 34,020 at
H_TAPS = 2, against a planned 25,000. The largest units at H_TAPS = 4 were the
tap select (13,167 cells), the filter (12,848) and the coordinate unit
(9,493), whose six products are the same in every partition but for the
column term. The top's own logic came to 84,656 cells against the
specification's 32,000 (48,000 allowed at synthesis), of which 31,248 were
the scheduler's three coordinate units.

Placed at H_TAPS = 4, the partition missed setup by 284.7 ps, with every
failing path starting at the coordinate products:

::

    u_lane_datapath/u_window_control   -284.7  .../lost$_SDFF_PN0_/D  from u_coord_unit/v_column[9]
    u_lane_datapath/u_coord_unit        -41.5  .../u_row[27]$_DFF_P_/D from eye_q
    u_lane_datapath/u_bicubic_filter    -11.5  .../tap_sample[1][53]/D from win_data[229]

Two changes followed. H_TAPS was set to 2, the value that brings the
partition nearest 25,000 cells. The products common to the eight lanes moved
into the scheduler: it announces lane 0's exact position sums with each read,
and each partition adds its own column step (lane index times a1 and b1, with
the rounding constant), which it loads with the field. This removes the
coordinate unit's products from every partition and moves the group
announcement back into the read's request cycle.
