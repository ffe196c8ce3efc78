Nephrite-PE integration notes
=============================

Nephrite-PE is delivered as one flat ASAP7 block, ``nephrite_pe``, with 16 SRAM macros inside and one supply
pair. It runs on ``clk`` at 851 ps (1.175 GHz at the slow corner) and on ``cfg_clk`` at half that rate. These
notes give what you need to place it, feed it, clock it, reset it, time it and drive it from software.

The layout is that of flow run route-sp, which the whole sign-off run signoff-17 judged. A leakage-recovery ECO
(flow run eco-sp, ``make eco``) then moves cells to a higher threshold voltage in place on the routed database,
where their slack allows, and fills the rows again. It changes no wire, pin, placement, clock tree cell or
logic, so everything below except power and timing holds for both databases. The hand-off views that ``make
views`` writes to ``build/flow/views/`` come from the ECO's database, which the whole sign-off run signoff-18
judged, with its power at the typical corner, and signoff-18s judged for power at the slow corner. Revision 2
(flow run rev2-sp) is made from the ECO's database by new metal masks alone (section Revisions). The whole
sign-off run signoff-19 and signoff-19s judged it, and ``make views-rev2`` writes its views to
``build/flow/views_rev2/``. The whole runs were made with ``make signoff SIGNOFF_ARGS=--release`` on a clean
checkout. Runs are named as in the run table of the repository, and every figure below names the run that made
it. Figures given for signoff-17, signoff-18 and signoff-19 equal those of the record runs signoff-13,
signoff-15 and signoff-16, which their ``record`` check compared.

Release 1.0's layout (flow run route-so, sign-off runs signoff-05 and signoff-06) had the same outline and ports
with other pin positions, and release 1.1's (route-w3, signoff-07 and signoff-08) the same pins. Release 1.2
(route-mg, signoff-11 and signoff-12) adds a clock gate at every macro clock pin, and release 1.3 adds 972 spare
cells; neither changes anything at the ports.

See also: the Nephrite-PE interface document, the Nephrite-PE specification and the run record "Lanes placed as
units".

Outline and pins
----------------

The die is 167.94 x 234.36 um (39,358 um2), with the core 1.08 um inside it on every side. The origin is the
south-west corner and north is up. Signals use M1 to M7, and nothing of the block is routed above M7
(signoff-17). M8 and M9 carry the block's power mesh, and its supply pins are on M9.

The abstract view obstructs M1 to M9 over the whole outline, so no wire of the chip may cross the block. There
are no other blockages for you to honour, and the macro halos and the pin corner clearances are internal to the
block. Signal pins lie only in these spans:

* west and east, from the south end of the core up to 5 um below the microcode macros in the north corners,
* north, between the two microcode pairs, at least 5 um from either of them,
* south, anywhere at least 5 um from the corners.

Every signal pin is a 24 x 84 nm shape at the die edge, on M4 on the west and east edges and on M5 on the north
and south edges, and neighbouring pins in a run are 96 nm apart. Each port has a buffer beside its pin. The block was
timed with its inputs driven by ``BUFx2_ASAP7_75t_R`` (``BUFx4_ASAP7_75t_R`` for the clocks) and its outputs
loaded with 3 fF.

In the tables below, positions are in um along the edge, measured from its south end on the west and east
edges and from its west end on the north and south edges. Ascending means that bit 0 lies at the lower
position. The west edge serves the job scheduler, the east edge the result checker, the north edge the
AXI4-Lite port, the interrupt, the clocks and the resets, and the south edge the scan chains.

.. The pin tables below are written by scripts/pin_plan.py --rst.

West edge, M4, 260 pins in one run, from 119.148 to 144.012 um:

================== === ======= ======= =========
Pins               Dir From    To      Order
================== === ======= ======= =========
``op_data[255:0]`` in  119.148 143.628 ascending
``op_curve``       in  143.724
``op_last``        in  143.820
``op_ready``       out 143.916
``op_valid``       in  144.012
================== === ======= ======= =========

