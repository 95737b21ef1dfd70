Integration
===========

``pdcch_frontend`` is a flat hard block of 309.636 x 207.90 um on ASAP7. The modem
places four instances, one per aggregated carrier. Each instance takes tones and
serving estimates from the FFT and the channel estimator on its west edge, streams
soft values to the shared Viterbi decoder on its east edge, and is configured over
AHB-Lite on its north edge. This page tells you what you receive, how the views are
built, and what the block asks of the modem around it.

This page describes release 1.2's part as release 1.6 builds it: the ECO of the carrier
indicator on release 1.1's layout, both laid out again from the RTL with the estimate
banks (``runs/estimate_set.rst``). Figures marked signoff-22 come from the record run of
that name on the ECO's final layout with the configuration ``signoff/pdcch_frontend_eco1.toml``
(``runs/signoff.rst``), and the clock and pin figures from ``make eco1-views`` on the
same layout. Each table names its source. Release 1.1's pins, outline and supply straps
are frozen in the ECO, so its instances and release 1.2's are interchangeable in the
floorplan.

Which part to place
-------------------

Release 1.3 adds a second part for the same slot, and release 1.4 a third part for a
smaller slot. All three have release 1.2's function (the same RTL, registers and
software rules), ports and pin order along each edge. The speed grade also keeps
release 1.2's outline, pin offsets and supply straps, so the modem's floorplan takes
either in the same place; the compact part has an outline and pin offsets of its own.
Release 1.6 laid out all three parts again from its RTL, in their outlines and
with their pins. Their figures below come from the record run signoff-22 and from
``make eco1-views``, ``make grade-views`` and ``make compact-views`` on the same final
layouts.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - 
     - ``pdcch_frontend`` (release 1.2)
     - ``pdcch_frontend_1g2`` (release 1.3)
     - ``pdcch_frontend_compact`` (release 1.4)
   * - Die (um)
     - 309.64 x 207.90 (64,373 um2)
     - 309.64 x 207.90 (64,373 um2)
     - 280.80 x 188.46 (52,920 um2)
   * - Core clock at SS
     - 889 ps (1.125 GHz)
     - 833 ps (1.2 GHz)
     - 889 ps (1.125 GHz)
   * - Port budgets of ``core_clk`` (in, out)
     - ``tone_*`` 400, ``serving_*`` 445, ``soft_*`` 578 ps
     - ``tone_*`` 375, ``serving_*`` 417, ``soft_*`` 542 ps
     - ``tone_*`` 400, ``serving_*`` 445, ``soft_*`` 578 ps
   * - PDCCH phase of a 20 MHz, CFI 3 region (4,196 cycles)
     - 3.73 us
     - 3.50 us
     - 3.73 us
   * - Setup at SS, hold at FF (sign-off)
     - +24.4 ps, +10.2 ps (signoff-22)
     - +22.3 ps, +12.2 ps (signoff-22)
     - +23.7 ps, +12.1 ps (signoff-22)
   * - Workload power at TT
     - 50.0 mW (signoff-22)
     - 51.8 mW (signoff-22)
     - 50.9 mW (signoff-22)
   * - ``core_clk`` insertion, mean at SS, TT, FF
     - 268.0, 199.6, 161.1 ps
     - 242.6, 188.3, 159.0 ps
     - 282.3, 210.8, 170.8 ps
   * - ``fabric_clk`` insertion, mean at SS, TT, FF
     - 144.2, 105.0, 82.9 ps
     - 122.7, 94.8, 79.9 ps
     - 148.4, 108.1, 85.4 ps
   * - Spare cells for metal-only fixes
     - none
     - none
     - 80 groups (Metal-only fixes, below)
   * - Views
     - ``views/eco1/``
     - ``views/1g2/``
     - ``views/compact/``

Place the compact part where the modem's floorplan gives a carrier the smaller slot. It
runs at release 1.2's clock and port budgets, so its neighbours see release 1.2's
timing, but its clock insertion is about 14 ps longer on ``core_clk`` and 4 ps longer
on ``fabric_clk`` at SS, and its pins stand at other offsets (Pins and placement), so
the modem's tree and routing are balanced and drawn to the part that it places, from
that part's own views.

