Runs
====

One row for each run that decided something. Slack is at the slow corner
(SS, 0.63 V, 100 C) in the func mode unless the row says otherwise, hold at
the fast corner. Before the clock tree the clocks are ideal. Area is the
flow's design area, macros included.

======================  ==========  ===========  ========  =========  ========  ========  =====  ==========
Run                     Commit      Stage        WNS (ps)  TNS (ps)   Hold      Overflow  DRC    Area (um2)
======================  ==========  ===========  ========  =========  ========  ========  =====  ==========
trial-eight-lanes       67b1d6e     placement    -23.2     -26.8      +2.5      not run   n/a    22,023
trial-six-lanes         a3ede14     placement    -17.7     -32.5      +1.8      not run   n/a    17,213
ci-clean-clone          467a407     placement    -3.4      -3.4       -4.0      not run   n/a    17,175
cts-tree-study          a3ede14     clock tree   -18.3     n/a        -65.3     not run   n/a    17,504
cts-lanes6              a3ede14     clock tree   +5.8      0.0        +11.0     not run   n/a    17,504
grt-lanes6              a3ede14     global rt.   +12.8     0.0        +15.0     0         n/a    17,954
cts-six                 b9413cb     clock tree   +32.7     0.0        +11.0     not run   n/a    17,844
grt-six                 b9413cb     global rt.   +17.2     0.0        +15.0     0         n/a    17,897
route-lanes6            a3ede14     GDS          +36.2     0.0        -4.7      0         0      17,954
ci-clean-clone-2        f250c00     placement    not read  not read   not read  not run   n/a    not read
place-base              f250c00     placement    +27.9     0.0        not run   not run   n/a    17,184
cts-base                f250c00     clock tree   +19.0     0.0        +19.4     not run   n/a    17,476
grt-base                f250c00     global rt.   +15.4     0.0        +20.0     0         n/a    18,034
route-base              f250c00     GDS          +28.8     0.0        +7.9      0         0      18,034
eco                     4dc1478     GDS          +18.7     0.0        +10.7     0         0      18,034
cts-next                4dc1478     clock tree   +26.8     0.0        +18.5     not run   n/a    n/a
cts-next3               ad74292     clock tree   +21.7     0.0        +15.2     not run   n/a    n/a
ci-clean-clone-3        430ba38     placement    not read  not read   not read  not run   n/a    not read
cts-cl1                 ba6ecfc*    clock tree   +19.0     0.0        +19.4     not run   n/a    17,476
grt-cl1                 ba6ecfc*    global rt.   +20.2     0.0        +20.0     0         n/a    18,053
grt-cl2                 ba6ecfc     global rt.   +20.2     0.0        +9.7      0         n/a    18,053
route-cl2               ba6ecfc     GDS          n/a       n/a        n/a       0         0      18,053
cl2eco                  ba6ecfc     GDS          +38.0     0.0        +8.4      0         0      n/a
cl2eco2                 105151c     GDS          +37.7     0.0        +8.4      0         0      18,053
signoff-clean           ba6ecfc     GDS          +38.0     0.0        +8.4      0         0      18,053
signoff-eco-clean       6f28be5     GDS          +37.7     0.0        +8.4      0         0      18,053
cts-so1                 fcf0e17     clock tree   +21.7     0.0        +11.9     not run   n/a    17,476
grt-so1                 fcf0e17     global rt.   +16.9     0.0        +6.7      0         n/a    17,721
cts-so2                 fcf0e17*    clock tree   +19.0     0.0        +15.7     not run   n/a    17,476
grt-so2                 fcf0e17*    global rt.   +11.6     0.0        +18.2     0         n/a    17,896
cts-so3                 fcf0e17*    clock tree   +21.7     0.0        +11.0     not run   n/a    17,476
grt-so3                 fcf0e17*    global rt.   +21.5     0.0        +6.6      0         n/a    17,897
signoff-clean-so        fcf0e17     routing      n/a       n/a        n/a       0         n/a    n/a
ci-clean-clone-4        21158a2*    placement    not read  not read   not read  not run   n/a    not read
release                 8dcabce     GDS          +39.6     0.0        +5.4      0         0      17,724
cts-so4                 0c77df9     clock tree   +21.7     0.0        +14.0     not run   n/a    17,476
grt-so4                 0c77df9     global rt.   +17.2     0.0        +6.6      0         n/a    17,734
so4eco                  0c77df9     GDS          +21.9     0.0        +7.9      0         0      n/a
ci-clean-clone-5        6ae1059     placement    not read  not read   not read  not run   n/a    not read
release2                6ae1059     GDS          +21.9     0.0        +7.9      0         0      17,736
cts-sp12                de765c5*    clock tree   +17.2     0.0        +3.9      not run   n/a    17,423
cts-b2                  de765c5     clock tree   +26.8     0.0        +12.5     not run   n/a    17,476
grt-b2                  290dc80     global rt.   +18.0     0.0        +8.0      22 x 1    n/a    17,696
ci-clean-clone-6        8a016f3     placement    not read  not read   not read  not run   n/a    not read
release11               8a016f3     GDS          +52.5     0.0        +2.4      0         0      17,697
b3eco                   1a818f7     GDS          +55.8     0.0        +1.4      2 x 1     0      n/a
grt-fa                  e546af1*    global rt.   +8.8      0.0        +5.2      1 x 1     n/a    17,696
faeco                   e546af1*    GDS          +38.6     0.0        +2.1      1 x 1     0      17,790
grt-fb                  e546af1*    global rt.   +8.8      0.0        +7.4      1 x 1     n/a    n/a
grt-fc                  e546af1*    global rt.   +1.2      0.0        +4.8      3 x 1     n/a    n/a
ci-clean-clone-7        e546af1     placement    not read  not read   not read  not run   n/a    not read
release12               e546af1     GDS          +38.6     0.0        +2.1      1 x 1     0      17,790
ci-clean-clone-8        614713a     placement    not read  not read   not read  not run   n/a    not read
rebuild-1.1             ff1bff9     GDS          +38.6     0.0        +2.1      1 x 1     0      17,790
cancel2-place           ff1bff9     placement    +8.8      0.0        -49.1     not run   n/a    n/a
cancel2-route           ff1bff9     routing      not read  not read   not read  not read  0      n/a
ci-clean-clone-9        7b106b6     placement    not read  not read   not read  not run   n/a    not read
xfinal                  24df939*    GDS          +38.6     0.0        +2.1      1 x 1     0      17,790
xfinal2                 dc7c4c9     GDS          +38.6     0.0        +2.1      1 x 1     0      17,790
ci-clean-clone-10       6d7c045     placement    not read  not read   not read  not run   n/a    not read
ci-clean-clone-11       09fa91a     placement    not read  not read   not read  not run   n/a    not read
xcontrol                09fa91a     GDS          +38.6     0.0        +2.1      1 x 1     0      17,790
======================  ==========  ===========  ========  =========  ========  ========  =====  ==========