East edge, M4, 261 pins in one run, from 119.052 to 144.012 um:

=================== === ======= ======= =========
Pins                Dir From    To      Order
=================== === ======= ======= =========
``res_data[255:0]`` out 119.052 143.532 ascending
``res_error``       out 143.628
``res_is_one``      out 143.724
``res_last``        out 143.820
``res_ready``       in  143.916
``res_valid``       out 144.012
=================== === ======= ======= =========

North edge, M5, 125 pins in two runs, from 49.548 to 61.068 um and from 83.820 to 84.108 um:

====================== === ====== ====== =========
Pins                   Dir From   To     Order
====================== === ====== ====== =========
``s_axi_awaddr[15:0]`` in  49.548 50.988 ascending
``s_axi_awprot[2:0]``  in  51.084 51.276 ascending
``s_axi_awvalid``      in  51.372
``s_axi_awready``      out 51.468
``s_axi_wdata[31:0]``  in  51.564 54.540 ascending
``s_axi_wstrb[3:0]``   in  54.636 54.924 ascending
``s_axi_wvalid``       in  55.020
``s_axi_wready``       out 55.116
``s_axi_bresp[1:0]``   out 55.212 55.308 ascending
``s_axi_bvalid``       out 55.404
``s_axi_bready``       in  55.500
``s_axi_araddr[15:0]`` in  55.596 57.036 ascending
``s_axi_arprot[2:0]``  in  57.132 57.324 ascending
``s_axi_arvalid``      in  57.420
``s_axi_arready``      out 57.516
``s_axi_rdata[31:0]``  out 57.612 60.588 ascending
``s_axi_rresp[1:0]``   out 60.684 60.780 ascending
``s_axi_rvalid``       out 60.876
``s_axi_rready``       in  60.972
``irq``                out 61.068
``rst_n``              in  83.820
``clk``                in  83.916
``cfg_clk``            in  84.012
``cfg_rst_n``          in  84.108
====================== === ====== ====== =========

South edge, M5, 33 pins in one run, from 82.428 to 85.500 um:

================== === ====== ====== =========
Pins               Dir From   To     Order
================== === ====== ====== =========
``scan_in[15:0]``  in  82.428 83.868 ascending
``scan_en``        in  83.964
``scan_out[15:0]`` out 84.060 85.500 ascending
================== === ====== ====== =========

Pin order
~~~~~~~~~

Every bus lies in index order, with bit 0 at the lower position and no other pin between its bits, and the
pins of a run follow each other 96 nm apart in the order of the tables. The north edge carries the five
AXI4-Lite channels in the order AW, W, B, AR and R, each with its payload first and its handshake last, and
``irq`` ends that run. Its second run is centred on the die's vertical centre line, with ``clk`` and
``cfg_clk`` side by side between the two resets.

The positions are those of the pin plan, ``flow/pin_plan.tsv``, and change only when the plan does. The plan is
generated by ``scripts/pin_plan.py`` from the floorplan's edge spans, and the floorplan places every pin at its
planned position, so a repeated layout run gives the same pins. ``scripts/check_pins.py`` compares the pins of a
routed layout with the plan, and the routed layouts of route-sp, eco-sp and rev2-sp match it. Release 1.0's
layout predates the plan, and its pins stand elsewhere.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 0.70 V at the typical corner. Each net has eight M9
straps, 1.6 um wide at a pitch of 21.6 um, which run north to south from y = 1.071 um to y = 233.289 um. The
``VDD`` straps begin at x = 8.88 um and the ``VSS`` straps at x = 5.68 um, so each ``VSS`` strap lies 1.6 um
west of a ``VDD`` strap.
Your grid must reach all sixteen straps, because the IR drop below assumes every strap is an ideal source.
Beneath M9 the block carries the supply down on M8 straps of 1.6 um at 10.8 um, M7 straps of 0.544 um under the
M9 straps, M6 and M5 straps and M1 and M2 rails (the specification, section Power grid).