Place the release 1.2 part where the FFT, the channel estimator and the Viterbi decoder
run at 889 ps or slower, and the 1.2 GHz part where they run at 833 ps, as in modem
variants whose carriers need the control region decoded sooner. The 1.2 GHz part's
port budgets assume that its neighbours keep their share of the shorter cycle. By
those budgets it also meets release 1.2's constraints at 889 ps, since each port
leaves more of the longer cycle inside the block (489 ps after a tone input instead of
458, 311 ps before a soft output instead of 291). ``make worst-slack`` timed it there on
the build of the record run signoff-22 (its final layout and the sign-off run's
parasitics, ``func`` mode only): setup +45.2 ps at SS, hold +12.2 ps at FF, +30.9 ps
at SS and +18.9 ps at TT. Sign-off with the speed grade's own constraints gives setup
+22.3 ps at SS and the same holds. That is a timing run, not a
sign-off of the part against release 1.2's constraints. Its insertion is about 25 ps
shorter on ``core_clk`` and 22 ps shorter on ``fabric_clk`` at SS than release 1.2's
part's, so the modem's tree must be balanced to the part that it places, from that part's own constraints
(``views/1g2/pdcch_frontend.sdc`` holds its mean arrivals). The rest of this page
describes release 1.2's part; the speed grade and the compact part differ as the table
says and as their views give, and the compact part's pin offsets as Pins and placement
gives.

Views
-----

Every view is written from one final database. ``make views`` builds them into
``build/views`` from the database named by ``VIEWS_DB``, which is the flow's
``6_final.odb`` unless you give another one (for example the database of an ECO).
The small views are also committed under ``views/``; after a new final layout you
run ``make views``, then ``make views-update``, and commit the result. The sign-off
configuration lists the committed views as rebuilt views, so a committed view that
no longer matches its layout fails sign-off.

Release 1.2's views come from the ECO's final database: ``make eco1-views`` builds
them into ``build/eco1/views``, ``make eco1-views-update`` copies the small ones
into ``views/eco1/``, and the ECO's configuration lists those as rebuilt views.
The file names below are the same there. Its abstract and pin order are equal to
release 1.1's; its timing models and constraints differ by the clock arrivals and
the paths of the new logic.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - Contents
   * - Layout
     - ``build/views/pdcch_frontend.gds``
     - The flow's GDS, merged with the standard cells. The kit has no layout for
       its SRAMs, so ``fakeram7_256x256`` and ``fakeram_256x128`` are empty cells
       that you replace with the memories' own layout.
   * - Abstract
     - ``views/pdcch_frontend.lef``
     - ``CLASS BLOCK`` with the die as its size, site ``asap7sc7p5t`` and
       ``SYMMETRY X``. Every signal pin has its layer and shape on its edge, and the
       supply pins are the M8 and M9 straps. M1 to M7 are blocked over the whole
       die, and M8 and M9 carry only the supply pins.
   * - Gate netlist
     - ``build/views/pdcch_frontend.v``
     - Verilog of every logic cell, clock buffer and SRAM. Taps, fill and decaps
       are left out, and so are the supply connections.
   * - Timing models
     - ``views/pdcch_frontend_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - One Liberty cell a corner, from the extracted layout (see below).
   * - Parasitics
     - ``build/views/pdcch_frontend_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - One extraction a corner. The kit's extraction rules hold one model for
       every corner, so the three files have the same resistances and
       capacitances. What differs between corners is only the cell library that
       you time them with.
   * - Constraints
     - ``views/pdcch_frontend.sdc``
     - The block's functional constraints in plain SDC (see Clocks).
   * - Pin order
     - ``views/pdcch_frontend_pins.tsv``
     - Every pin with its direction, edge, position along the edge, layer,
       offset, width and depth, written from the final DEF.

