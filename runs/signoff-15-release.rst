Release 1.3
===========

Release 1.3 puts spare cells into the frozen design and makes revision 2 on the leakage ECO's database with the
metal masks alone (the run record "Spare cells and revision 2"). This record gives the record runs of the leakage
ECO and of revision 2 after its slew fix, the further DRC draws on the three GDS, and the release runs.

Runs
----

============= ============ ========================================================================================
Run           Commit       What it was
============= ============ ========================================================================================
signoff-13    ``bc1006b``  whole sign-off of the frozen design with ``--record``: SIGNOFF PASS, 28 passed
signoff-14    ``8e58be3``  whole sign-off of revision 2 with ``--record``, before the slew fix: SIGNOFF FAIL, 28
                           passed, ``electrical`` failed
rev2-fix      ``5ccb420``  sign-off's ``electrical`` and ``slack`` alone on revision 2 after the slew fix
signoff-15    ``fc2b065``  whole sign-off of the leakage ECO's design with ``--record``: SIGNOFF PASS, 29 passed
signoff-15s   ``fc2b065``  the same make run, the leakage ECO's power check at SS
signoff-16    ``fc2b065``  whole sign-off of revision 2 with ``--record``: SIGNOFF PASS, 29 passed
signoff-16s   ``fc2b065``  revision 2's power check at SS with its frozen check, run alone after the same make run
signoff-15j   ``2c482d4``  whole sign-off of the leakage ECO's design with 8 jobs in place of 4, without
                           ``--record``, against the rows of signoff-15 and 16 (committed in ``f4a2fde``): SIGNOFF
                           PASS, 30 passed
drc-rev2-sN   ``fc2b065``  sign-off's DRC alone on revision 2's GDS with ``--seed`` N, for N of 2 to 5, 7, 8, 10
                           and 14
drc-frozen-sN ``2c482d4``  the same on the frozen design's GDS, N from 2 to 5
drc-eco-sN    ``488f245``  the same on the leakage ECO's GDS, N from 2 to 5
signoff-17    ``8be3b75``  ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout, frozen design
signoff-18    ``8be3b75``  the same make run, the leakage ECO's design
signoff-18s   ``8be3b75``  the same make run, the leakage ECO's power check at SS
signoff-19    ``8be3b75``  the same make run, revision 2
signoff-19s   ``8be3b75``  the same make run, revision 2's power check at SS with its frozen check
============= ============ ========================================================================================

