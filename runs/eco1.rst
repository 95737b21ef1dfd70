Release 1.2: the carrier indicator ECO
=======================================

Release 1.2 adds the carrier indicator of cross-carrier scheduling (register
``CARRIER`` at 0x02C, see the interface specification) as a functional ECO on the routed
layout of release 1.1 (route-14). Release 1.1's RTL, constraints, layout scripts, bench
and cases stay as they are, and ``make final`` still rebuilds route-14 byte for byte. The
change lives in ``eco/eco1/``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``rtl.patch``
     - The RTL change, in ``pdcch_pkg``, ``register_file``, ``search_space`` and
       ``candidate_combiner``
   * - ``bench.patch``
     - The model's change (``combiner.py``, ``control.py``, ``make_cases.py``); the
       bench itself is driven by the case files and needs no change
   * - ``design.json``
     - The patched copy's design file, with the bench's twelve runs
   * - ``layout.tcl``
     - The layout ECO on release 1.1's final database

``make eco1-sources`` applies both patches to a copy in ``build/eco1/src``, and
``make eco1-synth`` synthesizes that copy with release 1.1's script and settings.
``make eco1-final`` derives the cones, runs the layout ECO and writes
``build/eco1/final``. The sign-off configuration is ``signoff/pdcch_frontend_eco1.toml``.

RTL change
----------

The three fields come first in the packed configuration, so every register of release
1.1 keeps its name and bit index, and the new bits are 174 to 184 of each configuration
copy. They sit in the same ``always_ff`` as the rest of their word, so each new bit is
clocked below the same clock gate (DR-22). The patch adds no clock gate and no register
outside the configuration copies.

.. list-table:: New registers of the patched synthesis
   :header-rows: 1
   :widths: 50 15 35

   * - Register word
     - Bits
     - Clock
   * - ``u_register_file.staging``
     - 11
     - ``fabric_clk``, staging gate
   * - ``u_register_file.commit_config``
     - 11
     - ``fabric_clk``, commit gate
   * - ``u_config_shadow.staging``
     - 11
     - ``core_clk``, staging gate
   * - ``u_config_shadow.tone_config``
     - 11
     - ``core_clk``, shadow gate
   * - ``u_phase_sequencer.pdcch_config``
     - 11
     - ``core_clk``, phase gate
   * - ``u_phase_sequencer.config_copy``
     - 4
     - ``core_clk``, phase gate (``n_CI`` and the enable only)

Synthesis went from 82,316 to 82,387 instances and from 22,941 to 23,000 registers.
These are the synthesis log's counts, which include the ten SRAM macros; without them
the netlists hold 82,306 and 82,377 cells, the counts that sign-off's ``synth_cells``
and the README give. The
synthesized worst slack is in the serving writer's divider in both runs, which the patch
does not touch. On route-14's parasitics the new logic's tightest endpoint is the
search-space quotient (+34.5 ps at SS), so the three-operand dividend stays a plain
adder.

Logic cones
-----------

``scripts/eco_cones.py`` compares route-14's final netlist with the synthesis of the
patched RTL, matched at registers (by name), ports, macro pins and clock gates. An
endpoint whose logic is the same gate for gate is equal; the others are compared by
bit-parallel simulation on 54,232 patterns, 37,848 of them found by a solver so that the
rare nets (the decode of word 0x02C, say) are set. For each changed endpoint the new cone
is copied from the synthesis down to the first net that equals an existing net, the
endpoint is moved to it, and the old cells left without loads are removed. The script
then applies its changes to the netlist and checks every endpoint again on 54,420
patterns of its own before it writes ``changes.tcl``. Endpoints that are equal only in
simulation (14,790 of 48,161, where synthesis restructured the logic) are proved by the
sign-off ``equiv`` check.

.. list-table:: Cones of the ECO (``build/eco1/cones/cones.txt``)
   :header-rows: 1
   :widths: 32 14 12 12 30

   * - Cone
     - Endpoints
     - Added
     - Removed
     - Endpoints changed
   * - register decode
     - 4
     - 35
     - 10
     - ``ahb_hreadyout``, ``ahb_hresp``, ``write_phase``, the staging gate's enable
   * - read mux
     - 11
     - 65
     - 53
     - ``ahb_hrdata`` bits 0 to 2, 8 and 16 to 22
   * - staging bits
     - 11 new
     - 35
     - 0
     - ``u_register_file.staging[174:184]``
   * - commit and configuration shadow bits
     - 48 new
     - 92
     - 0
     - the commit bus, core staging, ``tone_config`` and the phase copies
   * - search-space dividend
     - 16
     - 137
     - 78
     - ``quotient[16:1]``
   * - first-ECCE adder
     - 19
     - 63
     - 54
     - ``slot_first``, ``epdcch_candidate_ecce``
   * - combiner size select
     - 14
     - 61
     - 54
     - ``length``, ``segment_left`` of the LLR gather
   * - total
     - 64 and 59 new
     - 488
     - 249
     -

