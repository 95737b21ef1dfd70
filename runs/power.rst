Workload power
==============

The sign-off power figure is the workload power at TT: every leaf cell's
internal, switching and leakage power from the timer, with the activity of the
bench run ``workload`` on every pin and the TT parasitics, plus a fixed power
per SRAM that the sign-off configuration sets for the grid analysis (4.0 mW per
256x256 and 2.5 mW per 256x128 macro). ``make power-breakdown`` repeats that
computation on a sign-off build folder and splits it. You point it at the build
with ``POWER_RUN`` (by default ``build/signoff/full``)::

  make power-breakdown POWER_RUN=<build/signoff/full of the run>

It runs the timer once at TT and once on the same netlist with the SS cell
libraries and SS parasitics, two threads each, and writes its report to
``build/power/breakdown.txt``. The SRAMs keep their typical views at SS, as the
kit has no other. The report fails when its total is more than 0.1% from the
sign-off figure ``power_mw``, and on a missing input or an unparsed line.

Release 1.0 breakdown (route-13, signoff-8)
-------------------------------------------

On the build folder of the release run signoff-8 (commit ``c3d28c8``, layout
route-13) the target took 3 min 46 s. Figures marked (e) rest on the kit's typical-only
SRAM views and are estimates.

The total and each kind equal the sign-off figures::

  pass  total: 79.1400 mW against sign-off 79.1400 mW (0.0000%)
  pass  internal: 41.6679 mW against sign-off 41.6679 mW (0.0000%)
  pass  switching: 4.9443 mW against sign-off 4.9443 mW (0.0000%)
  pass  leakage: 1.5278 mW against sign-off 1.5278 mW (0.0000%)

The check was seen to fail on a copy of the TT table without the line of
``u_llr_ram_2.u_macro``, which also takes one macro's fixed 2.5 mW away::

  FAIL  total: 73.4847 mW against sign-off 79.1400 mW (7.1458%)
  POWER FAILED: total 73.4847 mW differs from the sign-off figure 79.1400 mW by more than 0.1%

Note that no single standard cell reaches 0.1% of the total (the largest, a
clock buffer, draws 0.031 mW), so the check finds a missing macro, a wrong
library or missing activity, not one missing cell.

Power by group
~~~~~~~~~~~~~~

Clock tree cells are the buffers and inverters found on the way from
``core_clk`` and ``fabric_clk`` to the register, gate and SRAM clock pins. Hold
buffers and repeaters are the cells that the repair steps inserted (``hold*``,
and ``rebuffer*``, ``load_slew*``, ``input*``, ``output*``, ``port_buffer*``).
The 153,340 fill, decap and tap cells draw nothing and are left out.

==================================  =======  ========  =========  =======  ======  =====
Group at TT (mW)                      Cells  Internal  Switching  Leakage   Total  Share
==================================  =======  ========  =========  =======  ======  =====
SRAM macros, model (e)                   10    30.242      0.077    1.289  31.608  39.9%
SRAM macros, fixed power                                                   31.000  39.2%
Registers                            22,931     8.691      0.500    0.070   9.261  11.7%
Clock tree buffers and inverters      1,071     1.689      2.974    0.006   4.669   5.9%
Combinational logic                  60,281     0.806      1.115    0.117   2.038   2.6%
Repeaters                             4,915     0.056      0.241    0.043   0.340   0.4%
Hold buffers                          1,866     0.138      0.032    0.002   0.173   0.2%
Clock gates                              92     0.047      0.004    0.000   0.051   0.1%
Total                                91,166    41.668      4.944    1.528  79.140
==================================  =======  ========  =========  =======  ======  =====

The SRAMs rank first with 62.6 mW, but 31.0 mW of it is the fixed power, which
no change to the design moves, so the reducible total is 48.1 mW. The 10% aim
(71.2 mW) asks for 7.9 mW of it. The SRAM models' own 31.6 mW is almost all
clock: each macro view charges 1.345 pJ per clock transition, 3.02 mW at the
workload's 1.124 GHz, whatever the macro does. Registers come next, and of
their 9.26 mW the 4,882 ungated bits draw 7.29 mW (1.49 uW a bit, against
0.11 uW for the 18,049 bits behind gates).

