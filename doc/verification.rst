Verification
============

The top-level testbench ``pdcch_frontend_tb`` (``tb/pdcch_frontend_tb.sv``) drives every
port of ``pdcch_frontend`` and checks every soft value, tag, register value and
response against vectors that the reference model writes. It is written from the
specification (this folder) and the reference model, not from the RTL, and it never
looks inside the design. The same bench runs in Verilator (``--binary --timing``) and in
the four-state simulator.

Each run is a folder of case files under ``tests/cases/``. ``model/make_cases.py``
writes them, and each file says so in its first line. Regenerate them after a change of
any unit model::

    python3 model/make_cases.py            # every run
    python3 model/make_cases.py workload   # one run

The macro models in ``tb/models/`` behave as the kit's macros do at their pins. A
write stores the whole word and also reads the old word of its address onto
``rd_out``, so a wrapper whose read register loads on a write would pass on a wrong
word. While the macro is not enabled, ``rd_out`` keeps its value, where the kit's model
drives it unknown. The wrappers load their read register only in the cycle after a
read, so that difference is never seen.

The bench takes the run from ``+test=NAME`` and the core clock period from
``+period_ns`` (default 0.889 ns). ``fabric_clk`` runs at 2.5 ns, started with an offset
so that the two clocks have no fixed phase. The sign-off command builds the bench and
runs every entry of the design file's ``plusargs`` (``signoff run ... --only bench``).

Reference model
---------------

``model/frontend.py`` composes the unit models in the order in which the block uses
its memories. For each subframe it feeds the 14 symbols to the input side model
(``model/input_side.py``), applies the tone RAM writes, writes the serving RAM words of
the CRS set (``model/equalizer.py``), and then runs the PDCCH phase
(``model/equalizer_walk.py`` and ``model/combiner.py``) and, when enabled, the EPDCCH
phase. Tone and serving RAM contents persist across subframes and resets, as the macros
do. A symbol that a run leaves out is skipped, so its words keep their old contents. A
core reset clears the estimator state. A shadow load that changes ``n_rb``, the
serving cell or an aggressor restarts the estimator. A subframe that starts without
symbol 0 loads no shadow, and its first symbol makes it the latest subframe.
``model/control.py`` holds the rules that the runs use to decide which phases are
abandoned and which subframe an estimate set counts for.

Below 12 PRBs the set that cancels the symbol after a single symbol 12 or 13 depends
on whether its solve has ended (:doc:`input_side`, Later symbol during a solve), which
a symbol-level model cannot know. ``model/make_cases.py`` tells it from the stimulus.
The solve still runs when the next burst follows that symbol's burst at once, with no
idle, wait, estimate set or tone gap between them, and it has ended after 1,000 or
more idle cycles. For any other stimulus the model refuses to write the run if the
set matters.

``model/scenario.py`` makes the stimulus. A scene holds a serving cell with static
two-path channels for ports 0 and 1, up to two aggressor cells, the DMRS channels of
ports 107 to 110 of each EPDCCH pair, and Gaussian noise. Outside the EPDCCH pairs the
serving cell sends SFBC pairs of random QPSK symbols (TS 36.211, section 6.3.4.3), in
them single-port QPSK, and the serving and aggressor CRS follow TS 36.211,
section 6.10.1. Tones are quantized to 12 bits with saturation. The serving CRS
estimates are the channel at each PRB's centre, quantized the same way. A run can
scale the estimates down to drive the lanes into saturation. The payload is random, not an
encoded DCI, because the bench compares soft values bit for bit rather than decoding
them. ``model/saturation.py`` makes the directed subframes of the saturation section.

While it writes a run, ``model/make_cases.py`` counts every narrowing of the unit
models that saturates and prints one line for each place and direction, for example
``saturated: solver estimate low 8``.

Case files
----------

Every file is read with ``$readmemh``. Lines starting with ``//`` are comments.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - File
     - Contents
   * - ``params.hex``
     - The number of expected soft beats, then the watchdog limit in core cycles.
   * - ``core.hex``
     - Operations of the core stream, 128 bits each (see below).
   * - ``fabric.hex``
     - Operations of the fabric stream, 128 bits each.
   * - ``tones.hex``
     - ``tone_data`` of every RE, 48 bits, in the order of the tone operations.
   * - ``serving.hex``
     - ``serving_data`` of every estimate beat, 48 bits, in the order of the serving
       operations.
   * - ``expect.hex``
     - Expected soft beats in order: ``soft_data`` [23:0], ``soft_first`` [24],
       ``soft_last`` [25], ``soft_tag`` [35:26], and [36] set on the first beat of a
       phase.

An operation holds the code in [127:120] and the fields ``a`` [119:96], ``b`` [95:64],
``c`` [63:32] and ``d`` [31:0]. The two streams run at the same time, each on its own
clock, and wait for each other through flags: a flag, once set by either stream,
stays set. Operations that take no time (flags, modes, marks) do not break a burst of
tones. Inputs change 0.1 ns after the clock edge, so that they are clear of the gated
clocks inside the design.

.. list-table:: Core stream
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Operation
     - Fields
   * - 0x00
     - end
     - Wait for every expected beat, then ``b`` more cycles in which no beat may come.
   * - 0x01
     - tone burst
     - ``a[3:0]`` symbol, ``a[7:4]`` subframe, ``a[8]`` continue a symbol (no
       ``tone_first``), ``b`` REs, ``c`` percent chance of a gap before an RE, ``d``
       longest gap.
   * - 0x02
     - estimate set
     - ``a[0]`` ``serving_kind``, ``a[1]`` mark the delivery start, ``a[2]`` wait until
       sent, ``a[3]`` first beat exactly 2 cycles after the operation, ``b`` beats, ``c``
       gap percent. Sent by its own driver while the core stream goes on.
   * - 0x03
     - idle
     - ``b`` cycles with ``tone_valid`` low.
   * - 0x04
     - core reset
     - ``core_rst_n`` low for ``b`` cycles, then set flag ``a[7:0]`` if ``a[8]``.
   * - 0x05
     - ready mode
     - ``a`` 0: ``soft_ready`` high, 1: random, high with ``b`` percent, 2: low.
   * - 0x06, 0x07
     - flag
     - Set, or wait for, flag ``a[7:0]``.
   * - 0x08
     - wait for beats
     - Wait until ``b`` soft beats have been taken.
   * - 0x09
     - delivery
     - Arm the delivery figure for the phase that ends with beat ``b``, limit ``c``.
   * - 0x0A
     - cut
     - Skip the expected beats up to the next phase start (after a core reset).
   * - 0x0C
     - wait for estimates
     - Wait until the estimate driver is idle.
   * - 0x0D
     - fabric reset
     - ``fabric_rst_n`` low for ``b`` core cycles, timed in the core stream, then flag
       ``a[7:0]`` if ``a[8]``.
   * - 0x0E
     - quiet
     - ``b`` cycles in which no soft beat may come.

