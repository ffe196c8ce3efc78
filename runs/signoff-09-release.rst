Release 1.2
===========

Release 1.2 gates each of the 28 macro clock pins by the enable of its port (RTL commit ``6189195``, after
freeze, for power), and brings the flow's and the leakage ECO's timing into line with sign-off (the run record
"Timing that agrees with sign-off"). This record gives the runs that led to the release layout, the sign-off
runs, and the power prediction of the run record "Macro clock gating: split and prediction" against the
measurement.

Runs
----

=========== ============ ================================================================================
Run         Commit       What it was
=========== ============ ================================================================================
route-g1    ``3467b69``  first layout with the gates, the router's extraction, setup repair of all cells on
                         the global routes
power-g1    ``3467b69``  sign-off's power check alone on route-g1: 78.12 mW, 45.02 mW of it in the macros
route-mg    ``05c9cbc``  release 1.2's flow: frozen core, extraction as sign-off's, hold repaired on it,
                         setup repair on the global routes held to failing paths
eco-mg      ``05c9cbc``  the leakage ECO on route-mg's routed database
signoff-09  ``05c9cbc``  whole sign-off of the frozen design with ``--record``: SIGNOFF PASS, 28 passed
signoff-10  ``05c9cbc``  whole sign-off of the ECO's design with ``--record``: SIGNOFF PASS, 29 passed
signoff-11  ``d6034c6``  ``make signoff SIGNOFF_ARGS=--release`` on a clean checkout, frozen design
signoff-12  ``d6034c6``  the same make run, the ECO's design
signoff-12s ``d6034c6``  the same make run, the ECO's power check at SS
=========== ============ ================================================================================

The record runs ran in two worktrees of the same commit side by side, each with 4 jobs, in 69 minutes. Their
``runs/signoff.csv`` rows were joined into commit ``d6034c6``, which changes no design, flow or configuration
file.

What route-g1 showed
~~~~~~~~~~~~~~~~~~~~

The first layout with the gates met timing in the flow (+16.3 ps setup, +13.9 ps hold) and its macro power came
out at the prediction (45.02 mW), but the block took 78.12 mW, about 1 mW over the prediction. The group figures
placed the excess in the registers (+0.45 mW) and the other logic (+0.70 mW), and the routed Vt mix showed why:
19.1% SLVT against 7.0% in release 1.1. Global-route setup repair had 24 failing endpoints (worst -18.5 ps) and
resized 27,287 cells to meet them, because the router's ``repair_timing`` resizes every cell for slack and area
together unless told to change only the cells of failing paths. With that restriction (the tools README) the
same repair resized 105 cells and the routed mix came back to SLVT 6.4%, LVT 22.0%, RVT 71.6%.

The first attempt also hung each gate straight on the tree with the RTL's x1 gate. The x1 gate takes 170 ps at
the slow corner to drive a 25 fF macro clock pin, the balance loop moved every gate up to the root, and the root
then carried 28 long wires: the registers' mean arrival rose from 295 to 491 ps and the gate enables missed by
118 ps. The floorplan now sizes the gates to the strongest gate cell in the clock buffers' Vt, and each gate gets
a clock buffer of its own beside it, as the macro pins had in release 1.1.

The gated netlist asked for a core one site narrower than the frozen one, which moved the east pins off the
plan and the die under its outline goal, so the floorplan now keeps the frozen core (62.9% starting
utilization).

Sign-off
--------

Figures of the record runs signoff-09 (frozen design) and signoff-10 (after the ECO), with release 1.1's
release runs signoff-07 and signoff-08:

=================================== ============================== ==========================================
Figure                              Release 1.1                    Release 1.2
=================================== ============================== ==========================================
Checks passed                       29 and 30 (with ``record``)    28 and 29 (record runs)
Setup, func, SS                     +34.1 / +12.0 ps               +31.3 / +20.1 ps
Hold, worst of all modes, FF        +4.6 / +4.8 ps                 +11.9 / +12.8 ps (shift)
Hold, func, FF                      +4.6 / +4.8 ps                 +13.7 / +12.8 ps
Worst func hold path, FF            ``scan_in[15]`` to chain 15's  internal scan hops, ``addend_b[9]``
                                    first flop                     to ``addend_b[7]/SI`` (+13.7 ps)
