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
input fails the check in the script itself, and so does a line of an input
that the script cannot read.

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
     - WNS of setup and hold at least 0 in ``func`` and ``shift``, registers behind clock gates included, and every partition exception applied to every copy
     - ``flat_timing.tcl`` with ``flat_design.tcl``, ``partition_exceptions.tcl`` and ``clock_gate_liberty.tcl``
     - ``sta -exit``, once for each mode and corner (SS and FF)
     - both levels' final netlists and SPEF, the SDC of the mode of each level, the kit's Liberty of the corner (the SEQ files through a copy, see Clock gates)
     - recovery, removal, slew and capacitance limits, which the sign-off command judges
   * - clock_table
     - core_clk insertion 595 ps or less and skew 100 ps or less, lane_rclk 350 ps and 80 ps
     - ``clock_table.tcl``
     - ``sta -exit``, once for each corner (SS, TT and FF), with the ``func`` SDC
     - as flat_timing, without the partition's SDC
     - the falling edge, latches and clock-gate enable pins. ring_clk and scan_clk are tabled without a limit.
   * - gray_report
     - every bit of the 24 Gray buses 800 ps or less, spread 200 ps or less in each bus
     - ``gray_report.tcl``
     - ``sta -exit``, once for each corner (SS, TT and FF), with the ``func`` SDC
     - as clock_table
     - crossings other than the Gray buses
   * - slvt_share
     - SLVT cells 25% or less of all standard cells
     - ``slvt_share.py``
     - ``slvt_share.py TOP.v LANE.v`` (or ``.odb``)
     - netlists or databases of both levels
     - cells added after the netlist was written
   * - floorplan_targets
     - partitions flush with the south edge in a row, channels 12 um or less, partition utilization 54% +-2 at the floorplan, banks in two rows of facing pairs (MY, R0), top up to M7 and partitions up to M6
     - ``floorplan_targets.tcl``
     - ``openroad -exit``
     - the top's placed database, the partition's floorplan and placed databases
     - the partition's own floorplan targets, which the partition flow checks
   * - four_state_sim
     - no control output of the top or of a partition boundary is X or Z after reset
     - ``four_state_sim.py`` with ``four_state_harness.sv``
     - ``four_state_sim.py``
     - ``designs/warp_engine.json`` (else ``rtl/`` and ``models/``), the kit's ICG model
     - data outputs, and any behaviour under traffic
   * - scan_shift_sim
     - every chain shifts a known pattern after the length traced in the netlists, and every scan flop and every multiplexed reset flop is on exactly one chain
     - ``scan_shift_sim.py`` with ``scan_shift_harness.sv``
     - ``scan_shift_sim.py TOP.v LANE.v``
     - both levels' scan-stitched netlists, the kit's Liberty
     - capture, timing of the shift, and the order of flops within a segment

Inputs
------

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
     - parasitics of each level at the corner. The partition's file is read once for each copy with ``read_spef -path``.
   * - ``CHECK_SDC``, ``CHECK_MODE``
     - the top's SDC of the mode, and the mode's name (``func`` or ``shift``)
   * - ``CHECK_LANE_SDC``
     - the partition's SDC of the same mode, whose timing exceptions flat_timing applies to every copy
   * - ``CHECK_CORNER``
     - ``SS``, ``TT`` or ``FF``. Every flavour of the kit's Liberty of that corner is read, with the fakeram views.
   * - ``CHECK_BUILD``
     - folder for the parasitic annotation report and the Liberty copies of flat_timing, ``build/checks`` by default
   * - ``CHECK_REPORT``
     - optional file for the worst paths of flat_timing
   * - ``CHECK_GRAY_BUSES``, ``CHECK_GRAY_WIDTH``
     - optional replacement of the bus list (name and first-stage pattern, ``{k}`` for the lane) and of the width 6

floorplan_targets reads databases written by OpenROAD.

.. list-table::
   :header-rows: 1

   * - variable
     - content
   * - ``CHECK_TOP_DB``
     - the top's placed or final database
   * - ``CHECK_LANE_DB``
     - the partition's placed or final database
   * - ``CHECK_LANE_FLOORPLAN_DB``
     - the partition's floorplan database (``2_floorplan.odb``)
   * - ``CHECK_TOP_MAX_LAYER``, ``CHECK_LANE_MAX_LAYER``
     - the flow's routing layer setting of each level, needed where a database holds no routing yet
   * - ``CHECK_CHANNEL_UM``
     - optional channel limit, 12 um by default