signoff-15 and signoff-15s are one ``make -o signoff-frozen signoff-leakage SIGNOFF_ARGS=--record`` (83
minutes, make's exit status 0, so the pins check and the port timing on the hand-off views passed too), and
signoff-16 one ``make -o signoff-frozen -o signoff-leakage signoff-rev2 SIGNOFF_ARGS=--record`` after it, whose
digest check, pins check, equivalence, scan shift, views and port timing of revision 2 passed first. That make
run then failed in its power check at SS: with ``--only lock,bench,placement,power,goals`` the run measures no
``nets_rerouted`` and no cell counts, so four of revision 2's goals had no figure (SIGNOFF FAIL, exit 2). The
Makefile now adds the ``frozen`` check to revision 2's SS run, and signoff-16s is that corrected command, run
alone. All ran on the layouts of eco-sp and of rev2-sp after ``5ccb420`` in the working tree of ``fc2b065``, one
whole run at a time. signoff-16 compared revision 2's power with signoff-15's, as ``make
signoff`` does. Their ``runs/signoff.csv`` rows are in the commit that adds this record, which changes no design,
flow or configuration file.

signoff-15j repeated signoff-15 with ``-j 8``: all 96 figures came out equal but the RTL simulation's run time,
its ``record`` check passed against the rows just written, and it took 47 minutes in place of 68. ``make
signoff`` now gives every run ``SIGNOFF_JOBS`` (8) jobs.

Leakage ECO
-----------

The leakage ECO of release 1.3 (eco-sp) started from route-sp at +25.7 ps and swapped 15,339 cells (1,849 SLVT
to LVT, 1,154 SLVT to RVT, 12,336 LVT to RVT) while holding +20.0 ps. It stopped at its bound of 200 rounds with
5,078 candidates left, one swap or none a round at the end, as in release 1.2. Figures of signoff-15 and
signoff-15s, with release 1.2's release runs signoff-12 and signoff-12s:

=================================== ============================== ==============================
Figure                              Release 1.2 (signoff-12)       Release 1.3 (signoff-15)
=================================== ============================== ==============================
Checks passed                       30 (with ``record``)           29 (record run)
Power on the workload, TT           76.859 mW                      77.438 mW
Clock, registers, other logic       7.191, 18.057, 6.593 mW        7.600, 18.168, 6.653 mW
Energy per workload                 6,347.5 nJ                     6,395.3 nJ
Leakage, TT (at most 2.17 mW)       2.142 mW                       2.141 mW (frozen design 2.179 mW)
Leakage, SS (at most 2.84 mW)       2.684 mW (signoff-12s)         2.684 mW (signoff-15s)
Vt mix after the ECO                SLVT 4.19%, RVT 83.32%         SLVT 4.01%, LVT 14.37%, RVT 81.63%
Vt mix before the ECO               SLVT 6.9%, RVT 71.3%           SLVT 6.61%, LVT 23.46%, RVT 69.93%
Setup, func, SS                     +20.1 ps                       +20.0 ps
Hold, FF, worst of both modes       +12.8 ps                       +13.2 ps
Port skew, slow corner              29.6 ps                        26.7 ps (limit 42.55 ps)
Clock skew                          43.0 ps                        44.7 ps
Clock slew at register pins, TT     35.0 ps                        31.2 ps
Static IR drop, worst rail          0.66%                          0.66%
Port budgets on the Liberty views   +22.7 ps setup, +16.2 ps hold  +20.2 ps setup (``res_error``),
                                                                   +15.8 ps hold
                                                                   (``s_axi_awaddr[2]``)
Coverage, lines / branches          99.7 / 99.5%                   99.7 / 99.5%
Mutants, all / control              30 of 30 / 18 of 20            30 of 30 / 18 of 20
Frozen against the frozen design    no change                      25 of 25 items, no change
DRC, judged markers                 0                              0 in 82 of the 408 windows
=================================== ============================== ==============================

The Vt mix is ``scripts/vt_mix.py`` on the routed and the ECO's DEF (``build/flow/eco/vt_mix.rpt``). The block
takes 0.58 mW more than release 1.2's leakage ECO; the frozen design's record run signoff-13 traced that to the
spares' own 0.100 mW and the clock tree's 0.407 mW. The ECO swapped 459 cells fewer than release 1.2's and took
2.61 points of SLVT off, against 2.7 in release 1.2, and leakage at TT and SS is within 0.001 mW of release 1.2.

Revision 2
----------

signoff-16 (revision 2 after the slew fix of ``5ccb420``) gave SIGNOFF PASS with 29 checks passed, where
signoff-14, before the fix, failed ``electrical``. Figures beside signoff-14 and the leakage ECO's signoff-15:

=================================== ======================== ======================== ========================
Figure                              signoff-15 (leakage ECO) signoff-14 (before fix)  signoff-16
=================================== ======================== ======================== ========================
Checks passed                       29                       28, ``electrical`` fail  29
Worst slew, func, SS (at most 320)  266.4 ps                 335.5 ps                 266.4 ps
Power on the workload, TT           77.438 mW                77.439 mW                77.439 mW
Power against the leakage ECO's     --                       +0.75% (release 1.2's)   +0.001% (signoff-15's)
Leakage, TT (at most 2.17 mW)       2.141 mW                 2.141 mW                 2.141 mW
Leakage, SS (at most 2.84 mW)       2.684 mW (signoff-15s)   not run                  2.684 mW (signoff-16s)
Setup, func, SS / TT / FF           +20.0, +141.5, +210.1 ps +20.0 ps at SS           +20.0, +141.3, +210.2 ps
Hold, func, SS / TT / FF            +32.3, +21.6, +13.2 ps   +13.2 ps at FF           +32.3, +21.6, +13.2 ps
Hold, shift, FF                     +13.2 ps                 +13.2 ps                 +13.2 ps
Clock skew, port skew, clock slew   44.7, 26.7, 31.2 ps      44.7, 26.7, 31.2 ps      44.7, 26.7, 31.2 ps
Static IR drop, worst rail          0.66%                    0.66%                    0.66%
Routed wire                         845,704 um               846,192 um               846,194 um
Nets rerouted (at most 51)          --                       50                       51
Cells added, removed, moved,        --                       2, 2, 0, 0               2, 2, 0, 0
resized
Frozen layers                       --                       V5 to V9 unchanged       V5 to V9 unchanged
Port budgets on the Liberty views   +20.2 ps setup,          +19.4 ps setup (rev2-sp, +20.3 ps setup
                                    +15.8 ps hold            flow's views)            (``res_error``), +15.8 ps
                                                                                      hold (``s_axi_awaddr[2]``)
Coverage, lines / branches          99.7 / 99.5%             99.7 / 99.5%             99.7 / 99.5%
Mutants, all / control              30 of 30 / 18 of 20      30 of 30 / 18 of 20      30 of 30 / 18 of 20
Equivalence, ``equiv`` and ``rtl``  6 of 6, 7 of 7           6 of 6, 7 of 7           6 of 6, 7 of 7
DRC, judged markers                 0                        0                        0
=================================== ======================== ======================== ========================

The bench, coverage, mutants, gate-level runs and the ``rtl`` check of revision 2 ran the patched bench and RTL
(``build/rev2/src``). The power goal now compares with the leakage ECO of the same release: revision 2 takes
0.001% more, the power of its 29 patch gates and two flops on a workload that reads ``STATUS`` and ``ID`` a few
times. The two added and two removed cells are the two spare flops that the patch renames to the RTL's register
names, which the frozen check's except list names; ``cells_added`` is held to 2 by a goal. The ``rtl`` check
notes, as in every configuration, that 4 of its 67,645 compare points (bit 31 of each lane's ``q_row0``) rest
on 20,000 random cycles rather than a proof.

DRC draws
---------

Sign-off's DRC runs on a sample of the die's 10 um windows, 82 of 408 a draw. On the three GDS of release 1.3 each
seed took the same 82 windows (the whole runs signoff-13, 15, 15j and 16, and seeds 2 to 5 on the frozen design and
on revision 2). ``scripts/drc_windows.py`` with ``--wires`` and ``--nets`` places the routed wiring of the 51
rerouted nets (``build/flow/rev2/touched_nets.txt`` on ``build/flow/rev2/nephrite_pe.def``) in windows, segment by
segment: they run through 26 windows, and signoff-16's own draw took 9 of them. Four more draws (seeds 2 to 5, as
in release 1.2) took 12 of the other 17. Seeds 6 to 16 were then started and stopped once their clips were written,
only to read which windows each would take; seeds 7, 8, 10 and 14 take the last five, and ran in full. All nine
draws on revision 2's GDS passed with no judged marker, and together they took 298 of the 408 windows. The script's
report on them (``build/signoff/drc-rev2-windows.txt``) gives, in its summary line and four of its 26 window
lines::

   wires: 51 nets run through 26 windows, 26 of them taken, 0 unchecked
     window column 6 row 19: 10 nets; taken by build/signoff/rev2 build/signoff/drc-rev2-s14
     window column 7 row 19: 17 nets; taken by build/signoff/drc-rev2-s2 build/signoff/drc-rev2-s8 build/signoff/drc-rev2-s10
     window column 4 row 22: 18 nets; taken by build/signoff/drc-rev2-s7
     window column 7 row 22: 9 nets; taken by build/signoff/rev2

Column 4 of row 22 holds cluster g1_8, rows 19 and 20 of columns 6 and 7 cluster g2_7, row 22 of columns 6 and 7
cluster g2_8, and column 9 of row 17 cluster g3_6. The router also reported no violation on any rerouted net (0
violations in ``build/flow/rev2/route.log``). The windows that no draw took, 110 on revision 2's GDS, hold none of
revision 2's new wiring.

On the GDS of the frozen design and of the leakage ECO, four more draws each (seeds 2 to 5, runs drc-frozen-sN and
drc-eco-sN) ran as in release 1.2. With the whole runs' draw they took 244 of the 408 windows on each GDS, with no
judged marker, and left 164 unchecked (``scripts/drc_windows.py`` on the five runs of each).

Release runs
------------

``make signoff SIGNOFF_ARGS=--release`` ran in one piece on a clean checkout of ``8be3b75`` in 144 minutes,
with make's exit status 0, so every project script of ``make signoff`` passed too: the pins, scan shift, reset,
floorplan, Vt mix, lane spread and spare map checks, the hand-off views and their port timing for both
revisions, and revision 2's digest, pins, equivalence and scan shift. The flow rebuilt every stage from the
committed files. Its routed and final DEFs equal those of the working build that the record runs judged, and its
leakage ECO's database matched ``eco/rev2/base.digest``, the fourth build of the base with that digest (after
route-sp, the rebuild from the floorplan and the CI clone of ``7d4783f``).

=========== ================================================== ===========================================
Run         Result                                             Figures
=========== ================================================== ===========================================
signoff-17  SIGNOFF PASS nephrite_pe: 29 passed                77.661 mW, setup +30.0 ps, hold +13.2 ps
signoff-18  SIGNOFF PASS nephrite_pe_leakage: 30 passed        77.438 mW, setup +20.0 ps, hold +13.2 ps,
                                                               leakage 0.029 mW under 2.17 mW at TT
signoff-18s power check at SS: 5 passed                        leakage 0.156 mW under 2.84 mW (2.684 mW)
signoff-19  SIGNOFF PASS nephrite_pe_rev2: 30 passed           77.439 mW (+0.001%), 51 nets rerouted,
                                                               setup +20.0 ps, hold +13.2 ps
signoff-19s power check at SS with the frozen check: 6 passed  leakage 2.684 mW at SS, goals 10 of 10
=========== ================================================== ===========================================

The verdict line of each run in the make log::

   SIGNOFF PASS nephrite_pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS nephrite_pe_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL nephrite_pe_leakage (not signed off): 5 passed; not run: design, coverage, mutants, ...
   SIGNOFF PASS nephrite_pe_rev2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PARTIAL nephrite_pe_rev2 (not signed off): 6 passed; not run: design, coverage, mutants, ...

The two SS runs check only lock, bench, placement, power and goals (and frozen for revision 2), so their verdict
is PARTIAL by design; the release bars are judged by the whole runs.

Each whole run passed its ``record`` check against the rows of signoff-13, signoff-15 and signoff-16, so the
figures of those record runs, which this record and the README give, are the release's. The other figures of
the five runs also equal those of signoff-13, 15, 15s, 16 and 16s, except the RTL simulation's run time, and so
do the port groups' slacks and the new paths' endpoint rows below. The port timing on the views of the release
run left at least +20.2 ps of setup (``res_error``) and +15.8 ps of hold (``s_axi_awaddr[2]``) for revision 1,
and +20.3 and +15.8 ps for revision 2, as on the views of the record runs.

Sign-off's own slack on revision 2's new paths, from the endpoint rows of signoff-16 and signoff-19 (``sta.tsv``
of each corner):

======================================= ================== ==================
Endpoints (signoff-16, signoff-19)      Setup, SS          Hold, FF
======================================= ================== ==================
``last_is_one_q``, ``last_error_q``     +137.9 ps          +55.5 ps
``rdata_q[0,1,3,4]``                    +102.7 ps          +42.5 ps
Rest of the design                      +20.0 ps           +13.2 ps
======================================= ================== ==================

The flow read the same paths at +139.0 and +103.8 ps of setup and +52.5 and +40.3 ps of hold (rev2-sp, the run
record "Spare cells and revision 2").