The 488 added cells are 429 logic cells and 59 registers, and 969 nets change their
pins. Nothing outside the planned cones changes. The removed cells include 4 hold
buffers and 8 repair buffers of the old paths.

Layout ECO
----------

``eco/eco1/layout.tcl`` runs in five stages, each saving its database in
``build/eco1/layout``:

#. edit: the change file is applied. Each new register becomes a scan flop, is clocked
   from the leaf of an existing flop of its word (its sibling), below the same clock
   gate and never from an SRAM branch (DR-22), and is stitched behind a flop of that
   leaf on the shortest chain of its own clock (DR-24). A new load on an input port's
   net goes on the core side of the port buffer.
#. place: each new cell goes to the centre of the pins it connects to, and each new
   register to the centre of its leaf's other flops, so that its clock arrives with
   theirs. Fill cells come out only where a new cell goes, and only the new cells are
   legalized.
#. route: incremental global routing and detailed routing of the changed nets.
#. fill: the rows are filled again (DR-23).
#. timing: extraction at SS and FF, then repair of the new logic until the floors of
   release 1.1 hold (+20 ps setup at SS, +8 ps hold at FF, in the layout's own timing).
   Start cells are held in place and the fill is taken out only around the failing
   cells and put back afterwards. A setup path of start cells alone, slowed by the new
   wires, has its LVT gates changed to SLVT in place.

The run eco1-1 gave, in the layout's own timing:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Stage
     - Result
   * - start (route-14)
     - setup +20.0 ps SS, hold +12.1 ps FF
   * - edit
     - 488 cells added (59 registers), 249 removed; chains 5 and 6 grew from 3,213 and
       3,214 flops to 3,232, chain 7 (``fabric_clk``) from 449 to 471
   * - place
     - 566 fill cells out, 0 other cells moved, largest displacement 4.65 um
   * - route
     - 969 nets rerouted, 0 router markers, 0 antenna violations
   * - fill
     - 1,032 fill cells added
   * - timing, before repair
     - setup -21.9 ps at SS (87 failing endpoints), hold +10.7 ps at FF
   * - timing, after one round
     - setup +20.1 ps, hold +10.7 ps: 42 cells added, 32 start cells changed to SLVT;
       82 cells and 177 nets changed in all, 8,279 fill cells taken out around the
       failing cells for room and 8,141 put back
   * - final report
     - setup +20.1 ps at SS, hold +11.1 ps at FF

Each stage runs with four threads. ``make eco1-final`` from an empty build folder
gave every figure above again, with a final DEF of MD5
``8e4af4f3bbc18f49a72bb38fe603494d``; the release run is compared with it
(``runs/signoff.rst``).

The first trial stitched every new bit of a word behind the same sibling, and placed the
new registers at the centre of their logic. Their leaves then reached them 8 to 18 ps
late, and register skew at SS rose from 23.9 to 42.1 ps (``core_clk``, clock report).
Placing each register at its leaf's centre brought it back to 23.9 ps. The repair's own
legalization also moved a start cell in that run, which the stage refused; start cells
are now fixed during the repair.

Sign-off of the ECO layout
--------------------------

Before the release run, the configuration's checks were run in groups on eco1-1:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Checks
     - Result
   * - frozen
     - ports, pins, pin order, outline and placement kept; cells_added 530,
       cells_removed 249, cells_resized 32, cells_moved 0, nets_rerouted 1,360
   * - timing
     - setup +25.9 ps at SS, hold +10.1 ps at FF (both modes), clock skew 24.9 ps, port
       skew 10.2 ps
   * - equiv, structure, crossings, gatesim
     - pass; the final netlist equals the synthesis of the patched RTL, and all twelve
       runs pass on both netlists

The size goals of the configuration come from the cones: 488 cells added and 249
removed, with a seventh more added for the repair (at most 560), at most 50 gates
resized in place, no start cell moved, and at most one and a half times the 969 changed
nets rerouted (1,450).

Bench of the patched copy
-------------------------

The patched bench runs twelve runs: release 1.1's eleven, with ``ahb`` replaced by
``ahb_carrier``, and the new ``carrier_indicator``. The patched model writes both new
cases (``make eco1-cases``), and ``make eco1-cases-check`` shows that it writes release
1.1's eleven cases byte for byte.

``ahb`` expects ERROR at 0x02C, which the change alters by design. On the patched RTL it
fails at exactly those three transfers (fabric operations 20 and 21, a read and a write
of 0x02C among the unmapped offsets, and operation 186, a pipelined read of 0x02C), and
every soft beat of the run still matches. ``ahb_carrier`` is ``ahb`` with those two
transfers taken out of the unmapped list, operation 186 expecting OKAY and the staged
``CARRIER`` value, and these checks added: the reset value, reserved bits, a write and
read-back, ERROR on misaligned and halfword accesses to 0x02C, commits refused with
``common_dci_size_1`` at 0, 16, 81 and 127 while the enable and ``common_enable`` are set,
and commits accepted at 17 and 80, with the enable clear and with the common space off.

``carrier_indicator`` covers:

- 20 MHz, CFI 3, two aggressors, with the field in every size (UE-specific 47 and 74,
  common 44 and 31): three subframes at ``n_CI`` = 0, 3 and 7, each after its own commit,
  the last with an RNTI that makes ``Y_k`` = 65,536, the largest dividend. Each prints
  its delivery figure; the worst is 4,284 cycles, within 5,000.
- 20 MHz, localized EPDCCH on 8 pairs from symbol 3: size 80 on both channels (DR-21),
  ``n_CI`` = 7, 2 and 0, and then the enable cleared with the fields still set. Each
  change is committed in symbol 12 and takes effect at the next subframe only, while the
  EPDCCH phase of the subframe still streams.
- 1.4 MHz, distributed EPDCCH on 2 pairs: ``n_CI`` = 7, 5 and 1, so that the offsets
  wrap at the smallest level sizes (1 to 6 CCEs, 1 to 8 ECCEs), and both first sizes in
  one subframe (common 19, UE-specific 17; DR-20).
- A fabric reset at the end: ``CARRIER`` reads 0, and the core keeps the committed
  ``n_CI`` for the next subframe.

Release 1.1's surviving mutant (the tone write queue's flag taken from slot 1) is
caught by ``carrier_indicator``. An EPDCCH phase that still reads while symbols 1 and 2 of
the next subframe arrive holds a REG word in slot 0 of the queue, which is then written
while slot 1 waits. This happens 44 times in the run's back-to-back subframes and never
in release 1.1's runs. The stimulus depends on the equalizer's read pattern, so a later
change of read scheduling could lose it; the planted fault
``queue_flag_takes_wrong_slot_in_bench`` would then fail.

