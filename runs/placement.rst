Placement runs
==============

placement-1: flow bring-up
--------------------------

The first run placed the RTL while it held only the register file, the
configuration shadow, the phase sequencer and the ten SRAMs (1,675 cells, 351
flops). Two faults showed.

The north SRAM row came out 0.006 um above the core, and the macro check
stopped the macro placement step::

  [ERROR FLW-0031] u_llr_ram_0.u_macro lies outside the core

The macro placer moves each macro onto the M4 track grid (0.048 um), so a row
computed flush with the core edge can be pushed past it. The row is now placed
on that grid from the start and stepped back by one track until it lies
inside the core. It ends 0.006 um short of the east edge.

The layout check then found no scan chain, although the stitching had linked
every flop. Port buffering puts a buffer behind each ``scan_in`` port, and
timing repair put inverter pairs on the outputs of heavily loaded flops, which
moved the next flop's scan input behind them. The check now follows chains
through buffers and inverters. Setup slack was +458.7 ps and hold slack
+12.2 ps.

placement-2 and placement-3: the units land
-------------------------------------------

Run placement-2 placed 83,276 cells (17,343 flops), everything but the input
side. Run placement-3 placed the complete RTL, 112,890 cells and 24,706 flops,
in an outline of 322.65 x 215.19 um at 53.0% starting utilization and 57%
after placement. In both, every stage check and the layout check passed, and
the early sign-off check of the constraints passed on the placed DEF.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - placement-1
     - placement-2
     - placement-3
   * - Cells (synthesis)
     - 1,675
     - 83,276
     - 112,890
   * - Cells placed, without taps
     -
     - 90,299
     - 121,576
   * - Setup WNS, slow corner (ps)
     - +458.7
     - -23.1
     - -31.2
   * - Setup TNS, slow corner (ps)
     - 0
     - -44.0
     - -78.0
   * - Hold WNS, fast corner, ideal clocks (ps)
     - +12.2
     - -8.3
     - -8.0
   * - Final placement overflow
     -
     - 0.0997
     - 0.0999
   * - Scan chains, core x length and fabric
     - 7 x 11, 275
     - 7 x 2,393, 417
     - 7 x 3,466, 449

The worst path of each unit at placement-3 (slow corner, placement
parasitics)::

  u_equalizer_control          -31.2  u_reg_map_builder.third_remainder[4] -> phich_distance[2][6]
  g_lane[0].u_equalizer_lane    -7.0  select_copy[0][0] -> group_sum[4][0][20]
  g_lane[1].u_equalizer_lane    -3.4  tone_copy[4][15]  -> group_sum[4][0][23]
  u_serving_writer             +10.5  remainder_divide[0][0] -> remainder_divide[1][15]
  u_candidate_combiner         +19.5  u_search_space.hash[2] -> partial[61]
  u_input_side                 +26.4  u_joint_estimator.u_solver.partial[179] -> product_q[40]

The goal of -45 ps at placement is met. The block is over the cell ceiling of
100,000, which the layout cannot mend (see ``runs/synthesis_cells.rst``). The
SRAM paths rest on the typical-only macro views with a 10% derate, so their
slack is an estimate. Clock tree, routing and the shift mode's own timing were
not run.
