Project checks
==============

The sign-off command judges each level alone. The scripts in
``scripts/checks`` cover the targets that it does not measure: timing and
clock trees across the hierarchy, the Gray buses, the SLVT share, the top
floorplan, the four-state reset behaviour of the RTL and the scan chains. Each
prints one result line per item and ends with ``CHECK PASS name`` or
``CHECK FAIL name: reason``, and exits with 0 only on a pass.

Every check is run through ``scripts/checks/run_check.py NAME -- COMMAND``,
which fails the check on a crash, a time-out (``--timeout``, one hour by
default) or output that does not end in the pass line. A missing or unreadable
input fails the check in the script itself.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 12 20 14 18 18 18

   * - check
     - target
     - script
     - run
     - reads
     - does not cover
   * - flat_timing
     - WNS of setup and hold at least 0 in ``func`` and ``shift``
     - ``flat_timing.tcl``
     - ``sta -exit``, once for each mode and corner (SS and FF)
     - both levels' final netlists and SPEF, the top's SDC of the mode, the kit's Liberty of the corner
     - recovery, removal, slew and capacitance limits, which the sign-off command judges
   * - clock_table
     - core_clk insertion 595 ps or less and skew 100 ps or less, lane_rclk 350 ps and 80 ps
     - ``clock_table.tcl``
     - ``sta -exit``, once for each corner, with the ``func`` SDC (and ``shift`` for scan_clk)
     - as flat_timing
     - the falling edge, latches and clock-gate enable pins; ring_clk and scan_clk are tabled without a limit
   * - gray_report
     - every bit of the 24 Gray buses 800 ps or less, spread 200 ps or less in each bus
     - ``gray_report.tcl``
     - ``sta -exit``, once for each corner, with the ``func`` SDC
     - as flat_timing
     - crossings other than the Gray buses
   * - slvt_share
     - SLVT cells 25% or less of all standard cells
     - ``slvt_share.py``
     - ``slvt_share.py TOP.v LANE.v`` (or ``.odb``)
     - netlists or databases of both levels
     - cells added after the netlist was written
   * - floorplan_targets
     - partitions flush with the south edge in a row, channels 12 um or less, partition utilization 54% +-2, banks in two rows of facing pairs (MY, R0), top up to M7 and partitions up to M6
     - ``floorplan_targets.tcl``
     - ``openroad -exit``
     - the top's placed database and the partition's placed database
     - the partition's own floorplan targets, which the partition flow checks
   * - four_state_sim
     - no control output of the top or of a partition boundary is X or Z after reset
     - ``four_state_sim.py`` with ``four_state_harness.sv``
     - ``four_state_sim.py``
     - ``designs/warp_engine.json`` (else ``rtl/`` and ``models/``), the kit's ICG model
     - data outputs, and any behaviour under traffic
   * - scan_shift_sim
     - every chain shifts a known pattern after its own length, and every scan flop is on a chain
     - ``scan_shift_sim.py`` with ``scan_shift_harness.sv``
     - ``scan_shift_sim.py TOP.v LANE.v``
     - both levels' scan-stitched netlists, the kit's Liberty
     - capture, timing of the shift, and chain order

Inputs of the timing checks
---------------------------

The three ``sta`` checks read one corner and one mode a session, as the
sign-off command does, and take their inputs from the environment so that the
Makefile can set them.

.. list-table::
   :header-rows: 1

   * - variable
     - content
   * - ``CHECK_TOP_NETLIST``, ``CHECK_LANE_NETLIST``
     - final netlists of ``warp_engine`` and ``warp_lane``
   * - ``CHECK_TOP_SPEF``, ``CHECK_LANE_SPEF``
     - parasitics of each level at the corner; the partition's file is read once for each instance with ``read_spef -path``
   * - ``CHECK_SDC``, ``CHECK_MODE``
     - the top's SDC of the mode, and the mode's name (``func`` or ``shift``)
   * - ``CHECK_CORNER``
     - ``SS``, ``TT`` or ``FF``; every flavour of the kit's Liberty of that corner is read, with the fakeram views
   * - ``CHECK_REPORT``
     - optional file for the worst paths of flat_timing
   * - ``CHECK_GRAY_BUSES``, ``CHECK_GRAY_WIDTH``
     - optional replacement of the bus list (name and first-stage pattern, ``{k}`` for the lane) and of the width 6

