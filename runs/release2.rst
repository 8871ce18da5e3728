Release run (``release2``, 6ae1059)
===================================

The second release run rebuilds the block from a fresh clone of 6ae1059 with
an empty build folder (a link to a new folder under /var/cache), then makes
the views and runs sign-off's release bars. 6ae1059 carries the flow of
0c77df9 (scan hops bounded to bands of 12 um, :doc:`scan-order`) and no
signoff/pending row. No flow input has changed since 0c77df9; the commits
after it change records and documents and remove the pending row. Every step
ran in order, each from the committed files only, at 8 threads:

=================================================  ==============  ============
Step                                               Wall time       Result
=================================================  ==============  ============
``make signoff SIGNOFF_FLAGS=--record``            149 min 7 s     exit 0, PASS
``make handoff``                                   3 min 3 s       exit 0, PASS
``make handoff-check-fault``                       1 min 12 s      exit 0, PASS
``signoff run ... --release -j 8 -D variant=eco``  17 min 31 s     exit 0, PASS
=================================================  ==============  ============

``.ci/run`` passed in another fresh clone of 6ae1059 with an empty HOME, run
beside the first step at a lower priority, in 18 min 54 s.

The clean build repeats the trial so4eco of :doc:`scan-order` exactly: its
global-route database (``base/5_1_grt.odb``), routed database
(``base/5_route.odb``) and final database (``eco/6_final.odb``) have the
same SHA-1 as so4's and so4eco's.

Sign-off
--------

The verdict lines of ``make signoff`` (lines of passing items and most notes
left out)::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   lock         there is no ../shared/lock, so nothing was compared
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 34 s
  PASS  size         2 of 2 items passed, 39 s
          note: the design has 46606 of the 96000 cells planned
  PASS  structure    7 of 7 items passed, 48 s
  PASS  grid         7 of 7 items passed, 52 s
  PASS  design       14 of 14 items passed, 82 s
  PASS  equiv        6 of 6 items passed, 168 s
  PASS  crossings    4 of 4 items passed, 219 s
  PASS  lvs          7 of 7 items passed, 266 s
  PASS  macros       11 of 11 items passed, 290 s
  PASS  electrical   19 of 19 items passed, 424 s
  PASS  parasitics   3 of 3 items passed, 425 s
  PASS  slack        54 of 54 items passed, 427 s
  PASS  corners      14 of 14 items passed, 427 s
  PASS  bench        14 of 14 items passed, 578 s
  PASS  exceptions   3 of 3 items passed, 659 s
  PASS  clocks       15 of 15 items passed, 660 s
  PASS  constrained  26 of 26 items passed, 660 s
  PASS  sdc          29 of 29 items passed, 660 s
  PASS  coverage     3 of 3 items passed, 691 s
  PASS  rtl          6 of 6 items passed, 697 s
  PASS  gatesim      22 of 22 items passed, 867 s
  PASS  routing      6 of 6 items passed, 922 s
  PASS  power        3 of 3 items passed, 950 s
  PASS  drc          3 of 3 items passed, 1096 s
  PASS  ir           2 of 2 items passed, 1109 s
  PASS  mutants      2 of 2 items passed, 1173 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        6 of 6 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS coe_array: 27 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults, record

``lock`` is not applicable in a clone with no locked limits beside it, as in
every clean run; in the working tree the lock check compares the copied
limits. Sign-off's figures: setup +21.9 ps at SS in func and mbist,
+5,674.0 ps in shift; hold +21.2 ps at SS, +14.9 ps at TT and +7.9 ps at FF
in every mode; worst slew 288.2 ps at FF (0 pins over 320 ps); clock-pin
slew 35.5 ps at TT; port registers within 26.2 ps of the mean clock arrival
(limit 62.5 ps); IR drop 2.33% on VDD and 2.40% on VSS (estimate); power
77.8 mW on the workload (estimate); coverage 99.1% of lines and 96.5% of
branches; mutants 27 of 30 and 18 of 20; 52,115 synthesized and 55,820
placed cells; 547,661 um of wire; 0 router violations; 0 DRC violations in
the judged rules. runs/signoff.csv is this run's.

The slew miss of run release is gone: the worst pin is now ``_88190_/A2``
at 288.2 ps. The scan order of this build reports its longest hop as
76.4 um (110 um in run release), and the scan input of
``u_cfg_loader.tw_data[29]`` now follows ``lanes[0].u_lane.wb_head[70]``::

  [INFO FLW-0986] Scan hops: 7570 within a leaf, 256 between leaves of one branch,
                  325 others; latest launch minus capture at least -42.3 ps;
                  20341 um between flops, longest hop 76.4 um.

Our own checks on the final database, all run by ``make signoff``::

  check-floorplan   SUMMARY  0 failed (outline, pins and pin order, macros,
                    keep-outs, layers, supplies, 16 chains)
  x-check           X AFTER RESET PASS (RTL and synthesized netlist, with
                    and without MBIST; the check read the synthesized
                    netlist, not the final one)
  scan-flush        SCAN FLUSH PASS, 16 chains, 623 shift cycles
  counts            55,820 standard cells, 4,032 hold cells (1,857 at scan
                    inputs, 258 at macro inputs, 1,917 other), 703 clock
                    buffers, 32 clock gates, cell area 8,014.3 um2,
                    utilization 57.5%; PASS  slvt  8.6% (4,785 of 55,820),
                    limit 35.0%
  clock-report      279.3 to 344.1 ps at SS, skew 64.8 ps, in every mode: ok
                    (FF, CLOCK_CORNER=FF: 176.1 to 234.9 ps, skew 58.8 ps)

