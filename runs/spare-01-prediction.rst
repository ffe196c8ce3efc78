Spare cells: prediction
=======================

Release 1.3 puts spare cells into the frozen design so that a change of function after tape-out needs new metal
masks only. This record predicts what the spares cost before they go in. It was written from a dry run of the
placement script on release 1.2's layout (commit ``434c088``), and its figures were not changed afterwards; the
release record compares them with the measurement.

Method
------

``flow/spares.tcl`` places the clusters after the first global placement. With ``SPARE_DRY_RUN`` set it only
writes the cluster map. It was run on release 1.2's first global placement, and ``scripts/spare_map.py
--predict`` then counted the cells that the map asks for, their area and their Liberty leakage, and measured each
functional cell of release 1.2's detailed placement against the nearest cluster::

   SPARE_DRY_RUN=1 (flow/spares.tcl on build/flow/place/global.odb of release 1.2)
   python3 scripts/spare_map.py <release 1.2 build>/flow/place/nephrite_pe.def --map spare_map.tsv --predict \
     --leakage-corner TT --leakage-corner SS

The grid has 6 columns by 9 rows on the frozen core of 165.78 x 232.20 um, so the points stand 27.63 um apart
across and 25.80 um apart up. A point is dropped when its cluster, 3.02 x 0.81 um in three rows, would touch a
macro's 2 um halo or a channel between two macros less than 14 um apart (the pin channels of both macro types).
The register-file pin channels get a gate-only cluster of 12 cells at each end, and an end between the two rows
of the register file serves both rows' channels.

Map
---

================================= ========= ================================================================
Clusters                          Count     Place
================================= ========= ================================================================
Full, clocked by ``clk``          29        every point outside the register file and the microcode macros
Full, clocked by ``cfg_clk``      1         ``g2_8`` at (70.2, 220.4) um, the only point inside config_port's
                                            registers (x 46.6 to 92.0 um, y 219.3 to 233.0 um)
Gate-only                         9         both ends of the three register-file pin channels
Dropped points                    24        12 in the register file, 12 in the microcode macros
================================= ========= ================================================================

============================ ======== ======= ======= ===== ===== ===== ===== ===== ===== ===== =====
Region                       Clusters INV     BUF     NAND2 NOR2  AOI22 OAI22 XOR2  Flop  TIEHI TIELO
============================ ======== ======= ======= ===== ===== ===== ===== ===== ===== ===== =====
Control, north centre        15       54      30      54    54    27    27    24    24    15    15
Operand side, west           3        12      6       12    12    6     6     6     6     3     3
Register file                3        6       6       6     6     3     3     0     0     3     3
Result side, east            3        12      6       12    12    6     6     6     6     3     3
South                        15       54      30      54    54    27    27    24    24    15    15
Total                        39       138     78      138   138   69    69    60    60    39    39
============================ ======== ======= ======= ===== ===== ===== ===== ===== ===== ===== =====

That is 828 cells, 60 of them scan flops (58 on ``clk``, 2 on ``cfg_clk``).

Predicted cost
--------------

================================== ======================== ==================================================
Figure                             Prediction               Basis
================================== ======================== ==================================================
Spare cell area                    73.05 um2                LEF sizes; 0.19% of the core, +0.28 points of row
                                                            utilization (16,940 um2 of cells in 26,025 um2)
Leakage at TT                      0.065 uW                 the kit's RVT Liberty, mean over input states
Leakage at SS                      0.886 uW                 the same at SS
Spare flops' clock power, TT       0.084 mW                 1.42 uW for each ``clk`` flop and 0.69 uW for each
                                                            ``cfg_clk`` flop, as release 1.2's sign-off power
                                                            gave ``u_config_port.job_done_q`` and ``entry_q[0]``,
                                                            whose data rarely change
Clock tree growth, TT              about 0.07 mW            about 2 fF of pin and wire a sink, 60 sinks
Scan chains                        1,354 or 1,355 flops     21,614 flops and 60 spares over 16 chains
Farthest functional cell           51.2 um                  ``_114064_`` at (20.2, 206.1) um, in the
                                                            north-west microcode pin channel
================================== ======================== ==================================================

The farthest cell misses the plan's bound of about 30 um. 2,835 cells lie beyond 30 um, all of them in the two
microcode pin channels, which are 84 um deep, closed by the die's north edge and barred to clusters. Every other
cell lies within 30 um. Spare flops add about 0.15 mW at TT, 0.2% of release 1.2's 76.86 mW, and the spares'
leakage is far below the leakage ECO's margins of 28 uW at TT and 156 uW at SS.

The spares are placed before the chains are stitched, so their flops join the chains like any other flop, and
placement, the tree and every repair after it run on the larger netlist. Timing, skew and the Vt mix are not
predicted here; the release record gives them.
