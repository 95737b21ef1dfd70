Equalizer lanes and serving writer
==================================

Each ``equalizer_lane`` turns one pair of resource elements (REs) into four descrambled
8-bit LLRs. It combines both receive antennas, either as a two-port SFBC pair for the
PDCCH or as two single-stream REs for the EPDCCH, scales the result by the reciprocal of
the channel energy and flips the sign of every LLR whose scrambling bit is 1. A pair can
enter every other cycle, so one lane delivers one RE a cycle, and its LLRs leave exactly
``LaneLatency`` (6) cycles after the pair was sampled.

The ``serving_writer`` takes the serving channel estimates from the ``serving_*`` ports,
computes the reciprocal of each PRB's (CRS) or each port's (DMRS) energy and writes the
serving RAM words that the lanes are later loaded from. The reference model of both
units is ``model/equalizer.py``, and the RTL matches it bit for bit.

Combining
---------

Tones ``r`` and estimates ``h`` are complex values of 12-bit I and Q for antennas 0 and 1,
packed as ``tone_data``. For an SFBC pair (*Physical channels and modulation*, TS 36.211
section 6.3.4.3) the first RE carries ``y0 = x0 / sqrt(2)`` on port 0 and
``y1 = -conj(x1) / sqrt(2)`` on port 1, and the second RE carries ``x1 / sqrt(2)`` and
``conj(x0) / sqrt(2)``. With the channel ``h0`` of port 0 and ``h1`` of port 1 flat over
the pair, antenna ``a`` receives

``r0 = (h0 x0 - h1 conj(x1)) / sqrt(2)`` and ``r1 = (h0 x1 + h1 conj(x0)) / sqrt(2)``.

The lane forms, summed over both antennas,

``z0 = conj(h0) r0 + h1 conj(r1)`` and ``z1 = conj(h0) r1 - h1 conj(r0)``.

The cross terms cancel, so ``z0 = g x0 / sqrt(2)`` and ``z1 = g x1 / sqrt(2)`` with
``g = |h0|^2 + |h1|^2`` summed over the antennas. In single-stream mode each RE is
combined with its own estimate, ``z = conj(h) r`` summed over the antennas.

The combined values are exact: every product is a full 24-bit product, and a component
of ``z`` fits in 27 bits.

Normalization and LLRs
----------------------

A reciprocal is a 16-bit unsigned mantissa ``m`` and a 5-bit shift ``s`` with
``1 / g`` close to ``m * 2^-(15 + s)``. Each component ``v`` of ``z`` (real part for bit 0,
imaginary part for bit 1, as in the QPSK mapping of TS 36.211 section 7.1.2) becomes an
LLR in two narrowings:

``n = narrow(v * 2^10, s, 12)``

``llr = narrow(n * (c ? -m : m), 19, 8)``

where ``c`` is the scrambling bit of that LLR and ``narrow`` is the specification's
add-half, truncate and saturate. The LLR is then about ``64 v / g``, and a positive LLR
means bit 0. The first narrowing keeps 12 bits because ``|v| >= 2 g`` saturates the LLR
anyway, and it leaves a resolution of at most 1/8 LLR step.

With tones and estimates near 1,000 the QPSK points land near 32 for SFBC (the precoding
carries 1/sqrt(2)) and near 45 for single-stream REs, so noise up to about three times
the signal still fits the 8-bit range. A simulated SFBC run with tones and estimates of
up to 1,000 and noise of 150 per component gave LLRs between -57 and 61 with a mean
magnitude of 32 and no saturation.

The sign flip is applied to the mantissa before the product, so it is exact, and
``-(-128)`` can never occur. Note that rounding is not symmetric: a flipped LLR can differ
from the negated unflipped one by 1 at an exact half.

Reciprocal
----------

For an energy ``g`` (26 bits at most), the shift ``s`` is the bit length of ``g``, so
``2^(s-1) <= g < 2^s``. ``g`` is left-justified to 16 bits, ``f = g >> (s - 16)`` when
``s >= 16`` (truncated) and ``f = g << (16 - s)`` otherwise. The mantissa is the result of
16 restoring division steps that start from a remainder of ``2^15``:

| ``R = 2 R``; if ``R >= f`` then ``R = R - f`` and the quotient bit is 1, else 0; ``R`` is then cut to 16 bits.

