Release 1.0
===========

Release 1.0 is commit 8dcabce, tagged ``v1.0``. It holds the collective
offload engine array as the adapter takes it: the frozen RTL of f250c00, the
flow that builds it to GDS, the sign-off configuration and the hand-off
views that ``make handoff`` writes. Its figures are from run release, the
clean build of that commit (runs/release.rst).

Configuration
-------------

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
Standard cells                 55,543 placed
Scan                           16 chains of 510 and 511 flops
Supplies                       VDD and VSS on M8 and M9
=============================  ===========================================

Results
-------

``make signoff`` from a fresh clone of 8dcabce gave ``SIGNOFF FAIL`` on
``coe_array`` in 157.7 minutes: 26 checks pass and electrical fails on one
pin, 331.4 ps of slew at SS against 320 ps on the scan input of
``u_cfg_loader.tw_data[29]``, at the end of a 110 um scan hop. Our own
checks passed on the final database. Release 1.0 is therefore not signed
off; its views come from this routed database, the best that a clean build
has given for this flow. ``signoff run --release`` on the same build gave
``SIGNOFF FAIL``.

=============================  ===========================================
Figure                         Run release
=============================  ===========================================
Setup at SS                    +39.6 ps, func and mbist
Hold                           +32.0 ps at SS, +5.4 ps at FF,
                               every mode
Shift setup at SS              +5,626.6 ps at 10 ns
Clock insertion at SS          275.9 to 348.8 ps, skew 72.9 ps
Clock insertion at FF          175.7 to 235.1 ps, skew 59.5 ps
Power on the workload          77.8 mW (estimate)
Static IR drop                 2.33% on VDD, 2.40% on VSS (16.8 mV) (estimate)
Coverage                       99.1% of lines, 96.5% of branches
=============================  ===========================================

Known limits
------------

- Sign-off fails on the slew of one scan input (signoff/pending). 0c77df9
  bounds the scan hops that caused it; a routed trial of it reads 287.9 ps
  at worst, but it has not yet been through a clean build.
- Clock insertion meets 350 ps by 1.2 ps (348.8 ps at SS).
- The clock tree is the stock tree builder's, with our own steps for the
  SRAM clock pins, root padding, far sinks, leaf slew and an SLVT clock ECO.
  The plan's trunk and H-tree were built and missed the skew target
  (runs/cts-tree.rst).
- The block places 55,543 standard cells against the requirement's
  estimate of about 48,000, and has 16 macros against its 20, because six
  lanes is the fewest the sizing rule allows (*Plan*, Size).
- SRAM timing, power and IR drop rest on the platform's abstract macro
  models, which have a typical view only, and MBIST runs on our behavioural
  SRAM models. Those figures are estimates.
- The kit has one set of extraction rules, so the slow and fast SPEF views
  are the same extraction.
- The Liberty models carry no derate, and their clock-to-output tables are
  fitted at the 4 fF load of the constraints (*Integration*, Views).
- The mode constraint files set the port budgets through a procedure of the
  sign-off tool (``/opt/signoff/sdc.tcl``).
- Hold at FF is +5.4 ps, on the head of chain 0: the scan order puts a
  strip's latest leaf first, 57 ps after the flop that the scan input
  budget counts from, and the ECO had no cell left to swap on that path.
