Clock tree
==========

The clock tree was built on the six-lane placement (``lanes6``, 3,347 free
flops, 32 clock gates with 4,820 flops behind them, 20 SRAM clock pins) in
two ways: the stock tree builder from the pin, and the trunk and H-tree of
the plan with the tree builder below its taps. Every figure is from
``scripts/clock_report.tcl`` at SS with propagated clocks and placement
parasitics, before timing repair, in the func mode. The mbist and shift
modes read the same figures to 0.1 ps.

SRAM clock pins
---------------

In every run the SRAM clock pins are taken off ``clk`` before the tree and
put back after it (``flow/cts.tcl`` and ``flow/post_cts.tcl``). The first
attempt hung each pin on the nearest leaf net. Four task SRAMs of lanes 1 and
2 then shared one leaf 80 um away, and the late one was the worst sink::

  clkbuf_leaf_97_clk_regs/Y (BUFx16f_ASAP7_75t_L)   11  128.7   78.9   50.6  399.3
  lanes[2].u_lane.u_hi_sram.u_macro/clk (fakeram_256x64)     326.2  143.8  543.1

Each macro now gets a leaf buffer of its own beside its clock pin, driven
from the net that feeds the nearest leaf buffer. That took the latest sink
from 543 to 433 ps and the skew from 187 to 76 ps on the same tree.

Trunk and H-tree
----------------

The hook builds three BUFx24 on the trunk (at the pin, at mid-height and at
the core centre), one BUFx24 on each branch and eight BUFx16f taps in the
spine, and hands the tap nets and the 32 gated nets to the tree builder with
``-clk_nets``. The clock gates hang on the branch nets, level with the taps.

The tree builder moves the driver of every net it is given to the middle of
that net's sinks, so the taps and gates first ended up 20 to 60 um from where
they were put, and the taps differed by 45 ps. Holding them FIRM during the
build kept them in place, but the trees below the taps then took 110 to
170 ps, and the gated trees started from the spine instead of from their
flops::

  clk_trunk_2/Y                                       177.3
  clk_branch_east/Y                                   227.9
  clk_tap_east_north_0/Y                              309.7
  lanes[4].u_lane.u_matcher.u_fields_gate.u_icg/GCLK  374.0
  lanes[4] matcher flops                              525.4 to 541.9

A buffered stage with 60 um of wire costs 30 to 50 ps at SS here, not the
0.44 ps/um that the plan assumed, so the taps alone sit at 270 to 310 ps.
The hand-built tree was not made to work in the time, and we fell back to
the stock builder, which gives the better skew and the lower insertion
delay.

Results
-------

============================================  ======  ======  =====
Tree                                          Min ps  Max ps  Skew
============================================  ======  ======  =====
stock, SRAM pins on the nearest leaf          356.5   543.1   186.6
stock, one buffer for each SRAM (chosen)      356.5   432.6   76.2
stock, clusters of 30 and 60 um, BUFx24 root  347.1   455.5   108.4
stock, clusters of 40 and 80 um, no repair    439.8   514.0   74.2
H-tree, taps moved by the tree builder        329.7   483.4   153.7
H-tree, taps and gates held                   324.2   541.9   217.7
============================================  ======  ======  =====

The chosen tree meets the 80 ps skew target and misses the 350 ps insertion
target by 83 ps. On its latest path the port's BUFx2 driver takes 38 ps, two
repeaters that the builder puts on the 190 um from the pin to the root take
70 ps, three delay buffers 65 ps and six buffer levels the rest. The free
flops sit about 50 ps behind the gated ones.

Clock gates
-----------

On the rebuilt netlist (variant ``six``, after the reset change in the
loader) the same tree came out at 351.6 to 432.5 ps, 81.0 ps of skew. By
group, the gated trees ran from 352 to 400 ps and the free leaves from 372 to
433 ps, so the earliest sinks were all behind clock gates::

  lanes[0].u_lane.u_iq_tail_gate.u_icg   107 flops  min 351.6
  lanes[3].u_lane.u_wb_gate.u_icg        146 flops  min 352.8
  clkbuf_leaf_147_clk_regs                21 flops  min 371.5