Leakage at SS
~~~~~~~~~~~~~

================================  ======  ======
Leakage (mW)                          TT      SS
================================  ======  ======
SRAM macros (e, TT view at SS)     1.289   1.289
Combinational logic                0.118   0.916
Registers                          0.070   0.610
Repeaters                          0.043   0.288
Clock tree buffers and inverters   0.006   0.065
Hold buffers                       0.002   0.023
Clock gates                        0.000   0.003
Total                              1.528   3.195
================================  ======  ======

The cells leak 0.24 mW at TT and 1.91 mW at SS (0.63 V, 100 C).

SRAM clock edges against accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro clock pin sees every core clock edge. A read is a cycle with
``ce_in`` high and ``we_in`` low, and a write a cycle with both high, counted
from the pins' duty at the edge rate. The report checks the reads against the
enable duty of the wrapper's read capture gate, and they agree for all ten.
Edges, reads and writes are in millions per second. The last column is the
model's internal power if the macro were clocked only on its accesses.

================  =====  =====  ======  =====  =============  ==============
Wrapper           Edges  Reads  Writes  Idle   Internal (mW)  At access (mW)
================  =====  =====  ======  =====  =============  ==============
u_aggressor_ram   1,124  205.9    12.9  80.5%      3.026 (e)       0.589 (e)
u_statistics_ram  1,124   72.9    47.2  89.3%      3.026 (e)       0.324 (e)
u_llr_ram_2       1,124   49.8    12.5  94.5%      3.024 (e)       0.168 (e)
u_serving_ram     1,124   49.8     6.4  95.0%      3.024 (e)       0.151 (e)
u_llr_ram_0       1,124   21.6    12.5  97.0%      3.024 (e)       0.092 (e)
u_llr_ram_1       1,124   21.6    12.4  97.0%      3.024 (e)       0.092 (e)
u_tone_ram_0      1,124   12.5    13.9  97.6%      3.023 (e)       0.071 (e)
u_tone_ram_1      1,124   12.4    13.9  97.7%      3.023 (e)       0.071 (e)
u_tone_ram_2      1,124   12.4    13.9  97.7%      3.023 (e)       0.071 (e)
u_tone_ram_3      1,124   12.5    13.9  97.6%      3.023 (e)       0.071 (e)
Total                                             30.242 (e)        1.70 (e)
================  =====  =====  ======  =====  =============  ==============

Clocking the macros only on access would take 28.5 mW (e) off the model power.

Register bits behind clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register is gated when a clock gate stands between it and the port. The duty
is each gate's enable duty weighted by the bits directly behind it.

=======================  =====  ======  =======  =====  ==========  ============
Unit                     Gates   Gated  Ungated   Duty  Gated (mW)  Ungated (mW)
=======================  =====  ======  =======  =====  ==========  ============
u_candidate_combiner        35   7,362    1,210   3.4%       0.491         1.655
u_input_side                 4   1,912    2,260  17.1%       0.691         3.720
u_equalizer_control         25   2,829    1,058   2.4%       0.155         1.501
u_serving_writer             1   1,421       83   1.2%       0.044         0.117
g_lane[0]                    6   1,090       26   7.4%       0.236         0.040
g_lane[1]                    6   1,090       26   7.4%       0.227         0.040
SRAM wrappers (10)          10   1,433       10   3.3%       0.124         0.014
u_register_file              2     348       99   0.1%       0.001         0.050
u_config_shadow              2     348       76   0.0%       0.001         0.107
u_phase_sequencer            1     216       30   0.1%       0.001         0.042
Reset synchronizers          0       0        4      -       0.000         0.004
Total                       92  18,049    4,882              1.971         7.290
=======================  =====  ======  =======  =====  ==========  ============

The largest gates and their enable duty follow. The report lists all 92.