Port skew, slow corner              24.1 ps                        29.6 ps (limit 42.55 ps)
Clock skew                          39.5 ps                        43.0 ps
Mean insertion, clk / cfg_clk, SS   283.9 / 294.6 ps               288.8 / 299.1 ps
Clock slew at register pins, TT     29.4 ps                        35.0 ps
Static IR drop, VDD / VSS           1.93 / 2.09%                   0.61 / 0.66%
Routed wire                         843,330 um                     846,893 um (+0.42%)
Placed cells                        113,700                        113,965
Coverage, lines / branches          99.7 / 99.5%                   99.7 / 99.5%
Mutants, all / control              30 of 30 / 20 of 20            30 of 30 / 18 of 20
DRC, judged markers                 0                              0
=================================== ============================== ==========================================

The two figures given as a pair are the frozen design's and the ECO's. The IR drop fell because the analysis
carries the workload's power, and the macro clock pins' 88.5 mW sat at the register-file macros, where the worst
points lie. The two control mutants that survive are the ones that the design review's R25 foresaw: the write
gate's enable stuck at 1 (``rtl/clock_gate.sv`` line 15, in ``g_bank[0].u_copy_a.u_write_gate``) and a bank's
macro write enable stuck at 1 ahead of ``!scan_en`` (``rtl/regfile_bank.sv`` line 19). Neither changes an access
while the other port logic is intact, so the locked bench passes with them; they count against the bar of 14 of
20. The new unit bench ``tests/unit/macro_clocks_tb.sv`` catches both (``make test-unit``), but it is not part
of the sign-off draw.

Port skew, clock skew and slew rose by 5.5, 3.5 and 5.6 ps. The 28 gate buffers take their clock from high in
the tree, where their 5.9 fF gate pins and the wires to them load nets that also feed the register tree; the
flow's tree report was not traced further, and every figure stays inside its limit.

Macro power, prediction and measurement
---------------------------------------

Workload at TT, 97,045 cycles, by ``make macro-power`` on the sign-off runs, in mW:

====================================== ============ =========== =========== ==========
Part                                   Release 1.1  Predicted   signoff-09  Difference
====================================== ============ =========== =========== ==========
Macro clock pins                       88.508       4.815       4.815       0.0%
Macro signal pins (scalar enables)     0.013        0.013       0.013       0.0%
Read-data net switching                0.155        0.155       0.127       -18%
Macro leakage                          2.062        2.062       2.062       0.0%
Fixed IR-analysis figure               38.000       38.000      38.000      0.0%
**Macros**                             **128.738**  **45.045**  **45.018**  **-0.06%**
28 clock buffers at the macro pins     0.599        0.599       0.301       -50%
28 macro clock gates                   0            0.15        0.052       -65%
Rest of the block                      31.896       31.896      31.743      -0.5%
**Block, frozen design**               **161.233**  **77.69**   **77.114**  **-0.7%**
====================================== ============ =========== =========== ==========

The macro power is 0.06% under the prediction, inside the 10% target. The prediction record gives the block
total as 77.1 mW, but its own items add to 77.69 mW: its sum left out the 0.599 mW of the clock buffers that its
table keeps. The column above gives the items' sum. The gated clock nets were annotated with
their own toggle rates by the workload simulation of the gated netlist, which gave each macro clock pin
exactly the open share of the prediction. The read-data switching fell with the new layout's shorter read-data
wires. The clock buffers beside the gates now drive a 5.9 fF gate pin in place of a 25 fF macro pin, which halved
their power; the table of the prediction did not credit that.

The target on the total: release 1.1's power less the predicted saving on the clock pins (83.693 mW) plus the
gates' own 0.052 mW, that is at most 77.59 mW for the frozen design and 77.39 mW after the ECO.

