Lanes placed as units
=====================

Release 1.0's flat placement splits every lane. This record reads why, tries three arrangements that hold the
lanes together against the flat placement, judges them at placement and global route, and gives the one that
the flow now uses. Every trial is the flow of commit ``7aab489`` with the pin plan, run with
``LANE_ARRANGEMENT`` (and ``LANE_NET_WEIGHT``) in the environment. Flat ran with 6 threads to placement
and 8 after it, sides, facing and weighted with 3, and weighted at 6 with 6. The chosen arrangement ran again
with 8 threads as flow run route-w3, and its global route gave the same figures as its 3-thread trial.

Why the lanes split
-------------------

``scripts/units.py --pieces`` cuts each lane of release 1.0's placement into pieces (5 um bins holding its cells,
joined through their neighbours) and counts the nets between its two largest pieces and from the lane to
other units. Half-perimeter lengths are from cell centres.

====== ========================================================= ================ ============ ============
Lane   Two largest pieces                                        Signals between  Crossbar to  Result to
                                                                 them, um         staging, um  write, um
====== ========================================================= ================ ============ ============
0      19,471 cells; 935 cells with 84% of the result registers  68, 22,626       768, 7,388   384, 2,077
1      15,125 with multiplier and operands; 3,650 with 62% of    98, 29,532       768, 7,388   384, 902
       the accumulator and the result
2      13,287 with multiplier and accumulator; 3,219 with        46, 12,759       768, 5,311   384, 919
       operand a, east of the register file
3      14,130 with multiplier, accumulator and result; 2,823     66, 17,887       768, 5,311   384, 1,244
       with operand a
====== ========================================================= ================ ============ ============

A lane's pieces are joined by 46 to 98 signals, while its operand registers are held to the crossbar by 768
read-bus signals and its result registers to the register-file write port by 384. The placer therefore puts
each lane's operand and result registers at the band and lets the multiplier and accumulator go where there is
room. In release 1.0, lane 1's multiplier stands 164 um from its accumulator.

Probes of the layout tool
-------------------------

Two probes ran in a scratch session on release 1.0's floorplan, up to the first global placement. Their scripts
are not part of the flow.

* A region of type inclusive or suggested closes its area to every cell outside its group, just as a fence
  does. The tool says so (GPL-9040), and there is no soft region. R17 therefore applies to every region.
* ``placement_cluster`` with one cluster a lane placed each lane as one lump, and the half-perimeter wire rose
  from 632,435 to 1,814,844 um. This arrangement was not taken further.

Arrangements
------------

flat
   No regions or weights: release 1.0's placement method, with the pin plan.
sides
   Fenced regions after the region table: lane 0 north between the microcode pairs, lanes 1 and 2 on the west
   and east sides, each with a piece of the south corner, and lane 3 south. A ring of 8.5 um round the band stays
   outside every region (R19). Each region is sized for release 1.0's routed lane of 3,100 um2 at the routed
   average density, which gives 4,800 um2. Lane 3 gets only what the corners leave, 3,952 um2. Cells that
   repair, hold fixing and the clock tree add join the group of the cells that they drive before each
   legalization (R17).
facing
   Fences only for the lanes that can face the band's pin sides, lane 0 north and lane 3 south, each 4,800 um2.
   Lanes 1 and 2 get no region. The cause of the first failure (below) is the distance from a west or east lane
   to the far banks.
weighted
   No regions. Nets whose pins all lie in one lane weigh three times as much as other nets in global placement,
   so that a lane pulls together without any of its cells being barred from the band.
weighted, 6
   The same with a weight of six, to see how far the weight closes the lanes and what that costs.

Results
-------

Slack is setup at the slow corner in ps, with ideal clocks at placement and after the tree at global route.
The half-perimeter wire is that of detailed placement. Band edges are the register-file band's gcell edges that use the
router's 25% reserve, and none of any run exceeds its full tracks. The 90% box is the smallest rectangle
holding 90% of a lane's cells, and MA the distance from the multiplier's registers to the accumulator's
(``units.py --spread``). Pieces counts each lane's pieces as in the reading above (``units.py --pieces``). The
last three columns are for the global route, and give lanes 0 to 3 in order.

=============== ======== ========== ========== =========== ======== ======== ========= ========== ================ ==============
Arrangement     Place    HPWL, um   GR slack   GR wire, um GR edges Band     Cells     Pieces     90% box, um2     MA, um
                slack                                      over              at GR
=============== ======== ========== ========== =========== ======== ======== ========= ========== ================ ==============
release 1.0     +40.7    706,555    +15.7      1,067,605   120      97       123,399   2 3 4 3    11,972 17,660    24 164 39 26
                                                                                                  18,669 18,732
flat            +23.6    713,236    +13.8      1,060,148   96       90       124,546   3 3 3 3    12,177 17,729    28 163 38 25
                                                                                                  17,927 18,984
sides           -80.2    908,056    +4.8       1,306,558   976      359      125,130   1 1 1 1    4,309 4,614      20 49 75 28
                                                                                                  4,659 3,475
facing          +29.8    803,746    +9.0       1,168,899   2,140    1,119    122,681   1 2 1 1    4,242 27,592     27 94 123 40
                                                                                                  11,935 4,174
