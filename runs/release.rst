Release run (``release``, 8dcabce)
==================================

The release run rebuilds the block from a fresh clone of 8dcabce with an
empty build folder (a link to a new folder under /var/cache), then makes the
views and runs sign-off's release bars. 8dcabce is the commit that ends the
flow changes of the scan order work (:doc:`scan-order`) and adds the pin
order file and ``make handoff``. Every step ran in order, each from the
committed files only:

=================================================  ==============  ============
Step                                               Wall time       Result
=================================================  ==============  ============
``make signoff SIGNOFF_FLAGS=--record``            157 min 44 s    exit 2, FAIL
``make handoff``                                   3 min 29 s      exit 0, PASS
``make handoff-check-fault``                       1 min 21 s      exit 0, PASS
``signoff run ... --release -j 8 -D variant=eco``  18 min 10 s     exit 1, FAIL
=================================================  ==============  ============

Sign-off
--------

The verdict lines of ``make signoff``::

  FAIL  electrical   16 of 19 items passed, 384 s
          fail slew/func/SS: 1 pins over; worst u_cfg_loader.tw_data[29]$_DFFE_PP_/SI 0.3314 ns (at most 0.32)
          fail slew/mbist/SS: 1 pins over; worst u_cfg_loader.tw_data[29]$_DFFE_PP_/SI 0.3314 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst u_cfg_loader.tw_data[29]$_DFFE_PP_/SI 0.3314 ns (at most 0.32)
  PASS  slack        54 of 54 items passed, 389 s
  PASS  clocks       15 of 15 items passed, 886 s
  PASS  ir           2 of 2 items passed, 1066 s
  PASS  drc          3 of 3 items passed, 1114 s
  PASS  mutants      2 of 2 items passed, 1174 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL coe_array (not signed off): 26 passed; failed: electrical; not applicable:
    lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone with no locked limits beside it, as in
every clean run. Sign-off's figures: setup +39.6 ps at SS in func and mbist,
+5,626.6 ps in shift; hold +32.0 ps at SS, +19.9 ps at TT and +5.4 ps at FF
in every mode; clock-pin slew 37.4 ps at TT; IR drop 2.33% on VDD and 2.40%
on VSS; power 77.8 mW on the workload (estimate); coverage 99.1% of lines and
96.5% of branches; mutants 27 of 30 and 18 of 20; 52,115 synthesized and
55,543 placed cells; 557,192 um of wire; 0 router violations.

The one miss is a scan hop. The scan order of 8dcabce took a strip's leaves
by clock arrival alone, so ``lanes[3].u_lane.wb_head[63]`` at (129.7, 6.6) um
drives the scan input of ``u_cfg_loader.tw_data[29]`` at (127.8, 116.5) um
besides its two functional loads, 110 um of wire from an SDFHx1. The flow's
slew repair after global route saw no pin over the limit, detailed routing
gave 380.3 ps, and the ECO's SLVT swap of the flop took it to 331.4 ps, where
no faster flavour is left::

  [INFO FLW-0951] lanes\[3\].u_lane.wb_head\[63\]$_DFFE_PP_: SDFHx1_ASAP7_75t_L -> SDFHx1_ASAP7_75t_SL (slew 380.3 ps)
  [WARNING FLW-0953] _04010_: slew 331.4 ps, no faster flavour of SDFHx1_ASAP7_75t_SL.

0c77df9 bounds the hops: a chain takes its leaves in bands of 12 um, north
through the west half of its strip and south through the east half, by clock
arrival inside a band. On run base's placement that shortens the scan wire
from 28,586 to 20,341 um and the longest hop to 76.4 um, for 260 more hold
cells after the tree (3,635). It has not been through a clean build yet
(variant so4 is the trial, :doc:`scan-order`).

Our own checks on the final database::

  check-floorplan   SUMMARY  0 failed (outline, pins and pin order, macros,
                    keep-outs, layers, supplies, 16 chains)
  x-check           X AFTER RESET PASS (RTL and synthesized netlist, with
                    and without MBIST; mbist_done at cycle 2570, mbist_fail
                    0; the check read the synthesized netlist, not the
                    final one)
  scan-flush        SCAN FLUSH PASS, 16 chains of 510 and 511, 623 shift cycles
  counts            55,543 standard cells, 3,692 hold cells (1,603 at scan
                    inputs, 252 at macro inputs, 1,837 other), utilization
                    57.4%; PASS  slvt  8.6% (4,782 of 55,543), limit 35.0%
  clock-report      275.9 to 348.8 ps at SS, skew 72.9 ps, in every mode: ok
                    (FF, CLOCK_CORNER=FF: 175.7 to 235.1 ps, skew 59.5 ps)

Worst paths
-----------

