Functional ECO of release 1.2: CANCEL (run ``cancel2``)
=======================================================

Release 1.2 adds request kind 6, CANCEL (*Interface*, section Cancel), as a
functional ECO on release 1.1's final database (flow variant ``eco``, as
``make`` rebuilds it from e546af1's flow). Release 1.1's RTL, testbench,
models, constraints and flow are not edited: ``eco/`` holds the patches, and
``make eco-source`` applies them to a copy under ``build/eco/src``.

Run ``cancel2`` is the build of this record: release 1.1 rebuilt from the
committed files on 2026-12-22 (its global-route database is byte-identical
to release12's, SHA-1 31c4e28c), then ``make eco-splice`` and ``make cancel``
at 12 threads, then ``signoff run signoff/coe_array_cancel.toml``. It was
not made from a fresh clone; the release run of 1.2 is still to be made.

Steps
-----

============================  ==============================================
Step                          What it does
============================  ==============================================
``make eco-source``           applies ``eco/rtl.patch``, ``tb.patch``,
                              ``ref_model.patch`` and ``model.patch`` to a
                              copy; a patch that needs fuzz or an offset
                              stops the build
``make eco-synth``            synthesis of the patched copy with release
                              1.1's settings (flow variant ``cancel_synth``);
                              its netlist is the ECO's ``files.synth``
``make eco-splice``           ``flow/eco_splice.py``: changed endpoints, the
                              gates to copy, override gates, and a proof that
                              the spliced netlist equals the new synthesis at
                              every endpoint
``make cancel-place``         ``flow/cancel_eco.tcl``: splice, dead gates
                              removed, placement with every other instance
                              locked, clock leaves, scan stitching, repair of
                              new cells, hold cells, filler; saves
                              ``5_eco_1_place.odb``
``make cancel-route-only``    ``flow/cancel_route.tcl``: incremental global
                              route with wires destroyed only on the changed
                              nets, detailed route, filler; a stop on a pin
                              without access points (DRT-1231) reruns it with
                              that pin's net added
``make eco`` and ``finish``   release 1.1's hold and slew ECO stage on the
                              routed database, then fill and GDS (variant
                              ``cancel``)
``make cancel-frozen``        the frozen table's exceptions from the ECO's
                              record (``flow/cancel_frozen.py``)
============================  ==============================================

Earlier attempts
----------------

These ran on 2026-12-20. Their logs were under /var/tmp and are gone; the
figures were read from those logs when they ran and cannot be checked again
from this record.

* Patch v1 decided the cancel in the cycle of the request, from the START
  bus. Setup at placement was -356 ps before repair, on the path from the
  loader's ``query_context`` through seven ``eco_`` gates.
* Patch v2 registered the request in the lane. Setup at placement was
  -187 ps before repair and -49.1 ps after it, on the matcher's compare path
  and three ``eco_`` gates on ``armed``.
* Patch v3 (committed) applies the cancel as the last update of the context.
  Setup at placement was -154.9 ps before repair and -8.1 ps after it (one
  endpoint, lanes[5] ``state[6]`` to ``passed[3]``).
* Run ``cancel1`` routed patch v3 with every other wire kept, in the ECO's
  own session: detailed route iteration 0 ended with 17,844 violations,
  iteration 1 with 1,934, and iteration 2 stopped with DRT-1231 on
  ``lanes[4].u_lane.u_matcher.wait_threshold[95]/D``, a pin of a net that the
  ECO had not touched. The route now runs in a session of its own and is
  rerun with such a pin's net added.

Results of run cancel2
----------------------

The splice (``make eco-splice``, build/eco/splice):

=======================================  ========
Figure                                   Value
=======================================  ========
Endpoints at the start proof             9,863
Equal to release 1.1's                   9,514
Changed (D pins of changed registers)    349
New registers (scan flops)               22
Registers gone                           0
Gates copied under ``eco_``              1,741
Endpoints kept whole by an override      252
Counterexample rounds                    2 (5 endpoints in round 2)
Final proof                              9,885 of 9,885 equal
=======================================  ========

No clock-gate enable changed: the new flops, the context table and the
matcher's registers run on the free clock (E2). The 22 flops are three in
each lane (``cancel_hit``, ``cancel_done``, ``cancel_busy``), three context
bits that synthesis shares among the lanes (under lanes[3]), and the
loader's ``start_cancel``.

Placement (``make cancel-place``, flow/cancel_eco.tcl, report
cancel_eco.log):

=======================================  ========
Figure                                   Value
=======================================  ========
Cells spliced in                         1,763
Gates left without loads and removed     184
New inputs moved to a nearer copy        459
Repair cells (sizing, buffers)           114
Release 1.1 cells sized and set back     5
Hold delay cells (six rounds)            76
Filler removed under new cells           2,308 of 84,652
Setup at placement, before repair        -322.9 ps
Setup at placement, after repair         +8.8 ps, TNS 0
Hold at placement (placement estimates)  -49.1 ps, on a release 1.1 path
Nets whose pins changed or moved         3,506 (3,504 routed)
=======================================  ========

Setup and hold at placement are the script's own report on placement
parasitics, with the flow's two corners loaded; sign-off judges the routed
database.

Routing (``make cancel-route-only``, try 1): the wires of 3,504 nets were
destroyed and every other wire kept. Detailed route iteration 0 ended with
13,109 violations, iteration 1 with 930 and iteration 2 with 515, and the
router ended with 0 violations after 42 min 21 s at 12 threads; the DRT-1231
stop of run cancel1 did not recur. The script's check that every net is
routed (``design_is_routed``) then failed, and since the check stood before
the database was written, neither the database nor the names of the unrouted
nets were kept. The check now follows the write and names each net
(``-verbose``). A second route from the same placed database was started
and had not ended when this record was committed.

Run xfinal2 (:doc:`xfinal`), ``make signoff`` from a fresh clone of dc7c4c9,
went on to ``make signoff-cancel`` after release 1.1's part. Its splice and
placement repeat cancel2 (1,763 cells, 22 of them flops, 9,885 of 9,885
endpoints equal, 184 dead gates, 2,308 of 84,652 filler cells lifted, setup
+8.8 ps and hold -49.1 ps at placement). Route try 1 destroyed the wires of
3,504 nets, and the router ended with 0 violations (13,109 after iteration
0, 515 after 2, 15 after 3) in 16 min 41 s at 12 threads. The database was
written, and ``design_is_routed -verbose`` then named unrouted nets until
its message limit: 1,000 ``ODB-0232`` lines, 22 ``eco_flop_net_*`` and 978
``eco_net_*``, all of them nets that the splice created, none of release
1.1's. The script stopped with FLW-0978 (``ECO route try 1 failed, not on
DRT-1231``), and ``make signoff`` ended there, exit 2 after 9,512 s.

Our reading of the log, not yet tested: ``flow/cancel_route.tcl`` tells the
incremental global route of a net only by destroying its wire inside the
incremental window. A net that the splice created has no wire, so nothing is
destroyed, the global router never marks it, it gets no route guide, and
the detailed router leaves a net without guides alone. The fix would mark
those nets for the global router inside the window. Release 1.2 is deferred,
and no change was made.

Not run: the hold and slew ECO stage on the routed database, the final
stage, ``make cancel-frozen`` (so ``signoff/coe_array_cancel.frozen.toml``
does not exist yet and the configuration still includes only the limits),
the sign-off of ``coe_array_cancel``, our own checks on the ECO database and
the layout picture. Release 1.2 is not signed off.