================================================================  =====  ==========
Gate                                                               Bits  Enable
================================================================  =====  ==========
``u_candidate_combiner.u_rate_dematcher``, 30 soft buffer groups  5,760  0 to 0.32%
``u_serving_writer.u_clock_gate``                                 1,421       1.19%
``u_candidate_combiner.u_llr_gather.u_beat_clock_gate``           1,261       4.28%
``u_equalizer_control.u_operand_clock_gate``                      1,156       4.43%
``u_input_side.u_joint_estimator.u_solver_gate``                    914       9.34%
``u_input_side.u_joint_estimator.u_correlate_gate``                 690      25.50%
``g_lane[*].u_equalizer_lane.u_pipeline_gate``                      330       8.89%
``g_lane[*].u_equalizer_lane.u_input_gate``                         286       4.48%
``u_input_side.u_joint_estimator.u_accumulate_gate``                256      25.20%
``u_phase_sequencer.u_phase_gate``                                  216       0.05%
``u_candidate_combiner.u_rate_dematcher.u_advance_clock_gate``      142     100.00%
``u_candidate_combiner.u_soft_output_buffer.u_spare_clock_gate``     36     100.00%
================================================================  =====  ==========

Two gates are enabled through the whole workload and save nothing on it: the
rate dematcher's advance gate, and the spare register of the soft value
buffer, which stays free because ``soft_ready`` is held high.

Ungated register banks
~~~~~~~~~~~~~~~~~~~~~~

A bank is the registers of one name without the bit index. The toggle rate is
the output changes per bit per clock cycle.

========================================================  =====  =======  ==========
Bank on the ungated ``core_clk`` tree                      Bits  Toggles  Power (mW)
========================================================  =====  =======  ==========
``u_candidate_combiner.u_llr_gather.queue``                 512    0.78%       0.693
``u_input_side.u_canceller.u_write_queue.entry_data``       404    1.10%       0.563
``u_input_side.u_canceller.assembly``                       144    2.30%       0.198
``u_equalizer_control.u_reg_map_builder.map_write_data``    128    0.22%       0.181
``u_equalizer_control.u_reg_map_builder.accumulator``       113    0.47%       0.160
``u_input_side.u_canceller.cancel_data_copy``                96   48.14%       0.246
``u_input_side.u_canceller.estimate_word``                   96    6.06%       0.149
``u_input_side.u_tone_input.delay_data``                     96   48.14%       0.227
``u_candidate_combiner.u_search_space.partial``              83    0.00%       0.110
``u_input_side.u_tone_input.symbol_config``                  66    0.00%       0.094
``u_candidate_combiner.u_llr_gather.low_half``               64    0.00%       0.091
``u_candidate_combiner.u_rate_dematcher.null_columns``       64    0.00%       0.087
========================================================  =====  =======  ==========

Of the ungated registers, 397 banks with 4,067 bits change in under 5% of
cycles and draw 5.58 mW. The banks near 48% carry tones, which arrive in 98.5%
of the workload's cycles (``tone_valid``), so gating gains nothing there.

Clock tree
~~~~~~~~~~

===============================  =======  ==========
Part of the tree                 Buffers  Power (mW)
===============================  =======  ==========
Ungated tree to registers            240       3.581
Below clock gates                    792       0.611
SRAM clock branches                   39       0.477
===============================  =======  ==========

An SRAM branch is a net that leads only to SRAM clock pins. The ten nets that
draw most (switching of the net and internal power of its driver) are leaf and
trunk nets of the ungated tree at 0.025 to 0.031 mW each, so the tree's power
is spread over its 240 ungated buffers and no single net stands out:

========================  =======  =====  =========  ========  =====
Net (mW)                  Driver   Loads  Switching  Internal  Total
========================  =======  =====  =========  ========  =====
clknet_leaf_171_core_clk  BUFx24      49      0.018     0.013  0.031
clknet_leaf_46_core_clk   BUFx24      41      0.017     0.013  0.030
clknet_2_0__f_core_clk    BUFx16f      9      0.020     0.009  0.029
clknet_leaf_92_core_clk   BUFx24      28      0.014     0.013  0.027
clknet_2_1__f_core_clk    BUFx16f      7      0.018     0.009  0.027
clknet_leaf_121_core_clk  BUFx16f     52      0.018     0.009  0.027
clknet_6_5__f_core_clk    BUFx16f     10      0.017     0.009  0.026
clknet_leaf_152_core_clk  BUFx24      37      0.013     0.013  0.025
clknet_leaf_99_core_clk   BUFx16f     42      0.017     0.009  0.025
clknet_leaf_151_core_clk  BUFx24      34      0.013     0.013  0.025
========================  =======  =====  =========  ========  =====

