The 1.2 GHz speed grade
=======================

Record of ``pdcch_frontend_1g2`` (release 1.3): release 1.2's function closed at 833 ps in
release 1.2's outline and pins. Its files are in ``grade_1g2/`` and its builds under
``build/1g2``. Slacks are in ps, setup at SS and hold at FF, in the layout's own timing
unless a sign-off run is named. All layout runs used 8 threads.

Synthesis
---------

``make grade-synth`` synthesizes the speed grade's copy of the sources (release 1.2's
patched copy, ``make grade-sources``; no patch of its own) with release 1.2's script and
settings and only the functional constraints changed to
``grade_1g2/pdcch_frontend_1g2_func.sdc`` (DR-29).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Synthesis
     - Speed grade (833 ps)
     - Release 1.2 (889 ps)
   * - Instances in the synthesis log (with the ten SRAM macros)
     - 83,210
     - 82,387
   * - Cells without the SRAM macros
     - 83,200
     - 82,377
   * - Registers
     - 23,000
     - 23,000
   * - Standard cell area, outline check
     - 13,458 um2 (53.2% starting utilization)
     - 13,382 um2 (53.1%)
   * - Estimated miss of the clock with ideal clocks (synthesis report)
     - 106 ps
     - 19 ps

The outline check allows at most 13,965 um2 (54%), so 507 um2 are left. Both netlists
have their latest path in the serving writer's divider.

First placement at 833 ps
-------------------------

The table gives the worst path of each class with scan flops, clock gates, OCV and
uncertainty in and ideal clocks (``make grade-path-classes`` on the placed database).
1g2-5a is run 1g2-5 through placement without the write room margin of DR-25 (the flow
constraints with that margin at 0 ps, an experiment outside make), that is, the first
placement at 833 ps with the part's pins. 1g2-5 is the placement that make builds; runs
1g2-6 and 1g2-7 share it, since they changed only the clock tree step. The last columns
are the final layout of 1g2-7 with its extracted parasitics and the clock tree built.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Class
     - 1g2-5a setup
     - 1g2-5a hold
     - 1g2-5 setup
     - 1g2-5 hold
     - final setup
     - final hold
   * - Lanes (endpoints in ``g_lane[*]``)
     - -40.0
     - 22.4
     - -46.3
     - 22.5
     - 20.0
     - 17.2
   * - Lane operands (tone RAM output registers to lanes)
     - 215.6
     - 78.1
     - 237.5
     - 79.7
     - 219.8
     - 68.7
   * - Solver
     - 3.7
     - 22.6
     - -1.8
     - 23.1
     - 21.3
     - 16.7
   * - Serving writer divider
     - 1.5
     - 15.6
     - -7.7
     - 14.8
     - 20.4
     - 16.9
   * - SRAM writes, worst of ten
     - 91.1 (aggressor)
     - -13.6
     - 166.3 (aggressor)
     - -12.3
     - 33.6 (aggressor)
     - 22.8
   * - SRAM reads, worst of ten
     - 479.6
     - 186.0
     - 481.1
     - 186.0
     - 544.6
     - 100.3
   * - ``tone_*`` inputs
     - 312.8
     - -0.1
     - 311.9
     - 0.0
     - 193.5
     - 33.1
   * - ``serving_*`` inputs
     - 207.1
     - 15.6
     - 213.3
     - 14.8
     - 169.0
     - 22.2
   * - ``soft_ready``
     - 65.8
     - 29.3
     - 68.0
     - 28.2
     - 24.5
     - 24.5
   * - ``soft_*`` outputs
     - 85.8
     - 46.2
     - 86.3
     - 46.8
     - 89.1
     - 33.6
   * - ``ahb_*`` inputs and fabric paths
     - 455.7
     - 15.3
     - 451.8
     - 14.9
     - 370.7
     - 14.0
   * - ``ahb_*`` outputs
     - 1257.0
     - 56.5
     - 1255.7
     - 56.4
     - 1236.0
     - 50.3
   * - Core to fabric, fabric to core (833 ps bounds)
     - 358.6, 137.0
     - 
     - 371.0, 139.5
     - 
     - 126.6, 74.4
     - 
   * - All
     - -40.0
     - -13.6
     - -46.3
     - -12.3
     - 20.0
     - 12.1

