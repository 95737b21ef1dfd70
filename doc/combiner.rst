Candidate combiner
==================

The candidate combiner (``candidate_combiner``) turns the LLRs that the equalizer leaves in
the LLR RAMs into de-rate-matched soft values for the modem's tail-biting Viterbi decoder.
It walks the search spaces, gathers the LLRs of each candidate into a circular buffer, and
streams one trellis step per beat, once for each of the two DCI sizes of the candidate.
The reference model is ``model/combiner.py``.

Structure
---------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Module
     - Function
   * - ``search_space``
     - Hashing of ``Y_k`` and the ordered candidate list of a phase, one candidate at a time.
   * - ``llr_gather``
     - LLR RAM reads, a queue of four words and the gearbox that cuts the LLR sequence into
       beats of up to 16 LLRs, each inside one sub-block of the circular buffer.
   * - ``rate_dematcher``
     - Two soft buffers in ping-pong, the read-address generator and the soft value pipeline.
   * - ``soft_buffer``
     - One circular buffer of 3 x 80 accumulators of 12 bits, with a clock gate for each
       group of 16 entries.
   * - ``soft_output_buffer``
     - The two-entry skid buffer at the east edge.

A candidate occupies one of two candidate slots, which alternate. The gather takes the
candidate in its slot twice, for size 0 and then size 1, and writes each decode into the
free soft buffer while the other soft buffer streams the previous decode.

.. _search-spaces:

Search spaces
-------------

The PDCCH list follows TS 36.213, section 9.1.1. With ``N`` = ``pdcch_cce_count``, the
candidate ``m`` of level ``L`` starts at CCE ``L ((Y + m + M(L) n_CI) mod floor(N / L))``,
with ``Y = 0`` and ``n_CI = 0`` in the common space and ``Y = Y_k`` in the UE-specific
space, where ``Y_k = 39827 Y_(k-1) mod 65537``, ``Y_(-1)`` is the RNTI and ``k`` is the
subframe of ``pdcch_record``. ``M(L)`` is the level's candidate count in the UE-specific
space (6, 6, 2 and 2 for ``L`` = 1, 2, 4 and 8), and ``n_CI`` is ``carrier_indicator``
while ``carrier_indicator_enable`` is set and 0 while it is clear. A level with
``floor(N / L) = 0`` has no candidates. The order is:

.. list-table::
   :header-rows: 1
   :widths: 16 12 16 28 28

   * - Space
     - L
     - Candidates
     - Size 0
     - Size 1
   * - common
     - 4, 8
     - 4, 2
     - ``dci_size_1``, or ``common_dci_size_1`` while ``carrier_indicator_enable`` is set
     - ``dci_size_common``
   * - UE-specific
     - 1, 2, 4, 8
     - 6, 6, 2, 2
     - ``dci_size_1``
     - ``dci_size_2``

A space is left out when its enable bit is clear. Candidates of one level are taken with
``m`` ascending, and the two sizes of one candidate follow each other, size 0 first.

The EPDCCH list follows TS 36.213, section 9.1.4, for one set with ``b = n_CI`` as above.
The set has ``N_ECCE = 4 P`` ECCEs for ``P`` pairs. ``Y`` is hashed as above
(``A = 39827``, ``D = 65537``) from the RNTI and subframe of ``epdcch_record``. Candidate
``m`` of level ``L`` starts at ECCE ``L ((Y + floor(m N_ECCE / (L M)) + n_CI) mod (N_ECCE / L))``,
where ``M`` is the level's field of ``epdcch_candidates``. Levels run from 1 to 32 and are skipped when
``L > N_ECCE`` or ``M = 0``. Both sizes use ``epdcch_dci_size_1`` and then
``epdcch_dci_size_2``.

Gathering
---------

