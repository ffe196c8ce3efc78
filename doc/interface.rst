Nephrite-PE interface
=====================

Nephrite-PE takes a job of four affine points on its operand port, computes the product of two optimal-ate
Miller loops followed by one final exponentiation, and returns the Fp12 result with an is-one flag on its result
port. The curve (BLS12-381 or BN254) is chosen per job. Configuration, the microcode image and status go over a
32-bit AXI4-Lite slave on ``cfg_clk``. This page gives everything that you can see at the ports and registers. The
internal organization is in the Nephrite-PE specification.

Ports
-----

Every output is driven straight from a flip-flop.

============================= ===== ===== ========= ===== ===============================================
Port                          Dir   Width Clock     Edge  Description
============================= ===== ===== ========= ===== ===============================================
``clk``                       in    1               north core clock, 851 ps
``cfg_clk``                   in    1               north ``clk`` divided by two, rises with every second ``clk`` edge
``rst_n``                     in    1     clk       north core reset, active low, synchronous
``cfg_rst_n``                 in    1     cfg_clk   north configuration reset, active low, synchronous
``op_valid``                  in    1     clk       west  operand beat valid
``op_ready``                  out   1     clk       west  operand beat accepted
``op_data``                   in    256   clk       west  four 64-bit limbs, limb 0 in bits 63:0
``op_last``                   in    1     clk       west  last beat of a job
``op_curve``                  in    1     clk       west  0 for BLS12-381, 1 for BN254, sampled on the first beat
``res_valid``                 out   1     clk       east  result beat valid
``res_ready``                 in    1     clk       east  result beat taken
``res_data``                  out   256   clk       east  four 64-bit limbs, limb 0 in bits 63:0
``res_last``                  out   1     clk       east  high on beat 18
``res_is_one``                out   1     clk       east  the result is one (on the ``res_last`` beat only)
``res_error``                 out   1     clk       east  the job failed a check (on the ``res_last`` beat only)
``s_axi_aw*``, ``s_axi_w*``   both        cfg_clk   north AXI4-Lite write channels, 16-bit address, 32-bit data
``s_axi_b*``                  both        cfg_clk   north write response
``s_axi_ar*``, ``s_axi_r*``   both        cfg_clk   north read channels
``irq``                       out   1     cfg_clk   north level interrupt
``scan_en``                   in    1               south scan shift enable, also the clock gates' test enable
``scan_in``                   in    16              south scan chain inputs
``scan_out``                  out   16              south scan chain outputs
============================= ===== ===== ========= ===== ===============================================

``s_axi_awprot`` and ``s_axi_arprot`` are accepted and ignored.

Jobs
----

A job is 18 beats of four limbs, 72 limbs in all, holding 12 base-field elements of six limbs each. Element ``e``
is limbs ``6e`` to ``6e+5``, and beat ``b`` carries limbs ``4b`` to ``4b+3``. Every element is in canonical form
(below p), and BN254 elements have limbs 4 and 5 zero.

=== ============ ==== ============
e   Element      e    Element
=== ============ ==== ============
0   P1.x         6    P2.x
1   P1.y         7    P2.y
2   Q1.x.c0      8    Q2.x.c0
3   Q1.x.c1      9    Q2.x.c1
4   Q1.y.c0      10   Q2.y.c0
5   Q1.y.c1      11   Q2.y.c1
=== ============ ==== ============

P1 and P2 are points of the curve over Fp, and Q1 and Q2 points of its sextic twist over Fp2
(Fp2 = Fp[u]/(u^2+1)). Points are taken as finite affine points. Curve and subgroup membership are not checked,
and for an input that is not on the curve the result is what the reference model's formulas give.

The result is the Fp12 value e(P1, Q1) * e(P2, Q2) in the tower Fp6 = Fp2[v]/(v^3 - xi), Fp12 = Fp6[w]/(w^2 - v),
with xi = u+1 for BLS12-381 and u+9 for BN254. For BLS12-381 the value is the cube of the standard
optimal-ate pairing, because the final exponentiation uses the usual hard-part chain of that curve, and for BN254
it is the pairing itself. A checker that compares with another library's BLS12-381 pairing must cube that value.
The is-one flag is the same either way, because 3 is prime to the group order. The result leaves as 18 beats in
the same packing, coefficient ``k`` in
limbs ``6k`` to ``6k+5``, in the order c0.c0.c0, c0.c0.c1, c0.c1.c0, c0.c1.c1, c0.c2.c0, c0.c2.c1, c1.c0.c0 and on
to c1.c2.c1. Every coefficient is canonical. ``res_is_one`` is high on the last beat when the result is exactly
one (coefficient 0 is 1 and the rest are 0) and the job had no error.

