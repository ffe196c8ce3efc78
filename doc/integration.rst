Nephrite-PE integration notes
=============================

Nephrite-PE is delivered as one flat ASAP7 block, ``nephrite_pe``, with 16 SRAM macros inside and one supply
pair. It runs on ``clk`` at 851 ps (1.175 GHz at the slow corner) and on ``cfg_clk`` at half that rate. These
notes give what you need to place it, feed it, clock it, reset it, time it and drive it from software.

The layout is that of flow run ``route-so`` (commit ``9042a17``), which the whole sign-off run ``signoff-05``
judged. A leakage-recovery ECO (flow run ``eco-so``, ``make eco``) then moves cells to a higher threshold voltage
in place on the routed database, where their slack allows, and fills the rows again. It changes no wire, pin,
placement, clock tree cell or logic, so everything below except power and timing holds for both databases. The
hand-off views that ``make views`` writes to ``build/flow/views/`` come from the ECO's database, which the whole
sign-off run ``signoff-06`` judged, with its power at the typical corner, and ``signoff-06-ss`` judged for power
at the slow corner. Runs are named as in the run table (``runs/index.rst``), and every figure below names the run that made
it.

See also: ``doc/interface.rst`` (the interface document), ``doc/specification.rst`` and
``runs/route-02-scan-order.rst``.

Outline and pins
----------------

The die is 167.94 x 234.36 um (39,358 um2), with the core 1.08 um inside it on every side. The origin is the
south-west corner and north is up. Signals use M1 to M7, and nothing of the block is routed above M7
(``signoff-05``). M8 and M9 carry the block's power mesh, and its supply pins are on M9.

The abstract view obstructs M1 to M9 over the whole outline, so no wire of the chip may cross the block. There
are no other blockages for you to honour, and the macro halos and the pin corner clearances are internal to the
block. Signal pins lie only in these spans:

* west and east, from the south end of the core up to 5 um below the microcode macros in the north corners,
* north, between the two microcode pairs, at least 5 um from either of them,
* south, anywhere at least 5 um from the corners.

Every signal pin is a 24 x 84 nm shape at the die edge, on M4 on the west and east edges and on M5 on the north
and south edges, and neighbouring pins are 96 nm apart. Each port has a buffer beside its pin. The block was
timed with its inputs driven by ``BUFx2_ASAP7_75t_R`` (``BUFx4_ASAP7_75t_R`` for the clocks) and its outputs
loaded with 3 fF.

In the tables below, positions are in um along the edge, measured from its south end on the west and east
edges and from its west end on the north and south edges. Ascending means that bit 0 lies at the lower
position. The positions are those of ``route-so``, and the ECO leaves them unchanged.

West edge, M4, 260 pins (the job scheduler):

=================== ==== ======== ======== =================
Pins                Dir  From     To       Order
=================== ==== ======== ======== =================
``op_valid``        in   119.148
``op_ready``        out  119.244
``op_last``         in   119.340
``op_data[255:0]``  in   119.436  143.916  no index order
``op_curve``        in   144.012
=================== ==== ======== ======== =================

East edge, M4, 261 pins (the result checker):

=================== ==== ======== ======== =================
Pins                Dir  From     To       Order
=================== ==== ======== ======== =================
``res_data[255:0]`` out  88.812   142.764  no index order
``res_error``       out  143.628
``res_is_one``      out  143.724
``res_last``        out  143.820
``res_valid``       out  143.916
``res_ready``       in   144.012
=================== ==== ======== ======== =================

North edge, M5, 125 pins (AXI4-Lite, interrupt, clocks and resets). The AXI buses share the span from 51.276
to 60.204 um with each other and with the single pins listed inside it.

