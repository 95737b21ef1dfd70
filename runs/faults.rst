Planted fault runs
==================

The ``faults`` check plants each ``[[fault]]`` of ``signoff/pdcch_frontend.toml`` in a
copy of the project and its build, runs the fault's command on a clean copy, where it
must pass, and then on the damaged copy, where it must fail and print the line given
under ``says``. The bench fault is judged by the sign-off command's own bench check.
The faults and the check that catches each are described in the verification guide,
section "Planted faults".

faults-1: the own scripts and the bench
---------------------------------------

``signoff run signoff/pdcch_frontend.toml --only faults -j 4`` on the final layout of
run signoff-5 (route-8) and the RTL of commit ``7bb71d9``, with the first seven faults::

  PASS  faults       7 of 7 items passed, 290 s

The whole run took 4 min 51 s of wall time. The clock report's two timer sessions, on
the clean and on the damaged copy, take about 2.5 min each and set the length of the
run. Every other command finished within a minute.

faults-2: with the hold buffer classifier
-----------------------------------------

The same run after the hold buffer classifier was merged, with its fault last::

  PASS  faults       8 of 8 items passed, 320 s
  SIGNOFF PARTIAL pdcch_frontend (not signed off): 1 passed; not run: lock, design, ...

The run took 5 min 21 s of wall time. The lines of both runs are below.

.. list-table::
   :header-rows: 1
   :widths: 22 36 42

   * - Fault
     - Clean copy
     - Damaged copy
   * - ``joined_register_copies``
     - ``FANOUT CHECK PASSED: no datapath flop above 24 sinks``
     - ``FAIL  u_candidate_combiner.epdcch_copy: 1 bits above 24, up to 142 sinks``
   * - ``slvt_repeaters`` (route-8), ``slvt_first`` (route-13)
     - ``VT CHECK PASSED: SLVT 9.2% of 113408 cells, limit 35%``
     - ``VT CHECK FAILED: SLVT 44.4% of 113408 cells, limit 35%`` (route-8),
       ``VT CHECK FAILED: SLVT 74.9% of 91156 cells, limit 35%`` (route-13)
   * - ``test_enable_tied_low``
     - ``SCAN CHECK PASSED: 8 chains, 22911 flops shifted``
     - ``scan: chain 1 length 3209: 256 bits compared, 136 mismatches, 5 unknown``
       and ``SCAN CHECK FAILED: 3 problems``
   * - ``port_data_without_reset``
     - ``X CHECK PASSED: 1 cases``
     - ``x_check: 9285 soft output misses``, ``X CHECK FAILED: 1 of 1 cases (workload)``
   * - ``die_rounded_up``
     - ``OUTLINE CHECK PASSED``
     - ``FAIL  die 310.00 x 208.00 um, core margins 2.16, 2.16, 2.58, 2.26 um``
   * - ``port_register_on_clock_root``
     - ``clock report: PASS (0 faults, limit 30 ps)``
     - ``FAIL core_clk SS: port register ...out_valid$_DFFE_PP_/CLK at 24.1 ps,
       -234.8 ps from the mean 258.9``
   * - ``combiner_length_space``
     - bench passes
     - ``run/test=aggressor_shifts: BENCH FAIL``
   * - ``scan_holds_bypassed``
     - ``hold_classes: PASS (25050 hold buffers in 8 s)``
     - ``FAIL  15672 hold buffers not classified, e.g. ['hold10222 (no sink)', ...]``

Each fault was first planted by hand on a copy of the built file, and the script was
seen to fail on it. The scan fault breaks two of the eight chains (1 and 5), and the X
fault leaves ``soft_first``, ``soft_last`` and ``soft_tag`` unknown after the first
``COMMIT`` while no beat has been sent::

  x_check: MISS at 127000: soft_valid 0 soft_first x soft_last x soft_tag xxxxxxxxxx

By hand the combiner patch failed ten of the eleven bench runs (all but
``epdcch_distributed``), the first at soft beat 344 of ``workload``::

  soft beat 344: got tag 061 first 1 last 0 data ef20e7, expected tag 061 first 1 last 0 data be3f97

The bench passes every run with the X fault's patch applied (``--only bench``, 15 of
15 items), so that fault is caught by the X check alone.

The X fault runs only the ``workload`` case of the X check, and the clock report fault
shifts a single register of ``core_clk``. The checks' response to faults of
``fabric_clk`` registers and to the other X check cases was not tried.

Route-13
--------

On the route-13 layout the sign-off run's ``faults`` check caught 8 of 9 planted
faults. ``slvt_repeaters`` was no longer caught: with 23,000 fewer hold buffers,
every LVT repeater swapped to SLVT came to less than 35% of the cells, and
``scripts/vt_check`` passed the damaged copy. The fault now swaps every LVT logic
cell (``slvt_first``), which reaches 74.9% on route-13.

Release 1.3
-----------

The speed grade's configuration (``signoff/pdcch_frontend_1g2.toml``) plants release
1.2's faults on the speed grade's layout, views and copy of the sources, less the two
that belong to the ECO's cone derivation and its equivalence proof, and two new ones.
Each new check was first seen to fail by hand:

- ``release_def_changed``: the die of release 1.1's final DEF rounded up by
  ``tests/faults/round_die.py``. ``scripts/release_defs_check``, which ``make signoff``
  runs before it signs anything off, fails::

    FAIL  release 1.1: build/flow/final/pdcch_frontend.def has MD5 a5688fbba36428547ca9e5c24af62de6, recorded 630e8679cc7badf3014a6832e378c800
    RELEASE DEF CHECK FAILED: build/flow/final/pdcch_frontend.def (release 1.1) differs

- ``pin_moved``: one pin moved along its edge by ``tests/faults/move_pin.py``.
  ``make grade-pin-check`` fails on a copy of release 1.2's own final DEF with
  ``soft_ready`` moved by 0.384 um::

    PIN CHECK FAILED: 1 rows of release 1.2's table differ in /tmp/insp/eco1_copy.def

  and on the final DEF of run 1g2-4, whose pins the flow's pin placer had moved::

    PIN CHECK FAILED: 253 rows of release 1.2's table differ in .../1g2-4/final/pdcch_frontend.def

The clock report of the speed grade judges the leads against
``grade_1g2/lead_windows.tsv``; a table with a closed window or an unparsed line stops
it with ``clock report: FAIL``, and the planted faults ``register_on_sram_branch`` and
``sram_clock_on_root`` run it with that table.
