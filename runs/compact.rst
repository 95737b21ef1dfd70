The compact derivative
======================

Record of ``pdcch_frontend_compact`` (release 1.4): release 1.2's function closed at
889 ps in a die of at most 53,600 um2, with spare cells. Its files are in ``compact/``
and its builds under ``build/compact``. Slacks are in ps, setup at SS and hold at FF, in
the layout's own timing unless a sign-off run is named. All layout runs used 8 threads.
The sign-off runs are signoff-18 (record) and signoff-19 (release) of ``runs/signoff.rst``.

Synthesis
---------

``make compact-synth`` synthesizes the derivative's copy of release 1.2's sources with
release 1.2's script and settings. The netlist equals release 1.2's: 82,387 instances
with the ten SRAM macros, 23,000 registers, 32,645.3 um2 with the macros and 13,382 um2
of standard cells. ``make compact-sources-check`` compares the copy with release 1.2's
file for file.

Outline
-------

The core is sized for 65% starting utilization at about 3:2, counting the synthesized
cells, the 80 spare groups (150 um2) and the SRAMs (19,599 um2), and is floored to whole
sites and rows:

.. code-block:: text

   Outline: cells 13382 um2, spares 150 um2 (80 groups), macros 19599 um2,
   core 276.480 x 184.140 um, die 52920 um2, utilization 65.08%

Run compact-1
-------------

The first complete layout, ``make compact-final`` on commit 649e77d. The
spare groups are placed after global placement, because the scan chains are stitched
at the skip-IO placement and the stitcher would take the spare flops into the chains.
A first attempt that placed them after the power grid stopped in the stitcher on the
spare flops' held feedback nets. The pins were first spread with one shift for the
whole edge, which pushed ``core_rst_n`` 12.7 um from the middle of the north edge and
failed the layout check. Only the pins past an end of the edge are now pushed, and the
clocks and resets stand within 9.4 um of the middle.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - compact-1
     - Aim
   * - Placement setup at SS, worst class (lanes)
     - +0.6
     - 
   * - Placement hold at FF, before the hold repair
     - -21.0
     - 
   * - Global route overflow, last iteration
     - 22 tracks on 22 gcell edges, none short
     - 
   * - Detailed route markers
     - 0
     - 0
   * - Final setup at SS
     - +20.1
     - at least +20
   * - Final hold at FF
     - +12.2
     - at least +8
   * - Register skew at SS (FF)
     - 28.9 (20.4)
     - at most 30
   * - Port registers, worst from the mean arrival at SS
     - +7.6
     - within 30
   * - SRAM leads at SS
     - 36.1 to 72.0, each in its window
     - 
   * - Hold buffers (at SRAM inputs)
     - 2,729 (92)
     - fewer than 8,000 (at most 285)
   * - Largest datapath fanout
     - at most 24
     - 24
   * - SLVT share
     - 3.6%
     - at most 35%
   * - Design area after routing
     - 35,950 um2, 71%
     - 

Placement path classes (setup at SS, hold at FF, with ideal clocks):

.. code-block:: text

   lanes                      setup      0.6 ps  hold     22.1 ps
   solver                     setup      7.6 ps  hold     22.7 ps
   serving_writer             setup     16.7 ps  hold      3.7 ps
   u_aggressor_ram_write      setup    124.6 ps  hold      7.7 ps
   u_statistics_ram_write     setup    156.5 ps  hold    -12.0 ps
   soft_ready                 setup     87.0 ps  hold     26.7 ps

The lead windows (``compact/lead_windows.tsv``, ``make compact-lead-windows``) run from
35 ps to each macro's write room less the 20 ps floor. Write rooms at the first
placement (write setup slack at SS with ideal clocks), in ps:

.. code-block:: text

   macro              write room   window
   u_aggressor_ram         124.6   35 to 104.6
   u_statistics_ram        156.5   35 to 136.5
   u_tone_ram_3            208.6   35 to 188.6
   u_tone_ram_2            210.9   35 to 190.9
   u_llr_ram_1             229.2   35 to 209.2
   u_serving_ram           233.6   35 to 213.6
   u_llr_ram_0             236.8   35 to 216.8
   u_tone_ram_1            244.6   35 to 224.6
   u_tone_ram_0            256.8   35 to 236.8
   u_llr_ram_2             482.8   35 to 462.8

The tightest is ``u_aggressor_ram``, whose window ends at 104.6 ps. Its lead of 36.1 ps at SS is 1.1 ps inside the lower
end.

Checks run on compact-1, each passing: the clock report with leads and windows, the
hold buffer classes with ``--sram-max 285``, the fanout and Vt checks, the pin check on
release 1.2's edge and order and on the derivative's own table (which failed, as it
must, on a pin moved by ``tests/faults/move_pin.py``), the view check on the views in
``views/compact``, the spare check, the outline check at 65%, the scan check, the X
check, the SRAM gate proof and access check (``make own-checks-compact``, after
signoff-18), and the equivalence of the final netlist with the RTL. The layout check
and the scan check exempt the 160 spare flops by name and count them apart.

Spare flops on a trial placement
--------------------------------

``make compact-spare-trial`` places the derivative with 16 spare groups instead of 80
in a work folder of its own (``build/compact_trial``), so that the spare flops' hook-up
(DR-30) is tried on a few groups: the outline then counts 16 groups' area (core 275.99
x 183.87 um). A first attempt with 12 groups stopped in the spare step (``FLW-0092``, no
room for group g09 in the row at y = 93.96 um); its cause was not looked into, since
the whole set of 80 places, and the trial went on with 16 groups. With 16 groups the flow's constraint
check after detailed placement reports "every endpoint, clock pin and port is timed",
the layout check passes (32 spare flops left off the chains and the scan enable
count), and ``signoff run --early`` on its placement passes the constraint checks
(constrained 19 of 19). Its placement timing (-29.1 ps setup at SS with ideal clocks,
-20.9 ps hold at FF) comes from a different outline and placement and was not carried
further. The same early run on compact-1's placement with all 80 groups passes the same
way, and CI runs it on every commit.

Global route and the gap between the SRAM rows
----------------------------------------------

The rows overlap from x = 191.7 to 206.6 um with a gap of 16.1 um between the south
row's top (86.2 um) and the north row's bottom (102.3 um). ``make compact-gap-route``
reads compact-1's route guides and the router's last congestion report:

.. code-block:: text

   gap: x 191.71 to 206.60 um, y 86.16 to 102.29 um (14.89 x 16.13 um)
   guides: 1708356 boxes read, 1126 nets enter the gap, 89 run through it
   guide boxes in the gap by layer: M1 2583, M2 4172, M3 5156, M4 2112, M5 723, M6 426, M7 128
   overflow markers: 21 in the report, 0 in the gap
   GAP ROUTE CHECK PASSED

Global routing used 24.5% of the tracks (M4 the fullest at 35.1%) and ended with 22
tracks over capacity on 22 gcell edges, none short of tracks; route-14 used 19.4% and
ended with none. Of the 21 markers of the last report, 12 lie in the south-east logic
beside the combiner's pins, 8 just above the tone memories and one in the channel
between the serving and the first LLR memory (``doc/congestion_compact.png``, ``make
compact-congestion-picture``). Detailed routing ended with 0 markers.

Sign-off
--------

signoff-18 (``make signoff-compact SIGNOFF_ARGS=--record`` on 3d8196b) passed every check
but one planted fault whose copy lacked release 1.3's final DEF, which 9720655 adds:
setup +27.5 ps at SS, hold +11.8 ps at FF, port registers within 6.6 ps, IR drop 0.64%
and 0.60%, workload power 50.84 mW, DRC 0, LVS clean. ``make compact-power-breakdown``
gives the power by group (README). The compact-1 layout was rebuilt on a new machine
before it, and its views came out equal to ``views/compact`` byte for byte.
