Nephrite-PE specification
=========================

Nephrite-PE is a microcoded pairing engine for BLS12-381 and BN254. A job brings two pairs of points, and the
engine returns the product of their two optimal-ate Miller loops after one final exponentiation. A VLIW sequencer
reads a 1,024-word microcode store and drives four Montgomery multiplier lanes and one modular adder, which all read
and write a shared operand register file of 128 words of 384 bits. Every branch depends on counters, the curve and
public constants, and every unit has a fixed latency, so the time of a job depends on its curve alone.

The block is one flat level, ``nephrite_pe``, built on ASAP7 for 1.175 GHz at the slow corner (0.63 V, 100 C).
Its ports, registers and job format are in the Nephrite-PE interface document. This document describes how the
engine is built, and why.

Arithmetic
----------

The tower is Fp2 = Fp[u]/(u^2+1), Fp6 = Fp2[v]/(v^3 - xi) and Fp12 = Fp6[w]/(w^2 - v), with xi = u+1 for
BLS12-381 and u+9 for BN254. Every value in the register file is an integer in [0, 2p), held in Montgomery form
with R = 2^384 for BLS12-381 and R = 2^256 for BN254. Because 4p < R for both curves, a Montgomery product of two
values below 2p is again below 2p, and the adder keeps its results in the same range by correcting with 2p. A
separate reduce operation brings a value into [0, p) for output. BN254 words have bits 383:256 zero.

=========== ==================================================================================================
Curve       Constants
=========== ==================================================================================================
BLS12-381   p = 0x1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab,
            -p^-1 mod 2^32 = 0xfffcfffd, x = -0xd201000000010000
BN254       p = 0x30644e72e131a029b85045b68181585d97816a916871ca8d3c208c16d87cfd47,
            -p^-1 mod 2^32 = 0xe4866389, u = 0x44e992b44a6909f1, 6u+2 = 0x19d797039be763ba8
=========== ==================================================================================================

The four operations give exactly these results for inputs a and b in [0, 2p):

========= ========================================================================================
Operation Result
========= ========================================================================================
``MUL``   (a*b + m*p) / R with m = (-a*b*p^-1) mod R, with no final subtraction
``ADD``   a + b, less 2p when the sum is 2p or more
``SUB``   a - b, plus 2p when the difference is negative
``RED``   a, less p when a is p or more (b is read and ignored)
========= ========================================================================================

Units
-----

=========================== ===================================================================== ============
Unit                        Contents                                                              Instances
=========================== ===================================================================== ============
``montgomery_lane``         64x32 digit-serial Montgomery multiplier, 417-bit carry-save          ``LANES`` (4)
                            accumulator, staging and result registers, own clock gate
``modular_adder``           three-stage add, subtract and reduce with correction by 2p            1
``register_file``           two copies of six 128x64 macros, two read ports, one write port       1
``operand_crossbar``        read-data registers, fan-out to the lanes, adder and packer,           1
                            write-back arbiter
``sequencer``               fetch, decode, scoreboard, issue, loop counter, call stack, base      1
                            registers, bit test, job phases
``microcode_store``         four 256x128 single-port macros                                       1
``curve_constants``         p, -p^-1 mod 2^32 and the bit strings of both curves                  1
``operand_unpacker``        operand beats to register words, operand checks                       1
``result_packer``           register words to result beats, is-one test                           1
``config_port``             AXI4-Lite slave, registers, microcode loader, crossing events, irq    1
=========================== ===================================================================== ============

The wrappers ``regfile_bank``, ``microcode_bank`` and ``clock_gate`` hold the macros and the clock-gate cell.
The two macro types have behavioral models of their own in ``rtl/models/`` with the Liberty views' pins, because
the platform's models have other ports or OR their writes.

Montgomery lane
~~~~~~~~~~~~~~~

A lane runs word-serial CIOS with 32-bit digits of b. For each digit b_i it spends one cycle per 64-bit limb on
a_j * b_i and one per limb on p_j * q_i, so a BLS12-381 product takes 12 digits of 6 + 6 cycles (144 cycles) and
a BN254 product 8 digits of 4 + 4 cycles (64 cycles). The digit q_i = (t_0 * (-p^-1)) mod 2^32 comes from a
separate 32x32 low-half multiplier on the resolved low word of the accumulator, while the a * b cycles of the
same digit still run. Partial products stay in carry-save form. The accumulator is 417 bits wide, not 384,
because before the shift t + a*b_i + q_i*p reaches 415 bits when both operands are near 2p. It adds one product and, at the end
of a digit, shifts right by 32 bits in the same cycle, so its loop closes in one cycle. The 32 bits shifted out
are zero as a sum, so their carry into the upper part is the OR of their sum bits. At the end, the carry-save pair
is resolved 64 bits a cycle into the result register, which holds the destination address until the write port
takes it.

Staging registers take the next operands while a product runs, so back-to-back products on one lane lose at most
about 8 cycles. p and -p^-1 are selected by the job's curve, which is static during a job. Each lane has its own
clock gate, closed while the lane is idle.

Modular adder
~~~~~~~~~~~~~

An add or subtract takes 6 cycles from the register-file read to the write-back, and the schedule depends on that
figure:

===== ==========================================================================
Cycle Step
===== ==========================================================================
1     the sequencer presents both read addresses
2     the macros' data is registered in the crossbar
3     operand select
4     a + b or a - b with the full 384-bit carry
5     correction by 2p (p for reduce) and select
6     the write port writes both copies
===== ==========================================================================

The adder is fully pipelined and takes one operation a cycle.

Register file and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 128 words of 384 bits are held twice, in copies A and B of six ``fakeregfile_128x64`` banks each. Bank k holds
bits 64k to 64k+63. Copy A serves read port 0 (operand a) and copy B read port 1 (operand b). Every write goes to
both copies at the same address in the same cycle, with the write mask tied high. The RTL asserts that no address
is read in the cycle of its write.

The crossbar registers both read ports in cycle 2 and drives the lanes, the adder and, during output, the result
packer. The write port takes one result a cycle, with the adder first, then a constant load, then the lanes by
number. The unpacker writes only during the operand phase, when no other unit is active.

