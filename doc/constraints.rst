Timing constraints
==================

The constraints of ``pdcch_frontend`` are in ``constraints/``. Each mode has a
short file that sets the clock periods, the scan port delay and the value of
``scan_en``, and then reads ``pdcch_frontend_common.sdc``, which holds the
clocks, port budgets and crossings in that order. Times are in ps and
capacitances in fF, the units of the ASAP7 libraries. Read every file from the
project root, because the mode files name the common file by that path.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 14 32

   * - File
     - ``core_clk``
     - ``fabric_clk``
     - ``scan_en``
     - Used by
   * - ``pdcch_frontend_func.sdc``
     - 889
     - 2500
     - 0
     - synthesis, sign-off mode ``func``
   * - ``pdcch_frontend_shift.sdc``
     - 5000
     - 5000
     - 1
     - sign-off mode ``shift``
   * - ``pdcch_frontend_flow.sdc``
     - 889
     - 2500
     - free
     - floorplan, placement and the later layout steps

The layout file leaves ``scan_en`` free and times it against both clocks, so
that timing repair also sees the shift paths and fixes their hold. It also
stops the layout on any name in the constraints that matches nothing.

Hold margins of the layout
--------------------------

The timing repair before routing works on estimated wires, so each class of
hold endpoint gets the margin that the gap between estimate and extraction
showed for that class on the route-8 layout (``runs/hold.rst``). The margins
apply in the layout file only, and the repair of the routed layout reads the
same file with ``hold_class_margins`` at 0.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Endpoints
     - Gap, 95th percentile (ps)
     - Margin (ps)
     - Set by
   * - Register to register and scan links
     - 2.0 and 2.4
     - 3
     - ``HOLD_SLACK_MARGIN``
   * - SRAM inputs
     - up to 11.9
     - 12
     - 9 ps more hold uncertainty on the macro clock pins
   * - Data and AHB inputs
     - 15.9
     - 16
     - minimum input delay of -13 ps

The larger gaps of a few endpoints in each class (up to 20 ps) are left to the
repair on extracted wires after routing (``make eco``), which aims at 10 ps of
hold and 22 ps of setup slack at FF and SS. Those aims leave room above the floors
of +8 ps hold and +20 ps setup for the threshold voltage stage that follows
(``make recover``), which swaps SLVT cells to LVT until setup reaches its floor.

Clocks
------

The two clocks are asynchronous to each other. Setup uncertainty is 27 ps on
``core_clk`` and 75 ps on ``fabric_clk``, hold uncertainty 8 ps on both. Cells
and nets carry a derate of 5%, early and late. The SRAM macros have a typical
view only, so their cell delays carry 10% instead, and every slack that rests on
an SRAM path is an estimate.

Ports
-----

Input and output delays count from the mean clock arrival at the registers
(``at_mean_arrival``), so insertion delay cancels and the port registers must
sit within the clock skew limit of that mean. The minimum delay is 0 on every
port.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Ports
     - Clock
     - Delay
     - Side
   * - ``tone_*``
     - ``core_clk``
     - 400 in
     - west, from the FFT
   * - ``serving_*``
     - ``core_clk``
     - 445 in
     - west, from the channel estimator
   * - ``soft_*`` (``soft_ready`` in, the rest out)
     - ``core_clk``
     - 578
     - east, towards the Viterbi decoder
   * - ``ahb_*``
     - ``fabric_clk``
     - 1000
     - north
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``core_clk``
     - 178 (1000 in shift)
     - west
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``fabric_clk``
     - 178 (1000 in shift)
     - west

The scan port delay is 20% of the core period in the functional timing and 20%
of the shift period in shift mode. In functional mode the scan ports carry no
data, so paths from ``scan_in`` and to ``scan_out`` are false there.

Every input, the clocks included, is driven by ``BUFx4_ASAP7_75t_L``, the
repeater that a neighbouring block puts at its edge. Every output drives
10 fF. That load is one repeater input (0.53 fF) and about 50 um of wire at
0.17 fF/um, the distance to the first repeater outside the block.