A typical call is::

    CHECK_TOP_NETLIST=... CHECK_LANE_NETLIST=... CHECK_TOP_SPEF=... CHECK_LANE_SPEF=... \
    CHECK_SDC=constraints/warp_engine.func.sdc CHECK_LANE_SDC=constraints/warp_lane.func.sdc \
    CHECK_MODE=func CHECK_CORNER=SS \
      scripts/checks/run_check.py flat_timing -- sta -no_init -threads 4 -exit scripts/checks/flat_timing.tcl

``make own-checks-run`` runs every check on the sign-off folders as they
stand.

Parasitics of the flat design
-----------------------------

Each ``sta`` check fails on a loaded net without parasitics. OpenSTA annotates
a net that crosses a partition boundary from one level only, and which level
depends on the order of reading, so the check looks three times.

.. list-table::
   :header-rows: 1

   * - when
     - what fails
   * - after the top's SPEF, before the partition's
     - a top driver whose net has no entry in the top's SPEF. Once a copy's SPEF is read, OpenSTA takes the copy's network for the whole of a net that enters the copy, and a missing top segment would not show.
   * - in the text of the partition's SPEF, before it is read
     - a partition port whose net inside reaches a cell and has no ``D_NET`` in the partition's SPEF. The names are read through the SPEF's name map. OpenSTA takes the top's network for the whole of such a net, so its report would not show the gap.
   * - after every SPEF
     - a driver that OpenSTA reports unannotated or partly annotated