========================== ==================== ================== ==========
Figure                     Value                Limit              Run
========================== ==================== ================== ==========
Static IR drop, ``VDD``    0.61% (4.3 mV)       2.5% a rail        signoff-17
Static IR drop, ``VSS``    0.66% (4.6 mV)       2.5% a rail        signoff-17
========================== ==================== ================== ==========

The analysis is static, with ideal supplies on the eight M9
shapes of each net, and carries the power of the workload run of the sign-off bench (``test=workload``, which
loads the image and runs the Fp12 multiplication entries) at the typical corner. Both worst points lie at
register-file macros. The macros have no power view of their own, so their power comes from their Liberty files
and sign-off's macro power setting, which gives 2.0 mW to each register-file macro and 3.5 mW to each microcode
macro. Only one microcode macro is active at a time, but the setting applies to every instance of a macro, so
all four carry the active one's 3.5 mW. This is a conservative bound, because the active macro can be any of the
four, and it counts 10.5 mW more than the specification does.

For the chip's power budget: on the workload (the sign-off bench's ``test=workload``, 97,045 cycles of Fp12
multiplications) the block takes 77.4 mW at the typical corner after the ECO (signoff-18), 6,395 nJ per workload,
and 77.7 mW before it (signoff-17). Revision 2 takes 77.4 mW too, 0.001% more (signoff-19). The macros take 45.0 mW
of it, 38.0 mW of which is sign-off's fixed macro power setting, the registers 18.2 mW, the clock network 7.6 mW
and the other logic 6.7 mW, and 2.14 mW of the total is leakage. Each macro clock pin is clocked only in a cycle
that uses its port, so the macros' share follows the job mix: a workload that keeps the register file busier than
the Fp12 multiplications take more, up to the 161 mW of release 1.1 with every port used in every cycle. The
activity comes from a simulation without cell delays, so glitch power is left out.

The ECO swapped 15,339 of the 115,303 placed cells to a higher threshold voltage (1,849 from SLVT to LVT, 1,154
from SLVT to RVT and 12,336 from LVT to RVT), while holding setup at the slow corner to +20.0 ps in its own
timing, which reads the same extraction as sign-off (+20.0 ps in signoff-18). The cells of the clock tree, the
clock gates, the ``scan_en`` tree and the spare cells keep theirs. Afterwards 4.01% of the functional cells are
SLVT, 14.37% LVT and 81.63% RVT (eco-sp). The leakage limits of the ECO's sign-off configuration
(``signoff/nephrite_pe_leakage.toml``) ask for 40% of the cells' own leakage back, which gives a ceiling of
2.17 mW at the typical corner and 2.84 mW at the slow one, both including the macros' 2.06 mW.

=================================== ===================== ========== ===============
Figure after the ECO                Value                 Limit      Run
=================================== ===================== ========== ===============
Power on the workload, TT           77.4 mW                          signoff-18
Leakage, TT                         2.14 mW               2.17 mW    signoff-18
Leakage, SS                         2.68 mW               2.84 mW    signoff-18s
=================================== ===================== ========== ===============

Revision 2 has the same leakage (signoff-19 and signoff-19s). The ECO's own estimate of the leakage at the slow
corner is 2.605 mW, 2.062 mW of it in the macros (eco-sp).

Clocks
------

``clk`` has a period of 851 ps. ``cfg_clk`` is ``clk`` divided by two outside the block (1,702 ps) and is
synchronous to it. It rises with every second rising edge of ``clk``, and the two edges must reach their pins
together. Either ``clk`` edge of a pair can be the one that ``cfg_clk`` follows, because every event between the
domains acts exactly once whichever ``clk`` edge sees it (the specification, section Clocks and resets). The
block times the two as one domain, with ``cfg_clk`` a generated clock of ``clk``, and no crossing has a
synchronizer. Any skew between the two pins, in either direction, comes off the hold margin of the paths between
the domains. Hold was closed with the pins in phase, and the least hold slack of the block is +13.2 ps at the
fast corner (signoff-17, signoff-18 and signoff-19), so keep the skew between the two pins well below that.