Microcode
---------

A microcode word is 128 bits. Each word can issue one operation and perform one control action.

========= ========== ==================================================================================
Bits      Field      Meaning
========= ========== ==================================================================================
3:0       op         0 none, 1 ``MUL``, 2 ``ADD``, 3 ``SUB``, 4 ``RED``, others none
5:4       pred       0 always, 1 BLS12-381 jobs only, 2 BN254 jobs only, 3 never
12:6      a_off      offset of operand a
14:13     a_base     base register of operand a
21:15     b_off      offset of operand b
23:22     b_base     base register of operand b
30:24     d_off      offset of the destination
32:31     d_base     base register of the destination
36:33     ctl        control action (below)
46:37     target     microcode address
62:47     imm        16-bit immediate
127:63               zero
========= ========== ==================================================================================

A register address is (base + offset) mod 128. Microcode addresses wrap at 1,024. A word whose predicate is false
does nothing and takes one issue cycle. A word with ``LDC`` must carry no operation, because both would write the
destination, and the assembler refuses such a word. The operation of a word uses the bases and the counter as they
were before the word, and its control action comes after.

===== ============ =============================================================================================
ctl   Action       Meaning
===== ============ =============================================================================================
0     ``NEXT``     continue with the next word
1     ``JUMP``     continue at target
2     ``LOOP``     decrement the counter, and continue at target unless it is now zero
3     ``CALL``     push the return address, the counter and the four bases, continue at target
4     ``RET``      pop them and continue at the return address
5     ``BSET``     continue at target when bit ``counter`` of string ``imm[1:0]`` is 1
6     ``BCLR``     continue at target when that bit is 0
7     ``SETLOOP``  counter = imm
8     ``SETBASE``  base[imm[9:8]] = (imm[10] ? base[imm[12:11]] : 0) + imm[6:0], mod 128
9     ``LDC``      load the 384-bit constant held in words target, target+1 and target+2 (low part first)
                   into the destination
10    ``EMIT``     wait until every unit is idle, then send the 12 registers from the destination upwards,
                   mod 128, as the 18 result beats, and continue when the last beat has been taken
11    ``END``      wait until every unit is idle, then end the job
12-15              as ``NEXT``
===== ============ =============================================================================================

The counter is 16 bits wide and the call stack has four levels. At the start of a job the sequencer begins at
``ENTRY`` with the counter and the bases at zero. The unpacker has written the 12 input elements, in canonical
form, to registers 0 to 11.

====== ============================================== ===============================================
String BLS12-381                                      BN254
====== ============================================== ===============================================
0      bits of \|x\| (Miller loop digits)             nonzero digits of the NAF of 6u+2 (66 digits)
1      zero (no negative digits)                      negative digits of that NAF
2      bits of \|x\| (final exponentiation)           bits of u
3      bits of p-2 (inversion)                        bits of p-2
====== ============================================== ===============================================

Issue and timing
~~~~~~~~~~~~~~~~

The sequencer issues words in order, one a cycle. A word waits, with every word after it, while an operand or its
destination has a register write pending, while no lane can accept a ``MUL``, or while the constant register of a
previous ``LDC`` is still full. A scoreboard holds one busy bit for each register, set at issue and cleared in the
cycle that the write port writes that register. A ``MUL`` goes to the lowest-numbered lane that can accept it. A
lane can accept while its staging register is free, even while it runs a product. Fetch takes two cycles, so a
taken branch costs two cycles, and ``LDC`` holds fetch while it reads its three words.

The assembler orders the words of a routine to keep the lanes busy, but the hardware checks every dependency, so
correctness never rests on the assembler's timing. Each wait depends only on the image, the curve and fixed
latencies, so the job stays constant-time. This interlock replaces the assembled wait counts of the first plan,
because both curves share one image and their products take 144 and 64 cycles.

Microcode image and budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model's assembler builds one image that holds the code for both curves and the constant table, and
it fails when the image exceeds 1,024 words. It prints the words, products, adder operations and estimated cycles
of every routine. The arithmetic routines are shared by both curves, and predicated words carry what differs: the
extra terms of multiplication by xi = u+9, the loop counts of the Miller loop (63 and 65 digits), the
exponentiations and the inversion, the closing conjugation of BLS12-381 and the two Frobenius lines of BN254, the
slots of the line coefficients (M-type and D-type twists), the hard part of the final exponentiation, and the
constants.

The Fp12 multiplication is the routine that the workload measures, entered from the image's own test entry
points, so its figure holds for real jobs. It is built from calls of two Fp6 routines. The first only issues the 18
products of one Karatsuba Fp6 product and returns, and the second reduces them to the Fp6 result. Because a routine
of products never waits for a result, the products of the three Fp6 calls reach the lanes without a break, and the
reduction of one call is issued while the products of a later call run. The 54 products on four lanes take 14
rounds of about 150 cycles, about 2,200 cycles, and the last reduction and the Fp12 sums add about 100.

Clocks and resets
-----------------

``clk`` and ``cfg_clk`` enter as ports. In functional mode the constraints define ``cfg_clk`` as a generated clock
of ``clk`` divided by two on its port, and in shift mode as one divided by one, so the two are always timed as one
domain and both trees are balanced together. No crossing needs a synchronizer.

