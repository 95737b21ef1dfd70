Input side
==========

The input side takes the tones from the FFT, removes the CRS of up to two aggressor
cells from the REs that the block stores, and writes them into the tone RAMs. It also
estimates the aggressor channels that this cancellation needs, and serves the Gold
sequence that the equalizer uses for descrambling.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Module
     - Contents
   * - ``input_side``
     - The units below, as one instance of the top
   * - ``tone_input``
     - Port registers, subcarrier and PRB count, symbol set-up
   * - ``pilot_generator``
     - Scrambling service and the aggressor CRS (``crs_sequence``, ``gold_jump``,
       ``gold_advance``)
   * - ``canceller``
     - RE classification, estimate reads, subtraction, word packing and the write
       queue (``tone_write_queue``)
   * - ``joint_estimator``
     - Correlation, filter, valid flag and the solver (``aggressor_solver``,
       ``reciprocal``)

The reference model is ``model/input_side.py``, with the sequences in
``model/pilots.py``.

Tone input
----------

``tone_*`` is registered at the west edge before any logic. Every ``tone_valid`` with
``tone_first`` starts a symbol and gives ``symbol_start`` two cycles later, together
with ``symbol_index`` and ``subframe_index``, whether or not the block is configured.
The REs that follow are counted as subcarriers ``k = 0 .. 12 n_rb - 1``. Cycles with
``tone_valid`` low are allowed anywhere, and REs beyond the 100th PRB or after a
``tone_valid`` without a preceding ``tone_first`` are ignored.

Two cycles after ``symbol_start`` the input side samples ``configured``,
``tone_config`` and its own valid flag, and uses these for the whole symbol. A symbol
that starts while ``configured`` is 0 is ignored. Because the shadow configuration
changes only in the cycle after a ``symbol_start`` of symbol 0, every symbol of a
subframe is processed with the configuration of that subframe.

Sequences
---------

Every sequence is the Gold sequence ``c(n)`` of TS 36.211, section 7.2. The state is
held as the two 31-bit registers ``x1`` and ``x2`` after the 1600-step offset. ``x1``
after the offset is a constant, and ``x2`` after the offset is a fixed GF(2) matrix
applied to ``c_init``. ``model/pilots.py`` computes both and writes them into
``rtl/gold_jump.sv`` (``python3 model/pilots.py --write-jump rtl/gold_jump.sv``). A
state advances by up to 28 steps in one level of XOR gates.

Scrambling service
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Signal
     - Dir
     - Meaning
   * - ``scramble_load``
     - in
     - One-cycle request to restart the sequence from ``scramble_init``.
   * - ``scramble_init``
     - in
     - ``c_init`` (31 bits), sampled with ``scramble_load``.
   * - ``scramble_ready``
     - out
     - Low in the cycle after a load, high from the cycle after that.
   * - ``scramble_bits``
     - out
     - ``c(8m)`` to ``c(8m + 7)``, bit 0 first, valid while ``scramble_ready`` is high.
   * - ``scramble_advance``
     - in
     - One-cycle request, only while ready. The next 8 bits are valid in the next cycle.

A load in cycle ``t`` therefore gives ``c(0)`` to ``c(7)`` in cycle ``t + 2``. A load
may come at any time, and it overrides an advance in the same cycle.

Aggressor CRS
~~~~~~~~~~~~~

Each aggressor cell transmits CRS on ports 0 and 1 in symbols 0, 4, 7 and 11, at
subcarrier ``6m + (v + v_shift) mod 6`` with ``v_shift = cell_id mod 6``, ``v = 0`` for
port 0 and ``v = 3`` for port 1 in symbols 0 and 7, and the reverse in symbols 4 and 11
(TS 36.211, section 6.10.1). Both ports of group ``m`` (subcarriers ``6m`` to
``6m + 5``) carry the pilot ``r(m + 110 - n_rb)``. The input side uses the unscaled
pilot ``p = (1 - 2c(2m')) + j (1 - 2c(2m' + 1))``, so every aggressor estimate below is
the channel divided by the square root of 2.