Each corner's model is written in a session that holds only that corner, with the
parasitics of that corner and the constraints of ``views/pdcch_frontend.sdc``.
Those constraints set no input driver, because a driver on the clock port would be
counted into every arc, and no derate, so the models are nominal. A model has
setup and hold arcs of every input against ``core_clk`` or ``fabric_clk``, clock to
output of every output (late and early, the early figures in the groups with an
``sdf_cond``), the pin capacitances and the clock pins' pulse width. Its area is
the die area (64,373 um2). The writer gives no leakage or power.

The models are functional. ``scan_en`` is held at 0, so the scan ports have no
arcs but the scan outputs' clock to output. Apply your own derates to the
block's instances as to any cell. Note that the model writer adds a delay for
inputs of one cell that switch together, which OpenSTA leaves out. Against
OpenSTA's flat timing of the route-13 layout of release 1.0 at SS the models were
therefore pessimistic on the AHB inputs; this comparison was not repeated on
route-14. Of the 464 figures, 54 lie more than 2 ps above
OpenSTA's, all of them setup or hold times of AHB inputs, and the largest is 32.4 ps
(the setup of ``ahb_hwdata[0]`` and ``ahb_hwdata[1]``). Every other port agrees
within 0.6 ps, and no figure of the model is below OpenSTA's by more than 0.4 ps.

``make view-check`` (``scripts/view_check``, also run by ``make own-checks``)
checks the views against the final layout:

- the LEF's size, origin and site, and every pin's direction, layer and shapes
  equal the final DEF's; blockages cover M1 to M7 only;
- the GDS draws every cell that the DEF places, the SRAMs aside;
- the netlist links against the cell and SRAM views;
- at SS, TT and FF, the model gives the flat layout's setup and hold time of
  every ``tone_*``, ``serving_*``, ``soft_ready`` and AHB input, and the late and
  early clock to output of every ``soft_*`` and AHB output, within 1% or 2 ps.
  The flat figures come from the routed database with that corner's parasitics,
  the model's from the Liberty file alone, one corner a session.

.. list-table:: View check on the ECO's final layout (make own-checks-eco1 in signoff-22)
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - Port figures compared
     - Largest gap, model against flat
   * - SS
     - 464
     - +0.56 ps (``soft_data[2]`` clock to output)
   * - TT
     - 464
     - +0.45 ps (``soft_data[2]`` clock to output)
   * - FF
     - 464
     - +0.33 ps (``soft_tag[8]`` clock to output)

Pins and placement
------------------

The signal pins are 24 nm wide and 84 nm deep, on M4 on the west and east edges
and on M5 on the north edge. Offsets count from the west end of the north edge and
from the south end of the west and east edges.

.. list-table:: Pins by edge (make eco1-views, equal to route-14's and release 1.4's)
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Ports
     - Layer
     - Offsets (um)
   * - West
     - ``tone_*`` (58), ``serving_*`` (51)
     - M4
     - 118.1 to 206.7
   * - West
     - ``scan_in``, ``scan_out`` (16), ``scan_en``
     - M4
     - 12.2 to 196.1
   * - East
     - ``soft_*`` (38)
     - M4
     - 61.5 to 160.4
   * - North
     - ``ahb_*`` (93)
     - M5
     - 0.8 to 106.6
   * - North
     - ``core_clk``, ``fabric_clk``, ``fabric_rst_n``, ``core_rst_n``
     - M5
     - 144.9 to 164.7, within 10 um of the middle