=================================== ============================= =============================
Group, workload at TT               Release 1.1 (07 / 08)         Release 1.2 (09 / 10)
=================================== ============================= =============================
Clock network                       7.73 / 7.73 mW                7.20 / 7.19 mW
Registers                           18.13 / 18.05 mW              18.19 / 18.06 mW
Other logic                         6.63 / 6.51 mW                6.70 / 6.59 mW
Macros                              128.74 / 128.74 mW            45.02 / 45.02 mW
**Total**                           **161.23 / 161.03 mW**        **77.11 / 76.86 mW**
Leakage in the total                2.18 / 2.14 mW                2.18 / 2.14 mW
Energy per workload                 13,315.5 / 13,298.8 nJ        6,368.5 / 6,347.5 nJ
=================================== ============================= =============================

Both totals meet their targets (77.11 against 77.59 mW, 76.86 against 77.39 mW). The block takes 52.2% less power
and energy on the workload than release 1.1.

Enables and macro clocks
------------------------

``make enable-slack`` on route-mg with signoff-09's parasitics at SS: every gate enable has at least 109.1 ps of
setup (``g_bank[5].u_copy_b`` read gate, from ``u_sequencer.resolved[12]``), and the macro enable pins at least
145.7 ps. Its clock table, and the same script at FF with signoff-09's FF parasitics, give:

=================================== ===================== =====================
Macro clock pins                    SS                    FF
=================================== ===================== =====================
Offset from the registers' mean     -12.8 to +14.5 ps     -11.0 to +3.2 ps
Gate clock pin before macro pin     about 36 ps           about 19 ps
Gate enable hold, least             224.1 ps              114.4 ps
Hold at the macros' other inputs    89.4 ps               23.8 ps
=================================== ===================== =====================

Sign-off's slack check times the gates' enable checks at every corner and both modes and passed them.

Leakage ECO
-----------

eco-mg started at +28.2 ps of setup in its own timing, now on the same extraction as sign-off, and swapped
15,798 cells (2,053 SLVT to LVT, 1,079 SLVT to RVT, 12,666 LVT to RVT) while holding +20.0 ps; sign-off reads
+20.1 ps. It stopped at its bound of 200 rounds with 7,150 candidates left; its last 100 rounds kept 99 swaps
and its last 50 kept 25, one or two a round. After it, SLVT is 4.19%, LVT 12.49% and RVT 83.32% (release 1.1:
4.2%, 11.3%, 84.5%). Sign-off's leakage at TT is 2.142 mW against the ceiling of 2.17 mW (release 1.1: 2.140 mW);
the slow-corner figure is in the release runs below.

Release runs
------------

``make signoff SIGNOFF_ARGS=--release`` ran in one piece on a clean checkout of ``d6034c6`` in 168 minutes, with
make's exit status 0, so every project script of ``make signoff`` passed too. The first attempt of this run
stopped in the frozen design's equivalence check when the disk filled, with earlier experiment builds and a CI
clone beside it; after space was freed, the run was made again from a new clone.

=========== ======================================================= ============================================
Run         Result                                                  Figures
=========== ======================================================= ============================================
signoff-11  SIGNOFF PASS nephrite_pe: 29 passed                     77.114 mW, setup +31.3 ps, hold +11.9 ps
signoff-12  SIGNOFF PASS nephrite_pe_leakage: 30 passed             76.859 mW, setup +20.1 ps, hold +12.8 ps,
                                                                    leakage 0.028 mW under 2.17 mW at TT
signoff-12s power check at SS: 5 passed                             leakage 0.156 mW under 2.84 mW (2.684 mW)
=========== ======================================================= ============================================

Both whole runs passed their ``record`` check, so their figures equal those of signoff-09 and signoff-10, which
this record and the README give. The port budgets on the hand-off Liberty views (``make port-timing`` in the same
make run) leave at least +22.7 ps of setup (``op_valid``) and +16.2 ps of hold (``s_axi_rready``), against +17.8
and +6.9 ps in release 1.1. The ECO's leakage at SS is 0.016 mW over release 1.1's 2.668 mW.

Not run
-------

* DRC ran its default draw of 82 of the 408 windows in each whole run, and four more draws (``--seed`` 2 to 5)
  ran on each configuration's GDS of the same layout: 244 of the 408 windows together for each, no judged marker,
  164 windows unchecked (``scripts/drc_windows.py``).
* The comparison of the flow's and sign-off's slacks by endpoint was made in a session outside the repository.