This is ``min(65535, floor(2^31 / f))`` for every ``f >= 2^15``. A power of two
(``f = 2^15``) and ``g = 0`` (``f = 0``, ``s = 0``) both give the saturated mantissa 65535,
so a zero or tiny estimate gives a defined, saturating LLR and never an unknown one.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Set
     - Energy
   * - CRS, PRB ``k``
     - ``|h|^2`` summed over ports 0 and 1 and both antennas (``crs_reciprocal``)
   * - DMRS, port ``107 + q`` of pair ``p``
     - ``|h|^2`` of that port summed over both antennas (``dmrs_reciprocal``)

Lane ports
----------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Width
     - Meaning
   * - ``in_valid``
     - 1
     - A pair is present. Never high in two consecutive cycles.
   * - ``in_single``
     - 1
     - 0: SFBC pair, 1: two single-stream REs.
   * - ``in_re_0``, ``in_re_1``
     - 48
     - RE 0 and RE 1, both antennas, packed as ``tone_data``.
   * - ``in_estimate_0``, ``in_estimate_1``
     - 48
     - SFBC: port 0 and port 1. Single: the estimate of RE 0 and of RE 1.
   * - ``in_mantissa_0``, ``in_shift_0``
     - 16, 5
     - Reciprocal for both REs (SFBC) or for RE 0 (single).
   * - ``in_mantissa_1``, ``in_shift_1``
     - 16, 5
     - Reciprocal for RE 1 (single). Ignored for SFBC.
   * - ``in_scramble``
     - 4
     - Scrambling bits of RE 0 bit 0, RE 0 bit 1, RE 1 bit 0, RE 1 bit 1.
   * - ``in_tag``
     - 16
     - Passed through unchanged.
   * - ``out_valid``
     - 1
     - ``in_valid`` delayed by 6 cycles.
   * - ``out_llr``
     - 32
     - LLR ``i`` in [8i+7:8i], in the order of ``in_scramble``. Held until the next pair.
   * - ``out_tag``
     - 16
     - ``in_tag`` of the same pair.

Lane pipeline
-------------

A pair takes two cycles, so the lane runs its two REs through the datapath one after
the other, RE 0 first. Inputs sampled at the end of cycle ``c`` leave from flops in
cycle ``c + 6``, the LLRs of both REs at once. Every stage has about 800 ps of logic at
the SS corner. The table gives the cycle in which each register holds the values of
RE 0 and of RE 1.

.. list-table::
   :header-rows: 1
   :widths: 16 9 9 66

   * - Registers
     - RE 0
     - RE 1
     - Work before them
   * - Pair
     - ``c + 1``
     - ``c + 1``
     - Operand copies of the estimates and tones, reciprocals, scrambling bits, tag and
       mode. They load only with ``in_valid`` and hold the pair for both of its cycles.
   * - Group sums
     - ``c + 2``
     - ``c + 3``
     - Two 12x12 products per multiplier group and their signed sum (25 bits), eight
       groups. The tones are exchanged between the terms for RE 1.
   * - Combined
     - ``c + 3``
     - ``c + 4``
     - Weighted sum of four group sums into the real and the imaginary part (27 bits).
   * - Normalized
     - ``c + 4``
     - ``c + 5``
     - ``narrow(v * 2^10, s, 12)`` of both parts, and the signed mantissa of each.
   * - LLRs
     - ``c + 5``
     - ``c + 6``
     - ``narrow(n * m, 19, 8)``. RE 0's LLRs wait one cycle in a register.

``out_llr`` and ``out_tag`` load only in the cycle that raises ``out_valid``, so they are
held until the next pair.

A multiplier group is one half (real or imaginary) of one complex product at one
antenna, with its two real products. The lane has eight groups, for the real and
imaginary parts of ``t0 = conj(h0) a`` and ``t1 = h1 conj(b)`` at both antennas, where
``h0`` and ``h1`` are ``in_estimate_0`` and ``in_estimate_1``. The tones ``a`` and ``b``
are RE 0 and RE 1 in the first cycle of a pair and RE 1 and RE 0 in the second. Summed
over the antennas, the group sums give the combined symbols as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Cycle
     - SFBC
     - Single-stream
   * - First (RE 0)
     - ``t0 + t1``
     - ``t0``
   * - Second (RE 1)
     - ``t0 - t1``, tones exchanged
     - ``conj(t1)`` of the first cycle

