Control
=======

The control section connects software on the fabric clock to the core. It has three
parts. ``register_file`` is the AHB-Lite slave and holds the staging registers on
``fabric_clk``. ``config_shadow`` takes committed configurations and subframe records
into ``core_clk`` and keeps the shadow configuration that the input side uses.
``phase_sequencer`` runs the PDCCH and EPDCCH phases of every subframe in order,
abandons a phase whose tones are overwritten, and reports events and counts back to
the registers.

Every signal that crosses between the clocks passes a two-flop ``synchronizer``. Each
multi-bit value crosses as a held bus with a request and an acknowledge, and the bus is
stable from before the request rises until the acknowledge returns. There is no other
path between the domains. In the bounds below, a level that changes at an edge of one
clock is acted on by a register of the other clock at most four of its edges later.

Normal operation
----------------

You write the staging registers (0x004 to 0x02C), then write 1 to ``COMMIT``. The
configuration crosses into the core within a few cycles and takes effect at the next
symbol 0 of any subframe. From then on, for every subframe ``n`` you write
``SUBFRAME`` with ``n``, its CFI and its RNTI once the PCFICH of ``n`` is decoded (or
earlier, during subframe ``n - 1``). The block then runs PDCCH(n) as soon as the CRS
estimates of ``n`` are in, and EPDCCH(n) after the DMRS estimates of ``n``. ``PHASES`` counts the phases that completed, and ``EVENTS``
records any phase that had to be abandoned and any record that came too late.

.. _register-access:

Register access
---------------

The slave follows AHB-Lite with a 32-bit data bus and the address ``ahb_haddr[11:0]``.
A transfer is taken in its address phase when ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are all 1. IDLE and BUSY transfers, and cycles with ``ahb_hready``
low, are ignored and get no response of their own. ``ahb_hburst`` and ``ahb_hprot``
are ignored, so every beat of a burst is an independent single transfer.

An OKAY response has no wait state: ``ahb_hreadyout`` stays 1 and ``ahb_hrdata`` holds
the read value during the data phase. An ERROR response takes the customary two
cycles: ``ahb_hresp`` is 1 in both, and ``ahb_hreadyout`` is 0 in the first and 1 in
the second. A transfer that gets ERROR changes no register. Every output of the slave
comes from a flop. ``ahb_hrdata`` is 0 outside the data phase of an OKAY read.

The response is decided in the address phase, from the address, the size, the
direction and the state of the block in that cycle. It never depends on the write
data. A write in its data phase is already counted, so a read of a register in the
cycle after a write to it returns the new value, and a ``COMMIT`` right after a write
to a staging register checks and commits the new value.

.. list-table:: Responses
   :header-rows: 1
   :widths: 46 14 40

   * - Transfer
     - Response
     - Effect
   * - ``ahb_hsize`` other than 2 (word), or ``ahb_haddr[1:0]`` not 0
     - ERROR
     - none
   * - Offset not in the register table (0x038, 0x03C, 0x04C and above)
     - ERROR
     - none
   * - Write to ``ID``, ``STATUS`` or ``PHASES``
     - ERROR
     - none
   * - Write to ``COMMIT`` while the core is not active (``STATUS[2]`` = 0)
     - ERROR
     - none
   * - Write to ``COMMIT`` while a commit is pending
     - ERROR
     - none
   * - Write to ``COMMIT`` while the staged configuration is invalid (see below)
     - ERROR
     - none
   * - Any other write to ``COMMIT``
     - OKAY
     - commits if ``hwdata[0]`` = 1, else none
   * - Write to ``SUBFRAME`` while the core is not active or a record is pending
     - ERROR
     - none
   * - Any other write to ``SUBFRAME``
     - OKAY
     - hands the record to the core
   * - Write to ``EVENTS``
     - OKAY
     - clears the bits written as 1
   * - Any other read or write
     - OKAY
     -

A staged configuration is invalid, and its commit is refused, when any of these holds:

- ``n_rb`` is not 6, 15, 25, 50, 75 or 100,
- ``serving_cell_id`` is above 503, or an enabled aggressor's ``cell_id`` is above 503,
- ``common_enable`` is 1 and ``dci_size_1`` or ``dci_size_common`` is outside 17 to 80,
- ``ue_enable`` is 1 and ``dci_size_1`` or ``dci_size_2`` is outside 17 to 80,
- ``carrier_indicator_enable`` and ``common_enable`` are both 1 and ``common_dci_size_1``
  is outside 17 to 80,
- ``pair_code`` is 3,
- ``EPDCCH.enable`` is 1 and any of ``EPDCCH_SIZES`` is outside 17 to 80, the PRB of
  a configured pair (pairs 0 to 1, 0 to 3 or 0 to 7) is ``n_rb`` or above, the PRB of
  a configured pair other than pair 0 is not above the PRB of the pair before it,
  ``start_symbol`` is above 4, or ``scrambling_id`` is above 503.

The PRBs of the configured pairs must therefore be strictly ascending. A refused
commit leaves the configuration in force, and ``COMMIT[0]`` stays 0. PRBs of pairs
beyond the pair count are not checked.

.. _commit:

Commit
------

A write of 1 to ``COMMIT`` copies the staging registers into a held bus in the fabric
domain and raises the commit request, all at the end of the write's data phase. The
core synchronizes the request, copies the held bus into its own staging registers in
the cycle it sees the request, and raises the acknowledge. The fabric then lowers the
request, and the core lowers the acknowledge when it sees that (a four-phase handshake).
``COMMIT[0]`` and ``STATUS[0]`` read 1 from the write's data phase until the fabric has
seen the acknowledge fall, which takes at most 10 ``fabric_clk`` cycles. The core has
the configuration at most 4 ``core_clk`` cycles after the request rises.

The core's staging registers move into the shadow ``tone_config`` at the next start of
symbol 0. If two commits reach the core before one such start, the later one takes
effect and the earlier one never does. A commit that reaches the core in the cycle of a
symbol 0 start waits for the next one. You can keep writing staging registers while a
commit is pending, because the held bus is a separate copy.

The first commit after a core reset also waits for a symbol 0. ``configured``
(``STATUS[3]``) rises with the first shadow load, in the same cycle as ``tone_config``,
so every unit sees whole subframes and never starts in the middle of one. Until then
the core ignores ``tone_*`` and ``serving_*``, but the input side still reports the
symbol starts that the shadow load needs.

``estimator_restart`` is a one-cycle pulse in the first cycle that ``tone_config``
holds a new value, when that load changes ``n_rb``, ``serving_cell_id``, an
aggressor's ``cell_id`` or ``enable``, and also at the first load after a core reset.
The joint estimator then clears its valid flag, so the canceller subtracts nothing
until the estimates for the new cell and bandwidth are solved.

.. _subframe-records:

Subframe records
----------------

A write to ``SUBFRAME`` hands a record {``subframe``, ``cfi``, ``rnti``} to the core by
its own four-phase handshake. The core copies the record at once and holds it until it
is taken by a PDCCH phase or discarded, and only then acknowledges. ``SUBFRAME[8]``
and ``STATUS[1]`` read 1 from the write's data phase until the fabric has seen that
acknowledge fall, at most 10 ``fabric_clk`` cycles after the record is taken or
discarded. Only one record can be pending, so you must wait for the bit to fall before
the next write.

A later subframe starts at its first symbol, which is the symbol whose
``tone_subframe`` differs from the previous symbol's, or whose ``tone_symbol`` is not
above the previous symbol's. This is normally symbol 0, and every symbol 0 starts a
subframe. Below, a subframe start means this start, while the shadow is loaded only at
a symbol 0.

A record is matched against the latest subframe ``L``, the subframe of the last symbol
that started a subframe. When symbol 0 of a subframe is left out, ``L`` moves to that
subframe at its first symbol that is sent. Matching is done in every cycle, so a held
record is looked at again at every subframe start. Records wait while the block is not
configured.

.. list-table:: Record matching
   :header-rows: 1
   :widths: 42 58

   * - Record
     - Outcome
   * - ``subframe`` = ``L`` and PDCCH(L) has no record yet
     - Taken by PDCCH(L) as soon as the sequencer is ready for it, held until then
   * - ``subframe`` = ``L`` and PDCCH(L) already took a record or was abandoned
     - Discarded, ``EVENTS[2]`` set
   * - ``subframe`` = (``L`` + 1) mod 10
     - Held until the next subframe starts, then matched again
   * - Any other ``subframe`` (10 to 15 included), or ``cfi`` = 0
     - Discarded, ``EVENTS[2]`` set