.. list-table:: Fabric stream
   :header-rows: 1
   :widths: 8 20 72

   * - Code
     - Operation
     - Fields
   * - 0x00
     - end
     - The stream is done.
   * - 0x10
     - write
     - ``a[11:0]`` address, ``a[13:12]`` expected response (0 OKAY, 1 ERROR, 2 either),
       ``a[14]`` repeat until OKAY up to ``c`` times, ``a[18:16]`` ``ahb_hsize`` + 1 (0:
       word), ``b`` data.
   * - 0x11
     - read
     - As a write, with ``b`` the expected value and ``c`` the mask of checked bits.
   * - 0x12
     - poll
     - Read ``a[11:0]`` until the bits of mask ``c`` equal ``b``, at most ``d`` reads.
   * - 0x13
     - idle
     - ``b`` fabric cycles.
   * - 0x14, 0x15
     - flag
     - Set, or wait for, flag ``a[7:0]``.
   * - 0x16
     - fabric reset
     - ``fabric_rst_n`` low for ``b`` fabric cycles.
   * - 0x17, 0x18
     - transfer in a sequence
     - Consecutive 0x17, 0x18 and 0x19 operations run pipelined, each address phase
       over the previous data phase. ``a[11:0]`` address, ``a[13:12]`` response,
       ``a[15]`` write, ``a[18:16]`` size + 1, ``a[20]`` SEQ (else NONSEQ), ``a[19]``
       turns SEQ into BUSY and NONSEQ into IDLE, ``a[23:21]`` ``ahb_hburst``, ``b`` data
       or expected value, ``c`` mask.
   * - 0x19
     - other slave
     - A transfer with ``ahb_hsel`` low, whose data phase holds ``ahb_hready`` low for
       ``d`` cycles.
   * - 0x1A
     - wait for beats
     - Wait until ``b`` soft beats have been taken.
   * - 0x1B
     - watch
     - ``a[23:16]`` reads (2 to 32) of ``a[11:0]`` back to back, one data phase per
       cycle. From the first read whose bits of mask ``d`` are all 0, every read must
       equal ``b`` under mask ``c``. The watch fails if no read clears those bits, or
       if the first one already has them clear.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Rule
   * - Soft values
     - Every beat taken (``soft_valid`` and ``soft_ready`` high) equals the next expected
       beat in data, ``soft_first``, ``soft_last`` and ``soft_tag``. A beat beyond the
       list fails, and so does a list that is not used up when the run ends.
   * - Valid/ready
     - While ``soft_valid`` is high and ``soft_ready`` low, ``soft_valid`` stays high and
       every ``soft_*`` output holds, except across a core reset.
   * - No beats without a configuration
     - ``soft_valid`` is low from the sixth cycle of a core reset on, and until a
       ``COMMIT`` after that reset got OKAY.
   * - Known outputs
     - Once the core reset has acted, ``soft_valid`` is never unknown, and a beat taken
       has no unknown bit. In an AHB data phase ``ahb_hreadyout`` and ``ahb_hresp`` are
       known.
   * - AHB responses
     - Each transfer gets the response that its case names. ERROR must take two cycles
       (``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high).
   * - Register values
     - Read data is compared under the case's mask. Polls must reach their value within
       their count.
   * - Events and counts
     - At the end of each run ``PHASES`` equals the number of phases that the model
       completed since the last core reset, and ``EVENTS`` the events the run caused.
   * - Delivery
     - For each marked subframe, the core cycles from the first CRS estimate beat to the
       last beat of its PDCCH phase. The bench prints the largest as
       ``FIGURE delivery_cycles N`` and fails above the specification's 5,000.
   * - Watchdog
     - Every run fails when its core cycle count reaches the limit in ``params.hex``.
   * - Solve order
     - An aggressor solve starts only in symbol 12 or 13 that directly follows symbol
       11 of the same subframe (``solve_starts_after_symbol_11``). The estimate reads
       and writes are taken from the aggressor RAM's port (words below 200), so the
       check does not depend on the bank rule. While a solve runs, every estimate read
       takes a word that this solve has already written or a word of the last complete
       solve (``estimates_from_solve_or_complete_set``), and the solve writes no word
       that was read while it ran and had not yet been written
       (``estimates_written_before_read``). A symbol that begins during a solve takes
       either words of that solve or older words, not both (``estimate_set_whole``).
       The solver reads no statistics word that the filter has rewritten since the
       solve started (``statistics_read_before_rewrite``). The run also prints the core
       cycles from the end of a solve to the next symbol 0, each new smallest figure as
       ``FIGURE solve_margin_cycles N``, so its last one is the run's. This check runs
       in the four-state runs of ``scripts/x_check`` only (see below).
   * - Invariants
     - The assertions of ``tb/invariants/`` (see Mutants) hold in every cycle out of
       reset.

The sign-off command does not let the bench reach inside the design, so the last two
checks are concurrent assertions in ``tb/invariants/``. Each file holds one checker
module and binds it into the unit whose signals it reads (``input_side``,
``equalizer_control``, ``candidate_combiner``, ``crs_sequence``), and ``design.json``
lists the files with the design's. Synthesis does not read them, and the gate-level
runs leave them out. A failed assertion ends the run with ``%Error``, which fails it.

The solve order checker binds into ``input_side`` but reads four signals of the
solver inside its ``joint_estimator``. The sign-off command's ``rtl`` check reads the files of
``design.json`` with the module hierarchy kept, and refuses a reference across a
module boundary (``Design elaboration failed``, run signoff-7). That checker is
therefore not in ``design.json``, and the sign-off bench does not run it.
``scripts/x_check`` compiles it into every one of its four-state runs
(``OWN_X_CHECKS`` in ``tools/own_checks.mk``), where ``small_bandwidth`` prints
``FIGURE solve_margin_cycles 9`` and ``back_to_back`` 761, and a failed assertion
fails the script.

The last line of a run is ``BENCH PASS``, or ``BENCH FAIL`` followed by ``$error``.
Each mismatch prints the run's operation or beat number with the values seen and
expected, the first 20 of them in full.

Software sequence
-----------------

Every run starts as software would after power-up. It waits for ``STATUS[2]`` (core
active), reads ``ID``, and commits the run's configuration with both aggressors and
EPDCCH disabled. One symbol 0 then loads the shadow, and ``STATUS[3]`` (configured)
rises. The run's own configuration is committed next, so that the first real subframe
starts with a clean estimator whether or not the loading symbol was processed. The
phase of the loading subframe is abandoned for lack of a record, and the run clears
``EVENTS`` once its first subframe has started.

For each subframe the core stream sends symbols 0 to 13 back to back, the CRS estimates
after symbol 4 (they overlap symbol 5) and the DMRS estimates after symbol 13. The
fabric stream writes the ``SUBFRAME`` record as soon as symbol 0 has started, after
``STATUS[1]`` shows no record pending. Before a subframe, the core waits until the
previous phases have delivered every beat, which a real FFT's symbol spacing of about
71 us gives by itself. Runs that test the deadlines wait only before symbol 1, so that
symbol 0 of the next subframe arrives while the EPDCCH phase is still running.

Runs
----