Job sequence
~~~~~~~~~~~~

1. ``op_ready`` is high while the engine is idle, ``IMAGE_VALID`` is set and ``rst_n`` is high.
2. The first accepted beat starts the job and samples ``op_curve``. ``op_ready`` stays high until the beat with
   ``op_last`` has been accepted. Gaps in ``op_valid`` only stretch the operand phase.
3. The microcode runs from ``ENTRY``, which is taken with the first beat, starting a fixed 14 cycles after the
   ``op_last`` handshake. Its latency to the first result beat depends on the image, the curve and the number of
   lanes alone, never on the operand values or the number of beats. With the image in ``tests/cases`` and four
   lanes (``ID[7:4]`` = 4) the first result beat comes 986,467 cycles after the ``op_last`` handshake on
   BLS12-381 and 555,087 on BN254. With two lanes it comes after 1,736,203 and 975,533 cycles.
4. The 18 result beats leave under ``res_ready``, one every 4 or 5 cycles, 74 cycles from the first to the last
   beat with ``res_ready`` held high. Holding ``res_ready`` low only stretches the result phase.
5. When the last result beat has been taken, ``IRQ_STATUS.DONE`` is set, and once the ``END`` word has retired
   the next job's first beat can be accepted, with the image in ``tests/cases`` from the third ``clk`` edge after
   the last beat.

Results leave in job order, and at most one job is in the engine at a time.

Operand checks
~~~~~~~~~~~~~~

``op_last`` alone ends the operand phase. A job fails its checks when any of these holds:

* ``op_last`` comes before beat 18 (the missing elements read as zero),
* beat 18 passes without ``op_last`` (later beats are accepted and dropped up to and including the one with
  ``op_last``),
* an element is p or larger for the job's curve,
* a BN254 element has limb 4 or 5 nonzero.

A failed job still runs its full microcode with unchanged latency, and its result is 18 beats of zero with
``res_error`` high and ``res_is_one`` low on the last beat. One job of any length therefore gives exactly one
result, and the framing of later jobs is never shifted. A sender that never asserts ``op_last`` holds the engine
in the operand phase until ``rst_n``.

Registers
---------

The AXI4-Lite slave decodes a 16-bit byte address. Every access is 32 bits wide. A write whose ``WSTRB`` is not
``0xF`` is refused. An unmapped or unaligned address returns SLVERR, with read data 0, and so does a write to a
read-only register. Reserved bits read 0 and ignore writes. A write response comes at least two ``cfg_clk``
cycles after both the address and the data have been offered.

========= =============== ====== =====================================================================
Address   Name            Access Fields
========= =============== ====== =====================================================================
``0x000`` ``ID``          RO     [31:8] ``0x4E5045``, [7:4] number of lanes, [3:0] revision (1 or 2)
``0x004`` ``STATUS``      RO     [0] ``IMAGE_VALID``, [1] ``BUSY`` (operand, run or result phase),
                                 [2] ``CORE_RESET`` (``rst_n`` is low), [3] ``LAST_IS_ONE`` and
                                 [4] ``LAST_ERROR`` (revision 2 only, see Revisions)
``0x008`` ``CONTROL``     WO     [0] ``COMMIT``: writing 1 sets ``IMAGE_VALID``. Reads 0.
``0x00C`` ``ENTRY``       RW     [9:0] microcode address where the next job starts, reset 0
``0x010`` ``IRQ_STATUS``  RW1C   [0] ``DONE``: a job's last result beat was taken, held until written 1.
                                 [1] ``ERROR``: set with the ``DONE`` of a job that had ``res_error``, held
                                 until written 1.
``0x014`` ``IRQ_ENABLE``  RW     [1:0] enables for ``IRQ_STATUS``
``0x100`` ``UCODE_ADDR``  RW     [9:0] store address of the next microcode word; increments after each word
``0x104`` ``UCODE_DATA0`` RW     bits 31:0 of the staged 128-bit word
``0x108`` ``UCODE_DATA1`` RW     bits 63:32
``0x10C`` ``UCODE_DATA2`` RW     bits 95:64
``0x110`` ``UCODE_DATA3`` RW     bits 127:96. Writing it writes the staged word to the store at ``UCODE_ADDR``.
========= =============== ====== =====================================================================