The ci-clean-clone row is ``.ci/run`` in a fresh clone (50 minutes, all
steps passed), with timing read afterwards by ``scripts/report_timing.tcl``.
It has 50,402 placed cells and 9.1% SLVT. Its one setup miss is
``ev1_ready`` (-3.4 ps), and the hold miss at FF is before the clock tree.
``.ci/run`` passed again in a fresh clone at eaf4296 (29 minutes), with the
counter SRAMs' own grid in the floorplan and every floorplan check item
passing.

From the clock tree on, the figures are the flow's own, read with the flow
SDC at SS and FF together, and those of the tree study are from before timing
repair. The ``lanes6`` runs keep the netlist of the trial placement, and
``six`` is synthesized again after the reset change in the loader. The
route-lanes6 row is sign-off's timing on the extracted layout, func mode,
and its DRC count is the router's.

The ``base`` rows are the second full pass on the frozen RTL (f250c00) with
the flow of that commit; ``eco`` is the ECO on ``base``'s routed database
with the stage of 4dc1478, and its row is sign-off's timing (func, SS for
setup, FF for hold). The route-base row is the flow's final report for setup
and the ECO's own extraction for hold. ci-clean-clone-2 is ``.ci/run`` in a
fresh clone at f250c00: every step passed in 33 minutes. ci-clean-clone-3
is the same at 430ba38 (the flow of the eco run), which passed in about 45
minutes beside other runs, and again at 9475363 in 25 minutes and at ba6ecfc
in 29 minutes (beside two flow runs), and at 6f28be5 in 26 minutes. cts-next is the far-sink experiment of
:doc:`route-base` (What is open); it was stopped in detailed routing.

