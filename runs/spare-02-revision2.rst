Spare cells and revision 2
==========================

Release 1.3 adds spare cells to the frozen design and makes revision 2 on the leakage ECO's database with the
metal masks alone. This record gives the spares' measured cost against the prediction of the run record "Spare
cells: prediction", the attempts that the reach target took, the patch of revision 2 and how its timing was
closed, the masks that it changes, and the checks that were seen to fail on a bad input. The flow runs are
route-sp (the frozen design at ``868431b``), eco-sp (its leakage ECO) and rev2-sp (revision 2 at ``7d4783f``).

Spare cells
-----------

The reach target took two attempts. The plan's grid, which drops every point on a macro (attempt 1, the
prediction), left the cells at the north end of the microcode pin channels 51.2 um from a cluster: those channels
are 84 um deep, end at the die's north edge and take no cluster. In attempt 2 a point that falls on a microcode
macro moves sideways to the nearest free place beside the macro's halo, within half a pitch, which adds six
clusters beside the inner edges of the microcode macros. The farthest functional cell now lies 31.0 um from a
cluster (``make spare-map``, judged at 32 um as the plan's "about 30 um").

=============================== ======================== ========================
Figure                          Prediction (attempt 1)   route-sp (attempt 2)
=============================== ======================== ========================
Clusters, full and gate-only    30 and 9                 36 and 9
Spare cells                     828                      972
Spare flops, on ``cfg_clk``     60, 2                    72, 4
Area                            73.05 um2                86.34 um2 (0.225% of the core)
Liberty leakage, TT             0.065 uW                 0.077 uW
Liberty leakage, SS             0.886 uW                 1.046 uW
Farthest functional cell        51.2 um                  31.0 um
Scan chains                     1,354 or 1,355 flops     1,355 or 1,356 flops
=============================== ======================== ========================

The measured cost follows the prediction once it is scaled to the six added clusters (972/828 = 1.17). The
spare flops' clock power is read from sign-off's power run in the release record. The flow keeps its timing:

=============================== ================ ================
Flow figure                     route-mg (1.2)   route-sp
=============================== ================ ================
Setup after detailed route      +28.2 ps         +25.7 ps
Hold after detailed route       +13.7 ps         +13.2 ps
Routed wire                     846,892 um       845,703 um
Router violations               0                0
Leakage ECO's setup floor       +20.0 ps         +20.0 ps
=============================== ================ ================

Sign-off's record run of the frozen design, signoff-13 (on ``bc1006b``), gave SIGNOFF PASS with 28 checks passed.
Against release 1.2's release run signoff-11:

=============================== ================ ================
Sign-off figure                 signoff-11 (1.2) signoff-13
=============================== ================ ================
Power on the workload, TT       77.114 mW        77.661 mW
Clock, registers, other logic   7.201, 18.192,   7.608, 18.272,
                                6.703 mW         6.764 mW
Spare cells' own power          none             0.100 mW
Leakage, TT                     2.182 mW         2.179 mW
Setup, SS                       +31.3 ps         +30.0 ps
Hold, FF                        +11.9 ps         +13.2 ps
Skew at the port registers      29.6 ps          26.6 ps
Clock skew                      43.0 ps          44.7 ps
Clock slew at a register, TT    35.0 ps          31.2 ps
Static IR drop, worst rail      0.66%            0.66%
Routed wire                     846,893 um       845,704 um
=============================== ================ ================

The spare cells' own power, 0.100 mW in sign-off's instance report (almost all of it the clock pins of the 72
flops), matches the prediction of 0.084 mW for 60 flops. The clock network took 0.407 mW more, against about
0.07 mW predicted for 2 fF a sink: the tree builder's wire grew from 28,525 to 30,187 um (5.8%) to reach the 45
clusters, which stand away from other registers on a 25 um grid, and the mean insertion at SS from 300.1 to
308.3 ps. Clock skew grew by 1.7 ps. On the routed database at SS the latest ``clk`` sinks are registers of
``u_operand_unpacker`` and ``u_sequencer`` (348.4 ps in the flow's extraction) and the earliest a register of lane
2 (307.4 ps), while the 68 spare flops on ``clk`` arrive between 311.6 and 342.8 ps; the growth comes from the
tree that the builder made for the changed placement, not from the spares' own branches. The block takes 0.71%
more power than release 1.2's frozen design, of which the prediction covered 0.15 mW.

Three builds of the base gave the same digest: the flow run of route-sp, a second one that a changed settings file
started from the floorplan, and a third in a clean clone of ``7d4783f`` that passed ``make ci`` in 52 minutes
(sharing the machine with signoff-13). Each passed ``scripts/base_digest.py --check`` at the start of revision 2.

Revision 2
----------

The patch is 29 gates and 2 flops on spares of four clusters (``build/flow/rev2/binding.tsv``):

============= ========= ===================================================
Type          Used      Clusters
============= ========= ===================================================
INVx1         11        g1_8, g2_7, g2_8, g3_6
BUFx2         2         g2_7, g3_6
NAND2xp5      5         g1_8, g2_7
NOR2xp33      6         g1_8, g2_7, g3_6
OAI22xp5      5         g1_8, g2_7, g2_8
SDFHx1        2         g2_7
============= ========= ===================================================

Before routing, equivalence proved the patched base equal to the patched RTL. A patch with one wrong decode net
(``low_status`` in place of ``low_id`` at ``id_select_n``) was seen to fail the same proof (NOT-EQUIVALENT, exit
1), and a start with one cell moved by one database unit fails the digest check in its tests.

Timing took six attempts, all judged on the routed revision with the flow's extraction:

#. The flags were taken at the last beat, from the D net of the packer's ``emit_done_q`` and the packer's flag
   flops. The binding aimed each cell at the base pin that names its net, so the keep loop spread over three
   clusters, and setup missed by 145.5 ps.
#. The binding was made to aim every cell at its neighbours too and to repeat until it holds, which put the
   capture in one cluster; the tap on the flag flops then took 21.8 ps from ``res_error``'s output budget and
   the tap on the reset net 5 ps from the sequencer's stack. Spare buffers beside each tapped driver isolated
   those taps.
#. The reset net that the patch tapped was routed up to M7 in the base, and a rerouted net loses its old wiring,
   so M6 and M7 would have changed. The hold step now refuses such a net, and the patch taps another.
#. At the beat, the handshake leaves the packer's gate late in ``res_ready``'s 340 ps input budget, and a mux
   behind it kept only +0.4 ps; taken ahead of the gate, on a net routed up to M7, it missed by 60 ps.
#. Taken one cycle later with the job done pulse, the capture sat behind ``rst_n``'s 340 ps budget at that
   pulse's gate and missed by 25 to 55 ps.
#. Taken two cycles after the beat with the registered job done pulse, every input of the capture comes from a
   register, and only the kept value's reset term still comes late. It missed by 22.1 ps until the kept value's
   loop was bound beside the reset tap with the spare flops (``near=`` in the patch table). The interface
   document and the bench patch were changed to match (the bits now change on the second ``clk`` edge after the
   beat, which the bench's read-against-beat cases check at offsets -2 to +3), and new paths keep +111.1 ps of
   setup at SS and +40.1 ps of hold at FF. The slew fix below moved the least setup to +103.8 ps.

======================================= ================== ==================
Endpoints (rev2-sp, flow timing)        Setup, SS          Hold, FF
======================================= ================== ==================
``last_is_one_q``, ``last_error_q``     +139.0 ps          +52.5 ps
``rdata_q[0,1,3,4]``                    +103.8 ps          +40.3 ps
Rest of the design                      +19.9 ps           +13.2 ps
======================================= ================== ==================

Fifty-one nets are rerouted: the patch's 29, the outputs of the 2 spare flops that it takes, the 14 base nets that
it taps or cuts and the 6 tie nets of the clusters whose spares it takes. The router routed them beside the held
wiring with no violation. ``scripts/metal_route.py masks`` compares every wire and via of the base and of
revision 2:

===== ============ ============ ======= ======= =======
Layer Before       After        Gone    New     Nets
===== ============ ============ ======= ======= =======
M1    404,585      404,640      128     183     51
M2    942,283      942,360      295     372     51
M3    518,611      518,936      100     425     51
M4    201,874      202,155      13      294     47
M5    135,867      135,927      1       61      22
V1    404,585      404,614      136     165     51
V2    458,079      458,143      106     170     51
V3    149,483      149,665      15      197     47
V4    65,491       65,605       2       116     22
===== ============ ============ ======= ======= =======

V5 and every layer above it are unchanged, so revision 2 needs new masks for M1 to M5 and V1 to V4. Sign-off's
frozen check (partial run rev2-f1, on the layout before the slew fix) found the cells, their places and the fill
unchanged, no change on V5 to V9, 50 nets rerouted, and the two renamed spare flops as the only change to the
clock tree, which the configuration now lists.

Sign-off of revision 2
----------------------

The record run signoff-14 (on ``8e58be3``, the layout before the slew fix) gave SIGNOFF FAIL with 28 checks
passed and one failed::

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst spare_g2_7_nand4/B 0.3355 ns (at most 0.32)

A NOR2xp33 beside the packer drove the 37 um to the spare flops' cluster. A spare BUFx2 beside it now drives that
wire (commit ``5ccb420``), and sign-off's electrical and slack checks alone on the fixed layout (partial run
rev2-fix) passed 13 of 13 and 36 of 36 items. Everything else of signoff-14 passed:

=================================== ======================================================================
Check or figure                     signoff-14
=================================== ======================================================================
Bench, coverage, gate-level runs    16 of 16, 3 of 3, 24 of 24 items
Mutants                             100% of all, 90% of control (the two survivors of release 1.2)
Equivalence with the patched RTL    6 of 6 (equiv), 7 of 7 (rtl)
Frozen                              16 of 16; 50 nets rerouted, 0 cells moved or resized
Setup and hold                      +20.0 ps at SS, +13.2 ps at FF, both modes at SS, TT and FF
Power on the workload, TT           77.439 mW, 0.75% over the leakage ECO's of release 1.2 (76.859 mW)
Leakage, TT                         2.141 mW, under the 2.17 mW ceiling
Clock skew, port skew, clock slew   44.7 ps, 26.7 ps, 31.2 ps
Static IR drop                      0.66%
DRC                                 no judged marker in 82 of the 408 windows
=================================== ======================================================================

The power goal compared revision 2 with release 1.2's leakage ECO, because the leakage ECO of release 1.3 had no
record run yet; ``make signoff`` passes that run's own figure. Leakage at SS was not judged in a run of its own.

