Clock distribution for release 1.1
==================================

Release 1.0 met the 350 ps insertion target only through the ECO's four SLVT
clock cells (354.5 ps routed before them). For release 1.1 we measured a
trunk stage, built the plan's spine distribution by script, and tried it in
the variants below. It missed the insertion aim by about 90 ps or more in
every form. The release tree is the tree builder's from the pin, with LVT
clock gates of the ICGx4 class, no SLVT cell, and our own balance in place of
the builder's delay buffers. Every figure here is from
``scripts/clock_report.tcl`` or the flow log, at SS with propagated clocks,
late derate and placement parasitics, on the six-lane placement of run
release2 (identical in every variant), unless a row says otherwise.

Trunk stage
-----------

``make clock-stage-table`` (``scripts/clock_stage_table.tcl``) draws chains
of identical LVT buffers joined by straight wires on M6 or M7, with a
grounded neighbour on each side at the default spacing (0.032 um) or at the
clock rule's double spacing (0.064 um), extracts them with the kit's rules
and times the middle stage at SS and FF. Extracted R is 11.9 ohm/um on M6 and
12.5 ohm/um on M7 with either rule. C is 0.267 fF/um with neighbours at the
default spacing and 0.160 fF/um at the clock rule's. A few rows of the
table (stage delay in ps, output slew in ps in parentheses):

=====================  ======  =============  ============  ============
Cell, layer            Rule    80 um          100 um        120 um
=====================  ======  =============  ============  ============
BUFx16f, M6            clock   38.2 (32.6)    44.4 (42.9)   50.9 (54.9)
BUFx16f, M7            clock   38.9 (33.8)    45.3 (44.7)   52.2 (57.4)
BUFx24, M7             clock   44.7 (32.6)    51.0 (42.8)   58.1 (55.0)
BUFx12, M7             clock   45.7 (34.7)    52.4 (45.2)   59.8 (57.7)
BUFx16f, M7            default 47.6 (48.5)    57.0 (65.7)   67.7 (86.0)
=====================  ======  =============  ============  ============

BUFx16f is about 6 ps a stage faster than BUFx24, whose input takes twice
the capacitance, and the clock rule saves about a fifth. The trunk was set to
BUFx16f LVT with stages of at most 100 um (``COE_TRUNK_CELL``,
``COE_TRUNK_STAGE``), which keeps the slew near 43 ps. The table leaves out
wires crossing above and below, so routed C is somewhat higher.

Budget and the spine as built
-----------------------------

``COE_CLOCK_TREE = spine`` builds the plan's distribution in
``flow/cts.tcl``: a BUFx16f trunk from the pin north to the spine and east to
a root at (135.58, 63.18), two branch buffers at x 69.87 and 194.62 with
127.3 um of wire from the root to every tap, and eight taps (collar centres
at half the row height, counter-bank channels 31 um off the spine centre).
The clock gates sit at the centre of their flops and hang on the nearest
tap, the free flops likewise, and the builder works below the taps. The
router chooses the trunk's layers; no layer is forced. The committed
defaults are those of run sp7 below (no buffer at the pin, BUFx24 taps).

The latest gated flop of the spine as first built with the feed kept from
the builder (run sp6, before the post-CTS steps), read with
``report_checks -format full_clock_expanded``, against the stage budget of
the plan's review (case C1):

============================  =============  ==========
Stage                         Budget (ps)    sp6 (ps)
============================  =============  ==========
Port driver                   29             7.2
Trunk                         39 + 43        26.9 + 51.4
Root                          65             54.9
Feed branch                   none           46.7
Tap                           50             50.7
Builder levels above the gate none           24.4 + 24.1
Clock gate (ICGx4 LVT)        37             37.5
Gated tree                    61             40.6 + 36.6 + 32.9 + 46.7
Total                         about 324      480.6
============================  =============  ==========

The stages cost what the table says, but the path has five more of them than
the budget: the branch that balances the feed, two levels that the builder
puts between a tap and a gate, and two more levels inside the gated tree.
The taps alone come out at 231 to 238 ps, by which time the release tree
has driven its gates. That leaves about 110 ps for the levels below a tap, a
gate and its gated tree, which took 150 to 240 ps in every variant.

=========  ==========================================  ===========================
Run        Change                                      Result (SS)
=========  ==========================================  ===========================
sp2        the plan as written: tap nets to the        no tree below any gate;
           builder with ``-clk_nets``                  352 flops on one ICGx4,
                                                       736 ps
sp3        the builder finds the clock from the pin    it also treated the root
                                                       and branch nets as clock
                                                       nets and added four
                                                       stages above the taps,
                                                       542 ps
sp6        sp3 with the feed nets skipped              480.6 ps; taps 237.8 ps
sp5        sp6 with the root driving the taps          475.1 ps; the far tap's
           directly                                    input 118.6 ps late
sp7        no buffer at the pin, BUFx24 taps, leaf     474.5 ps; taps 231 ps
           clusters of 30 within 60 um
sp9        sp7 with far gated flops held off and       439.6 ps before the
           joined after the build                      post-CTS steps
sp12       sp7 with the release tree's post-CTS        384.8 to 595.7 ps, skew
           steps (below) and tap padding               210.9 ps; tap outputs
                                                       344.6 to 370.6 ps
=========  ==========================================  ===========================

The taps themselves, from the per-tap rows of ``make clock-report``:

===================  ==================  ==================  ========  =======
Tap                  sp6 out, SS (ps)    sp6 out, FF (ps)    Far (um)  Sinks
===================  ==================  ==================  ========  =======
clk_tap_north_42     261.6               173.7               74.3      1,557
clk_tap_south_42     219.7               148.6               91.4      810
clk_tap_north_98     261.4               173.9               66.2      1,356
clk_tap_south_98     256.9               169.5               74.9      1,227
clk_tap_north_162    237.8               159.9               117.7     1,593
clk_tap_south_162    275.0               179.6               69.2      1,624
clk_tap_north_227    234.8               158.1               none      0
clk_tap_south_227    229.8               153.4               none      0
===================  ==================  ==================  ========  =======

The feed gives every tap the same wire, but the tap outputs spread 55.3 ps at
SS and 31.0 ps at FF, because each tap drives a different wire to the
builder's first buffer at the centre of its sinks. The placement put no flop
east of x 200 um, so the two taps of lane column 2 have no flop or gate in
sp6 and drive only the SRAM buffers of lanes 2 and 5 once those are in (and
two gates in sp12). The farthest sink is 117.7
um from its tap under the north tap of column 1, where a gate's far flops
hang. Tap padding (sp12) then brought the taps' latest sinks within 19.4 ps
of each other at SS, but it chases the latest tap round by round and lifted
every tap output to 344.6 to 370.6 ps. The spine stays in the flow and can
be selected for comparison.

Release tree
------------

``COE_CLOCK_TREE = builder`` hands the builder every sink on the port net,
as release 1.0 did, with these changes:

- The clock gates are resized to ICGx4 LVT before the build
  (``COE_GATE_CELL``). The builder moves each gate to the centre of its
  flops.
- The builder's repair of the long net from the pin is left out. In release
  1.0 it put a BUFx12f SLVT there.
- After the build, the builder's delay buffers are removed. They padded the
  free flops and early gated trees up to its own estimate of the latest
  gated tree, which overshot by 20 to 60 ps in runs st5 and st9.
- While the latest subtree sits behind a clock gate, the gate moves one level
  up the tree that feeds it (``coe_gate_promote``). A move stays only if the
  gate's own latest flop comes earlier and the latest of the whole tree does
  not rise by more than 3 ps.
- Every subtree (behind a gate, or the free register tree) that is more than
  40 ps early gets delay buffers at its root's input, one a round
  (``coe_clock_balance``). Pads at a 10 ps margin overshot and lifted the
  latest subtree round by round (run st13, 379 to 445 ps).

On run b2 (the committed flow), the gates of lanes[0]'s issue-queue tail,
all six matchers, three write-back buffers and two other issue-queue tails
moved up, 13 moves in all, and the latest subtree went from 374.9 to
347.1 ps. Two subtrees were then padded.

==========================================  ==============  ======  ===========
Tree, at the clock tree stage               SS min to max   Skew    FF min to max
==========================================  ==============  ======  ===========
release 1.0 tree (run so4)                  300.2 to 369.3  69.2
stock with ICGx4, SLVT repeater (st1)       282.9 to 357.5  74.5    183.7 to 241.2
stock with ICGx4, no SLVT (f1)              276.6 to 376.5  100.0
LVT repeater, own balance (st14)            299.4 to 377.0  77.6
builder, own balance, promotion (b2)        276.6 to 346.4  69.8    185.5 to 243.0
==========================================  ==============  ======  ===========

Tried and dropped on the way:

- An LVT repeater half way from the pin to the centre of the sinks, in place
  of the SLVT one. It adds a full stage, and the builder padded around it:
  414 ps before the post-CTS steps (run f2).
- Far gated flops held off the builder and joined after the build, fed from
  the gated tree's first level (run st8, 407.6 ps) or from a driver beside
  the gate (runs st14 and f11, 379 ps). The long wire to them costs what the
  levels save.
- Clock gates held off the builder and hung on the register tree after it
  (run st18). With every gate on the root net for the first measurement,
  the root slowed by 80 ps.
- ``-delay_buffer_derate 0`` and ``-balance_levels`` changed nothing in the
  build (runs st11, st12), and larger clusters for gates or leaves were
  within 5 ps (runs st15 to st17).

At global route (run b2, on global-route parasitics)
----------------------------------------------------

The main global route of the committed flow ends with no overflow (M6 30.3%
used, M7 2.1%). The hook then finds no pin over the slew limit, repairs
timing once more and splits two clock leaves over 50 ps at SS (56.3 and
70.0 ps, both in issue-queue tail trees). The incremental route after the
splits left 22 gcells one track over, 9 of them in the spine, which stopped
the stage with GRT-0116 in the first trial. The hook now allows it and logs
the count (8a016f3, and 290dc80 for the log line), and detailed routing is
judged by its own violation count. The stage ends with setup +18.0 ps and
hold +8.0 ps (flow's margin 15 ps), no pin over the slew limit, and a worst
register clock-pin slew of 49.3 ps at SS. The global-route database of run
b2 is byte-identical before and after 290dc80.

Run release12 (e546af1) has the same tree and adds a fanout limit to the
hook's slew repair: 390 nets over 32 loads are split by 511 buffers before
the timing repair, and the clock leaf splits are the same two. The
incremental route after them leaves 1 gcell one track over, at (31.4,
64.4) um in the spine's band among the counter banks; the stage ends with
setup +8.8 ps and hold +5.2 ps on global-route parasitics (trial fa, whose
global-route database the clean build repeats byte for byte). Routed and
extracted, the clock reads 239.9 to 312.9 ps at SS (skew 73.0 ps) and 161.2
to 220.1 ps at FF (skew 58.9 ps) in every mode, before and after the ECO
(:doc:`release12`).

Cells at the clock tree stage (run b2, ``make counts``): 54,986 placed,
684 clock buffers, 3,245 hold cells (1,801 at scan inputs, 131 at macro
inputs, 1,313 others), SLVT 8.7%, and no SLVT cell drives a clock net.