A PDCCH candidate of level ``L`` at CCE ``c`` has ``E = 72 L`` LLRs, which are LLRs ``72 c``
to ``72 (c + L) - 1`` of the LLR sequence. The gather reads one LLR word a cycle, from
``u_llr_ram_0`` and ``u_llr_ram_1`` in turn. An EPDCCH candidate has ``E = 2 R`` LLRs, ``R``
being ``epdcch_candidate_res``, read as half words of 8 LLRs from its candidate buffer.

The circular buffer holds the ``3 K`` positions of TS 36.212, section 5.1.4.2, that are not
dummy bits, in the order of the bit collection, so LLR ``e`` of the candidate lands on
position ``e mod 3K``. Position ``iK + t`` belongs to sub-block ``i`` (encoder output ``i``)
and is kept in bank ``i`` at entry ``t``. The gearbox writes at most 16 LLRs a cycle, all in
one bank and in a group of 16 entries starting at a multiple of 16, so every LLR lane always
writes the same entries.

The first pass over the buffer writes each LLR, and later passes add to it. Each addition
saturates at 12 bits, so a position that has reached the limit stays there until a later LLR
of the other sign brings it back. Saturation can only happen for EPDCCH with more than 16
repetitions. Positions that the
LLRs never reach (``E < 3K``) read as 0.

Streaming
---------

