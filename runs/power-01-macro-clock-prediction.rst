Macro clock gating: split and prediction
========================================

Release 1.1 (commit ``12195fa``) takes 161.23 mW on the workload at TT (sign-off run signoff-07), and 128.74 mW
of it is counted to the sixteen macros. The kit's RAM views charge 1.345 pJ on every edge of a clock pin, whatever
the enables, and release 1.1 clocks all 28 macro clock pins in every cycle. This record splits that macro power by
part from signoff-07's own power run, gives the share of cycles in which each of the planned 28 gates opens, and
predicts the power with the gates. It was written before the RTL change of release 1.2 was committed, and its
figures were not changed afterwards; the release record compares them with the measurement.

Method
------

``scripts/macro_power.py`` reads a sign-off run folder: the per-instance report of the power check, the two
macro Liberty views that it read, and the annotated activity of the workload. It attributes each macro's
internal power to its pins by the Liberty energies and the pins' toggle rates, adds the switching of the nets
that the macro drives and its leakage, and prints the parts with the residual against the instance totals. The
command for this record::

   python3 scripts/macro_power.py <release 1.1 sign-off folder> --limits signoff/nephrite_pe.limits.toml \
     --drivers 'macro_clock_*'

Three points of the power check were settled by reloading its inputs in a timing session of its own, outside the
repository:

* The check defines no clock. Every pin, the macro clock pins included, takes its toggle rate from the
  annotation of the workload simulation; lowering the annotated rate of one ``rclk`` pin to 6% lowered that
  macro's power by exactly 94% of one clock pin's share. A gated clock net is annotated with its own, lower rate.
* The timer gives no internal power to the bits of a Liberty bus (address, write data and mask pins). The views
  give them 0.013 pJ a toggle, 0.521 mW in all on this workload. It is left out of both columns below, since the
  gates do not change it.
* The specification's fixed macro powers for IR analysis (2.0 mW per register-file macro, 3.5 mW per microcode
  macro, 38.0 mW in all) are added by the check to the macro figure and to the block total. They do not depend on
  activity and stay in both columns.

Release 1.1 split
-----------------

Workload at TT, func mode, 97,045 cycles of ``clk`` in 82,585.7 ns. In mW:

============================== =============== =============== ========= =======
Part                           Each RF         Each MC         All 16    Share
============================== =============== =============== ========= =======
Clock pins                     6.3220          3.1610          88.508    68.8%
Signal pins (scalar enables)   0.0010          0.0003          0.013     0.0%
Read-data net switching        0.007 to 0.019  0 to 0.0002     0.155     0.1%
Leakage                        0.1289          0.1289          2.062     1.6%
Fixed IR-analysis figure       2.000           3.500           38.000    29.5%
Total                          8.459 to 8.471  6.790           128.738   100%
============================== =============== =============== ========= =======

RF is a register-file macro (two clock pins), MC a microcode macro (one). The parts add up to the instance totals
within 7.7 nW over all sixteen macros. Each clock pin takes 1.345 pJ x 2.35018e9 edges/s = 3.161 mW. The 28
``macro_clock_*`` buffers that drive the pins today take 0.599 mW together.

Open shares
-----------

The share of cycles in which each gate will open is the duty of the enable at its macro, from the same
activity file. Every enable is high for a whole number of clock periods to within 0.004 cycles, so the duty is a
share of cycles.

============================ ================= =========== ============
Gates                        Enable            Open share  Open cycles
============================ ================= =========== ============
6 read clocks, copy A        ``read0_en``      5.985%      5,808
6 read clocks, copy B        ``read1_en``      5.886%      5,712
12 write clocks              ``write_en``      5.944%      5,768
Microcode bank 0             its chip enable   4.010%      3,892
Microcode bank 1             its chip enable   5.210%      5,056
Microcode bank 2             its chip enable   0.264%      256
Microcode bank 3             its chip enable   0.289%      280
============================ ================= =========== ============

Prediction
----------

Only the clock-pin part is scaled, by each gate's open share; every other part is kept. In mW at TT:

========================================== ============ ==============
Item                                       Release 1.1  With the gates
========================================== ============ ==============
Macro clock pins                           88.508       4.815
Macro signal pins, read data, leakage      2.230        2.230
Fixed IR-analysis figure                   38.000       38.000
**Macros**                                 **128.738**  **45.045**
28 ``macro_clock_*`` buffers               0.599        0.599
28 clock gates                             0            0.15
Rest of the block                          31.896       31.896
**Block total**                            **161.233**  **77.1**
Energy per workload                        13,315.5 nJ  6,370 nJ
========================================== ============ ==============

The layout keeps a clock buffer beside each gate, so the 28 buffers stay; each now drives a gate's clock pin
(5.9 fF) in place of a macro's (25 fF), which the table does not credit. The gates' own power is an estimate:
the RTL's ICGx1 gate takes 1.4 uW at a 6% share on a 25 fF pin at TT (timer on a one-gate netlist, and the
Liberty tables by hand agree within 2%), and the layout sizes the macro gates up to the strongest gate cell, whose
clock pin loads the tree with about 3.7 fF more than a buffer input; 0.15 mW covers both. The saving predicted
on the block is 84.1 mW, 52%.

Targets that follow from the prediction: sign-off's macro power on the workload within 10% of 45.0 mW
(40.5 to 49.5 mW), and a block total at most 161.23 - 83.7 + 0.15 mW, that is about 77.7 mW, at both
configurations.

Not run for this record
-----------------------

No simulation or layout with the gates was used. The gated clock nets' activity is derived from the enable
duties, which assumes that the workload's enables are the same after the change; the RTL change keeps every
access and cycle count, so they should be.

Erratum
-------

Added with the release record: the block total of the prediction table leaves out the 0.599 mW of the 28 clock
buffers that the same table keeps. Its items add to 77.69 mW, and the energy per workload to 6,416 nJ; the
saving on the block is 83.5 mW. The figures above are left as they were written.
