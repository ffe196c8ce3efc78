Release 1.0 sign-off
====================

The release runs judged the layouts of a clean checkout of commit ``7195e0f`` with ``make signoff
SIGNOFF_ARGS=--release``. That target rebuilds the flow from synthesis, runs the project's own checks, the whole
sign-off of the frozen design (signoff-05), then the leakage ECO, the hand-off views and the port timing on them,
the whole sign-off of the ECO's design (signoff-06) and its power check at the slow corner (signoff-06-ss). The
flow at ``7195e0f`` is that of route-so and eco-so, and both layouts came out with the same DEF as those runs.

Records first
-------------

A release compares its figures with ``runs/signoff.csv``, and one run cannot both write and compare them. The
first attempt, ``make signoff SIGNOFF_ARGS="--record --release"`` on a clean checkout of ``ddbd816``, stopped
before any check:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The records were then written by ``signoff run --record`` with only the checks that give the recorded figures
(bench, size, placement, slack, routing, power, sdc, exceptions, constrained), on that checkout for the frozen
design and on eco-so for the ECO's design, and committed as ``7195e0f`` and ``65aacf2``.

A CI run of the goals failed once on the way: the locked limits gained a goal on the die area, which only the
placement check measures, and ``make bench-ci`` ran the goals without it (``error die_area_um2: this run measured
no figure die_area_um2``). The CI target now runs after the final stage and includes the placement check.

Frozen design (signoff-05)
--------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 57 s
   PASS  bench        16 of 16 items passed, 84 s
   PASS  structure    7 of 7 items passed, 90 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 184 s
   PASS  coverage     3 of 3 items passed, 210 s
   PASS  grid         7 of 7 items passed, 217 s
   PASS  crossings    2 of 2 items passed, 219 s
   PASS  lvs          7 of 7 items passed, 619 s
   PASS  electrical   13 of 13 items passed, 1046 s
   PASS  parasitics   3 of 3 items passed, 1046 s
   PASS  slack        36 of 36 items passed, 1052 s
   PASS  corners      11 of 11 items passed, 1053 s
   PASS  equiv        6 of 6 items passed, 1145 s
   PASS  macros       11 of 11 items passed, 1818 s
   PASS  power        4 of 4 items passed, 2107 s
   PASS  rtl          7 of 7 items passed, 2191 s
   PASS  routing      5 of 5 items passed, 2226 s
   PASS  exceptions   3 of 3 items passed, 2460 s
   PASS  clocks       16 of 16 items passed, 2461 s
   PASS  constrained  19 of 19 items passed, 2462 s
   PASS  sdc          21 of 21 items passed, 2462 s
   PASS  ir           2 of 2 items passed, 2477 s
   PASS  drc          3 of 3 items passed, 3634 s
   PASS  gatesim      24 of 24 items passed, 3687 s
   PASS  mutants      2 of 2 items passed, 3938 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       15 of 15 items passed, 0 s
   figures: bench_fp12_mul_cycles=2208 synth_cells=1.0417e+05 die_area_um2=39358 core_area_um2=38494 cell_area_um2=17352 wire_length_um=8.441e+05 power_mw=162.73 period_ns=0.851 setup_slack_ns=0.034359 hold_slack_ns=0.011507 timed_endpoints=89293 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS nephrite_pe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=============================== ======================================================================
Figure                          signoff-05
=============================== ======================================================================
setup, func, SS                 +34.4 ps
hold, func and shift, FF        +11.5 ps and +11.7 ps
port skew, clk and cfg_clk, SS  19.1 ps and 1.7 ps (limit 42.55 ps and 85.1 ps)
mean insertion, SS              clk 291.8 ps, cfg_clk 300.9 ps; clock skew 45.2 ps
static IR drop                  VDD 1.94% (13.6 mV), VSS 2.10% (14.7 mV)
power on the workload, TT       162.73 mW, leakage 2.274 mW
DRC                             0 judged markers, 82 of 408 windows
coverage                        99.7% of lines, 99.5% of branches
mutants                         30 of 30 and 20 of 20 caught
placed cells                    115,624
=============================== ======================================================================