For trellis step ``k`` (0 to ``K - 1``) the three banks are read at the same entry. With
``R = ceil(K / 32)`` rows, ``N_D = 32 R - K`` dummy bits and the inter-column permutation
``P`` of Table 5.1.4-2 (for convolutional codes), step ``k`` sits in column
``c = (N_D + k) mod 32`` and row ``r = floor((N_D + k) / 32)`` of the sub-block interleaver.
Its entry is ``j R + r - n``, where ``P(j) = c`` and ``n`` counts the columns ``j' <= j`` with
``P(j') < N_D`` (those that start with a dummy bit). Each sum is saturated to 8 bits.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Output
     - Value
   * - ``soft_data``
     - ``{d2_k, d1_k, d0_k}``, the soft values of encoder outputs 2, 1 and 0 for step ``k``
   * - ``soft_first``, ``soft_last``
     - Steps 0 and ``K - 1``
   * - ``soft_tag``
     - Space (0 common, 1 UE-specific, 2 EPDCCH), log2 L, ``m``, size

Decodes follow each other without gaps when the next one has been gathered. A decode's
soft buffer is free again once its last step has been read, and the gather then fills it
with the decode after next.

EPDCCH candidate requests
-------------------------

Candidate ``j`` of the EPDCCH list is filled by the equalizer into candidate buffer
``j mod 2``. The combiner asks for it with ``epdcch_candidate_start`` (with the buffer, log2 L
and the first ECCE) when no other request is open and that buffer is no longer read for
candidate ``j - 2``. The equalizer answers with ``epdcch_candidate_done`` and the number of
REs written. Candidate ``j + 1`` is therefore equalized while candidate ``j`` is gathered and
streamed, and a buffer is never read while it is filled.

Flow control
------------

The decoder takes a beat when ``soft_valid`` and ``soft_ready`` are both high. While
``soft_valid`` is high and ``soft_ready`` is low, every ``soft_*`` output holds. The outputs
come from the first entry of the skid buffer. Because ``soft_ready`` arrives late in the cycle,
it only moves the two skid entries. It selects the hold multiplexer of the port data
registers and the next value of the two valid flags. The port data registers are clocked
through a clock gate only while a beat waits, and ``soft_ready`` is kept out of that gate's
enable, because the gate is clocked well before the registers' mean arrival. The combiner's
pipeline stalls on the registered occupancy of the second entry, so it runs one cycle behind
``soft_ready``. The port valid flag has a copy for internal use, so that each port register
drives its port alone.

Timing of a phase
-----------------

``pdcch_combine_done`` and ``epdcch_combine_done`` are single-cycle pulses after the last
beat of the phase has been taken by the decoder. The done pulse comes 2 cycles after the
cycle in which the decoder takes the phase's last beat. A phase with no candidates ends about 10
cycles after its start. ``Y`` is hashed in 4 cycles per step (up to 40 cycles) while the
common space is walked, so only a phase without the common space waits for it. With
``soft_ready`` held high, a PDCCH phase takes about the sum of ``K`` over its decodes,
because the next decode is gathered while the current one streams. Only a level 8 decode
gathered behind a shorter one (the common space with ``K = 31``) waits for its gather.

At 100 PRBs and CFI 3 (87 CCEs) with sizes 44, 71 and 31, the 44 decodes carry 2,290 steps
and the unit testbench measures 2,414 cycles from ``pdcch_combine_start`` to
``pdcch_combine_done``, against about 2,600 allowed for the combining part of the
5,000-cycle phase. The queue of four LLR words sets this figure: three words give 2,556
cycles and five give 2,371.

An EPDCCH phase is paced by the equalizer, which fills one candidate at a time.

Size
----

A synthesis of the combiner alone, with LVT cells at the slow corner and ideal wires, gave
about 21,000 cells (7,250 registers) and 3,760 um2. The two soft buffers take 13,000 cells
of this: 5,760 accumulator flops, the two read multiplexers of 80 entries per bank and the
group multiplexers of the accumulate path. The gather takes 4,000 cells, mostly its queue
and the lane rotator. These figures are estimates from before placement.

Abort and reset
---------------

``phase_abort`` stops the combiner at once. Candidate slots, requests, gathers, both soft
buffers, the pipeline and the second skid entry are dropped, and no done pulse follows. A
beat that is already offered on the port stays offered until the decoder takes it, to keep
the valid/ready rule, so at most one beat follows the abort. A decode cut short this way ends
without ``soft_last``, and the decoder must drop it when the next ``soft_first`` arrives.

A core reset returns the combiner to idle and clears ``soft_valid``. The accumulators and
LLR data have no reset because every decode writes the entries that it reads.

Verification
------------

The unit testbench (``tests/unit/combiner``) loads the LLR RAM models with LLRs from
``make_vectors.py``, which also writes the expected beats from the reference model. For
EPDCCH it stands in for the equalizer: it checks each request against the model's candidate
list, fills the candidate buffer after a random delay, flags any read of a buffer while it
is filled, and answers with the number of REs. Every beat is compared bit for bit, and the
outputs must hold while ``soft_valid`` is high and ``soft_ready`` is low. Run it with
``tests/unit/combiner/run.sh``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - What it covers
   * - ``pdcch_full``
     - 100 PRBs, CFI 3, sizes 44, 71 and 31. Cycle limit of 2,600 with ``soft_ready``
       high, random ``soft_ready``, and a core reset after 700 beats followed by a whole phase
   * - ``pdcch_small``
     - 5 CCEs (no level 8 candidates), UE-specific space alone, sizes 17 and 80
   * - ``pdcch_common``
     - Common space alone, 21 CCEs, sizes 80 and 33
   * - ``pdcch_mixed``
     - Size 80 in both spaces, so that short decodes follow long ones in a soft buffer and
       unwritten entries must read as 0
   * - ``pdcch_none``
     - Both spaces disabled: the phase ends without beats
   * - ``epdcch_distributed``
     - Eight pairs with levels up to 32, sizes 17 and 80, sums that saturate, random
       ``soft_ready``, and an abort after 300 beats followed by a whole phase
   * - ``epdcch_two_pairs``
     - Two pairs (levels 16 and 32 skipped) with three candidates per level, so that
       candidates repeat, and a first candidate with no REs (all soft values 0)

After these cases ``run.sh`` runs ``sweep.py`` on 40 random configurations (sizes, CCE
counts, enables, pair counts and candidates per level), with random ``soft_ready`` on two
of three and an abort or core reset in every fifth.