Each check first asks OpenSTA which loaded nets lack parasitics, and fails
on any. Two kinds are not counted: an input port that nothing reads (the
pose word's reserved bits), and a net of one top input port whose loads all
lie in one partition copy and are annotated by its SPEF. Such a net is
joined by abutment: the partitions stand on the die's south edge, each
``lane_data``, ``lane_rclk`` and ``lane_rst_n`` pin lies under its top pin,
and the top has no wire on the net and no SPEF entry for it (176 nets, run
``top-droute-2``).

A typical call is::

    CHECK_TOP_NETLIST=... CHECK_LANE_NETLIST=... CHECK_TOP_SPEF=... CHECK_LANE_SPEF=... \
    CHECK_SDC=constraints/warp_engine.func.sdc CHECK_MODE=func CHECK_CORNER=SS \
      scripts/checks/run_check.py flat_timing -- sta -no_init -threads 4 -exit scripts/checks/flat_timing.tcl

floorplan_targets reads ``CHECK_TOP_DB`` and ``CHECK_LANE_DB``. Where a
database holds no routing yet, the routing layers are taken from the flow's
setting in ``CHECK_TOP_MAX_LAYER`` and ``CHECK_LANE_MAX_LAYER``, and a missing
setting fails the item.

Method
------

Insertion delay is the arrival of the rising edge at each register and macro
clock pin, counted from the clock port. The SDC's source latency is removed
first. Registers in the functional mode that no clock reaches fail the table.
In the shift mode a clock gate whose test enable is held at 1 passes no rising
edge in OpenSTA, so registers behind gates are counted there but not judged.

A Gray bus is found from its first synchronizer stage (``meta`` in
``cdc_sync``): ``u_wptr_sync`` and ``u_rptr_sync`` in each elastic buffer, and
``g_lane[k].u_wptr_sync`` in deskew control for the copy ``dsk_wptr_gray``.
The launching register is the single startpoint behind each stage's D pin,
because synthesis may merge a Gray register with an equal one. A bit that has
more than one startpoint fails, and so does a register that launches bits of
two buses, since the specification makes ``dsk_wptr_gray`` a separate register.
Each bit is given its own loose ``set_max_delay`` from its clock pin, which
outranks the SDC's bound between the clocks, so the data delay is the arrival
at D less the launching clock pin's arrival, with derates and propagated
clocks. A crossing that the SDC makes a full false path is not reported by
OpenSTA and fails the check. The check runs once a corner, so a bit passes when
it passes at every corner, which is the same as holding its largest delay to
the limit. The spread is judged at each corner.

The four-state harness holds every input at a known value, runs all clocks,
applies all resets together and then core, ring and each lane reset alone,
and watches the controls from the first release on, about 600 core cycles in
all. The project's own model of the ICG cell is left out for the kit's.

The shift harness puts ``scan_mode`` and ``scan_en`` at 1, stops the
functional clocks and shifts all eight chains together on ``scan_clk``. A
flush with zeros shows each chain's inversion parity at ``scan_out``, a
walking one gives its length, and a 64-bit pattern must then come out after
that length, inverted where the parity is odd. The cell models are built at
run time by Yosys from the kit's Liberty, with a model of each ICG cell, which
Yosys leaves out. The sum of the chain lengths must equal the number of scan
flops in the netlists. Flops without a scan twin fail, except those with an
asynchronous reset, which the kit cannot scan and which are listed.

Tests
-----

``tests/checks/run_bad_inputs.sh`` builds small netlists, parasitics and
layouts with ``tests/checks/make_fixtures.py`` under ``build/checks/test``,
runs each check on a good input that it must pass and on a bad one that it must
fail for the stated reason, and fails otherwise. It also shows that the runner
fails a command that times out or crashes after printing a pass line.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
   * - flat_timing
     - a 6 kohm, 160 fF net on a core_clk path; a missing partition SPEF
   * - clock_table
     - a 4 kohm, 150 fF core_clk net into ``u_lane3``
   * - gray_report
     - a 9 kohm net on bit 3 of lane 5's ``dsk_wptr_gray``
   * - slvt_share
     - ``tests/checks/slvt_heavy.v``, half SLVT
   * - floorplan_targets
     - a lifted partition, a 20 um channel, a bank in R0 where MY belongs, a pin and a wire on M8, 32% utilization
   * - four_state_sim
     - ``tests/checks/four_state/warp_engine_unreset.sv``, with ``sample_valid`` never reset
   * - scan_shift_sim
     - chain 5 cut at its top segment, and one flop without scan
