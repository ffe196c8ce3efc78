First synthesis and the lane count
==================================

The first synthesis of the whole design ran on the working tree just after commit ``0eff4cc``, at LANES = 4,
with the slow-corner libraries (RVT first, LVT and SLVT allowed) and registers kept by name.

Synthesis counted 108,754 cells, 21,900 of them registers, in 24,510 um2 with the macros, and estimated that the
851 ps clock was missed by 38 ps once wires, the clock tree and port buffers are added.

====================== ============ =========================
Unit                   Registers    Plan's estimate (cells)
====================== ============ =========================
four lanes             13,200       52,000
crossbar               4,256        5,500
adder                  1,586        5,000
unpacker               1,051        2,500
sequencer              1,046        3,500
packer                 559          2,500
config port            259          2,500
====================== ============ =========================

A lane came to about 18,200 cells and the adder to about 9,600 when each was synthesized alone, against the plan's
13,000 and 5,000. The Booth multiplier, the 417-bit carry-save accumulator and the staging and result registers
make up the lane, and the adder's three stages each hold two 384-bit words.

Decision
--------

LANES stays at 4. The rule of the plan (the count nearest 80,000 placed cells) would choose 3 lanes, and three
lanes give about 2,800 cycles for an Fp12 multiplication, over the specification's limit of 2,500. The design
review (finding S5) therefore keeps 4 lanes unless synthesis passes the sign-off capacity of about 110,000
synthesized cells, which it does not. The design is about 30% over the plan's size, and the figure stands in the
README as a miss of the size estimate.

Later syntheses on the same RTL with small fixes gave 105,044 cells (commit ``81aa5b1``).