Exceptions
----------

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Paths
     - Constraint
     - Reason
   * - ``fabric_clk`` to ``core_clk`` and back
     - at most 889 ps, no hold
     - Every crossing is a request or acknowledge into a two-flop synchronizer
       or a bus held stable until the handshake returns. One core period lets
       a bus settle before the synchronized request captures it.
   * - ``core_rst_n``, ``fabric_rst_n`` to their synchronizers
     - at most 600 ps, no hold
     - The resets are asynchronous. The bound allows a buffered route from the
       middle of the north edge to the far corner of the core.
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - false
     - No functional data while ``scan_en`` is held at 0.
   * - ``scan_en``
     - case analysis, 0 in ``func``, 1 in ``shift``
     - The mode's value of the scan enable.

Both bounds ignore clock latency. There is no false path between the clocks
and no clock group.

The 1.2 GHz speed grade
-----------------------

The speed grade ``pdcch_frontend_1g2`` (release 1.3) is release 1.2's function closed
at 833 ps. Its constraints are in ``grade_1g2/``. Each of its mode files sets the
periods and the scan port delay, reads ``constraints/pdcch_frontend_common.sdc`` as
release 1.1 does, and then reads ``grade_1g2/pdcch_frontend_1g2_budgets.sdc``, which
sets the core-clock port budgets and the crossing bounds again for the shorter period.
A later port delay or path bound on the same ports and clocks replaces the earlier one,
in the timer and in the hand-off constraints that ``make grade-views`` derives. The
shift mode is release 1.1's file unchanged, since shift runs at 5.0 ns in both parts.
Uncertainties, derates, case analysis, drivers, loads, the reset bound and the layout's
hold margins by class are release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 28

   * - File
     - ``core_clk``
     - ``fabric_clk``
     - ``scan_en``
     - Used by
   * - ``grade_1g2/pdcch_frontend_1g2_func.sdc``
     - 833
     - 2500
     - 0
     - synthesis, sign-off mode ``func``
   * - ``constraints/pdcch_frontend_shift.sdc``
     - 5000
     - 5000
     - 1
     - sign-off mode ``shift``
   * - ``grade_1g2/pdcch_frontend_1g2_flow.sdc``
     - 833
     - 2500
     - free
     - floorplan, placement and the later layout steps

The neighbouring FFT, channel estimator and Viterbi decoder run on the same faster
clock, so each core-clock port keeps its share of the cycle. The budget is that share
of 833 ps, rounded up to the ps; ``ahb_*`` keeps 1.0 ns on the fabric clock.

.. list-table::
   :header-rows: 1
   :widths: 32 14 12 14 14 14

   * - Ports
     - Clock
     - Share
     - Release 1.2 (889 ps)
     - Exact at 833 ps
     - Speed grade
   * - ``tone_*`` in
     - ``core_clk``
     - 45%
     - 400
     - 374.85
     - 375
   * - ``serving_*`` in
     - ``core_clk``
     - 50%
     - 445
     - 416.5
     - 417
   * - ``soft_ready`` in, other ``soft_*`` out
     - ``core_clk``
     - 65%
     - 578
     - 541.45
     - 542
   * - ``ahb_*``
     - ``fabric_clk``
     - 40% of 2.5 ns
     - 1000
     - 1000
     - 1000
   * - ``scan_in``, ``scan_out`` in ``func``
     - both
     - 20%
     - 178
     - 166.6
     - 167

The minimum delays stay 0, counted from the mean register arrival. As in release 1.1,
the one scan port delay also serves chain 7 on the fabric clock, where the scan ports
are false paths in ``func`` anyway.

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - Paths (speed grade)
     - Constraint
     - Reason
   * - ``fabric_clk`` to ``core_clk`` and back
     - at most 833 ps, no hold
     - As in release 1.1: every crossing is a request or acknowledge into a two-flop
       synchronizer or a bus held stable until the handshake returns, and one core
       period, now 833 ps, lets a bus settle before the synchronized request
       captures it.
   * - ``core_rst_n``, ``fabric_rst_n`` to their synchronizers
     - at most 600 ps, no hold
     - Unchanged: the bound is a route across the same outline, not a share of the
       period.
   * - ``scan_in``, ``scan_out`` in mode ``func``
     - false
     - No functional data while ``scan_en`` is held at 0.
   * - ``scan_en``
     - case analysis, 0 in ``func``, 1 in ``shift``
     - The mode's value of the scan enable.
