Floorplan and placement
=======================

The layout settings are in ``flow/config.mk``, and each step that the stock
flow does not cover is a script in ``flow/`` that the flow runs as a hook. You
build the layout through placement with ``make place``, which also runs the
layout check. The databases (odb and DEF) of every stage are kept under
``build/flow/orfs/results``.

Outline
-------

The outline follows from the synthesized netlist. ``flow/outline.tcl`` adds up
the standard cell and macro area before the floorplan and sizes the core at
53% utilization with a width of 1.5 times the height. The two macro rows
overlap at the east end, so the core is never lower than two macro heights
(168 um) plus a 12 um routing gap. The core is snapped to the placement site
(0.054 x 0.270 um) and lies 2.16 um inside the die, which leaves room for the
pins.

For the plan's 7,500 um2 of cells and 19,600 um2 of macros the outline comes
out at about 277 x 185 um. The RTL without the input side already synthesizes
to 12,600 um2 of cells, which gives 301.75 x 201.15 um. The outline is fixed
from the measured synthesis area at RTL freeze.

SRAM rows
---------

``flow/macro_placement.tcl`` finds the ten SRAMs by master and names them by
their wrapper instance. Each pair of macros faces a common pin channel, because
every pin of a fakeram macro is on its west face (M4). The left macro of a pair
is mirrored (MY) so that its pins face east, and the right one stays R0. Pairs
abut back to back.

.. list-table::
   :header-rows: 1
   :widths: 12 48 20 20

   * - Row
     - Pairs, west to east
     - Channels (um)
     - Edges
   * - South
     - ``u_statistics_ram`` | ``u_aggressor_ram``, ``u_tone_ram_0`` |
       ``u_tone_ram_1``, ``u_tone_ram_2`` | ``u_tone_ram_3``
     - 10, 14, 14
     - south and west
   * - North
     - ``u_serving_ram`` | ``u_llr_ram_0``, ``u_llr_ram_1`` | ``u_llr_ram_2``
     - 10, 10
     - north and east

The south row is 204.4 um wide and the north row 86.9 um. The tone channels are
wider because each tone macro has 256 data bits in and out. Each channel
carries a soft placement blockage, so that only the SRAM interface registers
and their hold buffers go there. Rows stop 2 um from each macro edge, which is
the macro halo. The logic fills the rest: the south-east corner next to the
east pins takes the combiner and the skid buffer, and the register file sits
under the AHB pins in the north-west.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge
     - Ports
   * - West
     - ``tone_*``, ``serving_*``, ``scan_*``
   * - East
     - ``soft_*``
   * - North, west half
     - ``ahb_*``
   * - North, within 10 um of the middle
     - ``core_clk``, ``core_rst_n``, ``fabric_clk``, ``fabric_rst_n``

Horizontal pins are on M4 and vertical pins on M5. Every signal pin is placed and fixed
at the floorplan where the committed pin table (``views/pdcch_frontend_pins.tsv``) puts
it (``flow/fixed_pins.tcl``), so a new layout keeps the slot of the modem's floorplan.
The flow's pin placer, which the place stage still runs, gives only the sides above and
leaves fixed pins where they are.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Layer
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - rails along the rows
   * - M5
     - 0.12
     - 5.4
     - straps, also over each macro to its M4 supply pins
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.544
     - 10.8
     - straps
   * - M8, M9
     - 1.6
     - 21.6
     - mesh, carrying the block's supply pins

The vias from M6 to M7 and from M8 to M9 use a wider cut pitch than the
default, because the default arrays break the via spacing rules of the kit.
Signals route on M2 to M7 only.

Scan
----

After the floorplan, ``flow/scan_swap.tcl`` replaces every flop by the scan flop
of the same size and Vt (``DFFHQNx*`` by ``SDFHx*``) and ties its scan enable to
``scan_en``. Only the scan flop's inverted output exists, so the chains invert
at every stage. After a first global placement, ``flow/scan_stitch.tcl`` links
the flops by location. Chains 0 to 6 hold the ``core_clk`` flops in seven
horizontal bands of equal length, and chain 7 holds every ``fabric_clk`` flop.
Each chain runs east along the lower half of its band and back west along the
upper half, so that both ends lie near the scan ports. A chain never ends on a
synchronizer's first stage, and its last flop drives ``scan_out`` through a
buffer. Timing repair then builds the buffer tree of ``scan_en``.

Once the clock tree is built, ``flow/scan_order.tcl`` orders each chain again by
clock leaf. A chain keeps its flops and its ends, but runs through the flops of one
leaf net before it moves to the next, placed where that leaf's flops stood on
average. A link between two flops of one leaf sees almost no skew, and needs no hold
buffer. At a chain's end only the scan_out port's own repeaters move to the new last
flop, so a repeater that the placement repair gave functional loads too keeps its
driver. On route-13 this cut the links between leaves from about 2,000 to 180 a chain,
and the hold buffers on scan links from 21,591 on route-8 to 501 (``runs/hold.rst``).

Stage checks
------------

