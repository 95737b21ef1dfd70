Clock tree and routing runs
===========================

The layout after placement is built by ``make cts``, ``make route`` and
``make final``. The flow keeps a database and a DEF of every stage under
``build/flow/orfs/results``, and ``make final`` copies the final DEF, GDS and
parasitics, with the synthesized netlist that the layout was made from, to
``build/flow/final`` and measures the clock trees there
(``scripts/clock_report.py``). Slacks below are in ps, setup at the slow corner
(SS) and hold at both corners, with the timing repair run at both corners
together.

The clock tree step
-------------------

``flow/clock_prepare.tcl`` takes the ten SRAM clock pins off ``core_clk``
before the tree is built, so that the tree builder does not give them a macro
tree of their own. ``flow/clock_finish.tcl`` then gives each SRAM clock pin a
buffer of its own: a copy of the leaf buffer of the register that lies nearest
to the pin (at least BUFx12f, from run route-4 on), fed from the same net as
that leaf buffer and placed beside the pin. The constraints are read again with the tree built, so that the port
budgets count from the mean arrival of the registers, and the tree is handed
back to the tree builder, so that the timing repair may still move a register
to another leaf. Setup and hold are then repaired at both corners and the
cells legalized. Clock wires are estimated as M5 wires
(``flow/parasitics.tcl``), and the tree is built with a skew bound of 30 ps.

route-1: first full layout
--------------------------

The netlist of run placement-3 (112,890 cells) went through the flow with the
SRAM clock pins hung straight on the leaf net of the nearest register. The
core tree came out at 300 to 312 ps of insertion with 11.5 ps of skew, the
fabric tree at 120 to 122 ps. After repair one path was left::

  soft_ready -> u_candidate_combiner.u_soft_output_buffer.u_clock_gate.u_cell/ENA   -89.4 (tree), -37.4 (final)

The clock gate of the soft value port registers sits high in the tree, 141
to 153 ps before the mean arrival of the registers, because its 37 registers
spread over 140 um along the east edge. Its enable takes ``soft_ready``
through two gates, and the input delay of 578 ps counts from the mean arrival.
Hold repair put in 12,865 buffers, most of them on SRAM inputs and on scan
links. Global routing ended without overflow and detailed routing without a
marker.

route-2: the smaller netlist
----------------------------

The RTL was reduced to 79,633 cells (19,857 registers). Setup missed by
4.3 ps at the final extraction, again on the clock gate's enable, and hold at
the fast corner by 4.8 ps on three ``serving_data`` ports into
``u_serving_writer.port_data``. The SRAM clock pins made one leaf net slow
(slews of about 200 ps), because the pin is 25 fF and sits at the far corner
of the macro; the SRAM clocks came 51 ps after the mean at SS.

Two trials on the same placement settled the next run:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Trial
     - Hold buffers
     - Setup SS final
     - Hold FF final
     - Hold SS final
   * - route-2 (leaf net, hold margin 10)
     - 14,160
     - -4.3
     - -4.8
     - 4.6
   * - own SRAM clock buffers, tree handed back, margin 15
     - 15,920
     - +12.2
     - -1.6
     - +8.4
   * - as above, margin 20
     - 22,424
     - +29.5
     - +2.7
     - +17.9

The own SRAM clock buffers halved the hold violations that the repair
started from (fast corner TNS -32,485 to -11,460 ps). Handing the tree back
let the repair move a register of the clock gate's branch, which closed the
enable path. The hold margin is 20 ps, because the extracted hold of the
port inputs came out 15 to 18 ps below the global-route estimate.

route-3: the first layout for sign-off
--------------------------------------

The RTL at 80,079 cells (20,181 registers), with the settings above, from
synthesis to GDS and the clock report in 6 minutes on 6 threads.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - Tree built, before repair
     - -100.2
     - +52.5
     - -41.5
     - -34.3
   * - Clock tree step
     - -6.3 (TNS -17.5)
     - +101.6
     - +22.2
     - +4.0
   * - Global route
     - +13.9
     - +126.6
     - +38.3
     - +20.0
   * - Detailed route, extracted
     - +17.5
     - +130.4
     - +13.3
     - +4.6

Global routing left no overflow (17 gcell edges over the reduced capacity,
all with free tracks), detailed routing no marker and no antenna violation.
Signal wire is 847 mm, on M2 to M7 only, with 1.05 million vias. The core is
302.02 x 201.42 um; cells and macros cover 36,404 um2 (60%). Without fill and
taps there are 108,479 instances: 20,181 flops, 86 clock gates, 1,023 clock
buffers, 27,208 repair buffers and
inverters (21,846 of them for hold) and 10 SRAMs.

