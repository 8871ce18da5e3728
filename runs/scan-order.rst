Scan order by clock leaf (variants ``so0`` to ``so4``)
======================================================

Run cl2eco2 placed 60,966 standard cells, 9,029 of them hold cells, and
7,067 of those stood ahead of scan inputs. The chains were stitched by
position after global placement, before any clock tree existed, so two
neighbours in a chain sat on different leaves as often as not and each scan
hop saw the full spread of the tree (69 ps at SS on placement parasitics).
A flop's clock-to-output at FF is only 20 to 35 ps, and the constraints add
10 ps of hold uncertainty, so most of those hops needed a delay cell.

Change
------

``flow/scan_order.tcl`` stitches the 16 chains again once the tree is built,
from ``post_cts.tcl`` and ahead of its timing repair (``COE_SCAN_ORDER =
leaf``; ``place`` keeps the old order):

- Each chain takes a strip of the core. The leaves are sorted by the centre
  of their flops from west to east and cut into 16 shares of 510 or 511
  flops, so a leaf is split only where a share ends and each chain stays
  near its ports, which are unchanged on the south edge.
- Inside a strip the leaves follow one another from the latest mean clock
  arrival to the earliest, so a hop between leaves launches no earlier than
  it captures. Inside a leaf the flops follow a nearest-neighbour walk that
  starts at the scan input port.
- The chain file of the build is written again, and buffers that served
  only the old scan connections are removed (12 on this placement).

On the tree of run ``so0`` before repair (placement parasitics)::

  [INFO FLW-0985] Scan order: 8167 flops on 583 leaves in 16 chains of 510 to 511,
                  0 SI pins open, 12 buffers removed.
  [INFO FLW-0986] Scan hops: 7570 within a leaf, 294 between leaves of one branch,
                  287 others; latest launch minus capture at least -4.9 ps;
                  28586 um between flops.

The 581 hops between leaves are the fewest that 583 leaves in 16 chains
allow, and half of them stay within one branch. Scan inputs under 0 ps of
hold went from 982 to 53 and under 20 ps from 5,141 to 3,965. Most of the
rest read 10 to 25 ps, which is the clock-to-output of one flop less the
hold uncertainty, so the order alone cannot free them at a 20 ps margin.

Hold margin
-----------

``HOLD_SLACK_MARGIN`` was 20 ps, set from one scan path of run lanes6 that
lost about 20 ps between the flow and sign-off. We measured the loss on
every endpoint instead: run cl2's hold slack after the tree's repair
(placement parasitics, both corners) against the signed-off database cl2eco2
(its own extraction, same constraints), for the 14,095 endpoints that ended
the tree's repair within 15 ps of its margin.

==================  =========  ========  ========  ==========  ========
Endpoints           Count      Median    99%       99.9%       Worst
==================  =========  ========  ========  ==========  ========
Scan inputs         6,108      -0.4 ps   7.3 ps    14.8 ps     21.1 ps
Data inputs         1,975      -0.3 ps   6.4 ps    11.3 ps     20.6 ps
Other (clock gate   5,999      -0.7 ps   7.8 ps    18.4 ps     21.1 ps
and macro pins)
==================  =========  ========  ========  ==========  ========

The worst losses are on lanes[0]'s issue queue, whose leaves are split
after global route, after the last hold repair. A margin of 15 ps covers
99.9% of the rest. The repair after global route and the ECO's 8 ps on
extracted parasitics are there for the tail. ``HOLD_SLACK_MARGIN`` is now
15 ps.

At the tree and at global route
-------------------------------

Four variants from run base's placement separate the two changes. The
tree is the same in all four (the scan order does not touch it): 300.2 to
369.3 ps at SS on placement parasitics, skew 69.2 ps, in every mode. Figures
are the flow's at the end of global route, and the cell counts are ``make
counts`` on its database.

=======================  ==========  ==========  ==========  ==========  ==========
At global route          cl2         so3         so2         so1         so4
=======================  ==========  ==========  ==========  ==========  ==========
Scan order               placement   placement   leaf        leaf        leaf, bands
Hold margin              20 ps       15 ps       20 ps       15 ps       15 ps
Hold cells after tree    8,365       5,782       5,975       3,375       3,635
Hold cells               9,029       6,464       6,545       3,692       4,032
  at scan inputs         7,067       4,517       4,476       1,603       1,857
  at macro inputs        282         254         275         252         258
  other                  1,680       1,693       1,794       1,837       1,917
Placed cells             60,966      58,373      58,419      55,543      55,820
Cell area (um2)          8,336.8     8,179.5     8,174.8     8,001.4     8,014.3
Setup WNS                +20.2 ps    +21.5 ps    +11.6 ps    +16.9 ps    +17.2 ps
Hold WNS                 +9.7 ps     +6.6 ps     +18.2 ps    +6.7 ps     +6.6 ps
Overflow                 0           0           0           0           0
Wire length              694,700 um  685,849 um  678,261 um  667,494 um  658,379 um
=======================  ==========  ==========  ==========  ==========  ==========

Each change alone takes about 2,500 hold cells out. Together they take
5,337 out of cl2's 9,029: 5,464 fewer at scan inputs, a few more elsewhere.
The clock tree and the clock leaf repair after global route are the same in
all of them (703 or 704 clock buffers). Setup and hold at global route stay
within what the ECO and sign-off closed in cl2. so2 and so3 ran at four
threads and were stopped at global route.