The sequences of both aggressors are prepared one symbol ahead. When a symbol starts,
the pilot generator predicts the next CRS symbol of the subframe (symbol 0 of the next
subframe after symbol 11) and prepares both aggressors for it with the configuration
of the current symbol. A CRS symbol's pilots are used only when the prediction named
its symbol, subframe, ``n_rb`` and both aggressor cell IDs. Otherwise, which happens
for the first CRS symbol after the block is configured, after a change of an aggressor
ID or ``n_rb``, and after a gap in the symbol order, the symbol is neither corrected nor
used for estimation. Preparation takes at most 32 cycles, well inside the 72 cycles of
the shortest symbol. Each aggressor has its own sequence unit (``crs_sequence``): it
forms ``c_init = 2^10 (7 (n_s + 1) + l + 1) (2 N_ID + 1) + 2 N_ID + 1`` with one
shift and add a cycle over the 8 bits of the symbol factor, jumps 1600 steps, then skips
``2 (110 - n_rb)`` bits, 16 a cycle and then 2 a cycle.

Stored REs
----------

An RE is stored when it belongs to the control region or to a configured EPDCCH pair.
PRBs at or beyond ``n_rb`` are never stored.

Control region
  Symbols 0 to 2, or 0 to 3 when ``n_rb`` is at most 10. A REG covers 6 subcarriers in
  symbol 0 (2 per PRB) and 4 in the other symbols (3 per PRB). The serving CRS REs of
  symbol 0, at subcarrier offsets ``v_shift`` and ``v_shift + 3`` of each group of six,
  are left out, so every REG has 4 data REs. REG ``r`` of PRB ``n`` in symbol ``s`` is
  tone word ``base(s) + g(s) n + r``, with ``g = 2`` in symbol 0 and 3 otherwise, and
  ``base`` 0, ``2 n_rb``, ``5 n_rb`` and ``8 n_rb`` for symbols 0 to 3.

EPDCCH region
  Only when ``epdcch_enable`` is set: PRB ``epdcch_prb[p]`` for pairs ``p`` below the
  pair count (2, 4 or 8 for ``epdcch_pair_code`` 0, 1 or 2), from symbol 3 (4 when
  ``n_rb`` is at most 10) to symbol 13. The commit check keeps the configured PRBs
  strictly ascending, so no two pairs name one PRB. DMRS REs (subcarriers 0, 1, 5, 6,
  10 and 11 of the PRB in symbols 5, 6, 12 and 13) are left out and serving CRS REs are
  kept. RE ``e`` of pair ``p`` in arrival order goes to word ``800 + 27 p + e div 4``.
  Symbols 5 and 12 end with half a word, whose two REs wait in the aggressor RAM at
  address ``200 + p`` and complete the word with the first two REs of symbols 6 and 13
  (see Memories). The canceller keeps the symbol of the last burst and takes the
  waiting REs only when symbol 6 (13) follows symbol 5 (12) directly. After a missing
  symbol 5 or 12 the first two REs of the word are 0.

Every word is written whole. RE ``j`` of a word is at bits ``[48j + 47:48j]``, packed as
``tone_data``. A REG word also holds the PRB in ``[198:192]`` and the symbol in
``[201:200]``. All other bits are 0.

Cancellation
------------

An aggressor collides when it is enabled and ``v_shift`` of the aggressor differs from
``v_shift`` of the serving cell modulo 3. All CRS REs of a colliding aggressor then fall
on serving data REs, and none of a non-colliding aggressor do. In a CRS symbol whose
pilots are usable and while the valid flag is set, every stored RE that holds the CRS
of a colliding aggressor (port ``q``) gets, for each antenna,

``x' = clamp(x - sum over aggressors of h(q, antenna) p, 12 bits)``

separately for I and Q, with ``h p = (h_I p_I - h_Q p_Q) + j (h_I p_Q + h_Q p_I)``. The
estimates are those of the RE's PRB, as left by the last solve. Nothing else is changed.

Joint estimator
---------------

Pairing
~~~~~~~