======================== ==== ======== ======== =================
Pins                     Dir  From     To       Order
======================== ==== ======== ======== =================
``s_axi_awaddr[15:0]``   in   49.548   50.988   no index order
``s_axi_bresp[1:0]``     out  51.084   51.180   ascending
``s_axi_rdata[31:0]``    out  51.276   58.668   no index order
``s_axi_bready``         in   51.468
``s_axi_awvalid``        in   51.564
``s_axi_bvalid``         out  51.660
``s_axi_awready``        out  51.756
``s_axi_wdata[31:0]``    in   52.044   60.204   no index order
``cfg_rst_n``            in   53.388
``irq``                  out  53.484
``s_axi_arvalid``        in   54.444
``s_axi_araddr[15:0]``   in   54.636   57.900   no index order
``s_axi_arready``        out  55.020
``s_axi_rready``         in   56.556
``cfg_clk``              in   56.748
``s_axi_rresp[1:0]``     out  58.764   58.860   ascending
``s_axi_rvalid``         out  58.956
``rst_n``                in   59.052
``s_axi_wready``         out  60.300
``s_axi_wstrb[3:0]``     in   60.396   60.684   ascending
``s_axi_wvalid``         in   60.780
``clk``                  in   72.300
``s_axi_awprot[2:0]``    in   117.324  118.092  descending
``s_axi_arprot[2:0]``    in   118.188  118.380  descending
======================== ==== ======== ======== =================

South edge, M5, 33 pins (scan):

=================== ==== ======== ======== =================
Pins                Dir  From     To       Order
=================== ==== ======== ======== =================
``scan_in[0]``      in   5.100
``scan_in[15:10]``  in   5.196    5.676    ascending
``scan_in[1]``      in   5.772
``scan_en``         in   63.276
``scan_out[15:0]``  out  91.788   94.668   no index order
``scan_in[9:2]``    in   162.156  162.828  ascending
=================== ==== ======== ======== =================

Pin order
~~~~~~~~~

The pin placer set most buses in no index order. The lists below give every pin of each edge in order from the
lower position. A bracket holds the bits of one bus, and ``a:b`` is a run of adjacent pins from bit a to bit b.
The abstract LEF of the hand-off views gives the exact position of each pin, and the order changes whenever
the floorplan is run again.