The compact part keeps every pin's edge, layer, shape and order along its edge, at its
own offsets (``views/compact/pdcch_frontend_pins.tsv``, from run compact-1's final DEF):

.. list-table:: Pins by edge of the compact part (make compact-views)
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Ports
     - Layer
     - Offsets (um)
   * - West
     - ``tone_*`` (58), ``serving_*`` (51)
     - M4
     - 104.0 to 185.5
   * - West
     - ``scan_in``, ``scan_out`` (16), ``scan_en``
     - M4
     - 11.1 to 162.0
   * - East
     - ``soft_*`` (38)
     - M4
     - 37.8 to 98.1, below the north SRAM row
   * - North
     - ``ahb_*`` (93)
     - M5
     - 3.0 to 111.8
   * - North
     - ``core_clk``, ``fabric_clk``, ``fabric_rst_n``, ``core_rst_n``
     - M5
     - 131.0 to 149.4, within 10 um of the middle

Its supply pins are the M8 and M9 straps of release 1.1's grid at the same pitches,
cut to the smaller die (9 straps of each rail on M8 and 13 on M9).

The four instances stand in one column with their west edges on one line facing
the FFT and their east edges facing the Viterbi decoder. The AHB bus and the
clocks enter from the north, so an instance can only abut another on its south
edge. Place them in pairs: the lower instance of a pair in R0, the upper one
mirrored about the x axis (MX, which the LEF allows), so that both north edges face
one channel that carries the AHB bus, the clocks and the resets for the pair. The
two pairs then abut, the mirrored instance of the lower pair on the R0 instance
of the upper one, where neither edge has a pin. Rotations and mirroring about the
y axis move the tone pins off the west edge and are not allowed. MX has not
been tried in a layout.

Clocks and resets
-----------------

The block's constraints count every port budget from the mean clock arrival at its
registers, so the insertion delay cancels inside the block and the port registers
sit within 30 ps of that mean (10.8 ps at signoff-22). When you build the modem's
clock tree, treat each instance's clock pin as a sink with the insertion delay
below, so that the neighbours' registers are clocked together with the block's.

.. list-table:: Insertion delay from the clock pin (ps, ECO layout, make eco1-views)
   :header-rows: 1
   :widths: 20 14 22 22 22

   * - Clock
     - Corner
     - Mean
     - Earliest clock pin
     - Latest clock pin
   * - ``core_clk``
     - SS
     - 268.0
     - 185.8
     - 285.5
   * - ``core_clk``
     - TT
     - 199.6
     - 134.3
     - 210.5
   * - ``core_clk``
     - FF
     - 161.1
     - 105.4
     - 171.5
   * - ``fabric_clk``
     - SS
     - 144.2
     - 142.7
     - 148.7
   * - ``fabric_clk``
     - TT
     - 105.0
     - 103.6
     - 108.5
   * - ``fabric_clk``
     - FF
     - 82.9
     - 80.9
     - 86.0

Each figure is the arrival at a register's or SRAM's clock pin midway between its
early and late arrival with the 5% derates, as the budgets count it. The earliest
``core_clk`` pin is an SRAM's at every corner, because the SRAM clock branches lead
the registers on purpose (see Clock tree in :doc:`specification`). The flops alone
span 265.8 to 290.5 ps at SS and 157.6 to 180.9 ps at FF in the ECO layout's clock
report (``scripts/clock_report.py``, register skew 24.7 and 23.3 ps). ``views/pdcch_frontend.sdc`` holds the means
for the variable ``pdcch_corner`` (``ss``, ``tt`` or ``ff``, SS when unset) and
adds them to the input delays and takes them off the output delays, so that it
times the block from its clock pin with the same budgets.

.. list-table:: Budgets from the mean arrival (ps)
   :header-rows: 1
   :widths: 24 14 14 48

   * - Ports
     - Outside
     - Inside
     - What the neighbour must do
   * - ``tone_*``
     - 400
     - 489
     - The FFT's launch, logic and wire to the pin within 400 ps of the block's
       mean ``core_clk`` arrival, every corner.
   * - ``serving_*``
     - 445
     - 444
     - The channel estimator's path within 445 ps.
   * - ``soft_ready``
     - 578
     - 311
     - The decoder's ready within 578 ps. The block uses it only in the
       two-entry skid buffer of its output registers.
   * - ``soft_*`` outputs
     - 578
     - 311
     - The outputs come from flops through one inverter and a buffer and are
       valid at most 311 ps after the mean arrival. The wire to the decoder and
       its own logic get 578 ps.
   * - ``ahb_*``
     - 1,000
     - 1,500
     - The AHB interconnect's paths within 1 ns each way on ``fabric_clk``.

The inside share includes the setup uncertainty (27 ps on ``core_clk``, 75 ps on
``fabric_clk``). Every minimum delay is 0, so a neighbour clocked at the block's
mean arrival meets the block's hold checks with any path. The block was closed with a BUFx4 repeater
driving every input, the clocks included, and 10 fF on every output, and the
neighbours must drive and load the ports no worse.

``core_clk`` (889 ps) and ``fabric_clk`` (2.5 ns) are asynchronous to each other.
They cross only through the handshakes of the control section, whose paths are
bounded to one core period in the constraints. Do not relate the two clocks at the
top. ``core_rst_n`` and ``fabric_rst_n`` are asynchronous and enter two-flop
synchronizers, and each path from a reset port is bounded to 600 ps.

The reset of each domain follows the rules of the control section in the
specification:

#. At power-up, hold both resets low together for at least 10 ns (4 ``fabric_clk``
   cycles) with both clocks running, since the resets act synchronously.