The two aggressors are coupled when both collide and their ``v_shift`` are equal
modulo 3. They then share every CRS RE: port ``p`` of aggressor 1 lies on port ``p`` of
aggressor 2 when the shifts are equal, and on port ``p XOR 1`` when they differ by 3
(``swap``). Uncoupled aggressors share no RE, so their system is diagonal. For PRB
``n`` and port ``p`` the estimator solves for ``h1`` (aggressor 1, port ``p``) and ``h2``
(aggressor 2, port ``p XOR swap``).

Correlation
~~~~~~~~~~~

In every CRS symbol with usable pilots, for each PRB, port ``p`` and antenna:

* ``y1 = sum of conj(p1) x`` over the REs of aggressor 1 port ``p``, if it collides;
* ``y2 = sum of conj(p2) x`` over the REs of aggressor 2 port ``p XOR swap``, if it
  collides;
* ``c = sum of conj(p1) p2`` over the same REs, if the aggressors are coupled.

``x`` is the received RE before cancellation. A PRB holds two REs per port, so ``y1`` and
``y2`` are stored as ``clamp(y, 14 bits)`` and the cross term as ``16 c`` (8 bits, at
most 64 in magnitude). The accumulation is a one-cycle register loop.

Filter
~~~~~~

Each of the ten fields ``f`` of a statistics word (I and Q of ``y1`` and ``y2`` for two
antennas, and of ``16 c``) is filtered once per usable CRS symbol:

``f <- clamp(f + narrow(new - f, filter_shift, width + 1), width)``

with ``narrow`` the specification's rounding and ``width`` 14 for ``y`` and 8 for the
cross term. The first usable
CRS symbol after a core reset or ``estimator_restart`` is taken as it is (``f <- new``).

The filter shares its arithmetic over time: two lanes for the 14-bit fields and one for
the cross terms. In the 12 cycles after a PRB's last RE it reads the word of port 0
(step 0) and of port 1 (step 4), takes two 14-bit fields a cycle from the RAM output
(steps 2 to 5 and 6 to 9) and the cross terms in steps 4, 5, 8 and 9, each lane in two
stages (difference with the rounding half, then shift, add and saturate), and writes
port 0 in step 7 and port 1 in step 11. The next PRB's last RE comes 12 or more cycles
later, so its step 0 follows step 11 at the earliest. While fresh, the half and the
shift are 0 and the old value is taken as 0, so the sum gives the new value.

Solve
~~~~~

After the filter update of a usable symbol 11, the solver computes for each PRB and
port, with ``R`` the filtered ``16 c`` and ``R11 = R22 = 64`` in the same scale:

* ``det = max(4096 - R_I^2 - R_Q^2, 256)``
* ``z`` such that ``d = det 2^z`` lies in ``[2^15, 2^16)``
* ``m = min((floor(2^32 / d) + 1) div 2, 65535)``, the 16-bit reciprocal mantissa
* per antenna, ``n1 = 64 y1 - R y2`` and ``n2 = 64 y2 - conj(R) y1``
* ``h = narrow(n m, 27 - z, 12 bits)``, separately for I and Q

This is the least-squares solution ``h = 16 n / det`` of the 2x2 normal equations. The
floor on ``det`` bounds the gain when the two aggressors' pilots are nearly coherent
over the filter's span.

The solver (``aggressor_solver``) handles one statistics word (PRB and port) every
8 cycles, with one product of each kind a cycle:

* slot 0 of period ``w`` reads word ``w`` for its cross term; the two squares, the
  determinant and the normalization follow in one stage each, and the reciprocal unit
  (``reciprocal``) starts in slot 7. It finds 2 quotient bits a cycle against ``d``,
  ``2d`` and ``3d``, on a 13-bit divisor (the three low bits of the normalized
  divisor are 0), so one unit serves every word;
* slot 2 of period ``w + 1`` reads word ``w`` again for its statistics. One job a cycle
  (unknown, antenna, I or Q) forms ``n`` in four stages: the operands, the rows of
  ``R_I a`` and ``R_Q b`` by nibbles of ``R``, their sums, then ``n = 64 own - R_I a +-
  R_Q b``. ``n m`` takes two stages (four rows by nibbles of ``m``, then their sum), the
  rounding two more (the shift by ``26 - z``, then ``(t + 1) >> 1`` and the saturation);