Two kinds of net are not counted. An input port that nothing reads (the pose
word's reserved bits) needs no parasitics. A net of one top input port whose
loads all lie in one partition copy is joined by abutment: the partitions
stand on the die's south edge, each ``lane_data``, ``lane_rclk`` and
``lane_rst_n`` pin lies under its top pin, and the top has no wire on the net
and no SPEF entry for it (176 nets, run ``top-droute-2``). The partition's
SPEF annotates the rest of it, and the same net seen from inside the copy is
not counted either.

Partition exceptions
--------------------

flat_timing times the top's constraints over both levels. The clocks, port
delays, drivers, loads and case analysis are the top's, and the partition's
timing exceptions are added for every copy. ``CHECK_LANE_SDC`` is read in a
safe interpreter that keeps ``set_max_delay``, ``set_min_delay``,
``set_false_path`` and ``set_multicycle_path`` and drops the other SDC
commands of a partition. Any other command, an object query that cannot be
translated, time units other than ps or a ``source`` of any file but the
sign-off's port budget helpers stop the read and fail the check. The
partition's constraints hold 16 exceptions in ``func`` and 2 in ``shift``, so
128 and 16 are applied.

.. list-table::
   :header-rows: 1

   * - in the partition's SDC
     - in copy N at the top
   * - clock ``lane_rclk``
     - clock ``lane_rclk_N``
   * - other clocks
     - the top's clock of the same name
   * - pin or cell
     - the same object under ``u_laneN``
   * - port, in ``-from``, ``-through`` or ``-to``
     - ``-through`` the copy's boundary pin

A port given as a ``-through`` ranks below any of the top's exceptions on the
same path that names a clock, pin or port, so the top's constraints govern
the paths that cross the boundary. An exception that names only clocks keeps
its rank and must name the copy's own ``lane_rclk_N`` on one side. Between
two clocks that the copies share it would reach the top's own paths, and it
fails. The check also fails when ``lane_rclk_N`` clocks a register outside
copy N.

Every translated exception must find its objects and at least one path,
constrained or not. A ``-hold`` exception counts a path that has only a
recovery check. False paths for both checks are held back while the paths are
looked for, because they hide their paths from every later search, and set
afterwards. OpenSTA ranks exceptions by their form, not by their order.

An exception without a path is accepted only when it names partition ports
and the top holds every one of them constant. Each port must be a partition
input whose net outside the copy is driven by tie cells alone (a driver whose
Liberty function is 0 or 1, such as TIEHIx1 and TIELOx1), or is a constant of
the netlist without a driver. Case analysis does not count, because it holds
a port in one mode only. The check prints each accepted exception with the tie
cell or constant of each port, under the reason "held constant at the top". In
the design this applies to the two ``grp_lane_id`` exceptions of each copy,
since the top ties the strap to the copy's lane number. Every other exception
without an object or a path is printed, and fails the check after the timing
figures.

Clock gates
-----------

The kit's ICG gives its rising arc from CLK to GCLK only without a ``when``
condition, beside two falling arcs with conditions on ENA and SE. OpenSTA
drops the arc without a condition once a constant makes one of the others
true, so with ``scan_en`` held at 1, as the shift SDC holds it, no rising edge
passes a gate and no path into or out of a register behind one is timed.
flat_timing therefore reads each SEQ Liberty of the corner through a copy,
written to ``CHECK_BUILD`` at run time and deleted once read, in which the
CLK to GCLK arcs carry no condition. All three arcs then stay in both modes,
as they do in the functional mode while the enable is free, so a falling
edge takes the later or earlier of the kit's falling arcs, which differ by at
most 1.3 ps in ``ICGx1_ASAP7_75t_R``, the design's only gate. The check fails
if a SEQ file holds no ICG cell.

``scan_en`` stays held at 1, because that keeps the shift mode's timing right:
every scan flop times its scan input alone, and the gates' enable checks,
which an open gate makes void, are left out. Freeing ``scan_en``, as the
partition flow does for its repairs, would also time the functional inputs of
the scan flops and the gates' enable pins against scan_clk, paths that do not
exist while shifting. The top's shift-hold repair and its final timing
reports read the same copies.

Utilization
-----------

The partition plan sets the outline from the cell area at 54% utilization,
so floorplan_targets judges utilization at the floorplan in the same way. It
takes the synthesized cells of ``CHECK_LANE_FLOORPLAN_DB``, counts each plain
flop at the area of its scan twin, leaves out fillers, antenna cells and
decaps, and divides by the core area before taps are inserted. The target is
54% +-2. The placed core must have the same area as the floorplan core,
otherwise the outline item fails. The placed figure is printed beside the
judged one and is not judged, because repair, the clock tree and the port
buffers add cells after the outline is fixed (57.5% in run ``own-checks-1``).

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

Scan chains
-----------

scan_shift_sim first traces each chain in the netlists, from ``scan_in[c]``
through the top's segment, ``u_lane c`` and back to ``scan_out[c]``. The trace
passes buffers, inverters, delay cells, scan multiplexers and latches, and
from a scan multiplexer it passes the buffers, inverters and delay cells that a
repair may put before the flop's D. A chain that ends, forks, loops or passes
another copy fails. The expected length of
each chain is the cycle in which a bit from ``scan_in`` reaches ``scan_out``,
in the harness's timing: rising edges at whole cycles, falling edges half a
cycle later, and a latch open while the clock is low passes its bit at the
next falling edge at the latest. In the design's chains each element then
adds the following stages.

.. list-table::
   :header-rows: 1

   * - element
     - stages
   * - scan flop, rising or falling edge
     - 1
   * - flop with asynchronous reset behind a scan multiplexer on D
     - 1
   * - falling-edge flop after a rising-edge flop in the same shift cycle
     - 0, it takes the bit half a cycle later
   * - lockup latch (DLLx1) at a change of tree and before ``scan_out``
     - 0

In the design the expected lengths add up to the scan flops of both levels
with two corrections. The top's 16 reset synchronizer flops (DFFASRHQN, no
scan twin) take their scan input through a multiplexer and are stages of the
top's segments, which adds 16. Each partition's segment ends in its 20
falling-edge capture flops, the first of which takes its bit half a cycle
after the rising-edge flop before it, so each copy shifts one cycle fewer
than its flops, which removes 8. The check prints these counts for each chain.

The shift harness puts ``scan_mode`` and ``scan_en`` at 1, stops the
functional clocks and shifts all eight chains together on ``scan_clk``. A
flush with zeros shows each chain's inversion parity at ``scan_out``, a
walking one gives its length, and a 64-bit pattern must then come out after
that length, inverted where the parity is odd. The cell models are built at
run time by Yosys from the kit's Liberty, with a model of each ICG cell, which
Yosys leaves out.

