First sign-off run
==================

This run takes the routed database of ``548e7c6`` (+22.1 ps setup and +8.2 ps
hold on extracted wires, no router violation) to its final views and runs
every sign-off check on them once. The database was copied to
``build/flow/final/routed.odb`` before the run, so that a later route does not
change what was judged. The run came before the structure allowances of
``8212caa`` and the port buffers of ``02341d1``.

Final views
-----------

``make final`` fills every row with the plain filler of each Vt
(``FILLER`` and ``FILLERxp5``), checks that the tap count is unchanged,
runs ``check_placement`` and ``global_connect``, and writes the DEF and the
database. Decap cells are not used, because cells added after routing can
break spacing to the wires. The GDS is streamed by KLayout from that DEF with
the kit's technology LEF, the cell LEFs and GDS of the R, L and SL libraries,
and the macro LEFs. The kit has no layout for ``fakeram_256x128`` and
``fakeregfile_128x64``, so they stay empty cells of their names, and sign-off
takes them as black boxes drawn by their LEF pins. The top's pin shapes are
copied from datatype 251 to datatype 0, the only one that the KLayout deck
reads.

======================================  ============
Item                                    Value
======================================  ============
Routed cells                            131,003
Tap cells, before and after fill        7,759
Fill cells                              293,273
Cells in the final database             424,276
Masters in the GDS, without layout      2 of 345
Pin shapes copied to datatype 0         695
Fill and DEF, wall time                 1.9 s
GDS stream, wall time                   15 s
======================================  ============

The views of this run were written by the command that ``make final`` runs,
with 4 threads, and ``make final`` in a scratch build folder wrote the same
DEF byte for byte. Both checks of the fill step and the check for masters without layout were
seen to fail, on a copy of ``flow/final.tcl`` that deletes one tap and on a
kit folder whose SL library held the R cells. The check for via cells in the
GDS was not seen to fail.

The run
-------

The whole run was started once as
``signoff run signoff/nephrite_pe.toml -j 4 --out build/signoff/full`` and
took 53 minutes. The machine's used memory peaked at 25.6 GB of 47 GB, read
every 30 s, with another layout run beside it, so the run was not split into
groups. The largest single process held 11.2 GB.

The report ends with these lines:

.. code-block:: text

   figures: bench_fp12_mul_cycles=2164 synth_cells=1.0417e+05 die_area_um2=39358 core_area_um2=38494 cell_area_um2=17719 wire_length_um=8.1745e+05 power_mw=162.6 period_ns=0.851 setup_slack_ns=0.029402 hold_slack_ns=-0.002701 timed_endpoints=89293 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL nephrite_pe (not signed off): 23 passed; failed: gatesim, structure, drc, slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check ran. Of the 34 checks, 23 passed, 5 had nothing to judge, 5
failed and one stopped with an error.

Failing items
-------------

============================================  ==============================================
Key                                           Figure
============================================  ==============================================
``nephrite_pe:structure:latch``               10 latches not allowed
``nephrite_pe:structure:unread_input``        6 unread inputs
``nephrite_pe:electrical:port_buffers``       70 ports meet logic with no buffer
``nephrite_pe:slack:hold/shift/FF``           -2.7 ps, 6 of 44,311 endpoints, -10.0 ps in all
``nephrite_pe:gatesim:final/test=registers``  fails at cycle 15,489, seeds 1 to 3 and all-ones
``nephrite_pe:drc:rule/M7.W.2``               113 markers
``nephrite_pe:drc:rule/V6.S.1-2-3``           1,205 markers
``nephrite_pe:record:run``                    error, no row for the design
============================================  ==============================================

The structure check found the ten scan lockup latches (``scan_lockup_0`` to
``scan_lockup_9``) and the AXI4-Lite protection inputs ``s_axi_arprot`` and
``s_axi_awprot``, which the design does not read. Neither had an allowance in
the configuration. The electrical check found 70 ports (``cfg_rst_n``,
``op_valid``, ``s_axi_araddr`` and others) that meet logic directly, because
the flow placed no port buffers.

Hold is repaired with the functional constraints only. In shift mode the held
``s_axi_wdata`` inputs are timed from clk at 0 ns into ``w_data_q`` on
cfg_clk, and six of these paths miss at the fast corner.

The ``registers`` test raises scan_en during a word write to see it refused.
In the stitched netlist scan_en high shifts every chain, so ``res_last``,
``res_is_one`` or ``res_error`` rise without ``res_valid``. The synthesized
netlist has no chains and passes the same test.

Both DRC rules fail at the via stacks that join the M6 straps to the M9
mesh. The stacks place V6 cuts closer than 45 nm, and their M7 landing shapes
are wider than 640 nm across. The V6 cuts need a wider cut pitch on that
connection.

All 1,318 markers of the two rules lie under the M9 straps, in the windows
that the deck read. The deck ran on 82 of the 408 windows of 10 um, so other
windows can hold more markers of these and other rules. A further 62,115
markers lie in 15 rules that stock blocks also break, and these are not
judged. The record check stopped because ``runs/signoff.csv`` has no row for
the design yet.

Passing figures
---------------

=====================================  ==================
Figure                                 Value
=====================================  ==================
Setup slack, func, SS                  +29.4 ps
Hold slack, func, SS / TT / FF         +23.3 / +15.5 / +9.1 ps
Hold slack, shift, SS / TT             +15.7 / +4.1 ps
Clock skew, port skew                  49.6 ps, 24.8 ps
Utilisation                            70.0%
Cell area, macro area                  17,719 um2, 8,989 um2
Wire length, vias                      817,455 um, 1,163,590
Router violations                      0
Power                                  162.6 mW (macros 128.7 mW)
IR drop                                1.92% (13.5 mV)
Line and branch coverage               99.7%, 99.5%
=====================================  ==================

Not checked
-----------

LVS traced the GDS's metal and vias to the cells' pins and extracted no
device, because the kit has no LVS deck. The two macros have no layout, so
their insides were not checked by the deck or by LVS, and their power is only
what their Liberty states. Equivalence was proved with scan_en low only, with
the scan outputs left out, and 4 of 67,453 compare points rest on 20,000
random cycles. The run was not repeated after the fixes that followed it.