Every event between the domains is a toggle in the sending domain and a copy of it in the receiving domain, which
acts when the copy differs, so it acts exactly once whichever ``clk`` edge sees it. There are three events: the
microcode word write (toward ``clk``), its answer (toward ``cfg_clk``, with a performed bit), and the job-done event
(toward ``cfg_clk``, with the job's error bit). ``IMAGE_VALID``, ``ENTRY`` and ``BUSY`` cross as levels that are
only read when they are stable.

======================= ======================================================================================
Reset                   Effect
======================= ======================================================================================
``rst_n`` alone         No job runs, ``op_ready`` and ``res_valid`` are low, and microcode and job-control
                        writes are refused. A running job is abandoned. The image and ``IMAGE_VALID`` are kept.
``cfg_rst_n`` alone     The AXI4-Lite port accepts nothing and ``irq`` is low. A running job continues.
                        ``IMAGE_VALID`` is cleared, so the image must be loaded again.
======================= ======================================================================================

A receiver's copy has no reset and follows the sender's toggle on every edge, so a reset of one side alone never
creates or repeats an event. The receivers of the word-write request and of the job-done event do not act while
either reset is low, so such an event is dropped. The receiver of the answer acts in every state of ``rst_n``,
because its toggle is the core's copy of the request, and a request that met ``rst_n`` is answered as refused.
The port therefore never waits for an answer that cannot come. ``cfg_rst_n`` reaches the ``clk`` side through a
``cfg_clk`` register, because its 680 ps budget leaves too little of a ``clk`` cycle. Each
receiver needs one edge of its own clock while the reset is asserted to take the sender's reset value. This gives
the minimum lengths: ``rst_n`` at least 4 ``clk`` cycles (two ``cfg_clk`` edges), and ``cfg_rst_n`` at least 2
``cfg_clk`` cycles.

Macro clocks
~~~~~~~~~~~~

Each of the 28 macro clock pins (the read and write clocks of the twelve register-file macros and the clock of
each microcode bank) is driven by a clock gate of its own, which opens only in a cycle that uses that port.
Release 1.2 added the gates after RTL freeze, for power: the kit's RAM views charge 1.345 pJ on every edge of a
clock pin, whatever the enables, and in release 1.1 the 28 pins were clocked in every cycle while each port is
used in 0.3% to 6% of the workload's cycles (run record *Macro clock gating: split and prediction*).

A gate samples the same cycle's enable as its macro, so the macro sees exactly the accesses that it saw before,
and every cycle count and output stays as it was. The macro enable pins are driven as before. A gate's test enable
is ``scan_en``, as for every clock gate, so in shift mode the macro clocks run and the macro enables are held low.

============================ ================================ =========================================== =========
Gate and pins                Enable                           Source and cycle in which it is known       Slack
============================ ================================ =========================================== =========
6 read clocks, copy A        ``read0_en``: the sequencer's    the sequencer's issue decision from the      136.6 ps
                             issue, or the packer's read      issue register, the register addresses and
                                                              the scoreboard, in the cycle of the read;
                                                              the packer's read is registered
6 read clocks, copy B        ``read1_en``: the sequencer's    as for ``read0_en``                          146.7 ps
                             issue
12 write clocks              ``write_en``                     OR of the registered result valids of the    282.7 ps
                                                              adder, the lanes, the unpacker and the
                                                              constant register
Microcode bank k             bank k's chip enable: the fetch  the fetch decode from registered queue and   150.6 ps
                             or the word write when the       phase state, or the registered word write
                             address's top bits select k      and its address
============================ ================================ =========================================== =========

Slack is the least setup slack at the macros' enable pins at the slow corner in release 1.1, before the gates, by
``scripts/enable_slack.tcl`` on sign-off's parasitics. A gate checks its enable at its own clock pin, which the
clock reaches earlier than the macro pin by the gate's delay, and its enable setup is longer than the macro's, so
each enable needs about 60 ps more than it had at the macro; each has that, and none needed to be registered or
computed earlier. The macros' write enables open no gate of their own: a microcode write has its bank's chip
enable high.

Each consumer of macro read data takes the word on the first edge after the edge of its read:

========================================== ======================================================================
Consumer                                   Edge on which it takes the word
========================================== ======================================================================
Crossbar copies of read port 0 and 1       the edge after the read; their clock gates open by the registered read
(lane pairs, adder, result packer)         enable, one cycle after the read
Sequencer word queue and head addresses    the edge after the fetch; a fetch is made only with room in the queue,
                                           and the word waits in the queue's registers, not in the macro
Sequencer constant register                the edge after each of the three reads of an ``LDC``
========================================== ======================================================================

No consumer relies on a macro's read data after that edge. The kit's model drives a macro's read data unknown on
an edge with its enable low, and the project's model keeps the last word; with the gates a macro sees no edge
between its accesses, so its read data holds until the port's next access under either model.

Scan and clock gating
---------------------

The design has full scan in 16 chains that differ by at most one flop, stitched by location after placement, with
a lockup latch where a chain passes from ``clk`` to ``cfg_clk`` registers. ``scan_en`` is the test enable of every
clock gate, the 28 macro clock gates included, so every clock runs in shift mode. In shift mode every macro's chip
enable and write enable are held low.

In functional mode ``scan_en`` is held low, which disables the scan flops' setup and hold checks on ``SI`` that the
kit's views condition on the scan enable. The views give ``SI`` a third check with no condition, so the paths from
the ``scan_in`` ports to the first flop of each chain stay timed in functional mode, against the scan ports'
functional budget; at the fast corner their hold reads the same as in shift mode.

Each chain takes the flops of one band of the die, west to east. Once the clock tree is built, each run of flops
between a port and a latch, or between two latches, is ordered again so that the flops of one clock-tree leaf
follow each other, and the leaves keep the order in which the chain first met them. A hop between flops on
different leaves carries the skew and the derated, unshared part of both leaf branches, and such hops took almost
all of the hold buffers: of 21,614 hops, 8,808 crossed leaves in the order by location, and 1,380 do now.

The flow repairs hold in functional mode and then in shift mode, in a session of its own with the shift
constraints, because shift times the AXI4-Lite inputs against the test clock and not against ``cfg_clk``. Both
repairs aim at 15 ps of hold slack. After detailed routing the routes are extracted as sign-off extracts them,
the functional constraints are read again on those wires, so that the port budgets take the same reference
register as in sign-off, and hold is repaired once more to 5 ps before the new cells are routed.

Each lane has its own clock gate, each of the crossbar's two sets of read-port copies has one, and each macro
clock pin has one (section Macro clocks): 34 gates in all, every one instantiated in the RTL. Synthesis infers
none.

Floorplan
---------

The die is sized from the first synthesis at 63% utilization and a height to width of 1.4, and it is fixed at RTL
freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ``a98a3de``, the last commit that changes ``rtl/``. At 63% utilization and a height to
width of 1.4 it gave a core of 165.78 x 232.20 um (38,494 um2) and a die of 167.94 x 234.36 um (39,358 um2). After
freeze an RTL change needs a reason from a report, a review or a failing test, written in its commit message. The data flows from the operand port on the west edge through the register file at the centre to the
result port on the east edge, and the lanes and the adder crowd around the register file.

.. figure:: figures/floorplan.png
   :width: 300
   :alt: floorplan of nephrite_pe to scale

   The floorplan to scale, from the flow run of commit ``5d62aa8`` (the same picture as at ``1f921db``). North is
   up.

=================== ==================================================================================
Item                Derivation
=================== ==================================================================================
core                (15,251 um2 of cells + 8,989 um2 of macros) / 0.63 = 38,476 um2, so 165.8 um wide and
                    232.2 um tall at 1.4
die                 the core with 1.08 um on every side, 167.9 x 234.4 um
register file       three facing pairs of 2 x 8.36 um macros with a 10 um pin channel, 6 um between pairs,
                    92.2 um wide; two rows of 33.6 um with 12 um between them, 79.2 um tall, then each row
                    moved onto the M4 track grid, 81.1 um tall
microcode store     a facing pair of 16.72 x 84 um macros with a 10 um pin channel in each north corner,
                    43.4 um wide
halos               2 um around every macro
=================== ==================================================================================

The register file is centred east to west and stands 10 um below the microcode corners, which it would overlap
if it were centred north to south. The register-file macros have their pins on one edge, so each facing pair has one macro mirrored and the 10 um
channel between the two pin edges. Copy A's six banks stand in the upper row and copy B's in the lower row, bank
k of A above bank k of B, so that each bank's read data leaves the block in one column. The microcode macros are
placed the same way, one pair in each north corner, with their channels open toward the control logic between
them. The scripts find every macro by its master and instance name, and place them on the manufacturing grid.

At the first global placement no region may stand more than 0.03 above the core's average density, and the
global route must leave no gcell edge in the register-file band with more wires than tracks. The band takes the rows from the
foot of copy B to the top of copy A (58.32 to 139.44 um) across the whole core. A fixed bound of 0.65 in every
region cannot hold, because 63% utilization with scan flops and the 2 um halos already gives an average of about
0.647. ``make floorplan-check`` judges both bounds with ``scripts/check_floorplan.py``, the densities on
``place/global.def`` and the band on the congestion report of the final global route.

=================== ================================= ================== ==============
Region              Contents planned                  Density at the     Above the
                                                      first placement    average
=================== ================================= ================== ==============
register file       12 macros, adder, crossbar        0.659              +0.010
control, north      config port, sequencer, lane 0    0.650              0.000
operand side, west  unpacker, lane 1                  0.648              -0.001
result side, east   packer, lane 2                    0.649              -0.001
south               lane 3, adder                     0.648              -0.002
microcode corners   4 macros                          0.649 and 0.653    0.000 and +0.003
whole core                                            0.650
=================== ================================= ================== ==============

The figures come from flow run route-w3 (commit ``7aab489``). Every region stands within 0.010 of the average,
so the density bound is met, and so is the band bound. The router keeps 25% of every layer's tracks in reserve
for detailed routing, and its congestion report lists each gcell edge whose wires reach into that reserve. In
the band the final global route uses the reserve on 200 edges, by 207 tracks in all, and no edge has more wires
than tracks. The detailed route ends with no violations. The lanes do not keep to the regions of the table;
"Placement by unit" gives where they stand and why.

========================== ============================== =============================================
Port group                 Edge                           Layers
========================== ============================== =============================================
``op_*``                   west                           M4 across the edge, M5 along it
``res_*``                  east
``s_axi_*``, ``irq``,      north, between the microcode
clocks and resets          corners
``scan_*``                 south
========================== ============================== =============================================

Every input and output has a buffer placed at its pin, so the integrator sees one known load and drive. Signals
use M1 to M7. M8 and M9 carry power only.

The pins stand where a pin plan puts them. ``scripts/pin_plan.py`` writes the plan, ``flow/pin_plan.tsv``, from
the floorplan's edge spans, and the floorplan places every pin from it, so every run puts each pin at the same
place. Each bus is one run in index order, 96 nm from pin to pin. The west run holds ``op_data[0]`` to
``op_data[255]`` from south to north, then ``op_curve``, ``op_last``, ``op_ready`` and ``op_valid`` at its north
end, toward the sequencer and the unpacker's control registers. The east run holds ``res_data`` in the same way,
then ``res_error``, ``res_is_one``, ``res_last``, ``res_ready`` and ``res_valid``. The north edge holds the
AXI4-Lite channels in the order AW, W, B, AR, R and then ``irq``, from the west end of its span, and ``rst_n``,
``clk``, ``cfg_clk`` and ``cfg_rst_n`` at the middle of the edge. The south edge holds ``scan_in``, ``scan_en``
and ``scan_out`` as one run at its middle. ``make check-pin-plan`` holds the plan to the floorplan's spans, and
``make check-pins`` holds the routed pins and the ECO's to the plan. The integration notes list every run.

Size by unit
~~~~~~~~~~~~

At LANES = 4 the planned size is about 104,000 synthesized and 125,000 placed cells, in place of the first
estimate of about 80,000 placed cells. The placed figure counts the routed design, which also holds the buffers of
the clock tree and of the repairs at routing. A lane came to about 20,000 synthesized cells against the 13,000
planned, and the adder to about 8,900 against 5,000. The routed design of flow run route-w3 holds 113,700 cells,
against 115,624 in release 1.0, because its placement needed fewer repair and hold buffers. The table below is
that run's; release 1.2's route-mg, with the 28 macro clock gates and their buffers, holds 113,965 cells and
103,874 synthesized, and its counts by unit were not tabled again.

============================ ======== ======== ============ ================ ========
Unit                         Planned  Named    Synthesized  After placement  Routed
============================ ======== ======== ============ ================ ========
lane 0                       13,000   3,542    20,353       21,179           21,482
lane 1                       13,000   3,542    19,525       20,138           20,397
lane 2                       13,000   3,542    20,158       20,797           21,019
lane 3                       13,000   3,542    19,149       19,663           19,903
modular adder                5,000    1,971    8,883        9,094            9,301
operand crossbar             5,500    2,308    2,431        2,315            2,561
sequencer                    3,500    1,034    5,106        4,932            4,961
config port                  2,500    264      1,017        1,222            1,299
operand unpacker             2,500    1,314    5,272        4,866            5,129
result packer                2,500    559      2,239        2,580            2,589
register-file write logic             0        6            3,135            3,026
microcode store logic                 2        35           241              661
clock root, scan, ports                        0            1,116            1,372
total                        73,500   21,620   104,174      111,278          113,700
============================ ======== ======== ============ ================ ========

Synthesis keeps a unit's instance prefix (``g_lane[1].u_lane.``, ``u_sequencer.`` and so on) only on registers and
clock gates, which the Named column counts. The other cells are given to the unit whose named cells they feed,
nearest first and by majority, and logic that feeds no named cell goes to the unit that drives it. Logic shared
by several units therefore goes to one of them, with ties to the first in name order, so the four lanes differ by
up to 1,200 cells although their RTL is the same. Macros, tap cells and fill are not counted. The counts come from
``synth/nephrite_pe.v``, ``place/nephrite_pe.def`` and ``detail_route/nephrite_pe.def`` of flow run route-w3.
You can count them again with::

    python3 scripts/units.py --netlist build/flow/synth/nephrite_pe.v \
      --def build/flow/place/nephrite_pe.def --def build/flow/detail_route/nephrite_pe.def

Placement by unit
~~~~~~~~~~~~~~~~~

.. figure:: figures/units.png
   :width: 420
   :alt: placed cells of nephrite_pe coloured by unit

   The placed cells of each unit in their own colour, drawn by ``make figures`` with ``scripts/units.py`` from
   ``place/nephrite_pe.def`` of flow run route-w3 (commit ``7aab489``). North is up.

The netlist is flat, and each lane's operand registers are held to the crossbar by 768 read-bus signals and its
result registers to the register-file write port by 384, against 46 to 98 signals between the parts of a lane.
Placed by connectivity alone, as in release 1.0, every lane split: its operand and result registers stood at the
band, and its multiplier and accumulator where there was room, lane 1's 164 um apart. Global placement now weighs
the nets that lie wholly in one lane three times (``lane_arrangement weighted`` in ``flow/settings.tcl``).

Lanes 2 and 3 now stand in the south, each in one piece, and lane 0 in one piece from the north centre to the
east side. Lane 1 has its multiplier, accumulator and 43% of its operand registers in one piece in the north
centre, and a third of its operand registers in a piece of 1,792 cells on the east side. The adder stands round
the register file, the unpacker on the west side, the packer on the east side and the sequencer and the config
port in the north-west.

============ ============ ============================ ===================== ============
Lane         Pieces       90% box, um                  Multiplier to         Cells
                                                       accumulator, um
============ ============ ============================ ===================== ============
lane 0       1            118.9 x 144.7                46.9                  21,482
lane 1       5            112.7 x 168.5                20.3                  20,397
lane 2       1            108.4 x 52.1                 48.3                  21,019
lane 3       1            165.1 x 56.7                 34.5                  19,903
============ ============ ============================ ===================== ============

The figures are from ``make lane-spread`` on the routed DEF of route-w3. A piece is a set of 5 um bins holding
the lane's cells, joined through their neighbours, and counts at 2% of the lane's cells or more. The 90% box is
the smallest rectangle that holds 90% of the lane's cells. Fenced regions for the lanes, after the region table or
only north and south of the band, hold every lane in one piece but route 10 to 22% more wire, because each
lane's read and write buses then cross the ring round the band. A weight of six closes the lanes further for 10%
more wire. The layout tool closes a region of any type to cells outside its group, so no soft region exists. The
run record "Lanes placed as units" gives every trial with its figures and pictures.

Power grid
~~~~~~~~~~

The grid has M1 and M2 rails under the rows, M5 straps at a pitch of 2.7 um, M6 straps at 5.4 um, M8 straps of
1.6 um at 10.8 um and M9 straps of 1.6 um at 21.6 um, with the supply pins on M9. M7 straps of 0.544 um lie under
the M9 straps and carry the current from M6 to M8, so that no via stack from M6 to M9 leaves an M7 landing wider
than the 0.64 um maximum; they take about 6% of the M7 tracks. The M8 pitch is half the M9 pitch so that current
runs at most 5.4 um along an M7 strap; at 21.6 um the static drop at the register file was 2.83% (run record "Grid
straps on M7, the scan_en tree and the second whole run"). The vias from M6 to M7 stand at a cut pitch of 78 nm, for the 45 nm V6 spacing. The M5 pitch is half
the usual one because the twelve register-file macros draw 24 mW in 92 x 79 um. The macros join the grid through
their M4 pins and M5. Static IR drop must stay within 2.5% a rail, with 2.0 mW for each register-file macro and
3.5 mW for the active microcode macro. The sign-off setting applies to every instance of a macro, so the analysis
gives all four microcode macros 3.5 mW. This is a conservative bound, since the active macro can be any of the
four.

Clock tree
~~~~~~~~~~

One tree serves ``clk`` and ``cfg_clk`` together. The floorplan puts each of the 28 macro clock gates on the
nearest free site outside its macro's halo, beside the clock pin that it drives (3.5 to 6.2 um from it), and sizes
it to the strongest gate cell in the clock buffers' Vt, because the RTL's smallest gate takes 170 ps at the slow
corner to drive a 25 fF pin. The gates are taken off ``clk`` before the tree is built; then each is hung on a leaf
of the register tree through a clock buffer of its own beside it, and the buffer is moved up the tree until the
macro pin reaches the registers' mean arrival. Nothing stands between a gate and its macro pin. ``cfg_clk`` has few registers and so a shallow tree, and a chain of buffers at
its port brings its mean arrival to that of ``clk``. Clock nets route on M4 to M7.

Leakage recovery
~~~~~~~~~~~~~~~~

The flow closes timing with SLVT, LVT and RVT cells mixed by its repairs. After routing, an ECO moves cells
outside the clock and ``scan_en`` trees up in Vt in place (SLVT to LVT or RVT, LVT to RVT), in rounds ranked by
the worst setup slack through each cell in both modes. It keeps 20 ps of setup at the slow corner in its own
timing, which reads the routes extracted as sign-off extracts them, and the routed design's worst hold at the
fast corner, takes back any swap that breaks a slew, load or
fanout limit, and fills the rows again. Rounds go on until no cell below RVT has slack over the floor for its
swap, or for at most 200 rounds; once 100 cells or fewer have slack, every one of them is tried in a round. No cell moves and no wire changes, which the ECO's sign-off holds with a
frozen check against the routed design. Its goal is 40% of the cells' leakage back, at most 2.17 mW at the
typical corner and 2.84 mW at the slow one with the macros' 2.06 mW. The hand-off views are written from the
ECO's design.

Spare cells
~~~~~~~~~~~

The frozen design carries 972 spare cells in 45 clusters, so that a change of function after tape-out needs new
metal masks only. ``flow/spares.tcl`` places them after the first global placement, on a grid of 6 columns by 9
rows over the core, with points 27.63 um apart across and 25.80 um apart up. Each point takes a full cluster of
24 RVT cells in three rows, about 3.0 by 0.8 um, unless the cluster would touch a macro halo or a channel between
two macros. A point on a microcode macro moves sideways to the nearest free place beside the macro's halo, within
half a pitch, because the microcode pin channels are 84 um deep, closed by the die's north edge and barred to
clusters, and their cells would otherwise lie up to 52 um from a cluster. A point on the register file is dropped.
Gate-only clusters of 12 cells stand at both ends of the three register-file pin channels, where the macro clock
gates and the hold buffers of the macro inputs lie, and the end between the two rows of the register file serves
both rows.

=================== ============ ==========
Cell                Full cluster Gate-only
=================== ============ ==========
``INVx1``           4            2
``BUFx2``           2            2
``NAND2xp5``        4            2
``NOR2xp33``        4            2
``AOI22xp5``        2            1
``OAI22xp5``        2            1
``XOR2xp5``         2            0
``SDFHx1``          2            0
``TIEHIx1``         1            1
``TIELOx1``         1            1
=================== ============ ==========

The map gives each grid point by row (y of its centre) and column (x of 14.9, 42.5, 70.2, 97.8, 125.4 and
153.0 um). F is a full cluster on ``clk``, C one on ``cfg_clk``, a star marks a point moved beside a microcode
macro (to x of 48.1 um in column 1 and 119.8 um in column 4), and a dot a dropped point::

   row 8  y 220.4   .   C*  C   F   F*  .
   row 7  y 194.6   .   F*  F   F   F*  .
   row 6  y 168.8   .   F*  F   F   F*  .
   row 5  y 143.0   F   F   F   F   F   F
   row 4  y 117.2   F   .   .   .   .   F
   row 3  y  91.4   F   .   .   .   .   F
   row 2  y  65.6   F   .   .   .   .   F
   row 1  y  39.8   F   F   F   F   F   F
   row 0  y  14.0   F   F   F   F   F   F

The gate-only clusters stand at x of 51.3, 84.0 and 116.6 um and y of 55.8, 94.5 and 142.0 um.

================================= ======== ====== ====== ====== ====== ====== ====== ==== ===== =====
Region                            Clusters INV    BUF    NAND2  NOR2   AOI22  OAI22  XOR2 Flops Cells
================================= ======== ====== ====== ====== ====== ====== ====== ==== ===== =====
Control, north centre             21       78     42     78     78     39     39     36   36    468
Operand side, west                3        12     6      12     12     6      6      6    6     72
Register file                     3        6      6      6      6      3      3      0    0     36
Result side, east                 3        12     6      12     12     6      6      6    6     72
South                             15       54     30     54     54     27     27     24   24    324
Total                             45       162    90     162    162    81     81     72   72    972
================================= ======== ====== ====== ====== ====== ====== ====== ==== ===== =====

Every logic input is tied, NAND2 and AOI22 inputs to the cluster's tie-high cell and the others to its tie-low
cell, and every output is left open. The spare flops have D tied low, sit on the scan chains and hang on the clock
tree like any other flop, so a flop that an ECO takes is already clocked, balanced and scanned. Only the two
clusters inside config_port's own area, the box of its registers (x 46.6 to 92.0 um, y 219.3 to 233.0 um), take
their flops from ``cfg_clk``; all others use ``clk``. The spare gates are kept from resizing and removal from
placement on, and the flops from the first repair after the clock tree, because the tree builder and the chain
ordering must still move their clock and scan pins. The leakage ECO never changes an RVT cell, so the spares stay
RVT. The spares take 86.3 um2, 0.23% of the core.

Every functional cell lies within 31.0 um of a cluster (``make spare-map``, which fails beyond 32 um). The
farthest lie at the north end of the microcode pin channels.

A change of function is written as a small function of existing nets at the changed flops' D pins and mapped onto
the spare types, as ``eco/rev2/patch.tsv`` does for revision 2. ``scripts/spare_bind.py`` binds each patch cell to
the nearest free spare of its type, and each flop to the nearest free spare flop of its clock, and the patch then
connects only wires and vias (section Revision 2).

Timing budgets
--------------

=================== ============ ================================================================
Path                Budget       Reason
=================== ============ ================================================================
operand inputs      471 ps       851 ps less 380 ps outside the block, into a register at the port
result outputs      511 ps       851 ps less 340 ps outside, from a register at the port
AXI4-Lite           852 ps       1,702 ps less 850 ps outside, registered on both sides
``irq``             1,022 ps     1,702 ps less 680 ps outside, from a register
lane accumulator    851 ps       one 3:2 compression and the 32-bit shift, one cycle by design
adder carry         851 ps       the 384-bit add in cycle 4, the correction add in cycle 5
register-file read  851 ps       218 ps macro clock-to-output (10% derate), then the read bus to the
                                 crossbar registers
=================== ============ ================================================================

Every budget also carries 26 ps of setup uncertainty and 5% derates on cells and nets, 10% on the macros, which
have only a typical timing view.

Reference model and microcode
-----------------------------

The reference model in ``model/`` is plain Python with no dependency beyond the standard library. It computes a job
formula for formula as the microcode does, so the two agree bit for bit on every operand set that passes the
checks, points off the curve included. Its tests compare it with the py_ecc package for both curves through the
isomorphism between py_ecc's Fp12 and this tower, and through bilinearity.

======================== ======================================================================================
Step                     Formula and source
======================== ======================================================================================
loop                     optimal ate over \|x\| (BLS12-381, conjugated at the end) and over the NAF of 6u+2 with
                         the lines through pi(Q) and -pi^2(Q) (BN254), after Vercauteren, "Optimal Pairings"
doubling                 homogeneous coordinates, scaled by 4 so that no halving is needed, after Costello, Lange
                         and Naehrig, "Faster Pairing Computations on Curves with High-Degree Twists"
addition                 mixed addition of Aranha, Karabina, Longa, Gebotys and Lopez, "Faster Explicit Formulas
                         for Computing Pairings over Ordinary Curves", with the line negated
Fp6 and Fp12 products    Karatsuba at every level, after Devegili, O hEigeartaigh, Scott and Dahab,
                         "Multiplication and Squaring on Pairing-Friendly Fields"
cyclotomic squaring      Granger and Scott, "Faster Squaring in the Cyclotomic Subgroup of Sixth Degree
                         Extensions"
easy part                conj(f)^2 / N with N = f conj(f) in Fp6, inverted through its norm to Fp2 and one
                         Fermat inversion in Fp over bit string 3
hard part, BLS12-381     Hayashida, Hayasaka and Teruya, "Efficient Final Exponentiation via Cyclotomic Structure
                         for Pairings over Families of Elliptic Curves"
hard part, BN254         Scott, Benger, Charlemagne, Dominguez Perez and Kachisa, "On the Final Exponentiation for
                         Calculating Pairings on Ordinary Elliptic Curves"
======================== ======================================================================================

The BLS12-381 result is the cube of the standard optimal-ate pairing, and the BN254 result is the pairing itself.
Because 3 is prime to r, the is-one flag is the same either way. The organization follows the characteristic-three
coprocessor of Beuchat et al., "Arithmetic Operators for Pairing-Based Cryptography": microcoded control over a
shared operand memory, Karatsuba over the tower and inversion by Fermat's little theorem. Its field is not used.

A line has three nonzero Fp2 coefficients of the six in Fp12. They are c0.c0, c0.c1 and c1.c1 on BLS12-381, whose
twist is of M-type, and c0.c0, c1.c0 and c1.c1 on BN254, whose twist is of D-type. The Miller loop multiplies f by
each line with ``fp12_mul_line``, which uses the same Karatsuba split over Fp6 as the general multiplication and
leaves out the zero coefficients. The half of the line with two coefficients takes 5 Fp2 products
(``fp6_line_products``), the half with one coefficient takes 3 (``fp6_scale_products``), and their sum, which again
has two coefficients, takes 5. A line therefore costs 13 Fp2 products (39 in Fp) in place of 18 (54). The routine
reads the line block's zero coefficient c1.c0 (BLS12-381) or c0.c1 (BN254) in one of its sums, so these registers
must hold zero. The Miller loop clears the line block before the first step, and the line steps never write there.
f is squared by the general multiplication.

The image holds 998 of its 1,024 words, 42 of them constants, which leaves 26 free. The figures below are the
assembler's, from the ISS, whose latencies were fitted to the RTL testbench. The cycles of a routine run from its
call to its return, with the routines that it calls. A routine of products returns as soon as its products are
issued, so its own time depends on what the lanes still hold and is not listed. The product routines are reached
through stubs of two to four words (20 words in all), which set the bases and jump, and the stubs are counted with
the routine that calls them.

======================== ===== ============= ============
Routine                  Words Cycles BLS    Cycles BN
======================== ===== ============= ============
``fp12_mul``             56    2,208         1,058
``fp12_mul_line``        60    1,589         790
``fp6_products``         42    \-            \-
``fp6_reduce``           57    119           81
``fp6_line_products``    34    \-            \-
``fp6_scale_products``   13    \-            \-
``fp6_scale_reduce``     12    256           89
``doubling``             104   1,082         496
``addition``             102   1,992         926
``miller_step``          31    8,131         4,759
``invert_fp2``           14    96,370        27,654
``hard_part``            81    346,971       195,202
======================== ===== ============= ============

Every test entry takes one Fp12 value a in canonical form in the 12 operand elements and emits 12 canonical
elements. The entries are listed in this order in ``tests/cases/ucode_entries.hex``.

===== ======================= ==============================================================================
Line  Entry                   Result
===== ======================= ==============================================================================
0     ``job``                 the pairing product of the job
1     ``test_fp12_mul_1``     a^2 by one call of the job's Fp12 multiplication
2     ``test_fp12_mul_9``     a^(2^9) by nine calls back to back
3     ``test_frobenius``      a^p
4     ``test_cyclotomic_sqr`` the Granger-Scott formula applied to a (a^2 only when a is cyclotomic)
5     ``test_power``          a^\|x\| (BLS12-381) or a^u (BN254)
6     ``test_invert_fp2``     1/(a0 + a1 u) in the first two elements, the other ten unchanged
7     ``test_fp12_mul_line``  a b by ``fp12_mul_line``, where the line value b is a with every coefficient
                              outside the three line coefficients of the job's curve set to zero
===== ======================= ==============================================================================

``make image`` writes the image and the vectors into ``tests/cases``, and CI checks that the committed files match.

Revision 2
----------

Revision 2 sets ``ID[3:0]`` to 2 and adds ``STATUS[3]`` (``LAST_IS_ONE``) and ``STATUS[4]`` (``LAST_ERROR``), as
the Nephrite-PE interface document describes in its section Revisions. In the RTL (``eco/rev2/rtl.patch``) two
``clk`` flops in config_port, with a synchronous clear by ``rst_n``, take the job's flags when the registered job
done pulse (``job_done_q``) is high, two cycles after the last beat: the packer's is-one flag with its error flag
(``one_q`` and ``error_q``, which hold until the next result starts) and config_port's registered job error. The
flags are taken on ``clk`` because the last beat can be taken on any ``clk`` edge, and ``cfg_clk`` sees only every
second one. Every input of the capture comes from a register, because at the beat itself the handshake and
``rst_n`` arrive late in their 340 ps port budgets, and the capture missed setup by up to 60 ps there. Make
applies the patch to copies in ``build/rev2/src``, so ``rtl/`` still builds revision 1.

Revision 2 is made on the leakage ECO's database by the metal masks alone. Synthesis folded the constant
revision bits and the zero ``STATUS`` bits into config_port's read multiplexer, so a new synthesis of the patched
RTL matches nothing in the base. The patch (``eco/rev2/patch.tsv``) is instead written at the D pins of the
changed flops, as a function of nets that the base already has:

=============================== ===================================================================================
D pin                           Function in the patch
=============================== ===================================================================================
``rdata_q[0]``                  the old D, low when a read of ``ID`` is accepted
``rdata_q[1]``                  the old D, high when a read of ``ID`` is accepted
``rdata_q[3]``, ``rdata_q[4]``  the old D, or the flag when a read of ``STATUS`` is accepted
``last_is_one_q``,              with ``job_done_q`` the job's flag, otherwise the flop's own value, both low while
``last_error_q``                ``rst_n`` is low
=============================== ===================================================================================

The base nets are named by a pin that they connect: the accepted read with ``cfg_rst_n`` (``_133468_/Y``), the
decodes of address bits 3:0 at 0 and at 4, 7:4 at 0 and 15:8 at 0, the four old D nets, the outputs of
config_port's ``job_done_q`` and ``job_done_error_q`` and of the packer's ``one_q`` and ``error_q``, and an
inverted ``rst_n``. The patch is 29 gates (11 inverters, 2 buffers, 5 NAND2, 6 NOR2, 5 OAI22) and 2 flops. The
reset tap comes late in the port's budget, so a spare buffer beside its gate takes the tap and the kept value's
loop stands there with the spare flops; the packer's is-one flag is formed beside the packer and crosses to them
through the other buffer.

``scripts/base_digest.py`` checks first that the start is the committed base (``eco/rev2/base.digest``), which
holds every instance's master, origin and orientation, the fill and the spare map. ``scripts/spare_bind.py`` then
binds each patch cell to the nearest free spare of its type, and each flop to the nearest spare flop on ``clk``,
aiming every cell at the mean place of the nets and cells that it connects, or at the pin that a ``near=`` names,
and repeating until the binding holds. ``flow/rev2_patch.tcl`` connects the pins and gives the two spare flops the
RTL's register names. Equivalence then proves the patched base equal to the patched RTL, and routing waits for
that proof.

Only the nets that the patch touches are routed: its own, the base nets that it taps or cuts, the two spare flops'
outputs and the tie nets of the clusters whose spares it takes, 51 in all. ``scripts/metal_route.py`` writes the
patched layout with every other net as special wiring, which the router can neither move nor reroute; the router
routes the touched nets on M1 to M5, and their wiring is spliced back into the patched layout. A touched net loses
all of its old wiring, so the patch taps no net that the base routes above M5, and the hold step refuses one that
does. V5 and every layer above it, the cells, their places and the fill keep the base's, and sign-off's frozen
check holds them. Revision 2 changes the masks of M1 to M5 and V1 to V4 (``scripts/metal_route.py masks``).

Verification
------------

The self-checking testbench in ``tb/`` was written from this specification and the interface document, apart
from the RTL. The sign-off bench runs it in Verilator once for each of these runs. Each run stops at a watchdog,
and together they take about 10 seconds.

====================== =====================================================================================
Run                    Contents
====================== =====================================================================================
``workload``           loads the image over AXI4-Lite and measures the Fp12 multiplication
                       (``FIGURE fp12_mul_cycles``) from ``test_fp12_mul_1`` and ``test_fp12_mul_9``
``registers``          register map, strobes, unmapped addresses, ``IMAGE_VALID``, refusals, interrupts
``core_reset``         ``rst_n`` in every phase of a job and of a word write, with an access right after
``config_reset``       ``cfg_rst_n`` in AXI traffic, after odd and even transfer counts, during a job
``both_resets``        both resets at their minimum length from several states and both ``cfg_clk`` phases
``framing``            jobs of 1 to 40 beats, one error result each at unchanged latency
``operand_checks``     every operand check on both curves, and the is-one cases
``arithmetic``         each operation at 0, 1, p-1, p and 2p-1 on both curves
``sequencer``          nested calls with bases, loops, bit strings, predicates, constants, reserved codes
``random_programs``    24 random programs on both curves, against the bench's own model
``flow``               gaps on ``op_valid``, held and random ``res_ready``, back-to-back jobs
``image_entries``      the image's other test entries against the model's vectors
====================== =====================================================================================

For revision 2, ``eco/rev2/bench.patch`` expects the new ``ID`` and models ``STATUS[4:3]`` in every ``STATUS``
check, and opens the ``flow`` run with the revision 2 cases, because sign-off takes at most 12 runs: jobs of both
curves with and without the is-one result and a failed job, each reset alone and both together in mid-traffic, and
the last beat taken on each ``clk`` edge of a ``cfg_clk`` period, from two edges before a ``STATUS`` read to three
after it.

The ``registers`` run ends with a word write while ``scan_en`` is high. In the RTL the write is refused; in the
stitched netlist ``scan_en`` shifts every chain, so the same stimulus has no functional meaning there. The bench
holds ``scan_en`` high for 64 cycles first and watches the scan outputs, which the RTL ties low: only where none
moved does it make the write and check the refusal, so that check runs on the RTL and not on a netlist. A netlist
whose scan outputs all stayed low would take the RTL's path and fail. The port monitors rest while ``scan_en`` is
high. Both resets then act, and on either view the store must still hold its old word.

Full jobs on both curves (``+test=job_bls`` and ``+test=job_bn``) take about a million cycles each and run in CI
outside the sign-off bench. Unit testbenches in ``tests/unit`` check the lane, the adder, the unpacker, the packer,
the configuration port and the core alone. A four-state simulation (``tb/reset_x_tb.sv``) checks that no control
output is unknown after reset.
