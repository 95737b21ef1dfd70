Sign-off runs
=============

Each run is ``signoff run signoff/pdcch_frontend.toml`` in full, both modes (``func``
and ``shift``) at SS, TT and FF, on the layout named. The report is
``build/signoff/full/report.json``; the lines below are excerpts of it.

signoff-1: first full run (route-3)
-----------------------------------

Every layout and timing check passed on the first routed layout. Four checks failed::

  FAIL  structure    unread_input: 8 unread inputs not listed under [[allow]]: ahb_hburst[0], ...
  FAIL  crossings    unlisted/func: 227 crossings with no [[crossing]] entry
  FAIL  rtl          24 of 21318 registers' next states differ from the RTL:
                     u_candidate_combiner.u_rate_dematcher.d_data[0], ...
  ERROR record       runs/signoff.csv has no row for pdcch_frontend

The unread inputs are the AHB burst and protection signals and ``ahb_htrans[0]``, which
the slave does not need; they are now listed with that reason. The crossings are the
handshake levels (synchronizers) and the three held buses (qualified), now listed in the
configuration. The ``rtl`` miss came from RTL edited after the layout was made (the
combiner's fanout work), not from the layout. The figures were then recorded.

signoff-2: route-4
------------------

``SIGNOFF PASS``, 28 checks passed and five not applicable (frozen, antenna, rebuilt,
levels, faults). Setup slack 29.0 ps at SS, hold 9.1 ps at FF, port registers within
8.9 ps of the mean arrival, IR drop 0.79%, power 78.7 mW. The layout was made from the
RTL before the last fanout work, so the own fanout check failed on it (8 flops in 5
registers above 24 sinks), and it does not stand for the frozen RTL.

signoff-3: the frozen RTL (route-5)
-----------------------------------

On the layout of the RTL with every fanout copy, one item failed::

  FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: soft_ready

The timing repair at the floorplan had taken the port buffer of ``soft_ready`` away to
reach the soft value port's clock gate enable sooner, so the port drove two gates
directly. The flow now gives every signal port without a buffer or inverter a buffer
beside its pin after the tree is built, and holds every port net, so that the repairs
after it cannot take the buffer again. Every other check passed.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - signoff-2
     - signoff-3
     - signoff-4
   * - Setup slack, worst corner (ps)
     - 29.0
     - 25.9
     - 26.3
   * - Hold slack, worst corner (ps)
     - 9.1
     - 4.2
     - 6.8
   * - Synthesized cells
     - 79,961
     - 81,871
     - 81,871
   * - Verdict
     - PASS
     - FAIL (port_buffers)
     - PASS

signoff-4: the frozen RTL with port buffers held (route-6)
----------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on the RTL of commit ``fbfcf40``: the layout from
synthesis to GDS, the sign-off command, then the own scripts::

  Clock tree: 1 port buffers added, 259 port nets held
  6_final timing: slow setup WNS 19.3 TNS 0.0, hold WNS 22.3 TNS 0.0; fast setup WNS 136.2 TNS 0.0, hold WNS 3.8 TNS 0.0
  SIGNOFF PASS pdcch_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  X CHECK PASSED: 11 cases
  VT CHECK PASSED: SLVT 8.7% of 113230 cells, limit 35%
  SCAN CHECK PASSED: 8 chains, 22783 flops shifted
  OUTLINE CHECK PASSED

The fanout check first stopped on the routed DEF, because its reader took routed points
for connections (a crash, which counts as a failure). With the reader fixed it runs and
fails::

  FAIL  u_candidate_combiner.u_llr_gather.beat_data: 4 bits above 24, up to 26 sinks
  FANOUT CHECK FAILED: 4 datapath flops of 1 registers above 24 sinks

Synthesis gave at most 20 sinks for these flops. The layout adds a scan-in sink for
each, and the timing repair rebuilds logic behind them. The register needs another copy
in the RTL, and then a new layout and sign-off run; that was not done, so the item is
listed in ``signoff/pending``. The sign-off figures of this run are in
``runs/signoff.csv``.

signoff-5: the frozen RTL (route-8)
-----------------------------------

``make signoff SIGNOFF_ARGS=--record`` on the RTL of commit ``c7df693``, which copies the
combiner's beat data per soft buffer and keeps ``soft_ready`` out of the port data clock
gate's enable (see route-7 in ``runs/layout.rst``)::

  6_final timing: slow setup WNS 16.8 TNS 0.0, hold WNS 15.8 TNS 0.0; fast setup WNS 136.3 TNS 0.0, hold WNS 1.9 TNS 0.0
  SIGNOFF PASS pdcch_frontend: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  X CHECK PASSED: 11 cases
  FANOUT CHECK PASSED: no datapath flop above 24 sinks
  VT CHECK PASSED: SLVT 9.2% of 113408 cells, limit 35%
  SCAN CHECK PASSED: 8 chains, 22911 flops shifted
  OUTLINE CHECK PASSED

The largest datapath fanout on the final layout is 22 sinks. Setup slack is 27.4 ps at
SS and hold slack 4.1 ps at FF, the port registers lie within 11.3 ps of the mean clock
arrival, the IR drop is 1.11% and the power 79.1 mW on the workload at TT. The figures
are recorded in ``runs/signoff.csv``.

signoff-6: route-13, after the hold work
----------------------------------------

``make signoff`` in the working build on commit ``3a44dc1`` (route-13, the RTL with
L-1 to L-3 of the design review, the bench before the saturation runs). Every layout,
timing and function check passed, and two checks failed::

  FAIL  faults       8 of 9 items passed, 300 s
        fail slvt_repeaters: the command exited with 0 and did not print 'VT CHECK FAILED: SLVT'
  FAIL  record       14 of 16 items passed, 0 s
        fail cell_area_um2: 15931, recorded as 17757 (within 355)
        fail wire_length_um: 8.3223e+05, recorded as 8.0028e+05 (within 1.6e+04)

The ``record`` misses are the hold work itself: 1,826 um2 less cell area and 4% more
wire, from the SRAM clock branches and the routing without 23,000 hold buffers. The
fault ``slvt_repeaters`` no longer made the Vt share fail once the hold buffers were
gone (``runs/faults.rst``), and was replaced by ``slvt_first``. Figures of the run:
setup +23.1 ps at SS and hold +8.9 ps at FF in both modes, port registers within 5.9 ps
of the mean arrival, register skew 19.2 ps, IR drop 0.98% on VDD and 1.10% on VSS,
power 79.1 mW, DRC 0, LVS clean. The own scripts, run after it, all passed: 1,866 hold
buffers, SLVT 10,093 cells (11.1%, against 10,458 and 9.2% on route-8, whose hold
buffers were LVT), fanout 23 at most, scan shift through 8 chains, outline and views.

signoff-7: the recording run (route-13)
---------------------------------------

``make signoff`` from a clean checkout of commit ``5c00f42`` rebuilt the layout,
equal to route-13, and the views. Its sign-off step, run with both ``--release`` and
``--record``, stopped at once::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The full run was then made with ``--record`` alone on the same build. It wrote the
figures of route-13 to ``runs/signoff.csv`` and passed every check but one::

  ERROR rtl          0 of 1 items passed, 64 s
        error run: read_slang: yosys exited with 1: ERROR: Design elaboration failed

The solve margin checker, listed in ``design.json`` with the design's files, reads
four signals of ``joint_estimator`` from a bind into ``input_side``, and the RTL
check reads those files with the module hierarchy kept, which refuses a reference
across a module boundary. The checker left ``design.json`` and now runs in every
four-state run of ``scripts/x_check``. The ``faults`` check caught all nine planted
faults in 229 s. Figures: setup +23.1 ps at SS, hold +8.9 ps at FF, power 79.1 mW,
15,931 um2 of standard cells, 832,226 um of wire.

signoff-8: release 1.0 (route-13)
---------------------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit ``c3d28c8``,
with an empty build folder: synthesis, the layout with its ECO stage (the final DEF
equals route-13's byte for byte), the views, the sign-off run with the release bars,
then the own scripts::

  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  rtl          7 of 7 items passed, 1881 s
  PASS  faults       9 of 9 items passed, 300 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_delivery_cycles=4196 synth_cells=82178 die_area_um2=64373 core_area_um2=62156
    cell_area_um2=15931 wire_length_um=8.3223e+05 power_mw=79.14 period_ns=0.889
    setup_slack_ns=0.023145 hold_slack_ns=0.008898 timed_endpoints=94890 exceptions=9
    excepted_endpoints=932 max_delays_ns=1.489
  SIGNOFF PASS pdcch_frontend: 31 passed; not applicable: frozen, antenna, levels

  X CHECK PASSED: 11 cases
  FANOUT CHECK PASSED: no datapath flop above 24 sinks
  VT CHECK PASSED: SLVT 11.1% of 91156 cells, limit 35%
  SCAN CHECK PASSED: 8 chains, 22931 flops shifted
  hold_classes: PASS (1866 hold buffers in 5 s)
  OUTLINE CHECK PASSED
  VIEW CHECK PASSED

Setup +23.1 ps at SS and hold +8.9 ps at FF in both modes, port registers within 5.9 ps
of the mean arrival, clock skew 19.2 ps, IR drop 0.98% on VDD and 1.10% on VSS, power
79.1 mW, DRC 0, router markers 0, coverage 99.24% of lines and 98.67% of branches,
mutants 30 of 30 and 18 of 20 in control logic (the two listed survivors). The worst
paths are in ``runs/paths.rst``.

signoff-9: release 1.1 record (route-14)
----------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on commit ``9c01b85``, on the first layout with
gated SRAM clocks. It renewed
``runs/signoff.csv``::

  PASS  rebuilt      6 of 6 items passed, 0 s
  PASS  slack        36 of 36 items passed, 280 s
  PASS  clocks       16 of 16 items passed, 881 s
  PASS  power        4 of 4 items passed, 883 s
  PASS  mutants      2 of 2 items passed, 1126 s
  PASS  rtl          7 of 7 items passed, 1323 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       10 of 10 items passed, 183 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pdcch_frontend: 30 passed; not applicable: frozen, antenna, levels, record

  X CHECK PASSED: 11 cases
  FANOUT CHECK PASSED: no datapath flop above 24 sinks
  VT CHECK PASSED: SLVT 4.5% of 90529 cells, limit 35%
  SCAN CHECK PASSED: 8 chains, 22941 flops shifted
  hold_classes: PASS (2156 hold buffers in 3 s)
  OUTLINE CHECK PASSED
  VIEW CHECK PASSED
  SRAM GATE PROOF PASSED: 4 units
  PASS  sram_access: every access of 10 wrappers had its clock edge

Power 50.14 mW on the workload at TT against 79.14 mW at signoff-8, setup +26.2 ps at
SS and hold +11.8 ps at FF in both modes, port registers within 10.2 ps of the mean
arrival, clock skew 24.9 ps, IR drop 0.69% on VDD and 0.86% on VSS, DRC 0, router
markers 0, coverage 99.24% of lines and 98.68% of branches, mutants 29 of 30 and 18 of
20 in control logic. The new survivor is a fault in the tone write queue's flag, which
no bench run reaches and the SRAM gate proof finds (``doc/verification.rst``, SRAM
clock gates).
The five goals of the configuration hold: delivery, die area, power at most 71.2 mW,
setup at least 20 ps and hold at least 8 ps.

signoff-10: first release run of release 1.1 (route-14)
-------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit ``ec03508``,
with an empty build folder: synthesis, the layout with its ECO and threshold voltage
stages (the final DEF equals route-14's byte for byte), the views, the sign-off run
with the release bars, then the own scripts, in 39 min 52 s::

  PASS  rebuilt      6 of 6 items passed, 0 s
  PASS  slack        36 of 36 items passed, 251 s
  PASS  clocks       16 of 16 items passed, 788 s
  PASS  power        4 of 4 items passed, 923 s
  PASS  mutants      2 of 2 items passed, 1120 s
  PASS  rtl          7 of 7 items passed, 1936 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       10 of 10 items passed, 142 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_delivery_cycles=4196 synth_cells=82306 die_area_um2=64373 core_area_um2=62156
    cell_area_um2=15869 wire_length_um=8.1745e+05 power_mw=50.142 period_ns=0.889
    setup_slack_ns=0.026207 hold_slack_ns=0.011805 timed_endpoints=94950 exceptions=9
    excepted_endpoints=932 max_delays_ns=1.489
  SIGNOFF PASS pdcch_frontend: 31 passed; not applicable: frozen, antenna, levels

  X CHECK PASSED: 11 cases
  FANOUT CHECK PASSED: no datapath flop above 24 sinks
  VT CHECK PASSED: SLVT 4.5% of 90529 cells, limit 35%
  SCAN CHECK PASSED: 8 chains, 22941 flops shifted
  hold_classes: PASS (2156 hold buffers in 3 s)
  OUTLINE CHECK PASSED
  VIEW CHECK PASSED
  SRAM GATE PROOF PASSED: 4 units
  PASS  sram_access: every access of 10 wrappers had its clock edge

Its figures equal signoff-9's. The worst paths are in ``runs/paths.rst``. CI of
``ec03508`` then failed one step: the layout check after placement found ``scan_en``
at only 22,341 of the 22,941 scan enable pins, because the placement repair had put a
``CKINVDCx20`` on the scan enable tree and the check's trace followed only ``BUF`` and
``INV`` cells. The scan shift simulation of this run had passed. Commit ``b45ce71``
lets the trace follow every repeater the repair uses, and the release was made again.

signoff-11: release 1.1 (route-14)
----------------------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit ``b45ce71``,
with an empty build folder, in 25 min 4 s. The final DEF equals route-14's byte for
byte, and every figure equals signoff-10's and signoff-9's::

  PASS  rebuilt      6 of 6 items passed, 0 s
  PASS  slack        36 of 36 items passed, 254 s
  PASS  power        4 of 4 items passed, 714 s
  PASS  clocks       16 of 16 items passed, 809 s
  PASS  rtl          7 of 7 items passed, 1019 s
  PASS  mutants      2 of 2 items passed, 1062 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       10 of 10 items passed, 128 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_delivery_cycles=4196 synth_cells=82306 die_area_um2=64373 core_area_um2=62156
    cell_area_um2=15869 wire_length_um=8.1745e+05 power_mw=50.142 period_ns=0.889
    setup_slack_ns=0.026207 hold_slack_ns=0.011805 timed_endpoints=94950 exceptions=9
    excepted_endpoints=932 max_delays_ns=1.489
  SIGNOFF PASS pdcch_frontend: 31 passed; not applicable: frozen, antenna, levels

  X CHECK PASSED: 11 cases
  FANOUT CHECK PASSED: no datapath flop above 24 sinks
  VT CHECK PASSED: SLVT 4.5% of 90529 cells, limit 35%
  SCAN CHECK PASSED: 8 chains, 22941 flops shifted
  hold_classes: PASS (2156 hold buffers in 2 s)
  OUTLINE CHECK PASSED
  VIEW CHECK PASSED
  SRAM GATE PROOF PASSED: 4 units
  PASS  sram_access: every access of 10 wrappers had its clock edge

CI (``.ci/run`` from a fresh clone of ``b45ce71`` with an empty HOME) passed all four
steps in 666 s, the layout check after placement included.

signoff-12: release 1.2 record (route-14 and eco1-1)
----------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on commit ``418214b``, from an empty build
folder: release 1.1's synthesis and layout (the final DEF equals route-14's byte for
byte), its views, ``signoff/pdcch_frontend.toml`` and the own scripts; then the
patched synthesis, the layout ECO (figures of eco1-1, ``runs/eco1.rst``), the ECO's
views, ``signoff/pdcch_frontend_eco1.toml`` and the own scripts on the ECO. Release
1.1's configuration wrote the same 14 figures as signoff-9, so ``runs/signoff.csv``
changed only by the 14 new rows of ``pdcch_frontend_eco1``.

Release 1.1 (route-14)::

  PASS  rebuilt      6 of 6 items passed, 2 s
  PASS  slack        36 of 36 items passed, 861 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       10 of 10 items passed, 486 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pdcch_frontend: 30 passed; not applicable: frozen, antenna, levels, record

Release 1.2 (the ECO layout)::

  PASS  rebuilt      6 of 6 items passed, 3 s
  PASS  bench        16 of 16 items passed, 238 s
  PASS  equiv        6 of 6 items passed, 752 s
  PASS  slack        36 of 36 items passed, 752 s
  PASS  frozen       6 of 6 items passed, 848 s
  PASS  mutants      2 of 2 items passed, 966 s
  PASS  gatesim      24 of 24 items passed, 2122 s
  PASS  rtl          7 of 7 items passed, 3276 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       17 of 17 items passed, 625 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_delivery_cycles=4196 synth_cells=82377 die_area_um2=64373 core_area_um2=62156
    cell_area_um2=15910 wire_length_um=8.2494e+05 power_mw=50.147 period_ns=0.889
    setup_slack_ns=0.025897 hold_slack_ns=0.010057 timed_endpoints=95186 exceptions=9
    excepted_endpoints=976 max_delays_ns=1.489
  SIGNOFF PASS pdcch_frontend_eco1: 31 passed; not applicable: antenna, levels, record

  goals | cells_added 530 (at most 560), cells_removed 249 (at most 249),
          cells_resized 32 (at most 50), cells_moved 0 (at most 0),
          nets_rerouted 1360 (at most 1450)
  frozen | ports, pins, pin_order, outline, placement: 0 changes;
           listed: 0 frozen.except names that match no change

  X CHECK PASSED: 12 cases
  FANOUT CHECK PASSED: no datapath flop above 24 sinks
  VT CHECK PASSED: SLVT 4.7% of 90810 cells, limit 35%
  SCAN CHECK PASSED: 8 chains, 23000 flops shifted
  hold_classes: PASS (2152 hold buffers in 10 s)
  OUTLINE CHECK PASSED
  clock report: PASS (0 faults; port registers within 30 ps, register skew within 30 ps,
    SRAM leads in their windows)
  VIEW CHECK PASSED
  SRAM GATE PROOF PASSED: 4 units
  PASS  sram_access: every access of 10 wrappers had its clock edge
  ECO EQUIVALENCE PASSED

Every other check of both configurations passed as well, and every own script passed
on release 1.1's layout as in signoff-11. On the ECO layout: setup +25.9 ps at SS
(release 1.1: +26.2), hold +10.1 ps at FF (+11.8), in both modes; the worst hold path
is now ``ahb_hwrite`` to the register file's ``write_phase``, an endpoint of the
register decode cone. Port skew 10.2 ps, clock skew 24.9 ps, IR drop 0.69% on VDD and
0.86% on VSS, workload power 50.15 mW at TT (50.14), DRC 0, LVS clean, router markers
0, no signal above M7. Coverage 99.25% of lines and 98.69% of branches, mutants 30 of
30 and 18 of 20 in control logic; the worst delivery of the twelve runs is 4,284 cycles
(``carrier_indicator``). The ECO's clock report gives register skew 23.9 ps at SS and
SRAM leads of 43.6 to 77.6 ps, each within 0.2 ps of route-14's. The views of the
ECO layout equal those committed in ``views/eco1/``.

signoff-13: release 1.2 (route-14 and the ECO layout)
-----------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit ``07f0390``,
with an empty build folder, in 2 h 40 min (9,636 s): release 1.1's synthesis and layout,
its views, its configuration with the release bars and its own scripts; then the
patched synthesis, the layout ECO, the ECO's views, the ECO's configuration with the
release bars and the own scripts on the ECO. The final DEF of release 1.1 equals
route-14's byte for byte (MD5 ``630e8679cc7badf3014a6832e378c800``), and the ECO's final
DEF equals signoff-12's (MD5 ``8e4af4f3bbc18f49a72bb38fe603494d``). Every figure equals
signoff-12's.

Release 1.1 (route-14)::

  PASS  rebuilt      6 of 6 items passed, 2 s
  PASS  slack        36 of 36 items passed, 882 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       10 of 10 items passed, 575 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS pdcch_frontend: 31 passed; not applicable: frozen, antenna, levels

Release 1.2 (the ECO layout)::

  PASS  rebuilt      6 of 6 items passed, 2 s
  PASS  slack        36 of 36 items passed, 818 s
  PASS  frozen       6 of 6 items passed, 946 s
  PASS  rtl          7 of 7 items passed, 3175 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       17 of 17 items passed, 564 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_delivery_cycles=4196 synth_cells=82377 die_area_um2=64373 core_area_um2=62156
    cell_area_um2=15910 wire_length_um=8.2494e+05 power_mw=50.147 period_ns=0.889
    setup_slack_ns=0.025897 hold_slack_ns=0.010057 timed_endpoints=95186 exceptions=9
    excepted_endpoints=976 max_delays_ns=1.489
  SIGNOFF PASS pdcch_frontend_eco1: 32 passed; not applicable: antenna, levels

  X CHECK PASSED: 12 cases
  FANOUT CHECK PASSED: no datapath flop above 24 sinks
  VT CHECK PASSED: SLVT 4.7% of 90810 cells, limit 35%
  SCAN CHECK PASSED: 8 chains, 23000 flops shifted
  hold_classes: PASS (2152 hold buffers in 7 s)
  OUTLINE CHECK PASSED
  clock report: PASS (0 faults; port registers within 30 ps, register skew within 30 ps,
    SRAM leads in their windows)
  VIEW CHECK PASSED
  SRAM GATE PROOF PASSED: 4 units
  PASS  sram_access: every access of 10 wrappers had its clock edge
  ECO EQUIVALENCE PASSED

Every own script on release 1.1's layout passed as well, with the figures of signoff-11.
The run took 2 h 40 min against signoff-11's 25 minutes. It holds two configurations
where signoff-11 held one, but release 1.1's half alone also ran longer here on the same
inputs; the cause was not looked into.

CI (``.ci/run`` with an empty HOME) passed all five steps on two fresh clones of
``418214b``, whose test inputs equal ``07f0390``'s, in 2,474 s and 2,322 s beside the
record and release runs, and on a fresh clone of ``75d20f1`` alone in 2,047 s, over
the 20-minute aim (README, Release 1.2).

signoff-14: release 1.3 record, first attempt (stopped after release 1.1's part)
--------------------------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` on commit ``e79c854``, with the parts in the order
base, eco1, grade. The sign-off command was now version 1.6d. Release 1.1's and 1.2's
synthesis and layouts were rebuilt from scratch (the synthesis script had gained the
``SYNTH_SDC`` setting), and ``scripts/release_defs_check`` found both final DEFs equal
to their records (MD5 ``630e8679cc7badf3014a6832e378c800`` and
``8e4af4f3bbc18f49a72bb38fe603494d``). Release 1.1's part then took 2,558 s and failed
one check::

  PASS  slack        36 of 36 items passed, 324 s
  PASS  power        4 of 4 items passed, 930 s
  PASS  gatesim      22 of 22 items passed, 983 s
  PASS  drc          3 of 3 items passed, 1112 s
  PASS  mutants      2 of 2 items passed, 1180 s
  FAIL  rtl          5 of 6 items passed, 2185 s
        fail registers: 152 of 22031 registers' next states differ from the RTL:
             g_lane[0].u_equalizer_lane.first_llr[0], ... and 147 more
        note: 924 registers of the RTL have no partner: g_lane[1].u_equalizer_lane.group_sum[23], ...
        note: 920 registers of the final netlist have no partner:
             g_lane[0].u_equalizer_lane.bound_copy[0][0][0], ...
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       10 of 10 items passed, 215 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_delivery_cycles=4196 synth_cells=82306 ... power_mw=50.142 period_ns=0.889
    setup_slack_ns=0.026207 hold_slack_ns=0.011805 timed_endpoints=94950 exceptions=9
  SIGNOFF FAIL pdcch_frontend (not signed off): 29 passed; failed: rtl

Every other check passed with signoff-11's figures, and ``runs/signoff.csv`` did not
change. The same netlist passed ``rtl`` (7 of 7 items) in signoff-11 and signoff-13. The
unpaired registers are the bits of unpacked arrays of vectors (the lanes' ``group_sum``,
``combined``, ``shift_copy``, ``signed_mantissa``, ``normalized``, ``normalized_copy``
and ``bound_copy``, the serving writer's ``divisor_copy`` and the REG map builder's
``group_remainder``), which this version's RTL reader names by one flat index
(``group_sum[23]``) while the netlist keeps word and bit (``group_sum[0][23]``); the 152
registers that differ are fed by them. make then stopped, so the ECO's and the speed
grade's parts did not run.

The three configurations now list those arrays under ``[[retimed]]``, so that what they
feed rests on the check's random runs, and ``make final-equivalence`` proves each part's
whole final netlist equal to its RTL with the equivalence checker. On release 1.1's and the ECO's final
databases it gave EQUIVALENT (exit 0) in under a minute each::

  Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants:
    scan_en=0; ... boxes, compared at their pins alone: 10
  PASS  equivalence: netlist of build/flow/orfs/results/asap7/pdcch_frontend/base/6_final.odb equal to the RTL in rtl
  PASS  equivalence: netlist of build/eco1/layout/results/asap7/pdcch_frontend/eco1/6_final.odb equal to the RTL in build/eco1/src/rtl

signoff-15: release 1.3 record, releases 1.1 and 1.2 (the speed grade's part failed)
------------------------------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record SIGNOFF_PARTS="grade eco1 base"`` on commit
``35a5bda`` (the ``[[retimed]]`` entries, and make going on through every part). Both
release DEFs equal their records. The speed grade's part ran first on run 1g2-5's layout
and failed ``equiv`` and ``rtl`` (the same two registers, see ``runs/grade_1g2.rst``),
``gatesim`` (12 of 24 items: the bench failed on the final netlist in every run), and
``power`` and ``ir``, whose workload runs on the final netlist. It was stopped by hand
after 1,350 s, and its figures were not recorded. The other two parts passed, with the
figures of signoff-12 and signoff-13, so ``runs/signoff.csv`` did not change.

Release 1.2 (the ECO layout), 2,274 s with its views and own scripts, beside a CI run
of ten minutes::

  PASS  equiv        6 of 6 items passed, 278 s
  PASS  slack        36 of 36 items passed, 290 s
  PASS  frozen       6 of 6 items passed, 301 s
  PASS  power        4 of 4 items passed, 1232 s
  PASS  mutants      2 of 2 items passed, 1289 s
  PASS  gatesim      24 of 24 items passed, 1373 s
  PASS  drc          3 of 3 items passed, 1454 s
  PASS  ir           2 of 2 items passed, 1510 s
  PASS  rtl          7 of 7 items passed, 1679 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       17 of 17 items passed, 220 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_delivery_cycles=4196 synth_cells=82377 ... power_mw=50.147 period_ns=0.889
    setup_slack_ns=0.025897 hold_slack_ns=0.010057 timed_endpoints=95186 exceptions=9
  SIGNOFF PASS pdcch_frontend_eco1: 31 passed; not applicable: antenna, levels, record

Release 1.1 (route-14), 1,748 s with its views and own scripts, alone::

  PASS  equiv        6 of 6 items passed, 226 s
  PASS  slack        36 of 36 items passed, 298 s
  PASS  power        4 of 4 items passed, 957 s
  PASS  gatesim      22 of 22 items passed, 1104 s
  PASS  drc          3 of 3 items passed, 1179 s
  PASS  mutants      2 of 2 items passed, 1199 s
  PASS  rtl          7 of 7 items passed, 1260 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       10 of 10 items passed, 237 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_delivery_cycles=4196 synth_cells=82306 ... power_mw=50.142 period_ns=0.889
    setup_slack_ns=0.026207 hold_slack_ns=0.011805 timed_endpoints=94950 exceptions=9
  SIGNOFF PASS pdcch_frontend: 30 passed; not applicable: frozen, antenna, levels, record

Every own script passed on both layouts, as in signoff-13 (the ECO's equivalence with
release 1.1 included).

On the length of the runs: release 1.1's configuration took 25 minutes in signoff-11
and its part 29 minutes here, and its slowest checks were ``rtl`` (1,019 s then, 1,260 s
here) and ``mutants``. In signoff-13, release 1.1's ``slack`` alone took 882 s against
254 s in signoff-11; that run, like signoff-12, shared the machine with two CI runs
(see signoff-13), which is the likely cause, though it was not measured apart. make now
prints each part's time.

signoff-16: release 1.3 record, the speed grade
-----------------------------------------------

``make signoff-grade SIGNOFF_ARGS=--record`` on commit ``488db38``, the speed grade's part
of ``make signoff`` alone, on run 1g2-7 with its views rebuilt, in 2,722 s with its own
scripts. It wrote the 14 figures of ``pdcch_frontend_1g2`` to ``runs/signoff.csv``::

  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  bench        16 of 16 items passed, 117 s
  PASS  slack        36 of 36 items passed, 300 s
  PASS  equiv        6 of 6 items passed, 305 s
  PASS  frozen       4 of 4 items passed, 310 s
  PASS  coverage     7 of 7 items passed, 328 s
  PASS  mutants      2 of 2 items passed, 424 s
  PASS  lvs          7 of 7 items passed, 474 s
  PASS  routing      6 of 6 items passed, 785 s
  PASS  power        4 of 4 items passed, 878 s
  PASS  clocks       16 of 16 items passed, 954 s
  PASS  sdc          21 of 21 items passed, 954 s
  PASS  ir           2 of 2 items passed, 1171 s
  PASS  gatesim      24 of 24 items passed, 1186 s
  PASS  drc          3 of 3 items passed, 1187 s
  PASS  rtl          7 of 7 items passed, 2078 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       17 of 17 items passed, 255 s
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_delivery_cycles=4196 synth_cells=83200 die_area_um2=64373 core_area_um2=62156
    cell_area_um2=15915 wire_length_um=8.1795e+05 power_mw=51.602 period_ns=0.833
    setup_slack_ns=0.024375 hold_slack_ns=0.011705 timed_endpoints=95186 exceptions=11
    excepted_endpoints=1214 max_delays_ns=2.322
  SIGNOFF PASS pdcch_frontend_1g2: 31 passed; not applicable: antenna, levels, record

  grade sources: no patch, RTL, bench and model equal release 1.2's
  pin check: every pin and strap of build/1g2/final/pdcch_frontend.def equals release 1.2's table
  lane unit benches: lane_tb and serving_writer_tb passed on the speed grade's RTL
  X CHECK PASSED: 12 cases
  FANOUT CHECK PASSED: no datapath flop above 24 sinks
  VT CHECK PASSED: SLVT 8.2% of 91315 cells, limit 35%
  SCAN CHECK PASSED: 8 chains, 23000 flops shifted
  hold_classes: PASS (1598 hold buffers in 4 s)
  OUTLINE CHECK PASSED
  clock report: PASS (0 faults; port registers within 30 ps, register skew within 30 ps,
    SRAM leads in their windows)
  VIEW CHECK PASSED
  SRAM GATE PROOF PASSED: 4 units
  PASS  sram_access: every access of 10 wrappers had its clock edge

Setup +24.4 ps at SS in both modes (shift +285.2 ps), hold +11.7 ps at FF in both modes
(+30.2 ps at SS, +17.7 ps at TT). Port registers within 9.1 ps of the mean arrival,
clock skew 19.0 ps. IR drop 0.70% on VDD and 0.62% on VSS. Workload power 51.60 mW at
TT; ``make grade-power-breakdown`` reproduces it exactly and gives it by group
(README). Coverage 99.25% of lines and 98.69% of branches, mutants 30 of 30 and 18 of
20 in control logic, worst delivery 4,284 cycles (``carrier_indicator``), DRC 0, LVS
clean, router markers 0, no signal above M7. ``make grade-sram-paths`` with this run's
parasitics gives a write setup slack of at least 35.0 ps at SS (the aggressor memory)
and a write hold of at least 21.5 ps at FF (the statistics memory).

``exceptions=11`` and ``max_delays_ns=2.322`` count the two crossing bounds of the
common constraints (889 ps) beside the speed grade's (833 ps), since the check counts
the commands as written; the timer keeps the later bound only, as the effective
constraints of the run show (``set_max_delay ... 0.833000`` for both directions).

The equivalence checker proves the speed grade's final netlist equal to its RTL (``make
final-equivalence``, EQUIVALENT, exit 0).

signoff-17: release 1.3 (route-14, the ECO layout and the speed grade)
----------------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit ``e6faf06``,
with an empty build folder and the machine to itself, in 2 h 22 min (8,529 s): release
1.1's synthesis and layout and the ECO's layout of release 1.2 (572 s together), the
check of their final DEFs against ``runs/release_defs.tsv``, then the three parts, each
with its views, its configuration with the release bars and its own scripts::

  pass  release 1.1: build/flow/final/pdcch_frontend.def MD5 630e8679cc7badf3014a6832e378c800
  pass  release 1.2: build/eco1/final/pdcch_frontend.def MD5 8e4af4f3bbc18f49a72bb38fe603494d
  RELEASE DEF CHECK PASSED: 2 final DEFs equal their records
  signoff: part base took 1981 s, status 0
  signoff: part eco1 took 2594 s, status 0
  signoff: part grade took 3382 s, status 0
  signoff: every part passed: base eco1 grade

The speed grade's part includes its synthesis and its layout from the RTL to GDS. Its
final DEF equals run 1g2-7's, on which signoff-16 was run, byte for byte (MD5
``776dab8d7b799557f53101f69309e9ba``). The hand-off views that each part built equal
the committed ones in ``views/``, ``views/eco1/`` and ``views/1g2/`` file for file
(compared with ``cmp`` after the run).

Release 1.1 (route-14)::

  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  slack        36 of 36 items passed, 335 s
  PASS  rtl          7 of 7 items passed, 1434 s
  PASS  ir           2 of 2 items passed, 1475 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       10 of 10 items passed, 231 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_delivery_cycles=4196 synth_cells=82306 die_area_um2=64373 core_area_um2=62156
    cell_area_um2=15869 wire_length_um=8.1745e+05 power_mw=50.142 period_ns=0.889
    setup_slack_ns=0.026207 hold_slack_ns=0.011805 timed_endpoints=94950 exceptions=9
    excepted_endpoints=932 max_delays_ns=1.489
  SIGNOFF PASS pdcch_frontend: 31 passed; not applicable: frozen, antenna, levels

Release 1.2 (the ECO layout)::

  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  slack        36 of 36 items passed, 406 s
  PASS  frozen       6 of 6 items passed, 420 s
  PASS  rtl          7 of 7 items passed, 1665 s
  PASS  ir           2 of 2 items passed, 1686 s
  PASS  goals        10 of 10 items passed, 0 s
  PASS  faults       17 of 17 items passed, 334 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_delivery_cycles=4196 synth_cells=82377 die_area_um2=64373 core_area_um2=62156
    cell_area_um2=15910 wire_length_um=8.2494e+05 power_mw=50.147 period_ns=0.889
    setup_slack_ns=0.025897 hold_slack_ns=0.010057 timed_endpoints=95186 exceptions=9
    excepted_endpoints=976 max_delays_ns=1.489
  SIGNOFF PASS pdcch_frontend_eco1: 32 passed; not applicable: antenna, levels

Release 1.3, the speed grade (run 1g2-7)::

  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  PASS  bench        16 of 16 items passed, 125 s
  PASS  slack        36 of 36 items passed, 353 s
  PASS  equiv        6 of 6 items passed, 365 s
  PASS  frozen       4 of 4 items passed, 386 s
  PASS  coverage     7 of 7 items passed, 408 s
  PASS  lvs          7 of 7 items passed, 591 s
  PASS  mutants      2 of 2 items passed, 621 s
  PASS  routing      6 of 6 items passed, 1067 s
  PASS  sdc          21 of 21 items passed, 1139 s
  PASS  gatesim      24 of 24 items passed, 1350 s
  PASS  drc          3 of 3 items passed, 1392 s
  PASS  power        4 of 4 items passed, 1415 s
  PASS  ir           2 of 2 items passed, 1605 s
  PASS  rtl          7 of 7 items passed, 2375 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  faults       17 of 17 items passed, 314 s
  PASS  record       16 of 16 items passed, 0 s
  figures: bench_delivery_cycles=4196 synth_cells=83200 die_area_um2=64373 core_area_um2=62156
    cell_area_um2=15915 wire_length_um=8.1795e+05 power_mw=51.602 period_ns=0.833
    setup_slack_ns=0.024375 hold_slack_ns=0.011705 timed_endpoints=95186 exceptions=11
    excepted_endpoints=1214 max_delays_ns=2.322
  SIGNOFF PASS pdcch_frontend_1g2: 32 passed; not applicable: antenna, levels

  grade sources: no patch, RTL, bench and model equal release 1.2's
  pin check: every pin and strap of build/1g2/final/pdcch_frontend.def equals release 1.2's table
  lane unit benches: lane_tb and serving_writer_tb passed on the speed grade's RTL
  X CHECK PASSED: 12 cases
  FANOUT CHECK PASSED: no datapath flop above 24 sinks
  VT CHECK PASSED: SLVT 8.2% of 91315 cells, limit 35%
  SCAN CHECK PASSED: 8 chains, 23000 flops shifted
  hold_classes: PASS (1598 hold buffers in 5 s)
  OUTLINE CHECK PASSED
  clock report: PASS (0 faults; port registers within 30 ps, register skew within 30 ps,
    SRAM leads in their windows)
  VIEW CHECK PASSED
  SRAM GATE PROOF PASSED: 4 units
  PASS  sram_access: every access of 10 wrappers had its clock edge

Each configuration's ``record`` check compared its figures with ``runs/signoff.csv``
and found them equal: release 1.1's and 1.2's with signoff-9 and signoff-12, the speed
grade's with signoff-16. Every own script passed on all three layouts, with the figures
of signoff-11 (release 1.1), signoff-13 (release 1.2, the ECO's equivalence with
release 1.1 included) and signoff-16 (the speed grade). The part times are longer than
in the record runs (base 1,981 s against 1,748 s in signoff-15, eco1 2,594 s against
2,274 s); the speed grade's 3,382 s holds its synthesis and layout, which signoff-16's
2,722 s did not. The times beside the checks are when each ended, from the start of
its configuration's run; the checks run side by side. The last to end was ``ir`` in
release 1.1's run (1,475 s), ``ir`` in release 1.2's (1,686 s) and ``rtl`` in the
speed grade's (2,375 s).

signoff-18: release 1.4 record, the compact derivative
------------------------------------------------------

``make signoff-compact SIGNOFF_ARGS=--record`` on commit ``3d8196b``, the derivative's
part of ``make signoff`` alone, on run compact-1 rebuilt on a new machine (its views
rebuilt equal to ``views/compact`` byte for byte), in 3,000 s with its views. It wrote
the 14 figures of ``pdcch_frontend_compact`` to ``runs/signoff.csv``. Every check passed
but ``faults``, where the planted fault ``release_def_changed`` could not run: its
command, the release DEF check, now also reads release 1.3's final DEF, which the
fault's copy of the project lacked (the project is over 3 GB, so large built files are
copied only when named)::

  PASS  rebuilt      6 of 6 items passed, 1 s
  PASS  lock         3 of 3 items passed, 1 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 53 s
  PASS  size         2 of 2 items passed, 61 s
  PASS  grid         7 of 7 items passed, 68 s
  PASS  structure    7 of 7 items passed, 77 s
  PASS  bench        16 of 16 items passed, 120 s
  PASS  macros       11 of 11 items passed, 140 s
  PASS  crossings    7 of 7 items passed, 207 s
  PASS  design       14 of 14 items passed, 262 s
  PASS  equiv        6 of 6 items passed, 293 s
  PASS  parasitics   3 of 3 items passed, 309 s
  PASS  electrical   13 of 13 items passed, 309 s
  PASS  corners      11 of 11 items passed, 317 s
  PASS  slack        36 of 36 items passed, 318 s
  PASS  frozen       2 of 2 items passed, 325 s
  PASS  coverage     7 of 7 items passed, 336 s
  PASS  lvs          7 of 7 items passed, 480 s
  PASS  routing      6 of 6 items passed, 854 s
  PASS  exceptions   3 of 3 items passed, 1092 s
  PASS  clocks       16 of 16 items passed, 1093 s
  PASS  constrained  19 of 19 items passed, 1093 s
  PASS  sdc          21 of 21 items passed, 1094 s
  PASS  power        4 of 4 items passed, 1138 s
  PASS  mutants      2 of 2 items passed, 1157 s
  PASS  gatesim      24 of 24 items passed, 1169 s
  PASS  drc          3 of 3 items passed, 1183 s
  PASS  ir           2 of 2 items passed, 1252 s
  PASS  rtl          7 of 7 items passed, 2565 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        5 of 5 items passed, 0 s
  ERROR faults       20 of 21 items passed, 236 s
          error release_def_changed: the command fails without the fault: RELEASE DEF CHECK
          FAILED: build/1g2/final/pdcch_frontend.def (release 1.3) is missing
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_delivery_cycles=4196 synth_cells=82377 die_area_um2=52920 core_area_um2=50911
    cell_area_um2=16169 wire_length_um=8.0067e+05 power_mw=50.835 period_ns=0.889
    setup_slack_ns=0.027482 hold_slack_ns=0.011767 timed_endpoints=95826 exceptions=9
    excepted_endpoints=976 max_delays_ns=1.489
  SIGNOFF FAIL pdcch_frontend_compact (not signed off): 30 passed; failed: faults; not
    applicable: antenna, levels, record

Commit ``9720655`` adds release 1.3's final DEF to that fault's files, in the speed
grade's configuration as well, whose copy of the fault had the same gap since
``runs/release_defs.tsv`` gained release 1.3's row. ``signoff run --only faults`` then
passed on both (derivative 21 of 21 in 246 s, speed grade 17 of 17 in 268 s, each with
its own output folder). The whole derivative's part is signed off by the release run
below, not by this record run.

The own scripts, ``make own-checks-compact`` on the same build::

  compact sources: RTL, bench and model equal release 1.2's
  pin check (release 1.2's edge and order, and the derivative's own table): passed
  lane unit benches: lane_tb and serving_writer_tb passed on the derivative's RTL
  X CHECK PASSED: 12 cases
  FANOUT CHECK PASSED: no datapath flop above 24 sinks
  VT CHECK PASSED: SLVT 3.6% of 93074 cells, limit 35%
  SCAN CHECK PASSED: 8 chains, 23000 flops shifted
  hold_classes: PASS (2729 hold buffers in 4 s)
  OUTLINE CHECK PASSED
  SPARE CHECK PASSED: 1280 spares in 80 groups, 0 used
  (spare ECO trial) SPARE CHECK PASSED: 1280 spares in 80 groups, 1 used
  clock report: PASS (0 faults; port registers within 30 ps, register skew within 30 ps,
    SRAM leads in their windows)
  VIEW CHECK PASSED
  SRAM GATE PROOF PASSED: 4 units
  PASS  sram_access: every access of 10 wrappers had its clock edge

Setup +27.5 ps at SS in both modes (shift +230.8 ps), hold +11.8 ps at FF in both modes
(+30.0 ps at SS, +17.4 ps at TT). Port registers within 6.6 ps of the mean arrival,
clock skew 27.5 ps, clock slew 28.4 ps at most. IR drop 0.64% on VDD and 0.60% on VSS.
Workload power 50.84 mW at TT; ``make compact-power-breakdown`` reproduces it exactly
and gives it by group (README). Coverage 99.25% of lines and 98.69% of branches,
mutants 30 of 30 and 18 of 20 in control logic (survivors 107 and 108, the two of the
equalizer control that the verification guide lists), delivery 4,196 cycles on ``workload``, DRC 0,
LVS clean, no signal above M7. The ``rtl`` check paired the registers behind
``[[retimed]]`` only by its random cycles (580 of 68,202 compare points), as it did on
release 1.2; the derivative's synthesized netlist equals release 1.2's byte for byte
(MD5 ``5cf8d557ac099edc8ea30f7e065ca960``), so the entry stands for the same reason.

The equivalence checker proves the derivative's final netlist, spares included, equal
to its RTL (``make final_equivalence_compact``, EQUIVALENT, exit 0): the 160 spare flops
are registers that no output sees.

signoff-19: release 1.4 (route-14, the ECO layout, the speed grade and the compact part)
----------------------------------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--release`` from a clean checkout of commit ``ef49e7e`` with
an empty build folder, in 3 h 41 min (13,282 s): each part's synthesis and layout, the
release DEF check, then the four parts. The three earlier releases' final DEFs equalled
their records (``RELEASE DEF CHECK PASSED: 3 final DEFs equal their records``), and the
compact part's final DEF equals compact-1's (MD5 ``1822df7c1b1477f79038cd705d346053``)::

  SIGNOFF PASS pdcch_frontend: 30 passed; not applicable: lock, frozen, antenna, levels
  signoff: part base took 2676 s, status 0
  SIGNOFF PASS pdcch_frontend_eco1: 31 passed; not applicable: lock, antenna, levels
  signoff: part eco1 took 3328 s, status 0
  SIGNOFF PASS pdcch_frontend_1g2: 31 passed; not applicable: lock, antenna, levels
  signoff: part grade took 2928 s, status 0
  SIGNOFF PASS pdcch_frontend_compact: 31 passed; not applicable: lock, antenna, levels
  signoff: part compact took 3237 s, status 0
  signoff: every part passed: base eco1 grade compact

Each configuration's ``record`` check passed 16 of 16 items against ``runs/signoff.csv``:
release 1.1's and 1.2's figures equal signoff-9's and signoff-12's, the speed grade's
signoff-16's and the compact part's signoff-18's. The compact part's ``faults`` check
passed 21 of 21 (signoff-18 had lacked one file there). Every own script passed on all
four layouts; the compact part's own scripts::

  compact sources: RTL, bench and model equal release 1.2's
  pin check: every signal pin of build/compact/final/pdcch_frontend.def is on release
    1.2's edge, in its order, with its layer and shape
  pin check: every pin and strap of build/compact/final/pdcch_frontend.def equals the
    derivative's table
  lane unit benches: lane_tb and serving_writer_tb passed on the derivative's RTL
  X CHECK PASSED: 12 cases
  FANOUT CHECK PASSED: no datapath flop above 24 sinks
  VT CHECK PASSED: SLVT 3.6% of 93074 cells, limit 35%
  SCAN CHECK PASSED: 8 chains, 23000 flops shifted
  hold_classes: PASS (2729 hold buffers in 5 s)
  OUTLINE CHECK PASSED
  SPARE CHECK PASSED: 1280 spares in 80 groups, 0 used
  (the spare ECO trial passed: no failure line)
  clock report: PASS (0 faults; port registers within 30 ps, register skew within 30 ps,
    SRAM leads in their windows)
  VIEW CHECK PASSED
  SRAM GATE PROOF PASSED: 4 units
  PASS  sram_access: every access of 10 wrappers had its clock edge

The part times are longer than in the record runs (base 2,676 s against 1,981 s in
signoff-17; the compact part's 3,237 s against signoff-18's 3,000 s), and each holds its
part's make of the views; the ``rtl`` check is the last to end in each part (about
2,600 s). ``make eco1-power-breakdown`` on this run's build of release 1.2 gives its
power by group, 50.147 mW as sign-off gives it (README).

signoff-20: release 1.5 (the four repaired parts, record run)
-------------------------------------------------------------

``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit ``5a8af15``, whose
build folder held only that checkout's four layouts (made there with ``make final``,
``eco1-final``, ``grade-final`` and ``compact-final``). The four final DEFs equalled
their records (``RELEASE DEF CHECK PASSED: 4 final DEFs equal their records``). A first
attempt with ``--release --record`` stopped in each part with ``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``::

  SIGNOFF FAIL pdcch_frontend (not signed off): 28 passed; failed: rtl; not applicable:
    lock, frozen, antenna, levels, record
  signoff: part base took 2913 s, status 2
  SIGNOFF PASS pdcch_frontend_eco1: 30 passed; not applicable: lock, antenna, levels, record
  signoff: part eco1 took 2078 s, status 0
  SIGNOFF PASS pdcch_frontend_1g2: 30 passed; not applicable: lock, antenna, levels, record
  signoff: part grade took 3131 s, status 0

Release 1.1's ``rtl`` check ended in an error after 2,507 s: "nothing behind [[retimed]]
changed in the random cycles (g_lane[0].u_equalizer_lane.first_llr[0],
g_lane[0].u_equalizer_lane.first_llr[10], g_lane[0].u_equalizer_lane.first_llr[11] and
149 more); check the design's clocks and each reset's level". Release 1.2's part, the same
RTL with the carrier indicator, passed that check. The cause was not found. Its own
checks did not run, because make stopped at the failed sign-off. The own checks of
release 1.2's part passed, the final-netlist proof included (EQUIVALENT), and those of
the 1.2 GHz part likewise. The compact part gave ``SIGNOFF PASS pdcch_frontend_compact: 30 passed`` in 2,963 s
(setup +25.3 ps, hold +12.3 ps, 50.92 mW, IR 0.54% and 0.51%, 30 of 30 and 18 of 20
mutants), and every own check passed, its proof included. Figures (sign-off, TT power on the workload):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - pdcch_frontend
     - pdcch_frontend_eco1
     - pdcch_frontend_1g2
   * - Setup at SS, hold at FF
     - +26.5, +11.7 ps
     - +26.5, +10.6 ps
     - +23.0, +11.9 ps
   * - Power
     - 50.18 mW
     - 50.18 mW
     - 52.04 mW
   * - IR drop VDD, VSS
     - 0.76%, 0.58%
     - 0.76%, 0.58%
     - 0.78%, 0.72%
   * - Coverage, lines and branches
     - 99.26%, 98.71%
     - 99.26%, 98.72%
     - 99.26%, 98.72%
   * - Mutants, all and control
     - 29 of 30, 18 of 20
     - 30 of 30, 18 of 20
     - 30 of 30, 18 of 20