Worst paths
~~~~~~~~~~~

The three worst setup and hold paths of each mode, corner and path group, with the two stages that take the most
delay, as ``scripts/worst_paths.py`` lists them from the timing reports of signoff-05. The start of a setup path
between registers is the launch register's clock-to-output, which the list counts as a stage.

.. code-block:: text

   func  FF hold  cfg_clk   +15.4 ps  s_axi_wstrb[3] -> u_config_port.w_strb_q[3]$_SDFFE_PP0P_  [HB2xp67_ASAP7_75t_R 21 ps, AO32x1_ASAP7_75t_R 14 ps]
   func  FF hold  cfg_clk   +15.4 ps  s_axi_wdata[5] -> u_config_port.w_data_q[5]$_SDFFE_PP0P_  [HB2xp67_ASAP7_75t_R 22 ps, AO32x1_ASAP7_75t_R 14 ps]
   func  FF hold  cfg_clk   +15.7 ps  s_axi_wdata[24] -> u_config_port.w_data_q[24]$_SDFFE_PP0P_  [HB2xp67_ASAP7_75t_R 22 ps, AO32x1_ASAP7_75t_R 14 ps]
   func  FF hold  clk       +11.5 ps  scan_in[15] -> g_lane[0].u_lane.q_row2[19]$_DFF_P_  [HB2xp67_ASAP7_75t_R 27 ps, HB1xp67_ASAP7_75t_R 21 ps]
   func  FF hold  clk       +11.7 ps  u_modular_adder.correction[96]$_DFF_P_ -> u_modular_adder.result_data[156]$_DFF_P_  [SDFHx4_ASAP7_75t_SL 28 ps, SDFHx1_ASAP7_75t_R 4 ps]
   func  FF hold  clk       +13.5 ps  g_lane[1].u_lane.issue_read$_SDFF_PP0_ -> g_lane[1].u_lane.result_dest[5]$_DFFE_PP_  [SDFHx1_ASAP7_75t_SL 28 ps, SDFHx1_ASAP7_75t_R 0 ps]
   func  FF setup cfg_clk  +306.4 ps  rst_n -> u_config_port.write_refused_q$_SDFFE_PP0P_  [OAI21xp33_ASAP7_75t_R 27 ps, OA211x2_ASAP7_75t_SL 24 ps]
   func  FF setup cfg_clk  +311.5 ps  rst_n -> u_config_port.rdata_q[2]$_SDFFE_PP0P_  [AO221x1_ASAP7_75t_R 42 ps, AO33x2_ASAP7_75t_R 30 ps]
   func  FF setup cfg_clk  +326.3 ps  scan_lockup_2 -> u_config_port.staging_q[69]$_SDFFE_PP0P_  [DLLx1_ASAP7_75t_R 33 ps, SDFHx1_ASAP7_75t_R 0 ps]
   func  FF setup clk      +218.5 ps  op_valid -> u_sequencer.job_entry[3]$_SDFFE_PP0P_  [AND3x2_ASAP7_75t_SL 29 ps, HB2xp67_ASAP7_75t_R 22 ps]
   func  FF setup clk      +221.3 ps  op_valid -> u_sequencer.job_entry[5]$_SDFFE_PP0P_  [AND3x2_ASAP7_75t_SL 29 ps, OAI22xp33_ASAP7_75t_SL 19 ps]
   func  FF setup clk      +221.6 ps  op_valid -> u_sequencer.job_entry[6]$_SDFFE_PP0P_  [AND3x2_ASAP7_75t_SL 29 ps, OAI22xp33_ASAP7_75t_SL 19 ps]
   func  SS hold  cfg_clk   +40.4 ps  rst_n -> u_config_port.irq_status_q[1]$_SDFF_PP0_  [OA332x1_ASAP7_75t_R 28 ps, AO221x1_ASAP7_75t_R 28 ps]
   func  SS hold  cfg_clk   +41.8 ps  rst_n -> u_config_port.irq_status_q[0]$_SDFF_PP0_  [AO21x1_ASAP7_75t_R 29 ps, AO221x1_ASAP7_75t_R 28 ps]
   func  SS hold  cfg_clk   +44.8 ps  u_config_port.u_request_receiver.copy$_DFF_P_ -> u_config_port.u_answer_receiver.copy$_DFF_P_  [SDFHx4_ASAP7_75t_R 78 ps, INVx1_ASAP7_75t_R 20 ps]
   func  SS hold  clk       +27.5 ps  g_lane[2].u_lane.limb_operand[61]$_DFFE_PP_ -> g_lane[2].u_lane.multiply_product_end$_SDFF_PP0_  [SDFHx4_ASAP7_75t_SL 45 ps, SDFHx2_ASAP7_75t_R 1 ps]
   func  SS hold  clk       +27.6 ps  u_modular_adder.correction[96]$_DFF_P_ -> u_modular_adder.result_data[156]$_DFF_P_  [SDFHx4_ASAP7_75t_SL 50 ps, SDFHx1_ASAP7_75t_R 4 ps]
   func  SS hold  clk       +30.9 ps  g_lane[1].u_lane.low_word[1]$_DFFE_PP_ -> g_lane[1].u_lane.staging_b[147]$_DFFE_PP_  [SDFHx1_ASAP7_75t_SL 60 ps, SDFHx1_ASAP7_75t_R 0 ps]
   func  SS setup cfg_clk  +183.5 ps  rst_n -> u_config_port.write_refused_q$_SDFFE_PP0P_  [OA211x2_ASAP7_75t_SL 44 ps, OAI21xp33_ASAP7_75t_R 40 ps]
   func  SS setup cfg_clk  +186.8 ps  rst_n -> u_config_port.rdata_q[2]$_SDFFE_PP0P_  [AO221x1_ASAP7_75t_R 67 ps, AO33x2_ASAP7_75t_R 63 ps]
   func  SS setup cfg_clk  +205.9 ps  rst_n -> u_config_port.irq_q$_SDFF_PP0_  [OA33x2_ASAP7_75t_R 61 ps, AO221x1_ASAP7_75t_R 55 ps]
   func  SS setup clk       +34.4 ps  op_valid -> u_sequencer.job_entry[3]$_SDFFE_PP0P_  [HB2xp67_ASAP7_75t_R 46 ps, AND3x2_ASAP7_75t_SL 43 ps]
   func  SS setup clk       +37.2 ps  g_lane[0].u_lane.inverse_negative[2]$_DFF_P_ -> g_lane[0].u_lane.q_row1[19]$_DFF_P_  [FAx1_ASAP7_75t_R 116 ps, FAx1_ASAP7_75t_R 107 ps]
   func  SS setup clk       +38.6 ps  u_modular_adder.addend_b[54]$_DFFE_PP_ -> u_modular_adder.sum[344]$_DFF_P_  [SDFHx2_ASAP7_75t_L 99 ps, OA22x2_ASAP7_75t_SL 40 ps]
   func  TT hold  cfg_clk   +23.1 ps  rst_n -> u_config_port.irq_status_q[1]$_SDFF_PP0_  [AO221x1_ASAP7_75t_R 20 ps, OA332x1_ASAP7_75t_R 18 ps]
   func  TT hold  cfg_clk   +24.0 ps  rst_n -> u_config_port.irq_status_q[0]$_SDFF_PP0_  [AO221x1_ASAP7_75t_R 20 ps, AO21x1_ASAP7_75t_R 20 ps]
   func  TT hold  cfg_clk   +26.2 ps  u_config_port.u_request_receiver.copy$_DFF_P_ -> u_config_port.u_answer_receiver.copy$_DFF_P_  [SDFHx4_ASAP7_75t_R 53 ps, INVx1_ASAP7_75t_R 14 ps]
   func  TT hold  clk       +18.8 ps  u_modular_adder.correction[96]$_DFF_P_ -> u_modular_adder.result_data[156]$_DFF_P_  [SDFHx4_ASAP7_75t_SL 36 ps, SDFHx1_ASAP7_75t_R 4 ps]
   func  TT hold  clk       +19.1 ps  g_lane[2].u_lane.limb_operand[61]$_DFFE_PP_ -> g_lane[2].u_lane.multiply_product_end$_SDFF_PP0_  [SDFHx4_ASAP7_75t_SL 32 ps, SDFHx2_ASAP7_75t_R 1 ps]
   func  TT hold  clk       +20.4 ps  g_lane[3].u_lane.product_row1[21]$_DFF_P_ -> g_lane[3].u_lane.product_row1[15]$_DFF_P_  [SDFHx1_ASAP7_75t_SL 43 ps, SDFHx2_ASAP7_75t_L 1 ps]
   func  TT setup cfg_clk  +262.9 ps  rst_n -> u_config_port.write_refused_q$_SDFFE_PP0P_  [OAI21xp33_ASAP7_75t_R 32 ps, OA211x2_ASAP7_75t_SL 30 ps]
   func  TT setup cfg_clk  +267.3 ps  rst_n -> u_config_port.rdata_q[2]$_SDFFE_PP0P_  [AO221x1_ASAP7_75t_R 51 ps, AO33x2_ASAP7_75t_R 41 ps]
   func  TT setup cfg_clk  +295.6 ps  rst_n -> u_config_port.irq_q$_SDFF_PP0_  [OA33x2_ASAP7_75t_R 39 ps, AO221x1_ASAP7_75t_R 37 ps]
   func  TT setup clk      +153.9 ps  op_valid -> u_sequencer.job_entry[3]$_SDFFE_PP0P_  [AND3x2_ASAP7_75t_SL 34 ps, HB2xp67_ASAP7_75t_R 31 ps]
   func  TT setup clk      +159.9 ps  op_valid -> u_sequencer.job_entry[5]$_SDFFE_PP0P_  [AND3x2_ASAP7_75t_SL 34 ps, HB1xp67_ASAP7_75t_R 24 ps]
   func  TT setup clk      +160.6 ps  op_valid -> u_sequencer.job_entry[6]$_SDFFE_PP0P_  [AND3x2_ASAP7_75t_SL 34 ps, HB1xp67_ASAP7_75t_R 25 ps]
   shift FF hold  cfg_clk   +13.7 ps  s_axi_wstrb[3] -> u_config_port.w_strb_q[3]$_SDFFE_PP0P_  [HB2xp67_ASAP7_75t_R 21 ps, AO32x1_ASAP7_75t_R 14 ps]
   shift FF hold  cfg_clk   +13.7 ps  s_axi_wdata[5] -> u_config_port.w_data_q[5]$_SDFFE_PP0P_  [HB2xp67_ASAP7_75t_R 22 ps, AO32x1_ASAP7_75t_R 14 ps]
   shift FF hold  cfg_clk   +14.1 ps  s_axi_wdata[24] -> u_config_port.w_data_q[24]$_SDFFE_PP0P_  [HB2xp67_ASAP7_75t_R 22 ps, AO32x1_ASAP7_75t_R 14 ps]
   shift FF hold  clk       +11.7 ps  u_modular_adder.correction[96]$_DFF_P_ -> u_modular_adder.result_data[156]$_DFF_P_  [SDFHx4_ASAP7_75t_SL 28 ps, SDFHx1_ASAP7_75t_R 4 ps]
   shift FF hold  clk       +11.8 ps  scan_in[15] -> g_lane[0].u_lane.q_row2[19]$_DFF_P_  [HB2xp67_ASAP7_75t_R 27 ps, HB1xp67_ASAP7_75t_R 21 ps]
   shift FF hold  clk       +13.5 ps  g_lane[1].u_lane.issue_read$_SDFF_PP0_ -> g_lane[1].u_lane.result_dest[5]$_DFFE_PP_  [SDFHx1_ASAP7_75t_SL 28 ps, SDFHx1_ASAP7_75t_R 0 ps]
   shift FF setup cfg_clk +4900.8 ps  scan_lockup_2 -> u_config_port.staging_q[69]$_SDFFE_PP0P_  [DLLx1_ASAP7_75t_R 33 ps, SDFHx1_ASAP7_75t_R 0 ps]
   shift FF setup cfg_clk +4901.7 ps  scan_lockup_4 -> u_config_port.staging_q[37]$_SDFFE_PP0P_  [DLLx1_ASAP7_75t_R 33 ps, SDFHx1_ASAP7_75t_R 0 ps]
   shift FF setup cfg_clk +4901.9 ps  scan_lockup_0 -> u_config_port.staging_q[93]$_SDFFE_PP0P_  [DLLx1_ASAP7_75t_R 33 ps]
   shift FF setup clk     +4829.1 ps  scan_lockup_3 -> u_sequencer.stack[3][29]$_SDFFE_PP0P_  [HB4xp67_ASAP7_75t_R 47 ps, DLLx1_ASAP7_75t_R 36 ps]
   shift FF setup clk     +4836.4 ps  scan_lockup_9 -> g_lane[3].u_lane.acc_carry[366]$_DFF_P_  [DLLx1_ASAP7_75t_R 35 ps, HB3xp67_ASAP7_75t_R 34 ps]
   shift FF setup clk     +4839.9 ps  scan_lockup_1 -> u_sequencer.stack[2][15]$_SDFFE_PP0P_  [DLLx1_ASAP7_75t_R 36 ps, HB3xp67_ASAP7_75t_R 35 ps]
   shift SS hold  cfg_clk   +38.5 ps  s_axi_bready -> u_config_port.aw_full_q$_SDFF_PP0_  [AND2x2_ASAP7_75t_R 35 ps, AO21x1_ASAP7_75t_R 25 ps]
   shift SS hold  cfg_clk   +40.4 ps  rst_n -> u_config_port.irq_status_q[1]$_SDFF_PP0_  [OA332x1_ASAP7_75t_R 28 ps, AO221x1_ASAP7_75t_R 28 ps]
   shift SS hold  cfg_clk   +40.9 ps  s_axi_bready -> u_config_port.w_full_q$_SDFF_PP0_  [AND2x2_ASAP7_75t_R 35 ps, AO21x1_ASAP7_75t_R 26 ps]
   shift SS hold  clk       +27.5 ps  g_lane[2].u_lane.limb_operand[61]$_DFFE_PP_ -> g_lane[2].u_lane.multiply_product_end$_SDFF_PP0_  [SDFHx4_ASAP7_75t_SL 45 ps, SDFHx2_ASAP7_75t_R 1 ps]
   shift SS hold  clk       +27.6 ps  u_modular_adder.correction[96]$_DFF_P_ -> u_modular_adder.result_data[156]$_DFF_P_  [SDFHx4_ASAP7_75t_SL 50 ps, SDFHx1_ASAP7_75t_R 4 ps]
   shift SS hold  clk       +30.9 ps  g_lane[1].u_lane.low_word[1]$_DFFE_PP_ -> g_lane[1].u_lane.staging_b[147]$_DFFE_PP_  [SDFHx1_ASAP7_75t_SL 60 ps, SDFHx1_ASAP7_75t_R 0 ps]
   shift SS setup cfg_clk +4834.7 ps  scan_lockup_0 -> u_config_port.staging_q[93]$_SDFFE_PP0P_  [DLLx1_ASAP7_75t_R 71 ps]
   shift SS setup cfg_clk +4835.0 ps  scan_lockup_2 -> u_config_port.staging_q[69]$_SDFFE_PP0P_  [DLLx1_ASAP7_75t_R 72 ps, SDFHx1_ASAP7_75t_R 0 ps]
   shift SS setup cfg_clk +4835.8 ps  scan_lockup_4 -> u_config_port.staging_q[37]$_SDFFE_PP0P_  [DLLx1_ASAP7_75t_R 72 ps, SDFHx1_ASAP7_75t_R 0 ps]
   shift SS setup clk     +4622.4 ps  scan_lockup_3 -> u_sequencer.stack[3][29]$_SDFFE_PP0P_  [HB4xp67_ASAP7_75t_R 104 ps, DLLx1_ASAP7_75t_R 77 ps]
   shift SS setup clk     +4645.5 ps  scan_lockup_9 -> g_lane[3].u_lane.acc_carry[366]$_DFF_P_  [HB3xp67_ASAP7_75t_R 76 ps, DLLx1_ASAP7_75t_R 75 ps]
   shift SS setup clk     +4651.1 ps  scan_lockup_1 -> u_sequencer.stack[2][15]$_SDFFE_PP0P_  [DLLx1_ASAP7_75t_R 79 ps, HB3xp67_ASAP7_75t_R 77 ps]
   shift TT hold  cfg_clk   +20.5 ps  s_axi_wstrb[3] -> u_config_port.w_strb_q[3]$_SDFFE_PP0P_  [HB2xp67_ASAP7_75t_R 30 ps, AO32x1_ASAP7_75t_R 19 ps]
   shift TT hold  cfg_clk   +20.9 ps  s_axi_wdata[5] -> u_config_port.w_data_q[5]$_SDFFE_PP0P_  [HB2xp67_ASAP7_75t_R 31 ps, AO32x1_ASAP7_75t_R 20 ps]
   shift TT hold  cfg_clk   +20.9 ps  s_axi_bready -> u_config_port.aw_full_q$_SDFF_PP0_  [AND2x2_ASAP7_75t_R 23 ps, AO21x1_ASAP7_75t_R 17 ps]
   shift TT hold  clk       +18.8 ps  u_modular_adder.correction[96]$_DFF_P_ -> u_modular_adder.result_data[156]$_DFF_P_  [SDFHx4_ASAP7_75t_SL 36 ps, SDFHx1_ASAP7_75t_R 4 ps]
   shift TT hold  clk       +19.1 ps  g_lane[2].u_lane.limb_operand[61]$_DFFE_PP_ -> g_lane[2].u_lane.multiply_product_end$_SDFF_PP0_  [SDFHx4_ASAP7_75t_SL 32 ps, SDFHx2_ASAP7_75t_R 1 ps]
   shift TT hold  clk       +20.4 ps  g_lane[3].u_lane.product_row1[21]$_DFF_P_ -> g_lane[3].u_lane.product_row1[15]$_DFF_P_  [SDFHx1_ASAP7_75t_SL 43 ps, SDFHx2_ASAP7_75t_L 1 ps]
   shift TT setup cfg_clk +4879.3 ps  scan_lockup_2 -> u_config_port.staging_q[69]$_SDFFE_PP0P_  [DLLx1_ASAP7_75t_R 47 ps, SDFHx1_ASAP7_75t_R 0 ps]
   shift TT setup cfg_clk +4879.6 ps  scan_lockup_0 -> u_config_port.staging_q[93]$_SDFFE_PP0P_  [DLLx1_ASAP7_75t_R 46 ps]
   shift TT setup cfg_clk +4880.1 ps  scan_lockup_4 -> u_config_port.staging_q[37]$_SDFFE_PP0P_  [DLLx1_ASAP7_75t_R 46 ps, SDFHx1_ASAP7_75t_R 0 ps]
   shift TT setup clk     +4759.0 ps  scan_lockup_3 -> u_sequencer.stack[3][29]$_SDFFE_PP0P_  [HB4xp67_ASAP7_75t_R 67 ps, DLLx1_ASAP7_75t_R 50 ps]
   shift TT setup clk     +4771.4 ps  scan_lockup_9 -> g_lane[3].u_lane.acc_carry[366]$_DFF_P_  [DLLx1_ASAP7_75t_R 49 ps, HB3xp67_ASAP7_75t_R 48 ps]
   shift TT setup clk     +4776.3 ps  scan_lockup_1 -> u_sequencer.stack[2][15]$_SDFFE_PP0P_  [DLLx1_ASAP7_75t_R 52 ps, HB3xp67_ASAP7_75t_R 50 ps]

