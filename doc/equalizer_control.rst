Equalizer control
=================

``equalizer_control`` turns the tone words of the control region and of the EPDCCH
pairs into LLR words. It builds the REG map of a subframe, walks the PDCCH quadruplets
in logical order and each EPDCCH candidate in its mapping order, and feeds the
equalizer lanes with tones, serving estimates, reciprocals and scrambling bits. The
lanes' output registers drive the writes to ``u_llr_ram_0`` and ``u_llr_ram_1``
directly.

The reference model is ``model/equalizer_walk.py``. The unit testbench in
``tests/unit/equalizer_control`` compares every LLR word written with it.

Phases
------

The unit takes one request at a time, and only while it is idle. An assertion flags a
start that arrives while it is busy.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Request
     - Answer
     - Uses
   * - ``reg_map_start``
     - ``reg_map_done``, ``pdcch_cce_count``
     - ``pdcch_config``, ``pdcch_record.cfi``
   * - ``pdcch_equalize_start``
     - ``pdcch_equalize_done``
     - the map, ``pdcch_record.subframe``
   * - ``epdcch_candidate_start``
     - ``epdcch_candidate_done``, ``epdcch_candidate_res``
     - ``epdcch_config``, ``epdcch_record``, the candidate's buffer, level and first ECCE

``phase_abort`` returns the unit to idle in the next cycle. The lanes' outputs of the
abandoned phase are not written, because writes are blocked for the 12 cycles after
an abort. A new phase cannot write sooner than that. An abort while the REG map is
built also returns the builder to idle, so it writes no further map word and gives no
``reg_map_done`` for that map after the ``phase_abort`` cycle. The next ``reg_map_start``, which can come in the
cycle after ``phase_abort``, builds a whole new map.

REG map
-------

The control region has ``L = cfi`` symbols, or ``cfi + 1`` when ``n_rb`` is at most
10. The candidate REGs are taken in the order of TS 36.211, section 6.8.5: by increasing
first subcarrier, and within one subcarrier by increasing symbol. With two CRS ports and
``L = 3`` a PRB gives the REGs (symbol, first subcarrier) (0, 0), (1, 0), (2, 0),
(1, 4), (2, 4), (0, 6), (1, 8), (2, 8).

The four PCFICH REGs (section 6.7.4) and the ``3 N_group`` PHICH REGs of normal
duration (section 6.9.3) are left out. Both lie in symbol 0, where the REG that starts
at subcarrier ``6 r`` has index ``r``:

* PCFICH REG ``i`` has index ``(cell_id mod 2 n_rb + floor(i n_rb / 2)) mod 2 n_rb``.
* With ``n0 = 2 n_rb - 4``, the REGs of symbol 0 that are not PCFICH are numbered 0 to
  ``n0 - 1``, and PHICH group ``m`` takes numbers ``(cell_id + m + floor(i n0 / 3)) mod
  n0`` for ``i`` = 0, 1, 2. There are ``N_group = ceil(Ng n_rb / 8)`` groups.

The remaining ``N_REG`` REGs form the available list ``a(0)`` to ``a(N_REG - 1)``, and
``N_CCE = floor(N_REG / 9)``. The map RAM (``u_llr_ram_2``) holds the list, four entries
to a word: entry ``m`` lies at address ``m div 4``, bits [32e+16:32e] with
``e = m mod 4``, and holds the tone word in [9:0] and the PRB in [16:10].

Quadruplet ``q`` of the logical order (quadruplets ``9 n`` to ``9 n + 8`` form CCE
``n``) is found through the sub-block interleaver of TS 36.212, section 5.1.4.2.1, on
quadruplets and through the cyclic shift of section 6.8.5. The interleaver uses the
inter-column permutation ``P`` of Table 5.1.4-2 (for convolutional codes), which is
``P(c) = bitrev5(c) XOR 1``:

* ``R = ceil(N_REG / 32)`` rows and ``N_D = 32 R - N_REG`` dummy entries.
* ``(row, col) = divmod(q + N_D, 32)``, and the output column is
  ``c = bitrev5(col) XOR 16``, the column with ``P(c) = col``.