The sign-off bench takes at most twelve runs, so ``directed`` plays its segments one
after another in one run. The first starts from power-up and each later one after a
core reset of 30 cycles. At the end of a segment the bench waits for every beat and
checks ``PHASES`` and ``EVENTS`` (and ``STATUS`` where the segment says), and the model
keeps the SRAM contents across the reset, as the macros do. The run prints the soft
beats of each segment as it is written (``directed: crs_credit, soft beats 42090 to
53539``).

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Stimulus and checks
     - Covers
   * - ``workload``
     - 100 PRBs, CFI 3, PHICH Ng 1/2, two aggressors, three subframes of back-to-back
       symbols, EPDCCH off, ``soft_ready`` high. Prints ``FIGURE delivery_cycles`` and gives the
       activity for power. Ends with ``STATUS[4]`` (estimates valid) set.
     - delivery target, DR-9 (latency assertion at full load)
   * - ``epdcch_localized``
     - 25 PRBs, localized set of 8 pairs, levels 1 to 16, C-RNTI mod 4 of 2, 3, 2 and
       3 over four subframes with CFI 2, 1, 3 and 2, so level 2 and level 16
       candidates share REs with different DMRS ports. Then symbol 2 of subframe 9
       follows EPDCCH(8) without a wait and abandons it while it streams. Its beats
       up to the abandonment must be a prefix of the model's list, the rest are
       skipped before symbol 4, and ``EVENTS[1]`` must be set at the end.
     - DR-6, DR-7, second review case 3, EPDCCH abandon rule
   * - ``epdcch_distributed``
     - 50 PRBs, distributed set of 8 pairs from symbol 1 (CFI 1), levels 2 to 32 with
       one level-32 candidate over the whole set (240 half words), EPDCCH sizes 80 and
       58, scrambling ID 503.
     - DR-6, DR-10, second review cases 1 and 3
   * - ``small_bandwidth``
     - 6 PRBs, CFI 1, 2, 3, 1, 2, 3 and 2, PHICH Ng 2, distributed EPDCCH with 2 pairs
       starting at CFI + 1. The estimates are 0.3 of the channel, so that about one
       soft value in seven saturates. Subframe 4 gets no DMRS estimates, so EPDCCH(4) is
       abandoned before it starts (``EVENTS[1]``, no beats). Subframe 6 gets no
       record, so both its phases are abandoned. Subframe 8 has no symbol 5 and
       subframe 9 no symbol 12, so the words that straddle into symbols 6 and 13
       start with two zero REs. Then a commit of two aggressors with equal shifts
       (PCI 4 and 46), filter shift 3, 4 pairs and one level-16 candidate with sizes
       17 and 40, and three directed subframes (see Saturation), the second and third
       with symbol 0 right after symbol 13. Prints ``FIGURE solve_margin_cycles``.
     - DR-1, EPDCCH abandon rule, L-3 (missing symbols), every saturation, solve margin
   * - ``aggressor_shifts``
     - Serving PCI 1, noise-free static channels. Aggressors 0 and 3 (shifts 3 apart)
       for four subframes, 0 and 6 (equal shifts), then 2 and 4 (free), then a
       bandwidth increase from 15 to 25 PRBs with the same cells. Last, the serving
       cell changes to PCI 2 with aggressor 2 at PCI 6, and then to PCI 3 with
       aggressor 2 at PCI 8, three subframes each. Aggressor 2's v_shift is then
       below 3 and its CRS lie on serving data REs (v_shift 0 against a serving
       v_shift of 2, then 2 against 3), so its collision test depends on bit 1 of
       its v_shift, once 0 and once 1. ``STATUS[4]`` must be clear in the subframe
       after each change and set at the end.
     - DR-8, second review case 4
   * - ``random_ready``
     - 25 PRBs, distributed EPDCCH with 4 pairs, ``soft_ready`` random at 60, 35 and 80
       percent. ``soft_ready`` is held low from the end of subframe 3 through the start
       of subframe 4, while EPDCCH(3) streams. Tone bursts have random gaps of 1 to 3
       cycles before 5% of the REs, and estimate sets before 20% of the beats. Last,
       ``soft_ready`` stays low from symbol 8 of subframe 6 to symbol 1 of subframe 8:
       PDCCH(6) completes late, EPDCCH(6) and both phases of subframe 7 are abandoned,
       the record of subframe 7 goes stale, and subframe 8 runs normally.
     - DR-3 (subframe start while stalled), valid/ready rule, abandon rules
   * - ``directed``, segment ``core_reset``
     - 25 PRBs, two aggressors. A core reset in the middle of symbol 11 of subframe 2,
       while PDCCH(2) streams and the estimator updates. The beats before the reset are
       checked, the rest skipped. In the first fabric cycle after the reset a read of
       ``STATUS`` and a ``COMMIT`` (ERROR, core not active) follow, then ``PHASES``
       must read 0 and the block is brought up again against a model with a cleared
       estimator.
     - DR-5, reset rules of the interface
   * - ``fabric_reset``
     - 15 PRBs. Five commits in symbol 10, each followed by a fabric reset whose edge
       lies 5 cycles before to 5 cycles after the next subframe start. The new DCI sizes
       must apply from that subframe. After each reset an access in its first cycle,
       then registers read their defaults. A fabric reset while PDCCH streams leaves
       the soft values unchanged.
     - DR-4, reset rules of the interface
   * - ``ahb``
     - Reset values, reserved bits, ERROR for unmapped offsets, wrong sizes, misaligned
       addresses and writes to read-only registers, refused commits of invalid
       configurations (EPDCCH PRB lists that repeat or fall among them), INCR4 bursts with a BUSY cycle, IDLE transfers with the slave
       selected, wait states of another slave, a read in the cycle after a write, ``COMMIT`` and ``SUBFRAME`` written while
       pending, stale records (past subframe, CFI 0, subframe 12), a late record
       that abandons PDCCH(2), CRS estimates sent after symbol 13, so that
       PDCCH(4) is abandoned while it equalizes, and the record of subframe 6
       written during subframe 5 and held (``STATUS[1]``) until 6 starts.
     - second review case 5, L-2 (PRB list check)
   * - ``commit_during_phase``
     - 25 PRBs, localized EPDCCH of 8 pairs. A commit in symbol 12 of subframe 1
       changes the pair PRBs, the mapping, the sizes and the scrambling ID. Symbol 0
       of subframe 2 follows symbol 13 back to back, and the DMRS estimates of
       subframe 1 come 200 cycles after it. EPDCCH(1) must use the old configuration
       and subframe 2 the new one. A second commit in symbol 12 of subframe 3 changes
       the sizes, candidates, scrambling ID and start symbol (3) and loads at symbol 0
       of subframe 4, while EPDCCH(3) streams. Last, subframe 5 runs on eight new pair
       PRBs, and a commit in its symbol 12 leaves two pairs. It loads at symbol 0 of
       subframe 6, before the 32 DMRS beats of subframe 5 arrive, and EPDCCH(5) must
       use all of them.
     - DR-3, second review case 2, L-1 (DMRS set length)
   * - ``back_to_back``
     - 100 PRBs, two aggressors, distributed EPDCCH of 8 pairs with the start symbol
       from the CFI, CFI 3, 1, 2, 3 and 1. Symbol 0 of each subframe follows symbol 13
       directly, and EPDCCH(n) streams while it is written. Then the record of
       subframe 0 is taken about 470 cycles before subframe 1 starts, so its REG map
       (917 cycles) is abandoned while it is built (``EVENTS[0]`` and ``EVENTS[1]``).
       The record of subframe 1, written during 0 and held, starts the next map in
       the cycle after ``phase_abort``, and both phases of 1 are checked.
     - DR-2, L-4 (abandoned REG map)
   * - ``directed``, segment ``reg_interleaver``
     - PDCCH only, one subframe each at 6 PRBs, CFI 3, PHICH Ng 1/6, PCI 0 (N_REG 59,
       5 dummy entries, so REGs a(0) to a(2) carry quadruplets 28, 12 and 44), then
       15 PRBs, CFI 2, Ng 1, PCI 11 (31 dummy entries), then 50 PRBs, CFI 3, Ng 1/2,
       PCI 222 (384 REGs, no dummy entry). Each bandwidth is committed between
       subframes. The model reads the quadruplets out through the column pattern of
       TS 36.212, Table 5.1.4-2, so every soft value checks the REG order.
     - quadruplet interleaver of TS 36.211, section 6.8.5
   * - ``directed``, segment ``cell_id_modulo``
     - 15 PRBs, CFI 1, PHICH Ng 2, so N_REG is 14 and N_CCE 1. Four subframes with the
       serving cell at PCI 97, 463, 490 and 503, committed between subframes. The
       shift of the REGs by the cell ID modulo 14 decides every soft value of the
       level 1 candidates on CCE 0.
     - cell ID reduction modulo N_REG
   * - ``directed``, segment ``status_in_reset``
     - 6 PRBs, one aggressor. One subframe without a record sets the estimates
       valid, and ``STATUS`` must read 0x1C. A core reset of 300 cycles then starts
       under a watch of 32 back-to-back ``STATUS`` reads, and every read from the
       first with bit 2 clear must be 0x00. After the reset ``STATUS`` must read 0x04.
     - ``STATUS`` bits 3 and 4 during a core reset
   * - ``directed``, segment ``solve_missing_symbols``
     - 25 PRBs, two colliding aggressors with valid estimates. One subframe leaves out
       symbols 12 and 13, so symbol 0 of the next follows symbol 11 directly and that
       subframe has no solve. A later one leaves out symbol 12 alone, so its solve
       starts with symbol 13 and runs into the next symbol 0. Then a commit of 6 PRBs,
       where the first solve after the restart runs from symbol 13 into the next
       symbol 0, which is not cancelled, followed by the same two patterns. There the
       symbol 0 after the single symbol 13 is cancelled with the last complete set.
       The soft values show which estimates each symbol was cancelled with, and the
       solve order assertions apply in ``scripts/x_check``.
     - solve rule of :doc:`input_side` (Solve)
   * - ``directed``, segment ``lone_symbol_set``
     - 6 PRBs, PDCCH only, one colliding aggressor (PCI 10 against serving PCI 2),
       filter shift 1. The channels turn by 0.6 rad a subframe, so that every solve
       gives a set of its own. After two whole subframes have set ``STATUS[4]``, one
       subframe leaves out symbol 12 and 5,000 idle cycles follow its symbol 13, so
       the next symbol 0 is cancelled with the new set. Then symbol 0 comes right
       after a single symbol 13, and later right after a single symbol 12, and is
       cancelled with the last complete set. Last, a commit of aggressor PCI 16
       restarts the estimator, and symbol 0 right after the first solve's single
       symbol 13 is not cancelled. A wrong set changes 414 to 633 soft values of
       the next PDCCH phase.
     - estimate set after a single symbol 12 or 13 in :doc:`input_side` (Later
       symbol during a solve)
   * - ``directed``, segment ``epdcch_carry``
     - Localized EPDCCH at 25 PRBs with pairs at PRBs 0, 1, 2 and 24, then
       distributed EPDCCH at 15 PRBs with pairs at 0 and 14 and at 6 PRBs with pairs
       at 0 and 5, each after a commit. Symbol 13 follows symbol 12 directly, so the
       carry write of the last pair meets the carry read of pair 0 on the aggressor
       RAM. The soft values check the two carried REs of every pair.
     - carry words of :doc:`input_side` (Memories)
   * - ``directed``, segment ``crs_credit``
     - 25 PRBs, PDCCH only. In four subframes ``n`` the CRS set comes after symbol 13,
       timed so that its last beat is on ``serving_*`` 1 and 3 cycles before, in the
       same cycle as, and 1 cycle after the first RE of symbol 0 of ``n + 1``, and
       the record of ``n + 1`` follows that symbol 0. PDCCH(n) is abandoned every
       time. A set that ends before symbol 0 belongs to ``n``, so PDCCH(n + 1) must
       wait for its own set after symbol 4 and decode the tones of ``n + 1``. A set
       that ends later belongs to ``n + 1``, and PDCCH(n + 1) decodes with it before
       symbol 1 arrives.
     - CRS set credit by port arrival
   * - ``directed``, segment ``dmrs_credit``
     - 25 PRBs, localized EPDCCH of 2 pairs from symbol 2. Two subframes ``n`` get no
       DMRS estimates, so EPDCCH(n) is abandoned at symbol 2 of ``n + 1``. Their sets
       come late instead, with the last beat 1 and 3 cycles before the first RE of
       symbol 13 of ``n + 1``, so they count for ``n``. EPDCCH(n + 1) must wait for its
       own set after symbol 13 and decode with it.
     - DMRS set credit by port arrival
   * - ``directed``, segment ``epdcch_new_bandwidth``
     - 6 PRBs, distributed EPDCCH of 2 pairs from symbol 2. ``soft_ready`` is low
       through subframe 1, and a commit of 100 PRBs during it loads at symbol 0 of
       subframe 2. ``soft_ready`` then rises, and symbol 1 waits for the phases. PDCCH(1)
       must deliver every beat, EPDCCH(1) none (``EVENTS[1]``), and both phases of
       subframe 2 run on 100 PRBs.
     - EPDCCH abandoned by a new ``n_rb``
   * - ``directed``, segment ``missing_symbol_0``
     - 50 PRBs, CFI 3, PDCCH only. The CRS set of subframe 1 comes after its symbol 13,
       and subframe 2 follows at once from symbol 1. PDCCH(1) must be abandoned at that
       symbol (``EVENTS[0]``, no beats), and the record of subframe 2, written after
       it, is taken by PDCCH(2), whose symbol 0 REGs are still those of subframe 1.
     - later subframe without symbol 0, record matching
   * - ``directed``, segment ``epdcch_missing_start``
     - 25 PRBs, localized EPDCCH of 2 pairs from symbol 1. ``soft_ready`` falls once
       PDCCH(1) has delivered, so EPDCCH(1) holds its first beat, and subframe 2
       starts with symbol 1 (its ``d``). EPDCCH(1) must be abandoned there
       (``EVENTS[1]``), its beats before the cut a prefix of the model's, and both
       phases of subframe 2 must follow.
     - EPDCCH abandon rule without symbol 0

