Scan order by clock leaf and shift-mode hold repair
===================================================

The layout of ``5d62aa8`` (route-m8, judged by signoff-04) held 11,143 hold cells, 9,965 of them on paths into a
scan input, and its hold margin was 8.1 ps at the fast corner. This record finds the cause in the hold paths
before repair and gives the fix of commits ``ff1ef1c`` and ``9042a17``. The new layout is flow run route-so.

Cause
-----

The chains are stitched by location after the first global placement, before the clock tree exists. A
scan-hop report of the tree before repair (``flow/scan_hops.tcl``, written to ``cts/scan_hops_stitched.tsv``)
reads every hop from a flop, latch or port to the next SI pin:

.. code-block:: text

   scan hops: 21614 hops, 8808 across clock leaves (mean |skew| 2.6 ps), hold failing 0 within a leaf, 1213 across

================================ ========= ============ ============
Hops before repair, fast corner  Count     Under 10 ps  Under 0 ps
================================ ========= ============ ============
within one leaf                  12,790    27           0
across two leaves                8,808     4,527        1,198
from a scan input port           16        16           16
================================ ========= ============ ============

The mean skew between leaves is small (2.6 ps), but a hop across leaves also carries the 5% early and late
derates of both unshared leaf branches, which reconvergence pessimism removal does not take back. That puts half
of those hops under the 10 ps hold target, so hold repair gave them almost all of its buffers, and the setup
repair's Vt and size changes before it pushed more of them under the target.

Shift mode was not timed in the flow at all. The AXI4-Lite inputs are timed against ``cfg_clk``'s mean arrival in
functional mode, and against the test clock's in shift mode, about 25 ps earlier at the fast corner than the
``cfg_clk`` registers. Flat timing of route-m8 with the shift constraints gave its worst hold there:

.. code-block:: text

   s_axi_wdata[2] (input)   u_config_port.w_data_q[2]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)    6.3

Fix
---

After the tree, ``flow/scan_restitch.tcl`` orders each run of flops between a port and a latch, or between two
latches, so that the flops of one leaf follow each other, the leaves in the order the chain first met them. Each
chain keeps its flops, so the lengths stay balanced within one flop, and its lockup latches stay where they
were. The scan-shift simulation passes all 16 chains of the routed netlist.

.. code-block:: text

   scan: 26 runs of flops, 25 reordered by clock leaf
   scan: 523 buffers without a load removed
   scan hops: 21614 hops, 1380 across clock leaves (mean |skew| 2.7 ps), hold failing 0 within a leaf, 56 across

A session of its own after the tree (``flow/shift_hold.tcl``) repairs hold with the shift constraints, and both
repairs aim at 15 ps in place of 10 ps. The 523 buffers were repair buffers on scan nets of the placement that the
new order left without a load.

Result
------

Both layouts come from the flow with 8 threads. Sign-off figures are from ``signoff run --only
slack,electrical,clocks`` on the new layout and from signoff-04 on route-m8.

============================================ ================= =================
Figure                                       route-m8          route-so
============================================ ================= =================
hold cells in the routed netlist             11,143            2,603
of them on paths into a scan input           9,965             1,581
cells of the routed netlist, taps left out   124,749           115,640
wire length, detailed route                  823,356 um        844,103 um
setup, flow, slow corner                     +25.8 ps          +29.1 ps
hold, flow, fast corner                      +8.2 ps           +10.9 ps
setup, sign-off, func, SS                    +35.0 ps          +34.4 ps
hold, sign-off, func, FF                     +8.1 ps           +11.5 ps
hold, sign-off, shift, FF                    +8.1 ps           +11.7 ps
AXI4-Lite input hold, sign-off, shift, FF    +8.7 ps           +13.7 ps
SLVT share of functional cells               11.4%             15.5%
============================================ ================= =================

The worst hold paths of the new layout at the fast corner, from sign-off's reports (``scripts/worst_paths.py``):

.. code-block:: text

   func   FF  hold  clk      +11.5 ps  scan_in[15] -> g_lane[0].u_lane.q_row2[19]/SI                   HB2xp67 27 ps, HB1xp67 21 ps
   func   FF  hold  clk      +11.7 ps  u_modular_adder.correction[96] -> u_modular_adder.result_data[156]/SI
   func   FF  hold  cfg_clk  +15.4 ps  s_axi_wstrb[3] -> u_config_port.w_strb_q[3]/D
   shift  FF  hold  clk      +11.7 ps  u_modular_adder.correction[96] -> u_modular_adder.result_data[156]/SI
   shift  FF  hold  cfg_clk  +13.7 ps  s_axi_wstrb[3] -> u_config_port.w_strb_q[3]/D

Hold at sign-off now lies 3.5 ps under the 15 ps that the repair aims at, from the routing after the tree and
the difference between the flow's extraction and sign-off's. The scan order added 2.5% of wire, and routing
still ends with no violations. The Vt mix moved towards SLVT, for a cause not traced here. It stays inside the
product limits, and the leakage ECO moves cells back where their slack allows.

Not checked by this record: the whole sign-off run, which the final record gives.
