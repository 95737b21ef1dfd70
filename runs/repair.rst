Release 1.5: the eight RTL defects
==================================

Record of the repair of eight functional defects that release 1.1's RTL carried into
every part: release 1.1, the carrier indicator ECO of release 1.2, the 1.2 GHz speed
grade of release 1.3 and the compact derivative of release 1.4. Every part was laid out
once more from the repaired RTL, and signed off again in the record run signoff-20 and
the release run signoff-21 (``runs/signoff.rst``). Slacks are in ps, setup at SS and
hold at FF, in the layout's own timing unless a sign-off run is named. All layout runs used 8 threads, the ECO 4.

Defects and directed tests
--------------------------

Each defect has a directed segment in the bench run ``directed``
(``model/make_cases.py``, :doc:`../doc/verification`). Every segment was first written
as a run of its own and failed on the RTL of release 1.1 with the messages below. The
segments were then joined into one run, because the sign-off bench takes at most
twelve runs and 21 were listed. On the joined run, each mend was reverted alone in a
scratch copy of the repaired RTL, and the run failed first in that mend's own segment.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Defect
     - Mend
     - Segment, failure as its own run on release 1.1's RTL
     - Joined run with only this mend reverted
   * - 1. Quadruplet interleaver with the turbo column pattern
     - ``equalizer_control``: output column ``bitrev5(col) XOR 16``;
       ``reg_map_builder``: dummy column when ``(bitrev5(c) XOR 1) < N_D``
     - ``reg_interleaver``: soft beat 0 ``014000`` for ``40c000``, 5,465 errors
     - soft beat 0 (segment ``core_reset``, every PDCCH decode)
   * - 2. ``STATUS`` bits 3 and 4 one read late in a core reset
     - ``register_file``: bits 3 and 4 masked with ``core_active_sync``
     - ``status_in_reset``: watch read 3 gave ``0x18``
     - the same read, in ``status_in_reset``
   * - 3. EPDCCH(n) kept across a load of a new ``n_rb``
     - ``config_shadow``: ``band_change``; ``phase_sequencer`` abandons EPDCCH(n)
     - ``epdcch_new_bandwidth``: 134 EPDCCH(n) beats where none are due
     - soft beat 62,704, in ``epdcch_new_bandwidth``
   * - 4. Symbol 0 during the aggressor solve
     - ``joint_estimator``, ``aggressor_solver``: the solve starts with symbol 12 or 13
       and waits for the filter and the estimate reads
     - ``solve_missing_symbols``: ``joint_estimator`` assertion (solver read while the
       filter is active), 1,326 errors
     - the same assertion, in ``solve_missing_symbols``
   * - 5. Carry read of pair 0 lost to the last pair's carry write
     - ``canceller``: waited read, then write, then new read
     - ``epdcch_carry``: unknown soft values, 123 errors
     - the new assertion that no carry read meets a carry write, in ``epdcch_carry``
   * - 6. Cell ID not reduced below N_REG of 14
     - ``reg_map_builder``: 40 reduction steps
     - ``cell_id_modulo``: with the old REG order in the model, soft beat 691 (PCI 463)
     - the builder's assertion that the offset ends below N_REG, in ``cell_id_modulo``
   * - 7. Estimate sets credited after the serving writer's latency
     - ``serving_writer``: a set whose last beat reached the port before the boundary
       loses its done pulse
     - ``crs_credit``: soft beat 2,290, 4,578 errors; ``dmrs_credit``: soft beat 2,184
     - soft beat 44,380, in ``crs_credit``
   * - 8. A later subframe without symbol 0 not recognized
     - ``phase_sequencer``: a subframe starts at its first symbol, whichever it is
     - ``missing_symbol_0``: soft beat 2,290, 2,067 errors; ``epdcch_missing_start``:
       watchdog
     - soft beat 67,879, in ``missing_symbol_0``

A failed segment can hide the ones after it, so the reverted-mend runs show only the
first failing segment. ``dmrs_credit`` and ``epdcch_missing_start`` were seen to fail
only as runs of their own. The run ``directed`` takes 267,779 core cycles and 78,218
soft beats, so the bench's expect memory grew to 2^17 words.

Defect 4 needed a rule that the report's two outcomes could not both give. Below 12
PRBs a solve that only one of symbols 12 and 13 covers cannot stay ahead of the next
symbol's estimate reads (the last PRB is read 23 cycles before it is written at 6
PRBs, waits included), so that symbol subtracts nothing. The input side specification
(Solve) gives the margins for every bandwidth, and the specification lists the case
as a limitation. Release 1.6 replaced that rule with estimate banks below 12 PRBs
(``runs/estimate_set.rst``).

Findings on the first layouts
-----------------------------

The first layouts from the repaired RTL failed three own checks, and one moved the
pins. Each was mended before the layouts below:

- Fanout: three new registers drove more than 24 sinks (the kept-word flag of the
  solver 258, the statistics word load 25, the REG walk's column counter 30). They got
  copies, and the kept-word flag a second time after the speed grade left two copies
  at 25.
- SRAM gate proof: a carry read that an estimate read had held back could be granted
  without its access flag, so the aggressor RAM's clock gate could miss the edge. The
  flag now covers a waiting read.
- X check: ``status_in_reset`` streamed no soft value, which the check refuses. It now
  streams PDCCH(0) before the reset.
- Pins: release 1.1's flow let the pin placer move 247 pins, which would have moved
  release 1.2's and the speed grade's slot. The flow now places every pin from the
  committed pin table (``flow/fixed_pins.tcl``). The compact outline, sized anew for
  65%, grew to 281.18 x 188.73 um and moved every pin. It now keeps release 1.4's core,
  which the repaired netlist starts at 65.25%.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - repair-base
     - repair-eco1
     - repair-1g2
     - repair-compact
   * - Setup at SS, final report
     - +20.4
     - +20.5
     - +20.0 at 833 ps
     - +20.0
   * - Hold at FF, final report
     - +12.3
     - +11.0
     - +12.1
     - +12.3
   * - Hold buffers (on SRAM inputs)
     - 1,895 (190)
     - 1,892 (190)
     - 2,482 (150)
     - 1,828 (189)
   * - Register skew at SS
     - 24.8
     - 24.7
     - 21.3
     - 17.3
   * - SRAM leads at SS
     - 45.2 to 82.9
     - 45.3 to 82.9
     - 55.0 to 77.6
     - 41.5 to 72.6
   * - SLVT share
     - 3.0%
     - 3.1%
     - 6.3%
     - 3.3%
   * - Final DEF MD5
     - ``38058a60...``
     - ``67a331bc...``
     - ``8f33e199...``
     - ``1a6fd6b2...``

repair-base is ``make final`` with the pins of the committed table and the mended scan
order step. Its first layout with release 1.1's old step fed ``scan_out[0]`` through a
repeater that also drove eight loads of logic, the case in which the old step moves a
shared repeater to the new last flop. The equivalence proof of that final netlist had
not ended after 12 minutes, where the proofs of the four layouts below end with
EQUIVALENT in a minute or two. That layout was not proved unequal, and the step was
mended from the fault that run 1g2-5 had shown. repair-eco1 is
release 1.2's ECO on it (``make eco1-final``), whose cone derivation found 64 changed
endpoints, 59 new registers, 424 added and 244 removed cells (the frozen list of its
configuration). repair-1g2 and repair-compact are ``make grade-final`` and ``make
compact-final``. The clean checkout of the record run rebuilt the four DEFs with these
MD5s (``runs/release_defs.tsv``).