A record for ``n`` that is still held when subframe ``n + 1`` starts is therefore
discarded as stale. If PDCCH(n) is abandoned before it takes its record, the record is
discarded as stale with ``EVENTS[2]``. A record written less than about 10 ``core_clk``
cycles before that subframe start may be taken or discarded.

Phases
------

The sequencer runs PDCCH(n), then EPDCCH(n), then PDCCH(n + 1), never two at once. Both
phases of subframe ``n`` use the configuration that applied to ``n``, which is the
shadow in force from the start of ``n``. PDCCH(n) copies ``tone_config`` and the record
when it takes the record, and ``pdcch_config`` with ``pdcch_record`` and
``epdcch_config`` with ``epdcch_record`` all show this one copy. It is held until
PDCCH(n + 1) takes its record, which is never before EPDCCH(n) has ended or been
abandoned, so it is stable for both phases, a commit or a subframe start included.

.. list-table:: Phase steps
   :header-rows: 1
   :widths: 30 40 30

   * - Pulse
     - Issued when
     - Phase ends or moves on
   * - ``reg_map_start``
     - The record for ``L`` is taken, and the previous subframe's phases have ended
     - ``reg_map_done``
   * - ``pdcch_equalize_start``
     - ``reg_map_done`` was seen and the CRS set credited to ``L`` is written
       (``serving_crs_done``)
     - ``pdcch_equalize_done``
   * - ``pdcch_combine_start``
     - The cycle after ``pdcch_equalize_done``
     - ``pdcch_combine_done`` ends PDCCH(n)
   * - ``epdcch_combine_start``
     - PDCCH(n) has ended, ``epdcch_config.epdcch_enable`` is 1, and the DMRS set
       credited to ``n`` is written (``serving_dmrs_done``)
     - ``epdcch_combine_done`` ends EPDCCH(n)

Every pulse is one ``core_clk`` cycle long and comes from a flop. A done input is a
one-cycle pulse and is counted only in the step that waits for it.

The sequencer credits each set of estimates by the cycle in which its last beat is on
``serving_*``. A CRS set is complete for subframe ``n`` when its last beat is on
``serving_*`` before the first RE of symbol 0 of ``n + 1`` is on ``tone_*`` (before the
first RE of ``n + 1``, if its symbol 0 is left out). A set whose last beat comes in that
cycle or later counts for ``n + 1``. The CRS estimates of ``n`` must therefore be
delivered after symbol 4 of ``n`` starts and be complete by that rule. A DMRS set
counts for ``n`` in the same way when its last beat is on ``serving_*`` after symbol 13
of ``n`` has started and before the first RE of the next symbol 13 is on ``tone_*``.
The DMRS estimates of ``n`` must come after the last RE of symbol 13 of ``n``. Their
number is set by the pair count of ``n``, taken when symbol 13 of ``n`` starts, so they
may come after a commit has reached the shadow at the start of ``n + 1``.

A phase still waits for the write of its estimates. ``serving_crs_done`` and
``serving_dmrs_done`` follow the serving RAM write of a set's last word, 11 cycles
after its last beat, and are given only for a set that still counts for the latest
subframe (CRS) or the last symbol 13 (DMRS). A PDCCH(n) whose CRS set completes just
before ``n + 1`` starts is therefore abandoned at that start, and PDCCH(n + 1) waits
for its own set.

``PHASES`` counts every phase that reaches its end pulse.

Abandoned phases
~~~~~~~~~~~~~~~~

A phase is abandoned when the tones it still has to read are overwritten:

- PDCCH(n), when a later subframe starts before ``pdcch_equalize_done`` of PDCCH(n).
  This also covers a PDCCH(n) that never started, for lack of a record or
  estimates. EPDCCH(n) is then abandoned with it, because it needs the record and
  comes after PDCCH(n).
