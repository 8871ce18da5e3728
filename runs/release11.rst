Release run (``release11``, 8a016f3)
====================================

The release run of 1.1 rebuilds the block from a fresh clone of 8a016f3
with an empty build folder (a link to a new folder under /var/cache). The
clone sits beside a copy of the locked limits, so sign-off's ``lock`` check
is judged. 8a016f3 carries the clock distribution of de765c5
(:doc:`clock-distribution`) and the global-route hook that lets the
incremental route after the clock leaf splits end with congestion. Every
step ran in order, each from the committed files only, at 8 threads:

=================================================  ==============  =============
Step                                               Wall time       Result
=================================================  ==============  =============
``make signoff SIGNOFF_FLAGS=--record``            101 min 46 s    exit 2, FAIL
``make handoff``                                   2 min 3 s       exit 0, PASS
``make handoff-check-fault``                       49 s            exit 0, PASS
``signoff run ... --release -j 8 -D variant=eco``  13 min 2 s      exit 1, FAIL
=================================================  ==============  =============

``.ci/run`` passed in another fresh clone of 8a016f3 with an empty HOME,
run beside the first step, in 13 min 29 s.

The clean build repeats the trials: its placement is that of release2 and
its clock-tree database that of trial b2 (same SHA-1), and its global-route
database that of b2 with the hook of 290dc80, which changes only a log line.

Release 1.1 is therefore not signed off. ``make signoff`` ran to its end,
with every check of ours passing, and sign-off failed on one check.

Sign-off
--------

