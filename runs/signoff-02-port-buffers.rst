Port buffers and the two timing items
=====================================

The first whole sign-off run failed ``electrical:port_buffers`` at 70 ports that met logic with no buffer, and
``slack:hold/shift/FF`` by 2.7 ps at six AXI4-Lite data inputs in shift mode at the fast corner. The placement
stage now buffers every input and output after the scan chains are stitched (commit ``02341d1``). The floorplan
check was taught to follow a chain through the buffer at its scan output.

The flow of ``02341d1`` was run through detailed routing in its own build folder, and sign-off ran
``--only electrical,slack`` on that routed DEF:

::

   PASS  electrical   13 of 13 items passed, 520 s
   PASS  slack        36 of 36 items passed, 522 s
   figures: period_ns=0.851 setup_slack_ns=0.022487 hold_slack_ns=0.004744

========================== ================== ==================
Item                       ``548e7c6``        ``02341d1``
========================== ================== ==================
unbuffered ports           70                 0
worst setup slack (ps)     +29.4              +22.5
worst hold slack (ps)      -2.7 (shift, FF)   +4.7
router violations          0                  0
routed flow slack (ps)     +22.1 / +8.2       +15.1 / +10.1
========================== ================== ==================

The routed flow slack is the flow's own extracted figure for setup and hold. The input buffers add delay ahead of
the shift-mode hold paths, which closes them. Only these two checks were run on the new layout. The other items of
the first run stand as listed in ``signoff/pending`` until the next whole run.
