Route checks of every routed design
===================================

Release 1.3's route check judged the base's detailed route alone, with its router violations and its functional
slack. Three parts of the routed designs were outside it:

* Revision 2 routes its 51 touched nets with global-route overflow allowed. Its router report and its timing,
  with the paths through the patch, were written but judged by nothing, so a spacing violation on a rerouted net
  could only be found by sign-off's DRC, which takes 82 of the 408 windows a draw.
* Shift hold was repaired and reported once, after the clock tree on placement estimates. The hold buffers of
  the global and detailed routes, the leakage ECO's swaps and revision 2's two rewired scan hops all come after
  that report.
* The leakage ECO printed its slack in both modes and failed on neither.

Change
------

Commit ``9caa689`` (with the make rule of ``a501a3e``) times the shift constraints at the slow and fast corners
on each routed design's own extraction (``flow/shift_timing.tcl``) and extends ``scripts/check_route.py`` to
judge, against ``signoff/pending``, router violations, gcell edges whose global-route usage passes their tracks,
and the worst setup and hold of both modes. ``make check-route`` judges the base, ``check-route-eco`` the leakage
ECO (timing only, since it routes nothing) and ``check-route-rev2`` revision 2. ``make ci`` and ``make signoff``
run all three. Pending rows are keyed by design (``route-``, ``eco-``, ``rev2-``).

Revision 2's route now writes the global router's congestion report. The router writes that file only when an
edge is over its capacity, so the flow leaves an empty file when there is none. This was seen on the held design:
with a layer adjustment of 0.97 the router wrote 16 entries (18 edges by its own count), and with none it wrote
no file. Revision 2's DEF with the report written is equal to the one without it (comment lines left out).

Runs
----

The runs were made on a new build of the base flow, unchanged since release 1.3, with 8 threads. route-rc is the
detailed route, eco-rc the leakage ECO on it and rev2-rc revision 2 on eco-rc, with the route script of
``9caa689``. The ECO's start matched ``eco/rev2/base.digest`` (the fifth build of the base with that digest),
and every figure below equals that of route-sp, eco-sp and rev2-sp. Slack is in ps, setup at the slow corner and
hold at the fast corner::

   check-route: route: 0 router violations (drc.rpt)
   check-route: route: 163 gcell edges over the adjusted capacity, 0 over their tracks by 0
   check-route: route: func worst setup slack +25.7 ps, worst hold slack +13.2 ps (timing.rpt)
   check-route: route: shift worst setup slack +4612.1 ps, worst hold slack +13.2 ps (shift_timing.rpt)
   check-route: route: PASS

======== ================= ==================== ============ ============ ============= =============
Run      Router violations Overflow             func setup   func hold    shift setup   shift hold
======== ================= ==================== ============ ============ ============= =============
route-rc 0                 0 of 163 listed      +25.7        +13.2        +4,612.1      +13.2
eco-rc   not routed        not routed           +20.0        +13.2        +4,612.1      +13.2
rev2-rc  0                 none listed          +19.9        +13.2        +4,611.9      +13.2
======== ================= ==================== ============ ============ ============= =============

The base's congestion report lists the edges over the capacity left after the 25% layer adjustment. None of them
passes its tracks. Sign-off's release runs read the same shift slack (+4,612 ps setup at SS and +13.2 ps hold at
FF) on all three designs (signoff-17 to signoff-19), so the flow's shift reading agrees with sign-off's. The worst
shift hold at the fast corner is the same scan hop on all three designs, lane 2's ``low_word[7]`` to
``result_data[240]``. Revision 2's two rewired hops, from its two taken spare flops to the scan inputs of
``last_is_one_q`` and ``busy[107]``, keep +35.4 and +34.3 ps of shift hold at the fast corner and over 9.7 ns of
shift setup (a report from those flops in a session of its own on rev2-rc).

Seen to fail
------------

Each new item was run once on a bad input made from these runs' own reports, outside the repository:

================================================================ =========================================
Bad input                                                        Result
================================================================ =========================================
revision 2's ``route_drc.rpt`` holding one violation taken from  ``FAIL rev2-drc: 1 router violations``
the router's report of an early iteration on the held design
shift hold set to -0.4 ps in ``shift_timing.rpt`` of route-rc,   ``FAIL route-shift-hold``,
eco-rc and rev2-rc                                               ``FAIL eco-shift-hold``,
                                                                 ``FAIL rev2-shift-hold``, each at -0.4 ps
the congestion report of the probe with a layer adjustment of    ``FAIL rev2-overflow``, 12 gcell edges
0.97, judged as revision 2's                                     over their tracks by 15
================================================================ =========================================

The script tests in ``tests/route_check`` hold the same cases on small reports, with a missing shift report and
a missing congestion report.

Not checked
-----------

* No whole sign-off ran on route-rc, eco-rc or rev2-rc, because the layouts did not change. signoff-17 to
  signoff-19 stand for them.
* The flow's shift timing uses the flow's two corners. Sign-off times shift at TT too.
* An empty congestion report of revision 2 rests on the router's habit of writing none when no edge is over,
  which was seen on this design only.