In single-stream mode ``t1`` of the first cycle is ``h1 conj(r1)`` with RE 1's own
estimate, which is already the conjugate of RE 1's combined symbol. The group sums of
the first cycle are therefore kept through the second cycle (their clock stays off).
The weights act on the group sums before the add, as an AND for a weight of 0 and as an
inversion with a carry for -1. In single-stream mode the second cycle takes
``in_mantissa_1`` and ``in_shift_1``.

Every product is written out as Baugh-Wooley partial products, and a negated product
as ``a * ~b + a`` (because ``~b = -b - 1``). Each operand bit then feeds 12
partial-product gates, the sign bit included, so the operands stay 12 bits wide. The normalization
product (12 by 17 bits) is written the same way, with the rounding constant in its sum.
The first narrowing shifts only the 13 bits of ``v * 2^11 >> s`` that give ``n`` and its
rounding bit, and ``n`` saturates when a bit of ``v`` from ``s + 1`` up differs from the
sign.

Each group has its own copy of its estimate and tone (``estimate_copy``,
``tone_copy``), so every operand bit feeds one multiplier. A tone copy loads either the
input or the copy of the other term at the same antenna. Its select would give
``in_valid`` over 200 loads, so it comes from 16 pairs of flops instead: a toggle
(``toggle_copy``) that flips with every pair and a follower (``follow_copy``) that takes
its value one cycle later. The two differ only in the second cycle of a pair.
``in_valid`` drives the first valid bit and three clock gate enables, and ``in_single``
drives two flops (``mode_copy``). The weights, reciprocal selects, shift amount and the
sign of the combined value also have copies (``second_copy``,
``reciprocal_select_copy``, ``keep_copy``, ``add_copy``, ``negate_copy``,
``shift_copy``, ``bound_copy``, ``sign_copy``). Synthesis must keep every register whose
name contains ``_copy``.

The registers run on gated clocks (``clock_gate``). The pair registers load on a clock
enabled by ``in_valid``, the tone copies on one enabled in both cycles of a pair, the
group sums on one enabled in the first cycle and, for SFBC, in the second, the middle
tag register on one enabled by the third valid bit and the output registers on one
enabled by the fifth. The rest of the pipeline runs while a pair is in flight. Only the valid bits and the followers see the free-running
clock, and only they and the toggles are reset.

Serving writer
--------------

The port registers take ``serving_*`` every cycle before any logic. Beats count only
while ``configured`` is 1. A beat with ``serving_first`` starts a set of the kind it
carries, with its length taken from ``tone_config`` at that beat, and every later beat
counts as the same kind whatever ``serving_kind`` says. Beats before the first one of a
set, and beyond its length, are ignored, and so is everything while ``configured`` is 0,
which also ends the set.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Kind
     - Beats
     - Words
   * - CRS (0)
     - ``2 n_rb``, PRB-major, port 0 then port 1
     - Address ``k``: port 0 [47:0], port 1 [95:48], mantissa [111:96], shift [116:112]
   * - DMRS (1)
     - ``4 P``, pair-major, ports 107 to 110
     - Address ``128 + 4 p + q``: estimate [47:0], mantissa [63:48], shift [68:64]

``P`` is 2, 4 or 8 for ``epdcch_pair_code`` 0, 1 and 2, and code 3 is taken as 8. The
code is that of the shadow at the last start of symbol 13, latched then, because the
DMRS estimates of subframe ``n`` may arrive after a commit has reached the shadow at the
start of ``n + 1``. The length of a set is taken at its first beat. Unused
bits of a word are 0. A CRS port 0 beat is held until its port 1 beat arrives, so a set
cut short after a port 0 beat writes no word for that PRB.

A word is written 10 cycles after the beat that completes it was at the ports. The beat
is registered at the ports, counted, squared in two stages (tone split into a signed high
and an unsigned low half), its energy summed, normalized to 16 bits and divided in five
stages of 4, 3, 3, 3 and 3 quotient bits (the first bit of the first stage needs no adder).
Beats can arrive every cycle. ``crs_done`` or ``dmrs_done`` is high for one cycle in the
cycle after the last word of a complete set is written, so a read issued from then on
sees the whole set. The pulse is left out for a set that the sequencer no longer
credits, which is a set whose last beat was at the ports before the first RE of a later
subframe (CRS) or of the next symbol 13 (DMRS) was on ``tone_*``. A reset drops the set and the words in flight. The pipeline registers
run on a gated clock, enabled while a beat is in flight. The divisor of each divider
stage and the kind of each word are held in two and four copies (``divisor_copy``,
``kind_copy``) to keep their loads within 24.