Inside the block, one tree serves both clocks, and a buffer chain at the ``cfg_clk`` pin brings its mean arrival
to that of ``clk``. The port budgets below are counted from the mean arrival at the block's registers, so the
chip's registers that talk to the block must see each clock edge when the block's registers do, one insertion
delay after the edge reaches the pin. Balance your tree to these insertion delays:

=================================== ========== ========== ========== ==========
Mean arrival at the registers       Slow (SS)  Typical    Fast (FF)  Run
=================================== ========== ========== ========== ==========
``clk``                             299.8 ps   223.6 ps   180.4 ps   signoff-17
``clk``                             299.8 ps   223.6 ps   180.4 ps   signoff-18
``cfg_clk``                         302.9 ps   222.9 ps   175.6 ps   signoff-17
``cfg_clk``                         302.9 ps   222.9 ps   175.6 ps   signoff-18
=================================== ========== ========== ========== ==========

The ECO changes no cell of the tree and moves the mean arrivals by less than 0.1 ps, and revision 2 moves them by
less than 0.2 ps (signoff-19). In signoff-18 the port registers lie within 26.7 ps of the mean at the slow corner.
The skew over all registers is 44.7 ps, and the clock slew at the register pins is at most 31.2 ps at the typical
corner. The figures of signoff-17 differ from these by less than 0.1 ps.