Saturation
----------

Random payloads saturate only the lanes and the soft values. The three directed
subframes at the end of ``small_bandwidth`` reach every other narrowing that an input
can reach, and the bench compares their soft values with the model bit for bit. The
case generator stops with ``saturation not reached`` when one of them is missing from
the model's count of that run.

1. The first subframe follows a commit that restarts the estimator. In PRBs 2 and 4,
   the tones on the aggressor CRS of symbols 4, 7 and 11 are chosen among the corners
   of the tone range, symbol by symbol, to drive one estimate of antenna 0 up and one
   of antenna 1 down. The serving estimates are zero in PRB 0, of energy 256 in
   PRB 1, of energy 2 in PRB 2 and (511, 0) on antenna 0 alone in PRB 4. The REGs of
   PRB 2 carry tones at the limits, and those of PRB 4 carry an I of 1026 on
   antenna 0, so that 511 x 1026 x 2^10 / 2^18 = 2047.99 rounds up to 2048. In the
   four EPDCCH pairs every LLR of the level-16 candidate saturates, positive where
   its entry of the size-17 circular buffer has an even stream and step sum and
   negative elsewhere. Each entry takes about 18 of them.
2. In the second subframe, the aggressor CRS of symbol 0 carry tones at the limit
   against the sign of the term that the canceller subtracts.
3. In the third subframe, the aggressor CRS of every CRS symbol carry -2048 - j2048.

.. list-table::
   :header-rows: 1
   :widths: 26 20 14 40

   * - Narrowing
     - Module
     - Model count
     - Reached by
   * - Statistics, 14 bits
     - ``joint_estimator``
     - 8 high
     - Subframe 3, in PRBs whose two pilots are both -1 - j or both -1 + j.
   * - Solver estimates, 12 bits
     - ``aggressor_solver``
     - 4 high, 8 low
     - Subframe 1, solved after symbol 11.
   * - Canceller output, 12 bits
     - ``canceller``
     - 76 high, 264 low
     - Subframes 2 and 3.
   * - Lane normalization, 12 bits
     - ``equalizer_lane``
     - 1,427 high, 1,462 low, 36 by rounding
     - PRBs 2 and 4 of subframe 1, and estimates 0.3 of the channel.
   * - LLRs, 8 bits
     - ``equalizer_lane``
     - 2,466 high, 2,471 low
     - Every run with small estimates.
   * - Reciprocal mantissa, 16 bits
     - ``serving_writer``
     - 54 at 2^15, 3 at zero
     - PRBs 0 to 2 of the serving estimates and the DMRS estimates of energy 4,096.
   * - Soft value sums, 12 bits
     - ``soft_buffer``
     - 77 high, 67 low
     - The level-16 candidate of subframe 1.
   * - Soft values, 8 bits
     - ``rate_dematcher``
     - 2,222 high, 2,509 low
     - Every run.

Two saturations cannot happen, whatever the input. A statistics field is the sum of
two terms ``conj(p) x`` of at least -4,096 each, so it never falls below -8,192. The
filter adds ``(new - old + half) >> shift`` to the old field, and that lands between the
old and the new value, both already within 14 bits (8 for the cross term). The filter's
branches are excluded from the coverage check with this reason.

