Timing that agrees with sign-off
================================

Two readings of release 1.1 (commit ``12195fa``, sign-off runs signoff-07 and signoff-08) disagreed with
sign-off. The func constraints said that scan data paths are not timed while ``scan_en`` is low, yet sign-off's
worst func hold path at FF was ``scan_in[15]`` to the scan input of the first flop of chain 15, at +4.6 ps, which
the flow read at +14.0 ps. And the leakage ECO's own timing read lane 1's ``q_row2`` to ``digit_double`` path 8 ps
above sign-off, so its 20 ps setup floor came out at +12.0 ps in sign-off. This record gives the cause of each,
the fix, and the paths before and after.

The release 1.1 readings were reproduced on that release's routed database and sign-off parasitics in timing
sessions outside the repository: sign-off's reading in OpenROAD with one corner loaded, sign-off's
``effective.sdc``, its FF parasitics and its copies of the sequential views, and the flow's reading in the
layout tool as ``flow/corners.tcl`` loads it. Each difference was then varied alone.

Why func mode times the scan port paths
---------------------------------------

``set_case_analysis 0`` on ``scan_en`` disables only the checks that the kit's views condition on the scan
enable. Every SDFH and SDFL cell of the kit gives ``SI`` three setup and three hold checks: one under ``D * SE``,
one under ``!D * SE`` and one with no condition, in every corner and Vt. The third stays, and the constraints
give ``scan_in*`` a functional budget of 0 to 425 ps, so the path from the port to the first flop of each chain is
a timed path in func mode. The timer lists it on the flop with the func constraints loaded::

   CLK -> SI hold
     ^ -> ^ -3.61:-4.80
     ^ -> v 7.66:6.90
   CLK -> SI hold
     Disabled by constant
     Condition: !D*SE
   CLK -> SI hold
     Disabled by constant
     Condition: D*SE

Shift mode times the same check with the same budget, and sign-off's shift run read the same 4.64 ps for it. No
exception was added: the path is real in the sense that the check exists in the views, and shift mode needs it
met anyway. The func SDC now says that these paths stay timed, and why.

Why the flow read it 9.3 ps higher
----------------------------------

========================================================== ==================== ==========
Change from sign-off's reading (release 1.1, FF)           Reference            Slack, ps
========================================================== ==================== ==========
none                                                       ``acc_sum[342]``     4.64
the flow's reference register                              ``addend_a[136]``    11.35
the router's extraction in place of sign-off's             ``acc_sum[342]``     6.46
the kit's sequential views in place of sign-off's copies   ``acc_sum[342]``     4.64
slow and fast corners loaded together                      ``acc_sum[342]``     4.64
the flow as released                                       ``addend_a[136]``    13.98
the flow, sign-off's parasitics, SDC read after them       ``staging_b[272]``   5.03
========================================================== ==================== ==========

Two causes make the 9.3 ps:

* **The port budgets' reference register, 6.7 ps.** The SDC takes each port's reference from
  ``at_mean_arrival``, which picks the register whose clock arrival lies nearest the mean at the moment the SDC
  is read. Every flow session read the func SDC right after the database, before any wires were estimated or
  read, and picked ``u_modular_adder.addend_a[136]``, which arrives 6.7 ps later at FF than sign-off's
  ``g_lane[3].u_lane.acc_sum[342]``; sign-off reads its SDC after its parasitics. Every clk-referenced input
  then started 6.7 ps late in the flow, which is as much hold slack given away.
* **The router's extraction, about 2 ps on this path.** The router's own ``extract_parasitics`` reads 8.7% more
  capacitance than sign-off's extraction over the design (a median of 10% on nets over 0.5 fF), and gives the
  same SPEF with or without the kit's via resistances on the cut layers. Sign-off extracts with OpenROAD after
  writing those resistances into the cut layers.

The same two causes made C2: the ECO extracted with the router and read its SDC before the wires.

Fix
---

* The detailed-route stage writes its DEF, extracts it with OpenROAD as sign-off does (``flow/extract.tcl``,
  called through ``flow/extraction.tcl``), reads the SPEF at both corners and then the func SDC again, repairs
  hold to 5 ps on those wires, legalizes and routes the new cells, and extracts once more for its reports.
* The ECO extracts the same way and reads its wires ahead of both modes' constraints, so its slacks are taken
  against the same reference registers as sign-off's.
* The views extract the same way.
* The func SDC's comments say that ``SI`` paths from the scan ports stay timed.

Reading the SDC again after the estimates at global route alone was tried on release 1.1's layout and left out:
it raised the hold buffers there from 720 to 1,576 and cost 4.5 ps of setup, since the estimates put this path
at +34 ps and the extracted wires do not.

After
-----

Release 1.2's layout, flow run route-mg and sign-off record runs signoff-09 (frozen) and signoff-10 (after the
ECO), in ps:

========================================================= ============ ============ ==========
Path                                                      Flow or ECO  Sign-off     Difference
========================================================= ============ ============ ==========
``scan_in[15]`` to ``staging_b[213]/SI``, hold at FF      34.43        34.28        +0.15
``scan_in[4]`` to ``digit_negative[4]/SI``, hold at FF    23.12        22.96        +0.16
``scan_in[8]`` to ``lane_copy_b[245]/SI``, hold at FF     24.24        24.12        +0.12
``addend_b[9]`` to ``addend_b[7]/SI``, hold at FF         13.67        13.67        0.00
``limb_operand[24]`` to ``product_row0[69]/SI``, hold, FF 14.37        14.37        0.00
``s_axi_rready`` to ``rvalid_q/D``, hold at FF            15.76        15.68        +0.08
worst func hold at FF                                     +13.7        +13.7        0.0
worst func setup at SS, frozen design                     +28.2        +31.3        -3.1
ECO, ``digit_single[15]`` to ``product_row1[78]``, setup  +20.0        +20.5        -0.5
ECO, ``inverse_double[3]`` to ``q_row1[23]``, setup       +20.0        +20.4        -0.4
ECO, worst func setup at SS                               +20.0        +20.1        -0.1
========================================================= ============ ============ ==========

The flow's hold on the scan port paths now reads within 0.2 ps of sign-off (release 1.1: 9.3 ps above it), and
internal hold paths agree to 0.01 ps. The scan port paths carry 23 to 37 ps at FF, against +4.6 ps in release
1.1, because the hold repair now sees them at sign-off's value. The ECO's setup floor of 20 ps holds in sign-off
(+20.1 ps, against +12.0 ps in release 1.1). On setup the flow still reads the worst path 3.1 ps under sign-off,
on the side of caution: the flow's worst path (``g_lane[2].u_lane.digit_single[6]`` to ``product_row0[17]``)
reads +34.3 ps in sign-off, whose worst path is another. The flow's figures are those of ``flow/detail_route.tcl``
read again in a session of the router with the flow's corners and the detailed route's SPEF; sign-off's come from
its per-endpoint tables of the same runs.

What was not run
----------------

The release 1.1 readings and the one-change runs were made in scratch sessions whose scripts are not in the
repository. Shift mode is not repaired again on the extracted routes; sign-off's shift hold is in the release
record.
