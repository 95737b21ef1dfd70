Specification
=============

``pdcch_frontend`` is the PDCCH and EPDCCH blind-decode front end of one LTE-Advanced
downlink carrier. It takes the FFT output, removes the cell-specific reference signals
(CRS) of two aggressor cells from the serving cell's control and EPDCCH resource
elements (REs), equalizes the control channels and streams every blind-decoding
candidate to the modem's shared tail-biting Viterbi decoder as de-rate-matched soft
values. The modem places four copies, one per aggregated carrier.

The 3GPP procedures are those of Release 11 and are cited by title and section:
*Physical channels and modulation* (TS 36.211), *Multiplexing and channel coding*
(TS 36.212) and *Physical layer procedures* (TS 36.213).

Scope
-----

The block supports frame structure type 1 (FDD) with the normal cyclic prefix, two
serving CRS ports (ports 0 and 1, transmit diversity for the control channels), two
receive antennas and bandwidths of 6, 15, 25, 50, 75 and 100 PRBs. Each aggressor cell
is taken to transmit CRS on ports 0 and 1. One EPDCCH set of 2, 4 or 8 PRB pairs is
supported, localized or distributed, with aggregation levels up to 32. With cross-carrier
scheduling, an instance that decodes the scheduling cell's control region can search the
candidates of one scheduled cell, given by its carrier indicator (``CARRIER``, from
release 1.2).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``pilot_generator``
     - Gold sequences (TS 36.211 section 7.2): CRS of the serving cell and both
       aggressors (section 6.10.1), PDCCH scrambling (section 6.8.2) and EPDCCH
       scrambling (section 6.8A.2).
   * - ``joint_estimator``
     - Correlation of aggressor CRS REs that fall on serving data REs, filtering across
       CRS symbols and the 2x2 least-squares solve per PRB, port and antenna.
   * - ``canceller``
     - Subtraction of the regenerated aggressor CRS, packing into tone RAM words.
   * - ``serving_writer``
     - Serving estimate input, per-PRB reciprocal, serving RAM writes.
   * - ``equalizer_control``
     - REG map, PDCCH quadruplet walk, EPDCCH candidate walk, lane loading.
   * - ``equalizer_lane``
     - SFBC or single-stream MRC, normalization, QPSK LLRs, descrambling.
   * - ``candidate_combiner``
     - Search spaces, gathering, de-rate-matching and the soft value stream.
   * - ``register_file``
     - AHB-Lite slave and staging registers (fabric domain).
   * - ``config_shadow``
     - Commit and subframe record handshakes, shadows (core domain).
   * - ``phase_sequencer``
     - Serializes PDCCH and EPDCCH phases, abandons overwritten phases.

Formats
-------

Tones and channel estimates are complex values of 12-bit two's complement I and Q.
Two antennas are packed in 48 bits as antenna 1 Q [47:36], I [35:24], antenna 0 Q
[23:12], I [11:0].

Every narrowing rounds by adding half and truncating, then saturates. For a right
shift by ``s`` bits to ``n`` bits:

``narrow(x, s, n) = clamp((x + 2^(s-1)) >> s, -2^(n-1), 2^(n-1) - 1)``

with ``>>`` an arithmetic shift and no rounding term when ``s = 0``. LLRs and soft
values are 8-bit two's complement. A per-PRB reciprocal is a 16-bit unsigned mantissa
with a shift, defined with the equalizer.

Memories
--------

All ten memories are single-port (one read or one write a cycle, whole words). Each sits
behind a wrapper (``sram_256x256``, ``sram_256x128``) that registers the read data in
front of the macro, so read data is available from a flop two cycles after the request.
A memory's read data holds its value until the next read.