Before the tree the lanes are the only class far from closing (39 failing endpoints on
1g2-5a), with the solver and the serving writer's divider near 0. Placement hold misses
of -14 ps are the SRAM inputs with ideal clocks, which the leads answer. On the final
layout the lanes close at +20.0 ps without an RTL change (DR-27): the repair after the
tree and the ECO stage bought it by sizing, SLVT cells and buffering.

SRAM write rooms and lead windows
---------------------------------

The write room of a macro is its write setup slack at SS with ideal clocks. The window
of its lead runs from 35 ps to the room less the 20 ps floor (specification, Clock tree).

.. list-table::
   :header-rows: 1
   :widths: 20 14 14 14 14 12 12

   * - Macro
     - Room, 1g2-5a
     - Window, 1g2-5a
     - Room, 1g2-5
     - Window, 1g2-5 (``grade_1g2/lead_windows.tsv``)
     - Lead, 1g2-7
     - Write slack, 1g2-7 final
   * - ``u_aggressor_ram``
     - 91.1
     - 35 to 71.1
     - 166.3
     - 35 to 146.3
     - 45.8
     - 34.0
   * - ``u_statistics_ram``
     - 142.0
     - 35 to 122.0
     - 219.5
     - 35 to 199.5
     - 57.0
     - 83.7
   * - ``u_serving_ram``
     - 255.9
     - 35 to 235.9
     - 251.7
     - 35 to 231.7
     - 68.2
     - 208.5
   * - ``u_llr_ram_0``
     - 168.5
     - 35 to 148.5
     - 194.9
     - 35 to 174.9
     - 56.7
     - 110.3
   * - ``u_llr_ram_1``
     - 161.0
     - 35 to 141.0
     - 187.4
     - 35 to 167.4
     - 87.8
     - 72.4
   * - ``u_llr_ram_2``
     - 360.6
     - 35 to 340.6
     - 356.3
     - 35 to 336.3
     - 81.5
     - 287.3
   * - ``u_tone_ram_0``
     - 232.5
     - 35 to 212.5
     - 241.8
     - 35 to 221.8
     - 70.1
     - 131.3
   * - ``u_tone_ram_1``
     - 255.6
     - 35 to 235.6
     - 229.0
     - 35 to 209.0
     - 65.5
     - 135.8
   * - ``u_tone_ram_2``
     - 170.5
     - 35 to 150.5
     - 194.0
     - 35 to 174.0
     - 61.6
     - 76.7
   * - ``u_tone_ram_3``
     - 182.4
     - 35 to 162.4
     - 191.5
     - 35 to 171.5
     - 70.7
     - 60.1

The leads are those of 1g2-7's clock report at SS, and the write slacks those of
``make grade-sram-paths`` on 1g2-7's final layout with the layout's own extraction. Every
lead lies in both sets of windows. At FF the worst write hold is +22.8 ps
(``u_statistics_ram``).

On route-8's write paths the aggressor and statistics memories would have had 19.7 and
51.8 ps of room at 833 ps (DR-25). At the speed grade's own first placement they have
91.1 and 142.0 ps, and with the write room margin (below) 166.3 and 219.5 ps: the placer
and its repair shortened the two memories' worst write paths by 75 and 78 ps. Routing
takes much of a placement's room: on 1g2-7 the aggressor memory's routed room (lead plus
write slack) is 79.8 ps of the 166.3 at placement. The windows therefore bound the
planned leads, and the routed write slack, which sign-off judges again, holds the
20 ps floor.

Layout runs
-----------

Each run went from synthesis to the final layout with ``make grade-final``, and each
changed what the run before it showed wrong. ``runs/runs.csv`` holds one row for each.

1g2-1: release 1.1's flow at 833 ps
  The speed grade's constraints and netlist with release 1.1's settings. Placement
  -54.8 ps (TNS -1,218.7), hold -20.1 ps. Final layout: setup +20.0 ps, hold +12.2 ps;
  a sign-off run of its timing, clock, power and frozen checks read setup +23.7 ps,
  hold +11.8 ps and 51.98 mW, register skew 19.7 ps, leads 42.7 to 78.4 ps, 2,753 hold
  buffers (115 on SRAM inputs), SLVT 7.3%. The frozen table failed: the flow's pin
  placer had put 247 of the 261 pins elsewhere than release 1.2.

