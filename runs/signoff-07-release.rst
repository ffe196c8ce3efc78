Release 1.1
===========

Release 1.1 keeps release 1.0's RTL, testbench and die outline, places every pin from a committed plan, weighs
each lane's own nets in global placement (the run record "Lanes placed as units") and runs the leakage ECO on to
a bound of 200 rounds. This record gives the record runs, the power against release 1.0, the ECO, the timing
margins, the release runs and the DRC draws.

Records first
-------------

The recorded figures were written by ``signoff run --record --only
lock,bench,size,placement,slack,routing,power,sdc,exceptions,constrained,goals``, one run for each
configuration, on the layouts of route-w3 and eco-w3 (commit ``2c45b92``; the layout files of ``9dabd8b`` are the
same), and committed as ``9dabd8b``. The goals are in both runs, because the ECO's leakage goal is a formula
whose figure the record must hold.

.. code-block:: text

   figures: bench_fp12_mul_cycles=2208 synth_cells=1.0417e+05 die_area_um2=39358 core_area_um2=38494 cell_area_um2=17067
            wire_length_um=8.4333e+05 power_mw=161.23 period_ns=0.851 setup_slack_ns=0.034105 hold_slack_ns=0.004641
            timed_endpoints=89293 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL nephrite_pe (not signed off): 11 passed; not applicable: record; ...

   figures: ... power_mw=161.03 period_ns=0.851 setup_slack_ns=0.01195 hold_slack_ns=0.004819 ...
            leakage_over_ceiling_mw=-0.029659
   SIGNOFF PARTIAL nephrite_pe_leakage (not signed off): 11 passed; not applicable: record; ...

Power against release 1.0
-------------------------

Release 1.0's routed databases (the clean checkout of ``7195e0f`` that its release runs judged) were measured
again by sign-off's power check alone, ``signoff run --only power`` with each configuration (runs power-r10 for
the frozen design and power-r10-eco after the ECO). Both gave release 1.0's figures to the last digit. All figures
are on the workload run of the sign-off bench at the typical corner, in mW.

================= ============= ============= ============= =============
Group             1.0 frozen    1.1 frozen    1.0 ECO       1.1 ECO
================= ============= ============= ============= =============
clock network     7.752         7.732         7.742         7.726
registers         18.480        18.133        18.282        18.052
other logic       7.812         6.629         7.351         6.514
macros            128.686       128.738       128.686       128.738
total             162.730       161.233       162.061       161.030
of it leakage     2.274         2.177         2.148         2.140
of it switching   10.981        10.236        10.898        10.204
================= ============= ============= ============= =============

Release 1.1 saves 1.50 mW on the frozen design and 1.03 mW after the ECO. Most of the saving is in the other
logic, where the routed design has 3,071 fewer cells, and in switching power. The 1.1 columns are those of
signoff-07 and signoff-08, which equal the record runs. The routed wire is 843,330 um
against 844,103 um, 0.09% less. The macros take 0.05 mW more; the cause was not traced.

The leakage ECO
---------------

eco-w3 ran the ECO of commit ``2c45b92`` on route-w3's routed database. Rounds go on until no cell below RVT has
slack over the 20 ps floor for its swap, with a bound of 200 rounds, and all cells with slack are tried in a round
once 100 or fewer are left.

.. code-block:: text

   eco: round 1 swapped 3800 of 7031, took back 3231; setup +26.7 ps, hold +13.2 ps (12 s)
   eco: round 62 swapped 17 of 26, took back 9; setup +20.0 ps, hold +13.2 ps (189 s)
   eco: stopped after 200 rounds: the round limit of 200 was reached with 4624 candidates left
   eco: swapped SLVT to LVT: 1701 cells
   eco: swapped SLVT to RVT: 1463 cells
   eco: swapped LVT to RVT: 12227 cells
   eco: 4624 cells left below RVT for want of slack

The bound stopped it. Rounds 101 to 200 kept 63 swaps and rounds 151 to 200 kept 9, because each round finds one
or two cells whose slack allows a swap, and most of those then break a floor and are taken back. Of the 4,624
cells left below RVT, nearly all have no slack for a swap. The ECO is held mainly by the lanes' ``product_row``
and ``q_row`` registers and the adder's result path.

================================== ============= =============
Vt mix of functional cells         route-w3      eco-w3
================================== ============= =============
SLVT                               7,924 (7.0%)  4,760 (4.2%)
LVT                                23,369        12,843
RVT                                82,407        96,097
RVT share                          72.5%         84.5%
cell leakage, TT, own estimate     149.1 uW      101.9 uW
cell leakage, SS, own estimate     1,106.3 uW    791.7 uW
================================== ============= =============

The own estimates come from ``scripts/vt_mix.py``. Sign-off's leakage with the macros' 2.06 mW is 2.177 mW before
and 2.140 mW after the ECO at the typical corner (ceiling 2.17 mW), and 2.668 mW after it at the slow corner
(ceiling 2.84 mW, run signoff-08-ss). Before the ECO, release 1.1's cells leak 149 uW at the typical corner by
the same estimate, against release 1.0's 295 uW, because the repairs of route-w3 chose fewer SLVT cells (7.0%
against 15.5%). After it they leak 102 uW against release 1.0's 114 uW.

