First clock tree and route
==========================

These runs take the placed design through the clock tree, timing repair after
the tree, global routing and detailed routing, with ``make cts``,
``make global-route`` and ``make detail-route``. Each stage loads the slow
corner (SS Liberty of RVT, LVT and SLVT) and the fast corner (FF), with the
macros' typical view at both, and times the functional constraints with
propagated clocks. Setup is judged at the slow corner and hold at both.
Slacks are in ps, against the clk period of 851 ps.

Clock tree
----------

The tree is built for clk and cfg_clk with a skew limit of 30 ps and LVT
buffers. The 16 SRAM macros are taken off clk before the tree and hung on the
register tree afterwards. In the first run they went onto the nearest net of
the tree, which was often a net near the root that feeds the clock gates, so
the register file was clocked at 118 ps and the microcode banks at up to
475 ps, against a register mean of 300 ps. Hold repair then needed 6,443
buffers, and the worst hold before repair was -284 ps at a microcode write
pin.

Each macro pin is now hung on the nearest leaf, a net that drives registers
and no tree buffer or clock gate, and then gets a buffer of its own beside it.
A leaf that took two macro pins on top of its registers reached them 40 to
120 ps late (run 9), and the microcode banks in the top corners lie 91 um from
the nearest leaf. Each macro buffer then moves up the tree one level at a time
while its macro is more than 10 ps later than the register mean, and goes back
one level if the move left it further from the mean. Before repair the 28
macro pins then arrive at 296 to 325 ps, against a register mean of 310 ps
(run 12).

cfg_clk has 261 registers and a tree of two levels at 83 ps, so paths between
the two clocks saw over 200 ps of skew. A chain of buffers at the cfg_clk port
now lines the two up. In the last runs it has ten buffers, and the mean
arrivals are 310 ps on clk and 323 ps on cfg_clk at the slow corner, 185 and
188 ps at the fast one.

Hold repair puts the smallest delay cells on the register-file write data,
where each drives both copies of a bank, 45 um apart, and 33 of them broke
the 320 ps slew limit (up to 429 ps). Slew is now repaired after hold, and
hold once more after that, because the slew repair sized one of these cells
past its hold (-5.3 ps at global route in run 4). About 4,800 of the 6,100
hold buffers after the tree of run 3 are on scan inputs, because the shift
paths are timed in this mode too.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7, with every layer's capacity
derated by 25% for global routing. Global routing ended with no gcell edge
short of real tracks in every run, while 97 to 191 edges stayed over the
derated capacity, nearly all by one track. M6 is the fullest layer, at 42.5%
of its derated capacity, and the tightest gcell is at 103%.

The first detailed route stopped before routing, because 2,362 pins of the
register-file macros had no access point. Their rows stood on the row grid,
which put the M4 pins between M4 tracks. The microcode banks happened to stand
on the track grid. The floorplan now steps each register-file row by whole
rows until the macros' origin lies on a multiple of the M4 pitch (48 nm). The
block grew from 79.20 to 81.12 um in height.

With the pins on tracks, 1,509 violations were left (run 5), 1,350 of them on
M4 at the pin columns of banks 1 and 4, mostly spacing and end of line against
the macros' supply pins, which start 24 nm beyond the signal pins. The zoomed
layout showed vias onto M5 stubs at those pin columns and none at the clean
banks. Moving banks 1, 2 and 4 away from the M5 straps of their channel left
340 violations, all at bank 1 (run 6). Comparing the banks then showed that
every failing pin column had an M5 track crossing it, so the floorplan now
steps each register-file macro away from its channel a site at a time until
no M5 track crosses its pins. Centring an M5 track on the pins instead gave
2,204 violations on the three unmirrored banks (run 10). The router's own
repair of the markers left found no answer for the 3 violations of run 9, at
one spot of bank 3 copy A, where two nets met on the M5 track 6 nm beside the
pins.

In run 7 one path missed setup by 34.8 ps at global route, from
``g_lane[2].u_lane.result_valid`` to ``wdata_in[18]`` of register-file bank 0.
Five hold buffers, about 290 ps together, stood on it for the 50 ps hold of
the write pins, and the extracted route still missed by 6.2 ps. Setup is now
repaired once more after hold at global route, which gave +8.5 ps on the same
placement (run 8).

Runs 5 to 12 let the router move wires off the tracks, which changed the 1,509
violations of run 5 to 1,473, so run 13 routes on the tracks alone. It routes
clean in 31 s on 8 threads, with 817,454 um of signal wire. Its timing report
reads::

   worst slack max 22.1
   worst slack min 8.2
   tns max 0.0
   tns min 0.0

Last run
--------

The clock figures are those after the repairs of the tree stage, with
derates. At the slow corner the latest clk pin is a register-file read clock
and the earliest a scan lockup latch.

