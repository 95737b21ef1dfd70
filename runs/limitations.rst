Known limitations designed out
==============================

Four behaviours that the specification listed as known limitations, or left without a
defined outcome, were given one and checked by the top-level testbench. For each, a
case went into an existing bench run first and was run on the RTL as it stood. The
specification, the reference model and the RTL were then changed, and the run passed.
No run was added, so the bench still has eleven. The four cases are L-1 to L-4 of the
design review, under known limitations designed out.

DMRS set length (L-1)
---------------------

``commit_during_phase`` now ends with subframe 5 on eight new pair PRBs and a commit
in its symbol 12 that leaves two pairs. The shadow loads it at symbol 0 of subframe 6,
before the DMRS estimates of 5 arrive. The serving writer took the set length from the
shadow, counted 8 beats instead of 32, and EPDCCH(5) read stale DMRS words for pairs 2
to 7::

  bench: ERROR at 34639.555 ns (core cycle 38920): soft beat 15683: got tag 200 first 0 last 0 data 00002c, expected tag 200 first 0 last 0 data 00002d
  bench: 18600 soft beats checked, 47306 core cycles, 400 errors

The writer now latches the pair code at every start of symbol 13, the same rule by
which the sequencer credits DMRS estimates to a subframe. The model already counted
the set with the subframe's own configuration.

PRB list check (L-2)
--------------------

The ``ahb`` run commits three lists that are not strictly ascending (6, 6 with two
pairs, 1, 4, 3, 9 with four, and a repeated last PRB with eight) and expects ERROR::

  bench: ERROR at 1109.020 ns (core cycle 1246): fabric op 134: OKAY from 030, expected ERROR
  bench: ERROR at 1116.520 ns (core cycle 1254): fabric op 135: read 040 gave 00000005, expected 00000000 under mask 00000001
  bench: 8120 soft beats checked, 21774 core cycles, 6 errors

The register file's commit check and the model's now refuse such a list while EPDCCH
is enabled. The control unit bench had two commits with unsorted lists that it
expected to pass; they were given ascending lists, and a repeated and a falling list
were added to its refused cases.

Missing symbol 5 or 12 (L-3)
----------------------------

Subframe 8 of ``small_bandwidth`` leaves out symbol 5 and subframe 9 symbol 12. The
model now writes the first two REs of the word that straddles into symbol 6 (13) as 0
when the burst before was not symbol 5 (12), where it used to shift the word. The RTL
as it stood completed the word with the carry of an older symbol::

  bench: ERROR at 22767.845 ns (core cycle 25581): soft beat 17281: got tag 200 first 0 last 0 data 000080, expected tag 200 first 0 last 0 data 000000
  bench: 20360 soft beats checked, 30126 core cycles, 40 errors

The canceller now keeps the symbol of the last burst and masks the carried REs to 0
unless the new symbol follows it directly. No other run changed its case files with
the model change.

Abandoned REG map (L-4)
-----------------------

``back_to_back`` now ends with a record for subframe 0 that is taken about 470 cycles
before subframe 1 starts, while the record of 1 is already held. A copy of the RTL
with trace prints showed the map started at 102.783 us, cancelled at 103.211 us in its
generate step after 398 of 787 REGs, and the next map started one cycle later and
completed. The RTL as it stood passed, so this case has no failing run on the design.
The outcome is now specified, and a copy whose REG map builder ignores
``phase_abort`` fails the run, because the old map's done pulse is taken for the new
map::

  bench: ERROR at 110237.935 ns (core cycle 123862): soft beat 7090: got tag 040 first 1 last 0 data 0500c0, expected tag 040 first 1 last 0 data abc94d
  bench: 8508 soft beats checked, 137304 core cycles, 450 errors

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Run
     - New case, RTL before
     - After the fixes
     - Soft beats
   * - ``commit_during_phase``
     - 400 errors
     - pass
     - 13,844 to 18,600
   * - ``ahb``
     - 6 errors
     - pass
     - 8,120
   * - ``small_bandwidth``
     - 40 errors
     - pass
     - 15,880 to 20,360
   * - ``back_to_back``
     - pass
     - pass
     - 7,090 to 8,508

All eleven runs pass with the sign-off command's ``bench`` check, and in Verilator
from two more random start states. The runs take 7.5 s of simulation together (5.0 s
before) and the workload still gives ``FIGURE delivery_cycles 4196``. The four-state
X check passes on all eleven runs, and the lane, control and input side unit benches
pass. The sign-off command's ``coverage`` check reaches 98.8% of the lines and 97.7% of
the branches, and its ``mutants`` check catches 30 of 30 mutants over the design and 18
of 20 in control logic (17 of 20 on the earlier draw).

The flow's synthesis script, run with three threads on the RTL before and after:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - After
   * - Cells
     - 82,073
     - 82,188
   * - Registers
     - 22,911
     - 22,931
   * - Area (um2)
     - 32,583.7
     - 32,594.5
   * - Worst slack, ideal clocks, before repair
     - -64.2 ps
     - -112.7 ps
   * - Layout estimate of the clock miss
     - 64 ps
     - 5 ps

The 20 new registers are the latched pair code (2), the canceller's last symbol (4)
and its carry flag with copies (14). The worst ideal-clock path after the change runs
through the serving writer's energy normalization, which did not change. Synthesis
arranged that logic differently, and the worst slack moved by the same kind of amount
between the intermediate commits (-46 ps and -89 ps). The layout was not rebuilt, so
the routed timing of the changed RTL is unchecked.