The solver is hard to drive out of range. From the statistics of one symbol, a search
over the corners of the tone range found no estimate beyond 2,048. Subframe 1 relies on
the filter, which mixes symbols whose cross terms differ, and its filter shift (3),
aggressor PCI (46) and PRBs were chosen by a search over those settings.

Own sign-off scripts
--------------------

The sign-off command leaves a few targets of the specification unmeasured. The
scripts below cover them, and ``make own-checks`` runs all of them on the newest
layout it finds (the final DEF, else the routed, clock tree or placed one, from
``build/flow``). Each script prints its progress and ends with a line such as
``SCAN CHECK PASSED`` or ``SCAN CHECK FAILED``. It exits with 1 on a miss and
with 2 when it cannot run (a missing file, a line it cannot parse), so a skipped
check never reads as a pass. The simulator's command lines are in
``tools/own_checks.mk``, and the work folders are under ``build/own``.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Script
     - Input
     - Rule
   * - ``scripts/x_check``
     - the RTL, every bench run (or the runs you name)
     - Four-state run from power-up with every register and memory at X.
       From the first ``COMMIT`` that gets OKAY on, ``soft_valid``,
       ``soft_first``, ``soft_last`` and ``soft_tag`` are never unknown, and
       ``soft_data`` has no unknown bit while ``soft_valid`` is high.
       ``ahb_hreadyout`` and ``ahb_hresp`` are known from the eighth
       ``fabric_clk`` cycle after the power-up fabric reset. The bench must
       pass, and no assertion may fail.
   * - ``scripts/fanout_check``
     - a netlist (``.v``) or DEF
     - No datapath flop drives more than 24 sinks.
   * - ``scripts/vt_check``
     - a netlist (``.v``) or DEF
     - SLVT cells are at most 35% of the standard cells. Macros, taps,
       fillers and decaps are not counted.
   * - ``scripts/scan_check``
     - a stitched netlist (``.v``) or DEF from the layout flow
     - Every chain shifts a random pattern from ``scan_in`` to ``scan_out`` in
       exactly its traced length, with no unknown bit.
   * - ``scripts/outline_check``
     - the floorplan DEF and the synthesized netlist
     - Starting utilization 53% within one point, core aspect 1.5 within 2%,
       and a 2.16 um margin between core and die on every side.
   * - ``scripts/hold_classes``
     - a DEF or netlist of the layout
     - Every hold buffer (``hold<N>``) is a buffer and is classified by the
       endpoint it delays (SRAM inputs per macro, scan links, ports, register to
       register), and there are fewer than 8,000 (``--max 7999``, the aim of the
       hold work in ``runs/hold.rst``).
   * - ``scripts/view_check``
     - the views in ``build/views`` and the final database
     - The hand-off views agree with the layout (see :doc:`integration`).
   * - ``scripts/sram_gate_proof``
     - the RTL of the units that access the SRAMs
     - For every input sequence after a reset, every SRAM access finds its
       clock gate open (see SRAM clock gates below).
   * - ``scripts/sram_access``
     - the RTL, one bench run (``workload`` unless you name another)
     - Per SRAM, the cycles with the macro enabled against the clock edges
       that its gate lets through. Every access must have its edge, and the
       bench must pass.

``scripts/check_layout.py`` already holds the placed design to the utilization
ceiling after placement, the aspect range, the macro rows and the pin sides, so
the outline check only adds the starting utilization, the tighter aspect and the
die margin.

The X check wraps the top-level testbench in ``tests/x_check/x_check_tb.sv``,
which watches the ports through the bench's own signals and samples them in the
middle of each clock cycle. ``scripts/x_check --rtl FOLDER`` runs a copy of the
design files instead of the project's, which you can use to try a change
before you make it. ``--design FILE`` takes the RTL, the bench and its runs from
another design file, such as ``eco/eco1/design.json`` of the patched copy, and
``scripts/sram_access`` and ``scripts/sram_gate_proof`` take the same option.

Fanout is counted through buffers (``BUF``, ``HB``) and inverters (``INV``,
``CKINV``). A sink is any other cell's input pin or an output port, and a scan
flop's ``SI`` pin counts too. A datapath flop is every flop except the two
reset synchronizers (``u_core_reset_sync``, ``u_fabric_reset_sync``) and flops
whose output reaches a clock pin, a clock gate or a scan enable pin. The script
lists the offending bits grouped by register. ``--control PATTERN`` leaves out
a register that you declare as control, and such a pattern must match a flop.

The scan check traces each chain in the netlist from ``scan_in[i]`` through
buffers, inverters and scan flops (``SI`` to ``QN``) to ``scan_out[i]``, and
prints its length, its polarity and its clock. Every scan flop must lie on a
chain. A DEF is first written out as Verilog with OpenROAD. The testbench
``tests/scan_check/scan_shift_tb.sv`` holds ``scan_en`` high and every other
input at rest, runs both clocks at 5 ns, and drives each ``scan_in`` on the
falling edge of its chain's clock. After exactly the traced length, each
``scan_out`` must repeat the pattern for another 256 cycles, inverted when the
chain has an odd number of inversions. The netlist runs with the kit's cell
models from X, with no timing.

SRAM clock gates
----------------

Each SRAM wrapper clocks its macro through a clock gate whose enable,
``access_ahead``, is the client's ``access_next`` registered one cycle ahead of the
access (see Memories in :doc:`specification`). A macro does nothing on an edge with
``ce_in`` low: the models in ``tb/models/`` keep both the memory and ``rd_out``, so the
gate changes no output as long as every enabled cycle finds it open. Three checks
cover that.

- The assertion in each wrapper holds at every rising edge of every bench run and of
  every four-state run of ``scripts/x_check``: a known ``enable`` implies
  ``access_ahead``. Before the first reset the client logic is unknown, so an unknown
  enable is not judged.
- ``scripts/sram_gate_proof`` proves the same property for all inputs, unit by unit,
  with the formal tools' PDR engine (``tests/sram_gate_proof/``). Each harness holds the
  unit in reset for its first two cycles and then drives every input freely. The four
  units (the tone write queue, the input side with the statistics and aggressor RAMs,
  the LLR gather, and the equalizer control with its lanes and the serving writer)
  take about 15 s together. The planted fault ``queue_flag_takes_wrong_slot`` fails
  the queue proof in under a second with a trace of 13 steps.
- ``tools/release_equivalence.sh`` compares a synthesis of the RTL with the RTL of
  release 1.0 (commit ``c3d28c8``), with ``scan_en`` held at 0. Compared as they
  stand, the two differ at the ten macro clock pins, which is the change itself. In
  the ungated job the ten macro clock pins of the new netlist are tied back to
  ``core_clk``, and the check proves the designs equal at every other macro pin and at
  every port. Together with the proof above this gives the equivalence in functional
  mode.

On the workload run, ``scripts/sram_access`` counts the accesses and the clock edges
that remain (52,370 core cycles; every macro saw every edge in release 1.0):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macro
     - Accesses
     - Clock edges
     - Share of cycles
   * - ``u_tone_ram_0`` to ``_3``
     - 1,229 to 1,232
     - equal to the accesses
     - 2.35%
   * - ``u_llr_ram_0``, ``_1``
     - 1,590, 1,587
     - 1,808, 1,807
     - 3.45%
   * - ``u_llr_ram_2``
     - 2,904
     - 2,940
     - 5.61%
   * - ``u_serving_ram``
     - 2,622
     - 2,622
     - 5.01%
   * - ``u_statistics_ram``
     - 5,600
     - 5,618
     - 10.73%
   * - ``u_aggressor_ram``
     - 10,199
     - 10,199
     - 19.47%

The extra edges of the LLR RAMs come from the gather's read flag, which is a superset
at the end of a request, and those of the map RAM from the builder's slot 3.

