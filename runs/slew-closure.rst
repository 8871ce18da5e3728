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

Detailed route and ECO
----------------------

``cl2``: 86.5 minutes on eight threads beside the clean run, 12.6 GB;
violations by iteration 32,499, 6,630, 5,826, 390, 30, 2, 2, 0. The ECO of ba6ecfc on
it (run ``cl2eco``) read setup +38.10 ps and hold +8.37 ps on the extracted
wires, with 7 pins over the slew limit at up to 328.7 ps, and made three
slew swaps; its own report after them showed no pin over. On that database
``signoff run --only parasitics,slack,clocks,electrical`` passed every
electrical and clock item (clock-pin slew and slew), failing only because
the two pending rows had nothing left under them. ``make clock-report``,
though, read 275.4 to 365.4 ps with 90.0 ps of skew: the two flops behind
``clkbuf_far_0`` arrived 16.7 ps after the rest of the tree::

  clkbuf_0 of the gate tree   BUFx16f L  out 239.3 ps
  clkbuf_2_0_0 (branch)       BUFx24 L   out 280.4 ps
    wire to clkbuf_far_0, 90 um            317.5 ps, 113.0 ps of slew
  clkbuf_far_0                BUFx24 L   out 364.4 ps
  iq_tail[92]/CLK                          365.4 ps

The far-sink buffer hangs on its branch net, and the long branch wire's
slew slows the buffer. Flavour swaps on the routed database, timed in a
fresh session on the same SPEF: the far buffer and the branch buffer in
SLVT gave 350.2 ps; with the gate tree's root buffer and the ICG as well,
348.7 ps at most (the counter unit's port registers). That rule went into
``flow/eco.tcl`` (105151c): clock cells from each sink later than
``COE_ECO_CLOCK_MAX`` (350 ps) up to its clock gate go to SLVT.

Run ``cl2eco2`` is that ECO on ``cl2``: four clock swaps (``clkbuf_far_0``,
``clkbuf_2_0_0``, ``clkbuf_0`` of ``lanes[0].u_lane.iq_tail_clk`` and the
gate ``lanes[0].u_lane.u_iq_tail_gate.u_icg``) and the same three slew
swaps; setup +38.36 ps, hold +8.37 ps in the ECO's own report.

Sign-off of ``cl2eco2``
-----------------------

``signoff run signoff/coe_array.toml -D variant=cl2eco2 -j 8 --record``
(about 17 minutes beside the clean run) with the two rows taken out of
``signoff/pending``::

  SIGNOFF PASS coe_array: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record
  setup +37.7 ps (SS), hold +27.1 ps (SS) and +8.4 ps (FF), every mode
  shift setup +5,675 ps at SS
  clock-pin slew 45.0 ps at TT at worst, 0 of 8,167 pins over
  slew 0 pins over, worst 318.7 ps at SS (_79976_/A2), 312.7 ps at FF
  IR drop 2.33% VDD, 2.40% VSS; power 77.8 mW
  coverage 99.1% lines, 96.5% branches; mutants 27/30 and 18/20

Our own checks on the same database: ``make clock-report`` 275.4 to
348.7 ps, 73.3 ps of skew in func, mbist and shift; ``make counts`` 60,966
placed standard cells (9,029 hold cells, 4,768 buffers), SLVT 7.9%,
utilization 58.5%; ``make scan-flush`` passes all 16 chains (510 and 511
flops); ``make x-check`` and ``make check-floorplan`` pass.

The worst hold path is 8.4 ps at FF, ``lanes[3].u_lane.iq_tail[66]`` to
``lanes[3].u_lane.woken[2]``'s scan input. The leaf repair after global
route took the flow's hold figure from +20.0 to +9.7 ps and no hold repair
follows it (see EST-0104 above), so the margin there is thinner than the
flow's 20 ps.

Worst paths of that sign-off (func; the same in mbist), in short. Setup at
SS, an input path timed against the clock of a loader register::

  cfg_valid (in), 650 ps external delay after u_cfg_loader.tag[2]/CLK
    at 319.5 ps                                    arrival  983.9 ps
  hold13929 HB1xp67, input104 BUFx2, NAND2, INV, AO21x2, AND2x2,
  place7240 BUFx5 (fanout 48), AO21x1, hold11862 HB1xp67
  u_cfg_loader.in_data0[34]/D                      arrival 1434.2 ps
  clock at its flop 1530.9 ps, uncertainty 40 ps, setup 19 ps
                                                   slack    +37.7 ps

Hold at FF, a scan-shift path on the flop that the leaf repair moved alone
to ``clkbuf_split_1``, so that it launches 23 ps before its neighbour
captures::

  lanes[3].u_lane.iq_tail[66]/CLK 181.7 ps, QN 209.7 ps
  hold14135 HB1xp67, woken[2]/SI arrival 225.2 ps
  woken[2]/CLK 204.7 ps, uncertainty 10 ps, CRPR -3.5 ps, hold 5.7 ps
                                                   slack     +8.4 ps

.. image:: route-cl2eco2.png

Clean run of ``make signoff``
-----------------------------

A fresh clone at ba6ecfc, with nothing built, ran ``make signoff
SIGNOFF_FLAGS=--record`` on eight threads. Its placement, tree, global
route and detailed route gave the same databases as ``cl1``/``cl2`` (the
SHA-1 of ``3_5_place_dp``, ``4_1_cts``, ``5_1_grt`` and ``5_2_route`` in the
flow's logs match), its detailed route took 83.3 minutes, and its ECO was
that of ba6ecfc, as in ``cl2eco``.
It took 173.7 minutes in all and exited with an error, as it should on a
miss:

- sign-off: ``SIGNOFF FAIL``, 26 passed, six not applicable, and clocks and
  electrical failed on one item each, ``nothing fails under the pending
  row``: the two rows of ``signoff/pending`` that this session's changes
  made stale were still in that commit. Setup +38.0 ps, hold +8.4 ps.
- our checks: floorplan (0 failed), X after reset, scan flush of all 16
  chains and counts (60,966 placed standard cells, SLVT 7.9%) passed;
  ``make clock-report`` failed at 275.4 to 365.4 ps with 90.0 ps of skew,
  the same figures as ``cl2eco``.

Both misses are closed at 105151c (the ECO's clock step, the pending rows
removed), which ``cl2eco2`` shows on the same routed database.

The same clone was then fast-forwarded to 6f28be5, which splits the target
so that its part after detailed routing runs alone, and ran ``make
signoff-eco SIGNOFF_FLAGS=--record`` on its own routed database (35.5
minutes, exit 0): the ECO made the same seven swaps as in ``cl2eco2``,
sign-off gave ``SIGNOFF PASS`` (28 passed, six not applicable) and wrote the
same figures to runs/signoff.csv as the working tree's run, and floorplan,
X after reset, scan flush, counts and the clock report (275.4 to 348.7 ps,
73.3 ps of skew in every mode) passed. ``make signoff`` itself has not been
run end to end at 105151c or later.

``.ci/run`` passed in clean clones at ba6ecfc (29 minutes) and at 6f28be5
(26 minutes), both beside flow runs.
