Setup timing at placement
=========================

These runs time the placed design at the slow corner with the functional
constraints, ideal clocks, 26 ps of setup uncertainty and 5% derates, against
the clk period of 851 ps. The target was a worst slack of -43 ps or better on
clk. Every run is ``make place`` followed by a timing session on the database
it wrote. The working tree held uncommitted changes to the operand unpacker or
the configuration port in every run, and other units' commits landed between
runs, so runs on different commits compare different netlists.

Setup repair
------------

Only slew, load and fanout were repaired at placement before. Setup repair now
runs after that step, at the slow corner with the SDC loaded, and the endpoint
slack histogram is written to ``place/histogram.rpt``. On commit ``bd39d7e`` it
took the worst clk slack from -35.1 ps to +35.7 ps (runs 0 and 1). On the
commits that followed, the netlist came out of placement at -188.3 ps with
1,328 failing endpoints, and repair still closed it, to +6.7 ps (runs 2n and
2).

The repair closes these paths by sizing and by moving cells to LVT and SLVT.
The wider the miss before repair, the less slack it leaves, so the paths
that missed by most were changed at their cause.

RTL changes
-----------

The failing endpoints of run 2n fell into these groups:

============================================  =========
Start and end                                 Endpoints
============================================  =========
adder ``sum`` to ``result_data``              336
sequencer ``counter`` to ``queue_word``       162
lane ``limb_operand`` to ``product_row0/1``   231
adder ``addend_a/b`` to ``sum``               150
adder ``op_correct`` to ``result_data``       44
============================================  =========

The adder's correction stage selected its correction word from the operation
in the same cycle as the 385-bit correction add, so the decode and its fanout
to 384 bits (about 140 ps) stood ahead of the carry chain. The correction
word is now registered in cycle 4, beside the sum. The adder keeps its six
cycles from read to write-back, and 385 flops are added.

The sequencer held its three queue words when a redirect flushed the queue.
The load enable of 189 word bits therefore waited for the loop counter's
decrement and the 384-bit string lookup of BSET and BCLR. A flush now clears
only the valid bits, and the words load as before, because a word without its
valid bit has no effect. The issue decision is unchanged.

Before repair, the two changes took the worst clk slack from -188.3 ps to
-118.5 ps and the failing endpoints from 1,328 to 213 (run 3n). With repair
the worst slack is +37.9 ps (run 3), and +33.9 ps on the final commit
(run 4).

Runs
----

Cells count every instance in the placed database (taps, buffers and macros
included). Area is the design area of the placed cells in um2.

===  ========  ======  =======  =========  ===========  ===========  =======  ======
Run  Commit    Repair  clk WNS  clk TNS    cfg_clk WNS  cfg_clk TNS  Cells    Area
===  ========  ======  =======  =========  ===========  ===========  =======  ======
0    bd39d7e   no      -35.1    -204.6     262.5        0.0          122,296  26,139
1    bd39d7e   yes     35.7     0.0        210.0        0.0          121,968  26,121
2n   2eaf937   no      -188.3   -73,471.5  219.0        0.0          121,867  26,088
2    2eaf937   yes     6.7      0.0        169.9        0.0          121,002  26,080
3n   8125984   no      -118.5   -6,032.6   239.2        0.0          119,858  26,078
3    8125984   yes     37.9     0.0        141.6        0.0          119,287  26,050
4    2b2ad89   yes     33.9     0.0        228.1        0.0          119,383  26,082
===  ========  ======  =======  =========  ===========  ===========  =======  ======

Slacks are in ps. Run 1 used the repair step before it was committed, and
runs 2n and 3n used a copy of ``flow/place.tcl`` without it, on the same
floorplan as runs 2 and 3. Runs 3n and 3 ran on the working tree that became
``c01cffb`` and ``8125984``.

The five worst clk paths of each run, from ``place/timing.rpt`` (lane names
shortened to ``laneN``):