Note two limits. The flags hold only after a reset: from power-up without one, the
proof finds a miss (a subcarrier count above 11 left from power-up). The block's
state is undefined until ``core_rst_n`` has been asserted, so the interface needs
that reset before use in any case. And the fault
that DR-16 of :doc:`design_review` names, a carry write deferred behind a solver write
and left out of the aggressor RAM's flag, was tried on a copy of the RTL: the input
side proof did not finish within its 600 s limit, which the script counts as a
failure, but gave no trace. Whether a bench run reaches that case was not measured.

Release 1.2 bench
-----------------

The bench of release 1.2 runs on the patched copy (``eco/eco1/design.json``) and holds
twelve runs: the eleven above, with ``ahb`` replaced by ``ahb_carrier``, and
``carrier_indicator``. The bench itself is unchanged, because the case files drive it,
and the patched model writes the two new cases (``make eco1-cases``). ``make
eco1-cases-check`` writes all thirteen cases from the patched model into the build folder
and fails unless every committed case comes out byte for byte, so the model of release
1.2 still writes release 1.1's cases.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Stimulus and checks
     - Covers
   * - ``ahb_carrier``
     - ``ahb`` with the accesses to 0x02C that expect ERROR replaced: the reset value,
       reserved bits, write and read-back of ``CARRIER``, ERROR on misaligned and
       halfword accesses to it, commits refused with ``common_dci_size_1`` at 0, 16,
       81 and 127 while ``carrier_indicator_enable`` and ``common_enable`` are set, and
       commits accepted at 17 and 80, with the enable clear and with the common space
       off.
     - ``CARRIER`` access and validity rules
   * - ``carrier_indicator``
     - 20 MHz, CFI 3, two aggressors, with the longer sizes of the field, at ``n_CI`` =
       0, 3 and 7 (the last with ``Y_k`` = 65,536), each after its own commit, with
       ``FIGURE delivery_cycles`` for each subframe. 20 MHz, localized EPDCCH on 8 pairs,
       size 80 on both channels, ``n_CI`` = 7, 2 and 0 and then the enable cleared,
       each committed in symbol 12 while the EPDCCH phase streams. 1.4 MHz,
       distributed EPDCCH on 2 pairs, ``n_CI`` = 7, 5 and 1, so that the offsets wrap at
       the smallest level sizes, with both first sizes in one subframe. A fabric reset
       at the end. Its back-to-back subframes also write the tone write queue's slot 0
       while slot 1 waits.
     - DR-20, DR-21, delivery with the field, release 1.1's surviving mutant

The run record of the carrier indicator ECO gives the figures of these runs, and what
changed against ``ahb``.

Release 1.2 equivalence
-----------------------

``make eco1-equivalence`` proves that the patched RTL of release 1.2
(``build/eco1/src/rtl``, written by ``make eco1-sources``) behaves as the RTL of
release 1.1 as long as software never accesses ``CARRIER``. In every cycle, with no
bound, it compares every output port, every input pin of the ten macros and the next
value of every register of release 1.1 with its namesake in the patched RTL. The
script, ``scripts/eco1_equivalence``, prints what it holds and assumes as it runs and
ends with ``ECO EQUIVALENCE PASSED`` or ``ECO EQUIVALENCE FAILED`` and the reason. It
exits with 1 on a difference and with 2 when it cannot run (a missing tool or file, a
time-out, a solver that gives no answer).