#. You can release them in either order. The core sets ``STATUS[2]`` one cycle after its reset
   ends, and software sees it at most 4 ``fabric_clk`` cycles later.
#. Software writes the staging registers and ``COMMIT``. The configuration takes
   effect at the next subframe start, and ``STATUS[3]`` then rises. Until then the
   core ignores ``tone_*`` and ``serving_*``.
#. A core reset alone returns the core to idle, drops the configuration, holds
   ``soft_valid`` low and ignores the inputs until a new commit reaches the shadow.
   ``COMMIT`` and ``SUBFRAME`` get ERROR while ``STATUS[2]`` is 0. After it, check
   ``STATUS[3]`` and commit again.
#. A fabric reset alone returns the registers to their defaults and leaves the core
   running. While it is asserted the slave ignores every transfer and drives
   ``ahb_hreadyout`` 1, ``ahb_hresp`` 0 and ``ahb_hrdata`` 0.

Power
-----

The block's supply pins are the straps of its M8 and M9 mesh. Each strap is 1.6 um
wide, the pitch is 21.6 um, and each VDD strap runs 2.6 um (centre to centre)
from a VSS strap. The
M9 straps run north to south over the core, with centres at 6.16 + 21.6 k um (VSS)
and 8.76 + 21.6 k um (VDD) from the west edge, k from 0 to 13. The M8 straps run
west to east at the same offsets from the south edge, k from 0 to 9, and from the
north edge for an instance in MX. Continue the M9 straps with the modem's own M9
mesh at the same pitch, which sets each instance's x position on the modem's grid,
and keep the modem's M8 straps to the channels.