The simulated length of each chain must equal its traced length. Every scan
flop and every reset flop behind a scan multiplexer must lie on exactly one
chain. Flops without a scan twin fail, except those with an asynchronous
reset and no multiplexer (the partition's reset synchronizers), which the kit
cannot scan and whose number is printed.

Tests
-----

``tests/checks/run_bad_inputs.sh`` builds small netlists, parasitics, layouts
and constraints with ``tests/checks/make_fixtures.py`` under
``build/checks/test``. It runs each check on good inputs that it must pass and
on bad ones that it must fail for the stated reason, and fails otherwise. The
partition exceptions of the fixtures are those of the project's own
constraints.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - check
     - input
     - expected result
   * - flat_timing
     - good fixture at SS and at FF
     - pass
   * - flat_timing
     - the partition exceptions of ``shift`` in place of ``func``, so the partition's crossings are timed as synchronous
     - fail, setup WNS -157.0 ps, hold WNS -29.6 ps
   * - flat_timing
     - a 6 kohm, 160 fF net on a core_clk path
     - fail, setup WNS
   * - flat_timing
     - a missing partition SPEF
     - fail, cannot be read
   * - flat_timing
     - a top SPEF without ``ring_clk``, ``pop_3`` and ``sample_ready``
     - fail, parasitics missing at ring_clk and 2 more drivers
   * - flat_timing
     - a partition SPEF without ``smp_valid``
     - fail, parasitics missing at warp_lane port smp_valid
   * - flat_timing
     - a partition SDC with one exception more, on a synchronizer that the partition lacks
     - fail, 8 of 136 partition exceptions match nothing
   * - flat_timing
     - a top that ties ``grp_lane_id`` of each copy by tie cells (copy 5 by netlist constants)
     - pass, with 16 exceptions held constant at the top
   * - flat_timing
     - the same top, with two exceptions more that find no path, from ``dsk_pop`` and from ``grp_lane_id`` with ``lane_rst_n``
     - fail, 16 of 144 partition exceptions match nothing
   * - flat_timing
     - a partition with a register behind a clock gate and one fed from it, in ``shift`` at SS and at FF (``tests/checks/warp_engine.shift.sdc``: scan_clk at ``core_clk``, ``scan_en`` at 1)
     - pass
   * - flat_timing
     - the same at SS, with a 4 kohm, 150 fF gated clock net in the partition
     - fail, hold WNS -1772.5 ps in shift
   * - clock_table
     - good fixture
     - pass
   * - clock_table
     - a 4 kohm, 150 fF core_clk net into ``u_lane3``
     - fail, core_clk insertion
   * - gray_report
     - good fixture
     - pass
   * - gray_report
     - a 9 kohm net on bit 3 of lane 5's ``dsk_wptr_gray``
     - fail, lane 5 dsk spread
   * - slvt_share
     - good fixture
     - pass
   * - slvt_share
     - ``tests/checks/slvt_heavy.v``, half SLVT
     - fail, over 25%
   * - floorplan_targets
     - good fixture, 54.2% at the floorplan and 57.3% placed
     - pass
   * - floorplan_targets
     - a lifted partition, a 20 um channel, a bank in R0 where MY belongs, a pin and a wire on M8, 32.8% at the floorplan
     - fail, south edge, channels, bank pairs, top pins, top wires, partition utilization
   * - four_state_sim
     - good RTL fixture
     - pass
   * - four_state_sim
     - ``tests/checks/four_state/warp_engine_unreset.sv``, with ``sample_valid`` never reset
     - fail, 1 control outputs unknown
   * - scan_shift_sim
     - good fixture with multiplexed reset flops, falling-edge capture flops and lockup latches
     - pass
   * - scan_shift_sim
     - chain 5 cut at its top segment, and one flop without scan
     - fail, chain 5 traced broken, chain 5 broken, 1 flops without scan
   * - scan_shift_sim
     - a partition scan flop on the inverted core clock, which shifts one cycle short of its traced stages
     - fail, chain 0 length 10, expected 11
   * - run_check
     - a command that prints the pass line and then runs past its time-out
     - fail, timed out
   * - run_check
     - a command that prints the pass line and then crashes
     - fail, died of signal