* ``j = c R + row - D(c)``, where ``D(c)`` counts the columns ``c' <= c`` with
  ``P(c') < N_D``, each of which holds one removed dummy.
* The REG is ``a((j - cell_id) mod N_REG)``.

For example, 6 PRBs with CFI 3, ``phich_ng`` 0 and cell 0 give ``N_REG`` = 59, ``R`` = 2
and ``N_D`` = 5, and ``a(0)``, ``a(1)`` and ``a(2)`` carry quadruplets 28, 12 and 44.

The builder needs 72 cycles of setup, one cycle per candidate REG, and 40 cycles to
reduce the cell ID modulo ``N_REG`` by subtraction. The smallest ``N_REG`` is 14 (15
PRBs, CFI 1, ``phich_ng`` 3), and 40 steps reduce cell ID 503 for any ``N_REG`` of 13
or more. ``T_map`` is 117 cycles plus one cycle per candidate REG, so the map is ready 917
cycles after ``reg_map_start`` at 100 PRBs and CFI 3.

PDCCH walk
----------

The walk computes the map address of ``q = 0`` to ``9 N_CCE - 1`` in a five-stage
pipeline, reads the map entry and places the quadruplet in the entry queue (8 entries,
16 with ``LANES = 3``). The queue then reads the PRB's serving CRS word into the entry.
A read that a serving write displaces is issued again in a later cycle, so the serving
writer can write at any time. Quadruplet ``q`` takes the scrambling bits ``c(8q)`` to
``c(8q + 7)`` with ``c_init = 512 subframe + cell_id`` (TS 36.211, section 6.8.2). REs 0
and 1 of the REG form one SFBC pair and REs 2 and 3 the other.

LLR word ``w`` holds quadruplets ``2w`` and ``2w + 1``. Once both entries hold their
serving words, their tone reads issue in back-to-back cycles. The table gives the
schedule of one word, counted from the first tone read.

.. list-table::
   :header-rows: 1
   :widths: 10 14 46 14 16

   * - LANES
     - Tone reads
     - Lane inputs
     - LLR write
     - Word period
   * - 1
     - 0, 4
     - one pair in 2, 4, 6 and 8
     - 10 and 14
     - 8
   * - 2
     - 0, 1
     - both pairs of the first in 2, both pairs of the second in 4
     - 10
     - 4
   * - 3
     - 0, 1
     - both pairs of the first in 2, the second's pairs in 3 and 4, lanes in rotation
     - 10
     - 3

With ``LANES = 1`` the word is written twice, first with the first quadruplet and
zeros above it, then whole. Every quadruplet then stays within the latency limit, but
one lane cannot meet the PDCCH delivery budget. A quadruplet's tones stay in the tone
RAM's output register until its lanes take them, because no RAM is read again in
between.

.. list-table:: PDCCH walk at 100 PRBs, CFI 3, 775 quadruplets (387 words)
   :header-rows: 1

   * - LANES
     - Cycles from ``pdcch_equalize_start`` to ``pdcch_equalize_done``
   * - 1
     - 3,119
   * - 2
     - 1,571, or 1,682 with serving writes in 30% of the cycles
   * - 3
     - 1,185

Lane operands
-------------

The lane inputs are driven in the cycle in which the lane samples them, straight from
the tone RAMs' output registers, because a later register would break the latency limit
of EPDCCH. To keep the queue's pointer decode off that path, every lane operand is
selected by one-hot registers that are loaded one cycle ahead. Each select bit has a
copy for every 24 data bits it gates. The queue entries themselves are the per-REG
registers of the estimates and reciprocals, and each entry bit feeds only the AND-OR
selects of the lanes.

Every register group that loads only now and then has its own clock gate: each queue
entry (one gate for the walk's fields, one for the serving word), each stage of the
map address pipeline, the operand selects, the held EPDCCH RE and the LLR word being
assembled. No load enable then fans out over a group's bits.

EPDCCH walk
-----------

An RE ``i`` of a PRB pair (numbered in frequency first, then time, with the DMRS REs
left out) belongs to EREG ``i mod 16`` (TS 36.211, section 6.2.4A). With ``N`` pairs in
the set (section 6.8A.5):

* localized: EREG ``e`` of pair ``p`` belongs to ECCE ``4 p + (e mod 4)``,
* distributed: EREG ``e`` of pair ``p`` belongs to ECCE
  ``(e mod 4) N + ((p - (e div 4) s) mod N)``, with ``s = max(1, N / 4)``.

The REs of a candidate are taken in increasing subcarrier, then increasing symbol, from
the start symbol (``epdcch_start_symbol``, or the control region's length when it is 0)
to symbol 13. Serving CRS REs (``k mod 3 = cell_id mod 3`` in symbols 0, 4, 7 and 11)
are skipped. Pairs are numbered in increasing PRB order, so ``epdcch_prb`` must be
ascending. An RE of a symbol below 3 (below 4 when ``n_rb`` is at most 10) comes from
REG word ``base(l) + 3 prb + k div 4``, slot ``k mod 4``. A later RE comes from word
``800 + 27 p + s div 4``, slot ``s mod 4``, where ``s = i - 12 l0`` and ``l0`` is the
first symbol of the EPDCCH region.

A localized candidate uses port ``107 + n'`` with ``n' = (ecce mod 4 + rnti mod min(L,
4)) mod 4``. In a distributed candidate, RE ``i`` uses port 107 when ``i div 16`` is even
and port 109 when it is odd, so the ports alternate over the nine REs of each EREG,
counted with the REs that carry no EPDCCH. Each RE is equalized single-stream with the
DMRS word of its pair and port. The scrambling sequence restarts at each candidate with
``c_init = 512 subframe + epdcch_scrambling_id`` (section 6.8A.2), and RE ``r`` takes
``c(2r)`` and ``c(2r + 1)``.

The walker first marks the pairs that hold an EREG of the candidate (one pair a cycle),
then scans four subcarriers of one symbol of one marked pair a cycle and issues one RE a
cycle. Four REs form a half word (eight LLRs in [63:0], the upper bits zero) at address
``r div 4`` of the buffer's RAM (``u_llr_ram_0`` for buffer 0). Their tone reads issue
in cycles 0 to 3, the pairs enter lane 0 in cycles 3 and 5, and the half word is
written in cycle 11. Half words start at most every 6 cycles. A short last half word
has zeros for its missing REs. ``epdcch_candidate_done`` follows the last write, with
the candidate's RE count (at most 960, 240 half words at level 32).

.. list-table:: EPDCCH candidates at 100 PRBs, unit testbench
   :header-rows: 1

   * - Candidate
     - REs
     - Cycles from start to done
   * - distributed, 8 pairs, level 1
     - 24
     - 166
   * - distributed, 8 pairs, level 16
     - 384
     - 1,000
   * - distributed, 8 pairs, level 32
     - 960
     - 2,424

Memory access
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Memory
     - Rule
   * - Tone RAMs
     - ``tone_read_reserve`` names the RAM that is read in the next cycle. No RAM is read
       in more than four cycles in a row, and a RAM read in four cycles in a row is left
       free for the next two.
   * - Serving RAM
     - A write of the serving writer wins, and the displaced read is issued again.
   * - Map RAM
     - Written while the map is built, read once for each quadruplet.
   * - LLR RAMs 0 and 1
     - Written from the lanes' output registers. The combiner must not read a RAM
       while a phase writes it.

Latency and checks
------------------

From the cycle of a quadruplet's or an EPDCCH RE's tone read to the write of its LLR
word takes at most 11 cycles (10 for PDCCH, 11 for EPDCCH). The RTL asserts it for
every read, together with the RAM read rules above, one lane input every other cycle
at most, and starts only while idle.

Unit testbench
--------------

``tests/unit/equalizer_control/run.sh`` writes the vectors with the model into
``build/equalizer_control/vectors``, builds the testbench with ``LANES`` of 1, 2 and 3,
and runs five cases twice, once with serving writes in 30% of the cycles. Each run
builds the map, abandons a PDCCH phase after 40 cycles, builds the map again, runs the
PDCCH phase and then every candidate, and compares each LLR word, the CCE count and the
RE counts with the model.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Case
     - Configuration
   * - ``wide``
     - 100 PRBs, CFI 3, PHICH Ng 1/2, 8 distributed pairs from the CFI, levels 1 to 16
   * - ``narrow``
     - 6 PRBs, CFI 2 (three symbols), Ng 2, 2 localized pairs, symbol 3 from REG words
   * - ``medium``
     - 25 PRBs, CFI 1, Ng 1/6, 4 localized pairs from symbol 2, levels 1 to 16
   * - ``level32``
     - 100 PRBs, CFI 2, 8 distributed pairs from symbol 1, the level-32 candidate
   * - ``distributed_four``
     - 50 PRBs, CFI 3, 4 distributed pairs from symbol 4, an odd quadruplet count
