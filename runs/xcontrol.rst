X after reset on the control outputs (run ``xcontrol``)
=======================================================

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of 09fa91a, with
an empty build folder (a link to a new folder under /var/cache) and the
locked limits beside it, at 8 threads, started at 08:49:47 and left
untouched. 09fa91a is the first commit whose X-after-reset check judges the
eight control outputs (``ev0_ready``, ``ev1_ready``, ``wr_valid``,
``cfg_ready``, ``rsp_valid``, ``rsp_last``, ``mbist_done``, ``mbist_fail``)
and reports ``scan_out`` without judging it (:doc:`x-after-reset`, section
Control outputs only). Nothing that a layout stage reads changed since run
xfinal2 (:doc:`xfinal`).

Release 1.1
-----------

Release 1.1's part (``make place cts grt route finish`` and ``make
signoff-eco``) ended at 10:33:27, after 1 h 44 min, and ``make signoff-eco``
exited 0: sign-off and every check of ours passed on the final database.

- The layout repeats release12 and xfinal2: ``5_1_grt`` SHA-1 31c4e28c,
  ``5_2_route`` f199aab5 in the flow log; the ECO made 45 flavour swaps.
- ``signoff 1.6d``, 10 min 46 s at ``-j 8``: ``SIGNOFF PASS coe_array: 28
  passed; not applicable: frozen, antenna, rebuilt, levels, faults,
  record``, ``lock`` 3 of 3. Figures as in release12: setup +38.6 ps, hold
  +2.1 ps, 54,038 timed endpoints, 52,115 synthesized cells, 77.7 mW.
  runs/signoff.csv was written unchanged.
- ``make check-floorplan``: ``SUMMARY  0 failed``.
- ``make x-check-final``: ``X AFTER RESET PASS`` (below).
- ``make x-check-final-fault``: passed. The damaged copy
  (``SDFHx1_ASAP7_75t_L u_counter_unit.u_port0.port_valid$_SDFFE_PN0P_: D
  pin moved from _13534_ to its own output _02703_``) failed with ``FAIL
  netlist  ev0_ready  X or Z in 269 of 400 cycles, first at cycle 131``.
- ``make scan-flush``: ``SCAN FLUSH PASS``, 16 chains of 510 to 511 flops,
  623 shift cycles.
- ``make counts``: 55,948 standard cells (3,465 hold cells, 132 at macro
  inputs), utilization 57.7%, ``PASS  slvt  8.6%`` (4,784 of 55,948),
  ``PASS  clock_vt  0 SLVT cells drive clock nets``.
- ``make clock-report``: 239.9 to 312.9 ps at SS, skew 73.0 ps, 8,187
  sinks, in func, mbist and shift.

The check on the final netlist
------------------------------

Before the change: fe9bf5c's bench (``scan_out`` in the judged vector), run
by hand on this run's final netlist after the run, ``X_RUNS="netlist
netlist-mbist"``::

  INFO  netlist  /work/clean3/build/flow/results/asap7/coe_array/eco/6_final.v  sha1 bb65262e17dc
  FAIL  netlist  scan_out[0]  X or Z in 5 of 400 cycles, first at cycle 0
  FAIL  netlist  scan_out[1]  X or Z in 400 of 400 cycles, first at cycle 0
  (the same for scan_out[2], [4], [5], [6], [8], [10] to [15])
  RESULT FAIL  netlist  13 failures
  FAIL  netlist-mbist  scan_out[0]  X or Z in 4000 of 4000 cycles, first at cycle 0
  (the same 13 bits)
  RESULT FAIL  netlist-mbist  13 failures
  X AFTER RESET FAIL

After the change: the run's own ``make x-check-final`` on the same netlist::

  INFO  netlist  build/flow/results/asap7/coe_array/eco/6_final.v  sha1 bb65262e17dc
  PASS  netlist  ev0_ready  known in all 400 cycles
  (PASS for ev1_ready, wr_valid, cfg_ready, rsp_valid, rsp_last, mbist_done, mbist_fail)
  INFO  netlist  scan_out[0]  X or Z in 5 of 400 cycles, first at cycle 0 (scan data, not judged)
  INFO  netlist  scan_out[1]  X or Z in 400 of 400 cycles, first at cycle 0 (scan data, not judged)
  (the same for scan_out[2], [4], [5], [6], [8], [10] to [15])
  INFO  netlist  scan_out  13 of 16 bits X or Z (scan data, not judged)
  INFO  netlist  cfg_ready rose at cycle 132
  INFO  netlist  response ended at cycle 142
  INFO  netlist  event taken at cycle 134
  RESULT PASS  netlist  400 cycles after reset
  (netlist-mbist: the eight outputs PASS in all 4000 cycles, the same 13 bits as INFO)
  INFO  netlist-mbist  mbist_done set at cycle 2570, mbist_fail 0
  RESULT PASS  netlist-mbist  4000 cycles after reset
  X AFTER RESET PASS

The RTL runs passed with ``scan_out`` known in all cycles, since the RTL
ties it to 0. In this build's chain order, 13 of the 16 chains end on flops
without a reset (chains 3, 7 and 9 end on flops with one), so 13
``scan_out`` bits are unknown outside shift until loaded; ``scan_out[0]``
ends on a counter bank's write data, which the counter sweep loads within
five cycles in the functional run.

Release 1.2
-----------

``make signoff`` then went on to ``make signoff-cancel``, which is where
run xfinal2 had left it; nothing of release 1.2 changed for this run.
Its splice repeated cancel2 (9,885 of 9,885 endpoints equal after two
rounds), and its route of 3,504 nets ended with 0 violations (13,109, 930,
515, 15, 0 over the passes) in 15 min 31 s; the unrouted-net check then
named new nets of the splice up to its message limit (``[ERROR FLW-0978]
ECO route: the design has unrouted nets``). ``make signoff`` ended with exit
2 after 2 h 9 min 42 s (10:59:29). The sign-off of ``coe_array_cancel`` and
our checks on its netlist did not run.