Trial synthesis
---------------

Both units were synthesized alone at the SS corner with LVT cells, with every ``_copy``
register kept, and the register fanout was counted through buffers and inverters. The
period is that of a build for speed.

.. list-table::
   :header-rows: 1
   :widths: 22 14 14 14 18 18

   * - Unit
     - Cells
     - Registers
     - Area (um2)
     - Period for speed
     - Flops over 24 sinks
   * - ``equalizer_lane``
     - 9,878
     - 1,017
     - 1,352
     - 695 ps
     - 0, at most 22
   * - ``serving_writer``
     - 5,733
     - 1,485
     - 844
     - 669 ps
     - 0

The lane figures are for one lane, so two lanes take about 2,700 um2. The critical path
of the lane is a group sum (two 12x12 products and their add). With LVT and SLVT cells,
as in the full synthesis, one lane has 9,515 cells, 1,002 of them SLVT, and 1,318 um2.
These are unit figures without placement or wires.

Verification
------------

``tests/unit/lanes/run.sh`` writes vectors from the reference model
(``tests/unit/lanes/make_vectors.py``), builds both unit testbenches with Verilator and
runs them. It prints ``N passed, N failed`` and exits non-zero on a failure.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Testbench
     - What it checks
   * - ``lane_tb``
     - 6,000 pairs: SFBC and single-stream pairs through noisy channels with their real
       reciprocals, random values over every field's full range and corner values
       (-2048, 2047, mantissa 0, 1, 32768 and 65535, shifts 0, 1, 10, 26 and 31), random
       scrambling and tags, pairs every other cycle and with gaps of up to 12 cycles,
       and every input random between pairs.
       Every ``out_llr`` and ``out_tag`` is compared bit for bit, and each must appear
       exactly 6 cycles after its pair. A reset with pairs in flight must drop them.
   * - ``serving_writer_tb``
     - 736 cycles of beats: CRS sets at 100, 25, 15 and 6 PRBs, DMRS sets of every pair
       code, beats before a first beat, a set restarted in its middle, beats beyond the
       count, a set cut short by a set of the other kind, gaps, beats while not
       configured, zero and extreme estimates, and a reset in the middle of a set. Every
       write (address and word) and done pulse is compared with its exact cycle.

Both testbenches also pass in the four-state simulator. Each was seen to fail on a bad
expectation: the plusarg ``+corrupt`` flips one expected bit, and the run then ends with
a mismatch.

From release 1.1 to release 1.3 neither testbench built, since release 1.1 gave the
lane and the serving writer their ``access_next`` outputs (``out_write_next``,
``write_enable_next``) and the testbenches did not declare them, and no make target ran
them. Release 1.3 declares them. Both pass again on release 1.1's RTL and on the speed
grade's copy (``RTL_DIR=build/1g2/src/rtl``), both fail with ``+corrupt``, and
``make own-checks-grade`` runs them. After release 1.3's release run, both were also
run by hand in the four-state simulator on the vectors of seed 1, on release 1.1's RTL
and on the speed grade's copy: each ended ``BENCH PASS`` (lane 5,998 outputs, serving
writer 379 events, 0 errors) and, with ``+corrupt``, ``BENCH FAIL`` with one error and
exit 1.

``make lane-benches-four-state`` repeats that run on release 1.1's RTL and on release
1.2's patched copy (``build/eco1/src/rtl``). For each copy,
``scripts/lane_benches_four_state`` writes the vectors of seed 1, runs both testbenches
in the four-state simulator and passes only when each log has ``BENCH PASS`` and no
error line. A build failure, a missing log, a time-out or an unread summary fails it.
With ``--corrupt`` it passes ``+corrupt`` and expects exactly one error and
``BENCH FAIL`` from each testbench. Both copies passed with 5,998 lane outputs, 379
serving writer events and 0 errors, and the target took 2.1 s. With ``--corrupt`` on
the patched copy, each testbench failed with one error, as expected. CI and
``make signoff`` do not call the target.
