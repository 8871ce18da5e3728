Second full pass (variants ``base`` and ``eco``)
===============================================

The RTL of f250c00 (see :doc:`rtl-freeze`) went through the committed flow
from synthesis to GDS as variant ``base`` (``make synth floorplan place cts
grt route finish``, eight threads), and then through the ECO on the routed
database as variant ``eco`` (``make eco``, ``make finish FLOW_VARIANT=eco``).
Sign-off judged ``eco``. The flow settings that changed since the first pass
(``lanes6``, :doc:`finish-signoff`) came from that pass's misses: hold margin
20 ps (was 15), slew margin 20%, a BUFx8 driving the clock port, and the clock
tree of :doc:`cts-tree` (second tree).

Placement and clock tree
------------------------

Placement: 17,184 um2 of cells and macros, 56% of the core, worst slack
+27.9 ps at SS with ideal clocks. The clock tree and its repair are in
:doc:`cts-tree`: 300.2 to 369.3 ps, 69.2 ps of skew on placement parasitics,
8,371 hold cells after the tree.

Global route
------------

No overflow after the extra iterations (wire length 697,800 um, M2 38%, M3
38%, M4 29%, M5 20%, M6 30%, M7 3.5% of the resources). The first pass had
33 gcells one track over, all horizontal: 31 of them at x = 72 to 89 um,
y = 44 to 80 um, the band between the macro rows east of the hub, along the
west edge of lane 0's and lane 3's low task SRAMs, where the lanes' read
data and the issue buses meet. The spine itself had none. The congestion
picture of the routed design shows the same place as the busiest; the east
columns (lanes 2 and 5) are light.

.. image:: congestion-base.png

Repair after global route: 93 slew violations (137 buffers, 17 resized), 10
setup endpoints (one Vt swap), 408 hold endpoints (452 hold cells). Worst
slack +15.4 ps at SS (global-route parasitics), design area 18,034 um2
(58%).

Detailed route
--------------

85.5 minutes on eight threads, 12.9 GB. Violations by iteration: 32,160,
6,625, 6,235, 306, 7, 0.

.. image:: route-base.png

ECO
---

``flow/eco.tcl`` extracted the routed wires and read them at SS and FF::

  ECO before: worst slack max 19.26, worst slack min 7.88 (ps)
  max slew: 27 pins over 320 ps at SS, worst _86433_/A2 368.3 ps

It made five drivers faster for slew, one of them by two steps (six swaps) (among them the flop
``lanes[2].u_lane.wait_seen[6]``, LVT to SLVT, whose net took its 11 loads
from 368.3 to 324.0 ps) and one flop one flavour slower for hold
(``lanes[0].u_lane.probe_pending[6]``, LVT to RVT, for a 7.88 ps path to a
scan input). ``flow/eco_report.tcl``, in a session of its own::

  ECO RESULT: worst slack max 19.26, worst slack min 10.70 (ps)
  max slew: 21 pins over 320 ps at SS, worst _83438_/A1 329.8 ps

The remaining slew misses are driven by SLVT cells already (a BUFx16f, a
BUFx2 and the SLVT flop), so no flavour swap can mend them; they need a
buffer, which needs routing.

Two ECO attempts failed on the way, and the stage is built around them:

- Buffer insertion with ``global_route -start_incremental`` /
  ``-end_incremental`` and ``detailed_route`` on the routed ``lanes6``
  database: the router took every net's guide again (660,105 guides), ended
  its first iteration with 2,662,351 violations after 14 minutes and stopped
  on ``pin not visited`` errors. The stage therefore only swaps flavours,
  which moves no wire.
- The first ``eco`` variant saved the database from the session that had run
  ``extract_parasitics``. Sign-off then failed routing (21,222 Min_Area on
  M2, 6,254 Corner_Spacing on M3 and more, "no wire has a patch") and drc
  (18,198 V1.M2.EN.2 and more), and lvs found 4 M2 stub ends missing from the
  GDS. ``flow/eco.tcl`` now only decides the swaps, and
  ``flow/eco_apply.tcl`` applies them to the database as the router saved
  it.

In the first try of this stage the ECO also swapped the tree builder's one
SLVT repeater on the clock root net to LVT, as the plan asks of clock
buffers. That took the routed insertion delay from 347.8 to 354.1 ps, over
the 350 ps target, so that repeater stays SLVT and the stage leaves clock
cells alone.

Clock tree after routing
------------------------

``make clock-report`` on ``eco/6_final.odb`` with its SPEF, at SS::

  mode      min ps    max ps   skew ps  sinks
  func       275.1     347.8      72.8   8187  ok
  mbist      275.1     347.8      72.8   8187  ok
  shift      275.1     347.8      72.8   8187  ok
  limits: insertion 350 ps, skew 80 ps

Both targets are met, insertion by 2.2 ps.