- EPDCCH(n), when a symbol ``d`` or later of subframe ``n + 1`` starts, or a
  subframe after ``n + 1`` starts, before ``epdcch_combine_done`` or before EPDCCH(n)
  could start. ``d`` is the earliest symbol that EPDCCH(n) reads: its start symbol
  ``l`` if that lies in the REG region, else the first symbol of the EPDCCH region.
  With ``r`` = 3 (4 when ``n_rb`` is at most 10), ``d`` = min(``l``, ``r``). ``l`` is
  ``start_symbol`` if it is not 0, else the CFI of the record (the CFI plus 1 when
  ``n_rb`` is at most 10). When ``n + 1`` begins at a symbol after 0, that first
  symbol counts, so a first symbol at ``d`` or later abandons EPDCCH(n) at once.
- EPDCCH(n), also at the start of ``n + 1`` when the shadow load at that symbol 0
  changes ``n_rb``, unless ``epdcch_combine_done`` comes in that cycle or earlier.
  The new ``n_rb`` moves the REG word bases of symbols 1 to 3 and, across 10 PRBs,
  the first symbol of the EPDCCH region, so the first symbols of ``n + 1`` can
  overwrite words that EPDCCH(n) still reads.

An abandoned phase sets its bit in ``EVENTS`` (bit 0 for PDCCH, bit 1 for EPDCCH,
the latter only when EPDCCH is enabled for that subframe). If the phase had already
issued its first pulse (``reg_map_start`` or ``epdcch_combine_start``), the sequencer
also raises ``phase_abort`` for one cycle, the cycle after the ``symbol_start`` that
caused it. Every unit then drops the phase and returns to idle, and issues no tone
RAM read for it after the ``phase_abort`` cycle. The next phase's first pulse can
come in the cycle after ``phase_abort``. A ``pdcch_equalize_done`` or
``epdcch_combine_done`` in the same cycle as that ``symbol_start`` counts as in time.
A phase whose last beat is taken no later than the cycle in which the first RE of its
trigger symbol is on ``tone_*`` is complete.

These reads are safe because the canceller's first write of a symbol needs four REs
of it, so it comes at least 4 cycles after the symbol's ``symbol_start``.

An abandonment can also fall while the REG map of PDCCH(n) is being built, when its
record was taken less than ``T_map`` (see Deadlines) before the next subframe start.
The builder then stops in the ``phase_abort`` cycle and writes no further map word. A
``reg_map_done`` of that map in the cycle of the subframe start or of ``phase_abort``
does not count. The partly written map is never read. The next ``reg_map_start``
builds the map of the next record from its beginning, and it can come in the cycle
after ``phase_abort`` when that record is already held.

An abandoned PDCCH phase has streamed no soft values, since combining starts only
after ``pdcch_equalize_done``. An abandoned EPDCCH phase has streamed a prefix of its
beats. Every decode that ended with ``soft_last`` before ``phase_abort`` is whole and
correct, because a decode starts only after its candidate was fully equalized from
tones read before the overwrite. The decode in progress is cut short: a beat already
offered on the port stays offered until it is taken, so at most one beat follows
``phase_abort``, and the cut decode has no ``soft_last``. The decoder must drop an
open decode when the next ``soft_first`` arrives.

Deadlines
~~~~~~~~~

For PDCCH(n) to complete, all of the following must hold before ``n + 1`` starts.
``T_map`` is the time from ``reg_map_start`` to ``reg_map_done`` and
``T_eq`` the time from ``pdcch_equalize_start`` to ``pdcch_equalize_done``, both
given with the equalizer.

- The record for ``n`` must be taken at least ``T_map + T_eq`` cycles earlier. It is
  taken about 10 ``core_clk`` cycles after the ``SUBFRAME`` write, or when EPDCCH(n -
  1) ends if that is later.
- The last CRS beat of ``n`` must be on ``serving_*`` at least ``T_eq + 11`` cycles
  before the first RE of ``n + 1`` is on ``tone_*``.

For EPDCCH(n) to complete, PDCCH(n) must have ended (its combining included, with
``soft_ready`` as the decoder gives it), the DMRS estimates must be complete, and
every candidate must be equalized and streamed before symbol ``d`` of ``n + 1``
starts. With back-to-back symbol bursts, that leaves ``12 n_rb`` cycles per symbol
from the end of symbol 13 to symbol ``d``, so a late DMRS set or a slow decoder
shortens the EPDCCH phase first.

