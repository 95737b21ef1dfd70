Synthesis cell counts
=====================

Cell counts per unit of the complete RTL, at run placement-3. The counts come
from a synthesis that keeps the module hierarchy (``make synth`` writes them to
``build/flow/synth/unit_cells.txt``). The flat netlist that the layout reads
has 112,890 cells, 24,706 registers and 19.5% SLVT cells, and misses the
889 ps clock by 83 ps before any layout repair.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Unit
     - Cells
     - Registers
     - SLVT
   * - ``u_input_side``
     - 29,897
     - 6,395
     - 3,462
   * - ``u_candidate_combiner``
     - 20,228
     - 7,250
     - 1,988
   * - ``g_lane[0].u_equalizer_lane``
     - 18,533
     - 2,118
     - 6,792
   * - ``g_lane[1].u_equalizer_lane``
     - 18,430
     - 2,118
     - 6,614
   * - ``u_equalizer_control``
     - 12,509
     - 2,788
     - 431
   * - ``u_serving_writer``
     - 5,528
     - 1,485
     - 1,203
   * - ``u_register_file``
     - 1,729
     - 447
     - 1
   * - ``u_config_shadow``
     - 1,017
     - 424
     - 2
   * - ``u_phase_sequencer``
     - 727
     - 202
     - 8
   * - SRAM wrappers (ten)
     - 4,359
     - 1,443
     - 8
   * - top level and reset synchronizers
     - 96
     - 4
     - 2
   * - Total
     - 113,053
     - 24,674
     - 20,511

The hierarchical total differs from the flat one by a few hundred cells,
because the flat synthesis optimizes across unit borders. Each SRAM wrapper
holds the read data register in front of its macro (193 flops for a tone RAM,
where synthesis drops the unread bits).

The block is more than twice the planned 50,000 cells and over the ceiling of
100,000 (``cells`` in the limits). Placement adds scan end buffers, the
``scan_en`` tree, port buffers and timing repair, which brings it to 121,576
cells without tap cells. The input side (29,900 cells), the combiner with
7,250 registers and the two equalizer lanes (37,000 cells) are the largest
items.