The static IR drop within the block, fed at its M9 straps, is 0.59% on VDD and
0.55% on VSS at signoff-22, against the specification's 2% per rail. The drops of
the levels add, so the modem's grid may drop at most 1.41% of VDD and 1.45% of VSS
from its bumps to the block's straps. The block draws 50.05 mW on the workload at TT
(signoff-22, the same as release 1.1's part), of which 31.0 mW is the fixed
SRAM power that the sign-off configuration sets for the grid analysis, against
79.1 mW in release 1.0.

Scan
----

Every flop is a scan flop. The chains are stitched by location and shift with
``scan_en`` at 1 and both clocks at 200 MHz (5 ns). Chains 0 to 6 are on
``core_clk`` and chain 7 on ``fabric_clk``. The scan flops have only an inverted
output, so a chain inverts at each stage, and its polarity follows from its length.

.. list-table:: Scan chains (ECO layout, ``scripts/scan_check``)
   :header-rows: 1
   :widths: 20 20 20 40

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0, 1, 2, 4 and 5
     - ``core_clk``
     - 3,244 each, non-inverting
     - ``scan_in[0:2]``, ``scan_in[4:5]`` and their ``scan_out``
   * - 3
     - ``core_clk``
     - 3,266, non-inverting
     - ``scan_in[3]``, ``scan_out[3]``
   * - 6
     - ``core_clk``
     - 3,260, inverting
     - ``scan_in[6]``, ``scan_out[6]``
   * - 7
     - ``fabric_clk``
     - 471, inverting
     - ``scan_in[7]``, ``scan_out[7]``

In release 1.1's part, chains 0 to 5 hold 3,244 flops, chain 6 holds 3,245 and chain 7
holds 449, all but chain 7 non-inverting; the ECO's 59 new registers went into the
shortest chains of their clocks. Update the test program's chain lengths and
polarities with the release.

In shift mode the scan ports have 1 ns of the 5 ns period outside the block. In
functional mode ``scan_en`` must be held at 0, and the scan ports carry no data.
The shift of every chain is checked by simulation of the routed netlist
(``scripts/scan_check``).

Registers and software rules
----------------------------

The AHB-Lite slave answers word accesses to a 12-bit address space with no wait
state. Every other access, and a write to a read-only register, gets the two-cycle
ERROR response and changes nothing. The full map is in :doc:`interface`.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Offset
     - Register
     - Use
   * - 0x000
     - ``ID``
     - 0x5044_4331
   * - 0x004 to 0x02C
     - staging
     - Cell, aggressors, estimator, PDCCH and EPDCCH configuration and the carrier
       indicator, taken by ``COMMIT``
   * - 0x030
     - ``COMMIT``
     - Write 1 to commit the staging registers; reads 1 while pending
   * - 0x034
     - ``SUBFRAME``
     - The subframe record: number, CFI and RNTI
   * - 0x040
     - ``STATUS``
     - Commit and record pending, core active, configured, estimates valid
   * - 0x044
     - ``EVENTS``
     - Abandoned phases and stale records, write 1 to clear
   * - 0x048
     - ``PHASES``
     - Completed PDCCH and EPDCCH phases

Software and the modem must keep these rules, which :doc:`control` states in full:

- Commit only while ``COMMIT[0]`` is 0. A commit takes effect at the next subframe
  start.
- With cross-carrier scheduling, set ``CARRIER``: ``carrier_indicator`` (``n_CI``),
  ``carrier_indicator_enable``, and ``common_dci_size_1``, the first size of the
  common space, which differs from the UE-specific ``dci_size_1`` when the field is
  configured. With the enable and ``common_enable`` set, ``common_dci_size_1`` must
  lie within 17 to 80, or ``COMMIT`` gets ERROR and the configuration in force
  stays. With the enable clear the block behaves as release 1.1.
- With EPDCCH enabled, the PRBs of the configured pairs must be strictly ascending
  and below ``n_rb``. Otherwise ``COMMIT`` gets ERROR and the configuration in force
  stays.
- Write ``SUBFRAME`` for subframe ``n`` once its PCFICH is decoded, or during
  ``n - 1``, and only while ``SUBFRAME[8]`` is 0. The record must be taken at least
  the REG map time and the equalization time before symbol 0 of ``n + 1`` (917 and
  1,571 cycles at 100 PRBs and CFI 3), or PDCCH(n) is abandoned.
- Deliver the CRS estimates of ``n`` after symbol 4 of ``n`` starts. The set is
  complete for ``n`` when its last beat is on ``serving_*`` before the first RE of
  symbol 0 of ``n + 1`` is on ``tone_*``. A last beat in that cycle or later counts
  for ``n + 1``. Deliver the DMRS estimates after the last RE of symbol 13, four
  beats for each EPDCCH pair of ``n``, counted when symbol 13 of ``n`` starts, with
  the last beat before the first RE of the next symbol 13.
- A subframe may be sent without its symbol 0. Its first symbol then starts it, and
  abandons the phases of earlier subframes as symbol 0 would.
- A commit that changes ``n_rb`` abandons EPDCCH(n) when it loads at symbol 0 of
  ``n + 1``, unless EPDCCH(n) has completed by then.
- The block never stalls ``tone_*`` or ``serving_*``. The decoder must hold
  ``soft_ready`` high for the PDCCH phase to end within 5,000 cycles (4,196 in the
  bench run ``workload``, and 4,284 with the carrier indicator field in every size in
  the run ``carrier_indicator``), and must drop an open decode when the next
  ``soft_first`` arrives, since an abandoned phase cuts its last decode short.

The specification's known limitations that concern integration are these:

- With symbol bursts back to back, a large EPDCCH candidate set may not finish
  before its tones are overwritten, and the phase is then abandoned and flagged.
  With the FFT's real symbol spacing this does not arise.
- At 6 PRBs with symbol bursts back to back, the aggressor solve ends 9 cycles
  before the next symbol 0 takes the estimates-valid flag (bench run
  ``small_bandwidth``). The margin grows by 8 cycles a PRB and is 761 cycles at
  100 PRBs.

A commit between symbol 13 and the DMRS estimates, a repeated or falling PRB list
and a missing symbol 5 or 12 no longer limit the block. Their behaviour is
specified, and :doc:`design_review` lists how each was designed out.

Metal-only fixes
----------------

The compact part carries 80 groups of spare cells, so that a later logic fix can be
made by changing the metal layers alone, keeping every transistor layer of the part.
Each group holds, in this order along its row, a tie-low cell, a scan flop (SDFHx1)
with its hold inverter, NAND2, NOR2, AOI22, OAI22, AO22, XOR2, three inverters, a
buffer, a second scan flop with its hold inverter and a tie-high cell, all x1 cells
but the BUFx2. Instances are named ``spare_g<group>_<type>`` (``spare_g17_xor2``,
``spare_g17_flop1``); the final DEF places them, and ``make compact-final`` writes
their planned places to ``build/compact/final/spares.tsv``. Five groups stand at the
mouths of the SRAM pin channels, and the other 75 across the logic rows, so that no
logic cell in the rows is farther than 21.5 um from a spare of each type.

- Unused gates have every input on their group's tie-low net and their outputs open.
  To use one, take its inputs off the tie net, wire them and its output into the
  logic, and remove the cut wire of the old driver where the new cell replaces it. The
  kit has no 2:1 mux: the AO22 with one of the group's inverters on the select makes
  one (Y = A1 A2 + B1 B2, with the select on A2 and its inverse on B2).
- Unused flops are ordinary timed registers on ungated ``core_clk`` leaves, with SE on
  ``scan_en`` and D and SI fed from their own output through the hold inverter, so
  they hold their state. Use one by moving D alone to the new data; the clock, scan
  enable and SI stay as they are, so the flop stays off the scan chains and its
  clock and scan timing do not change. SDFHx1 has only QN: the new logic takes the
  inverted output. The flops have no reset.
- List each spare that the fix uses, with its reason, in ``compact/spares_used.tsv``.
  ``scripts/spare_check`` then judges ties, size, place and connections on the unused
  spares only, and with ``--eco`` reports the coverage that is left for the next fix.
  A spare that a fix wires without listing it fails the check, as does an unused
  spare that a repair resized or moved. ``make compact-spare-eco-trial`` tries this on
  a copy of the final layout: one AO22 wired into the logic and listed.
- The sign-off configuration needs no entry for the spare cells: signoff-22 passed
  every check with them in place. An ECO's configuration keeps the planted faults of
  the spare check.

The spares are fixed at placement and kept out of the repairs, the threshold voltage
stage and the fill, so every final layout of the part has them where the plan puts
them. No fix has yet been made with them on a routed layout.

What is open
------------

- The GDS holds the SRAMs as empty cells, because the kit has none of their layout.
- The timing models cover the functional mode only. Shift-mode timing of the scan
  ports at the top needs the block's own shift constraints
  (``constraints/pdcch_frontend_shift.sdc``) and has no model.
- The models give no leakage or power, and the abstract has no antenna figures.
- The flat figures that the models are checked against come from the same timer
  that wrote them. OpenSTA reads the models in the check, but its own flat figures
  were compared at SS by hand only, and differ as said under Views.
- Placement in MX has not been tried.
- The compact part's metal-only fix with the spares is tried on a copy of the final DEF
  only, not routed.
