Releases
========

Release 1.2 (in progress, not signed off)
-----------------------------------------

Release 1.2 adds request kind 6, CANCEL (*Interface*, section Cancel), as a
functional ECO on release 1.1's final database, with its own sign-off
configuration (``signoff/coe_array_cancel.toml``). It has no release commit
yet. State at runs cancel2, xfinal2 and xcontrol (runs/cancel-eco.rst,
runs/xcontrol.rst):

- Done: the RTL, testbench, reference-model and message-model patches in
  ``eco/``; the ECO's bench on the patched copy (lock, design, bench pass);
  the models with CANCEL (no error, five bad variants caught); the splice
  (all 9,885 endpoints proved equal to the new synthesis); placement with
  every other instance locked (setup +8.8 ps after repair of the new cells);
  detailed route of the 3,504 changed nets to 0 violations.
- Not done: after the route, the unrouted-net check found new nets of the
  splice without wires (runs xfinal2 and xcontrol: 1,000 named), so
  the hold and slew ECO stage, the frozen table, the
  sign-off of ``coe_array_cancel``, our own checks on the ECO database and the
  release run have not been run.

Release 1.1
-----------

Release 1.1 is commit e546af1. It changes the clock distribution and one
step of the flow after global route, and nothing else: the RTL (frozen at
f250c00), the testbench, the constraints and the outline are those of
release 1.0. Its figures are from run release12, the clean build of that
commit (runs/release12.rst).

What changed:

- The clock tree is the tree builder's from the pin, with the clock gates
  resized to ICGx4 LVT, no SLVT clock cell, and our own balance in place of
  the builder's delay buffers: the gates of the latest gated trees move up
  the tree, and early subtrees are padded at their roots
  (runs/clock-distribution.rst).
- The ECO has no clock step. It swaps only data cells, for hold and slew.
- The slew repair after global route also splits every signal net with
  more than 32 loads (``COE_GRT_MAX_FANOUT``). The first clean build of
  1.1 (run release11, commit 8a016f3) failed sign-off on seven pins of one
  net of 72 loads, whose routed wire global-route parasitics had
  undervalued (runs/release11.rst, runs/release12.rst).
- The plan's spine distribution (trunk, eight taps, feed) is built by
  ``flow/cts.tcl`` and selectable with ``COE_CLOCK_TREE=spine``. It missed
  the insertion target in six variants and is not the release tree.
  ``COE_CLOCK_TREE=stock`` gives release 1.0's tree for comparison.
- ``make clock-stage-table`` measures a trunk stage; ``make clock-report``
  has a row per tap of the spine; ``make counts`` fails on any SLVT cell
  that drives a clock net.

Results
~~~~~~~

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of e546af1, with
an empty build folder and the locked limits beside it, gave ``SIGNOFF PASS``
on ``coe_array`` in 95.8 minutes on eight threads: 28 checks pass, ``lock``
among them, six are not applicable (frozen, antenna, rebuilt, levels,
faults, record), and record wrote runs/signoff.csv. Our own checks passed on
the final database; the X-after-reset check among them read the synthesized
netlist, not the final one. ``make handoff`` built the views from it and its check
passed; ``make handoff-check-fault`` saw the check fail on both bad inputs.
``signoff run --release`` on the same build gave ``SIGNOFF PASS`` (29
passed, record included).

Run xcontrol, the same command from a fresh clone of 09fa91a
(runs/xcontrol.rst), rebuilt byte-identical global-route and routed
databases and gave ``SIGNOFF PASS`` on ``coe_array`` again, 28 passed with
``lock`` judged, and every check of ours passed on the final database,
among them the X-after-reset check on the final netlist.

=============================  ===========================================
Figure                         Run release12
=============================  ===========================================
Setup at SS                    +38.6 ps, func and mbist
Hold                           +28.4 ps at SS, +15.7 ps at TT, +2.1 ps at
                               FF, every mode
Shift setup at SS              +5,718.4 ps at 10 ns
Slew                           0 pins over 320 ps, 300.6 ps at worst
Clock insertion at SS          239.9 to 312.9 ps, skew 73.0 ps
Clock insertion at FF          161.2 to 220.1 ps, skew 58.9 ps
Clock-pin slew at TT           41.7 ps
SLVT clock cells               0
Power on the workload          77.7 mW, clock 4.02 mW (estimate)
Static IR drop                 2.4% (16.8 mV) (estimate)
Coverage                       99.1% of lines, 96.5% of branches
Mutants                        27 of 30, 18 of 20 in control logic
Placed standard cells          55,948, 3,465 hold cells (132 at macro
                               inputs)
=============================  ===========================================

Known limits
~~~~~~~~~~~~

- Skew at SS is 73.0 ps, inside the 80 ps target but above the release's
  60 ps aim.
- Hold at FF is +2.1 ps, on the configuration inputs of the loader, whose
  leaf arrives 36.7 ps after the budget's reference register at FF; the ECO
  had no cell left to swap there. Release 1.0 had +7.9 ps.