* slot 4 of period ``w + 3`` writes the estimate word of ``w``.

Start
^^^^^

The solve of a usable symbol 11 runs only when the next symbol to start is symbol 12
or 13 of the same subframe. It starts with that symbol's ``symbol_start``, and no
earlier than 21 cycles after the last RE of symbol 11 reaches the ports, when the
filter of the last PRB has ended. If the next symbol belongs to a later subframe
(``tone_subframe`` differs, or the symbol index is not above 11), that solve does not
run, and the estimates and the valid flag stay as the last complete solve left them.

Without waits the solve takes ``16 n_rb + 22`` cycles. When symbols 12 and 13 both
follow, it meets neither the filter nor an estimate read and ends inside them: 1,622
cycles at 100 PRBs against 2,400, and 118 at 6 PRBs against 144. The valid flag is then
set 140 cycles after the last RE of symbol 11 at 6 PRBs, and the next symbol 0 samples
it 149 cycles after that RE at the earliest. The margin grows by 8 cycles a PRB.

Waits
^^^^^

The filter and the canceller's estimate reads keep their timing, and the solver waits
for them. Its clock is held in a slot that needs a port while the port is taken:

* slots 0 and 2 (the reads of period ``w`` and ``w + 1``) wait while the filter is in
  steps 0 to 7 or 11 of a run. A read in steps 1 to 6 would replace the filter's word on
  the RAM output, so only steps 8 to 10 and idle cycles are free;
* slot 4 (the write) waits in a cycle with an estimate read, and in a cycle where a
  carry access that has already waited takes the aggressor RAM.

A read whose data lands while the solver is held is kept in a register until the
solver takes it, so no access is lost. Each stall cycle delays every later access of
the solve by one cycle.

Later symbol during a solve
^^^^^^^^^^^^^^^^^^^^^^^^^^^

When only one of symbols 12 and 13 follows symbol 11, the solve is still running when
the next symbol (usually symbol 0 of the next subframe) starts. That symbol samples the
valid flag as set, and each of its REs is cancelled with the new estimates of its PRB.
The following orderings hold from 12 PRBs on, with every wait included, so the symbol is
cancelled with one whole set:

* the solve has written both estimate words of a PRB before the canceller reads either
  of them;
* the solve has read both statistics words of a PRB a second time before the filter of
  the later symbol rewrites them.

The figures below are the smallest margins in cycles, for the next symbol's first RE
right after the last RE of the symbol between, both aggressors colliding and not
coupled (estimate reads in 8 of every 12 cycles), the filter running and no gaps. Gaps
in the tone stream delay the canceller and the filter at least as much as the solver.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - ``n_rb``
     - Estimate write to first read of the PRB
     - Last statistics read to filter write
     - Stall cycles of the solve
   * - 6
     - -23
     - 25
     - 21
   * - 10
     - -1
     - 49
     - 31
   * - 12
     - 11
     - 61
     - 35
   * - 25
     - 83
     - 133
     - 67
   * - 50
     - 239
     - 289
     - 111
   * - 100
     - 539
     - 589
     - 211

The estimate margin grows by 12 cycles for every 2 PRBs. Below 12 PRBs the canceller
would reach the last PRBs before the solver writes them. There the solver writes its
estimates to the bank that the last complete solve did not use, words ``2 n + p``
(bank 0) or ``128 + 2 n + p`` (bank 1), and from 12 PRBs on every solve writes bank 0.
When its first RE reaches the ports, a symbol chooses its set for all of its REs:

* At 6 to 11 PRBs, if the symbol follows a single symbol 12 or 13 while the solve that
  the single symbol started is still running, it is cancelled with the last complete
  solve's estimates. If no solve has completed since the last core reset or
  ``estimator_restart``, it subtracts nothing. Its correlations are still filtered in
  both cases, and the new estimates apply from the next CRS symbol.
* Otherwise it is cancelled with the newest estimates, which at 6 to 11 PRBs are those
  of a solve that has ended.