The wrapper also gates the macro's clock, so that the macro sees a clock edge only in
the cycles that access it. Its client drives ``access_next`` high in the cycle before
each cycle with ``enable`` high. It may be high in a few more cycles, and the table
below says where it is wider than the accesses. The wrapper registers it as
``access_ahead``, which is the enable of the gate ``u_macro_gate``. Because the enable
comes from a register, the gate can be clocked well ahead of the other registers (see
Clock tree) and its enable still has most of a cycle. With ``scan_en`` high the gate is
open in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Memory
     - ``access_next`` is high in the cycle before
   * - ``u_tone_ram_0`` to ``_3``
     - a read reserved for the RAM, a push to the write queue for it, or an entry for
       it still in the queue after this cycle's write. Wider only when two entries for
       different RAMs wait and one of them is written.
   * - ``u_llr_ram_0``, ``_1``
     - a lane's last stage with an LLR word for the RAM, the start of a gather request
       for it, or a read still to come in a request. Wider at the end of a request.
   * - ``u_llr_ram_2``
     - the map builder's write slot in its Generate and Flush states, or the REG walk's
       second stage. Wider in Generate for slots without a REG.
   * - ``u_statistics_ram``
     - the filter's read and write steps, the hand-off, and the solver's reads. Wider
       at the end of a solve.
   * - ``u_aggressor_ram``
     - an estimate read of a colliding aggressor at the next RE, a solver write slot,
       and a carry read or write that is wanted or pending.
   * - ``u_serving_ram``
     - the serving writer's last stage, and an equalizer queue entry that still waits
       for its serving word.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Instance
     - Macro
     - Contents
   * - ``u_tone_ram_0`` to ``_3``
     - fakeram7_256x256
     - 1,024 tone words. Word ``w`` lies in RAM ``w mod 4`` at address ``w div 4``.
   * - ``u_statistics_ram``
     - fakeram_256x128
     - Filtered correlations per PRB and port.
   * - ``u_aggressor_ram``
     - fakeram_256x128
     - Aggressor estimates per PRB and port, both aggressors and antennas.
   * - ``u_serving_ram``
     - fakeram_256x128
     - CRS estimates and reciprocals per PRB, DMRS estimates per EPDCCH pair.
   * - ``u_llr_ram_0``, ``_1``
     - fakeram_256x128
     - PDCCH phase: LLRs of quadruplets in logical order. EPDCCH phase: the two
       candidate buffers, one in each RAM.
   * - ``u_llr_ram_2``
     - fakeram_256x128
     - The REG map.

Tone words
~~~~~~~~~~

Words 0 to 799 form the REG region. Every resource-element group (REG) of symbols 0 to 2
(0 to 3 when ``n_rb`` is at most 10) is stored at a fixed physical address, whatever the
CFI. REGs are numbered symbol by symbol and in increasing frequency within a symbol:
symbol 0 starts at 0, symbol 1 at ``2 n_rb``, symbol 2 at ``5 n_rb`` and symbol 3 at
``8 n_rb``. A CRS symbol has two REGs per PRB and the others three. A REG word holds the
four data REs of the REG at bits [48j+47:48j] for RE ``j``, packed as ``tone_data``,
followed by the PRB index in [198:192] and the symbol in [201:200].

Words 800 to 1,015 form the EPDCCH region: 27 words for each configured pair ``p``
starting at ``800 + 27 p``. They hold the REs of the pair from symbol 3 (4 when ``n_rb``
is at most 10) to symbol 13 in arrival order, DMRS REs left out and CRS REs kept, four
REs to a word. Each word has a fixed place in this order, counted as if every symbol
had arrived.

A symbol whose burst never arrives writes no word, so the words that hold only its
REs keep their old contents. In each pair the
REs of symbols 5 and 12 end in the middle of a word, which the first two REs of
symbols 6 and 13 complete. That word takes its first two REs from symbol 5 (12) only
when the burst just before symbol 6 (13) was symbol 5 (12). Otherwise those two REs
are written as 0.

LLR words
~~~~~~~~~

In the PDCCH phase, word ``w`` holds quadruplets ``2w`` and ``2w + 1`` of the logical
(deinterleaved) order, LLR ``i`` at bits [8i+7:8i], the first quadruplet in LLRs 0 to 7.
Word ``w`` lies in ``u_llr_ram_0`` when ``w`` is even and ``u_llr_ram_1`` when odd, at
address ``w div 2``. In the EPDCCH phase each candidate buffer holds one candidate in
mapping order, four REs (eight LLRs, bits [63:0]) to a word, at most 240 words.

Serving words
~~~~~~~~~~~~~

The CRS estimates of PRB ``k`` lie at address ``k``: port 0 in [47:0], port 1 in
[95:48], each packed as ``tone_data``, then the PRB's reciprocal mantissa in [111:96]
and its shift in [116:112]. The DMRS estimate of port ``107 + q`` for EPDCCH pair ``p``
lies at address ``128 + 4 p + q``: the estimate in [47:0], the reciprocal mantissa in
[63:48] and the shift in [68:64]. A DMRS set has four beats for each pair of the
subframe whose symbol 13 started last, so a commit that reaches the shadow between
that symbol 13 and the set does not change the set's length.

Subframe timeline
-----------------