Setup at SS (func; the same path in mbist), an input path timed against the
clock of a loader register, as in cl2eco2::

  cfg_valid (in), 650 ps after u_cfg_loader.tag[0]/CLK at 317.2 ps   981.6 ps
  hold12588 HB1xp67, input104 BUFx2, NAND2x1, INVx1, AO21x2, AND2x2 (SLVT),
  place7240 BUFx5 (fanout 48), AO21x1, hold11637 HB1xp67
  u_cfg_loader.in_data0[34]/D                       arrival 1430.9 ps
  clock at its flop 1529.6 ps, uncertainty 40 ps, setup 19.1 ps
                                                    slack     +39.6 ps

Hold at FF (every mode), the head of chain 0. The new order puts the latest
leaf of each strip first, so the head flop is clocked 57 ps after the flop
that the scan input budget is measured from::

  scan_in[0] (in), 0 ps after lanes[4].u_lane.iq_head[45]/CLK at 174.5 ps
  hold11858 HB1xp67, input175 BUFx2 (RVT, swapped by the ECO), hold11859 HB1xp67
  u_counter_unit.g_bank[0].u_bank.read_operand[15]/SI  arrival 252.5 ps
  clock at its flop 231.8 ps, uncertainty 10 ps, hold 5.4 ps
                                                    slack      +5.4 ps

Clock ECO
---------

Clock insertion at SS over all 8,187 sinks, from our clock report on the
routed database before the ECO (``base/6_final.odb`` with its SPEF) and
after it (``eco/6_final.odb``):

==========  ========================  ========================
Mode        Before the ECO            After the ECO
==========  ========================  ========================
func        275.9 to 348.8 ps, 72.9   275.9 to 348.8 ps, 72.9
mbist       275.9 to 348.8 ps, 72.9   275.9 to 348.8 ps, 72.9
shift       275.9 to 348.8 ps, 72.9   275.9 to 348.8 ps, 72.9
==========  ========================  ========================

No sink was later than the ECO's 350 ps, so its clock step swapped no cell.
It swapped five cells in all: the flop above for slew, and four for hold
(``input175``, ``input181``, ``lanes[0].u_lane.iq_tail[56]`` and
``place7996`` to RVT). In cl2 the same tree read 365.4 ps before its ECO and
348.7 ps after, with four clock cells swapped to SLVT (clkbuf_far_0, two
lanes[0] issue-queue buffers and that queue's clock gate). Both runs meet
350 ps by about 1 ps, so the clock target has almost no margin; the far-sink
buffers of lanes[0]'s issue queue are the late end of the tree in both.

Hand-off views
--------------

``make handoff`` wrote the 12 views and the manifest into build/handoff
(source database SHA-256 3c659228...) and its check passed. From its
summary::

  PASS  order/centre      order agrees with the database on every port, largest offset 0.0000 um
  PASS  lef/supply        VDD has every strap above M7 (M8 6, M9 12)
  PASS  lef/obstruction   M4 covers the die but 3.136 um2 kept open around its 198 pins
  PASS  sdc/shift         reads on its own in sta, clk 10000 ps
  PASS  timing/ss/setup   151 ports, worst +0.001 ps at cfg_data[31]
  PASS  timing/ss/clock_to_output/max 194 ports, worst -0.001 ps at wr_data[20]
  PASS  timing/ff/setup   151 ports, worst -2.690 ps at rst_n
  PASS  timing/ff/hold    151 ports, worst +0.000 ps at cfg_data[0]
  handoff check: verdict PASS (0 failed)

The slow and fast SPEF are one extraction (the kit has one rule set), as the
manifest says. ``make handoff-check-fault`` then checked the views with the
FF model put in place of the SS one and ``ev0_valid`` moved 2.16 um in the
LEF, and passed because the check failed both::

  FAIL  timing/ss/setup   151 ports, worst -110.395 ps at cfg_valid
  FAIL  timing/ss/clock_to_output/max 194 ports, worst -265.390 ps at wr_data[109]
  FAIL  lef/centre        ev0_valid: lef (0.042, 119.628), database (0.042, 117.468)

Release bars
------------

``signoff run signoff/coe_array.toml --release -j 8 -D variant=eco`` ran
every check again on the same build, with the release bars::

  FAIL  electrical   16 of 19 items passed, 336 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF FAIL coe_array (not signed off): 27 passed; failed: electrical; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults

The same pin fails, and ``record`` passes: the run's figures lie within 2%
of the runs/signoff.csv that ``make signoff`` wrote. Release 1.0 is tagged on
8dcabce as not signed off, with that row in signoff/pending.

What was not run
----------------

- The flow of 0c77df9 (bounded scan hops) has had no clean build. Its trial
  from run base's placement (so4) is recorded in :doc:`scan-order`.
- ``lock`` does not apply in a clone with no locked limits beside it.