The solve starts at most 21 cycles after the first RE of the single symbol 12 or 13
reaches the ports. Until the next symbol starts it waits only for carry accesses of
EPDCCH pairs, so it ends within ``16 n_rb + 22`` cycles and those waits (at 6 PRBs,
139 cycles after that first RE without carries). A next symbol whose first RE comes
less than ``16 n_rb + 22`` cycles after that first RE therefore takes the last complete
set (at 6 PRBs, one that follows a single symbol 12 or 13 without gaps at once), and
one that comes 1,000 or more cycles after that first RE takes the new set. Between the
two it takes one set or the other, whole. When symbols 12 and 13 both follow, the
solve ends before symbol 0 at every ``n_rb``.

Assertions in ``joint_estimator`` and ``canceller`` check both orderings: every RE that
subtracts used a word that the running solve had already written or a word of the last
complete set, and every filter write during a solve goes to a word that the solve has
read for the last time. A symbol that keeps the last complete set never reads the bank
that the running solve writes. The solve order checker
(``tb/invariants/solve_margin_check.sv``) checks the orderings in every four-state run
of the bench (``scripts/x_check``).

Valid flag
~~~~~~~~~~

A core reset or ``estimator_restart`` clears the valid flag (``aggressor_valid``),
stops a running solve and makes the next usable symbol restart the filter. While the
flag is clear, nothing is subtracted. One complete solve sets it, whether or not an
aggressor is enabled. A symbol that starts
while a solve runs takes the flag as set, except for the symbol after a single symbol
12 or 13 at 6 to 11 PRBs before any solve has completed (see Later symbol during a
solve).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 24 20 56

   * - Memory
     - Address
     - Word
   * - ``u_statistics_ram``
     - ``2 n + p``
     - 14-bit fields: aggressor 1 antenna 0 I ``[13:0]``, Q ``[27:14]``, antenna 1 I
       ``[41:28]``, Q ``[55:42]``, aggressor 2 likewise in ``[111:56]``; cross term
       ``16 c`` I ``[119:112]``, Q ``[127:120]``.
   * - ``u_aggressor_ram``
     - ``2 n + p``, or ``128 + 2 n + p`` in bank 1
     - ``h1`` in ``[47:0]`` and ``h2`` in ``[95:48]``, each packed as ``tone_data``.

The filtered cross term is kept with the statistics, so the aggressor RAM holds only
estimates, at ``2 n + p`` below 200, and below 12 PRBs also in bank 1 at ``128 + 2 n +
p`` (see Later symbol during a solve). Addresses ``200 + p`` hold the half word of EPDCCH
pair ``p`` (two REs, packed as tone words, in ``[95:0]``) from symbol 5 to 6 and from
12 to 13.

The estimator reads and writes both statistics words of a PRB in the 12 cycles after its
last RE, and the solver reads each word twice. The canceller reads the estimate word
``2 n + p`` of every RE of PRB ``n`` that the CRS of a colliding aggressor occupies,
in CRS symbols only, two cycles before the RE reaches the subtraction, and keeps it in
a register for that RE. The settings for this read are formed from the symbol a cycle
earlier, so for the first REs of a subframe they may still follow the previous
configuration; a change of them comes with ``estimator_restart`` or unusable pilots,
so nothing is subtracted in that symbol. An assertion checks that every RE that
subtracts had its word read.

On the statistics RAM the filter goes first and the solver waits, and on the
aggressor RAM the estimate reads go first. The solver's writes come next, ahead of a
new carry access, but a carry access that has waited goes ahead of them. Carry words
are used in symbols 5, 6, 12 and 13, where there are no estimate reads, so they meet
only the solver and each other. A carry is written from the word assembly in the cycle
after the half word's last RE, and read while the pair's second subcarrier (a DMRS RE)
passes the RE stream, so it is on the RAM output when the first REs of the next symbol
need it. A carry write that waits for a solver write can fall on the read of pair 0 at
subcarrier 1 of PRB 0, when the last pair sits at PRB ``n_rb - 1`` and symbol 13
follows symbol 12 at once. Among carry accesses a read that has waited therefore goes
first, then a write, then a new read, so no carry access waits more than one cycle.
Assertions in ``joint_estimator`` and ``canceller`` check that no two users meet, that
a carry read never meets a carry write, and that no carry access waits twice.

