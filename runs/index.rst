Runs
====

Every run of the flow that decided something has a row here, and a record where the row names one. Slack is in
ps at the slow corner with the functional constraints, with ideal clocks before the clock tree and propagated
clocks with extracted parasitics after routing, where hold is the worst of both corners. Cells count every
instance of the database, taps and macros included, and area is the placed standard-cell and macro area in um2.
Hold, global-route overflow and router DRC are not reached before routing. The route runs that led to route-ci
are in their record.

============ ============ ========== ======== ========== ====== ======== ===== ======= ======== ===========================
Run          Commit       Stage      clk WNS  clk TNS    Hold   Overflow DRC   Area    Cells    Record
============ ============ ========== ======== ========== ====== ======== ===== ======= ======== ===========================
synth-01     ``0eff4cc``  synthesis  -38      not given  n/a    n/a      n/a   24,510  108,754  ``synth-01-lane-count.rst``
place-00     ``0eff4cc``  placement  -109.8   -10,890.7  n/a    n/a      n/a   n/r     125,205  ``place-01-setup-timing.rst``
place-0      ``bd39d7e``  placement  -35.1    -204.6     n/a    n/a      n/a   26,139  122,296  ``place-01-setup-timing.rst``
place-1      ``bd39d7e``  placement  +35.7    0          n/a    n/a      n/a   26,121  121,968  ``place-01-setup-timing.rst``
place-2n     ``2eaf937``  placement  -188.3   -73,471.5  n/a    n/a      n/a   26,088  121,867  ``place-01-setup-timing.rst``
place-2      ``2eaf937``  placement  +6.7     0          n/a    n/a      n/a   26,080  121,002  ``place-01-setup-timing.rst``
place-3n     ``8125984``  placement  -118.5   -6,032.6   n/a    n/a      n/a   26,078  119,858  ``place-01-setup-timing.rst``
place-3      ``8125984``  placement  +37.9    0          n/a    n/a      n/a   26,050  119,287  ``place-01-setup-timing.rst``
place-4      ``2b2ad89``  placement  +33.9    0          n/a    n/a      n/a   26,082  119,383  ``place-01-setup-timing.rst``
ci-057a94e   ``057a94e``  placement  +33.9    0          n/a    n/a      n/a   n/r     119,383
ci-187026c   ``187026c``  placement  +35.1    0          n/a    n/a      n/a   n/r     119,387
route-ci     ``1f921db``  route      +22.1    0          +8.2   0        0     26,934  131,003  ``route-01-first-route.rst``
signoff-01   ``548e7c6``  sign-off   +29.4    0          -2.7   0        0     n/r     424,276  ``signoff-01-first-run.rst``
route-bp     ``02341d1``  route      +15.1    0          +10.1  0        0     n/r     n/r      ``signoff-02-port-buffers.rst``
route-m7     ``258c7f6``  route      +20.2    0          +4.7   0        0     n/r     133,609  ``signoff-03-grid-straps.rst``
route-se     ``5e2a25c``  route      +21.9    0          +5.6   0        0     n/r     133,638  ``signoff-03-grid-straps.rst``
signoff-03   ``7e57cc8``  sign-off   +28.8    0          +2.5   0        0     17,963  418,709  ``signoff-03-grid-straps.rst``
route-m8     ``5d62aa8``  route      +25.8    0          +8.2   0        0     n/r     132,508  ``signoff-04-whole-run.rst``
signoff-04   ``5d62aa8``  sign-off   +35.0    0          +8.1   0        0     17,891  420,278  ``signoff-04-whole-run.rst``
route-so     ``9042a17``  route      +29.1    0          +10.9  0        0     n/r     123,399  ``route-02-scan-order.rst``
eco-so       ``ca09c71``  ECO        +20.0    0          +10.9  0        0     n/r     123,399  ``eco-01-leakage-recovery.rst``
signoff-05   ``7195e0f``  sign-off   +34.4    0          +11.5  0        0     17,352  115,624  ``signoff-05-release.rst``
signoff-06   ``7195e0f``  sign-off   +23.1    0          +11.3  0        0     17,352  115,624  ``signoff-05-release.rst``
lanes-flat   ``7aab489``  route      +22.9    0          +9.8   0        0     n/r     124,546  ``place-02-lane-arrangements.rst``
lanes-sides  ``7aab489``  global rt  +4.8     0          +14.8  0        n/a   n/r     125,130  ``place-02-lane-arrangements.rst``
lanes-facing ``7aab489``  global rt  +9.0     0          +15.0  0        n/a   n/r     122,681  ``place-02-lane-arrangements.rst``
lanes-w6     ``7aab489``  global rt  +6.6     0          +15.1  0        n/a   n/r     121,707  ``place-02-lane-arrangements.rst``
route-w3     ``7aab489``  route      +26.7    0          +13.2  0        0     n/r     121,475  ``place-02-lane-arrangements.rst``
eco-w3       ``2c45b92``  ECO        +20.0    0          +13.2  0        0     n/r     121,475  ``place-02-lane-arrangements.rst``
signoff-07   ``9dabd8b``  sign-off   +34.1    0          +4.6   0        0     17,067  113,700  ``signoff-07-release.rst``
signoff-08   ``9dabd8b``  sign-off   +12.0    0          +4.8   0        0     17,067  113,700  ``signoff-07-release.rst``
route-g1     ``3467b69``  route      +16.3    0          +13.9  0        0     n/r     121,623  ``signoff-09-release.rst``
power-g1     ``3467b69``  sign-off   n/r      n/r        n/r    n/a      n/a   17,201  n/r      ``signoff-09-release.rst``
route-mg     ``05c9cbc``  route      +28.2    0          +13.7  0        0     n/r     121,740  ``route-03-timing-correlation.rst``
eco-mg       ``05c9cbc``  ECO        +20.0    0          +12.8  0        0     n/r     121,740  ``signoff-09-release.rst``
signoff-09   ``05c9cbc``  sign-off   +31.3    0          +11.9  0        0     17,088  113,965  ``signoff-09-release.rst``
signoff-10   ``05c9cbc``  sign-off   +20.1    0          +12.8  0        0     17,088  113,965  ``signoff-09-release.rst``
signoff-11   ``d6034c6``  sign-off   +31.3    0          +11.9  0        0     17,088  113,965  ``signoff-09-release.rst``
signoff-12   ``d6034c6``  sign-off   +20.1    0          +12.8  0        0     17,088  113,965  ``signoff-09-release.rst``
route-sp     ``868431b``  route      +25.7    0          +13.2  0        0     26,421  123,078  ``spare-02-revision2.rst``
eco-sp       ``868431b``  ECO        +20.0    0          +13.2  0        0     n/r     123,078  ``spare-02-revision2.rst``
rev2-sp      ``7d4783f``  ECO        +19.9    0          +13.2  0        0     n/r     123,078  ``spare-02-revision2.rst``
signoff-13   ``bc1006b``  sign-off   +30.0    0          +13.2  0        0     17,206  n/r      ``spare-02-revision2.rst``
signoff-14   ``8e58be3``  sign-off   +20.0    0          +13.2  0        0     17,206  n/r      ``spare-02-revision2.rst``
signoff-15   ``fc2b065``  sign-off   +20.0    0          +13.2  0        0     17,206  n/r      ``signoff-15-release.rst``
signoff-16   ``fc2b065``  sign-off   +20.0    0          +13.2  0        0     17,206  n/r      ``signoff-15-release.rst``
signoff-17   ``8be3b75``  sign-off   +30.0    0          +13.2  0        0     17,206  n/r      ``signoff-15-release.rst``
signoff-18   ``8be3b75``  sign-off   +20.0    0          +13.2  0        0     17,206  n/r      ``signoff-15-release.rst``
signoff-19   ``8be3b75``  sign-off   +20.0    0          +13.2  0        0     17,206  n/r      ``signoff-15-release.rst``
route-rc     ``9caa689``  route      +25.7    0          +13.2  0        0     n/r     123,078  ``route-04-route-checks.rst``
eco-rc       ``9caa689``  ECO        +20.0    0          +13.2  n/a      n/a   n/r     123,078  ``route-04-route-checks.rst``
rev2-rc      ``9caa689``  ECO        +19.9    0          +13.2  0        0     n/r     123,078  ``route-04-route-checks.rst``
============ ============ ========== ======== ========== ====== ======== ===== ======= ======== ===========================

