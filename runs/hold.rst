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