===  ==========================================  ==========================================  ======
Run  Start                                       End                                         Slack
===  ==========================================  ==========================================  ======
0    u_modular_adder.addend_a[11]                u_modular_adder.sum[35]                     -35.1
0    u_modular_adder.addend_b[312]               u_modular_adder.sum[374]                    -21.1
0    u_modular_adder.addend_b[312]               u_modular_adder.sum[375]                    -20.0
0    lane1.limb_operand[20]                      lane1.product_row1[36]                      -16.0
0    lane1.add_product_start                     lane1.low_word[31]                          -15.2
1    lane2.product_row2[49]                      lane2.product[95]                           35.7
1    lane0.product_row2[40]                      lane0.product[95]                           44.6
1    lane1.product_row2[29]                      lane1.product[78]                           46.1
1    lane2.product_row2[49]                      lane2.product[91]                           47.9
1    lane1.product_row2[29]                      lane1.product[91]                           50.2
2n   lane3.q_row2[0]                             lane3.digit_double[3]                       -188.3
2n   lane3.q_row2[0]                             lane3.digit_negative[3]                     -172.0
2n   lane3.q_row2[0]                             lane3.digit_single[3]                       -171.2
2n   u_sequencer.queue_word[4]                   u_sequencer.resolved[6]                     -161.3
2n   u_sequencer.counter[1]                      u_sequencer.queue_word[146]                 -156.8
2    u_modular_adder.op_correct[0]               u_modular_adder.result_data[65]             6.7
2    u_modular_adder.op_correct[0]               u_modular_adder.result_data[64]             11.7
2    u_modular_adder.op_correct[0]               u_modular_adder.result_data[148]            14.6
2    u_modular_adder.op_correct[1]               u_modular_adder.result_data[377]            15.2
2    u_modular_adder.op_correct[0]               u_modular_adder.result_data[268]            16.4
3n   lane0.limb_operand[40]                      lane0.product_row0[62]                      -118.5
3n   u_sequencer.queue_word[4]                   u_sequencer.resolved[6]                     -109.8
3n   lane1.q_row1[13]                            lane1.digit_single[8]                       -108.6
3n   lane1.q_row1[13]                            lane1.digit_single[11]                      -106.7
3n   lane1.q_row1[13]                            lane1.digit_double[8]                       -100.1
3    u_modular_adder.sum[144]                    u_modular_adder.result_data[367]            37.9
3    u_modular_adder.addend_b[5]                 u_modular_adder.sum[274]                    39.1
3    u_modular_adder.addend_b[5]                 u_modular_adder.sum[265]                    39.4
3    u_modular_adder.addend_b[5]                 u_modular_adder.sum[314]                    39.8
3    u_modular_adder.sum[144]                    u_modular_adder.result_data[366]            40.0
4    u_modular_adder.addend_b[0]                 u_modular_adder.sum[15]                     33.9
4    lane2.product_row2[1]                       lane2.product[95]                           35.5
4    u_modular_adder.addend_b[0]                 u_modular_adder.sum[14]                     35.9
4    lane2.product_row2[1]                       lane2.product[94]                           37.1
4    lane2.digit_single[15]                      lane2.product_row0[87]                      39.7
===  ==========================================  ==========================================  ======

The lines of run 4's ``place/timing.rpt``::

   worst slack max 33.9
   tns max 0.0

Checks
------

After the RTL changes, the datapath unit tests passed 35,001 checks with none
failed, the core smoke test passed 8 of 8 at 4, 2 and 5 lanes, and the
sign-off bench (lock, design and bench) passed 15 of 15 bench items, with an
Fp12 multiplication of 2,185 cycles as before. Both equivalence checks, of the
synthesized and of the placed netlist against the RTL, passed on runs 3 and 4.

Open items
----------

Hold, the fast corner, the clock tree and routing were not run. The 34 ps
left at placement must cover the tree's skew and the routed wires. The worst
paths after repair are now the adder's two 384-bit adds and the lane's 96-bit
product add. Before repair the lane's limb
operand to product rows, the q digit to the Booth registers and the
sequencer's word to its resolved addresses still miss by 100 to 120 ps, and
the repair moved 30,000 to 48,000 cells to another Vt in runs 2 to 4. Leakage
was not measured.