.. code-block:: text

   west   op_valid, op_ready, op_last, op_data[9 99:90 8 89:88 38:30 163 160 166 164:165 159 18 162 146 29 27 158
          161 26 155 22 20 17 154 148 145 150 28 153 25 23 19 157 147 156 151 24 21 152 149 87:84 41 16 144 40 169
          39 168:167 15 143 14 142 83:80 45:42 170:171 173:172 7 79:77 141 13 76 46 174 51 47 175 50 178:179 75:74
          48 176 73 49 177 72:70 6 181 53 182 54 69 140 12 52 180 68:65 55 183 139 11 138 10 64 58 56 184 186 57 185
          137 63 136:135 62 59 187 61:60 188 134 5:4 190 133 3 189 131 2 255 191 132 254 192 253 193 130 195 252 194
          251:250 210 202:201 129 1 128 0 249:247 208 206 204 196 246:243 200 207 212 203 205 242:241 211 197 240
          209 199 239:236 213 198 235 217 214:215 127 234 216 233:231 218 230:228 103 222 124 227 126:125 226:224
          113 101 123 223 221:219 118 121 115 122 120:119 108:107 117 102 116 112:110 106 114 109 105:104 100],
          op_curve

   east   res_data[150 21 148:149 20 23:22 151 147 157 16 19 156 18 144 146 155 158 145 17 28:29 154 30 27 15 159
          143 152 26 32 153 33 142 31 35 14 24 34 160 141 25 161 13:12 140 163:162 36:37 164 39 139 11 38 165 138 8
          166 136:137 9 167 10 173 45 135 174 46:47 7 44 172 175 168 6 40 133 5 134 132 43 170 41:42 4 131 169 176
          171 129 3 48 177 1:2 178 130 49 183 181 50 179 182 51 128 180 185 53 186 55 52 54 0 56:57 197 184 58
          188:187 59 198 196 189 191:190 199 61 195 63 200 60 202 193 204 62 201 194 206 203 192 207 70 205 72 69 76
          68 78 71 74:75 77 73 79 209:208 65:64 67:66 211:210 212 80:81 83 213 82 215 85:84 214 87:86 88:89 216:217
          90:91 218:219 92:93 220 94 221:222 95 223:224 96 225 97:98 227:226 99 253 125 255 127 254 126 124 252 229
          101:103 230 228 231 100 251 123 248 120 250 122:121 249 105 233 104 232 106:107 234:235 109 237 245 114 108
          117 242 236 116 244 110 113 111 241 118 238 115 112 239 119 246 243 247 240], res_error, res_is_one,
          res_last, res_valid, res_ready

   north  s_axi_awaddr[0 12:15 1 4 2 10:11 3 5:9], s_axi_bresp[0:1], s_axi_rdata[3 5], s_axi_bready,
          s_axi_awvalid, s_axi_bvalid, s_axi_awready, s_axi_rdata[4 9], s_axi_wdata[0 16 18 1 20 22 14 28 25 2],
          s_axi_rdata[25], s_axi_wdata[30], s_axi_rdata[7], s_axi_wdata[10], cfg_rst_n, irq,
          s_axi_wdata[13 11 15 31 12 17 19 21], s_axi_rdata[1], s_axi_arvalid, s_axi_rdata[2], s_axi_araddr[2:3 0:1],
          s_axi_arready, s_axi_rdata[0 14 26 30], s_axi_araddr[7:6 4:5], s_axi_rdata[6 20:21 10 22 27 8],
          s_axi_rready, s_axi_rdata[29], cfg_clk, s_axi_rdata[13 23 16], s_axi_araddr[10:11 8:9], s_axi_rdata[11],
          s_axi_araddr[14 12:13 15], s_axi_rdata[12 15 17:19 24 28 31], s_axi_rresp[0:1], s_axi_rvalid, rst_n,
          s_axi_wdata[23:24 26:27 29 3:9], s_axi_wready, s_axi_wstrb[0:3], s_axi_wvalid, clk, s_axi_awprot[2:0],
          s_axi_arprot[2:0]

   south  scan_in[0 10:15 1], scan_en, scan_out[1 4:5 9 6 2 10 8 11 3 0 13 15:14 12 7], scan_in[2:9]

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
Static IR drop, ``VDD``    1.94% (13.6 mV)      2.5% a rail        signoff-05
Static IR drop, ``VSS``    2.10% (14.7 mV)      2.5% a rail        signoff-05
========================== ==================== ================== ==========

The analysis is static, with ideal supplies on the eight M9
shapes of each net, and carries the power of the workload run of the sign-off bench (``test=workload``, which
loads the image and runs the Fp12 multiplication entries) at the typical corner. Both worst points lie at
register-file macros. The macros have no power view of their own, so their power comes from their Liberty files
and sign-off's macro power setting, which gives 2.0 mW to each register-file macro and 3.5 mW to each microcode
macro. Only one microcode macro is active at a time, but the setting applies to every instance of a macro, so
all four carry the active one's 3.5 mW. This is a conservative bound, because the active macro can be any of the
four, and it counts 10.5 mW more than the specification does.

On the workload the frozen design takes 162.7 mW at the typical corner (``signoff-05``). The macros take 128.7 mW
of it, the registers 18.5 mW, the clock network 7.8 mW and the other logic 7.8 mW, and 2.27 mW of the total is
leakage. The activity comes from a simulation without cell delays, so glitch power is left out.

The ECO swapped 25,127 of the 115,624 functional cells to a higher threshold voltage (7,552 from SLVT to LVT,
5,739 from SLVT to RVT and 11,836 from LVT to RVT), while holding setup at the slow corner to +20.0 ps in its own
timing. The cells of the clock tree and of the ``scan_en`` tree keep theirs. Afterwards 3.98% of the functional
cells are SLVT, 13.21% LVT and 82.80% RVT (``eco-so``). The leakage limits of the ECO's sign-off configuration
(``signoff/nephrite_pe_leakage.toml``) ask for 40% of the cells' own leakage back, which gives a ceiling of
2.17 mW at the typical corner and 2.84 mW at the slow one, both including the macros' 2.06 mW.

