Leakage-recovery ECO
====================

The frozen flow routes inside the product Vt mix, but its setup repair leaves cells in SLVT and LVT on paths with
slack to spare. The ECO of commit ``ca09c71`` (``make eco``, ``flow/eco.tcl``) moves cells up in Vt in place on
the routed database of route-so, before fill, and fills the rows again. No cell moves and no wire changes. This
record gives its run, eco-so, and sign-off's view of the result.

How the swaps are chosen
------------------------

The ECO times func and shift at the slow and fast corners on the flow's extraction of the routed wires. Each
round ranks the SLVT and LVT cells outside the clock and ``scan_en`` trees by the worst setup slack through them
in both modes, against the delay that the swap adds (25% of the cell's delay from SLVT to LVT, 35% from LVT to
RVT, from the kit's SS tables), and hands out at most 70% of a path's slack in one round. After each batch it times
again and takes back the swaps that brought setup under 20 ps at the slow corner, hold under the starting worst
(+10.9 ps) or a slew, load or fanout limit over, with ``scan_en`` free as well. The floor of 20 ps is there because
the flow's extraction read setup 5 to 9 ps under sign-off's on the frozen layouts.

.. code-block:: text

   eco: 36697 SLVT and LVT cells can go up in Vt; 761 on the clock and scan_en trees keep theirs
   eco: round 1 swapped 18521 of 18683, took back 162; setup +20.1 ps, hold +10.9 ps (13 s)
   eco: round 12 swapped 352 of 1189, took back 837; setup +20.0 ps, hold +10.9 ps (94 s)
   eco: 15755 cells left below RVT for want of slack
   eco: saved build/flow/eco/nephrite_pe.odb, .def, .v and .spef in 101 s

The run stopped at its limit of 12 rounds while the last round still found 352 swaps, so a little leakage is
left. ``make eco`` takes about 3 minutes with 8 threads, GDS and Vt-mix report included.

The endpoints whose paths stopped further swaps are mostly in the lane multipliers and the adder:

.. code-block:: text

   eco: held by g_lane[*].u_lane.product_row1[*] (17 endpoints)
   eco: held by g_lane[*].u_lane.product_row0[*] (14 endpoints)
   eco: held by g_lane[*].u_lane.product[*] (10 endpoints)
   eco: held by u_modular_adder.result_data[*] (9 endpoints)
   eco: held by g_lane[*].u_lane.low_word[*] (9 endpoints)
   eco: held by g_lane[*].u_lane.digit_double[*] (7 endpoints)
   eco: held by g_lane[*].u_lane.result_data[*] (6 endpoints)
   eco: held by u_modular_adder.sum[*] (6 endpoints)

No crossbar path is among them. Sign-off's worst setup path after the ECO runs through a lane accumulator.

Before and after
----------------

Cells and Liberty leakage come from ``scripts/vt_mix.py`` on the routed DEF before fill and on the ECO's DEF.
Sign-off figures come from ``signoff run --only slack,electrical,frozen,clocks`` on both layouts, and the power
figures from its power check at TT (the frozen design in its record run, the ECO in its own) and at SS for the
ECO alone (``-D power_corner=SS``, run signoff-06-ss; the frozen configuration has no such setting). The ECO's
leakage goals are 2.17 mW at TT and 2.84 mW at SS, 40% of the cells' own leakage back; both are met.

=============================================== ============== ==============
Figure                                          route-so       eco-so
=============================================== ============== ==============
SLVT cells                                      17,895 (15.5%) 4,604 (4.0%)
LVT cells                                       19,563 (16.9%) 15,279 (13.2%)
RVT cells                                       78,166 (67.6%) 95,741 (82.8%)
cell leakage at TT, Liberty                     294.6 uW       113.8 uW
cell leakage at SS, Liberty                     1,981 uW       884 uW
leakage at SS, the router's report              3.291 mW       2.642 mW
leakage at TT, sign-off (macros 2.06 mW)        2.274 mW       2.148 mW
leakage at SS, sign-off (macros 2.06 mW)        not run        2.729 mW
setup, func, SS / TT / FF                       +34.4 / +153.9 +23.1 / +151.2
                                                / +218.5 ps    / +215.5 ps
hold, func, SS / TT / FF                        +27.5 / +18.8  +31.3 / +20.4
                                                / +11.5 ps     / +11.3 ps
setup, shift, SS                                +4,622 ps      +4,622 ps
hold, shift, FF                                 +11.7 ps       +11.5 ps
=============================================== ============== ==============

Sign-off's ``frozen`` check held the ECO to the routed DEF: ports, logic, clock tree, placement, pins, pin order,
outline and every layer from M1 to M9 and V1 to V9 unchanged, with 25,127 cells resized, none added, removed or
moved and no net rerouted. The first sign-off run of the ECO failed ``electrical`` at 9 pins of the ``scan_en``
tree at the slow corner: both SDCs hold ``scan_en`` constant, so the ECO saw no slew on that tree and had
swapped 87 of its buffers. The tree now keeps its Vt, and the ECO counts limit violations with ``scan_en`` free
before and after, and stops with an error if the count rose.

The ECO's setup floor left 23.1 ps at sign-off, 3.1 ps over the flow's figure, where 9 ps had been expected, so
the floor could come down by a few picoseconds for a little more leakage.
