Release run (``release12``, e546af1)
====================================

The second release run of 1.1 rebuilds the block from a fresh clone of
e546af1 with an empty build folder (a link to a new folder under
/var/cache). The clone sits beside a copy of the locked limits, so
sign-off's ``lock`` check is judged. e546af1 is the flow of run release11
(:doc:`release11`) with one change: the slew repair after global route also
splits every signal net with more than 32 loads (``COE_GRT_MAX_FANOUT``,
``flow/post_grt.tcl``). Every step ran in order, each from the committed
files only, at 8 threads:

=================================================  ==============  =============
Step                                               Wall time       Result
=================================================  ==============  =============
``make signoff SIGNOFF_FLAGS=--record``            95 min 46 s     exit 0, PASS
``make handoff``                                   1 min 56 s      exit 0, PASS
``make handoff-check-fault``                       47 s            exit 0, PASS
``signoff run ... --release -j 8 -D variant=eco``  10 min 52 s     exit 0, PASS
=================================================  ==============  =============

``.ci/run`` passed in another fresh clone of e546af1 with an empty HOME,
run beside the first step, in 12 min 23 s.

The clean build repeats the trials: its placement is that of release2, its
clock-tree database that of trial b2 and of release11, and its global-route
and routed databases those of trial fa below (same SHA-1: 31c4e28c for
``5_1_grt.odb``, f199aab5 for ``5_2_route``'s database in the flow log).

Release 1.1 is signed off on this build.

Cause of release11's slew miss
------------------------------

Read on release11's final database with its SPEF: the seven failing pins
are A2 inputs of OAI21x1 gates, all loads of ``net7121``, which
``place7138`` (a BUFx10, made SLVT by the ECO) drives. The net has 72
loads within 16 um, 54.9 to 63.0 fF of pin capacitance and 20.3 fF of
wire. At FF the driver's output slew is 21.7 ps and its delay 20.2 ps,
while the wire from it to ``_87031_/A2`` takes 88.6 ps and leaves a slew of
294 ps at the pin (324.6 ps in sign-off's reading). The delay is in the
routed wire of one large net, which global-route parasitics put under
208 ps, so no slew repair there touched it, even at a 35% margin (trial
b3). The second net near the limit, ``net8626`` (a BUFx5 on 23 loads over
51 um), is of the long kind, and the ECO's flavour swap kept it under.
With a limit of 230 ps, 835 pins of the routed database were over. The
worst 41 are loads of these two nets (down to 287.5 ps), and the 42nd
(287.1 ps) is a load of ``net9819``, a BUFx6f placement buffer on 77
loads; the rest were not traced.

Trials from release11's clock-tree database
-------------------------------------------

All three ran the slew repair after global route with a fanout limit
(``set_max_fanout``, which ``repair_design`` repairs by buffering load
clusters), from the clock-tree database of release11:

========  ============================  ===================================
Trial     Setting                       Result
========  ============================  ===================================
fa        limit 32 loads                390 nets over the limit, split by
                                        511 buffers; the next round found
                                        70 pins over the slew limit and
                                        repaired them (179 buffers in 89
                                        nets). Stage end: setup +8.8 ps,
                                        hold +5.2 ps, no pin over; 1 gcell
                                        one track over after the clock leaf
                                        splits. Detailed routing: 0
                                        violations. ECO: no pin over the
                                        slew limit, setup +38.6 ps, hold
                                        +2.4 ps
fb        limit 32, then one more       the extra repair inserted 320
          repair at a 30% slew margin   buffers in 166 nets, and the stage
                                        ended with 18 pins over the limit,
                                        up to 341.4 ps (hold +7.4 ps);
                                        stopped in detailed routing
fc        limit 24 loads                734 nets split by 1,129 buffers, 7
                                        nets still over the limit after
                                        three rounds; stage end setup
                                        +1.2 ps, hold +4.8 ps; stopped in
                                        detailed routing once fa had passed
========  ============================  ===================================

The ECO of fa was finished and judged by ``signoff run --only`` parasitics,
electrical, slack, corners, clocks, routing, drc and lvs (run ``faeco``):
all eight passed, with the worst slew 300.6 ps at SS on ``_80164_/A2``, a
load of ``net8626``. e546af1 commits fa's setting and leaves out fb's
margin step.

Sign-off
--------

The verdict lines of ``make signoff`` (notes left out)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  placement    4 of 4 items passed, 22 s
  PASS  size         2 of 2 items passed, 27 s
  PASS  structure    7 of 7 items passed, 33 s
  PASS  grid         7 of 7 items passed, 35 s
  PASS  design       14 of 14 items passed, 60 s
  PASS  equiv        6 of 6 items passed, 103 s
  PASS  crossings    4 of 4 items passed, 135 s
  PASS  lvs          7 of 7 items passed, 162 s
  PASS  coverage     3 of 3 items passed, 225 s
  PASS  bench        14 of 14 items passed, 232 s
  PASS  parasitics   3 of 3 items passed, 288 s
  PASS  electrical   19 of 19 items passed, 289 s
  PASS  slack        54 of 54 items passed, 289 s
  PASS  corners      14 of 14 items passed, 289 s
  PASS  macros       11 of 11 items passed, 303 s
  PASS  power        3 of 3 items passed, 303 s
  PASS  ir           2 of 2 items passed, 403 s
  PASS  exceptions   3 of 3 items passed, 410 s
  PASS  constrained  26 of 26 items passed, 410 s
  PASS  clocks       15 of 15 items passed, 410 s
  PASS  sdc          29 of 29 items passed, 410 s
  PASS  rtl          6 of 6 items passed, 437 s
  PASS  gatesim      22 of 22 items passed, 468 s
  PASS  routing      6 of 6 items passed, 497 s
  PASS  drc          3 of 3 items passed, 586 s
  PASS  mutants      2 of 2 items passed, 636 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PASS coe_array: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Sign-off's figures: setup +38.6 ps at SS in func and mbist, +5,718.4 ps in
shift; hold +28.4 ps at SS, +15.7 ps at TT and +2.1 ps at FF in every mode;
worst slew 300.6 ps at SS (``_80164_/A2``); clock-pin slew 41.7 ps; clock
skew 52.2 ps and port registers within 19.6 ps of the mean clock arrival
(266.1 ps at SS, 209.6 ps at TT, 179.0 ps at FF); IR drop 2.4% (16.8 mV,
estimate); power 77.7 mW on the workload (estimate), of which the clock
4.02 mW (release2: 4.14 mW); coverage 99.1% of lines and 96.5% of
branches; mutants 27 of 30 and 18 of 20; 52,115 synthesized and 55,948
placed cells; 556,433 um of wire; 0 router violations; 0 DRC violations in
the judged rules (the deck ran on 68 of the die's 338 windows, and 38,987
markers in 18 rules that stock blocks break too are not judged, as the
tool notes). runs/signoff.csv is this run's record.

Our own checks on the final database, all run by ``make signoff``::

  check-floorplan   SUMMARY  0 failed
  x-check           X AFTER RESET PASS (RTL and synthesized netlist; the
                    check read the synthesized netlist, not the final one)
  scan-flush        SCAN FLUSH PASS, 16 chains of 510 and 511 flops
  counts            55,948 standard cells, 3,465 hold cells (1,921 at scan
                    inputs, 132 at macro inputs, 1,412 other), 686 clock
                    buffers, 32 clock gates, 4,628 buffers, cell area
                    8,068.0 um2, utilization 57.7%;
                    PASS  slvt  8.6% (4,784 of 55,948);
                    PASS  clock_vt  0 SLVT cells drive clock nets
  clock-report      239.9 to 312.9 ps at SS, skew 73.0 ps, in every mode: ok

Clock against release2
----------------------

Our clock report over all 8,187 sinks, on the routed database before the
ECO (``base/6_final.odb`` with its SPEF) and after it (``eco/6_final.odb``),
in func, mbist and shift alike:

================  =========================  =========================
Corner            release2, before / after   release12, before / after
================  =========================  =========================
SS, min to max    279.3 to 354.5 / 344.1     239.9 to 312.9 / same
SS skew           75.2 / 64.8 ps             73.0 / 73.0 ps
FF, min to max    176.1 to 234.9 (after)     161.2 to 220.1 / same
FF skew           58.8 ps (after)            58.9 / 58.9 ps
SLVT clock cells  1 (root repeater) + 4      0
================  =========================  =========================

The ECO touches no clock cell (45 flavour swaps, all on data cells for
hold), so the tree is the same before and after it. The latest sink is
31.2 ps earlier than release2's after its clock ECO, and 41.6 ps earlier
than before it. Against release11 the tree is the same; the new buffers
moved some leaf wiring, and the latest sink is 0.6 ps later, the earliest
1.6 ps earlier.

==========================================  ===========  ==============================
Aim of release 1.1                          Aim          Run release12
==========================================  ===========  ==============================
Latest clock arrival at SS                  320 ps       312.9 ps, met
Skew at SS                                  60 ps        73.0 ps, missed (target 80 ps
                                                         met)
Tap outputs at SS and FF                    10 ps        no taps in the release tree;
                                                         spine 55.3 / 31.0 ps, missed
SLVT clock cells                            0            0, met
Hold cells at macro inputs                  about 300    132, met
Sign-off setup at SS                        +21.9 ps     +38.6 ps, met
Sign-off hold at FF                         +7.9 ps      +2.1 ps, missed (see below)
Clock-pin slew                              60 ps at TT  41.7 ps, met
Global-route overflow in the spine          0            0 after the main route; 1
                                                         gcell one track over after
                                                         the clock leaf splits, at
                                                         (31.4, 64.4) um in the
                                                         spine's band among the
                                                         counter banks
==========================================  ===========  ==============================

Worst paths
-----------

Setup at SS (func; the same in mbist), from the loader's
``u_cfg_loader.query_context[0]`` (clock 282.1 ps) through ``place9927``
(BUFx2 on 23 loads), ``place9926``, ``fanout14387`` (BUFx2 on 32 loads,
245 ps slew), an OR3x4, three placement buffers, ``fanout14236`` (BUFx2 on
32 loads, 228 ps slew), OA33x2, AND4x1 and NOR2x1 to
``lanes[0].u_lane.sr_data[34]/D`` at 1,413.8 ps, against its clock at
1,497.9 ps: slack +38.6 ps. The two ``fanout*`` buffers are the new fanout
split; each takes about 106 ps with its 32 loads. In release11 the worst
path was the ``cfg_valid`` input path at +52.5 ps.

Hold at FF (every mode), a configuration input::

  cfg_data[18] (in), at the reference register
  lanes[1].u_lane.u_matcher.bank_select[6] at 164.5 ps, hold11969 HB1xp67,
  input48 BUFx2 (RVT), AO21x1
  u_cfg_loader.in_data0[18]/D                       arrival 219.1 ps
  clock at its flop 201.2 ps (clkbuf_leaf_37_clk_regs, 24 loads),
  uncertainty 10 ps, hold 5.8 ps                    slack      +2.1 ps

The port budgets count from the reference register, and the loader's input
registers sit on a leaf that arrives 36.7 ps after it at FF. The ECO made
``input48`` RVT (hold -0.28 ps before the ECO); after its 45 swaps, 34
paths were still under its 8 ps margin with no cell left to swap. Hold at FF is therefore below
release2's +7.9 ps; in release11 it was +2.4 ps on an event-port input of
the same kind.

Cells
-----

==========================  ==========  ===========  ===========
Placed standard cells       release2    release11    release12
==========================  ==========  ===========  ===========
Total                       55,820      55,247       55,948
Clock tree buffers          703         686          686
Buffers                     3,916       3,938        4,628
Hold cells at scan inputs   1,857       1,917        1,921
Hold cells at macro inputs  258         132          132
Other hold cells            1,917       1,405        1,412
Cell area (um2)             8,014.3     7,975.0      8,068.0
==========================  ==========  ===========  ===========

Hand-off views
--------------

``make handoff`` wrote the views into build/handoff and its check passed in
1 min 56 s; ``make handoff-check-fault`` saw the check fail on a
wrong-corner model and a moved pin.

``signoff run signoff/coe_array.toml --release -j 8 -D variant=eco`` ran
every check again on the same build with the release bars and gave
``SIGNOFF PASS coe_array: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``; ``record`` (18 of 18 items) passed against the
runs/signoff.csv that ``make signoff`` had just written in the clone, which
the repository now holds.

What was not run or not met
---------------------------

- Skew at SS is 73.0 ps against the 60 ps aim, and hold at FF +2.1 ps
  against release2's +7.9 ps.
- The spine distribution is not the release tree (:doc:`clock-distribution`).
- One gcell is one track over in the spine's band after the clock leaf
  splits; the main global route had none, and detailed routing ended with
  0 violations.
- The fanout split uses the buffers that ``repair_design`` picks, BUFx2 on
  32 loads at worst; two of them lie on the worst setup path.
- Power in the mbist and shift modes is not measured.
- The FF clock reports and the SS report before the ECO were run after
  ``make signoff`` ended, on the same databases; ``make signoff`` runs the
  SS one on the final database.
