RTL freeze
==========

The RTL is frozen at commit f250c00, the last commit that changes ``rtl/``.
From here on an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

The last RTL changes
--------------------

The first full sign-off (run ``lanes6``) failed its ``rtl`` check on 15
registers. One was ``u_cfg_loader.rsp_last``, whose reset came in b9413cb
after that netlist was made. The other 14 were registers that hold a constant
one once written and start unknown: the lane number in each lane's issue
queue entries (``iq_head`` and ``iq_tail`` bits 69 to 71, and through them the
arbiter's ``head`` and ``tail``) and the kind bit of the counter unit's held
loader operation (``side_hold_kind[1]``, and through it every bank queue's
``queue_head[9]`` and ``queue_tail[9]``). Synthesis turned them into
constants, which the check cannot match from an unknown start state.

f250c00 adds the lane number where the lane's issue queue is read
(``LANE_FIELD``) instead of storing it, and holds the loader operation's kind
as one bit, with the constant one added where the entry is built. The bench
passed (14 of 14 items), and ``signoff run --only rtl,structure`` on the
netlist after the clock tree (variant ``base``) proved every register and
output, with the constant outputs listed under ``[[allow]]``. The full
sign-off of the routed ECO variant then passed bench, gatesim on the
synthesized and final netlists, equiv, rtl, structure, coverage (99.1% and
96.5%) and mutants (see :doc:`route-base`), so no further RTL change was
called for.

Outline
-------

The floorplan step (``flow/floorplan.tcl``) sizes the core from the
synthesized netlist of f250c00 at the starting utilization of 54%, 2:1, on
the row grid, and logs the arithmetic::

  standard cells        6,895.7 um2   (synthesized netlist, before scan)
  macros (16)           9,550.5 um2   (12 x 16.72 x 42.00 + 4 x 8.36 x 33.60)
  core at 54%          30,455.9 um2 = (6,895.7 + 9,550.5) / 0.54
  height by area         123.40 um  = sqrt(30,455.9 x 0.50)
  height by macros        98.66 um  = (55.0 + 3 x 47.44) x 0.50
  core                  248.40 x 124.20 um   (460 rows of 0.270 um)
  die                   252.72 x 126.36 um   (margins 2.16 and 1.08 um)
  utilization            53.3% of the core  (30,851.3 um2)

The outline, for the goal on ``die_area_um2``: die 252.72 x 126.36 um =
31,933.7 um2, core 248.40 x 124.20 um = 30,851.3 um2.
