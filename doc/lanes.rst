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

Inputs sampled at the end of cycle ``c`` leave from flops in cycle ``c + 6``. Every stage
has about 800 ps of logic at the SS corner.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - 1
     - Operand copies per multiplier group, mode copies, reciprocal, scrambling bits, tag.
   * - 2
     - Mode selection of the estimates, two 13x13 products per group and antenna, and
       their signed sum (25 bits).
   * - 3
     - Sum of four group values into each component of ``z0`` and ``z1`` (27 bits).
       Reciprocal select for RE 1.
   * - 4
     - ``narrow(v * 2^10, s, 12)`` through a five-level shifter, and the signed mantissa.
   * - 5
     - Normalization products, mantissa split into a signed high byte and an unsigned low byte.
   * - 6
     - Sum of the two halves, ``narrow(., 19, 8)``, output flops.

Stage 2 holds a full 12x12 product with its add in one stage. The trial synthesis at
the SS corner closed it with about 160 ps to spare when built for speed, and it saves
about 750 flops a lane against a split product.

A multiplier group is one half (real or imaginary) of one complex product, for example
``Re(conj(h0) r0)`` with its two real products. There are eight groups a lane, and each
has its own copy of the tone and the estimate (``tone_copy``, ``estimate_copy``), so every
copy bit feeds one multiplier. Each 12-bit part is widened to 13 bits in its copy, so
the sign sits in two flops. The multiplier's own sign handling otherwise gives the sign
bit about 35 loads. The mode, shift, scrambling and normalized values also have copies
(``zero_copy``, ``select_copy``, ``reciprocal_select_copy``, ``shift_copy``,
``scramble_copy``, ``normalized_copy``, ``signed_mantissa_copy``). ``in_single`` drives
exactly 24 flops. Synthesis must keep every register whose name contains ``_copy``.

The pipeline registers run on a gated clock (``clock_gate``) that is enabled while a pair
is in flight. Only the valid bits see the free-running clock, and only they are reset.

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

``P`` is 2, 4 or 8 for ``epdcch_pair_code`` 0, 1 and 2, and code 3 is taken as 8. Unused
bits of a word are 0. A CRS port 0 beat is held until its port 1 beat arrives, so a set
cut short after a port 0 beat writes no word for that PRB.

A word is written 10 cycles after the beat that completes it was at the ports. The beat
is registered at the ports, counted, squared in two stages (tone split into a signed high
and an unsigned low half), its energy summed, normalized to 16 bits and divided in five
stages of 4, 3, 3, 3 and 3 quotient bits (the first bit of the first stage needs no adder).
Beats can arrive every cycle. ``crs_done`` or ``dmrs_done`` is high for one cycle in the
cycle after the last word of a complete set is written, so a read issued from then on
sees the whole set. A reset drops the set and the words in flight. The pipeline registers
run on a gated clock, enabled while a beat is in flight. The divisor of each divider
stage and the kind of each word are held in two and four copies (``divisor_copy``,
``kind_copy``) to keep their loads within 24.

Trial synthesis
---------------

Both units were synthesized alone at the SS corner with LVT cells, with every ``_copy``
register kept, and the register fanout was counted through buffers and inverters.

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
     - 19,154
     - 2,130
     - 2,675
     - 726 ps
     - 17, at most 27
   * - ``serving_writer``
     - 5,733
     - 1,485
     - 844
     - 669 ps
     - 0

The lane figures are for one lane, so two lanes take about 5,350 um2. The remaining lane
flops over 24 are multiplier operand bits and mode copies with 25 to 27 loads, which
depend on how synthesis builds the multipliers. They are left to the synthesis script,
which can copy them. These are unit figures without placement or wires.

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
       scrambling and tags, pairs every other cycle and with gaps of up to 12 cycles.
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