The worst path of each port group against its budget, from sign-off's timing facts of signoff-05 at the slow
corner (setup) and the fast corner (hold) in functional mode. An output group is exact. An input group gives the
worst endpoint whose worst path starts at one of its ports, so a port path that is not its endpoint's worst is
not shown, and it can only have more slack.

.. code-block:: text

   SS  setup cfg_rst_n input   680 ps outside           +564.0 ps  cfg_rst_n -> u_config_port.entry_q[6]$_SDFFE_PP0P_/D
   SS  setup irq output        680 ps outside           +795.5 ps  u_config_port.irq_q$_SDFF_PP0_/QN -> irq
   SS  setup op_* input        380 ps outside            +34.4 ps  op_valid -> u_sequencer.job_entry[3]$_SDFFE_PP0P_/D
   SS  setup op_* output       380 ps outside           +183.6 ps  u_operand_unpacker.op_ready_q$_SDFF_PP0_/QN -> op_ready
   SS  setup res_* input       340 ps outside            +82.5 ps  res_ready -> u_result_packer.read_slot_q[0]$_SDFFE_PP0P_/D
   SS  setup res_* output      340 ps outside           +222.8 ps  u_result_packer.res_data_q[21]$_SDFFE_PP0P_/QN -> res_data[21]
   SS  setup rst_n input       340 ps outside            +90.2 ps  rst_n -> g_lane[2].u_lane.multiply_product_start$_SDFF_PP0_/D
   SS  setup s_axi_* input     850 ps outside           +369.6 ps  s_axi_araddr[14] -> u_config_port.rdata_q[8]$_SDFFE_PP0P_/D
   SS  setup s_axi_* output    850 ps outside           +625.4 ps  u_config_port.rdata_q[31]$_SDFFE_PP0P_/QN -> s_axi_rdata[31]
   SS  setup scan_* input      425 ps outside           +144.0 ps  scan_in[1] -> g_lane[0].u_lane.working_b[249]$_DFFE_PP_/SI
   SS  setup scan_* output     425 ps outside           +158.7 ps  g_lane[0].u_lane.product_row1[87]$_DFF_P_/QN -> scan_out[11]
   FF  hold  cfg_rst_n input   0 ps outside at least     +18.7 ps  cfg_rst_n -> u_config_port.staging_q[96]$_SDFFE_PP0P_/D
   FF  hold  irq output        0 ps outside at least     +68.8 ps  u_config_port.irq_q$_SDFF_PP0_/QN -> irq
   FF  hold  op_* input        0 ps outside at least     +14.8 ps  op_data[221] -> u_operand_unpacker.beat_data_q[221]$_DFF_P_/D
   FF  hold  op_* output       0 ps outside at least     +97.6 ps  u_operand_unpacker.op_ready_q$_SDFF_PP0_/QN -> op_ready
   FF  hold  res_* input       0 ps outside at least     +17.3 ps  res_ready -> u_result_packer.emit_done_q$_SDFF_PP0_/D
   FF  hold  res_* output      0 ps outside at least     +68.6 ps  u_result_packer.res_data_q[219]$_SDFFE_PP0P_/QN -> res_data[219]
   FF  hold  rst_n input       0 ps outside at least     +19.2 ps  rst_n -> u_sequencer.pending_const$_SDFF_PP0_/D
   FF  hold  s_axi_* input     0 ps outside at least     +15.4 ps  s_axi_wstrb[3] -> u_config_port.w_strb_q[3]$_SDFFE_PP0P_/D
   FF  hold  s_axi_* output    0 ps outside at least     +61.6 ps  u_config_port.rdata_q[15]$_SDFFE_PP0P_/QN -> s_axi_rdata[15]
   FF  hold  scan_* input      0 ps outside at least     +11.5 ps  scan_in[15] -> g_lane[0].u_lane.q_row2[19]$_DFF_P_/SI
   FF  hold  scan_* output     0 ps outside at least     +64.1 ps  g_lane[0].u_lane.staging_b[185]$_DFFE_PP_/QN -> scan_out[15]

