X after reset on the final netlist (runs ``xfinal`` and ``xfinal2``)
====================================================================

Both runs are ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone with
an empty build folder (a link to a new folder under /var/cache) and the
locked limits beside it, at 8 threads. They are the first runs in which the
X-after-reset check reads the final netlist (``6_final.v``) of the database
that is signed off, and the first with the lock's ``cells = 48000`` (see
:doc:`x-after-reset`, section Final netlist).

Run ``xfinal``
--------------

Started at 03:33 on a clone of 6b0e44e. The clone was fast-forwarded to
9abbdbf at 03:40, during placement, and to 24df939 at 03:43; those commits
change only the check targets of ``mk/project.mk`` and ``mk/eco.mk``,
``tests/``, the limits file and documents, none of which a layout stage
reads, so ``make signoff-eco`` (from 05:05) ran on 24df939's files. The run
was stopped by hand after ``make signoff-eco`` ended (05:31), before the
release 1.2 part, because one of its checks had not run:

- The layout repeats release12: ``5_1_grt`` SHA-1 31c4e28c, ``5_2_route``
  f199aab5 in the flow log.
- ``SIGNOFF PASS coe_array: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``, in 14 min, ``lock`` judged (3 of 3),
  size ``46606 cells (at most 72000), buffers and ties aside; 48000
  planned``. Setup +38.6 ps, hold +2.1 ps, as in release12.
- ``make x-check-final`` failed on the final netlist (below).
- ``make x-check-final-fault`` did not run: the recipe called
  ``make check-floorplan x-check-final x-check-final-fault`` in one make,
  which stopped at the failing check. dc7c4c9 gives each check its own
  call. Its damaged-netlist script also found no flop in the final netlist,
  whose instances open with their first pin on the cell's line; dc7c4c9
  reads each instance as one statement. Run by hand on this run's final
  netlist with dc7c4c9's files, the fault case passed:
  ``FAIL  netlist  ev0_ready  X or Z in 269 of 400 cycles, first at cycle
  131``.
- Floorplan check 0 failed; scan flush of 16 chains passed (623 shift
  cycles); counts 55,948 standard cells, SLVT 8.6%, no SLVT clock cell;
  clock 239.9 to 312.9 ps at SS, skew 73.0 ps, in every mode.

The X-after-reset check on the final netlist::

  INFO  netlist  build/flow/results/asap7/coe_array/eco/6_final.v  sha1 bb65262e17dc
  PASS  netlist  ev0_ready  known in all 400 cycles
  (PASS for ev1_ready, wr_valid, cfg_ready, rsp_valid, rsp_last, mbist_done, mbist_fail)
  FAIL  netlist  scan_out[0]  X or Z in 5 of 400 cycles, first at cycle 0
  FAIL  netlist  scan_out[1]  X or Z in 400 of 400 cycles, first at cycle 0
  (the same for scan_out[2], [4], [5], [6], [8], [10] to [15])
  INFO  netlist  cfg_ready rose at cycle 132
  INFO  netlist  response ended at cycle 142
  INFO  netlist  event taken at cycle 134
  RESULT FAIL  netlist  13 failures
  FAIL  netlist-mbist  scan_out[0]  X or Z in 4000 of 4000 cycles, first at cycle 0
  (the same 13 bits)
  INFO  netlist-mbist  mbist_done set at cycle 2570, mbist_fail 0
  RESULT FAIL  netlist-mbist  13 failures
  X AFTER RESET FAIL

The RTL runs passed, as before. The cause is the one found on the clock-tree
netlist (:doc:`x-after-reset`, section Probe on the clock-tree netlist):
``scan_out[k]`` is the last flop of chain k, and 13 chains end on flops
without a reset. No design or check change was made for it.

Run ``xfinal2``
---------------

Started at 05:34 on a clone of dc7c4c9, left untouched. Its release 1.1
part ended at 07:44 (2 h 10 min), and ``make signoff`` then went on to the
release 1.2 part (``make signoff-cancel``, below).

- The layout repeats release12 again: ``5_1_grt`` 31c4e28c, ``5_2_route``
  f199aab5.
- ``SIGNOFF PASS coe_array: 28 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults, record``, 13 min 47 s at ``-j 8``: ``lock`` 3 of
  3, size ``46606 cells (at most 72000), buffers and ties aside; 48000
  planned``; figures as in release12 (setup +38.6 ps, hold +2.1 ps,
  52,115 synthesized cells, 77.7 mW), and
  runs/signoff.csv was written unchanged.
- ``make check-floorplan``: ``SUMMARY  0 failed``.
- ``make x-check-final``: ``X AFTER RESET FAIL``, with the same lines as
  run xfinal on the same netlist (SHA-1 bb65262e17dc): the RTL runs pass,
  and in both netlist runs every handshake, MBIST and ``rsp_last`` output is
  known while 13 ``scan_out`` bits are not (``RESULT FAIL  netlist  13
  failures``, ``RESULT FAIL  netlist-mbist  13 failures``).
- ``make x-check-final-fault``: passed. The damaged copy
  (``SDFHx1_ASAP7_75t_L u_counter_unit.u_port0.port_valid$_SDFFE_PN0P_: D
  pin moved from _13534_ to its own output _02703_``) failed with ``FAIL
  netlist  ev0_ready  X or Z in 269 of 400 cycles, first at cycle 131``.
- ``make scan-flush``: ``SCAN FLUSH PASS``, 16 chains, 623 shift cycles.
- ``make counts``: 55,948 standard cells (3,465 hold cells), utilization
  57.7%, ``PASS  slvt  8.6%`` (4,784), ``PASS  clock_vt  0 SLVT cells``.
- ``make clock-report``: 239.9 to 312.9 ps at SS, skew 73.0 ps, in func,
  mbist and shift.

``make signoff-eco`` therefore exits 1, on the X-after-reset check alone.
Release 1.1's sign-off by the command stands; our own check on its final
netlist is a miss, open.
Since 09fa91a the check judges the eight control outputs and reports
``scan_out`` as data; run xcontrol passed it on the same final netlist
(:doc:`xcontrol`).

The release 1.2 part
--------------------

``make signoff`` goes on to ``make signoff-cancel`` after release 1.1's
part, whatever that gave. Its synthesis, splice and placement repeat run
cancel2. Its route of 3,504 nets ended with 0 router violations in 16 min
41 s, and the unrouted-net check then named 1,000 nets before its message
limit, all new nets of the splice (:doc:`cancel-eco`). ``make signoff``
ended there: exit 2 after 9,512 s (2 h 39 min). The sign-off of
``coe_array_cancel`` and the X-after-reset check on its netlist did not run.