Levers
~~~~~~

The figures rank the levers of release 1.1 as follows:

#. Access-enabled clock gates in the SRAM wrappers: up to 28.5 mW (e) of model
   power, and part of the 0.48 mW of the SRAM clock branches. This alone is
   more than three times the 7.9 mW that the aim needs.
#. Gates on the ungated register banks of low duty: 5.58 mW in banks that
   change in under 5% of cycles, led by the LLR gather queue, the tone write
   queue and the REG map builder. Gating them also moves leaves out of the
   ungated tree (3.58 mW).
#. Clock tree buffer sizes and leaf fanout: 4.67 mW in all, 2.97 mW of it
   switching on wires and clock pins.
#. Data gating: at most the 1.12 mW of combinational switching and 0.50 mW of
   register data switching, and the busiest datapaths carry valid tones.
#. Vt and size recovery: the cells leak 0.24 mW at TT, so the gain on the
   workload power is small.

Not measured
~~~~~~~~~~~~

- Glitch power. The activity comes from a simulation without cell delays.
- Real SRAM energy. The views charge one energy per clock transition and almost
  none per read or write, so the SRAM figures and the gate's gain are
  estimates, and the macros' SS leakage is their TT figure.
- The enable that a gate on an ungated bank would get. The output toggle rate
  is only its lower bound.
- The nets from the ``core_clk`` and ``fabric_clk`` ports to the first tree
  buffer, which have no driving cell and are outside the sign-off total.
- The power of the gates and enable registers that a change would add.

Release 1.1 (route-14, signoff-9)
---------------------------------

The levers were taken in the order above, as far as the aim needed them. Route-14 is
the first layout with gated SRAM clocks and the threshold voltage stage; signoff-9 is
its full sign-off run, and ``make power-breakdown`` on its build folder reproduces its
50.142 mW exactly. The figures of the stage before the recovery come from the same
tables with the database of the ECO stage (``POWER_DATABASE``, after a round trip
through DEF, since the two layout tools write different database revisions)::

  make power-breakdown POWER_RUN=build/signoff/full
  make power_tt power_ss POWER_DATABASE=<5_eco.odb as OpenROAD database> \
    POWER_FOLDER=build/power_before_recovery

============================  ========  ===========  ===========
Workload power at TT (mW)     route-13  route-14,    route-14
                                        before the   (signoff-9)
                                        recovery
============================  ========  ===========  ===========
SRAM macros, model (e)          31.608                     3.108
SRAM macros, fixed power        31.000       31.000       31.000
Registers                        9.261                     9.225
Clock tree buffers               4.669                     4.254
Combinational logic              2.038                     1.975
Repeaters                        0.340                     0.361
Hold buffers                     0.173                     0.159
Clock gates                      0.051                     0.061
Internal                        41.668       13.008       12.986
Switching                        4.944        4.702        4.697
Leakage                          1.528        1.529        1.459
Total                           79.140       50.239       50.142
============================  ========  ===========  ===========

The aim of at most 71.2 mW is met with 21.1 mW to spare, and the sign-off run holds it
as a goal.

SRAM clock gates
~~~~~~~~~~~~~~~~

The gates took 28.5 mW (e) of SRAM model power away, as the breakdown of release 1.0
predicted: each macro now sees only the edges of its accesses and the few cycles where
its flag is wider (the verification page, SRAM clock gates, counts them). The clock
tree lost 0.4 mW with the SRAM branches, which now toggle behind their gates. The ten
gates and their enable registers add 0.010 mW and 10 flops.

============================  ======  =========  ========  ==========
SRAM (route-14)               Edges   Edges on   Accesses  Model (e)
                              (M/s)   workload             (mW)