The synthesis estimate of synth-01 includes wires, the clock tree and port buffers. Runs with the suffix ``n`` are
the same commit without timing repair at placement. n/r means not recorded. The CI run on ``057a94e`` placed an
unchanged netlist (104,190 synthesized cells) and repeated place-4 exactly. The sign-off row gives sign-off's own
slack, and its cell count includes the fill. The run on ``187026c`` ends each scan
chain at the output of its own index, which moved the placement slightly.

The runs route-m7, route-se and route-m8 are the flow at those commits, through detailed routing with 8 threads;
their cell count is that of the routed database before fill. signoff-03 judged the layout of route-se, and
signoff-04 that of route-m8. route-so orders the scan chains by clock leaf and repairs hold in shift mode too. eco-so is the leakage ECO on
route-so's routed database; its cell count is that of the database before fill. signoff-05 and signoff-06 are the
release runs of the frozen design and of the ECO's design, and their cell count is sign-off's placed cells
without taps and fill. The record runs that wrote ``runs/signoff.csv`` before them, the failed first attempt and
the ECO's power check at the slow corner (signoff-06-ss) are in ``signoff-05-release.rst``.

Run place-00 ran on the working tree just after ``0eff4cc``, before timing repair was part of the placement step.

The lanes runs try arrangements of the lanes with the pin plan, set by ``LANE_ARRANGEMENT`` (and
``LANE_NET_WEIGHT`` for lanes-w6) in the environment. Those that stop at global route (global rt) give the
slack and cell count of the global route, and none of them had a gcell edge over its tracks. lanes-flat is
release 1.0's placement method with the pin plan. route-w3 is the flow with each lane's own nets weighted three
times, which the flow now uses, and eco-w3 the leakage ECO on its routed database, run until its round bound.
signoff-07 and signoff-08 are the release runs of release 1.1 on a clean checkout. Their record runs, the power
runs of release 1.0's databases (power-r10 and power-r10-eco), signoff-08-ss and the further DRC draws are in
``signoff-07-release.rst``.