=======  ======  ============  ====  ===============
Clock    Corner  Latency       Skew  Mean at registers
=======  ======  ============  ====  ===============
clk      slow    274.4..361.9  87.5  309.8
cfg_clk  slow    298.2..345.5  47.4  323.3
clk      fast    164.2..212.1  47.8  184.9
cfg_clk  fast    173.6..201.6  28.0  188.1
=======  ======  ============  ====  ===============

The slacks are those of the extracted route, by path group.

=======  ==========  =========  ==========  =========
Group    Slow setup  Slow hold  Fast setup  Fast hold
=======  ==========  =========  ==========  =========
clk      22.1        23.9       238.4       8.2
cfg_clk  162.9       39.9       308.9       9.0
=======  ==========  =========  ==========  =========

The design has 131,003 cells in 26,934 um2, 70% of the core, against 119,836
cells in 26,152 um2 after placement, where the worst slack was +44.0 ps. The region densities at placement stay
over the 0.65 limit as before, now 0.655 to 0.687.

Runs
----

Runs 1 to 3 used the placement that the flow had left before these runs, runs
4 to 8 placements of ``fa7a199`` with the changed floorplan, and runs 9 to 13
placements of ``187026c``, whose scan chain order differs. A second run of
run 9's scripts gave the same figures, and run 13 repeats run 12 up to the
detailed route. WNS and hold are the worst setup and hold slack over both
corners after each stage's repair, on estimated wires for the tree and global
route and on extracted wires after detailed routing.
Overflow counts gcell edges short of real tracks, DRC the router's violations
left. Cells count every instance, area is the design area in um2, and a dot
marks a figure that was not recorded.

===  ===============================  ======  =====  =====  =====  ========  =====  =======  ======
Run  Change                           Stage   WNS    TNS    Hold   Overflow  DRC    Cells    Area
===  ===============================  ======  =====  =====  =====  ========  =====  =======  ======
1    macros on nearest tree net       tree    0.5    0.0    5.7    .         .      126,141  26,641
2    leaves only, cfg_clk chain       tree    4.5    0.0    10.0   .         .      125,572  26,542
3    far macro buffers climb          tree    1.6    0.0    2.8    .         .      125,685  26,535
3                                     route   12.6   0.0    10.0   0         .      129,736  26,789
3                                     detail  .      .      .      .         stop   .        .
4    M4 track rows                    tree    3.1    0.0    -12.6  .         .      126,715  .
4                                     route   12.8   0.0    -4.5   0         .      130,750  .
5    hold again after slew repair     tree    3.1    0.0    9.8    .         .      127,067  26,665
5                                     route   9.1    0.0    10.0   0         .      133,302  27,103
5                                     detail  14.0   0.0    7.2    .         1,509  133,302  27,103
6    banks 1, 2, 4 off the straps     tree    16.9   0.0    10.0   .         .      126,085  26,589
6                                     route   18.9   0.0    10.0   0         .      132,258  27,035
6                                     detail  27.6   0.0    7.9    .         340    132,258  27,035
7    no M5 track on pins              tree    0.7    0.0    4.5    .         .      127,457  26,684
7                                     route   -34.8  -40.2  10.1   0         .      136,100  27,241
7                                     detail  -6.2   -6.2   2.7    .         0      136,100  27,241
8    setup again after hold           route   8.5    0.0    10.1   0         .      135,993  .
9    new scan order                   tree    3.4    0.0    10.0   .         .      125,833  26,553
9                                     route   11.2   0.0    10.0   0         .      132,435  26,989
9                                     detail  14.7   0.0    4.2    .         3      132,435  26,989
10   M5 track centred on pins         tree    16.3   0.0    10.0   .         .      127,157  .
10                                    route   14.4   0.0    10.1   0         .      134,302  27,158
10                                    detail  27.7   0.0    1.9    .         2,204  134,302  27,158
11   every macro pin buffered         tree    2.1    0.0    9.2    .         .      124,806  26,475
11                                    route   9.4    0.0    10.1   0         .      131,177  26,977
11                                    detail  18.7   0.0    3.3    .         0      131,177  26,977
12   nearest level for macro buffers  tree    14.4   0.0    9.8    .         .      124,719  26,467
12                                    route   15.7   0.0    10.0   0         .      131,003  26,934
12                                    detail  21.3   0.0    8.3    .         0      131,003  26,934
13   on tracks only                   detail  22.1   0.0    8.2    .         0      131,003  26,934
===  ===============================  ======  =====  =====  =====  ========  =====  =======  ======

Not checked
-----------

Sign-off was not run on the routed layout, so its extraction, clock and port
checks, crosstalk and the static drop are open. The routed netlist was not
checked for equivalence, although the repairs after the tree rebuilt up to
2,000 cones of logic. These stages place no fill or decap cells. Hold at the
fast corner is 8.2 ps on extracted wires, under the 10 ps margin that the
repairs aim for. The clk latency spreads over 87.5 ps at the slow corner,
derates included, and the clock gates are clocked 193 ps ahead of the last
register. Neither was judged against the sign-off clock checks. The rule on
M5 tracks at the register-file pins rests on the six banks of these runs, and
one placement with the same rule left 3 violations (run 9).