=================================== ===================== ========== ===============
Figure after the ECO                Value                 Limit      Run
=================================== ===================== ========== ===============
Power on the workload, TT           162.1 mW                         signoff-06
Leakage, TT                         2.15 mW               2.17 mW    signoff-06
Leakage, SS                         2.73 mW               2.84 mW    signoff-06-ss
=================================== ===================== ========== ===============

The ECO's own estimate of the leakage at the slow corner is 2.64 mW, 2.06 mW of it in the macros (``eco-so``).

Clocks
------

``clk`` has a period of 851 ps. ``cfg_clk`` is ``clk`` divided by two outside the block (1,702 ps) and is
synchronous to it. It rises with every second rising edge of ``clk``, and the two edges must reach their pins
together. Either ``clk`` edge of a pair can be the one that ``cfg_clk`` follows, because every event between the
domains acts exactly once whichever ``clk`` edge sees it (the specification, section Clocks and resets). The
block times the two as one domain, with ``cfg_clk`` a generated clock of ``clk``, and no crossing has a
synchronizer. Any skew between the two pins, in either direction, comes off the hold margin of the paths between
the domains. Hold was closed with the pins in phase, and no path of the block has less than +11.3 ps at the fast
corner (``signoff-06``, +11.5 ps in ``signoff-05``), so keep the skew between the two pins well below that.

Inside the block, one tree serves both clocks, and a buffer chain at the ``cfg_clk`` pin brings its mean arrival
to that of ``clk``. The port budgets below are counted from the mean arrival at the block's registers, so the
chip's registers that talk to the block must see each clock edge when the block's registers do, one insertion
delay after the edge reaches the pin. Balance your tree to these insertion delays:

=================================== ========== ========== ========== ==========
Mean arrival at the registers       Slow (SS)  Typical    Fast (FF)  Run
=================================== ========== ========== ========== ==========
``clk``                             291.8 ps   216.4 ps   173.8 ps   signoff-05
``clk``                             291.7 ps   216.4 ps   173.7 ps   signoff-06
``cfg_clk``                         300.9 ps   221.4 ps   174.5 ps   signoff-05
``cfg_clk``                         300.9 ps   221.4 ps   174.5 ps   signoff-06
=================================== ========== ========== ========== ==========

The ECO changes no cell of the tree and moves the mean arrival of ``clk`` by less than 0.1 ps. In
``signoff-06`` the port registers lie within 19.2 ps (``clk``) and 1.7 ps (``cfg_clk``) of the mean at the slow
corner, and within 13.4 and 1.6 ps at the fast corner. The skew over all registers is 45.2 ps, and the clock
slew at the register pins is at most 35.6 ps at the typical corner. The figures of ``signoff-05`` differ from
these by 0.1 ps at most.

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
Registered outputs fall at the first edge that samples a reset low, and no event is created or repeated when a
reset ends. After a reset ends, the next rising edge of its clock may already carry an access (a beat, an AXI
address or data, or ``res_ready``).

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
a new image load. Beats
that the scheduler still holds when ``rst_n`` rises start a new job, which ends at the next ``op_last`` and
fails its checks. A microcode word that reaches the store in the ``clk`` cycle in which ``rst_n`` falls is
written, but the reset clears the core's record of it, so the write is answered with SLVERR. ``UCODE_ADDR`` stays
where it was and the staged word is kept, so write ``UCODE_DATA3`` again once ``rst_n`` is high. Writing the same
word twice leaves the store as one write would (the interface document, section Loading the microcode).