Twelve runs take 6.9 s of simulation. Coverage is 99.25% of lines and 98.69% of
branches (release 1.1: 99.24% and 98.68%); no line of the RTL patch is left uncovered.
Mutants: 30 of 30 and 18 of 20. The two survivors are release 1.1's, in
``equalizer_control``, argued in the verification guide. A variant that takes the
EPDCCH ``n_CI`` from the PDCCH phase's copy is not caught; the two copies agree whenever
EPDCCH runs, because EPDCCH(n) ends before PDCCH(n + 1) takes its configuration.

Equivalence with release 1.1
----------------------------

``make eco1-equivalence`` (``scripts/eco1_equivalence``) proves, with no bound, that the
patched RTL equals release 1.1 while ``CARRIER`` stays at reset and no transfer reaches
0x02C. A harness moves every transfer to 0x02C onto 0x038, which neither release maps,
and holds ``scan_en`` at 0. Both RTLs are elaborated by Yosys, every register becomes a
state input, and ABC solves one step: from a start condition in which every register of
release 1.1 equals its namesake and the new bits are 0 (with the cases listed in the
verification guide), every output, SRAM input pin and next state must match and the
start condition must hold again. 2,052 registers (24,096 bits) are paired by name, and
2,112 points are proved in under a minute. The planted fault
``common_size_without_enable_in_proof`` (the common space's first size taken from
``common_dci_size_1`` with the enable clear) fails it. The team's equivalence checker
did not decide this proof (``tools/README.rst``).

What was not checked
--------------------

- The proof assumes that both designs start alike. New bits that hold other values from
  power-up are not covered, and undefined RTL values are taken as 0 in both.
- DR-22 is checked for SRAM branches; route-14 has no separate branch for port
  registers.
- The SRAM figures remain estimates (typical-only views), as in release 1.1.