1g2-2: release 1.2's pins
  ``grade_1g2/pin_placement.tcl`` places every pin from release 1.2's pin table at the
  floorplan. Placement -77.4 ps (TNS -7,979.0). The clock tree step stopped in release
  1.1's scan order script: chain 3 broke after 1,247 flops, where the placement repair
  had put a ``CKINVDCx16`` clock inverter on a scan link, which the script's trace does
  not follow.

1g2-3: no clock inverters in data paths
  The speed grade's repairs leave ``CKINV*`` out. Placement -56.1 ps (TNS -3,178.9);
  final setup +20.0 ps, hold +12.1 ps; 1,614 hold buffers (43 on SRAM inputs), SLVT
  7.1%. The register skew at SS was 30.2 ps, over the 30 ps limit, with the tree bound
  at 30 ps; the latest registers sat below the capture clock gate of the equalizer
  control. The aggressor memory's lead, planned at 40 ps, was estimated at 21.8 ps by
  the tree step's tap search and came out at 36.8 ps, within 2 ps of its window's
  floor; its routed write slack was 39.8 ps. (Its pins were later found moved, see
  1g2-4.)

1g2-4: tree bound 25 ps, leads for 833 ps, write room margin (DR-25)
  The tree is bound at 25 ps. The speed grade's copy of the clock tree step reads its
  own lead plan: aggressor memory 45 ps, statistics memory 50 ps, the others 60 ps.
  Before the tree, the aggressor and statistics memories' clock pins carry 130 ps of
  extra setup uncertainty, so that the placer and its repair shorten their write paths
  until each has 130 ps of room. Placement rooms went to 173.3 and 194.0 ps; final
  register skew 22.4 ps, leads 58.2 to 83.0 ps, routed write slack 48.7 and 84.9 ps;
  1,701 hold buffers (55 on SRAM inputs). The pin table of its views then showed 253
  pins away from release 1.2's: the place stage runs the flow's pin placer again, since
  the footprint setting that left it out does not reach that stage, so 1g2-2 to 1g2-4
  all had moved pins.

1g2-5: pins fixed
  The pins are placed FIXED at the floorplan, and the pin placer leaves them (0 pins
  placed). ``make grade-pin-check`` finds every pin and strap equal to release 1.2's
  table on the placed and the final layout. Placement -46.3 ps (TNS -1,000.1), hold
  -21.3 ps. After the tree +16.0 ps, at global route +16.8 ps, after the ECO stage
  +25.5 ps setup and +12.3 ps hold, after the threshold voltage stage and in the final
  report +20.0 ps and +12.2 ps. Register skew 18.7 ps, leads 45.8 to 84.3 ps, 1,604 hold
  buffers (1 on an SRAM input), SLVT 7.7%, and every own script passed. The sign-off
  run signoff-15 then failed its ``equiv`` check: the next states of two registers,
  ``u_input_side.u_canceller.u_write_queue.entry_data[218]`` and
  ``u_candidate_combiner.u_rate_dematcher.d_data[19]``, differed from the synthesized
  netlist's, and the bench failed on the final netlist in every gate-level run
  (watchdog). The same check passed on the placed DEF and failed on the DEF after the
  clock tree step. The equivalence checker had not decided the final netlist (INCONCLUSIVE after
  1,200 s).

1g2-6: timing repair without pin swaps (discarded)
  To rule out the repair's rebuilt cones of logic (291 at the tree step), the repair
  kept the netlist's logic and pin order. Timing closed the same way (+20.2 ps,
  +12.3 ps), and the same two registers still differed, so the setting was taken out
  again.