``cfg_rst_n`` clears ``IMAGE_VALID``, ``ENTRY``, the interrupt registers, ``UCODE_ADDR`` and the staged word, so
the image must be loaded and committed again before the next job. A job that ends while ``cfg_rst_n`` is low,
or in the ``clk`` cycle after it rises, sets no ``DONE``.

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
below is that of the ECO's design in the functional mode, from ``signoff-06`` and from the hand-off Liberty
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
     - +26.6
     - +14.4
     - +25.7
     - +16.6
   * - ``op_ready`` (out)
     - clk
     - 380 ps
     - 0 ps
     - +167.5
     - +103.1
     - +125.9
     - +79.1
   * - ``res_ready`` (in)
     - clk
     - 340 ps
     - 0 ps
     - +72.8
     - +29.1
     - +61.1
     - +30.7
   * - ``res_valid``, ``res_data``, ``res_last``, ``res_is_one``, ``res_error`` (out)
     - clk
     - 340 ps
     - 0 ps
     - +203.5
     - +68.8
     - +159.1
     - +44.0
   * - ``s_axi_*`` (in)
     - cfg_clk
     - 850 ps
     - 0 ps
     - +328.2
     - +15.4
     - +324.4
     - +15.2
   * - ``s_axi_*`` and ``irq`` (out)
     - cfg_clk
     - 850 ps, ``irq`` 680 ps
     - 0 ps
     - +625.4
     - +61.6
     - +582.7
     - +40.9
   * - ``rst_n`` (in), ``cfg_rst_n`` (in)
     - clk, cfg_clk
     - 340 ps, 680 ps
     - 0 ps
     - +36.6
     - +18.7
     - +30.7
     - +14.2
   * - ``scan_in`` (in)
     - clk
     - 425 ps
     - 0 ps
     - +144.0
     - +11.3
     - +140.2
     - +10.8
   * - ``scan_out`` (out)
     - clk
     - 425 ps
     - 0 ps
     - +102.0
     - +64.5
     - +61.6
     - +39.5

Slack is in ps. Setup at the fast corner and hold at the slow corner are larger in every group. The functional
mode holds ``scan_en`` at 0, so the scan ports are timed as ordinary ports there, and their shift timing is in
section Scan.

The sign-off report has no figure for each group, so the sign-off columns are derived from its rows for each
endpoint and each output. For an output group the figure is the worst of its outputs. For an input group it is
the worst endpoint whose own worst path starts at a port of the group. A path from such a port to an endpoint
whose worst path starts elsewhere is not counted, so for inputs the figure can lie above the group's true worst.
The views time every path from each port.

Three differences are larger than a few ps, and all of them make the views the more pessimistic:

* Outputs read 21 to 45 ps lower in the views. The output budget counts from a reference register's clock
  arrival. Sign-off counts from its late arrival in setup checks and from its early arrival in hold checks, and
  the views the other way round. The difference is mostly that register's spread between its early and late
  arrival from the 5% derates, which the views' arrival files give as 38 to 39 ps at the slow corner and 21 to
  26 ps at the fast corner. Counted from the mean arrival, as the budgets are defined, an output has half of
  that spread less than sign-off grants it.
* ``res_ready`` reads 11.7 ps lower in setup. It reaches registers of the result packer such as
  ``read_addr_q[2]``, whose worst path in sign-off starts at ``rst_n`` (+65.3 ps), so its own path there is not
  counted in the sign-off column.
* The resets read 5.9 ps lower in setup and 4.5 ps lower in hold. ``rst_n`` is a synchronous reset with a wide
  fan-out, and most of the registers that it reaches have their worst path from elsewhere, so the same applies.

The other inputs agree within 4 ps. That comes from the input drivers, which see the view's pin capacitance in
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

From the ``op_last`` handshake to the last result beat, with the image of ``tests/cases`` and ``res_ready``
held high, a job takes 986,467 cycles on BLS12-381 and 555,087 on BN254 (the full-job runs of the testbench,
``make full-jobs``), that is 0.84 ms and 0.47 ms at 851 ps. The latency depends on the image and the curve only.
The image multiplies the lines of the Miller loop into f as sparse values (the specification, section
Reference model and microcode).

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

Scan
----