``irq`` is high while any bit of ``IRQ_STATUS & IRQ_ENABLE`` is set.

Revisions
~~~~~~~~~

Revision 2 is made from revision 1 by a change of the metal masks alone. Software tells the two apart by
``ID[3:0]``. Every port, cycle count and register of revision 1 is kept, and the bits that revision 2 adds were
reserved and read 0 in revision 1, so a revision 1 driver runs unchanged on revision 2.

==================== =========== ===============================================================================
Field                Revision 1  Revision 2
==================== =========== ===============================================================================
``ID[3:0]``          1           2
``STATUS[3]``        0           ``LAST_IS_ONE``: ``res_is_one`` of the last job whose last result beat was
                                 taken
``STATUS[4]``        0           ``LAST_ERROR``: ``res_error`` of that job
==================== =========== ===============================================================================

Both bits are taken on the second ``clk`` edge after the one at which the beat with ``res_last`` is taken
(``res_valid`` and ``res_ready`` high), and hold until the next job's bits are taken. A failed job therefore
leaves ``LAST_IS_ONE`` clear and ``LAST_ERROR`` set. A read returns the bits as they stand at the ``cfg_clk`` edge
that accepts its address. When the last beat is taken at that same edge or at one of the two ``clk`` edges before
it, the read returns the bits of the job before, and a read accepted at any later edge returns the new ones.
``IRQ_STATUS.DONE`` of a job is set at least one ``cfg_clk`` cycle after its bits, so a read of ``STATUS`` that
follows a seen ``DONE`` returns that job's bits.

================= ==============================================================================================
Reset             Effect on ``LAST_IS_ONE`` and ``LAST_ERROR``
================= ==============================================================================================
``rst_n`` alone   Both are cleared at every ``clk`` edge while ``rst_n`` is low. A job that the reset abandons
                  sets neither, and so does a last beat taken at one of the two edges before ``rst_n`` falls.
``cfg_rst_n``     None. The bits keep their values, and the next read after ``cfg_rst_n`` rises returns them.
alone
Both resets       Both are cleared, as by ``rst_n`` alone.
================= ==============================================================================================

Loading the microcode
~~~~~~~~~~~~~~~~~~~~~

Write ``UCODE_ADDR`` once, then for each word ``UCODE_DATA0`` to ``UCODE_DATA3``, and finally write ``COMMIT``.
The write response to ``UCODE_DATA3`` is given only after the core has answered, with OKAY when the word was
written into the store and SLVERR when it was refused. ``UCODE_ADDR`` moves to the next word only after OKAY, so
software repeats a refused word at the same address. Any accepted write to ``UCODE_ADDR`` or
``UCODE_DATA0`` to ``UCODE_DATA3`` clears ``IMAGE_VALID``, so no job can start on a half-loaded image.

A write to ``CONTROL``, ``ENTRY``, ``UCODE_ADDR`` or ``UCODE_DATA0`` to ``UCODE_DATA3`` is refused with SLVERR
and has no effect while ``BUSY`` is set or ``rst_n`` is low. A ``UCODE_DATA3`` word write is also refused when the
core cannot perform it: a job started in the same cycle, ``rst_n`` went low before the write was made, or
``scan_en`` is high. A word that reaches the store is answered OKAY, even when ``rst_n`` falls in that cycle.

A ``UCODE_DATA3`` write answered SLVERR has no effect: the store word, ``UCODE_ADDR``, the staged bits 127:96 and
``IMAGE_VALID`` keep their values. Writing ``UCODE_DATA3`` again repeats the word.

Where requests meet
-------------------

=============================================== ======================================================================
Case                                            Outcome
=============================================== ======================================================================
Read and write of one register file word in     Never happens. Issue waits while a write to any operand or to the
one cycle                                       destination is pending, and the pending write clears at the write.
Two units finish in one cycle                   The write port takes the adder first, then a constant load, then the
                                                lanes by number. The others hold their results, so nothing is lost.
AXI read and write at the same time             Both channels are served independently. A read of a register that
                                                the write changes in the same cycle returns either value.