- The plan's spine distribution missed the insertion target in every
  variant and is not the release tree (runs/clock-distribution.rst); the
  aim of tap outputs within 10 ps is therefore not met by the release tree,
  which has no taps.
- After the clock leaf splits at global route, one gcell in the spine's
  band is one track over; detailed routing ended with 0 violations.
- The fanout split uses the buffers that ``repair_design`` picks, BUFx2 on
  32 loads at worst, and two of them lie on the worst setup path.
- The limits of release 1.0 below that do not concern the clock still
  apply.

Release 1.0
-----------

Release 1.0 is commit 6ae1059. It holds the collective
offload engine array as the adapter takes it: the frozen RTL of f250c00, the
flow that builds it to GDS, the sign-off configuration and the hand-off
views that ``make handoff`` writes. Its figures are from run release2, the
clean build of that commit (runs/release2.rst).

The first release candidate, 8dcabce, failed sign-off in its clean build
(run release, runs/release.rst) on the slew of one scan input. The flow was
fixed at its cause (0c77df9, scan hops bounded), 6ae1059 removed the
pending row, and its clean build passed.

Configuration
~~~~~~~~~~~~~

=============================  ===========================================
Item                           Value
=============================  ===========================================
Lanes (``NUM_LANES``)          6, eight contexts and 256 tasks each
SRAM macros                    16: 12 ``fakeram_256x64`` task SRAMs, 4
                               ``fakeregfile_128x64`` counter SRAMs
Counters                       1,024 of 32 bits in four two-port banks
Clock                          ``clk``, 800 MHz (1,250 ps); shift at 10 ns
Outline                        die 252.72 x 126.36 um, core 248.40 x
                               124.20 um
Standard cells                 55,820 placed
Scan                           16 chains of 510 and 511 flops
Supplies                       VDD and VSS on M8 and M9
=============================  ===========================================

Results
~~~~~~~

``make signoff`` from a fresh clone of 6ae1059 gave ``SIGNOFF PASS`` on
``coe_array`` in 149.1 minutes on eight threads: 27 checks pass, six are
not applicable (lock in a clone, frozen, antenna, rebuilt, levels, faults),
and record wrote runs/signoff.csv. Our own checks passed on the final
database. ``make handoff`` built the views from it and its check passed.
``signoff run --release`` on the same build gave ``SIGNOFF PASS`` (28 passed, record included).

=============================  ===========================================
Figure                         Run release2
=============================  ===========================================
Setup at SS                    +21.9 ps, func and mbist
Hold                           +21.2 ps at SS, +7.9 ps at FF,
                               every mode
Shift setup at SS              +5,674.0 ps at 10 ns
Slew                           0 pins over 320 ps, 288.2 ps at worst
Clock insertion at SS          279.3 to 344.1 ps, skew 64.8 ps
Clock insertion at FF          176.1 to 234.9 ps, skew 58.8 ps
Clock-pin slew at TT           35.5 ps
Power on the workload          77.8 mW (estimate)
Static IR drop                 2.33% on VDD, 2.40% on VSS (16.8 mV) (estimate)
Coverage                       99.1% of lines, 96.5% of branches
Mutants                        27 of 30, 18 of 20 in control logic
=============================  ===========================================

Known limits
~~~~~~~~~~~~

- Clock insertion meets 350 ps by 5.9 ps (344.1 ps at SS), and only through
  the ECO's four SLVT clock cells on lanes[0]'s issue-queue tree; before
  them the routed tree reads 354.5 ps.
- The clock tree is the stock tree builder's, with our own steps for the
  SRAM clock pins, root padding, far sinks, leaf slew and an SLVT clock ECO.
  The plan's trunk and H-tree were built and missed the skew target
  (runs/cts-tree.rst).
- Hold at FF is +7.9 ps, on the tail-to-head copies of lanes[0]'s issue
  queue: their launch leaf is split after global route, after the last hold
  repair, and the ECO's clock step speeds that tree; the ECO had no cell
  left to swap on the worst path.
- Setup is +21.9 ps at SS, on the ``cfg_valid`` input path, which the port
  budget of 650 ps leaves little room.
- The block places 55,820 standard cells against the requirement's
  estimate of about 48,000, and has 16 macros against its 20, because six
  lanes is the fewest the sizing rule allows (*Plan*, Size).
- SRAM timing, power and IR drop rest on the platform's abstract macro
  models, which have a typical view only, and MBIST runs on our behavioural
  SRAM models. Those figures are estimates.
- The kit has one set of extraction rules, so the slow and fast SPEF views
  are the same extraction.
- The kit has no LVS deck and no antenna rules: sign-off's lvs traced the
  GDS metal to the cells' pins and extracted no device, and antenna is not
  applicable.
- The Liberty models carry no derate, and their clock-to-output tables are
  fitted at the 4 fF load of the constraints (*Integration*, Views).
- The mode constraint files set the port budgets through a procedure of the
  sign-off tool (``/opt/signoff/sdc.tcl``).
- Power is measured in func on the workload only; mbist and shift power are
  not measured.