1g2-7: scan chain ends mended (final)
  ``entry_data[218]`` was the last flop of scan chain 4 as stitched. Release 1.1's scan
  order step ends each reordered chain by moving the first repeater after the old last
  flop's output to the new last flop; the placement repair had given that repeater the
  register's own hold path as a load as well, which then read another flop. The speed
  grade's copy of the step (``grade_1g2/scan_order.tcl``) moves only the scan_out
  port's own repeaters. The placement is 1g2-5's. Setup at SS +10.8 ps at global
  route, after the ECO stage +24.5 ps setup and +12.2 ps hold, and in the final report
  +20.0 ps and +12.1 ps. The sign-off ``equiv`` check passes on its final DEF (6 of 6
  items). Register skew 19.0 ps at SS and 18.5 ps at FF, port registers within 9.5 ps
  of the mean arrival, leads 45.8 to 87.8 ps, each in its window, routed write slack at
  least 34.0 ps at SS (aggressor memory) and write hold at least 22.8 ps at FF. 1,598
  hold buffers, 6 on SRAM inputs (release 1.0 had 285). SLVT 8.2% of 91,315 cells. No
  datapath flop above 24 sinks. Design area 35,723 um2.

Found on the way
----------------

- The lane and serving writer unit benches (``tests/unit/lanes``) had not built since
  release 1.1 gave the lane and the serving writer their ``access_next`` outputs
  (``out_write_next``, ``write_enable_next``), and no make target ran them. They now
  declare those outputs, pass on release 1.1's and the speed grade's RTL, and run in
  ``make own-checks-grade``.
- The flow's clock inverters on data paths can stop release 1.1's scan order script.
  Release 1.1's own layout has one ``CKINVDCx16`` on a data path, not on a scan link,
  and is unchanged.
- Release 1.1's scan order step can rewire logic at a chain's end, where the repair
  shares the first repeater after the last flop with logic (1g2-5). Releases 1.1 and
  1.2 are not affected: the sign-off ``equiv`` and gate-level checks pass on their final
  netlists, and the equivalence checker proves each equal to its RTL. Their scripts are locked and stay
  as they are; only the speed grade reads the mended copy.

Sign-off and power
------------------

Run 1g2-7 passed its configuration in signoff-16 (``runs/signoff.rst``): SIGNOFF PASS,
setup +24.4 ps at SS and hold +11.7 ps at FF in both modes, 51.60 mW on the workload at
TT, IR drop 0.70% (VDD) and 0.62% (VSS). The release run signoff-17 rebuilt the speed
grade from a clean checkout of ``e6faf06``: its final DEF equals run 1g2-7's byte for
byte (MD5 ``776dab8d7b799557f53101f69309e9ba``), and its configuration passed again with
the same figures. On that build, ``make worst-slack`` (``func`` mode, the sign-off run's
parasitics) gives with release 1.2's constraints at 889 ps, and with the speed grade's
own at 833 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Worst slack (ps)
     - Release 1.2's constraints (889 ps)
     - Speed grade's constraints (833 ps)
   * - Setup at SS, TT, FF
     - +54.9, +123.8, +148.8
     - +24.4, +103.8, +128.8
   * - Hold at SS, TT, FF
     - +30.2, +17.7, +11.7
     - +30.2, +17.7, +11.7

The speed grade's column equals sign-off's figures. The worst setup path at 889 ps ends
on the soft output buffer's ``out_data`` registers.

Workload power by group at TT from ``make
grade-power-breakdown`` on that build, beside release 1.1's (``runs/power.rst``,
signoff-9 build):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Group (mW)
     - Release 1.1 (889 ps)
     - Speed grade (833 ps)
   * - SRAM macros, fixed power of the configuration
     - 31.000
     - 31.000
   * - SRAM macros, model
     - 3.108
     - 3.224
   * - Registers
     - 9.225
     - 9.857
   * - Clock tree buffers and inverters
     - 4.254
     - 4.764
   * - Combinational logic
     - 1.975
     - 2.147
   * - Repeaters, hold buffers and clock gates
     - 0.581
     - 0.610
   * - Total
     - 50.142
     - 51.602

Leakage at SS is 3.23 mW against release 1.1's 2.79 mW after its threshold voltage
stage. The clock runs 6.7% faster, which accounts for most of the 1.46 mW; the rest is
leakage of the larger SLVT share (8.2% against 4.5%).
