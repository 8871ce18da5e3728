Slew and clock-leaf closure (variants ``cl1``, ``cl2``, clean run)
==================================================================

The ``eco`` run (see :doc:`route-base`) left two sign-off items open:
clock-pin slew (117.1 ps at TT against 60 ps on 16 of 8,167 pins) and slew
after routing (21 pins over 320 ps at SS, worst 327.1 ps). Both were read
back to their cause on the ``base`` and ``eco`` databases before any run.

Causes
------

Signal slew. The 21 pins sit on three nets, and the flow's own global-route
report already had all of them over the limit, on global-route parasitics,
at the end of that stage (23 pins, worst 375.1 ps at ``_83438_/A1``)::

  net19109  BUFx16f repeater (wire19126) at (148, 82), eight AO21x1 loads
            at x = 61 to 71 um: 37.2 fF of wire, 375 ps at global route
  net7490   BUFx2 (place7507) at (72, 118), four loads at (128, 93):
            34.2 fF of wire, 356 ps
  _05442_   SDFHx1 QN (lanes[2].u_lane.wait_seen[6]), 13 loads 25 um away,
            19.9 fF of wire, 333 ps

The stock global-route stage repairs slew once (93 violations, 137 buffers),
then repairs setup and hold and reroutes the changed nets twice, and judges
nothing after that. Detailed routing kept the misses (27 pins up to 368 ps
before the ECO), and the ECO's flavour swaps could only take them to
327 ps. The estimate was not the problem: global route and extraction
agreed within a few percent on these nets.

Clock-pin slew. All 16 pins are flops of one gated tree, lanes[0]'s issue
queue tail (``lanes[0].u_lane.iq_tail_clk``). That lane's tail flops are
spread from x = 60 to 185 um, and the tree builder's leaves did not follow:
four flops (``iq_tail[92]``, ``[94]``, ``[95]``, ``[96]``) sat 81 to 106 um
from their leaf buffers (``[94]`` and ``[92]`` at 117.1 and 111.4 ps at TT).
The other pins over the limit (60.2 to 64.9 ps at TT) are flops of the same
tree, whose leaves included two BUFx24 driving 22 sinks across 32 um and 12
across 88 um (``base``'s ``4_cts.odb``). The slew at these pins is the
wire's: 64.3 ps at SS, 63.2 ps at TT and 64.9 ps at FF at ``iq_tail[26]``. Placement parasitics (M5) had shown under 45 ps at SS, so
the tree's own upsizing (``coe_clock_upsize``) did not see them. Every
other tree had its sinks within 58 um of their leaf.

Changes (ba6ecfc)
-----------------

- ``COE_CLOCK_SPLIT = 60``: after the tree, sinks over 60 um from their leaf
  buffer go to a buffer of the leaf's size placed among them and fed from
  the net that feeds the leaf, so they keep their number of stages. On the
  base placement this is exactly the four flops above (two buffers,
  ``clkbuf_far_0`` and ``clkbuf_far_1``). The upsizing that follows is
  judged on M5 as in ``base``; runs ``next`` and ``next3`` had judged it on
  M3, which changed buffers across the whole tree.
- ``flow/post_grt.tcl`` (``POST_GLOBAL_ROUTE_TCL``), on global-route
  parasitics: slew repair again until no pin is over the limit (at most
  three rounds, each rerouted incrementally), setup and hold repair once
  more, then clock leaves whose register or macro clock pins read over
  50 ps at SS are upsized one step, or split in two at the same stage when
  they are BUFx24 already (``coe_clock_leaf_repair`` in
  ``flow/clock_slew.tcl``).

Two tool faults were met on the way, both in run ``cl2``:

- Buffers and nets made with odb before ``global_route -start_incremental``
  were unknown to the router, and ``detailed_placement`` then crashed in its
  callback (signal 11 in ``grt::GlobalRouter::addDirtyNet``). The edits now
  sit inside the incremental window.
- After those edits, ``repair_design`` stopped with ``EST-0104
  inconsistent parasitics state``, though parasitics had been estimated
  again. The clock leaves are therefore repaired last, after the resizer's
  slew and timing repair, and no resizer command follows them. Hold after
  them is judged again by the ECO on extracted parasitics.

Results at placement and global route
-------------------------------------

Runs ``cl1`` and ``cl2`` start from the ``base`` placement (RTL f250c00),
eight threads. ``cl1`` has the far-sink buffers and the slew rounds, without
the leaf repair; ``cl2`` is the flow of ba6ecfc.

Clock tree (``make clock-report`` on ``cl1``'s ``4_cts.odb``, placement
parasitics): 300.2 to 369.3 ps, 69.2 ps of skew, the same as ``base`` to the
tenth of a picosecond; 42 clock buffers upsized (39 in ``base``).

Global route, both runs: 42 pins over the slew limit after the stock stage
(worst 391.1 ps), 13 nets repaired with 17 buffers in the first extra round,
none over in the second. The stock hold repair of the global-route stage
inserted 662 hold cells (452 in ``base``). Worst register clock-pin slew at
SS: 70.3 ps (``lanes[0].u_lane.iq_tail[31]``) before the leaf repair; in
``cl2`` two rounds made seven changes (two upsizes, five splits:
``lanes[0]`` issue-queue leaves 3_5, 3_6 and 3_7, one leaf of ``lanes[3]``'s
issue queue and one of counter bank 0's sum register) and left 49.5 ps.
``cl2`` ended the stage at setup +20.2 ps and hold +9.7 ps (the flow's
corners and estimate; the leaf changes took hold from +20.0 ps), with no
pin over the slew limit.

``cl1`` was stopped in detailed routing once ``cl2`` had its global route;
``cl2`` was routed in the working tree beside the clean run below.