``flow/post_cts.tcl`` now puts one BUFx4 (LVT) on the clock input of each of
the 32 gates before timing repair, which moved the gated sinks up by about
20 ps and gave 371.5 to 432.5 ps, 61.1 ps of skew, in all three modes.

Timing repair after the tree
----------------------------

With the SDC read again against the built tree, the flow's corners gave::

  worst slack max -18.26
  worst slack min -65.30

Setup repair closed the two reset paths to ``rsp_valid`` and ``cfg_ready``
with one Vt swap (+5.8 ps). Hold repair found 4,408 endpoints, most of them
SRAM data inputs (worst ``lanes[5].u_lane.u_lo_sram.u_macro/wd_in[10]``) and
scan inputs, and inserted 6,794 cells, 6,411 of them ``HB1xp67_ASAP7_75t_R``
and 383 BUFx2. Hold slack ended at +10.95 ps against the 15 ps margin.

The clock routing rule first failed to parse (``ODB-1002 Layer 0.048 not
found``), because ``create_ndr`` takes layer and value as separate words.
It now reads ``{M4:M5 0.048 M6:M7 0.064}``.

Clock report check
------------------

``make clock-report-fault`` holds ``scripts/clock_report.tcl`` to its job on
the ``lanes6`` tree. At limits of 500 and 100 ps the tree passes, and it
fails once ``tests/cases/move_clock_sink.tcl`` has moved one hub flop to the
northeast corner on its old leaf net, and again at a skew limit of 20 ps::

  mode      min ps    max ps   skew ps  sinks
  func       356.5     518.5     162.1   8187  FAIL
  limits: insertion 500 ps, skew 100 ps

Second tree (variant ``base``, f250c00)
----------------------------------------

The tree of the lanes6 run was read path by path (``report_checks
-format full_clock_expanded`` to the latest sink, with placement
parasitics). Its latest sink, ``lanes[4].u_lane.pop_q``, sat at 407 ps::

  clk (in), BUFx2 driver                        38.2
  two SLVT repeaters of -repair_clock_nets     108.6
  three delay buffers (balancing)              185.1
  root and four H-tree levels                  345.0
  leaf                                         406.1

The delay buffers pad the free register tree up to the clock-gate trees,
and the gate buffers of ``post_cts.tcl`` then made the gated trees the
latest. These changes went in together:

- The clock port is driven by a BUFx8 (a clock buffer of the parent,
  strongest that the port rules allow) instead of the data ports' BUFx2.
- The gate buffers are gone.
- ``coe_clock_unpad`` (``flow/clock_slew.tcl``) takes delay buffers out of
  the free tree's root while the latest free flop is more than 10 ps behind
  the latest gated one. It took one out (free 383.1 to 365.2 ps, gated
  359.6 ps).
- The SRAM buffers are fed two levels above the nearest leaf buffer. Fed one
  level above, the stage into the macro's clock pin took 90 ps and the SRAMs
  were the latest sinks (353 to 400 ps); a BUFx24 there gave 406 ps.
- ``coe_clock_upsize`` upsizes every clock buffer whose sinks see more than
  45 ps at SS (placement parasitics), to BUFx24 at most: 39 buffers. The
  lanes6 flop pin that failed sign-off's 60 ps at TT (60.9 ps) read 53.9 ps
  at SS this way, and upper tree nets read up to 127 ps.
- ``-balance_levels`` went from the tree builder's arguments: the installed
  builder calls it obsolete (CTS-0132) and ignores it.

By sink group, at SS with placement parasitics, before timing repair::

  group                 sinks   min ps   max ps
  behind clock gates     4820    304.0    363.5
  free flops             3347    324.9    369.3
  SRAM clock pins          20    300.2    339.2

``scripts/clock_report.tcl``: 300.2 to 369.3 ps, 69.2 ps of skew, the same
in func, mbist and shift. Hold repair after the tree then inserted 8,371
cells at the new 20 ps margin (worst slack after repair +18.96 ps setup,
+19.41 ps hold, the flow's corners).

What is open
------------

- Insertion delay on the second tree is 369.3 ps against 350 ps on
  placement parasitics; the routed figure is in :doc:`finish-signoff`.