The ``cl1`` and ``cl2`` rows start from ``base``'s placement. ``cl1`` ran
the working tree just before ba6ecfc (far-sink buffers and the slew rounds
after global route, without the clock-leaf repair) and was stopped in
detailed routing; ``cl2`` is the flow of ba6ecfc. Their figures are the
flow's own at the end of the stage (see :doc:`slew-closure`). ``route-cl2``
is the router's count; ``cl2eco`` (the ECO of ba6ecfc on ``cl2``) is
sign-off's timing from a run of its parasitics, slack, clocks and
electrical checks alone; ``cl2eco2`` (the ECO of 105151c on ``cl2``) is the
full sign-off, ``SIGNOFF PASS``, recorded in runs/signoff.csv.
``signoff-clean`` is ``make signoff`` from a fresh clone at ba6ecfc (173.7
minutes): ``SIGNOFF FAIL`` on two stale pending rows and our clock report
at 365.4 ps, both closed at 105151c. ``signoff-eco-clean`` is ``make
signoff-eco`` in that clone fast-forwarded to 6f28be5, on its own routed
database: ``SIGNOFF PASS`` and all our checks, the figures of ``cl2eco2``.

The ``so`` rows start from ``base``'s placement (see :doc:`scan-order`):
``so1`` is the flow of fcf0e17, chains stitched again by clock leaf with a
hold margin of 15 ps; ``so2`` keeps the 20 ps margin and ``so3`` the order
from placement (both at four threads, stopped at global route).
``signoff-clean-so`` is ``make signoff`` from a fresh clone at fcf0e17: it
matched ``so1``'s figures at the tree and at global route but not its
database bytes, because the scan order pruned nets in an order that
followed their addresses (fixed in d0a371f), and it was stopped in detailed
routing. ``ci-clean-clone-4`` is ``.ci/run`` with the steps side by side in a
fresh clone at 21158a2 with that change applied: 21.5 minutes, against 27.9
for the same steps one after another. ``release`` is ``make signoff`` from a
fresh clone of 8dcabce (see :doc:`release`): ``SIGNOFF FAIL`` on one
pin's slew, a scan hop across the core, which 0c77df9 bounds; ``so4`` is
that flow from ``base``'s placement, routed in the working tree and given
the ECO as ``so4eco``; its row is sign-off's parasitics, slack, clocks and
electrical checks alone, which pass but for the pending row of the release
build. ``release2`` is ``make signoff`` from a fresh clone of 6ae1059, the
flow of 0c77df9 without the pending row (see :doc:`release2`): ``SIGNOFF
PASS`` and all our checks, in 149 minutes, with databases identical to
``so4`` and ``so4eco``; it is the signed-off build of release 1.0 and
runs/signoff.csv is its record. ``ci-clean-clone-5`` is ``.ci/run`` in
another fresh clone of 6ae1059 beside it: every step passed in 18.9 minutes.

``cts-sp12`` is the plan's spine distribution in the working tree just
before de765c5 (``COE_CLOCK_TREE=spine``, with the leaf clusters of run sp7
and the gate promotion judged with no rise allowed), on the
placement of release2; its clock reads 384.8 to 595.7 ps at SS, and the
variants before it are in :doc:`clock-distribution`. ``cts-b2`` is the
release tree of de765c5 on the same placement: 276.6 to 346.4 ps at SS,
skew 69.8 ps. ``grt-b2`` is its global route with the hook of 290dc80 (the
same database as with 8a016f3's): no overflow after the main route, 22
gcells one track over after the incremental route that follows the clock
leaf splits, and the hold margin of 15 ps down to +8.0 ps after those
splits. ``ci-clean-clone-6`` is ``.ci/run`` in a fresh clone of 8a016f3
with an empty HOME: every step passed in 13.5 minutes. ``release11`` is
``make signoff`` from a fresh clone of 8a016f3 with the locked limits
beside it (see :doc:`release11`): ``SIGNOFF FAIL`` on ``electrical`` alone,
seven pins at FF over the slew limit by up to 4.6 ps, in 101.8 minutes,
with every check of ours passing and the clock at 241.5 to 312.3 ps at SS.
``b3eco`` is the trial of a wider slew repair after global route (1a818f7)
from that build's clock-tree database, through detailed routing and the ECO;
its figures are the ECO report's. The seven pins of ``net7121`` read up to
343.5 ps there, worse than in release11, and the change was reverted.

``grt-fa``, ``faeco``, ``grt-fb`` and ``grt-fc`` are the trials of a
fanout limit in the slew repair after global route, each from release11's
clock-tree database, in the working tree of e546af1 (the hook then also
held a second repair at a wider slew margin, off unless set, which e546af1
removed; trial fa ran with it off). Their overflow column counts the gcells
one track over after the clock leaf splits; the main route had none. fa
(limit 32 loads, the setting of e546af1) split 390 nets with 511 buffers,
routed with 0 violations, and its ECO found no pin over the slew limit;
``faeco`` is sign-off's timing on it (``signoff run --only``
parasitics, electrical, slack, corners, clocks, routing, drc and lvs, all
passing; hold +2.1 ps at FF, worst slew 300.6 ps at SS). fb (the same
limit, then one more repair at a 30% slew margin) ended global route with
18 pins over the limit, up to 341.4 ps, and fc (limit 24 loads) split 734
nets with 1,129 buffers and ended at +1.2 ps setup; both were stopped in
detailed routing once fa had passed. ``ci-clean-clone-7`` is ``.ci/run`` in
a fresh clone of e546af1 with an empty HOME: every step passed in 12.4
minutes. ``release12`` is ``make signoff`` from a fresh clone of e546af1
with the locked limits beside it (see :doc:`release12`): ``SIGNOFF PASS``,
28 checks passed with ``lock`` judged, in 95.8 minutes, every check of ours
passing; its global-route and routed databases are those of trial fa.
``ci-clean-clone-8`` is ``.ci/run`` in a fresh clone of 614713a (the
records of release12) with an empty HOME: every step passed in 11.3
minutes.