Both RTLs are elaborated inside ``tests/eco1_equivalence/no_carrier_access.sv``, which
hands them the same address. A transfer to word 0x02C (``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` high) is moved to 0x038, which neither release maps, so both answer
it with ERROR. The input sequences that reach the two designs are therefore exactly
those without a ``CARRIER`` access, reads included. ``scan_en`` is held at 0. Every
other input, both resets included, is free in every cycle, and the outputs of each
macro are inputs shared by the two designs.

Yosys elaborates each RTL (``read_slang``, with the assertions left out), flattens it
and keeps every register. The script cuts each register into an input for its present
value and outputs for its next value and its clock, and builds a check of one step
with the two designs side by side. ABC solves it with no conflict limit. A clock input
is 1 in a step in which that clock rises, so the two clocks may rise in any order or
together. ``tests/eco1_equivalence/clock_gate_cell.sv`` stands in for the clock gate
cell and lets an edge through when the enable is 1, which is the value that the cell's
latch holds at the edge.

The step starts from any pair of states that meets the start condition below. The
check shows that for every input the two designs give the same outputs and macro pins,
and that the next pair of states meets the condition again. By induction the designs
then agree in every later cycle, through any reset of either clock domain. Registers
are paired by name and bit index. The new fields sit at the top of ``config_t``, so
the bits of release 1.1 keep their indices in every copy of the configuration.

.. list-table:: Start condition
   :header-rows: 1
   :widths: 45 55

   * - Registers
     - Condition
   * - every register of release 1.1
     - equals its namesake in the patched RTL
   * - ``write_phase`` and ``write_word`` of the register file
     - no write to 0x02C in its data phase
   * - the new bits of the register file's ``staging``, ``tone_config``,
       ``pdcch_config`` and ``config_copy``
     - 0
   * - the new bits of ``commit_config``
     - 0 while ``commit_request`` or one of its two synchronizer stages in
       ``config_shadow`` is 1
   * - the new bits of the core ``staging``
     - 0 while ``staging_valid`` is 1
   * - the new bits of ``symbol_config`` in the tone input
     - none, since nothing reads them

The commit bus, the core staging and ``symbol_config`` have no reset in either
release, so the condition lets their new bits hold anything while they cannot be
copied on or read. Every other new bit has a reset to 0 and is written only by a
``CARRIER`` write or from another new bit. The proof therefore covers every run from a
common start that meets the condition, such as both designs with the new register at
its reset value and no transfer in flight. It does not cover a start in which those
bits hold other values from power-up: there a register without a reset,
such as the search space's ``quotient``, can load another value in the cycle before the
reset reaches it, which the check would count as a difference although that value is
overwritten before it is read.

.. list-table:: Result on the patch of ``eco/eco1``
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Figure
   * - registers of release 1.1
     - 2,052 (24,096 bits), every bit paired by name
   * - new register bits
     - 77, 11 in each of the seven configuration copies of the table
   * - output ports compared
     - 9 (79 bits, ``scan_out`` included)
   * - macro input pins compared
     - 50 (1,902 bits)
   * - points of the step check
     - 2,112, all proved
   * - run time
     - 50 to 60 s (two Yosys runs side by side, then one)

Note these limits. Undefined values of the RTL (an array read out of range, a value
that no branch assigns) are taken as 0 in both designs, and the script prints how many
bits that concerns (17,353 in release 1.1 and 17,428 in the patched RTL). A patch that
renames or renumbers a register of release 1.1 fails the check, and a new register that
is not 0 while ``CARRIER`` holds its reset value needs its own row in the start
condition, which the script holds with the register file's and the handshake's names.

The planted fault ``common_size_without_enable_in_proof`` of the ECO's sign-off
configuration applies the patch of the bench's fault ``common_size_without_enable``,
which drops ``carrier_indicator_enable`` from the common space's size select in the
ECO's RTL patch, so the common space takes ``common_dci_size_1`` (0 at reset) as its
first size. The check then fails on the gather's ``length`` and ``segment_left``, the
code length of a request. Without the address move of the harness the check fails as well, on
``ahb_hreadyout``, ``ahb_hresp`` and ``write_phase``, because release 1.1 answers a
transfer to 0x02C with ERROR and the patched RTL with OKAY.

The equivalence checker of the layout's checks was tried first, with the same harness
around both RTLs. It proved release 1.1 against itself but gave no answer for the
patched RTL within its 600 s budget, even with the new bits tied to 0, because the state that
separates the two designs, a ``CARRIER`` write in its data phase, is excluded only by a
relation between two registers that its search does not find. ``tools/README.rst``
gives the details.

Own scripts on release 1.2
--------------------------

``make own-checks-eco1`` runs the same scripts on release 1.2, and the equivalence
with release 1.1 above. The X check, the SRAM
access count and the SRAM gate proof read the patched copy in ``build/eco1/src``
through ``eco/eco1/design.json``, and the layout scripts read the ECO's final DEF in
``build/eco1/final``. The outline check reads that DEF with the synthesis of the
patched RTL. The die and rows are release 1.1's and must still match the plan, while
the starting utilization then counts the ECO's cells in the frozen core. The clock
report is measured on the ECO's DEF and parasitics into ``build/eco1/final/clock_report``,
and the view check reads the views in ``build/eco1/views`` and the ECO's database.

On both releases the clock report is also held to the register skew bound of 30 ps at
SS and FF (``--skew-max``), and each SRAM clock's lead on the register mean at SS to
its window in the specification's Clock tree table (``--leads``). The tone memories
share the least upper bound of the four, 149 ps. A register that an ECO clocks from an
SRAM branch launches a lead early, which shows as register skew, and moves that
macro's lead.

Planted faults
--------------

Every own script, and the bench, is seen to fail on a planted fault by the sign-off
command's ``faults`` check (``signoff run signoff/pdcch_frontend.toml --only faults``).
Each fault is planted in a copy of the project and its build, and the check runs the
script on the clean copy first, where it must pass. The builds are small scripts in
``tests/faults/`` that damage the copied layout file in place, so run one only on a
copy of the build folder. The RTL faults are patches for ``patch -p1``.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Fault
     - What it plants
     - Caught by
   * - ``joined_register_copies``
     - The loads of every copy of ``epdcch_copy`` in the candidate combiner are
       moved onto the lowest copy in the final DEF, as synthesis does when it
       joins registers that are equal from reset.
     - ``scripts/fanout_check``, one flop far above 24 sinks
   * - ``slvt_first``
     - Every LVT logic cell of the final DEF (flops, clock gates and physical cells
       aside) becomes SLVT, as in a layout whose Vt list names SLVT first.
     - ``scripts/vt_check``, SLVT share above 35%
   * - ``test_enable_tied_low``
     - The test enable of the soft port data clock gate is moved from the
       ``scan_en`` tree to a tie-low cell, so the gate follows its functional
       enable in shift.
     - ``scripts/scan_check``, mismatches on two chains
   * - ``port_data_without_reset``
     - The soft port data registers lose their reset and their clock during a
       reset (RTL patch).
     - ``scripts/x_check``, ``soft_tag`` unknown after the first ``COMMIT``
   * - ``die_rounded_up``
     - The die of the floorplan DEF is rounded up to whole microns while the
       core stays, so the east and north margins grow.
     - ``scripts/outline_check``, die margin
   * - ``port_register_on_clock_root``
     - The ``soft_valid`` port register is clocked from the net after the root
       buffer of ``core_clk`` instead of its leaf.
     - ``scripts/clock_report.py``, port register far from the mean arrival
   * - ``combiner_length_space``
     - The candidate combiner picks the DCI size of a gathered candidate by the
       search space at the head of the candidate list instead of the gathered
       slot's (RTL patch).
     - the bench, soft value mismatches in ten of eleven runs
   * - ``scan_holds_bypassed``
     - Every scan input that a hold buffer drives alone is moved back onto the
       buffer's input net in the final DEF, as a chain stitched again after the
       hold repair would be, and the buffers are left with no load.
     - ``scripts/hold_classes``, hold buffers with no sink

The bench passes every run with the X fault's patch applied, because it checks the
soft data, ``soft_first``, ``soft_last`` and ``soft_tag`` only on a beat that is taken,
so only the X check sees that fault.

The configuration of release 1.2 (``signoff/pdcch_frontend_eco1.toml``) plants the same
faults in the ECO's final DEF, parasitics and views. The RTL patches are applied to
``rtl/`` of the copy, and ``make eco1-sources`` carries them into the patched copy, as
it does any RTL change. Two more faults cover the clock report's skew and lead bounds.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Fault
     - What it plants
     - Caught by
   * - ``register_on_sram_branch``
     - The ``configured`` register of the configuration shadow is clocked from the
       aggressor memory's clock branch instead of its leaf.
     - ``scripts/clock_report.py``, register skew above 30 ps
   * - ``sram_clock_on_root``
     - The aggressor memory's clock pin is moved from its branch to the net after the
       root buffer of ``core_clk``.
     - ``scripts/clock_report.py``, lead outside its window

Negative checks
---------------

Each check of the bench was seen to fail on a bad input. The cases were copies of a
run with one edit, and the design copies had one edit each, in ``soft_output_buffer``
for the port checks and in the named unit for the assertions.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Bad input
     - Bench output
   * - One bit of one expected ``soft_data`` flipped (``small_bandwidth``, beat 500)
     - ``soft beat 500: got ... data 000020, expected ... data 000021``
   * - One bit of one expected ``soft_tag`` flipped (beat 800)
     - ``soft beat 800: got tag 121 ..., expected tag 123``
   * - One expected beat more than the design sends
     - watchdog, ``beat 8960 of 8961``
   * - One expected beat less than the design sends
     - ``extra soft beat 8959``
   * - Wrong expected ``ID`` value
     - ``read 000 gave 50444331, expected 50444332``
   * - ERROR expected from a valid read
     - ``OKAY from 000, expected ERROR``
   * - Delivery limit lowered to 4,000 (``workload``)
     - ``delivery took 4196 cycles, limit 4000``
   * - Port register loaded while stalled (``random_ready``)
     - ``soft beat changed while stalled``
   * - ``soft_valid`` without its reset (``core_reset``, as a run of its own before it
       became the first segment of ``directed``)
     - ``soft_valid while the core is in reset``, and the data check
   * - ``soft_valid`` left undriven, in the four-state simulator
     - ``soft_valid unknown``
   * - Directed EPDCCH tones of 100 instead of 1,000 (``small_bandwidth``, case
       generator)
     - ``saturation not reached: soft value sum high, soft value sum low``
   * - Solve started after symbol 11 whatever symbol follows (``joint_estimator``)
     - ``solve_starts_after_symbol_11``: ``solve started in symbol 0 of subframe 3
       after symbol 11 of subframe 2``, ``estimates_written_before_read`` and
       ``statistics_read_before_rewrite``, in ``solve_missing_symbols`` as a run of its
       own (now a segment of ``directed``), with soft
       value mismatches from subframe 3 on.
   * - The symbol after a single symbol 12 or 13 at 6 PRBs never cancelled
       (``joint_estimator``, ``lone_symbol_set`` as a run of its own)
     - ``soft beat 5730: got ... data 00c10c, expected ... data 00c105`` after the
       idle cycles and ``soft beat 9552: got ... data 0000e0, expected ... data
       0000e7`` back to back, 1,550 mismatches in all. In ``directed`` the same RTL
       also fails ``solve_missing_symbols``, from soft beat 24792 on.
   * - A symbol that keeps the last complete set reads the bank of the running solve
       (``joint_estimator``, four-state ``directed``)
     - ``estimates_from_solve_or_complete_set``: ``estimate word 7 read during a solve
       holds neither its estimates nor the last complete set``, ``estimate_set_whole``
       and ``estimates_written_before_read``, at 6 PRBs in ``solve_missing_symbols``.
   * - ``phase_abort`` no longer idles the equalizer control (``ahb``)
     - ``map_start_when_idle``
   * - ``phase_abort`` no longer clears the combiner's slots (``epdcch_localized``)
     - ``no_request_after_abort``
   * - An EPDCCH slot filled when its candidate is taken (``epdcch_distributed``)
     - ``epdcch_slot_filled_by_answer``
   * - Reset value of ``epdcch_candidate_done`` set to 1, the surviving mutant
       (``ahb``)
     - ``answer_meets_request``, in the first cycle after the power-up reset
   * - The combiner's reset sets both candidate requests (``ahb``)
     - ``no_request_after_reset``
   * - The sequence preparation never leaves its skip (``small_bandwidth``)
     - ``prepared_before_read``
   * - A skip of 2 (100 - ``n_rb``) bits (``workload``)
     - ``skip_has_steps``

Results
-------

The sign-off command's ``bench`` check of 20 December 2026, 23:08 UTC
(``--only lock,design,bench``) passes with all eleven runs, in 8.8 s of simulation
together. Its build starts every register and memory at a random value
(``--x-initial unique``), and the same build also passes every run with two more
seeds (``+verilator+seed+2`` and ``+3``). The workload gives ``FIGURE delivery_cycles
4196`` against the specification's 5,000, and ``small_bandwidth`` gave ``FIGURE
solve_margin_cycles 9``, the smallest of all runs, while the solve margin checker was
still in ``design.json``.

The coverage check of 20 December 2026, 23:09 UTC covers 99.07% of the lines (2,992
of 3,020) and 98.60% of the branches (1,268 of 1,286), against 98.67% and 97.58%
before the directed subframes. Every saturation branch of the table above is taken.
Note that the check also counts branches evaluated on idle data, so the solver's
saturation showed as covered before any run saturated it. The model's count is what
shows a real saturation.

The release run signoff-8 (``runs/signoff.rst``), with the solve margin checker out of
``design.json``, passed the ``bench`` check with all eleven runs, and its coverage
check covered 99.24% of the lines and 98.67% of the branches.

In the four-state simulator every run ends with ``BENCH PASS``. ``scripts/x_check``
passes all eleven runs with the checks of ``tb/invariants/`` bound in, and none of their
assertions fails there.

Mutants
-------

The sign-off command's mutant check draws single-bit changes of the RTL and runs
every bench run on each. A surviving mutant is answered with a better run, and the
table below lists the survivors that were answered so. Each was applied by hand to
a copy of the RTL, and the bench was seen to fail on it and to pass on the unchanged
RTL.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Mutant
     - Caught by
   * - ``canceller``: bit 1 of aggressor 2's CRS shift inverted where the shift is
       below 3 (collision test)
     - ``aggressor_shifts``, in each of the two serving cell stages alone
       (``soft beat 3900: got ... data fff342, expected ... data fd0545``)
   * - ``sram_256x128``: the aggressor RAM's read register also loads on a write
     - ``random_ready``, after the macro models were made to read the old word
       during a write (``soft beat 9003: got ... data d1b0c0, expected ... data 00b0c0``)

The sign-off run of 20 December 2026, 23:10 UTC (``--only lock,design,bench,mutants``)
catches 30 of 30 mutants drawn over the whole design and 18 of 20 in control logic, and
so does the release run signoff-8. On the RTL of release 1.1, signoff-9 catches 29 of
30 and 18 of 20. The new survivor changes the tone write queue's ``access_next`` flag
(``pop_index`` stuck at 1): no bench run has two queued writes for different RAMs of
which only one is written, and the bench was locked for that release. The SRAM gate
proof finds it in under a second, and it stands as the planted fault
``queue_flag_takes_wrong_slot``.
Its two survivors are the first two rows below. The third row survived an earlier draw,
on the RTL before L-1 to L-4 of the design review, and is no longer drawn. None of them changes an output under any input that the
interface allows, but the check cannot prove this within its time limit on a design of
this size. Each argument rests on invariants that the assertions named in the table
check in every bench run. The checks are bound into the units from ``tb/invariants/``.
The mutant check runs a flat netlist of the design, into which nothing is bound, so
they are not checked on the mutants themselves.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Mutant
     - Why no output changes
     - Assertions
   * - ``equalizer_control``: ``mode == Idle`` stuck at 1 in ``map_accept``
     - The phase sequencer pulses ``reg_map_start`` only in its state that waits for
       a record, and the equalizer control is idle whenever that state is entered.
       The sequencer reaches it either after every phase that it started has
       ended (PDCCH equalization done, every EPDCCH candidate request answered before
       ``epdcch_combine_done``) or with ``phase_abort``. An abort returns the
       equalizer control to idle in the next cycle, which is the earliest cycle in
       which ``reg_map_start`` can follow it. So the idle term is true in every
       cycle in which ``reg_map_start`` is high.
     - ``map_start_when_idle``
   * - ``equalizer_control``: reset value of ``epdcch_candidate_done`` set to 1
     - The signal is then high during a core reset, and for one cycle after it and
       after each ``phase_abort``. Its only load, the candidate combiner, takes the
       same reset or abort in the same cycle, so no candidate request is open when
       the pulse arrives, and the pulse only copies ``epdcch_candidate_res`` into
       the RE count of the pending slot. That count is read only for a filled slot,
       and an EPDCCH slot is filled only by a real answer, which writes the count in
       the same cycle.
     - ``no_request_after_reset``, ``no_request_after_abort``,
       ``epdcch_slot_filled_by_answer``. ``answer_meets_request`` fails on the
       mutant itself.
   * - ``crs_sequence`` of aggressor 1: the test that ends the skip inverted for
       ``prepared``
     - ``prepared`` then rises at the first skip step instead of after the last,
       12 cycles after the preparation starts instead of 3 to 18 cycles later.
       The skip always has steps, because it covers 2 (110 - ``n_rb``) bits and
       ``n_rb`` is at most 100. ``prepared`` is only read at the next symbol start,
       which comes at least 12 ``n_rb`` (72) cycles later, because a symbol holds
       12 ``n_rb`` REs at one RE per cycle at most. Only a symbol of fewer than 31
       REs would show the change, and the interface allows none.
     - ``prepared_before_read``, ``skip_has_steps``


The 1.2 GHz speed grade
-----------------------

The speed grade of release 1.3 has no RTL of its own: ``make grade-sources`` copies
release 1.2's patched sources into ``build/1g2/src`` and ``make grade-sources-check``
finds every RTL, bench and model file equal to release 1.2's. Its sign-off
configuration runs release 1.2's twelve bench runs with the latency assertion, coverage
and mutants on that copy, the bench on its synthesized and final netlists (``gatesim``),
and compares its final netlist with the synthesized one (``equiv``) and with the RTL
(``rtl``). ``make own-checks-grade`` adds the X check, the SRAM gate proof and access
check and the lane unit benches on the copy.

The equivalence checker proves that the final netlist of each part equals its RTL:
release 1.1's final layout with ``rtl/``, the ECO layout with the patched copy, and the
speed grade and the derivative with their copies (``tools/README.rst``). Each part's own
checks run this proof (``final_equivalence_base``, ``_eco1``, ``_grade`` and
``_compact``), so ``make signoff`` fails on a difference, an undecided proof or a proof
that cannot run. It stands beside the ``rtl`` check, whose RTL reader in the sign-off
command's version 1.6d cannot pair the registers of unpacked arrays of vectors by name.
The four configurations list those arrays under ``[[retimed]]``, and nothing else.

The ``equiv`` check found a real fault on the speed grade's run 1g2-5: release 1.1's
scan order step had rewired the hold path of the last flop of a scan chain, and the
bench failed on that final netlist. The speed grade reads a mended copy of the step
(``runs/grade_1g2.rst``).

The compact derivative
----------------------

The compact derivative of release 1.4 has no RTL of its own either: ``make
compact-sources`` copies release 1.2's patched sources into ``build/compact/src``, and
``make compact-sources-check`` finds every RTL, bench and model file equal to release
1.2's. Its configuration runs the same bench runs, coverage, mutants, ``gatesim``,
``equiv`` and ``rtl`` on that copy and on the derivative's netlists (signoff-18: 99.25%
of lines, 98.69% of branches, 30 of 30 and 18 of 20 mutants, with the two survivors
above), and ``make own-checks-compact`` adds the X check, the SRAM gate proof and access
check, the lane unit benches and the scan shift through every chain, with the 160 spare
flops counted apart. The spare flops are registers that no output sees: the equivalence
checker proves the derivative's final netlist, spares included, equal to its RTL
(``make final_equivalence_compact``).