route-g1 is the first layout with the macro clock gates, with the router's extraction and setup repair of all cells
on the global routes; power-g1 is sign-off's power check alone on it (78.12 mW, SLVT at 19.1% routed). route-mg is
the flow of release 1.2: the frozen core, hold repaired on wires extracted as sign-off extracts them, and setup
repair on the global routes held to the cells of failing paths; its slack is read on that extraction. eco-mg is
the leakage ECO on its routed database. signoff-09 and signoff-10 are the record runs of release 1.2 and
signoff-11 and signoff-12 its release runs on a clean checkout; they and signoff-12s are in
``signoff-09-release.rst``.

route-sp is the flow of release 1.3 with the spare clusters, eco-sp the leakage ECO on its routed database and
rev2-sp revision 2 on eco-sp's database; rev2-sp's hold and slack are those of its extraction, and its cell count
is the base's, which it keeps. rev2-f1 was sign-off's frozen check alone on rev2-sp. signoff-13 is the record run
of release 1.3's frozen design (SIGNOFF PASS) and signoff-14 that of revision 2 (SIGNOFF FAIL on one slew);
rev2-fix ran sign-off's electrical and slack checks alone on revision 2 after the slew fix of ``5ccb420``.
signoff-15 is the record run of release 1.3's leakage ECO and signoff-16 that of revision 2 after the fix (both
SIGNOFF PASS); they, their power checks at SS (signoff-15s, signoff-16s) and the further DRC draws on revision
2's GDS are in the run record "Release 1.3".
signoff-17, signoff-18 and signoff-19 are the release runs of release 1.3 on a clean checkout, one ``make
signoff SIGNOFF_ARGS=--release``, with the power checks at SS signoff-18s and signoff-19s; they are in the same
record.

route-rc, eco-rc and rev2-rc are release 1.3's flow built again, with the route check of both modes and of
revision 2's routes; their shift slack is in their record.