The verdict lines of ``make signoff`` (lines of passing items and most notes
left out)::

  PASS  lock         3 of 3 items passed, 0 s
  FAIL  electrical   16 of 19 items passed, 221 s
          fail slew/func/FF: 7 pins over; worst _87031_/A2 0.3246 ns (at most
          0.32), _87035_/A2 0.3242 ns (at most 0.32)
          fail slew/mbist/FF: (the same 7 pins)
          fail slew/shift/FF: (the same 7 pins)
  PASS  slack        54 of 54 items passed, 224 s
  PASS  clocks       15 of 15 items passed, 391 s
  PASS  routing      6 of 6 items passed, 526 s
  PASS  drc          3 of 3 items passed, 680 s
  SIGNOFF FAIL coe_array (not signed off): 27 passed; failed: electrical;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` is judged for the first time in a clean run and passes. The seven
pins are all loads of ``net7121`` (``place7138``, a BUFx10 on 72 loads
within 16 um, in the spine near x 183 um). After detailed routing the ECO
read up to 327.4 ps on them; it made the driver SLVT and had no faster
flavour left, and sign-off read 324.6 ps at FF. A second net, ``net8626``
(a BUFx5 on 23 loads over 51 um), read 325.8 ps before the ECO and
316.4 ps after it. Global route had both under the flow's repair target of
256 ps (20% margin), so neither was repaired there.

Sign-off's other figures: setup +52.5 ps at SS in func and mbist, +5,718.8 ps
in shift; hold +30.4 ps at SS, +15.3 ps at TT and +2.4 ps at FF in every
mode; clock-pin slew 43.4 ps; clock skew 54.9 ps and port registers within
21.2 ps of the mean clock arrival (265.3 ps at SS, 208.9 ps at TT, 178.3 ps
at FF); IR drop 2.4% (16.8 mV, estimate); power 77.7 mW on the workload
(estimate), of which the clock 4.02 mW (release2: 4.14 mW); coverage 99.1%
of lines and 96.5% of branches; mutants 27 of 30 and 18 of 20; 52,115
synthesized and 55,247 placed cells; 550,879 um of wire; 0 router
violations; 0 DRC violations in the judged rules.

Our own checks on the final database, all run by ``make signoff``::

  check-floorplan   SUMMARY  0 failed
  x-check           X AFTER RESET PASS (RTL and synthesized netlist; the
                    check read the synthesized netlist, not the final one)
  scan-flush        SCAN FLUSH PASS, 16 chains of 510 and 511 flops
  counts            55,247 standard cells, 3,454 hold cells (1,917 at scan
                    inputs, 132 at macro inputs, 1,405 other), 686 clock
                    buffers, 32 clock gates, cell area 7,975.0 um2,
                    utilization 57.4%; PASS  slvt  8.7% (4,781 of 55,247);
                    PASS  clock_vt  0 SLVT cells drive clock nets
  clock-report      241.5 to 312.3 ps at SS, skew 70.8 ps, in every mode: ok

Clock against release2
----------------------

Our clock report over all 8,187 sinks, on the routed database before the
ECO (``base/6_final.odb`` with its SPEF) and after it (``eco/6_final.odb``),
in func, mbist and shift alike:

================  =========================  =========================
Corner            release2, before / after   release11, before / after
================  =========================  =========================
SS, min to max    279.3 to 354.5 / 344.1     241.5 to 312.3 / same
SS skew           75.2 / 64.8 ps             70.8 / 70.8 ps
FF, min to max    176.1 to 234.9 (after)     162.7 to 220.7 / same
FF skew           58.8 ps (after)            58.0 / 58.0 ps
SLVT clock cells  1 (root repeater) + 4      0
================  =========================  =========================

The ECO touches no clock cell, so the tree is the same before and after it.
The latest sink is 31.8 ps earlier than release2's after its clock ECO, and
42.2 ps earlier than before it.

==========================================  ===========  ==============================
Aim of release 1.1                          Aim          Run release11
==========================================  ===========  ==============================
Latest clock arrival at SS                  320 ps       312.3 ps, met
Skew at SS                                  60 ps        70.8 ps, missed (target 80 ps
                                                         met)
Tap outputs at SS and FF                    10 ps        no taps in the release tree;
                                                         spine 55.3 / 31.0 ps, missed
SLVT clock cells                            0            0, met
Hold cells at macro inputs                  about 300    132, met
Sign-off setup at SS                        +21.9 ps     +52.5 ps, met
Sign-off hold at FF                         +7.9 ps      +2.4 ps, missed (see below)
Clock-pin slew                              60 ps at TT  43.4 ps, met
Global-route overflow in the spine          0            0 after the main route; 9 of
                                                         22 gcells one track over after
                                                         the clock leaf splits
==========================================  ===========  ==============================

Worst paths
-----------

Setup at SS (func; the same in mbist), the ``cfg_valid`` input path of
release2, 650 ps after the reference register
``u_cfg_loader.in_data0[58]`` at 287.2 ps, through ``input104``, NAND2x1,
INVx1, AO21x2, AND2x2 and ``place7240`` (BUFx5 on 48 loads) to
``u_cfg_loader.in_data0[20]/D`` at 1,373.9 ps, against its clock at
1,494.1 ps: slack +52.5 ps.

Hold at FF (every mode), an event-port input::

  ev0_data[23] (in), at the reference register lanes[0].u_lane.wb_head[11]
  at 163.9 ps, hold11423 HB1xp67, input120 BUFx2 (RVT), hold11424 HB1xp67,
  AO21x1
  u_counter_unit.u_port0.port_data[23]/D            arrival 232.8 ps
  clock at its flop 214.4 ps (clkbuf_leaf_19_clk_regs, 21 loads),
  uncertainty 10 ps, hold 6.0 ps                    slack      +2.4 ps

The port budgets count from the mean clock arrival, and the event-port
registers of counter port 0 sit on a leaf that arrives 50 ps after the
reference register at FF, so their inputs have little hold margin. The ECO
found 42 such paths under its 8 ps margin with no cell left to swap (each
already has two HB1xp67 and an RVT input buffer). Hold at FF is therefore
below release2's +7.9 ps.

Cells
-----

==========================  ==========  ===========
Placed standard cells       release2    release11
==========================  ==========  ===========
Total                       55,820      55,247
Clock tree buffers          703         686
Hold cells at scan inputs   1,857       1,917
Hold cells at macro inputs  258         132
Other hold cells            1,917       1,405
Cell area                   8,014.3     7,975.0 um2
==========================  ==========  ===========

Hand-off views
--------------

``make handoff`` wrote the views into build/handoff and its check passed in
2 min 3 s; ``make handoff-check-fault`` saw the check fail on a wrong-corner
model and a moved pin.

``signoff run signoff/coe_array.toml --release -j 8 -D variant=eco`` ran
every check again on the same build with the release bars and gave
``SIGNOFF FAIL coe_array (not signed off): 28 passed; failed: electrical``,
the same seven pins; ``record`` passed against the runs/signoff.csv that
``make signoff`` had just written in the clone. The repository keeps
release2's runs/signoff.csv, the record of the signed-off release.

What was not run or not met
---------------------------

- The clean build is not signed off: seven pins at FF over the slew limit
  by up to 4.6 ps, and no fix has passed yet (see the trial below).
- Skew at SS is 70.8 ps against the 60 ps aim, and hold at FF +2.4 ps
  against release2's +7.9 ps.
- The spine distribution is not the release tree (:doc:`clock-distribution`).
- Power in the mbist and shift modes is not measured.
- The FF clock report was run after ``make signoff`` ended, on the same
  databases; ``make signoff`` runs the SS one.

Trial of a slew fix (b3)
------------------------

One more slew repair after global route at a 35% margin (1a818f7) was run
from this build's clock-tree database. It inserted 238 buffers in 141 nets
at global route, detailed routing ended with 0 violations, and the ECO on
the routed database then read the same pins of ``net7121`` worse: up to
346.4 ps before the ECO and 343.5 ps after it (seven pins still over). The
repair did not touch that net, whose slew on global-route parasitics stays
under even 208 ps, while its routing changed. The change was reverted
(e093638). The next attempt should split ``net7121`` by fanout before
routing, and then needs a clean ``make signoff``.

That split is e546af1 (a fanout limit of 32 loads in the slew repair after
global route); its clean build, run release12, is signed off
(:doc:`release12`).