Timing margins
--------------

From the record runs (``scripts/worst_paths.py``), worst path of each kind:

.. code-block:: text

   frozen  func SS setup clk  +34.1 ps  u_modular_adder.sum[60] -> u_modular_adder.result_data[337]
   frozen  func FF hold  clk   +4.6 ps  scan_in[15] -> g_lane[3].u_lane.staging_b[285]/SI        HB2xp67 35 ps
   ECO     func SS setup clk  +11.9 ps  g_lane[1].u_lane.q_row2[17] -> g_lane[1].u_lane.digit_double[13]
   ECO     func FF hold  clk   +4.8 ps  scan_in[15] -> g_lane[3].u_lane.staging_b[285]/SI        HB2xp67 35 ps
   ECO     port SS setup op_* input   +34.5 ps  op_valid -> u_sequencer.unit_curve[2]
   frozen  port SS setup op_* input   +60.9 ps  op_valid -> u_sequencer.job_entry[1]

The worst hold path runs from ``scan_in[15]``, now in one run of scan pins at the middle of the south edge, to
the first flop of chain 15 in lane 3, through one hold buffer. The flow's own timing read every hold path at
+13.2 ps or more at the fast corner, so sign-off's input-port timing reads this path about 9 ps tighter. The
ECO's worst setup path lies in lane 1's quotient logic: the ECO held it at +20.0 ps in its own timing, and
sign-off reads it 8 ps lower. In release 1.0 the worst setup path was ``op_valid`` to the job-entry registers at
+34.4 ps; with ``op_valid`` at the north end of the west run it now has +60.9 ps (frozen) and +34.5 ps (ECO).

Release runs
------------

``make signoff SIGNOFF_ARGS=--release`` ran in one piece on a clean checkout of ``9dabd8b``, with the locked
limits beside it, in 144 minutes (make exit 0). It rebuilt every result from the committed files, ran the
project's own checks of the frozen design (GDS, route check, pin plan and routed pins, lane spread, Vt mix,
floorplan check, scan shift with its negative case, placed and routed, four-state reset), the whole sign-off of
the frozen design, then the ECO with its pin check, the hand-off views and the port timing on them, the whole
sign-off of the ECO's design and its power check at the slow corner. The flow gave the same layouts as route-w3
and eco-w3: the routed DEFs are byte for byte equal, and the GDS files have the same content.

Frozen design, signoff-07:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 42 s
   PASS  structure    7 of 7 items passed, 56 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 138 s
   PASS  grid         7 of 7 items passed, 153 s
   PASS  crossings    2 of 2 items passed, 193 s
   PASS  bench        16 of 16 items passed, 302 s
   PASS  lvs          7 of 7 items passed, 395 s
   PASS  equiv        6 of 6 items passed, 832 s
   PASS  coverage     3 of 3 items passed, 1043 s
   PASS  macros       11 of 11 items passed, 1190 s
   PASS  electrical   13 of 13 items passed, 1316 s
   PASS  parasitics   3 of 3 items passed, 1318 s
   PASS  slack        36 of 36 items passed, 1323 s
   PASS  corners      11 of 11 items passed, 1323 s
   PASS  rtl          7 of 7 items passed, 1431 s
   PASS  power        4 of 4 items passed, 1443 s
   PASS  ir           2 of 2 items passed, 1830 s
   PASS  routing      5 of 5 items passed, 2040 s
   PASS  exceptions   3 of 3 items passed, 2478 s
   PASS  constrained  19 of 19 items passed, 2480 s
   PASS  clocks       16 of 16 items passed, 2480 s
   PASS  sdc          21 of 21 items passed, 2480 s
   PASS  gatesim      24 of 24 items passed, 3044 s
   PASS  drc          3 of 3 items passed, 3272 s
   PASS  mutants      2 of 2 items passed, 3491 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS nephrite_pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Design after the ECO, signoff-08:

.. code-block:: text

   PASS  frozen       25 of 25 items passed, 435 s
   PASS  slack        36 of 36 items passed, 891 s
   PASS  power        4 of 4 items passed, 1350 s
   PASS  ir           2 of 2 items passed, 1771 s
   PASS  clocks       16 of 16 items passed, 2284 s
   PASS  drc          3 of 3 items passed, 3483 s
   PASS  gatesim      24 of 24 items passed, 3603 s
   PASS  mutants      2 of 2 items passed, 3770 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... wire_length_um=8.4333e+05 power_mw=161.03 period_ns=0.851 setup_slack_ns=0.01195
            hold_slack_ns=0.004819 ... leakage_over_ceiling_mw=-0.029659
   SIGNOFF PASS nephrite_pe_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

The other checks of signoff-08 (lock, design, size, bench, structure, crossings, coverage, grid, lvs, equiv,
parasitics, electrical, corners, placement, macros, routing, exceptions, constrained, sdc, rtl) passed as in
signoff-07. The frozen check found 0 changes of ports, logic, clock tree, placement, pins, pin order, outline and
every layer from M1 to V9.