Tones arrive one RE a cycle in symbol bursts of ``12 n_rb`` REs, which may follow each
other without a gap. The input side writes the REG words of symbols 0 to 2 (0 to 3 when
``n_rb`` is at most 10) and the EPDCCH words of the later symbols as the tones arrive,
and correlates the aggressor CRS of symbols 0, 4, 7 and 11. The solve after symbol 11
gives the aggressor estimates that the canceller uses from the next subframe on.

Software writes the subframe record (``SUBFRAME``: subframe number, CFI, RNTI) once the
PCFICH is decoded. The REG map is then built off the critical path. The CRS estimates
arrive after CRS symbol 4, and the PDCCH phase equalizes every quadruplet into the LLR
RAMs and streams every candidate. After symbol 13 the DMRS estimates arrive and the
EPDCCH phase runs candidate by candidate. The rules that serialize the phases, abandon a
phase whose tones are overwritten and match records to subframes, and the deadlines they
put on the estimates and on software, are in :doc:`control`.

Budgets
-------

The PDCCH phase of a full 20 MHz control region (100 PRBs, CFI 3, two CRS ports, 22
candidates with two DCI sizes each, ``K`` of 44, 71 and 31) must end within 5,000 cycles
of the first CRS estimate beat, with ``soft_ready`` high. The table gives the parts as
measured on the RTL. The REG map (917 cycles at 100 PRBs, CFI 3) is built before the
estimates arrive and is not on this path.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Step
     - Cycles
   * - CRS estimates, 200 beats, and their last serving word
     - about 210
   * - Equalization of 387 LLR words with two lanes
     - 1,571
   * - Gathering, de-rate-matching and streaming of 44 decodes
     - 2,414
   * - Whole phase, bench run ``workload``
     - 4,196

With one lane the equalization alone takes 3,119 cycles and the phase misses the
budget; with three lanes it takes 1,185. Two lanes are built (``LANES = 2``).

With the carrier indicator field the UE-specific sizes grow by 3 bits (47 and 74 at
20 MHz), while the common space keeps 44 and 31. A decode streams one code bit's three
soft values a cycle, so each UE-specific decode takes 3 cycles more, and the same region
took 4,284 cycles (bench run ``carrier_indicator``).

Clocking and floorplan
----------------------

``core_clk`` (889 ps) clocks every unit but the register file, which runs on
``fabric_clk`` (2.5 ns). The two are asynchronous and cross only through the
handshakes in :doc:`control`. The port budgets count from the mean clock arrival at
the registers, so the port registers are kept on branches balanced with the rest. The
constraints are in :doc:`constraints` and the floorplan, macro rows and power grid in
:doc:`floorplan`.

The 1.2 GHz speed grade ``pdcch_frontend_1g2`` (release 1.3) is the same function, RTL,
outline, pins and pin order as release 1.2, closed at 833 ps at SS with the same OCV and
uncertainty. Its core-clock port budgets keep their share of the shorter cycle
(``tone_*`` 375 ps, ``serving_*`` 417 ps, ``soft_*`` 542 ps, the core scan ports 167 ps
in functional mode), ``ahb_*`` keeps 1.0 ns on the fabric clock, and the crossings are
bounded to 833 ps (:doc:`constraints`). Every cycle count of this specification holds
for it unchanged, so it decodes the same control region in 833/889 of the time: the
4,196 cycles of the ``workload`` run take 3.50 us instead of 3.73 us. Its lead windows
come from its own placement (:doc:`floorplan`, ``grade_1g2/lead_windows.tsv``).

The compact derivative ``pdcch_frontend_compact`` (release 1.4) is release 1.2's
function, RTL, constraints, ports and pin order, closed at 889 ps in a die of at most
53,600 um2, a sixth below release 1.2's 64,373 um2, because the modem's next floorplan
gives each carrier a slot a sixth smaller. Its core is sized at 65% starting
utilization, counting the synthesized cells, the spare cells and the macros, at 3:2.
65% is this part's own target and replaces the 53% of the requirements for it alone: at
53% the same netlist needs a die of about 64,700 um2, and the die limit is crossed below
64.24%, so the outline check takes 65% to 66% for this part. It holds spare cells, about
1% of the standard cell area in groups over the logic rows, for a later fix in the metal
layers alone (:doc:`integration`, Metal-only fixes). Every cycle count of this
specification holds for it unchanged.

Clock tree
~~~~~~~~~~