weighted        +28.3    720,896    +16.3      1,062,264   208      200      121,475   1 5 1 1    17,201 18,983    47 20 48 35
                                                                                                  5,650 9,360
weighted, 6     +26.7    814,460    +6.6       1,163,248   719      549      121,707   1 1 3 1    4,965 9,699      25 36 43 26
                                                                                                  9,971 5,976
=============== ======== ========== ========== =========== ======== ======== ========= ========== ================ ==============

Pictures of each placement by unit (``units.py --png``, detailed placement), in ``runs/figures``:
``lanes-flatplan.png``, ``lanes-sides.png``, ``lanes-facing.png``, ``lanes-weighted.png`` and
``lanes-weighted6.png``.

sides
   Every lane is one piece, but 22% more wire is routed at global route, and the first placement missed setup
   on the write port by 80 ps:

   .. code-block:: text

      g_lane[2].u_lane.result_data[174]$_DFFE_PP_/QN  u_register_file.g_bank[2].u_copy_b.u_macro/wdata_in[46]  -80.2

   The result of a lane on the east side crosses the band to bank 2 of both copies in one cycle. The floorplan
   check's regions check fails it: lane 3's region stands at 0.759 at the first global placement against an
   average of 0.652. At that placement, 141 cells of lane 1 and 316 of lane 2 lie in the notches of their
   L-shaped regions, because the placer holds a region of several rectangles to its bounding box. Detailed
   placement moves them in, and none lies outside its region at global route. Not routed.
facing
   Lanes 0 and 3 are each one piece, and both regions stand within the bound (0.645 and 0.627). Lanes 1 and 2,
   left free, wrap round the fences, so their multipliers stand 94 and 123 um from their accumulators. Wire at
   global route is 10% over flat, and 1,119 band edges use the reserve. Not routed.
weighted
   Lanes 2 and 3 are each one piece in the south, and lane 0 one piece from the north centre to the east side.
   Lane 1 has its multiplier, accumulator and 43% of its operand registers in one piece of 15,791 cells in the
   north centre, and a third of its operand registers in a piece of 1,792 cells on the east side. Every
   multiplier stands within 48 um of its accumulator. Wire at global route is
   within 0.2% of flat, setup is 2.5 ps better, and there are 3,071 fewer cells, mostly repair and hold
   buffers. Routed, as route-w3.
weighted, 6
   Every lane closes up further, but wire at global route is 10% over flat, and setup drops to +6.6 ps. Not
   routed.

Port groups at the first placement
----------------------------------

Before the pin plan was committed, the worst setup path from and to each port group was timed on the detailed
placements (slow corner, ideal clocks, placement parasitics) in a scratch session with ``find_timing_paths``, in
ps:

============================ ============= ============= =============
From or to                   release 1.0   flat, plan    weighted, plan
============================ ============= ============= =============
from ``op_valid``            +83.0         +88.0         +85.5
from ``op_last``             +145.0        +65.3         +132.5
from ``op_curve``            +194.3        +164.7        +146.0
from ``op_data``             +269.2        +337.4        +294.2
from ``res_ready``           +103.9        +131.8        +138.6
from the AXI4-Lite inputs    +385.9        +346.1        +384.3
from the resets              +184.6        +233.6        +86.4
to ``op_ready``              +191.1        +159.1        +189.7
to ``res_data``              +267.7        +249.9        +237.9
to the other ``res_`` pins   +185.1        +193.9        +201.5
to the AXI4-Lite outputs     +617.3        +619.9        +562.4
to ``irq``                   +794.9        +810.5        +755.5
============================ ============= ============= =============

``op_valid`` keeps its slack with the handshake pins at the north end of the west run, next to the sequencer's
job-entry registers. In the weighted placement the resets lose most, because ``rst_n`` now enters at the middle
of the north edge, away from the config port in the north-west; they keep over 35 ps at sign-off (run
record "Release 1.1").

Routed
------

Flat and weighted were routed (8 threads), and both end with no router violations:

=============================== ============ ============ ============
Figure, flow                    release 1.0  flat         weighted
=============================== ============ ============ ============
wire length, detailed route     844,103 um   839,053 um   843,329 um
setup, slow corner              +29.1 ps     +22.9 ps     +26.7 ps
hold, fast corner               +10.9 ps     +9.8 ps      +13.2 ps
cells of the routed database    123,399      124,546      121,475
=============================== ============ ============ ============

The flow now uses the weighted arrangement (``lane_arrangement weighted`` in ``flow/settings.tcl``). It meets
the wire target against release 1.0 by a narrow 0.1%. Flat routes 0.5% less wire but keeps the lanes split as
in release 1.0, with more cells and less slack. The fenced arrangements hold the lanes together but cost 10 to
22% of wire, because the 768 read-bus and 384 write-port signals of each lane then cross the ring to a region
beyond it. The limit is the register file's data path: the read and write ports sit in the band, so holding a
lane together away from the band costs those buses more wire than the lane saves inside itself. Lanes 0 and 1
of the chosen arrangement are long, and lane 1 is not one piece.

Not done here: regions for the lanes' multipliers and accumulators alone with the operand and result
registers left at the band, which would split the lanes by design, and any change to the register file's
floorplan.