Status
------

Events and counts cross from the core to the registers as one held status bus with
its own four-phase handshake, which runs continuously. The core loads the bus with
``configured``, ``aggressor_valid``, the two phase counts and the events since the
last load, and raises its request. The fabric copies the bus when it sees the
request, updates ``STATUS``, ``PHASES`` and ``EVENTS``, and acknowledges. One round
takes at most 27 ns, so a change in the core shows in the registers at most 16
``fabric_clk`` cycles (40 ns) later. No event is lost or reported twice while both
domains are out of reset.

``STATUS[2]`` (core active) crosses on its own synchronizer. The core sets it one cycle
after its reset ends, and it is seen in the fabric at most 4 ``fabric_clk`` cycles
later.

Resets
------

Each reset port is synchronized into its own clock by two flops and acts
synchronously. Each must be held low for at least 10 ns (4 ``fabric_clk`` cycles), and
at power-up both must be low together for that long.

A core reset alone returns every core unit to idle at once. ``configured``,
``tone_config``, the held record, the phase copies, the counts and ``soft_valid`` are
cleared to 0, and ``tone_*`` and ``serving_*`` are ignored until a new commit reaches
the shadow. A commit or record in
flight is dropped: the fabric sees ``STATUS[2]`` fall and clears ``COMMIT[0]`` and
``SUBFRAME[8]``. While ``STATUS[2]`` is 0, which covers the core reset and its
synchronization, writes to ``COMMIT`` and ``SUBFRAME`` get ERROR. A commit or record
written in the last 4 ``fabric_clk`` cycles before the fabric sees the core reset may
get OKAY and be dropped, so after a core reset you must check ``STATUS[3]`` and commit
again.

A fabric reset alone returns the staging registers, ``EVENTS`` and the status copies to
their reset values, and leaves the core running on its shadows. A commit or record in
flight completes with its held bus, and ``COMMIT[0]`` and ``SUBFRAME[8]`` read 1 until
it has. The ``SUBFRAME`` register keeps its value while its record is pending. Events
raised in the core while the fabric is in reset are not reported. While the fabric
reset is asserted, the slave ignores every transfer and drives ``ahb_hreadyout`` 1,
``ahb_hresp`` 0 and ``ahb_hrdata`` 0. A transfer whose address phase is in the first
cycle after the synchronized reset falls is handled normally.

Core boundary
-------------

.. list-table:: Signals of the control section in the core
   :header-rows: 1
   :widths: 26 8 66

   * - Signal
     - Dir
     - Meaning
   * - ``symbol_start``
     - in
     - One-cycle pulse when the input side takes the first RE of a symbol, with
       ``symbol_index`` and ``subframe_index`` of that symbol in the same cycle.
       Issued whether or not the block is configured.
   * - ``subframe_start``
     - out
     - One-cycle pulse with the ``symbol_start`` that starts a later subframe. The
       serving writer uses it to credit CRS sets.
   * - ``configured``, ``tone_config``
     - out
     - Shadow configuration for the input side. Both change only in the cycle after a
       ``symbol_start`` with ``symbol_index`` 0.
   * - ``estimator_restart``
     - out
     - One-cycle pulse with a shadow load that changes the estimator's cell set.
   * - ``pdcch_config``, ``pdcch_record``, ``epdcch_config``, ``epdcch_record``
     - out
     - The copy for both phases of a subframe, valid from ``reg_map_start`` until the
       next ``reg_map_start``. The EPDCCH pair carries the same values.
   * - ``reg_map_start``, ``pdcch_equalize_start``, ``pdcch_combine_start``,
       ``epdcch_combine_start``
     - out
     - Step pulses, see Phases.
   * - ``phase_abort``
     - out
     - One-cycle pulse, the running phase is abandoned.
   * - ``reg_map_done``, ``serving_crs_done``, ``serving_dmrs_done``,
       ``pdcch_equalize_done``, ``pdcch_combine_done``, ``epdcch_combine_done``
     - in
     - One-cycle pulses from the units.
   * - ``aggressor_valid``
     - in
     - The estimator's valid flag, shown in ``STATUS[4]``.
   * - ``pdcch_abandoned``, ``epdcch_abandoned``, ``record_stale``
     - out
     - One-cycle event pulses towards the status bus.
   * - ``core_reset``, ``fabric_reset``
     - out
     - Synchronized resets, active high.