The FF clock report was run on the same database after ``make signoff``
ended; ``make signoff`` runs the SS one.

Worst paths
-----------

Setup at SS (func; the same path in mbist), the input path of run release,
timed against the clock of a lane register::

  cfg_valid (in), 650 ps after lanes[5].u_lane.u_matcher.word_index[59]/CLK
  at 318.0 ps                                        968.0 ps
  hold12719 HB1xp67, input104 BUFx2, NAND2x1, INVx1, AO21x2, AND2x2 (SLVT),
  place7240 BUFx5 (fanout 48), AO21x1, hold11680 HB1xp67
  u_cfg_loader.in_data0[34]/D                       arrival 1443.7 ps
  clock at its flop 1524.7 ps, uncertainty 40 ps, setup 19.1 ps
                                                    slack     +21.9 ps

It is 17.7 ps below run release on the same cells: the data arrives 12.8 ps
later, 8.9 ps of it on the AO21x1 behind the 48-load net of ``place7240``
(88.3 against 79.4 ps, the net being routed differently), and the capture
leaf arrives 4.9 ps earlier.

Hold at FF (every mode), inside lanes[0]'s issue queue::

  lanes[0].u_lane.iq_tail[29]/CLK at 167.7 ps (clkbuf_split_2, under the
  iq_tail gate that the ECO made SLVT; the flop itself went RVT)
  QN 203.6 ps, NAND2x1, OA21x2
  lanes[0].u_lane.iq_head[29]/D                     arrival 221.3 ps
  clock at its flop 205.5 ps, uncertainty 10 ps, pessimism -7.7 ps,
  hold 5.6 ps                                       slack      +7.9 ps

The launch leaf is one of the clock leaves split after global route, and the
ECO's clock step speeds the whole iq_tail tree (see below), so the queue's
tail-to-head copies start early. The ECO's hold step swapped 17 of those
launch flops to RVT and found nothing left to swap on this path.

Clock ECO
---------

Clock insertion at SS over all 8,187 sinks, from our clock report on the
routed database before the ECO (``base/6_final.odb`` with its SPEF) and
after it (``eco/6_final.odb``):

==========  ========================  ========================
Mode        Before the ECO            After the ECO
==========  ========================  ========================
func        279.3 to 354.5 ps, 75.2   279.3 to 344.1 ps, 64.8
mbist       279.3 to 354.5 ps, 75.2   279.3 to 344.1 ps, 64.8
shift       279.3 to 354.5 ps, 75.2   279.3 to 344.1 ps, 64.8
==========  ========================  ========================

Before the ECO the clock report fails at 354.5 ps. The ECO swapped four
clock cells to SLVT (``clkbuf_far_1``, ``clkbuf_2_3_0`` and ``clkbuf_0`` of
lanes[0]'s iq_tail tree, and that tree's clock gate), after which the late
end is 344.1 ps, 5.9 ps inside the target. It swapped 24 cells in all: those
four, one flop for slew (``lanes[0].u_lane.iq_tail[94]``, 304.5 ps) and 19
for hold (to RVT). The clock target is met only through this stage, as in
runs cl2eco2 and release.

Hand-off views
--------------

``make handoff`` wrote the 12 views and the manifest into build/handoff
(source database SHA-256 c451d26c...) and its check passed. From its
summary::

  PASS  order/centre      order agrees with the database on every port, largest offset 0.0000 um
  PASS  lef/supply        VDD has every strap above M7 (M8 6, M9 12)
  PASS  lef/obstruction   M4 covers the die but 3.136 um2 kept open around its 198 pins
  PASS  sdc/shift         reads on its own in sta, clk 10000 ps
  PASS  timing/ss/setup   151 ports, worst +0.001 ps at cfg_data[4]
  PASS  timing/ss/clock_to_output/max 194 ports, worst -0.001 ps at scan_out[13]
  PASS  timing/ff/setup   151 ports, worst -2.617 ps at rst_n
  PASS  timing/ff/hold    151 ports, worst +0.000 ps at cfg_data[0]
  handoff check: verdict PASS (0 failed)

``make handoff-check-fault`` checked the views with the FF model put in
place of the SS one and ``ev0_valid`` moved 2.16 um in the LEF, and passed
because the check failed both::

  FAIL  timing/ss/setup   151 ports, worst -111.371 ps at cfg_valid
  FAIL  lef/centre        ev0_valid: lef (0.042, 119.628), database (0.042, 117.468)

Release bars
------------

``signoff run signoff/coe_array.toml --release -j 8 -D variant=eco`` ran
every check again on the same build, with the release bars::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS coe_array: 28 passed; not applicable: lock, frozen, antenna,
    rebuilt, levels, faults

Every check passed again, and ``record`` passes: the run's figures lie within
2% of the runs/signoff.csv that ``make signoff`` wrote. Release 1.0 is
6ae1059.

What was not run
----------------

- ``lock`` does not apply in a clone with no locked limits beside it.
- Power in the mbist and shift modes is not measured; sign-off measures the
  workload in func.
- The clock report at TT was not run; sign-off's mean arrival at TT is in
  *Integration*.