``rebuild-1.1`` is release 1.1 rebuilt from the committed files in the
working tree on 2026-12-22 (``make place cts grt route finish``, ``make eco``
and its final stage), the start of the CANCEL ECO. Its global-route and
routed databases are byte-identical to release12's (31c4e28c, f199aab5), and
``signoff run signoff/coe_array.toml -D variant=eco`` gave ``SIGNOFF PASS``,
29 passed with ``lock`` judged; its figures are release12's. The machine was
slower than release12's: detailed route took 126 min against about 50.
``cancel2-place`` is the CANCEL ECO's placement on it (setup after repair of
the new cells, hold at FF on placement estimates, on a release 1.1 path);
``cancel2-route`` is its detailed route of the changed nets: 0 violations
(the router's count), then stopped at the check for unrouted nets without
saving; see :doc:`cancel-eco`, :doc:`xfinal`, :doc:`xcontrol`.

``ci-clean-clone-9`` is ``.ci/run`` in a fresh clone of 7b106b6 (the
X-after-reset check naming its netlist) with an empty HOME: every step
passed in 16.3 minutes, beside run xfinal's layout. ``xfinal`` and
``xfinal2`` are ``make signoff`` from fresh clones with the locked limits
beside them (see :doc:`xfinal`), the first to check the final netlist for
unknown outputs after reset. xfinal started on 6b0e44e and was
fast-forwarded during placement to commits that change only checks and
documents (hence the star); xfinal2 ran on dc7c4c9 untouched. Both rebuilt
release12's databases and gave ``SIGNOFF PASS``, 28 passed with ``lock``
judged (``cells = 48000``), and both found 13 of the 16 scan outputs unknown
after reset in the final netlist, so ``make signoff-eco`` fails on that
check. xfinal2's release 1.2 part stopped at the ECO route's unrouted-net
check (1,000 new nets of the splice named), and ``make signoff`` ended with
exit 2 after 9,512 s. ``ci-clean-clone-10`` is ``.ci/run`` in a fresh clone
of 6d7c045 with an empty HOME: every step passed in 13.6 minutes.
``ci-clean-clone-11`` is ``.ci/run`` in a fresh clone of 09fa91a with an
empty HOME: every step passed in 12.9 minutes. ``xcontrol`` is ``make
signoff`` from a fresh clone of 09fa91a with the locked limits beside it
(see :doc:`xcontrol`), the first with the X-after-reset check judging the
eight control outputs and reporting ``scan_out`` as data. It rebuilt
release12's databases, gave ``SIGNOFF PASS``, 28 passed with ``lock``
judged, and every check of ours passed on the final database, so ``make
signoff-eco`` exited 0. Its release 1.2 part stopped as xfinal2's did, and
``make signoff`` ended with exit 2 after 2 h 9 min 42 s.

Records: :doc:`trial-placement`, :doc:`x-after-reset`, :doc:`cts-tree`,
:doc:`global-route`, :doc:`detail-route`, :doc:`finish-signoff`,
:doc:`rtl-freeze`, :doc:`route-base`, :doc:`slew-closure`,
:doc:`scan-order`, :doc:`release`, :doc:`release2`,
:doc:`clock-distribution`, :doc:`release11`, :doc:`release12`,
:doc:`cancel-eco`, :doc:`xfinal`, :doc:`xcontrol`.