Each stage stops on a fault that would otherwise show only at sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Stage
     - Stops on
   * - Reading the netlist
     - a constraint that matches nothing, an untimed endpoint, clock pin or
       port (``flow/check_constraints.tcl``)
   * - Macro placement
     - a macro that is not fixed, lies outside the core, overlaps another or is
       turned other than R0 or MY (``flow/check_macros.tcl``)
   * - Power grid
     - an unconnected supply pin or a grid that is not one piece
       (``flow/check_supply.tcl``)
   * - Detailed placement
     - an untimed endpoint after stitching; it also reports setup and hold and
       the worst path of each unit (``flow/place_report.tcl``)

``scripts/check_layout.py`` then holds the placed DEF and the flow's settings
to the floorplan: core aspect and utilization, macro orientation, rows flush
with their edges, pairs back to back, soft blockages over every channel, no
cell on a macro, pin sides, routing layers, and the scan chains (every scan
flop on exactly one chain, each chain on its planned clock, lengths within
10%, no chain ending on a synchronizer's first stage, ``scan_en`` reaching every
scan enable pin through buffers).

Outline at RTL freeze
---------------------

The RTL was frozen at commit ``c7df693`` and changed after that only for L-1 to L-3 of
:doc:`design_review`, so the outline is that of the RTL of commit ``d74b3b1``. Its
synthesis gives 13,331 um2 of standard cells and 19,599 um2 of macros, and
``flow/outline.tcl`` sizes the core from that area at 53% utilization and 3:2:

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * -
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Core
     - 305.32
     - 203.58
     - 62,156
   * - Die
     - 309.64
     - 207.90
     - 64,373

The core lies 2.16 um inside the die on every side, and the die stays within the
specification's 64,400 um2. After clock trees, repair and hold buffers the cells and
macros cover 57.5% of the core (route-13, 15,931 um2 of standard cells).

The 1.2 GHz speed grade
-----------------------