The register tree of ``core_clk`` is built with a skew bound of 30 ps, and its
register skew at SS is 23.9 ps on route-14 (the clock report of ``make final``). The
SRAM clock pins are taken off the tree while it is built and then get branches of their
own, because the macros want a clock that leads the registers around them. A macro
asks for 50 ps of input hold at every corner, while the registers that write it launch
30 to 40 ps after the clock at FF, so a macro clocked with those registers needs hold
buffers on each of its 100 to 270 inputs. A lead of the macro clock gives that hold
instead, and the macro's read paths, which have over 490 ps of setup slack, gain it as
well. The lead is taken from the write paths' setup room, and the macro's own 50 ps
setup and the 27 ps of uncertainty must still fit.

Each branch starts at the macro's clock gate (``u_macro_gate``, see Memories), which
is placed beside the driver of the tap net, so that the tap sees only the gate's clock
pin, and reaches the macro on ``BUFx12f`` repeaters at most 60 um apart. The gate and
its first wire add about 40 ps at SS to the branch, so a tap lies about one tree level
higher than it would without the gate. The tap is the net of the register tree whose
branch comes nearest the planned arrival (``flow/sram_clock.tcl``). The candidates are
the leaf feed of the nearest register and up to eight levels above it, and the four
tree nets that a first estimate (45 ps for the gate, 30 ps a repeater) puts nearest
the plan. Each candidate is timed with LVT cells, and the three best are also timed
with SLVT cells on the gate and repeaters, which come earlier, and with one more
repeater, which comes later.

The gate's enable register ``access_ahead`` is an ordinary register: it is placed
beside the gate and clocked from the leaf of the nearest register, so it launches with
the others. Its path to the gate's enable is checked at the gate, which the branch
clocks ahead of the register mean by the lead plus the gate and repeater delays. The
enable therefore has 889 ps less that early arrival, the 27 ps of uncertainty, the
gate's 45 to 53 ps of enable setup and about 76 ps of clock to output, which leaves
more than 400 ps for the wire. The path into ``access_ahead`` is an ordinary register
path.

The window of each macro's lead runs from 35 ps, under which its inputs begin to need
hold buffers, to its write setup room less the 20 ps setup floor of the sign-off
configuration. The table gives the windows, the plan and the results, with leads
counted at SS from the mean register arrival. Route-13 is the layout of release 1.0,
without the gates, and route-14 the first with them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Write setup slack at SS, route-8 (ps)
     - Lead window (ps)
     - Planned lead (ps)
     - Lead, route-13 and route-14 (ps)
     - Hold buffers at its inputs, route-13 and route-14
   * - ``u_aggressor_ram``
     - 75.7
     - 35 to 55
     - 40
     - 34.7, 43.4
     - 8, 13
   * - ``u_statistics_ram``
     - 107.8
     - 35 to 87
     - 50
     - 54.3, 65.2
     - 45, 22
   * - ``u_serving_ram``
     - 183.2
     - 35 to 163
     - 60
     - 40.3, 67.3
     - 194, 0
   * - ``u_llr_ram_0``, ``_1``, ``_2``
     - 132.6, 138.2, 279.6
     - 35 to 112, 118, 259
     - 60
     - 39.1, 52.4, 50.0 and 66.6, 73.4, 71.0
     - 38, 15
   * - ``u_tone_ram_0`` to ``_3``
     - 169.6 to 269.2
     - 35 to 149 or more
     - 60
     - 53.9 to 62.0 and 57.5 to 77.5
     - 0, 0

Every lead of route-14 lies in its window. The aggressor memory gets the least lead
because its write paths have the least setup room. The leads of route-14 lie 2 to 17 ps
above the clock tree step's estimates, which the tap search works from, so most of them
lie above their plan.

Known limitations
-----------------

These are known and not yet designed out. Each is either stated as a rule for software
and the modem or listed as open in the project's records.

- With symbol bursts back to back, an EPDCCH phase must finish reading its tones before
  the overwrite deadline in :doc:`control` (at start symbol 1 and 100 PRBs, 1,200 cycles
  after the next subframe starts). A large candidate set does not fit, and the phase is
  then abandoned and flagged. With the FFT's real symbol spacing this does not arise.
- At 6 PRBs with back-to-back bursts the aggressor solve ends 9 cycles before the next
  symbol 0 takes the estimates-valid flag (bench run ``small_bandwidth``,
  ``FIGURE solve_margin_cycles 9``). The margin grows by 8 cycles a PRB, and run
  ``back_to_back`` measures 761 cycles at 100 PRBs.