Each of the 28 macro clock pins is driven by a clock gate of its own beside it, which a clock buffer of its own
feeds from the register tree; the gate opens in a cycle that uses its port, and its test enable is ``scan_en``.
The macro clock pins arrive within -19.8 to +8.3 ps of the registers' mean at the slow corner and -15.2 to
+0.3 ps at the fast corner (``make enable-slack`` on signoff-13's parasitics). None of this is seen at the
ports.

In scan shift both clock pins carry the same test clock, in phase, at 100 MHz (10 ns), and ``cfg_clk`` is then
timed as ``clk`` divided by one. This is the shift frequency of the locked sign-off limits for both clocks.

Resets
------

Both resets are synchronous and active low, and they should come from registers of your chip. Because they are
synchronous, both clocks must run while a reset is low.

============= ======== ========================================= ===================
Reset         Clock    Minimum length                            Outside the block
============= ======== ========================================= ===================
``rst_n``     clk      4 ``clk`` cycles                          340 ps
``cfg_rst_n`` cfg_clk  2 ``cfg_clk`` cycles (4 ``clk`` cycles)   680 ps
============= ======== ========================================= ===================

These lengths let every receiver of an event between the domains see the sender's reset value at least once.
Every output of a reset's own clock domain, data included, is 0 from the first edge that samples the reset low,
and no event is created or repeated when a reset ends. After a reset ends, the next rising edge of its clock may
already carry an access (a beat, an AXI address or data, or ``res_ready``).

==================================== ================================================ =================================================
Ports                                While ``rst_n`` is low                           While ``cfg_rst_n`` is low
==================================== ================================================ =================================================
``op_ready``                         low, and the beats seen so far are dropped       a running job continues, and once the engine
                                                                                      is idle ``op_ready`` stays low until an image
                                                                                      is committed again
``res_valid`` and the other          low, the job is abandoned and sends no           unchanged, a running job finishes and its result
``res_*`` outputs                    ``DONE`` event                                   leaves normally
``s_axi_*`` outputs                  the port stays up, writes to ``CONTROL``,        every ready and valid output is low, and open
                                     ``ENTRY`` and the microcode registers get        transactions are dropped with no response
                                     SLVERR, and ``STATUS.CORE_RESET`` reads 1
``irq``                              no ``DONE`` for an abandoned job                 low
==================================== ================================================ =================================================

``rst_n`` keeps the microcode image and ``IMAGE_VALID``, so ``op_ready`` returns after ``rst_n`` rises without
a new image load. Beats that the scheduler still holds when ``rst_n`` rises start a new job, which ends at the
next ``op_last`` and is checked as any job, so it fails when beats of it were taken before the reset. A job whose
results have all been taken sets no ``DONE`` when ``rst_n`` is first sampled low at the first, second or third
``clk`` edge after its last result beat, or at the fourth when the third is not a ``cfg_clk`` edge. It keeps
``DONE`` from the fifth edge.

A microcode word that reaches the store is answered OKAY, even when ``rst_n`` falls in that cycle. A word write
whose request reaches the core while ``rst_n`` is low is answered with SLVERR and has no effect, so write
``UCODE_DATA3`` again once ``rst_n`` is high (the interface document, section Loading the microcode).

``cfg_rst_n`` clears ``IMAGE_VALID``, ``ENTRY``, the interrupt registers, ``UCODE_ADDR`` and the staged word, so
the image must be loaded and committed again before the next job. A job whose last result beat is taken two or
more ``clk`` edges before the first ``cfg_clk`` edge that samples ``cfg_rst_n`` high sets no ``DONE``.

Both resets together act as each alone, and after both rise no event is created or repeated. At power-up, hold
both low for their minimum lengths with the clocks running, then load the image. The full rules are in the
interface document, sections Resets and Where requests meet.

Port timing
-----------

Every output is driven from a flip-flop through its pin buffer. The budgets are given as the delay outside the
block and counted from the mean clock arrival at the block's registers. Those of the operand, result and
AXI4-Lite ports and of ``irq`` are the locked sign-off limits, and those of the resets and the scan ports are set
in the sign-off configuration (``signoff/nephrite_pe.toml``). Hold was
closed against a minimum delay of 0 ps outside the block at every port (the SDC's ``-min`` values). The slack
below is that of the ECO's design in the functional mode, from signoff-18 and from the hand-off Liberty
views (``make port-timing``, which writes ``build/flow/views/port_timing.rpt``). Both give setup at the slow
corner and hold at the fast corner, where each group has its least slack.

.. list-table::
   :header-rows: 1
   :widths: 26 8 9 8 11 11 11 11

   * - Ports
     - Clock
     - Outside, max
     - Outside, min
     - Sign-off setup, SS
     - Sign-off hold, FF
     - View setup, slow
     - View hold, fast
   * - ``op_valid``, ``op_data``, ``op_last``, ``op_curve`` (in)
     - clk
     - 380 ps
     - 0 ps
     - +21.4
     - +22.0
     - +22.4
     - +22.9
   * - ``op_ready`` (out)
     - clk
     - 380 ps
     - 0 ps
     - +171.2
     - +105.6
     - +131.1
     - +81.2
   * - ``res_ready`` (in)
     - clk
     - 340 ps
     - 0 ps
     - +25.5
     - +29.2
     - +22.7
     - +30.0
   * - ``res_valid``, ``res_data``, ``res_last``, ``res_is_one``, ``res_error`` (out)
     - clk
     - 340 ps
     - 0 ps
     - +60.2
     - +58.9
     - +20.2
     - +34.5
   * - ``s_axi_*`` (in)
     - cfg_clk
     - 850 ps
     - 0 ps
     - +222.8
     - +15.8
     - +224.6
     - +15.8
   * - ``s_axi_*`` and ``irq`` (out)
     - cfg_clk
     - 850 ps, ``irq`` 680 ps
     - 0 ps
     - +618.5
     - +60.9
     - +579.3
     - +39.6
   * - ``rst_n`` (in), ``cfg_rst_n`` (in)
     - clk, cfg_clk
     - 340 ps, 680 ps
     - 0 ps
     - +24.8
     - +31.0
     - +26.2
     - +31.4
   * - ``scan_in`` (in)
     - clk
     - 425 ps
     - 0 ps
     - +130.9
     - +24.0
     - +132.1
     - +25.5
   * - ``scan_out`` (out)
     - clk
     - 425 ps
     - 0 ps
     - +147.9
     - +50.9
     - +108.1
     - +26.6

Slack is in ps. Setup at the fast corner and hold at the slow corner are larger in every group. The functional
mode holds ``scan_en`` at 0, so the scan ports are timed as ordinary ports there, and their shift timing is in
section Scan.

The sign-off report has no figure for each group, so the sign-off columns are derived from its rows for each
endpoint and each output. For an output group the figure is the worst of its outputs. For an input group it is
the worst endpoint whose own worst path starts at a port of the group. A path from such a port to an endpoint
whose worst path starts elsewhere is not counted, so for inputs the figure can lie above the group's true worst.
The views time every path from each port.

Revision 2 keeps every budget. In signoff-19 and on its views (``build/flow/views_rev2/port_timing.rpt``) each
group lies within 3 ps of the table, except the AXI4-Lite inputs in setup, where the new ``STATUS`` read paths
from ``s_axi_araddr`` to ``rdata_q[0]`` leave +102.7 ps in sign-off and +104.8 ps on the views.

The outputs differ by more than a few ps, and the views are the more pessimistic there. Outputs read 39 to 40
ps lower in setup and 21 to 25 ps lower in hold in the views. The output budget counts from a reference register's
clock arrival. Sign-off counts from its late arrival in setup checks and from its early arrival in hold checks,
and the views the other way round. The difference is mostly that register's spread between its early and late
arrival from the 5% derates. Counted from the mean arrival, as the budgets are defined, an output has half of
that spread less than sign-off grants it.

The inputs agree within 3 ps. That comes from the input drivers, which see the view's pin capacitance in
place of the port's wire and are left out at the clock pins, and from the difference between the timer that
writes the views and sign-off's.

Time the views as the port timing does, or they give wrong figures. Propagate the clocks at the block's clock
pins, because with ideal clocks the timer subtracts the view's clock tree delay (260 to 315 ps at the slow
corner) from every check. Apply your 5% cell derates to the block's instance too, because the views'
clock-to-output arcs are at nominal delay, while their input checks already hold the derates. The typical view
is written but not timed.

Whether the owners of the job scheduler and of the result checker accept this timing is settled outside this
repository.

Software
--------

The interface document gives the register map (section Registers), the job format (section Jobs) and the
handshakes (section Job sequence). In short:

#. After ``cfg_rst_n``, write ``UCODE_ADDR`` once, then for each 128-bit word write ``UCODE_DATA0`` to
   ``UCODE_DATA3``. The write of ``UCODE_DATA3`` stores the word, and its response comes only when the core has
   answered. On SLVERR, write ``UCODE_DATA3`` again, because ``UCODE_ADDR`` advances only after OKAY and the
   staged word is kept. The image in ``tests/cases/ucode_image.hex`` holds 1,024 words.
#. Write 1 to ``CONTROL.COMMIT``, which sets ``IMAGE_VALID``. ``ENTRY`` resets to 0, the start of the job
   routine of that image. Set ``IRQ_ENABLE`` if you want ``irq`` on ``DONE`` or ``ERROR``.
#. The scheduler sends a job as 18 beats of four 64-bit limbs on ``op_*``, with ``op_curve`` on the first beat
   (0 for BLS12-381, 1 for BN254) and ``op_last`` on the 18th.
#. The result leaves as 18 beats on ``res_*``. ``res_is_one`` and ``res_error`` are valid only on the beat with
   ``res_last``, and ``IRQ_STATUS.DONE`` is set when that beat has been taken.

From the ``op_last`` handshake to the first result beat, with the image of ``tests/cases`` and four lanes
(``ID[7:4]`` = 4), a job takes 986,467 cycles on BLS12-381 and 555,087 on BN254 (the full-job runs of the
testbench, ``make full-jobs``), that is 0.84 ms and 0.47 ms at 851 ps. The latency depends on the image, the curve
and the number of lanes only. The image multiplies the lines of the Miller loop into f as sparse values (the
specification, section Reference model and microcode).

The result holds the twelve Fp coefficients of an Fp12 value in canonical form (below p, not in Montgomery
form), in the tower Fp2 = Fp[u]/(u^2+1), Fp6 = Fp2[v]/(v^3 - xi), Fp12 = Fp6[w]/(w^2 - v), in the order c0.c0.c0,
c0.c0.c1 and so on to c1.c2.c1. For BN254 it is the optimal-ate pairing product itself. For BLS12-381 it is the
cube of the standard pairing product, because the final exponentiation uses that curve's usual hard-part chain.
A checker that compares with a standard library therefore cubes the library's BLS12-381 result, after mapping it
onto this tower, and compares all twelve coefficients. Where only the verdict matters, it can compare
``res_is_one`` with the library's test of the product against one instead. The flag is the same either way,
because 3 is prime to the group order. Check the library's own convention too. The reference model's tests
(``model/tests/test_pairing.py``) map py_ecc's values onto this tower and find its BLS12-381 pairing to be the
inverse of the standard one.

A job that fails an operand check still takes the full latency and returns 18 zero beats with ``res_error`` high
(the interface document, section Operand checks).

Revisions
~~~~~~~~~

Revision 2 is built from revision 1's base layers by new masks for M1 to M5 and V1 to V4 alone; every cell, its
place, the fill and V5 to M9 are revision 1's. Read ``ID[3:0]`` to tell the two apart: it gives 1 or 2. Revision
2 adds two read-only bits to ``STATUS``: bit 3, ``LAST_IS_ONE``, and bit 4, ``LAST_ERROR``, the ``res_is_one``
and ``res_error`` of the last job whose last result beat was taken. They change on the second ``clk`` edge after
that beat and before ``IRQ_STATUS.DONE`` is set, so a read of ``STATUS`` after ``DONE`` returns that job's flags
without any watch on the result port. ``rst_n`` clears them, and ``cfg_rst_n`` leaves them (the interface
document, section Revisions). Nothing else changes: ports, pins, timing budgets, cycle counts, the microcode image
and every other register are revision 1's, so a revision 1 driver runs unchanged on revision 2 unless it
checks that the reserved bits of ``STATUS`` read 0.

The two revisions have separate hand-off views: ``make views`` writes revision 1's to ``build/flow/views/`` and
``make views-rev2`` revision 2's to ``build/flow/views_rev2/``. Their abstract LEFs hold the same pins,
shapes and blockages, with only the supply pins listed in another order. In their Liberty views the arcs of
``s_axi_araddr``, ``s_axi_arvalid`` and ``cfg_rst_n``, which reach the new read-data logic, differ by up to 149
ps at the slow corner, and every other arc by less than 5 ps (section Port timing).

Scan
----

The block has full scan in 16 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and each ``scan_out``
pin is driven from the chain's last flop through the pin's buffer. The chains are stitched by location after placement. After
the clock tree, each stretch of a chain between a port and a lockup latch, or between two latches, is ordered so
that the flops of one clock leaf follow each other, with the leaves in the order in which the chain first met
them. This cut the hops between flops of different leaves from 6,689 to 1,349 (route-sp). Each chain keeps its
flops and its lockup latches, and the order of the flops within it follows the layout. The figures below come
from the placement and the routed netlist of route-sp, and the leakage ECO and revision 2 keep the chains as
they are.

================================= =========== ================
Chains                            Flops each  Lockup latches
================================= =========== ================
0, 1, 9, 11, 12 and 14            1,355       none
3, 4, 6 and 8                     1,355       2 each
5 and 7                           1,356       2 each
2, 10, 13 and 15                  1,356       none
================================= =========== ================

Of the 21,686 scan flops, 261 are on ``cfg_clk``, and 72 are spare flops (4 of them on ``cfg_clk``). A chain visits
the flops of its minority clock as one group, and a lockup latch (``DLLx1_ASAP7_75t_R``, open while its clock is
low) stands wherever it passes from one clock to the other, so skew between the two trees cannot let the next flop
take the new bit. The latches add no shift cycle. Each scan flop passes its inverted output to the next, so a chain
of 1,355 flops returns the complement of the bits shifted in, and a chain of 1,356 returns them unchanged.

``scan_en`` selects the scan inputs of every flop and is also the test enable of every clock gate. It reaches
the flops through a buffer tree that was built at placement with two levels and 22 loads on the pin, and
repaired for slew after global routing. While it is high, every macro's chip enable
and write enable are held low, so neither the register file nor the microcode store is written, and every macro
clock gate is open. Functional
timing holds ``scan_en`` at 0, so it must be low in functional operation.

Shift runs at 100 MHz on both clock pins in phase. The tester drives and samples the chains with 2,000 ps outside
the block (20% of the period), and the functional ports are held or ignored with the same share. In shift mode
signoff-18 found +4,612 ps of setup at the slow corner and +13.2 ps of hold at the fast corner, as did
signoff-17 and signoff-19. Shift simulation passed on all 16 chains of the placed and the routed netlists of
route-sp and of revision 2's netlist (``make scan-shift``, ``make scan-shift-routed`` and ``make
scan-shift-rev2``). The leakage ECO's netlist was not simulated in shift, but it has the same connections,
because the ECO only exchanges cells for others with the same function and footprint. After scan test, assert both resets and load the image again.