Leakage at the slow corner, signoff-08-ss (``--only lock,bench,placement,power,goals -D power_corner=SS -D
leakage_ceiling_mw=2.84``):

.. code-block:: text

   PASS  power        4 of 4 items passed, 733 s
   leakage_over_ceiling_mw  -0.17162 (at most 0)
   SIGNOFF PARTIAL nephrite_pe_leakage (not signed off): 5 passed; not run: ...

Other figures of the release runs: static IR drop 1.93% on VDD and 2.09% on VSS, both at register-file macros;
port skew at the port registers 24.1 ps (``clk``) and 3.0 ps (``cfg_clk``) at the slow corner, limit 42.55 ps;
mean insertion 283.9 ps (``clk``) and 294.6 ps (``cfg_clk``) at the slow corner; clock skew 39.5 ps; clock slew at
most 29.4 ps at the typical corner; coverage 99.7% of lines and 99.5% of branches; mutants 30 of 30 and 20 of 20
caught; 0 router violations and 0 nets above M7. On the hand-off Liberty views (``make port-timing``), every port
group meets its budget, with at least +17.8 ps of setup (``scan_out``) and +6.9 ps of hold (``op_data``).

A clean clone of ``9dabd8b`` passed ``make ci`` through ``.ci/run`` in 28 minutes, with an empty HOME and the
locked limits beside it.

DRC draws
---------

Each DRC run takes 82 of the die's 408 windows of 10 um, drawn by its seed. Besides the release runs (the
default seed), each configuration's final GDS was checked with ``signoff run --only drc --seed N`` for N = 2 to 8,
on the layouts of the working build, whose GDS files have the same content as the release checkout's
(KLayout's layout comparison). No run found a marker in a judged rule. Seeds draw the same windows for both
configurations.

==================== ======================== ========================
Draw                 Unjudged markers,        Unjudged markers,
                     frozen GDS               ECO's GDS
==================== ======================== ========================
release run          69,205 in 14 rules       69,205 in 14 rules
seed 2               69,395 in 14 rules       69,395 in 14 rules
seed 3               71,498 in 15 rules       71,498 in 15 rules
seed 4               72,079 in 14 rules       72,079 in 14 rules
seed 5               68,454 in 14 rules       68,454 in 14 rules
seed 6               70,159 in 15 rules       70,159 in 15 rules
seed 7               70,407 in 15 rules       70,407 in 15 rules
seed 8               69,784 in 15 rules       69,784 in 15 rules
==================== ======================== ========================

The unjudged markers lie in the rules that stock blocks also break, which sign-off counts and does not judge.
``scripts/drc_windows.py`` places every clip of these runs on the window grid (17 columns of 9.879 um, 24 rows
of 9.765 um):

.. code-block:: text

   together: 297 of the die's 408 windows (72.8%), 111 unchecked

The same 297 windows were checked on both GDS files. These 111 windows were taken by no draw, by row (y in um) and
column, and stay unchecked:

.. code-block:: text

   unchecked in y   9.77 to  19.53 um: columns 13
   unchecked in y  39.06 to  48.83 um: columns 5
   unchecked in y  48.83 to  58.59 um: columns 0 6
   unchecked in y  58.59 to  68.36 um: columns 2 4 5 6 7 8 9 10 11 12 13
   unchecked in y  68.36 to  78.12 um: columns 4 6 7 8 9 10
   unchecked in y  78.12 to  87.89 um: columns 1 7 9 12
   unchecked in y  87.89 to  97.65 um: columns 3 7 10
   unchecked in y  97.65 to 107.42 um: columns 8 10 13
   unchecked in y 107.42 to 117.18 um: columns 3 7 12 14
   unchecked in y 117.18 to 126.95 um: columns 3 6 7 9 10 12
   unchecked in y 126.95 to 136.71 um: columns 7 10 11 12
   unchecked in y 136.71 to 146.47 um: columns 10
   unchecked in y 146.47 to 156.24 um: columns 0 1 3 13 15 16
   unchecked in y 156.24 to 166.01 um: columns 0 1 3 4 8 12 13 15 16
   unchecked in y 166.01 to 175.77 um: columns 0 1 3 6 11 12 13 14 15 16
   unchecked in y 175.77 to 185.53 um: columns 0 1 3 13 15 16
   unchecked in y 185.53 to 195.30 um: columns 0 1 3 10 12 13 16
   unchecked in y 195.30 to 205.07 um: columns 0 1 11 12 13 15 16
   unchecked in y 205.07 to 214.83 um: columns 0 1 3 4 15 16
   unchecked in y 214.83 to 224.60 um: columns 1 3 5 13 15 16
   unchecked in y 224.60 to 234.36 um: columns 0 1 3 7 12 13 15 16
   column c spans x from c * 9.879 um

Most of them lie over the register file (rows 58.6 to 136.7 um, columns 4 to 13) and the microcode macros
(columns 0 to 3 and 13 to 16 above 146.5 um), which the deck takes as black boxes.