The block has full scan in 16 chains. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and each ``scan_out``
pin is driven by a buffer from the chain's last flop. The chains are stitched by location after placement. After
the clock tree, each stretch of a chain between a port and a lockup latch, or between two latches, is ordered so
that the flops of one clock leaf follow each other, with the leaves in the order in which the chain first met
them. This cut the hops between flops of different leaves from 8,808 to 1,380 (``route-so``). Each chain keeps its
flops and its lockup latches, and the order of the flops within it follows the layout. The figures below come
from the placement and the routed netlist of ``route-so``, and the ECO keeps the chains as they are.

================================= =========== ================
Chains                            Flops each  Lockup latches
================================= =========== ================
0 and 2                           1,350       none
1, 3 to 9 and 15                  1,351       none
10 to 14                          1,351       2 each
================================= =========== ================

Of the 21,614 scan flops, 257 are on ``cfg_clk``. A chain visits the flops of its minority clock as one group,
and a lockup latch (``DLLx1_ASAP7_75t_R``, open while its clock is low) stands wherever it passes from one clock
to the other, so skew between the two trees cannot let the next flop take the new bit. The latches add no shift
cycle. Each scan flop passes its inverted output to the next, so a chain of 1,351 flops returns the complement of
the bits shifted in, and a chain of 1,350 returns them unchanged.

``scan_en`` selects the scan inputs of every flop and is also the test enable of every clock gate. It reaches
the flops through a buffer tree that was built at placement with two levels and 22 loads on the pin, and
repaired for slew after global routing. While it is high, every macro's chip enable
and write enable are held low, so neither the register file nor the microcode store is written. Functional
timing holds ``scan_en`` at 0, so it must be low in functional operation.

Shift runs at 100 MHz on both clock pins in phase. The tester drives and samples the chains with 2,000 ps outside
the block (20% of the period), and the functional ports are held or ignored with the same share. In shift mode
``signoff-06`` found +4,622 ps of setup at the slow corner and +11.5 ps of hold at the fast corner (+11.7 ps in
``signoff-05``). Shift simulation passed on all 16 chains of both the placed and the routed netlists of
``route-so`` (``make scan-shift`` and ``make scan-shift-routed``). The ECO's netlist was not simulated in shift,
but it has the same connections, because the ECO only exchanges cells for others with the same function and
footprint. After scan test, assert both resets and load the image again.

Estimates and items not judged
------------------------------

The SRAM macros (``fakeram_256x128`` for the microcode and ``fakeregfile_128x64`` for the register file) have
only a typical timing view, which sign-off uses at every corner. The SDC of both modes derates them by 10%,
twice the 5% of the standard cells, and sign-off marks every path that touches them as an estimate. Their power
is what their Liberty files and the macro power setting in ``signoff/nephrite_pe.limits.toml`` state, so the
power and IR drop figures are estimates too. Simulation uses the project's own behavioral models of them (listed in
``signoff/nephrite_pe.toml``), and DRC and LVS take them as black boxes with only their LEF pins.

Sign-off does not judge these items, or judges them in part only:

* DRC runs on a sample of the die's windows (82 of 408 in ``signoff-05``, and another draw of 82 on the ECO's
  GDS in a run with ``--seed 2``), and markers in the 15 rules that stock blocks also break are not judged.
* The kit has no antenna rules and no LVS deck. LVS traces the metal and vias of the GDS to the cells' pins and
  extracts no device.
* Equivalence with the RTL is proved with ``scan_en`` at 0 only, without the scan outputs. In ``signoff-05``, 4 of
  67,453 compare points rested on 20,000 random cycles.
* Each mode holds ``scan_en`` constant, so its switching between shift and capture is not timed. Give it time
  to settle before the next clock edge.
* The repository generates no test patterns, so no fault coverage is known. The chains were checked by shift
  simulation only.
* One set of RC rules serves the slow and the fast corner, and glitch power is left out.
* The leakage at the slow corner after the ECO is judged by ``signoff-06-ss`` alone.
* Hold at the fast corner is +11.3 ps, against the 15 ps that the flow's repair aims at. Any later layout change
  or ECO needs hold at the fast corner judged again.

Of the open items of the README (section Open items), f is still squared in the Miller loop by the general Fp12
multiplication, because a squaring routine of its own does not fit the 26 free words of the image.