Sign-off's clock-pin slew is not (117.1 ps at TT against 60 ps on 16
pins). The worst pin is ``lanes[0].u_lane.iq_tail[94]``: the tree builder put
it and ``iq_tail[92]``, which placement had left at (59.8, 113.7) and
(62.2, 91.3) um, on a leaf of lane 0's issue-queue gate whose BUFx24 stands at
(130, 77), 70 um away, with 23.3 fF of wire. On placement parasitics (M5
resistance) the leaf showed under 45 ps at SS, so ``coe_clock_upsize`` saw
nothing to do. ``coe_clock_split`` (``COE_CLOCK_SPLIT``, off in this run)
moves such far sinks to a buffer of their own and judges leaf slew on M3;
variant ``next`` runs it and is not finished in this session.

Hold cells
----------

``eco/6_final.odb`` holds 8,823 hold cells: 8,089 ``HB1xp67`` and 734
buffers. 6,977 of them stand ahead of 5,145 scan inputs (chains stitched by
place, neighbours on different clock leaves). Of the 1,464 macro inputs, 546
have one ``HB1xp67`` right ahead of the pin and none a chain; the other 918
need none at the pin.

Cells
-----

``make counts`` on ``eco/6_final.odb``::

  standard cells            60726  (60726 placed)
    flops                    8167
    clock gates                32
    buffers                  4734
    inverters                3605
    hold cells               8823
    tie cells                  38
  taps                       5888
  macros                       16
  utilization            58.5%  (cells 8311.8 + taps 171.7 + macros 9550.5 um2 over core 30851.3 um2)
  PASS  slvt  7.9% of standard cells are SLVT (4788 of 60726), limit 35.0%

Our other checks on the final database: ``make scan-flush`` on the netlist of
``eco/6_final.odb`` passed all 16 chains (510 to 511 flops, 623 shift
cycles), ``make x-check`` passed (RTL and netlist, MBIST on the netlist
ending at cycle 2570 with no fail), and ``make check-floorplan`` passed.

Sign-off
--------

``signoff run signoff/coe_array.toml -D variant=eco --out build/signoff/full
-j 8 --record`` took 22 minutes beside other runs and ended::

  SIGNOFF OPEN coe_array (not signed off): 26 passed; open: clocks, electrical;
  not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote 16 figures to ``runs/signoff.csv``. Its figures: setup slack
+18.7 ps (func and mbist, SS, ``cfg_valid`` to ``u_cfg_loader.in_data0[34]``),
hold slack +10.7 ps (FF, ``lanes[2].u_lane.wb_head[0]`` to its SRAM's
``wd_in[0]``), +27.8 ps at SS; shift setup +5,677 ps; clock latency 295.9 ps
and skew 61.1 ps at SS by sign-off's own measure; port skew 27.6 ps; IR drop
2.33% on VDD and 2.40% on VSS, worst at counter SRAM 1; 77.8 mW on the
workload, 68.8 mW of it in the macros (estimate: the SRAMs' power is what
their abstract views state); coverage 99.1% of lines and 96.5% of branches;
mutants 27 of 30 and 18 of 20. Every function, logic and layout check
passed: bench, gatesim on both netlists, equiv, rtl, structure, crossings,
placement, macros, grid, routing, power, ir, drc and lvs.

=============  ===============================================================
Check          Open item (both in ``signoff/pending``)
=============  ===============================================================
clocks         clock-pin slew 117.11 ps at TT against 60 ps, 16 of 8,167
               pins, worst ``lanes[0].u_lane.iq_tail[94]``, every mode
electrical     slew over 0.32 ns on 21 pins at SS, 8 at TT and 8 at FF, worst
               ``_83438_/A1`` 0.3271 ns at SS and 0.3298 ns at FF, every mode
=============  ===============================================================

An earlier run of the same command on the first ``eco`` database (the one
saved after extraction) failed routing, drc and lvs as told above, and
showed that the rows for grid, macros, lvs, ir, slack and record had nothing
left under them; those rows left ``signoff/pending``.

What is open
------------

- Clock-pin slew. Run ``next`` (``COE_CLOCK_SPLIT=35``, from the same
  placement) put 69 buffers in for far sinks and judged leaf slew on M3 (43
  upsizes). Its tree read 319.5 to 460.1 ps with 140.6 ps of skew on
  placement parasitics, against 300.2 to 369.3 ps and 69.2 ps without: each
  far-sink buffer hangs on the net that feeds the leaf buffer, so a load up
  to 70 um away slows that whole branch. Global route had no overflow; the
  run was stopped in detailed routing. That version also treated the
  tree's own buffers as sinks, so it split upper tree nets too; fed from the
  leaf net instead (``COE_CLOCK_SPLIT_FEED=leaf``, run ``next2``) it read
  339.3 to 461.3 ps. Restricted to register and macro clock pins and fed
  from the leaf net (run ``next3``, 16 buffers) it read 300.2 to 403.0 ps
  with 102.8 ps of skew: the far sinks, one stage later, become the latest.
  None of the three is in use; the cluster that the tree builder forms is
  where the far sinks have to be kept out (sink clustering diameter), which
  is not yet tried.
- Slew after routing on 21 pins: needs buffers, so a routed ECO or a larger
  slew margin at global route.
- Hold cells on scan inputs (6,977): a chain order that keeps neighbours on
  one clock leaf would need far fewer.
- ``make signoff`` has not been run end to end from a clean checkout; its
  stages were run one by one here.