Estimates and items not judged
------------------------------

The SRAM macros (``fakeram_256x128`` for the microcode and ``fakeregfile_128x64`` for the register file) have
only a typical timing view, which sign-off uses at every corner. The SDC of both modes derates them by 10%,
twice the 5% of the standard cells, and sign-off marks every path that touches them as an estimate. Their power
is what their Liberty files and the macro power setting in ``signoff/nephrite_pe.limits.toml`` state, so the
power and IR drop figures are estimates too. Simulation uses the project's own behavioral models of them (listed in
``signoff/nephrite_pe.toml``), and DRC and LVS take them as black boxes with only their LEF pins.

Sign-off does not judge these items, or judges them in part only:

* DRC runs on a sample of the die's windows, 82 of 408 in each run, and markers in the 14 or 15 rules that stock
  blocks also break are not judged. The record runs and four further draws with other seeds took 244 of the 408
  windows for each of the frozen design's and the leakage ECO's GDS files, and nine draws took 298 on revision
  2's, among them every window that its rerouted nets run through. The other windows are unchecked.
* The kit has no antenna rules and no LVS deck. LVS traces the metal and vias of the GDS to the cells' pins and
  extracts no device.
* Equivalence with the RTL is proved with ``scan_en`` at 0 only, without the scan outputs.
* Each mode holds ``scan_en`` constant, so its switching between shift and capture is not timed. Give it time
  to settle before the next clock edge.
* The repository generates no test patterns, so no fault coverage is known. The chains were checked by shift
  simulation only.
* One set of RC rules serves the slow and the fast corner, and glitch power is left out.
* The leakage at the slow corner after the ECO is judged by signoff-18s and signoff-19s alone.
* Hold at the fast corner is +13.2 ps. Any later layout change or ECO needs hold at the fast corner judged
  again.

Of the open items of the README (section Closed and open), f is still squared in the Miller loop by the general Fp12
multiplication, because a squaring routine of its own does not fit the 26 free words of the image.