Clock trees at the final extraction (``scripts/clock_report.py``)::

  core_clk   SS  insertion mean 287.0 min 278.8 max 328.4  skew 49.6 (registers 28.6)  port registers 161, worst  -7.1  macros worst +41.4
  fabric_clk SS  insertion mean 175.2 min 173.5 max 176.2  skew  2.8                    port registers 248, worst  -1.3
  core_clk   FF  insertion mean 173.3 min 164.4 max 193.8  skew 29.4 (registers 25.5)  port registers 161, worst  -6.6  macros worst +20.5
  fabric_clk FF  insertion mean 103.7 min 101.0 max 105.4  skew  4.4                    port registers 248, worst  -2.6
  clock report: PASS (0 faults, limit 30 ps)

The SRAM clocks still come up to 41 ps after the mean at SS: the copied leaf
buffer is as small as BUFx4 for two of them and drives the 25 fF pin.

route-4: the layout signed off
------------------------------

The RTL at 79,971 cells (21,330 registers), with the SRAM clock buffers at
least BUFx12f, from synthesis to GDS and the clock report in 5.5 minutes.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - Tree built, before repair
     - -110.5
     - +30.0
     - -39.9
     - -43.5
   * - Clock tree step
     - +1.9
     - +114.0
     - +21.2
     - +12.7
   * - Global route
     - +18.7
     - +129.6
     - +35.3
     - +20.0
   * - Detailed route, extracted
     - +19.8
     - +137.8
     - +16.3
     - +7.8

Global routing left no overflow (1 gcell edge over the reduced capacity, with
free tracks), detailed routing no marker. Signal wire is 794 mm with 1.03
million vias. The core is 302.99 x 202.23 um; cells and macros cover
36,729 um2 (60%). Without fill and taps there are 109,106 instances, 22,519 of
them hold buffers. Clock trees at the final extraction::

  core_clk   SS  insertion mean 267.1 min 255.4 max 314.9  skew 59.5 (registers 58.5)  port registers 164, worst -8.7  macros worst +47.8
  fabric_clk SS  insertion mean 123.8 min 120.7 max 125.5  skew  4.8                    port registers 248, worst -3.1
  core_clk   FF  insertion mean 162.5 min 149.6 max 185.8  skew 36.2 (registers 31.7)  port registers 164, worst -8.0  macros worst +23.3
  fabric_clk FF  insertion mean  71.5 min  66.6 max  73.4  skew  6.8                    port registers 248, worst -4.9
  clock report: PASS (0 faults, limit 30 ps)

The clock report was seen to fail on the placed layout, whose clock nets have
no tree yet (793 faults, port registers up to 908 ps from the mean), and on
a copy of the latency file of route-3 with one port register moved 45 ps
late (1 fault).

Sign-off
--------

signoff-1 judged route-3 (``make signoff``, 26 minutes). Every layout and
timing check passed; the failures were in the configuration and the RTL::

  FAIL  structure    fail unread_input: 8 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ...
  FAIL  crossings    fail unlisted/func: 227 crossings with no [[crossing]] entry
  FAIL  rtl          fail registers: 24 of 21318 registers' next states differ from the RTL: u_candidate_combiner.u_rate_dematcher.d_data[0], ...
  ERROR record       error run: runs/signoff.csv has no row for pdcch_frontend

The RTL of the rate dematcher had changed after the netlist was synthesized,
and the configuration had no entries yet for the crossings and the unread AHB
inputs. signoff-2 judged route-4 with those entries in place, and wrote the
figures to ``runs/signoff.csv`` (``make signoff SIGNOFF_ARGS=--record``, 35
minutes beside other runs)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  rtl          7 of 7 items passed
  figures: synth_cells=79961 core_area_um2=61274 cell_area_um2=16922 wire_length_um=7.9401e+05 power_mw=78.697
           setup_slack_ns=0.029041 hold_slack_ns=0.009141
  SIGNOFF PASS pdcch_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup slack at sign-off is 29.0 ps at SS and 136.3 ps at FF, hold 17.3 ps at
SS and 9.1 ps at FF, in both modes; the port registers lie within 8.9 ps of
the mean, clock slew is 29.4 ps, IR drop 0.79% and power 78.7 mW. The flow's
own final figures were 9 ps worse in setup and 1 ps worse in hold.

``doc/layout.png`` is the routed layout of route-4, drawn by ``make picture``
(``scripts/layout_picture.tcl``) with M4 and above hidden.

route-7: a copy of the combiner's beat data (not kept)
------------------------------------------------------

To clear the fanout miss of signoff-4, ``llr_gather`` drove each of the two soft
buffers from its own copy of ``beat_data``. Synthesis then gave no datapath flop above
22 sinks, and every bench run passed. The layout missed setup at SS on the path that
the earlier runs had only just closed::

  soft_ready -> input594 -> ... -> u_candidate_combiner.u_soft_output_buffer.u_clock_gate.u_cell/ENA   -21.9

The clock gate of the soft value port registers is clocked about 125 ps before the
mean arrival, and its enable takes ``soft_ready`` (578 ps of input delay) through four
gates. The repair closed it in routes 3 to 6 but not here, so the change was taken back
and the sign-off run was stopped. The enable must not depend on ``soft_ready`` in the
same cycle: the next RTL change moves ``soft_ready`` out of the clock gate's enable and
into the data path of the port registers, together with the beat data copy.
