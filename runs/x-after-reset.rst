X after reset
=============

``make x-check`` runs the RTL and the netlist named by ``X_NETLIST`` in
Icarus with every register unknown at the start, holds ``rst_n`` low for six
cycles, and then watches the control outputs for 400 cycles (4,000 in MBIST
mode) through the counter sweep, a SET_COUNTER packet and one event. The
sign-off targets call it as ``make x-check-final``, on the final netlist
(``6_final.v``) of the database that they sign off; CI names the synthesized
netlist, the only one it builds. Up to commit 9abbdbf the netlist runs read
the synthesized netlist whatever the target (see `Final netlist`_ below).

The first run, on commit a3ede14, failed on one output in all four runs::

  FAIL  rtl  rsp_last  X or Z in 141 of 400 cycles, first at cycle 0
  FAIL  netlist-mbist  rsp_last  X or Z in 5 of 4000 cycles, first at cycle 0

``rsp_last`` sat in the loader's data register block, which has no reset,
and stayed unknown until the first response word was loaded. It is only read
while ``rsp_valid`` is high, so the bench never saw it, but it is a control
output and must be known after reset. Commit b9413cb gives it a reset in a
block of its own.

=================  ================  ================
Run                Before            After
=================  ================  ================
rtl                141 cycles X      known throughout
rtl-mbist          5 cycles X        known throughout
netlist            141 cycles X      known throughout
netlist-mbist      5 cycles X        known throughout
=================  ================  ================

The check's bad input (``tests/cases/x_lost_reset.patch``, which removes the
reset of the event port's valid flag) makes it fail on ``ev0_ready`` from
cycle 131, when the ports open. The netlist runs use the kit's R-cell models
for L and SL cells, which have the same functions.

Final netlist
-------------

Until commit 9abbdbf, ``tests/x_after_reset/run.sh`` read
``build/flow/results/asap7/coe_array/base/1_2_yosys.v`` unless ``X_NETLIST``
named another netlist, and no sign-off target named one. So the netlist runs
of ``make signoff`` (runs release, release2, release11 and release12)
simulated release 1.1's synthesized netlist: plain flops with no scan
multiplexers, none of the hold or repair cells, none of the ECO's swaps. The
netlist handed off was never simulated from an unknown state. The release
1.2 target, too, would have read release 1.1's synthesized netlist.

Since 9abbdbf the script has no default netlist, and a netlist run with none
named, or a missing file, fails. Each sign-off target names the final
netlist of its own database, and the log prints the netlist and its SHA-1.

Bad inputs, each of which must fail with the line given:

* RTL without the valid flag's reset (``make x-check-fault``):
  ``FAIL  rtl  ev0_ready``.
* A netlist run with no netlist named (``make x-check-fault``):
  ``FAIL  netlist  no netlist given (X_NETLIST)``.
* A copy of the named netlist whose flop for event port 0's valid flag has
  its D pin cut from the reset logic and wired to its own output
  (``tests/cases/x_netlist_lost_reset.py``, ``make x-check-fault``; CI names
  the synthesized netlist): ``FAIL  netlist  ev0_ready``.
* The same copy of the final netlist fed to ``make x-check-final`` in place
  of ``FINAL_RESULTS`` (``make x-check-final-fault``, in the sign-off
  targets): ``FAIL  netlist  ev0_ready``. In MBIST mode ``ev0_ready`` stays
  low whatever the flop holds, so only the functional run shows it.

Before the change, the second case did not fail: the old script, run on
commit 6b0e44e's files with ``X_NETLIST`` empty, read the synthesized netlist
and printed ``RESULT PASS  netlist  400 cycles after reset`` and ``X AFTER
RESET PASS``. On the synthesized netlist of the working tree at 9abbdbf, the
new ``make x-check-fault`` passed with these lines in its logs::

  FAIL  rtl  ev0_ready  X or Z in 269 of 400 cycles, first at cycle 131
  FAIL  netlist  no netlist given (X_NETLIST)
  INFO  fault case  DFFHQNx1_ASAP7_75t_L \u_counter_unit.u_port0.port_valid$_SDFFE_PN0P_: D pin moved from _13534_ to its own output _02703_
  FAIL  netlist  ev0_ready  X or Z in 269 of 400 cycles, first at cycle 131

Probe on the clock-tree netlist
-------------------------------

While run xfinal's routing ran, its clock-tree database (``4_cts.odb``, with
the scan chains stitched) was written out as a netlist by ``write_verilog``
(tap, filler and decap cells left out) and given to ``make x-check
X_RUNS="netlist netlist-mbist"``. Every handshake, MBIST and ``rsp_last``
output was known in all cycles, the packet, event and MBIST runs went
through, but 13 scan outputs were unknown::

  FAIL  netlist  scan_out[0]  X or Z in 5 of 400 cycles, first at cycle 0
  FAIL  netlist  scan_out[1]  X or Z in 400 of 400 cycles, first at cycle 0
  (the same for scan_out[2], [4], [5], [6], [8], [10] to [15])
  INFO  netlist  cfg_ready rose at cycle 132
  INFO  netlist  response ended at cycle 142
  INFO  netlist  event taken at cycle 134
  RESULT FAIL  netlist  13 failures
  INFO  netlist-mbist  mbist_done set at cycle 2570, mbist_fail 0
  RESULT FAIL  netlist-mbist  13 failures

The RTL ties ``scan_out`` to 0, and so does the synthesized netlist, so no
earlier run could see this. In the stitched netlist ``scan_out[k]`` is the
output of the last flop of chain k (``coe_array.scan_chains``). Chains 3, 7
and 9 end on flops with a reset (``sr_data[22]``, ``state[11]``,
``rr_mask[3]`` of lanes 3 and 4); chain 0 ends on a counter bank's
``write_data[55]``, which the counter sweep loads within five cycles; the
other 12 end on data or enable flops without a reset (matcher thresholds,
write-buffer entries, ``last_addr``, the issue queue's ``tail``), which
nothing loads in the run. The check counts ``scan_out`` among the control
outputs, so the final netlist fails it.

Control outputs only
--------------------

Since 09fa91a the check judges the eight control outputs, the outputs that
steer the adapter's logic: ``ev0_ready``, ``ev1_ready``, ``wr_valid``,
``cfg_ready``, ``rsp_valid``, ``rsp_last``, ``mbist_done`` and
``mbist_fail``. ``scan_out`` is scan data, as ``wr_data`` and ``rsp_data``
are outside a transfer: its shift is checked by the scan flush, and each of
its unknown bits is printed as ``INFO`` and not judged. On xfinal2's final
netlist (SHA-1 bb65262e17dc), run by hand before and after the change:

=================  ==============================  ==============================
Run                Before (fe9bf5c's bench)        After (09fa91a's bench)
=================  ==============================  ==============================
rtl, rtl-mbist     RESULT PASS                     RESULT PASS
netlist            RESULT FAIL, 13 failures, all   RESULT PASS, ``INFO  netlist
                   ``scan_out`` bits               scan_out  13 of 16 bits X or
                                                   Z (scan data, not judged)``
netlist-mbist      RESULT FAIL, 13 failures, all   RESULT PASS, the same 13 bits
                   ``scan_out`` bits               as INFO
=================  ==============================  ==============================

The four bad inputs above still fail with their lines: ``make
x-check-fault`` on xfinal2's synthesized netlist and ``make
x-check-final-fault`` on its final netlist, both run by hand at 09fa91a.
The clean run with the change is :doc:`xcontrol`.
