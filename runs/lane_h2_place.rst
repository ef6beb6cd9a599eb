Partition placement on the shared-coordinate RTL
================================================

Run ``lane-h2-place`` on commit 7dc926e, ``make lane-place lane-timing`` with
4 threads.

With the coordinate products moved to the scheduler and H_TAPS at 2, the
partition synthesized to 26,083 cells (3,006 um2). The floorplan set the core
to 92.88 x 63.18 um from that area at 54% and the 1,209 north-edge pins, so
the partition is 95.04 x 65.34 um.

The first attempt stopped at pin placement:

::

    Error: pins.tcl, 93 north pins end at 92.457 um, inside the corner keep-out of a 94.608 um edge

The outline had no slot for the track snap of the first pin, and the new pin
count left an odd half. Two slots were added to the edge width. The second
attempt stopped at the place check, which found the constraints still naming
the removed group ports:

::

    FAIL unmatched/func: 3 constraints match nothing: {port 'grp_x*' not found.} {port 'grp_y*' not found.} {port 'grp_mv*' not found.}

After the constraints followed the ports, the check failed the outline's
utilization at 52.1%. It measured the placed logic, from which placement had
removed and resized buffers, against a target that the floorplan sets on the
synthesized cells. The check now judges the outline on the floorplan's own
measure and holds the placed logic to the target plus one point.

.. list-table::
   :header-rows: 1

   * - figure
     - H_TAPS 4, first RTL
     - H_TAPS 2, shared coordinates
   * - synthesized cells
     - 43,662
     - 26,083
   * - outline (um)
     - 101.1 x 102.1
     - 95.0 x 65.3
   * - cells after placement
     - 43,722
     - 24,725
   * - WNS / TNS at SS (ps)
     - -284.7 / -5,012
     - -4.3 / -4.3
   * - worst hold before repair (ps)
     - -8.2
     - -9.3
   * - SLVT share
     - 31.7%
     - 24.8%

The one remaining setup miss is from ``win_data`` into the tap register, 4.3
ps at SS with ideal clocks, within the 5% of the period that placement is
held to. Hold is repaired after the clock tree. Nothing here is routed.