Tone RAM writes
---------------

A completed word enters a write queue of 2 entries, which keep the 202 low bits of a
word (all others are 0). In each cycle one entry is written
whose RAM was not reserved by ``tone_read_reserve`` in the cycle before and that has no
older entry for the same RAM, so a write never meets an equalizer read. Words are
completed at least 4 cycles apart, and the equalizer leaves a RAM free for 2 cycles
after at most 4 reads, so an entry is written within 4 cycles of becoming eligible,
and a word arrives while at most the one before it waits. An assertion checks that the
queue never overflows. Writes to one
RAM keep their order, while the order of writes to different RAMs is free.

Timing
------

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Event
     - Cycle
   * - RE on ``tone_*``
     - ``t``
   * - ``symbol_start`` for a first RE
     - ``t + 2``
   * - Configuration sampled
     - ``t + 4`` (first RE of the symbol)
   * - Word completed by the RE
     - ``t + 7``
   * - Earliest tone RAM write of that word
     - ``t + 8``

Verification
------------

``tests/unit/input_side/run.sh`` builds a Verilator testbench of ``input_side`` with
both small RAMs, runs each case of ``vectors.py`` against the model and compares every
tone RAM write (the sequence of values of each word), the final aggressor RAM and the
valid flag with ``check.py``. ``BUILD`` names its folder (``build/input_side`` by
default) and ``CASES`` a subset of the cases; the benches take their files from
``+case=`` and ``+folder=``. Carry accesses meet solver writes in the cases ``small``,
``wide`` and ``full``: without the wait, the assertion on the aggressor RAM port fails
there. Tones come from ``model/scenario.py`` with two aggressors,
noise and random gaps. The equalizer's reads are emulated at random, and in a second run
aimed at the RAM of a waiting word, always within the read rule.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Case
     - Content
   * - ``small``
     - 6 PRBs, control region of 4 symbols, coupled aggressors with shifts 3 apart, 2 pairs
   * - ``wide``
     - 25 PRBs, coupled aggressors, 8 pairs with a repeated PRB
   * - ``diagonal``
     - 15 PRBs, aggressors on different shifts, 4 pairs
   * - ``full``
     - 100 PRBs, 8 pairs at both band edges
   * - ``change``
     - an aggressor ID changes at a subframe start, with ``estimator_restart``
   * - ``reset``
     - a core reset between two symbols, then a new shadow load
   * - ``reset_eleven``
     - a core reset in the middle of symbol 11, while the filter updates the statistics

``tests/unit/input_side/scramble_tb.sv`` checks the scrambling service against
``gold()`` for 16 values of ``c_init``, with pauses between advances.

Model
-----

``model/input_side.py`` holds the class ``InputSide`` with ``reset()``, ``restart()``
and ``symbol(config, subframe, symbol, tones, solve_ended)``. ``tones`` is the list of
``12 n_rb`` packed REs of the symbol. The call returns the tone words completed by the
symbol as ``(word, value)`` pairs in completion order, and leaves ``valid`` and the
estimate words ``aggressor[2 n + p]`` as attributes. The model assumes the symbols of a
subframe in order and whole, as the FFT delivers them.

The model has no cycles, so a solve takes effect at once in ``aggressor``, whatever
bank the block writes. Before it overwrites the words, the model keeps a copy of the
last complete set (``last_complete``, ``None`` when no solve has completed since the
last reset or restart). For the symbol after a single symbol 12 or 13 below 12 PRBs,
the caller tells in ``solve_ended`` whether that solve had ended when the symbol's
first RE arrived. With ``False`` the symbol is cancelled with ``last_complete`` (or not
at all when it is ``None``), with ``True`` with the new set. If the set matters (a
usable CRS symbol, valid estimates and a colliding aggressor) and ``solve_ended`` is
``None``, the call raises ``ValueError`` rather than choose a set.
