Hold buffers by class
=====================

``scripts/hold_classes`` sorts the hold buffers of a layout (instances named
``hold<N>`` by the timing repair) by the endpoint that each one delays: the
inputs of one SRAM, a scan link (a flop's SI or SE pin), a port, or a register
to register path. It fails on a buffer that it cannot classify, and on more
buffers than ``--max``. It was seen to fail on a copy of the route-8 DEF with
one hold buffer changed to an AND gate (``1 hold buffers not classified``), and
on route-8 itself with ``--max 8000``.

Route-8, before the hold work
-----------------------------

The layout signed off as signoff-5 (``build/flow/final/pdcch_frontend.def`` of
route-8), 113,408 logic cells::

  class                               buffers  most used
  SRAM u_aggressor_ram                    101  BUFx2 60, BUFx4 41
  SRAM u_llr_ram_0                         67  BUFx2 54, BUFx4 13
  SRAM u_llr_ram_1                         44  BUFx2 29, BUFx4 15
  SRAM u_llr_ram_2                        505  BUFx4 274, BUFx2 231
  SRAM u_serving_ram                      546  BUFx4 293, BUFx2 253
  SRAM u_statistics_ram                   546  BUFx4 319, BUFx2 227
  SRAM u_tone_ram_0                       171  BUFx2 108, BUFx4 63
  SRAM u_tone_ram_1                         2  BUFx2 2
  SRAM u_tone_ram_2                        34  BUFx2 34
  SRAM u_tone_ram_3                         7  BUFx2 7
  ports                                   330  BUFx2 174, BUFx4 156
  register to register                   1106  BUFx2 664, BUFx4 442
  scan links                            21591  BUFx2 14636, BUFx4 6955
  SRAM inputs, all macros                2023
  total                                 25050

Scan links hold 86% of the buffers. A link from one flop's QN to the next SI
has about 15 ps of hold slack at FF when both flops share a clock leaf
(``SDFHx1`` clock to QN 29 ps against an SI hold of up to 12 ps), so the 20 ps
global margin of the repair, and not the links themselves, bought about one
buffer for each of the 22,911 flops. The chains were stitched by location
before the tree existed, and the skew between leaves added to that.

Gap between the estimate and extraction
---------------------------------------

``scripts/hold_gap.tcl`` times the route-8 layout at FF twice in one session,
once on the placement estimate that the repair at the tree step uses and once
on the extracted parasitics, and writes the hold slack of every endpoint. The
table gives the gap (estimate less extraction) for the endpoints whose
estimated slack was under 30 ps, where the repair works, in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints (slack under 30)
     - Gap, 95th percentile
     - Gap, largest
   * - Register to register (D pins)
     - 3,331
     - 2.0
     - 19.9
   * - Scan links (SI pins)
     - 16,672
     - 2.4
     - 15.4
   * - Data inputs (worst path from each input port)
     - 101
     - 15.9
     - 19.9
   * - SRAM inputs (largest of the ten macros)
     - 81 (statistics), 15 (tone 0)
     - 11.9 (tone 2)
     - 11.9

The data inputs gap comes from the ``serving_data`` port nets, whose extracted
hold came out up to 27 ps below the estimate, and the SRAM inputs from the
macros' clock nets. The margins of the next layout follow from this table: the
repair's own margin is 3 ps for register and scan links, the SRAM inputs get
9 ps more and the data inputs 13 ps more (16 ps in all), and what remains after
routing is repaired on extracted wires by the ECO stage.

Runs after the change
---------------------

Every run below orders the scan chains by clock leaf after the tree is built
(``flow/scan_order.tcl``), which cut the links between leaves from about 2,000
to 180 a chain, and repairs hold with the class margins above and the ECO stage
on the routed layout. They differ in how the SRAM clock pins are tapped from
the register tree. The SRAM leads are the extracted arrivals before the register
mean at SS from ``scripts/clock_report.py``. Power is the vectorless estimate of
the layout's grid analysis at SS; the workload power of the sign-off run was
measured on route-8 and on the final layout only (``runs/signoff.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - SRAM taps
     - Hold buffers
     - Register skew at SS (ps)
     - SRAM leads (ps)
     - Cell area (um2)
     - Power, vectorless (mW)
   * - route-8
     - leaf feed of the nearest register, buffer at the macro
     - 25,050
     - 25.8
     - 2.8 early to 10.7 late
     - 37,356
     - not run
   * - route-9
     - walked up to the level nearest the plan, buffer at the macro
     - 2,157
     - 40.5
     - 37 to 84
     - 35,689
     - 342
   * - route-10
     - as route-9, buffer beside the tap's driver
     - 4,916
     - 29.7
     - up to 80, two memories late
     - 35,942
     - 353
   * - route-11
     - any ungated tree net, by arrival and distance, buffer at the macro
     - 2,630
     - 44.2
     - up to 45
     - 35,867
     - 348
   * - route-12
     - isolated branch with repeaters, up to three levels up
     - 2,804
     - 20.2
     - up to 24
     - 35,829
     - 358
   * - route-13
     - isolated branch with repeaters, up to six levels up
     - 1,866
     - 21.4
     - 35 to 62
     - 35,739
     - 348

Route-9 showed the cost of a long stub on a tap. Three SRAM buffers at the
macros hung on ``clknet_2_1__f_core_clk`` and two on ``clknet_leaf_2_core_clk``,
and 5,526 registers below those nets came 10 to 20 ps late, which spread the
register skew to 40.5 ps. Moving the buffer to the tap's driver (route-10)
cleared the skew but left an unbuffered wire of up to 200 um before the 25 fF
pin, and two memories came late, with 963 and 718 hold buffers at their inputs.
Route-12 isolates the tap with a ``BUFx4`` beside its driver and carries the
clock to the macro on ``BUFx12f`` repeaters at most 60 um apart. That kept the
register skew at 20 ps, and route-13, which may climb six levels, brought the
leads to within a few ps of the plan of 40 to 60 ps.

Route-13 by class (``scripts/hold_classes``)::

  class                               buffers  most used
  SRAM u_aggressor_ram                      8  BUFx2 8
  SRAM u_llr_ram_2                         38  BUFx2 32, BUFx4 6
  SRAM u_serving_ram                      194  BUFx4 109, BUFx2 85
  SRAM u_statistics_ram                    45  BUFx2 39, BUFx4 6
  ports                                   354  BUFx2 178, BUFx4 176
  register to register                    726  BUFx2 520, BUFx4 206
  scan links                              501  BUFx2 395, BUFx4 106
  SRAM inputs, all macros                 285
  total                                  1866

Route-9 by class::

  SRAM u_aggressor_ram 14, u_llr_ram_2 59, u_statistics_ram 4
  ports 454, register to register 986, scan links 640, total 2,157

The ECO stage on route-9 found two FF hold misses on extracted wires (worst
-1.8 ps), added 78 buffers and routed them in one round (+8.9 ps after). On
route-13 it found none (+9.1 ps at FF, +18.8 ps setup at SS before and after).

The ports class stays near 350 buffers. Those are the data and AHB inputs,
whose minimum input delay of 0 ps lands on port registers clocked at the mean
arrival, with 16 ps of margin in the layout. The scan links that still need a
buffer (about 500) are the links between leaves and the chain ends at the
ports.

Against the aim
---------------

.. list-table::
   :header-rows: 1

   * - Aim
     - Route-8 (signoff-5)
     - Route-13 (signoff-6)
   * - Fewer than 8,000 hold buffers
     - 25,050
     - 1,866
   * - Hold at FF at least +5 ps, both modes
     - +4.1 ps
     - +8.9 ps
   * - Setup at SS at least +20 ps, both modes
     - +27.4 ps
     - +23.1 ps
   * - No more SLVT
     - 10,458 cells (9.2%)
     - 10,093 cells (11.1%)
   * - Standard cell area
     - 17,757 um2
     - 15,931 um2
   * - Power on the workload (TT)
     - 79.1 mW
     - 79.1 mW

The SLVT share rose although 365 fewer cells are SLVT, because 23,000 LVT hold buffers
left the count. Setup at SS is 4.3 ps below route-8's and still above the aim; its
worst path is an adder path of the search space (``runs/paths.rst``). The workload
power is 79.1 mW on both layouts.

Release 1.1 (route-14)
----------------------

Route-14 gates the SRAM clocks, so each branch now starts at the macro's clock gate
and its tap lies about one tree level higher (``runs/power.rst``). The ECO stage aims
at 22 ps of setup and 10 ps of hold, and the threshold voltage stage follows it. By
class (``scripts/hold_classes``)::

  SRAM u_aggressor_ram                     13  BUFx2 13
  SRAM u_llr_ram_2                         15  BUFx2 11, BUFx4 4
  SRAM u_statistics_ram                    22  BUFx2 14, BUFx4 8
  ports                                   464  BUFx2 259, BUFx4 202, HB2xp67 2
  register to register                    927  BUFx2 492, HB1xp67 263, BUFx4 154
  scan links                              715  BUFx2 438, HB1xp67 181, BUFx4 70
  SRAM inputs, all macros                  50
  total                                  2156

The SRAM inputs need 50 hold buffers against 285 on route-13, because every lead lies
between 43 and 78 ps. The other classes grew by 525 buffers. Route-13 had no delay
cells, and route-14 has 446 (``HB1xp67``, ``HB2xp67``), which only the ECO stage
inserts, for its hold aim of 10 ps. Hold at FF
is +11.8 ps and setup at SS +26.2 ps at signoff-9, and register skew at SS is 23.9 ps.
