Release 1.6: the estimate set after a single symbol 12 or 13
=============================================================

Record of the repair of the symbol that follows a single symbol 12 or 13 below 12 PRBs,
in every part: release 1.1, the carrier indicator ECO of release 1.2, the 1.2 GHz speed
grade and the compact part. Each part was laid out once more from the repaired RTL and
signed off again in the record run signoff-22 and in the release run signoff-23
(``runs/signoff.rst``). Slacks are in ps,
setup at SS and hold at FF. All layout runs used 8 threads, the ECO 4.

Cause and mend
--------------

At 6 PRBs, when symbol 11 is usable and only one of symbols 12 and 13 follows, the
solve starts with that symbol and, back to back, is still running when symbol 0 of the
next subframe starts. Release 1.5 kept that symbol from reading estimates, but the
flag that skipped it (``skip_symbol`` in ``joint_estimator``) was set from
``short_solve`` alone, which stays set until the next symbol starts. The symbol was
therefore left uncancelled also when the solve had ended thousands of cycles before
it, and back to back it was left uncancelled although a whole earlier set was at hand.

Below 12 PRBs the estimates use at most 22 of the aggressor RAM's 200 estimate words.
The solver now writes such a solve to the bank that the last complete solve did not
use (bank 1 is words 128 on), and from 12 PRBs on to bank 0 as before. At its start a
symbol that follows a single symbol 12 or 13 while that solve runs below 12 PRBs keeps
the last complete set for all its REs (its bank is held in ``held_bank``); without a
complete set since the last restart it subtracts nothing, as before. Every other
symbol reads the newest set. The rule is in the input side specification (Later symbol
during a solve), and the known limitation and the integration guide's rule are gone.
Two new assertions check that such a symbol never reads the running solve's bank and
that bank 1 is used below 12 PRBs only.

Tests
-----

The reference model keeps the last complete set, and the case writer tells it whether
the solve has ended: back to back it runs, after 1,000 or more idle cycles it has
ended, and the model refuses any other stimulus where the set matters. The new segment
``lone_symbol_set`` ends the run ``directed`` (:doc:`../doc/verification`). It was first
written as a run of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case at 6 PRBs, one colliding aggressor
     - Release 1.5's ``joint_estimator``
     - Repaired RTL
   * - Symbol 12 left out, 5,000 idle cycles, symbol 0
     - ``soft beat 5730: got ... 00c10c, expected ... 00c105``
     - new set, pass
   * - Symbol 12 left out, symbol 0 right after symbol 13
     - ``soft beat 9552: got ... 0000e0, expected ... 0000e7``
     - last complete set, pass
   * - Symbol 13 left out, symbol 0 right after symbol 12
     - ``soft beat 12842: got ... f60000, expected ... f20000``
     - last complete set, pass
   * - After a restart, symbol 0 right after a single symbol 13
     - pass (nothing subtracted under both rules)
     - nothing subtracted, pass

As a run of its own the segment gave 1,550 mismatches on release 1.5's RTL. Joined, the
run ``directed`` failed there with 1,614 (64 more in ``solve_missing_symbols``, whose
last back-to-back single symbol 13 at 6 PRBs now takes the last complete set), and
passes on the repaired RTL with 297,641 core cycles and 98,168 soft beats (before:
267,779 and 78,218). Every other run's case files came out byte for byte as before, and
every run passes.

The solve order checker of ``scripts/x_check`` now takes the estimate reads and writes
from the aggressor RAM's port and checks one set per symbol. Its old assertion fired on
the repaired RTL (``estimate word 7 read before the running solve wrote it``), the new
one does not, and it fires on a copy whose symbol reads the running solve's bank
(``estimate word 7 read during a solve holds neither its estimates nor the last
complete set``). A copy that switches to the new bank once the solve has ended, within
the same symbol, passes ``directed``: in that segment the solve outlasts the symbol's
last estimate read, so no run shows that fault.

Layouts
-------

The layouts are ``make final`` (bank-base), release 1.2's ECO on it (``make eco1-final``,
bank-eco1), ``make grade-final`` (bank-1g2) and ``make compact-final`` (bank-compact),
with no change to the flows, outlines or pins. Release 1.1's part and the speed grade
ran side by side in 14 minutes with their synthesis, the compact part in 10 minutes beside
the ECO's synthesis, and the ECO's layout in 6 minutes.
The ECO's cone derivation found 64 changed endpoints and 59 new registers, 420 cells
added and 231 removed, so its list of removed cells was written again (``make
eco1-frozen-list``; the first ``make eco1-final`` stopped at the list check as it
should). The hand-off views of every part were built and committed again, since the
constraints' reference pins and the timing models follow the layout; the LEF and the
pin tables came out unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - bank-base
     - bank-eco1
     - bank-1g2
     - bank-compact
   * - Cells after synthesis (synthesis log)
     - 82,825
     - 83,243
     - 83,906
     - 83,243
   * - Setup at SS, final report
     - +20.0
     - +20.0
     - +18.6 at 833 ps
     - +20.0
   * - Hold at FF, last repair round
     - +12.0
     - +11.1
     - +12.7
     - +12.5
   * - Register skew at SS (clock report)
     - 29.4
     - 29.3
     - 18.0
     - 19.7
   * - Port registers, worst against the mean at SS
     - -10.9
     - -11.0
     - -7.4
     - -8.8
   * - Final DEF MD5
     - ``1c260b79...``
     - ``55209cdb...``
     - ``4d26c961...``
     - ``35219154...``

The register skew of release 1.1's part and its ECO, 29.4 and 29.3 ps, is within the
specification's 30 ps but close to it (24.8 ps in release 1.5). The speed grade's final
report shows +18.6 ps at 833 ps, below the +20 ps that the flow's threshold voltage
stage keeps in its own timing; sign-off's figure is the one judged. Hold buffers, SRAM
leads and the SLVT share come from the own checks of signoff-22.

In the own checks of signoff-22 the four layouts have 2,106, 2,103, 2,436 and 1,554 hold
buffers (84, 84, 146 and 117 on SRAM inputs), SRAM leads at SS of 46.5 to 82.2, 46.6 to
82.2, 37.9 to 86.6 and 47.4 to 71.2 ps, each in its window, SLVT shares of 3.6%, 3.6%,
6.8% and 4.0%, and no datapath flop above 24 sinks. The compact part's 1,280 spares in
80 groups are unused and its spare ECO trial passed.