AXI write to ``ENTRY``, ``CONTROL`` or the      SLVERR, no effect. The job is not disturbed.
microcode registers while a job runs
Microcode word write meeting the first beat of  The job starts on the unchanged image and the word write is refused
a job in the same cycle                         with SLVERR.
``COMMIT`` while ``IMAGE_VALID`` is set         No effect, OKAY.
``ENTRY`` write meeting the first beat of a     OKAY, and the job that starts keeps the old ``ENTRY``, which is
job                                             taken with the first beat.
Job offered while a word write is open          Not accepted until the word has been answered.
Write with a partial strobe                     SLVERR, no register changes.
Access to an unmapped address                   SLVERR, read data 0.
``IRQ_STATUS`` clear and a new ``DONE`` event   The new event wins, so the bit stays set.
in the same cycle
``rst_n`` low during the operand phase          The beats seen so far are dropped and ``op_ready`` goes low. Beats
                                                that the sender still holds after ``rst_n`` rises start a new job,
                                                which ends at the next ``op_last`` and is checked as any job, so it
                                                fails when beats of it were taken before the reset.
``rst_n`` low while a job runs or results leave The job is abandoned, ``res_valid`` goes low, no ``DONE`` event is
                                                sent. ``IMAGE_VALID`` and the image are kept.
``rst_n`` low just after a job                  A job whose results have all been taken sets no ``DONE`` when
                                                ``rst_n`` is first sampled low at the first, second or third ``clk``
                                                edge after its last result beat, or at the fourth when the third is
                                                not a ``cfg_clk`` edge. It keeps ``DONE`` from the fifth edge.
``rst_n`` low during a microcode word write     The write is answered OKAY when the word has reached the store, and
                                                SLVERR when its request reaches the core while ``rst_n`` is low
                                                (see Loading the microcode). The AXI port never hangs.
``cfg_rst_n`` low while a job runs              The job continues and its result leaves normally. A job whose last
                                                result beat is taken two or more ``clk`` edges before the first
                                                ``cfg_clk`` edge that samples ``cfg_rst_n`` high sets no ``DONE``.
``cfg_rst_n`` low during AXI traffic            Open transactions are dropped with no response, every AXI ready and
                                                valid output is low and ``irq`` is low until ``cfg_rst_n`` rises.
                                                ``IMAGE_VALID``, ``ENTRY``, ``IRQ_*``, ``UCODE_ADDR`` and the staged
                                                word are cleared, so the image must be loaded and committed again.
Both resets together                            As each alone. After both rise, no event is created or repeated.
=============================================== ======================================================================

Integration
-----------

============================ ===============================================================================
Item                         Requirement at the block's pins
============================ ===============================================================================
``op_*`` inputs and outputs  380 ps outside the block, on ``clk``
``res_*``                    340 ps outside the block, on ``clk``
``s_axi_*``                  850 ps outside the block, on ``cfg_clk``
``irq``                      680 ps outside the block, on ``cfg_clk``
``rst_n``                    340 ps outside the block, on ``clk``
``cfg_rst_n``                680 ps outside the block, on ``cfg_clk``
hold on every port           0 ps outside the block, counted from the mean clock arrival at its registers
``cfg_clk`` against ``clk``  ``cfg_clk`` rises with every second ``clk`` edge and must arrive at its pin in
                             phase with ``clk``. Any skew between the two pins comes off the hold margin of
                             the paths between the domains, which is closed after the clock tree.
============================ ===============================================================================

Resets
------

Both resets are synchronous and active low. ``rst_n`` must be held for at least 4 ``clk`` cycles and
``cfg_rst_n`` for at least 2 ``cfg_clk`` cycles. These lengths let every receiver of a crossing event see the
sender's reset value at least once while the reset is asserted. After a reset ends, the next rising edge of its
clock may already carry an access: a beat, an AXI address or data, or ``res_ready``.

Every output of the reset's own clock domain, data included, is 0 from the first edge that samples the reset
low. No event is created or repeated when a reset ends. A word write that reaches the core while ``rst_n`` is low
is answered with SLVERR. The jobs whose ``DONE`` event a reset drops are listed in Where requests meet.

Scan
----

In shift mode both clock ports carry the same 100 MHz test clock in phase, ``scan_en`` is high, every clock gate
is open, and every macro's chip enable and write enable are held low, so neither the register file nor the
microcode store is written. The 16 chains run from ``scan_in[i]`` to ``scan_out[i]`` and are stitched after
placement. After scan test, assert both resets and load the image again.