Clean build and its miss
------------------------

so1's flow (with the prune order fixed, d0a371f) went to the release run at
8dcabce (:doc:`release`): 55,543 placed cells, 3,692 hold cells, the same as
so1 at global route, and every sign-off check passed but one. Ordering a
strip's leaves by arrival alone let a hop cross the core: the scan input of
``u_cfg_loader.tw_data[29]`` at (127.8, 116.5) um hangs on the QN of
``lanes[3].u_lane.wb_head[63]`` at (129.7, 6.6) um, an SDFHx1. The flow saw
no slew over the limit at global route, but the routed net read 380.3 ps and
331.4 ps after the ECO's SLVT swap, against 320 ps.

0c77df9 keeps the hops short. A chain now goes north through the pieces west
of its strip's middle and back south through the others, 12 um of height at
a time, and takes the pieces of one band by mean arrival, latest first. On
the tree of run so4 (base's placement, flow of 0c77df9)::

  [INFO FLW-0986] Scan hops: 7570 within a leaf, 256 between leaves of one branch,
                  325 others; latest launch minus capture at least -42.3 ps;
                  20341 um between flops, longest hop 76.4 um.

The scan wire is 29% shorter (28,586 um in so1) and the longest hop 76.4 um,
inside one leaf of lanes[0]'s issue queue. The hops between bands are not
ordered by arrival, which costs 340 hold cells against so1 at global route
(4,032), still 4,997 fewer than cl2.

so4 was then routed in the working tree (70.9 minutes, 0 router violations)
and given the ECO (``make eco ECO_FROM=so4 ECO_VARIANT=so4eco``) and the
final stage. Its ECO found no pin over the slew limit before or after its
swaps, and moved four clock cells of lanes[0]'s issue queue to SLVT (the far
sinks read 354.5 ps before it). Sign-off's parasitics, slack, clocks and
electrical checks alone on so4eco (``--only``, not a clean build, and no
other check run)::

  PASS  slack        54 of 54 items passed
  PASS  clocks       15 of 15 items passed
  FAIL  electrical   19 of 20 items passed
          fail pending/slew/*/SS: nothing fails under the pending row
               coe_array:electrical:slew/*/SS: remove the row

=========================  ==================  ==================
Routed, after the ECO      release (8dcabce)   so4eco (0c77df9)
=========================  ==================  ==================
Slew at SS, worst          331.4 ps, 1 over    287.9 ps, 0 over
Setup at SS                +39.6 ps            +21.9 ps
Hold at SS, at FF          +32.0 ps, +5.4 ps   +21.2 ps, +7.9 ps
Shift setup at SS          +5,626.6 ps         +5,674.0 ps
Clock-pin slew at TT       37.4 ps             35.5 ps
Clock at SS (our report)   275.9 to 348.8 ps   279.3 to 344.1 ps
Clock skew at SS           72.9 ps             64.8 ps
=========================  ==================  ==================

The band order closes the slew miss on this trial. The one failing item was
the pending row itself, which named the miss of the release build. The
clock figure of so4eco is from our report on its routed database with the
ECO's extraction. Setup is 17.7 ps lower than in the release build, on the
same ``cfg_valid`` input path: 8.9 ps on one AO21x1 behind a 48-load net
that routed differently, the rest spread over the path, and the capture
leaf 4.9 ps earlier (:doc:`release2`).

Clean build of the band order
-----------------------------

The pending row was removed in 6ae1059 and a fresh clone of that commit
went through ``make signoff`` (run release2, :doc:`release2`): ``SIGNOFF
PASS``, every own check passing, with the databases of so4 and so4eco to the
byte. Before and after the scan order work, on the signed-off builds (run
cl2eco2, placement order and a 20 ps hold margin; run release2, band order
and 15 ps), sign-off's figures and ours:

=============================  ======================  ======================
Routed and signed off          cl2eco2 (105151c)       release2 (6ae1059)
=============================  ======================  ======================
Hold cells                     9,029                   4,032
  at scan inputs               7,067                   1,857
  at macro inputs              282                     258
  other                        1,680                   1,917
Placed cells                   60,966                  55,820
Cell area                      8,336.8 um2             8,014.3 um2
Wire length                    571,732 um              547,661 um
Power on the workload          77.8 mW (estimate)      77.8 mW (estimate)
Setup at SS                    +37.7 ps                +21.9 ps
Hold at SS, at FF              +27.1 ps, +8.4 ps       +21.2 ps, +7.9 ps
Clock at SS (our report)       275.4 to 348.7 ps       279.3 to 344.1 ps
Clock skew at SS               73.3 ps                 64.8 ps
Clock at FF (our report)       not run                 176.1 to 234.9 ps
=============================  ======================  ======================

The hold cell counts of cl2eco2 are those of its global-route database
(cl2 in the table above), which the ECO changes only by flavour swaps. The
work takes 4,997 hold cells and 5,146 placed cells out and 322.5 um2 of cell
area; power on the workload does not move at the shown precision, because
the SRAM macros take 68.8 of the 77.8 mW. Setup is 15.8 ps lower, on the
input path above; the clock targets hold, with 5.9 ps left on insertion.