Design after the ECO (signoff-06)
---------------------------------

The first release run of the ECO's design, in the same ``make signoff``, passed 29 checks and failed one:

.. code-block:: text

   PASS  frozen       25 of 25 items passed, 510 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       14 of 15 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): leakage_over_ceiling_mw
   SIGNOFF FAIL nephrite_pe_leakage (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The leakage goal is a formula, and its figure is recorded like the measured ones, but the record run of the ECO's
design had left the goals check out. A second record run with the goals (``--only
lock,bench,placement,power,goals --record``, on eco-so) wrote the missing figure, and the release run of the
ECO's design was then made again on the same checkout, with ``runs/signoff.csv`` as committed in ``29f72be``
(``signoff run signoff/nephrite_pe_leakage.toml -j 4 --release``). The power check at the slow corner of ``make signoff``
was stopped after that failure. Its run signoff-06-ss is the same command on eco-so, with the same DEF, made
from the working checkout before the release runs:

.. code-block:: text

   PASS  power        4 of 4 items passed, 942 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: bench_fp12_mul_cycles=2208 die_area_um2=39358 core_area_um2=38494 cell_area_um2=17352 power_mw=155.83 leakage_over_ceiling_mw=-0.11067
   SIGNOFF PARTIAL nephrite_pe_leakage (not signed off): 5 passed; not run: ...

The second release run of the ECO's design:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 42 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 118 s
   PASS  bench        16 of 16 items passed, 160 s
   PASS  crossings    2 of 2 items passed, 202 s
   PASS  frozen       25 of 25 items passed, 424 s
   PASS  lvs          7 of 7 items passed, 567 s
   PASS  equiv        6 of 6 items passed, 579 s
   PASS  coverage     3 of 3 items passed, 773 s
   PASS  parasitics   3 of 3 items passed, 908 s
   PASS  electrical   13 of 13 items passed, 909 s
   PASS  slack        36 of 36 items passed, 915 s
   PASS  corners      11 of 11 items passed, 915 s
   PASS  grid         7 of 7 items passed, 1126 s
   PASS  macros       11 of 11 items passed, 1669 s
   PASS  routing      5 of 5 items passed, 1885 s
   PASS  power        4 of 4 items passed, 2011 s
   PASS  rtl          7 of 7 items passed, 2079 s
   PASS  exceptions   3 of 3 items passed, 2244 s
   PASS  clocks       16 of 16 items passed, 2245 s
   PASS  constrained  19 of 19 items passed, 2245 s
   PASS  sdc          21 of 21 items passed, 2245 s
   PASS  ir           2 of 2 items passed, 2441 s
   PASS  drc          3 of 3 items passed, 3040 s
   PASS  gatesim      24 of 24 items passed, 3171 s
   PASS  mutants      2 of 2 items passed, 3281 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_fp12_mul_cycles=2208 synth_cells=1.0417e+05 die_area_um2=39358 core_area_um2=38494 cell_area_um2=17352 wire_length_um=8.441e+05 power_mw=162.06 period_ns=0.851 setup_slack_ns=0.023084 hold_slack_ns=0.011275 timed_endpoints=89293 exceptions=2 excepted_endpoints=0 leakage_over_ceiling_mw=-0.022252
   SIGNOFF PASS nephrite_pe_leakage: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============================== ======================================================================
Figure                          signoff-06
=============================== ======================================================================
setup, func, SS                 +23.1 ps
hold, func and shift, FF        +11.3 ps and +11.5 ps
port skew, clk, SS              19.2 ps (limit 42.55 ps)
static IR drop                  VDD 1.94% (13.5 mV), VSS 2.09% (14.7 mV)
power on the workload, TT       162.06 mW, leakage 2.148 mW (goal 2.17 mW)
leakage at SS (signoff-06-ss)   2.729 mW (goal 2.84 mW)
frozen against the routed DEF   25,127 cells resized; nothing added, removed or moved; no wire changed
DRC                             0 judged markers, 82 of 408 windows
=============================== ======================================================================

DRC was also run on the ECO's GDS with another draw of 82 windows (``signoff run --only drc --seed 2``), with
no judged marker. The windows that neither draw took were not checked.