============================  ======  =========  ========  ==========
``u_aggressor_ram``            218.8     10,199    10,199       0.592
``u_statistics_ram``           120.5      5,618     5,600       0.328
``u_llr_ram_2``                 63.1      2,940     2,904       0.172
``u_serving_ram``               56.3      2,622     2,622       0.153
``u_llr_ram_0``, ``_1``         38.8      1,808     1,590       0.106
``u_tone_ram_0`` to ``_3``      26.4      1,232     1,232       0.072
============================  ======  =========  ========  ==========

The edge rates come from the gate-level activity of signoff-9, and the counts from
``scripts/sram_access`` on the RTL (``u_llr_ram_1`` and the tone RAMs differ from the
rows' first macro by up to three accesses). The breakdown now counts reads and writes
per core clock cycle rather than per macro clock edge, which was the same thing before
the gates, and finds that clocking the macros only on their accesses would save a
further 0.03 mW (e).

The gate moves each macro's tap about one tree level up, and the gate's enable is
checked at the gate, which is clocked some 190 ps before the register mean. The table
gives the worst paths of each macro on route-14 (``make sram-paths``, with the
parasitics of signoff-9 and the functional constraints): setup at SS and hold at FF of
the write paths into the macro, of the gate's enable and of the path into its enable
register.

============================  =============  =============  =============
Slack (ps), SS setup /        Write paths    Gate enable    Enable
FF hold                                                     register
============================  =============  =============  =============
``u_aggressor_ram``            40.2 / 26.1   452.5 / 177.2   289.3 / 54.3
``u_statistics_ram``           62.7 / 22.6   439.1 / 192.5   438.9 / 72.2
``u_serving_ram``             334.3 / 23.2   505.9 / 153.3   339.8 / 61.6
``u_llr_ram_0``               152.3 / 52.5   505.0 / 154.5    90.6 / 54.1
``u_llr_ram_1``               142.3 / 52.2   508.4 / 155.3    98.6 / 59.0
``u_llr_ram_2``               411.0 / 19.2   489.3 / 163.2   437.2 / 57.4
``u_tone_ram_0``              176.3 / 30.9   485.1 / 163.2   303.0 / 56.6
``u_tone_ram_1``              157.4 / 38.7   520.0 / 143.2   343.4 / 42.5
``u_tone_ram_2``              120.3 / 29.4   543.6 / 131.6   295.7 / 58.0
``u_tone_ram_3``               73.4 / 26.6   575.3 / 101.0   303.8 / 40.2
============================  =============  =============  =============

The gate's enable keeps over 430 ps at SS, so DR-12 is answered with room. The paths
into the enable registers of the LLR RAMs are the tightest (91 and 99 ps), because
their flags are the deepest (12 to 13 levels). The write paths of the aggressor memory
keep 40.2 ps with a lead of 43.4 ps.

Threshold voltage stage
~~~~~~~~~~~~~~~~~~~~~~~

The stage after the ECO (``flow/vt_recovery.tcl``) swapped 7,062 SLVT logic cells to
LVT on route-14 and took back 103 that left a path under the 20 ps floor. It gave
0.097 mW of workload power and 0.409 mW of SS leakage (3.195 to 2.786 mW, the cells
alone 1.906 to 1.497 mW), for 5.6 ps of setup in the layout's own timing (25.6 to
20.0 ps). Sign-off then read +26.2 ps. SLVT cells fell from 11.1% of the cells on
route-13 to 4.5%.

Levers not taken
~~~~~~~~~~~~~~~~

The SRAM gates and the threshold voltage stage met the aim with 21.1 mW to spare, so
the other levers stay for a later release, with these ceilings on route-14:

- Gates on the ungated register banks of low duty, at most 5.6 mW (4,892 ungated bits
  draw 7.3 mW). Each needs an RTL change whose enable is timed through the clock tree
  step before it lands (DR-18).
- Clock tree buffer sizes and leaf fanout, 4.25 mW in all. A change there moves every
  SRAM tap and lead (DR-17, DR-19).
- Data gating, at most about 1.6 mW of switching.

The fixed SRAM power of 31.0 mW, which the sign-off configuration adds for the grid
analysis, is now 62% of the total, and no design change moves it.
