Third whole sign-off run: SIGNOFF PASS
======================================

This run judges the layout of commit ``5d62aa8``: the RTL frozen at ``a98a3de``, the bench of ``7e57cc8``, the
grid with M7 straps and M8 straps at 10.8 um, and the ``scan_en`` slew repair. It was started as
``make signoff SIGNOFF_ARGS=--record`` from the working tree of ``5d62aa8`` plus the ``vt-mix-routed`` target of
``98247b8``, which changes no result. A clean clone of ``98247b8`` then passed ``make ci`` in 23 minutes with the same
routed slack (+25.8 ps setup, +8.2 ps hold on the flow's extraction).

The layout
----------

The flow rebuilt every stage from synthesis with 8 threads in 3 minutes 38 seconds (flow run ``route-m8``):

======================================  ==========================================
Item                                    Value
======================================  ==========================================
Synthesized cells                       104,174
Cells after detailed routing            132,508
Router violations                       0
Global-route overflow                   none (120 gcell edges over the adjusted
                                        capacity, all with free tracks)
Setup and hold, flow's extraction       +25.8 ps, +8.2 ps
Fill cells, taps                        287,770, 7,759
Vt mix, routed (functional cells)       SLVT 11.43%, LVT 19.70%, RVT 68.87%
======================================  ==========================================

The project's own steps
-----------------------

``make signoff`` ran these before the sign-off command, and each passed: the route check, the Vt mix of the placed
(reported) and routed (judged) design, the floorplan check of the floorplan and of the placed design, the scan
shift through all 16 chains of the placed netlist, its negative case (a bypassed flop in chain 3 fails that chain
alone), the scan shift through all 16 chains of the routed netlist, the four-state reset simulation, and the
hand-off views. The floorplan check lists each region's density over 0.65 as the pending item
``floorplan-densities`` (0.656 to 0.686 after detailed placement).

The run
-------

The sign-off command ran once with ``-j 4`` and took 57 minutes in all; the machine's used memory peaked at
21.5 GB of 47 GB, read every 30 s, with a partial run beside it for part of the time. The report ends with these
lines:

.. code-block:: text

   figures: bench_fp12_mul_cycles=2164 synth_cells=1.0417e+05 die_area_um2=39358 core_area_um2=38494 cell_area_um2=17891 wire_length_um=8.2336e+05 power_mw=162.62 period_ns=0.851 setup_slack_ns=0.034977 hold_slack_ns=0.008101 timed_endpoints=89293 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS nephrite_pe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` had nothing to compare because this run wrote ``runs/signoff.csv``; the next whole run compares
against it. ``frozen``, ``rebuilt``, ``levels`` and ``faults`` have no entry in the configuration, and the kit has
no antenna rules.

Figures
-------

========================================== =============================================================
Item                                       Figure
========================================== =============================================================
Setup, worst                               +35.0 ps (func, SS); shift +4,651 ps at 10 ns
Hold, worst                                +8.1 ps (func and shift, FF); +13.8 ps at TT, +22.7 ps at SS
Port skew, clk                             16.9 ps at SS (limit 42.55 ps), 12.8 ps at TT
Port skew, cfg_clk                         1.6 ps at SS (limit 85.1 ps)
Mean clock arrival, clk and cfg_clk        292.8 and 300.6 ps at SS, 174.8 and 174.5 ps at FF
Clock skew, all registers                  44.6 ps
Clock slew at register clock pins          36.5 ps at TT (limit 60 ps)
Worst data slew and load                   0.278 ns and 12.2 fF at SS (limits 0.32 ns and 23.04 fF)
Static IR drop                             VDD 1.94%, VSS 2.10% (limit 2.5%), at register-file macros
Power on the workload, TT                  162.6 mW, 2.25 mW of it leakage
DRC                                        0 markers in judged rules, 82 of 408 windows
Routing                                    0 opens, 0 shorts, 0 violations, nothing above M7
Coverage                                   99.7% of lines, 99.5% of branches
Mutants                                    30 of 30 and 20 of 20 caught
Gate-level runs                            12 runs from 4 starts on the synthesized and final netlists
Placed cells, cell area                    124,733, 17,891 um2 (70.4% of the core with the macros)
========================================== =============================================================

The layout picture in the README and ``doc/figures/layout.png`` were drawn from this flow run by ``make figures``.
