Grid straps on M7, the scan_en tree and the second whole run
============================================================

The first whole sign-off run (``signoff-01-first-run.rst``) left two DRC rules at the power grid and the
``registers`` bench run on the stitched netlist. This record covers the commits that mend them, the partial
sign-off runs that judged each change, and the second whole run, which found the static IR drop over its limit.

Grid vias
---------

The grid joined its M6 straps straight to the M9 mesh with stacked vias. Each stack left an M7 landing as wide as
an M9 strap (1.6 um, over the 0.64 um maximum of ``M7.W.2``) and V6 cuts 34 nm apart (``V6.S.1-2-3`` wants
45 nm). Commit ``258c7f6`` puts 0.544 um M7 straps under the M9 straps, joins each layer to the next one up, and
sets the M6 to M7 cut pitch to 78 nm. ``signoff run --only drc`` on that layout:

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 791 s
           fail pending/rule/M7.W.2: nothing fails under the pending row nephrite_pe:drc:rule/M7.W.2: remove the row
           fail pending/rule/V6.S.1-2-3: nothing fails under the pending row nephrite_pe:drc:rule/V6.S.1-2-3: remove the row

Both rows were removed. The deck runs on 82 of the die's 408 windows, so the other windows were not checked by
this run.

The scan_en tree
----------------

``signoff run --only slack,electrical`` on the same layout failed slew at 11 pins of the ``scan_en`` tree, 0.38 ns
against 0.32 ns at the slow corner in both modes. The functional SDC holds ``scan_en`` at 0, so the flow's timing
saw the tree as constant and repaired no slew on it; the earlier layout passed by chance. With ``scan_en`` free,
the flow's own timing read 0.395 ns at the same pin, close to sign-off's figure. Commit ``5e2a25c`` adds a
``repair_design`` pass at global route with the constant lifted (29 buffers), and the detailed-route limits report
lists the limits with ``scan_en`` free as well. The partial run on that layout:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 596 s
   PASS  slack        36 of 36 items passed, 598 s
   figures: period_ns=0.851 setup_slack_ns=0.028774 hold_slack_ns=0.002536

The registers run on the stitched netlist
-----------------------------------------

Commit ``7e57cc8`` changes the bench's ``scan_en`` case as the specification's verification section describes.
``signoff run --only gatesim``: 24 of 24 runs pass from three random starts and all ones on the synthesized and
final netlists, and the pending row is removed. On the final netlist the bench saw the scan outputs move and took
the netlist's path; on the synthesized netlist, which has no chains, it made the write and checked the refusal.
With the ``scan_en`` terms taken out of the configuration port and the microcode bank in a scratch copy of the RTL,
the run fails on the answer, on ``UCODE_ADDR`` and on the store (3 failures).

The second whole run
--------------------

``make signoff SIGNOFF_ARGS=--record`` on commit ``7e57cc8`` rebuilt the project's own results, passed each of
them, and ran the whole sign-off once with ``-j 4``. It took 63 minutes; the machine's used memory peaked at
21.5 GB of 47 GB, read every 30 s. It wrote the first rows of ``runs/signoff.csv``; those figures are replaced by
the next whole run. The report ends with these lines:

.. code-block:: text

   figures: bench_fp12_mul_cycles=2164 synth_cells=1.0417e+05 die_area_um2=39358 core_area_um2=38494 cell_area_um2=17963 wire_length_um=8.3024e+05 power_mw=162.43 period_ns=0.851 setup_slack_ns=0.028774 hold_slack_ns=0.002536 timed_endpoints=89293 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL nephrite_pe (not signed off): 27 passed; failed: ir, record; not applicable: frozen, antenna, rebuilt, levels, faults

The ``record`` item failed only because the pending row for the missing record now had nothing under it. The IR
item:

.. code-block:: text

   FAIL  ir           1 of 2 items passed, 1813 s
           fail drop/VDD: 2.8294 % (at most 2.5), 19.8 mV at u_register_file.g_bank[4].u_copy_b.u_macro (107.428, 75.264)

VSS dropped 2.49%, also at a register-file macro. The first whole run, with the stacked vias, read 1.92%.

The drop rose because the current of the M6 straps now runs along the M7 straps to the nearest M8 strap, up to
10.8 um at an M8 pitch of 21.6 um, where it used to rise to M9 at each crossing. The M9 straps are the sources
along their whole length. A uniformly loaded M7 strap of 0.544 um (0.74 ohm/um at 0.401 ohm a square) over the
register file, which draws 24 mW in 92 x 81 um, drops about 4 mV over such a half span, which is most of the
rise. Halving the M8 pitch to 10.8 um cuts the M7 run to 5.4 um and that part of the drop to about a quarter;
M8 carries no signals, so this costs no routing tracks. That change is the next commit, judged in the third
whole run.

Other figures of this run
-------------------------

========================================== =============================================================
Item                                       Figure
========================================== =============================================================
Setup, worst of func and shift             +28.8 ps (func, SS)
Hold, worst                                +2.5 ps (shift, FF, an AXI4-Lite input to a cfg_clk register)
Port skew at the port registers, clk       38.7 ps at SS (limit 42.55 ps), mean arrival 280.7 ps
Clock slew at register clock pins          34.8 ps at TT (limit 60 ps)
Clock skew, all registers                  51.1 ps
Coverage                                   99.7% of lines, 99.5% of branches
Mutants                                    30 of 30 and 20 of 20 caught
DRC                                        0 markers in judged rules, 68,806 in the 15 rules stock blocks break
Power on the workload, TT                  162.4 mW
Placed cells                               125,863
========================================== =============================================================
