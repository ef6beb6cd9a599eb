Integration notes
=================

``warp_engine`` is delivered as a hard block with its GDS, LEF, Liberty views,
netlists, SPEF, the constraints of both modes and the lane PHY view. This
document gives what the chip top must provide and what it can rely on. The
ports and their budgets are tabled in the Interface document, and the
floorplan in the Top floorplan document.

Hand-off views
--------------

``make handoff`` collects the views below into ``build/handoff`` from the
final databases, with a SHA-256 manifest. It needs the final top database,
so it runs after ``make signoff`` or ``make top-final``. The partition's own
views stay inside the block's GDS and are not handed off.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``warp_engine/warp_engine.gds``
     - the top's final stage, with the partition's and the kit's GDS merged in
   * - abstract
     - ``warp_engine/warp_engine.lef``
     - ``write_abstract_lef`` on the final database (``flow/top/views.tcl``)
   * - timing
     - ``warp_engine/warp_engine_{slow,typical,fast}.lib``
     - ``write_timing_model``, one session per corner, from the functional SDC without drivers, uncertainty or derates
   * - netlist
     - ``warp_engine/warp_engine.v``
     - the top's final database, with the partitions as instances of ``warp_lane``
   * - parasitics
     - ``warp_engine/warp_engine.spef``
     - ``extract_parasitics`` on the top's final database
   * - constraints
     - ``warp_engine/warp_engine.func.sdc``, ``warp_engine/warp_engine.shift.sdc``
     - ``write_sdc`` from the committed constraints (``flow/top/handoff_sdc.tcl``), so that no procedure of the project's sign-off tools is needed to read them
   * - lane PHY view
     - ``lane_phy/lane_phy.sv``, ``lane_phy/lane_phy.lib``, ``lane_phy/lane_phy.lef``
     - ``views/lane_phy/`` as committed

The top's timing view times the functional mode. The shift mode is covered
by the shift SDC alone, which the chip's test insertion reads with the
netlist.

Clocks and resets
-----------------

The chip PLL drives ``core_clk`` at the northwest corner. Each lane PHY drives
its own ``lane_rclk_k`` into the south edge under ``u_lane`` k, with a duty
cycle of 45% to 55%. ``ring_clk`` comes from the chip's register-ring master at
100 MHz. All three kinds of clock are asynchronous to each other, and every
crossing inside the block is synchronized. ``scan_clk`` is used in the shift
mode only. The constraints hold ``scan_clk`` low in the functional mode and
``core_clk``, ``ring_clk`` and every ``lane_rclk_k`` low in the shift mode,
since the block's clock multiplexers deselect them and an unused clock
reaches no register.

Each reset input is asynchronous and is synchronized inside the block at
each level. Any reset may be asserted alone at any time. The effect of each
is tabled in the Interface document. ``ring_clk`` must run whenever a domain
leaves reset, since every working copy of configuration is loaded through it.
Between resets it may stop.

Lane PHY
--------

The PHY sits outside the die, directly south of each partition, and abuts the
die's south edge. Its LEF abstract places its ``lane_data`` and ``lane_rclk``
pins opposite the block's own. Its Liberty view states the clock-to-output
window of ``lane_data`` (0.2 ns to 1.0 ns after the rising edge of its
recovered clock) and the duty cycle, which the block's constraints rely on
for the falling-edge capture. The behavioral model produces a recovered clock
with its own ppm offset and delivers the received bits 20 at a time at an
arbitrary bit offset.

Host and pose unit
------------------

The host must send the row packets of the two eyes alternately with both
eyes' fields in step, a null header and the idle words after it before every
pause (specification, Columns and packets), the least gap of the
specification's Field pacing between the fields, and the motion-vector
packet of a frame before the pose sets of the frame's first field. Traffic for one eye alone
is served in order, but at a lower rate (see the specification's Rates).

The pose unit must deliver each field's coefficient set at least 128 core
cycles before the field's first row packet reaches the block, and must keep
every set within the specification's supported warp. A set that breaks a rule is processed with
defined output and flagged in ``warp_status``.

Power
-----

The block has one supply pair, VDD and VSS, at 0.7 V nominal. The chip's
bumps feed the top's mesh on M9 at a 50 um pitch. The static drop budget of 2%
is shared as 1.5% in the top and 0.5% in each partition, with 3 mW assumed
for each SRAM macro.

Scan
----

In the shift mode ``scan_mode`` and ``scan_en`` are 1 and ``scan_clk`` clocks
every flip-flop. The block has eight chains, ``scan_in[c]`` to ``scan_out[c]``.
The kit's scan flip-flop has only an inverted output, so a chain may invert
its data. The number of inversions and the length of each chain are reported
by the scan shift simulation.