The speed grade ``pdcch_frontend_1g2`` (release 1.3) is laid out by ``make grade-place``
to ``make grade-final`` under ``build/1g2``, with ``grade_1g2/config.mk``, which reads
``flow/config.mk`` and names only what differs. It starts from release 1.1's floorplan,
macro placement, power grid, scan and clock tree. Each change below was made where a
run of ``runs/grade_1g2.rst`` called for it.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Item
     - Speed grade
     - Reason
   * - Outline
     - Release 1.1's, fixed by ``flow/outline.tcl``: die 309.64 x 207.90 um, core
       305.32 x 203.58 um; the speed grade's synthesis (13,458 um2 of cells) starts
       at 53.2%
     - Pin compatibility with release 1.2 (DR-29)
   * - Pins
     - Every signal pin where release 1.2's pin table (``views/eco1``) puts it, placed
       at the floorplan by ``flow/fixed_pins.tcl`` in place of the flow's pin placer
     - The flow's placer puts each pin where the netlist's placement pulls it: run
       1g2-1 moved 247 of the 261 pins, which release 1.2's slot cannot take
   * - SRAM rows, channels and blockages
     - Release 1.1's (``flow/macro_placement.tcl``)
     - The paths did not call for a change: the SRAM read paths keep over 540 ps at
       SS on run 1g2-7, and the write paths are shortened in place (below)
   * - Power grid
     - Release 1.1's (``flow/power_grid.tcl``)
     - IR drop is judged by sign-off; no run called for a change
   * - Scan
     - Release 1.1's swap, stitch and order scripts; the repairs leave clock
       inverters (``CKINVDC``) out of data paths
     - The order step follows a chain through buffers and inverters only, and stopped
       on a ``CKINVDCx16`` that the repair had put on a scan link (run 1g2-2)
   * - Clock tree
     - Release 1.1's step, with the tree's skew bound at 25 ps instead of 30, and the
       SRAM clock leads planned for 833 ps (``grade_1g2/sram_clock.tcl``, read by the
       speed grade's copy of the step, ``grade_1g2/clock_finish.tcl``)
     - With the bound at the 30 ps limit, run 1g2-3 ended at 30.2 ps of register skew;
       the aggressor memory's lead, planned at 40 ps, came within 2 ps of its window's
       floor of 35 ps, so it is planned at 45 ps
   * - Aggressor and statistics memory write paths
     - Held to 130 ps of write room before the tree is built, by a setup uncertainty
       on their two clock pins in the speed grade's layout constraints (DR-25)
     - At 833 ps these two have the least room; the placer and its repair then
       shortened them by cells, threshold voltage and placement

Lead windows
~~~~~~~~~~~~

Each macro's lead window runs, as the specification derives it, from 35 ps to its write
room less the 20 ps setup floor. ``make grade-lead-windows`` measures the rooms on the
speed grade's placement (``scripts/path_classes.tcl``, with ideal clocks and without the
write room margin) and writes ``grade_1g2/lead_windows.tsv``, which the clock report of
the speed grade judges. The rooms come from the placement, and routing takes part of
them (86.5 ps of the aggressor memory's 166.3 ps on run 1g2-7), so the routed write slack at SS in
``make grade-sram-paths`` is the figure that holds the 20 ps floor; sign-off's own slack
check judges it again.

The compact derivative
----------------------

The compact derivative ``pdcch_frontend_compact`` (release 1.4) is laid out by
``make compact-place`` to ``make compact-final`` under ``build/compact``, with
``compact/config.mk``, which reads ``flow/config.mk`` and names only what differs. Its
netlist is release 1.2's, and the modem's slot for it is a sixth smaller than release
1.2's die, so the outline and everything that follows from it are planned again. Each
plan below was judged at global placement and global route (``runs/compact.rst``)
before detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Item
     - Compact derivative
     - Reason
   * - Outline
     - ``compact/outline.tcl`` sizes the core at 65% starting utilization and 3:2,
       counting the synthesized cells (13,382 um2), the spare cells (80 groups,
       150 um2) and the SRAMs (19,599 um2), and rounds it down to whole sites and
       rows: core 276.48 x 184.14 um (65.08%), die 280.80 x 188.46 um (52,920 um2)
     - 65% is this part's own target, in place of the 53% of the other parts
       (specification, Floorplan): the die limit of 53,600 um2 is crossed below
       64.24%, so the outline check takes 65% to 66% for this part (DR-33)
   * - SRAM rows
     - Release 1.1's arrangement (``flow/macro_placement.tcl``): the south row
       (statistics, aggressor and the four tone memories, 204.4 um) along the south
       edge from the west, the north row (serving and the three LLR memories,
       86.9 um) at the east end of the north edge. In the lower core the rows
       overlap from x = 191.7 to 206.6 um with a gap of 16.1 um between them,
       against 35.6 um in release 1.1
     - The data flow is unchanged: tones and the serving cell's input enter on the
       west edge and are written into the south row's memories, the logic fills the
       rows north of them, and the combiner reads the LLR memories beside the east
       edge's ``soft_*`` pins. At global route 1,126 nets enter the gap and
       89 run through it, with no overflow in it (``make compact-gap-route``)
   * - Channels and blockages
     - Release 1.1's widths (10, 14 and 14 um in the south row, 10 and 10 um in the
       north row), each under a soft placement blockage
     - A channel's width follows from its macros' pins and the interface registers
       and hold buffers that stand in it, not from the core's size; compact-1 has 92
       hold buffers on SRAM inputs, against the ceiling of 285
   * - Placement density
     - ``PLACE_DENSITY`` 0.70, against 0.62
     - The free rows now fill to about 65% (about 24,700 um2 of rows for the final
       layout's 16,000 um2 of cells), so the target must lie above that fill, with
       room for the tree, the repairs and the hold buffers
   * - Pins
     - Every pin keeps release 1.2's edge, layer, shape and order along its edge
       (``compact/pin_placement.tcl``); the offsets on the west and north edges scale
       with the edge, the east pins go to the stretch of the east edge below the north
       SRAM row, and only pins past an end of an edge are pushed back, so the clocks
       and resets stand within 9.4 um of the middle of the north edge. The pin table
       in ``views/compact`` gives the offsets
     - The modem's routing to the block keeps its order (the ``[frozen]`` ports and
       pin order of sign-off); one shift for a whole edge moved ``core_rst_n``
       12.7 um from the middle and failed the layout check (``runs/compact.rst``)
   * - Power grid
     - Release 1.1's grid (``flow/power_grid.tcl``), with the same widths and pitches
     - The straps' pitch is fixed in um, so the smaller die keeps the same density of
       straps and feed points per area; IR drop is judged by sign-off on the final
       layout (``runs/compact.rst``)
   * - Spare cells
     - ``compact/spare_cells.tcl`` after global placement: one group at the open end
       of each of the five pin channels, the other 75 evenly along ten lines across
       the free rows, each group fixed, with inputs tied and outputs open (DR-30,
       DR-31)
     - No logic cell in the rows lies farther than about 25 um from a spare of each
       type; the groups are placed before the detailed placer, which moves the logic
       off them, and after the scan stitch, which would take the spare flops into
       the chains
   * - Scan and clock tree
     - Release 1.1's swap, stitch and order steps, and the speed grade's tree bound of
       25 ps with
       the SRAM clock leads planned for this layout (``compact/sram_clock.tcl``, read
       by ``compact/clock_finish.tcl``, which also sets the spare flops
       ``dont_touch`` once they hang on the tree)
     - Release 1.1's order step stopped on a clock inverter and moved a chain end's
       shared repeater in the speed grade's runs; the tree builder stops on a held
       sink, so the spare flops are held only after the tree

The picture shows the global route of compact-1 (``make compact-congestion-picture``):
the mean count of nets on each layer of each gcell, M2 to M7, from dark blue (none) to
yellow (16, the capacity that the router gives most gcell edges), the SRAMs in grey and
the router's 21 overflow markers in red: 12 in the south-east logic beside the
combiner's pins (x 244 to 256 um), 8 just above the tone memories (x 99 to 132 um), one
in the channel between the serving and the first LLR memory, and none in the gap
between the rows. Each is one or two tracks over capacity on one gcell edge (usage 24.5%
of all tracks, M4 the fullest layer at 35.1%), and detailed routing ended with no
violation.

.. image:: congestion_compact.png
   :alt: Global route demand of the compact derivative, with the overflow markers
