Design review
=============

The plan was reviewed before design work by working concrete cases through it. A second
set of cases came from a later reading of the plan and the requirements. Each row gives
the failing case, its severity, the fix taken into the specification, and the bench run
or flow run that covers it. Run names are those of the top-level testbench
(see :doc:`verification`) and of the records in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At 6 PRBs with CFI 1 the PDCCH spans two symbols, but only CFI symbols were
       stored, so symbol 1 was lost and the quadruplet permutation used the wrong count.
     - serious
     - The REG region holds symbols 0 to 3 when ``n_rb`` is at most 10, and the control
       region has CFI + 1 symbols there.
     - run ``small_bandwidth`` (CFI 1, 2 and 3 at 6 PRBs)
   * - DR-2
     - Eight EPDCCH pairs starting at symbol 1 need 1,040 of 1,024 tone words, and the
       CFI is unknown while symbols 1 and 2 are written.
     - serious
     - Every REG of symbols 0 to 2 has a fixed word whatever the CFI. The CFI and the
       PCFICH and PHICH REGs are applied when reading, through the REG map. EPDCCH REs of
       symbols 1 and 2 are read from REG words, and the EPDCCH region holds symbols 3 to
       13 (1,016 words in all).
     - run ``back_to_back`` (CFI 3, 1, 2, 3, 1 with eight pairs)
   * - DR-3
     - A commit in symbol 12 changed the pair list and DCI size under a running EPDCCH
       phase.
     - serious
     - Each subframe's configuration is saved at its start and used by both of its
       phases. Commits reach the canceller and estimator at a subframe start.
     - run ``commit_during_phase``, and ``random_ready`` (``soft_ready`` low across a
       subframe start)
   * - DR-4
     - A fabric reset between a commit and the next subframe start returned the held bus
       to defaults, so the core could copy defaults or a mix.
     - serious
     - The core copies the held bus into staging registers as soon as it sees the
       request. Request and bus stay stable until the acknowledge, a fabric reset
       included.
     - run ``fabric_reset`` (reset edge swept around the subframe start)
   * - DR-5
     - A core reset during the symbol 11 update left stale or unknown aggressor state,
       so later output depended on the reset's cycle.
     - serious
     - An estimates-valid flag, cleared by a core reset or an aggressor change. While it
       is clear nothing is subtracted and the filter restarts.
     - run ``directed`` (segment ``core_reset``), and the four-state run of the simulator
   * - DR-6
     - An RE shared by a level 2 and a level 16 EPDCCH candidate needs two different
       scrambling bits.
     - serious
     - The EPDCCH phase equalizes candidate by candidate and restarts the descrambler
       at each candidate.
     - runs ``epdcch_localized`` and ``epdcch_distributed``
   * - DR-7
     - A localized candidate's DMRS port depends on its lowest ECCE and level, so the
       same REs need two equalizations.
     - serious
     - Per-candidate equalization with the candidate's port. The serving RAM holds the
       estimates of ports 107 to 110 with their reciprocals.
     - run ``epdcch_localized`` (C-RNTI mod 4 of 2 and 3)
   * - DR-8
     - Aggressors whose CRS shifts differ by 3 collide across ports, and a 2x2 that paired
       equal ports left a bias.
     - moderate
     - Port p of aggressor 1 pairs with port p XOR 1 of aggressor 2 when the shifts differ
       by 3, with a cross term over the shared REs.
     - run ``aggressor_shifts`` (equal, 3 apart and free shifts)
   * - DR-9
     - Packing two quadruplets into one LLR word made the first wait for the second, and a
       canceller write between the two reads broke the fixed latency.
     - moderate
     - The two tone reads of an LLR word issue back to back and canceller writes wait in
       a queue. The latency counts from each quadruplet's read.
     - the latency assertion in ``equalizer_control``, active in every run
   * - DR-10
     - Format 1A at 20 MHz FDD is 28 bits (K = 44), and EPDCCH downlink formats carry two
       more bits, so a buffer sized for PDCCH could be short.
     - moderate
     - Combiner buffers of 3 Kmax over both channels, with Kmax = 80.
     - run ``epdcch_distributed`` (largest size)
   * - DR-11
     - The east ports leave 311 ps inside the block. Measured from the mean clock
       arrival, insertion delay cancels, but the port registers must stay within 30 ps
       of the mean.
     - moderate
     - Clock ports at the middle of the north edge, port registers on balanced branches.
     - the sign-off ``clocks`` check on the routed layout at SS, TT and FF, and
       ``scripts/clock_report.py`` (run record ``runs/layout.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A level 32 distributed candidate over eight pairs from symbol 1 has 1,920 LLRs
       (120 full words), more than a 72-word buffer.
     - serious
     - The two EPDCCH candidate buffers moved to ``u_llr_ram_0`` and ``u_llr_ram_1``, idle
       in the EPDCCH phase, each up to 240 half words.
     - run ``epdcch_distributed`` (level 32 candidate)
   * - 2
     - EPDCCH(n) started after the subframe n+1 start and latched the configuration of
       n+1 over the tones of n.
     - serious
     - The configuration of each subframe is saved at its start and kept until EPDCCH(n)
       ends.
     - run ``commit_during_phase``
   * - 3
     - A localized level 1 candidate owns every fourth RE, so an LLR word of eight REs
       needs eight reads and misses the 11-cycle latency.
     - serious
     - EPDCCH LLRs are written in half words of four REs, and the tone write queue lets
       four reads run back to back.
     - the latency assertion, in runs ``epdcch_localized`` and ``epdcch_distributed``
   * - 4
     - A bandwidth increase left the valid flag set over unwritten aggressor estimates.
     - serious
     - The flag is also cleared when a commit changes ``n_rb``, the serving cell or an
       aggressor.
     - run ``aggressor_shifts`` (bandwidth increase without a reset)
   * - 5
     - A late CFI write was taken for the next subframe.
     - serious
     - The SUBFRAME register carries the subframe number. A record is used only for its
       own subframe, and a stale one is discarded and flagged.
     - run ``ahb`` (late and stale records)

Known limitations designed out
------------------------------

These cases stood in the specification as known limitations and are now designed out.
Each failing case was first added to a bench run and seen to fail on the RTL as it
stood, except L-4 to L-7, whose outcome the RTL already met. For those, a copy of the
RTL with one edit was seen to fail the new check (see Negative checks in
:doc:`verification`). The fix went into the specification, the reference model and
the RTL, or for L-5 to L-7 into the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L-1
     - A commit in symbol 12 of subframe 5 cuts eight EPDCCH pairs to two, and the
       shadow loads it at symbol 0 of 6, before the DMRS estimates of 5. The serving
       writer counted 8 beats, so EPDCCH(5) equalized pairs 2 to 7 with stale DMRS
       words (400 soft value mismatches).
     - serious
     - A DMRS set has four beats for each pair of the subframe whose symbol 13 started
       last. The serving writer latches the pair count at every symbol 13 start.
     - run ``commit_during_phase`` (subframes 5 and 6)
   * - L-2
     - A commit of a PRB list that repeats or falls (6, 6 with two pairs, 1, 4, 3, 9
       with four) got OKAY, and a repeated PRB left the higher pair's tone region
       unwritten.
     - moderate
     - With EPDCCH enabled, the configured PRBs must be strictly ascending, or the
       commit gets ERROR and the configuration in force stays.
     - run ``ahb`` (three refused lists), control unit test ``commit``
   * - L-3
     - Symbol 5 of a subframe never arrives. The word that straddles into symbol 6 was
       completed with the carry of an older symbol 12 in the RTL but shifted in the
       model (40 soft value mismatches).
     - moderate
     - Words have fixed places. The straddling word takes its first two REs from
       symbol 5 (12) only when the burst just before symbol 6 (13) was that symbol,
       else they are 0. Words of a missing symbol keep their contents.
     - run ``small_bandwidth`` (no symbol 5 in subframe 8, no symbol 12 in 9)
   * - L-4
     - The record of subframe 0 is taken about 470 cycles before subframe 1 starts,
       while the next record is already held, so the 917-cycle REG map is abandoned
       while it is built and the next map starts in the cycle after ``phase_abort``.
     - moderate
     - Specified: the builder stops at ``phase_abort``, a done pulse of that map does
       not count, the partial map is never read, and the next map is built from its
       start. A copy of the RTL whose builder ignores ``phase_abort`` fails the run.
     - run ``back_to_back`` (subframes 0 and 1)
   * - L-5
     - At 6 PRBs with back-to-back bursts the aggressor solve must end before the next
       symbol 0 takes the estimates-valid flag. The margin (9 cycles) was worked out
       by hand, and no run measured it or would have failed on a later solve.
     - minor
     - Measured: ``FIGURE solve_margin_cycles 9`` at 6 PRBs and 761 at 100 PRBs. The
       solve order checker checks in every four-state run of ``scripts/x_check`` (the
       sign-off bench cannot hold it) that a solve starts only with symbol 12 or 13
       after symbol 11, that an estimate read during a solve takes a word the solve has
       written or a word of the last complete set, with one set for each symbol, and
       that the solver reads no statistics word rewritten since it started. It fails on an RTL whose solve starts 21 cycles after symbol 11
       whatever symbol comes next, with ``solve_missing_symbols`` (a segment of run
       ``directed``).
     - runs ``small_bandwidth``, ``back_to_back`` and ``directed`` (segment
       ``solve_missing_symbols``)
   * - L-6
     - No run saturated the estimator statistics, the solver estimates, the canceller
       output or the soft value sums, so a saturation that differed between model and
       RTL would have passed.
     - moderate
     - Directed subframes reach every saturation that an input can reach, in both
       directions, and the bench compares them bit for bit. The case generator stops
       when one is missing. Model and RTL agreed. Two filter saturations cannot be
       reached by any input and are excluded from coverage with that reason.
     - run ``small_bandwidth`` (three directed subframes)
   * - L-7
     - The two surviving control mutants were argued unobservable from invariants
       that nothing checked.
     - minor
     - Each invariant is an assertion bound into its unit from ``tb/invariants/`` and
       checked in every run. The survivors stay listed in :doc:`verification`.
     - every run

Release 1.1 review
------------------

The plan for release 1.1 (power recovery at the released clock) was reviewed twice
before the work: once on its budgets (DR-12 to DR-14), and once on the change plan of
the SRAM clock gates, which changes the clock structure (DR-15 to DR-19). Run names are
those of ``runs/signoff.rst`` and ``runs/runs.csv``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - An SRAM clock gate with a repeater after it adds about 57 ps at SS to the
       macro's branch, and its enable setup is checked at the gate, which sits that
       much earlier than the macro. An enable decoded with the address would leave the
       aggressor memory about -14 ps.
     - serious
     - Each gate's enable comes from a register set one cycle ahead of the access
       (``access_ahead``, from the client's ``access_next``), placed beside the gate.
       The specification's clock tree section budgets each macro's lead with the gate.
     - ``make sram-paths`` (gate enable and enable register paths per macro at SS
       and FF)
   * - DR-13
     - Route-13 already had leads of 34.7 and 39.1 ps, under a 40 to 60 ps window,
       so a window shared by all macros fails before any power work.
     - moderate
     - Each macro has its own window, from its write setup room and its input hold,
       in the specification's clock tree section. No more than 285 hold buffers on SRAM
       inputs.
     - the clock report's lead table and ``scripts/hold_classes``
   * - DR-14
     - Floors of +15 ps setup and +5 ps hold would let the recovery spend the margin
       of release 1.0, which a parent's flat timing then takes.
     - moderate
     - Floors of +20 ps setup at SS and +8 ps hold at FF, as goals of the sign-off
       configuration, and the recovery stage stops at them.
     - the sign-off ``goals`` check
   * - DR-15
     - An enable register clocked from the gate's own branch runs 100 to 160 ps
       before the register mean. It breaks the register skew aim, costs its scan
       successor 3 to 7 hold buffers, and takes the time from its own input paths.
     - serious
     - The enable register stays an ordinary register: it is moved beside the gate
       and put on the leaf of the nearest register. Only the gate's clock pin moves to
       the branch. Its enable still has most of a cycle, because the gate is clocked
       ahead of the register.
     - the clock report (register skew at SS) and ``make sram-paths``
   * - DR-16
     - The equivalence job compares the macros at their pins, so a gated clock pin
       cannot match the released RTL, and a bench assertion sees only the cycles that
       the eleven runs reach, for example not a carry write deferred behind a solver
       write.
     - serious
     - Each ``access_next`` is the client's enable decode on the next-state values of
       its registers. A proof shows that every enabled cycle finds the gate open, and
       the equivalence check compares the released RTL with a synthesis of the new RTL
       in which each macro takes the ungated clock. The wrapper's assertion stays in
       every run.
     - see :doc:`verification` (SRAM clock gates)
   * - DR-17
     - The tap is the only control of a branch, one tree level apart, and a macro that
       lands 5 ps short of its route-13 lead costs some 30 to 50 SRAM input hold
       buffers.
     - moderate
     - The tap search covers every net of the register tree, and trims the three best
       taps with SLVT cells on the gate and repeaters or with one more repeater.
     - the clock report's lead table and ``scripts/hold_classes``
   * - DR-18
     - A new clock gate on a register bank moves the capture of its enable to the
       gate, about 100 ps earlier, and nothing before the clock tree step sees it.
     - moderate
     - No register bank gate was added in this release (see ``runs/power.rst``). A
       later one is timed through the tree step before it lands.
     - not applicable in this release
   * - DR-19
     - After the SRAM gates the other levers have small ceilings at TT: the cells leak
       0.24 mW there, and 31.0 mW is the fixed SRAM power of the configuration.
     - minor
     - The SRAM gates come first and are measured; the threshold voltage stage runs
       with floors, and the other levers are recorded with their ceilings.
     - ``runs/power.rst``

Release 1.2 review
------------------

The plan for release 1.2 (the carrier indicator as a functional ECO on release 1.1) was
reviewed before the work (DR-20 to DR-24). Run names are those of ``runs/signoff.rst``
and ``runs/eco1.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - At 20 MHz FDD with the field configured, format 1A with CRC is 44 bits in the
       common space and 47 in the UE-specific space (TS 36.212, section 5.3.3.1), but
       the combiner decodes the first size of both spaces from ``dci_size_1``. Either
       the common formats or the UE-specific format 0/1A would then fail their CRC,
       even at ``n_CI = 0``. The padding rules make the gap other than 3 bits at some
       bandwidths.
     - serious
     - ``CARRIER`` holds ``carrier_indicator_enable`` and a first size of the common
       space, ``common_dci_size_1``, beside ``n_CI``. With the enable clear the common
       space uses ``dci_size_1`` as in release 1.1.
     - the bench run ``carrier_indicator``, with both first sizes in one subframe
       (``runs/eco1.rst``), in the ``bench`` check of signoff-12 and signoff-13
   * - DR-21
     - Reported: soft buffers sized for 3 x 73 entries would overflow at 3 x 76 with
       the field.
     - none
     - No fault: the soft buffers hold 3 x 80 entries, and the interface already
       allows sizes from 17 to 80.
     - the bench run ``carrier_indicator``, with size 80 and the field on both
       channels, in the ``bench`` check of signoff-12 and signoff-13
   * - DR-22
     - A new shadow bit clocked from the nearest core leaf can land below a soft
       buffer's clock gate and miss a commit for a whole subframe. A staging bit on
       another register's write gate is written only with that register, and a sink on
       an SRAM branch moves that macro's lead.
     - serious
     - Each new register is clocked below the gate of the rest of its register word,
       never from an SRAM or port register branch.
     - the ECO configuration's ``rtl`` and ``gatesim`` checks, and the clock report's
       leads and skew on the ECO layout (eco1-1, signoff-12, signoff-13); the port
       register case has no separate check, since route-14 has no branch of its own
       for port registers
   * - DR-23
     - Every empty site of route-14 holds a fill cell, so new cells need fill taken
       out, and each fill cell taken out fails a frozen placement that keeps them.
     - moderate
     - The ECO takes fill out only where it places cells and fills the rows again
       after routing. The configuration leaves fill cells to the ``frozen`` check,
       which sets them aside itself, and excepts only the 249 cells that the ECO
       removes, in a list generated from its change file
       (``signoff/pdcch_frontend_eco1_removed.toml``). Tap cells stay frozen.
     - the ECO configuration's ``frozen`` check (signoff-12, signoff-13)
   * - DR-24
     - The fabric staging bits sit beside the core side of the commit handshake, so
       the nearest scan chain can be a core chain, which mixes the two clocks in shift.
     - moderate
     - Each new register goes into the nearest chain of its own clock, next to a flop
       on the same leaf, the shortest chains first.
     - ``scripts/scan_check`` (shift through every chain) on the ECO layout, in
       ``make own-checks-eco1`` after signoff-12 and signoff-13

Release 1.3 review
------------------

The plan for release 1.3 (a 1.2 GHz speed grade of release 1.2 in the same outline and
pins) was reviewed before the work (DR-25 to DR-29), at 800 ps as first written and
restated at 833 ps. Run names are those of ``runs/grade_1g2.rst`` and
``runs/signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-25
     - On route-8's write paths the aggressor and statistics memories have 19.7 and
       51.8 ps of write room at 833 ps, so their lead windows (35 ps to the room less
       the 20 ps floor) close unless their write paths gain about 35 and 3 ps; the LLR
       memories keep 77 to 224 ps.
     - high
     - The windows of all ten macros are derived again from the speed grade's own
       placement at 833 ps: its first placement gave rooms of 91.1 ps (aggressor) to
       360.6 ps (1g2-5a). Before the tree, the aggressor and statistics memories' write
       paths are held to 130 ps of room by a setup uncertainty on their clock pins in
       the layout constraints, which the placer and its repair meet by cells, threshold
       voltage and placement: 166.3 and 219.5 ps (1g2-5). The leads are then planned
       inside the windows (``grade_1g2/sram_clock.tcl``). Six SRAM input hold buffers
       remain on the final layout (1g2-7), against the ceiling of 285.
     - ``make grade-path-classes`` on the placements 1g2-5a and 1g2-5, and
       ``make grade-sram-paths`` at SS and FF on the final layout 1g2-7 (routed write
       slack at least 35.0 ps, write hold at least 21.5 ps); the clock report's lead table against
       ``grade_1g2/lead_windows.tsv`` and ``scripts/hold_classes`` in
       ``make own-checks-grade`` (signoff-16)
   * - DR-26
     - A registered write stage moves a write onto the next cycle's read in the single
       port schedule (statistics filter, step 11 and the next PRB's step 0), and past
       the clock gate that ``access_ahead`` opens for the original cycle.
     - high
     - No write stage was added: every SRAM write path closes at 833 ps by layout, and
       the speed grade's RTL is release 1.2's, file for file. Were a stage ever needed,
       it would move the whole macro interface and ``access_ahead`` together,
       reschedule the clients and renew the gate proof and the access check, as a patch
       in ``grade_1g2/``.
     - ``make grade-sources-check`` (no patch, RTL, bench and model equal release
       1.2's), and on the speed grade's copy the bench runs ``back_to_back`` and
       ``workload`` with the port conflict assertions (``bench`` check of signoff-16),
       ``scripts/sram_gate_proof`` and ``scripts/sram_access`` in
       ``make own-checks-grade``
   * - DR-27
     - EPDCCH takes 11 of its 11 cycles from tone read to LLR write, so a retimed lane
       stage breaks the lanes' fixed latency of 6.
     - high
     - The lanes and their operand path close within their six stages by layout: the
       lanes were -40.0 ps at the first placement (1g2-5a) and close at +20.0 ps on the
       final layout (1g2-7) in the layout's own timing, and the operand path from the
       tone RAM output registers keeps over 215 ps at every stage. No RTL change.
     - the latency assertion in every bench run (``bench`` check of signoff-16), the
       lane unit bench on the speed grade's RTL in ``make own-checks-grade``, and the
       path classes at placement and on the final layout (``runs/grade_1g2.rst``)
   * - DR-28
     - The plan ended each lead window at the write room, leaving 0 ps on paths that
       rest on typical-only SRAM views, and dropped the +20 ps setup and +8 ps hold
       floors, while hold inside the block reads 4 to 6 ps worse in flat timing at a
       parent (DR-14).
     - moderate
     - The floors are goals of the speed grade's locked limits, and each window ends at
       the room less 20 ps (``scripts/lead_windows.py``).
     - the ``goals`` and ``slack`` checks of ``signoff/pdcch_frontend_1g2.toml``
       (signoff-16), and the clock report's lead table against the windows in
       ``make own-checks-grade``
   * - DR-29
     - The outline check holds synthesis to 12,722 to 13,965 um2 of cells beside
       19,599 um2 of macros in the 62,156 um2 core; a tighter synthesis or retimed RTL
       would grow past it.
     - high
     - The speed grade's synthesis keeps release 1.2's script and settings and changes
       only the constraints: 13,458 um2 (53.2% starting utilization) against release
       1.2's 13,382 um2; the rest of the timing is taken in layout.
     - ``scripts/outline_check`` on the speed grade's floorplan and netlist, before
       layout (``runs/grade_1g2.rst``) and in ``make own-checks-grade`` (signoff-16)

Release 1.4 review
------------------

The plan for release 1.4 (a compact derivative of release 1.2's function in a die of at
most 53,600 um2, with spare cells) was reviewed before the work (DR-30 to DR-33). Run
names are those of ``runs/compact.rst`` and ``runs/signoff.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-30
     - About 200 spare scan flops with clock, D, SI and SE on tie cells are unclocked
       registers: about 800 unconstrained endpoint pins stop the flow's constraint
       check after detailed placement and fail sign-off's constrained check, and the
       flops break the layout check's rules that every scan flop sits on a chain and
       that ``scan_en`` reaches every scan enable.
     - high
     - Each spare flop (two a group, 160 in all) is an ordinary timed register:
       ``compact/spare_cells.tcl`` clocks it from ``core_clk`` before the tree is built,
       so the tree builder puts it on an ungated leaf of the register tree; it holds
       its state through an inverter from QN back to D and SI, and its SE is on
       ``scan_en``. It stays off the chains, and the layout check
       (``scripts/check_layout.py``) and ``scripts/scan_check`` exempt spares by
       their name (``spare_g<group>_<type>``) and count them apart.
     - The trial with 16 groups (``make compact-spare-trial``): the flow's constraint
       check after detailed placement ("every endpoint, clock pin and port is timed")
       and ``signoff run --early`` (constrained 19 of 19); the same on the whole set of
       80 groups (compact-1's placement, CI's early step); the clock report's register
       skew and the ``structure``, ``clocks`` and ``slack`` checks of signoff-18
   * - DR-31
     - The kit has no 2:1 mux, so a MUX2 spare type has no cell and its 25 um rule
       fails everywhere; a register deep in an SRAM pin channel is about 85 um from
       the nearest row outside the channel's blockage.
     - moderate
     - Each spare type is a kit cell, with an AO22 and an inverter in place of the mux
       (``compact/spare_types.tcl``), and the group area counted into the outline. A
       group stands at the open end of each of the five pin channels; the distance
       rule covers the logic rows, and the cells in the channels are reported on
       their own.
     - ``scripts/spare_check`` on the first placement (CI's placement step) and on the
       final layout in ``make own-checks-compact``: worst 21.5 um of 25 over all
       types on compact-1, each channel's mouth group within 2.5 um, the channel
       cells reported at 41.5 to 86.2 um
   * - DR-32
     - A later metal-only fix that connects a spare leaves an input of a cell named as
       a spare untied, or drives logic from it, and the spare check fails the first
       ECO that uses a spare.
     - moderate
     - An ECO lists the spares it uses in ``compact/spares_used.tsv`` (name and
       reason). The check judges ties, size, place and connections on unused spares
       only, applies the distance rule on the base layout and, with ``--eco``, reports
       the coverage that is left.
     - The planted faults ``spare_connected_unlisted``, ``spare_untied`` and
       ``spare_moved`` of ``signoff/pdcch_frontend_compact.toml``, which the check
       fails; ``make compact-spare-eco-trial`` (a spare AO22 wired into the logic and
       listed, which passes with the coverage left) in ``make own-checks-compact``
   * - DR-33
     - The requirements' 53% starting utilization needs a die of about 64,700 um2 for
       this netlist, so 65% replaced it without being said; a core sized at 64.0%,
       inside a 1% band, gives a die of 53,790 um2 over the limit, which is crossed
       at 64.24%.
     - moderate
     - 65% is the derivative's own target, with its reason in the specification
       (Clocking and floorplan), Floorplan and placement (The compact derivative) and
       the README. ``compact/outline.tcl`` rounds
       the core down to whole sites and rows, which keeps it at or just above 65%
       (65.08%, die 52,920 um2), and the outline check takes 65% to 66% for this
       part.
     - ``make compact-outline-check`` on the floorplan in ``make own-checks-compact``,
       and the planted fault ``core_sized_at_64`` (64.08%, die 53,729 um2), which the
       check fails on its starting utilization