Verification
------------

The unit testbench in ``tests/unit/control`` wires the three modules as the top does and
runs both clocks at their periods. It stands in for software with a pipelined AHB-Lite
master that checks the shape of every response, and for the core units with responders
whose delays each test sets. Assertions check that a held bus never changes under its
request, that no two phases overlap, that each phase keeps its copy, and that no
control output is unknown once its reset has acted. Run it with
``tests/unit/control/run.sh``, which builds it with Verilator and runs each test alone
and then all in one run. The four-state simulator passes the combined run as well.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Test
     - What it covers
   * - ``registers``
     - Reset values, random writes read back under the field masks, a read in the
       cycle after a write, an INCR burst of writes and reads.
   * - ``errors``
     - Byte, halfword and doubleword sizes, misaligned and unmapped offsets, writes to
       read-only registers, an ERROR between two OKAY beats, IDLE and BUSY transfers,
       an unselected transfer and one stalled by another slave's ``ahb_hready``.
   * - ``commit``
     - Each invalid configuration refused (a repeated and a falling PRB list among
       them), a commit right after a staging write, a
       second commit while pending, a write of 0, the shadow load at the next subframe
       start, ``estimator_restart`` on a bandwidth change and not on a filter change.
   * - ``fabric_reset``
     - A fabric reset 0 to 9 cycles after a commit and 0 to 3 cycles into the commit
       transfer, with an access in the first cycle after it. The shadow holds the new
       or the old configuration, never defaults or a mix. A record in flight survives.
   * - ``records``
     - A record for the next subframe held and taken, a second record refused while
       pending, stale records (past subframe, subframe 11, a duplicate), and the
       status crossing delay.
   * - ``phases``
     - Four subframes with both phases, a missing record, late CRS estimates (abort of
       a started PDCCH phase), a slow EPDCCH phase abandoned at symbol ``d``, and a
       commit during subframe ``n`` that reaches EPDCCH(n + 1) but not EPDCCH(n).
   * - ``core_reset``
     - A core reset in the PDCCH phase, ERROR for ``COMMIT`` and ``SUBFRAME`` while the
       core is not active, a commit in the first cycle the fabric sees it active.
   * - ``stress``
     - 300 subframes of 25 to 250 cycles a symbol with random unit delays, missing
       estimates, slow combining across subframe starts, records for the current, the
       next and wrong subframes, and commits. Every configured subframe's PDCCH phase
       must end exactly once (completed, abandoned or still pending at the end), and
       every record must be taken or discarded exactly once. ``PHASES`` and ``EVENTS``
       must agree with the pulses. ``+seed=N`` draws another run.

.. list-table:: Measured figures
   :header-rows: 1
   :widths: 60 20 20

   * - Figure
     - Measured
     - Bound
   * - Longest ``COMMIT`` pending time
     - 7 cycles
     - 10 ``fabric_clk``
   * - Longest event to ``EVENTS`` delay
     - 9 cycles
     - 16 ``fabric_clk``
   * - ``stress``, seeds 1 to 9: PDCCH phases completed, abandoned
     - 153 to 179, 120 to 146
     - 300 subframes

The testbench was seen to fail on five faulty copies of the RTL: a held commit bus
that takes a fabric reset (the bus assertion fires), word size not checked (the
``errors`` test), DMRS estimates credited to the following subframe (the ``phases``
test), a pending subframe dropped without its event (the ``stress`` test), and a
shadow without reset (the unknown-output check, in the four-state simulator). An early version of the sequencer had the last fault, and the
``phases`` test found it.

A synthesis of each module alone at the slow corner, with LVT cells and ideal wires,
gave 1,670 cells for ``register_file`` (slack 727 ps at 2.5 ns), 1,010 for
``config_shadow`` and 990 for ``phase_sequencer`` (slack 403 ps and 500 ps at 889 ps).
These figures are estimates from before placement. The timing of the crossings is not
checked here but by the constraints of the top.
